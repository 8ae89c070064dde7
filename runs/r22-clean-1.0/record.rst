r22: release 1.0 from an empty folder
=====================================

``make signoff`` at 7e0c95a in a fresh clone whose build folder began empty,
started at 06:54:55 UTC. 7e0c95a changed only the top-level Makefile's
sign-off recipe against release 1.0, so that the base's sign-off and own
checks run beside the 120 MHz rounds; no stage input changed. Other work ran
on the machine throughout: a second build of the base to its eco stage for
the Liberty comparison (doc/plan.rst, Timing correlation) until about 10:40,
and the mask trials and rounds of r20 and r21 from 09:07 on.

.. list-table::
   :header-rows: 1

   * - step
     - start (UTC)
     - end (UTC)
     - result
   * - base, synthesis to the views
     - 06:54:55
     - 10:38:20
     - status 0; final database sha256 687e3868a668..., r19's
   * - base own checks
     - 10:38:20
     - 10:42:52
     - status 0
   * - base sign-off, ``-j 4``
     - 10:38:20
     - 12:33:28
     - ``SIGNOFF PASS mre: 29 passed`` (gate simulation 91 minutes, DRC 113)
   * - 120 MHz rounds, finish and views
     - 10:38:20
     - 12:28:24
     - status 0; final database sha256 d1094034cabc..., r19's
   * - 120 MHz own checks
     - 12:28:24
     - 12:32:26
     - status 0 (frozen macros and grid, clock report, scan shift)
   * - 120 MHz sign-off, ``-j 4``
     - 12:28:24
     - not ended
     - stopped by the end of the session

Stage ends from the databases' times: synthesis 06:55:46, floorplan and
power grid 06:55:59, placement 07:17:00 (21 minutes), clock tree 07:21:52,
route 09:06:55 (1 h 45 min), eco stage 10:32:38 (1 h 26 min), finish
10:36:14 and both views 10:38:14. The route and eco stages ran at their
pinned eight threads with the other builds beside them, so they took
longer than r19's 92 and 48 minutes.

The run was stopped by the end of the session during the 120 MHz sign-off,
so it does not replace the one uninterrupted ``make signoff`` that the
README lists as open. It showed that the checkout still builds both of
release 1.0's final databases bit for bit, and their hashes are now in
``signoff/release-1.0.sha256``, which ``make signoff`` checks.
