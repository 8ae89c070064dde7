r27: release 1.1 from an empty build folder, stopped by the session's end
==========================================================================

``make signoff`` in a fresh clone of af31439 whose build folder began empty
(``nohup bash -c 'time make signoff'``), started at 20:53:39Z at the start
of a session. Beside it ran CI in another fresh clone (about 23 minutes
during placement and the clock tree) and a four-thread mutant run of the
patched tree; nothing else heavy. The machine was shut down at about
01:30Z, which ended the run; its build folder did not survive, so this
record holds what was read from ``build/steps.log`` and the logs while it
ran, and no layout picture.

Steps::

    signoff start         20:53:39Z   commit af31439
    mask_build            20:53:39 to 20:54:27   patched tree and its synthesis
    base_build            20:53:39 to 23:56:51   3 h 03 min
        placement         to about 21:13
        clock tree        to about 21:20
        route             to about 22:52         about 1 h 32 min
        eco               to about 23:50
    checks_base           to 00:00:13Z           passed
    r120_build            from 23:56:51          round 3's route running at 01:02Z
    mre_mask_build        from 23:56:51          round 1's detailed route running at 00:32Z
    (shut down at about 01:30Z; no later step began)

The base's final database had release 1.0's sha256 (``687e3868a668...``),
read by ``sha256sum`` on the database while the run went on; the
``release_1_0`` step, which checks both revisions, had not run.

What it showed
--------------

- With nothing heavy beside it, the base takes 3 h 03 min from an empty
  folder (r24: 3 h 40 min with three trial runs beside it). The chain of
  dependent steps after it (the 120 MHz rounds, the mask rounds on them,
  the last sign-off) was projected from r24's and r25's step times at about
  4 h 15 min more, about 7 h 20 min in all.
- No verdict: neither mask revision reached its sign-off.
