r28: release 1.1 from an empty build folder
===========================================

``make signoff`` in a fresh clone of 5149853 whose build folder began empty
(``nohup bash -c 'time make signoff'``), started at 12:44:21Z, the first
step of a session. Nothing else heavy ran beside it.

Steps (``build/steps.log`` and the databases' times)::

    mask_build            12:44:21 to 12:44:45   patched tree and its synthesis
    base_build            12:44:21 to 14:18:14   1 h 34 min
        synthesis, floorplan, grid   to 12:44:50
        placement         to 12:55:14
        clock tree        to 12:57:07
        route             to 13:52:05            55 min
        eco               to 14:15:44            24 min
        finish, views     to 14:18:14
    checks_base           14:18:14 to 14:20:22   passed
    r120_build            14:18:14 to 15:05:15   47 min (four rounds, finish, views)
    release_1_0           15:05:15               passed: both final databases
                                                 have release 1.0's sha256
    checks_r120           15:05:15 to 15:07:02   passed
    mre_mask_build        14:18:14 to 15:14:24   56 min
        round 1, routed   to 14:43:40
        round 2, routed   to 15:11:45
    checks_mre_mask       15:14:24 to 15:15:28   passed
    signoff_mre_mask      from 15:14:24 (-j 5)
    mre_r120_mask_build   15:05:15 to 15:55:58   51 min
        round 1, routed   to 15:28:22
        round 2, routed   to 15:52:29
    checks_mre_r120_mask  15:55:58 to 15:57:22   passed
    signoff_mre_r120_mask from 15:55:58 (-j 10)

The same stages took about twice as long in r24 and r27 (the base 3 h 40
min and 3 h 03 min); the inputs and thread counts are the same, and the
databases are byte-equal, so the difference is the machine that ran them.

Release 1.0 was rebuilt bit for bit: ``sha256sum --check
signoff/release-1.0.sha256`` passed on the base (``687e3868a668...``) and
the 120 MHz revision (``d1094034cabc...``), so release 1.0's sign-off (r19)
stands for both.

The base's mask ECO wrote round 1's database byte-equal to r21's and r24's
(``6_mask1.odb``, ``ddf538229436...``), round 2's placement byte-equal to
r26's (``0d7dc72d5076...``), and a final database byte-equal to r26's and
r24's (``2e2195920a84...``).

The 120 MHz revision's mask ECO wrote round 1's database byte-equal to
r25's (``681e7cb6c0a0...``), round 2's placement byte-equal to r25's
(``a4c09362dced...``), and a final database byte-equal to r25's and r24's
(``7b2b585943b7...``).
