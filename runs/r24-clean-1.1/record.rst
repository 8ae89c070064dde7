r24: release 1.1 from an empty build folder
===========================================

``make signoff`` in a fresh clone of fae2dcd whose build folder began empty
(``nohup bash -c 'time make signoff'``), started at 13:15:49Z at the start
of the session, with trial runs (r23's sign-off, r25, r26) beside it.

At 15:41:50Z, while the base's route stage ran, the clone was moved to
afe0162 (``git pull --ff-only``). The only file that changed is
``eco/mask/repair.tcl`` (r23's finding: every central register the 2
size), which only the mask's round 2 of each revision reads, and neither
had started. ``build/steps.log`` therefore names fae2dcd at the start; every
stage that ran read afe0162's content, and the stages before the move have
the same inputs at both commits.

Steps (``build/steps.log`` and the databases' times)::

    mask_build            13:15:49 to 13:17:01   patched tree and its synthesis
    base_build            13:15:49 to 16:56:12   3 h 40 min
        synthesis         to 13:16:59
        floorplan, grid   to 13:17:14
        placement         to 13:39:29
        clock tree        to 13:44:58
        route             to 15:58:19            2 h 13 min
        eco               to 16:51:13
        finish, views     to 16:56:06
    checks_base           16:56:12 to 16:59:32   passed
    r120_build            16:56:12 to 18:45:04   1 h 49 min
    mre_mask_build        16:56:12 to 19:06:19   2 h 10 min
        round 1, routed   to 17:56:11
    checks_r120           18:45:04 to 18:50:53   passed
    release_1_0           18:45:04 to 18:45:05   passed: both final databases
                                                 have release 1.0's sha256
    checks_mre_mask       19:06:19 to 19:09:31   passed
    mre_r120_mask_build   18:45:04 to 20:32:59   1 h 48 min (final database at 20:31:46)
    signoff_mre_mask      19:06:19 to 20:31:11   SIGNOFF PASS mre-mask: 30 passed,
                                                 recorded (rows equal to r26's)
    checks_mre_r120_mask  20:32:59 to 20:34:27   passed
    signoff_mre_r120_mask from 20:32:59 at -j 10; not ended when the session ended

Release 1.0 was rebuilt bit for bit: ``sha256sum --check
signoff/release-1.0.sha256`` passed on the base (``687e3868a668...``) and
the 120 MHz revision (``d1094034cabc...``), so release 1.0's sign-off (r19)
stands for both.

The base's mask round 1 wrote a database byte-equal to r21's
(``6_mask1.odb``, sha256 ``ddf538229436...``), and its round 2 placement one
byte-equal to r26's (``0d7dc72d5076...``).

The base's mask ECO ended with a final database byte-equal to r26's
(``2e2195920a84...``), which r26 signed off (SIGNOFF PASS mre-mask: 30
passed).

The 120 MHz revision's mask round 1 wrote a database byte-equal to r25's
(``681e7cb6c0a0...``), and its round 2 placement one byte-equal to r25's
(``a4c09362dced...``).
Its final database has sha256 ``7b2b585943b7...``, as r25's, so r25's
sign-off stands for it.
