r28: release 1.1 from an empty build folder
===========================================

``make signoff`` in a fresh clone of 5149853 whose build folder began empty
(``nohup bash -c 'time make signoff'``), started at 12:44:21Z, the first
step of a session. Nothing else heavy ran beside it. It ended at 16:39:14Z
with exit status 0 after 3 h 55 min (``real 234m52s``), every step with
status 0::

    SIGNOFF PASS mre-mask: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS mre-r120-mask: 30 passed; not applicable: rebuilt, levels, faults, record

This is the one clean run that release 1.1's hand-off needs: release
1.0's two final databases rebuilt bit for bit, both mask revisions signed
off with ``--record``, and the own checks of all four revisions passing.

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
    signoff_mre_mask      15:14:24 to 15:54:42   40 min (-j 5), SIGNOFF PASS mre-mask: 30 passed
    mre_r120_mask_build   15:05:15 to 15:55:58   51 min
        round 1, routed   to 15:28:22
        round 2, routed   to 15:52:29
    checks_mre_r120_mask  15:55:58 to 15:57:22   passed
    signoff_mre_r120_mask 15:55:58 to 16:39:14   43 min (-j 10), SIGNOFF PASS mre-r120-mask: 30 passed
    signoff end           16:39:14               status 0

The same stages took about twice as long in r24 and r27 (the base 3 h 40
min and 3 h 03 min); the inputs and thread counts are the same and the
databases byte-equal. The cause was not measured; r24 had trial runs beside
it, and r27 only CI and a four-thread mutant run for part of its base, so
the machine under each session is the likely difference.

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

Sign-off (1.6d)
---------------

Both runs wrote their figures to runs/signoff.csv with ``--record``; the
file came out byte-equal to the committed one, whose ``mre-mask`` and
``mre-r120-mask`` rows are r26's and r25's. Figures from each run's
``report.json``::

                           mre-mask (8.70 ns)   mre-r120-mask (8.33 ns)
    setup_slack_ns         +0.116716            +0.2472
    hold_slack_ns          +0.049316            +0.045354
    eco_cells_pct          1.2269               2.3932
    power_mw               93.131               96.764
    bench_copies_per_cycle 4.467                4.467
    coverage, lines        99.752% (804 of 806) 99.752%
    coverage, branches     99.336% (299 of 301) 99.336%
    mutants                29 of 30, control 20 of 20 (both)
    drc, the last item     2,413 s into its run 2,589 s into its run

The coverage and mutant figures are on the extended testbench of 3028a11
(r26 read 99.00% branches on the bench before it). The one surviving mutant
in both runs is ``banks[0].list_bank.rdata is never reset``, the
equivalent survivor listed in the README. Sign-off's notes, as in r25 and
r26: the kit's SRAM macros are black boxes to DRC and LVS, density was not
checked by DRC, the RC rules are nominal only (max and min RC are the
capacitance times 1.12 and 0.88), and IR drop is static with ideal
supplies.

``layout_mre_mask.png`` and ``layout_mre_r120_mask.png`` are the two final
databases of this run; each is byte-equal to the picture of r26 and r25, as
the databases are.

Release bars
------------

After the run, in the same clone and on the same databases,
``signoff run signoff/mre_mask.toml --release -j 7 --out build/rel/mre-mask``
and the same for ``signoff/mre_r120_mask.toml``, side by side (16:40Z to
16:57Z)::

    SIGNOFF PASS mre-mask: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS mre-r120-mask: 31 passed; not applicable: rebuilt, levels, faults

``record`` passed with 19 of 19 items: every recorded figure of
runs/signoff.csv was measured again within its tolerance. The release runs'
design rule check noted that the kit's extra rules were not run ("this is a
release of over 10,000 cells"), and the recorded runs' that density was not
checked; neither was run by the project either. The project's own open row
``drain_case`` (signoff/pending, README Open) is not a sign-off check and
did not enter either verdict; it stays open.
