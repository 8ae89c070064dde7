r25: the port mask on the 120 MHz revision, signed off
======================================================

``make -f flow/Makefile mre_r120_mask`` in a trial worktree, on a copy of
r22's build of release 1.0 (the 120 MHz revision's final database with
release 1.0's sha256 ``d1094034cabc...``, and the base's, ``687e3868a668...``),
then ``signoff run signoff/mre_r120_mask.toml -j 5 --record`` (sign-off
1.6d) on the result. Round 1 ran at fae2dcd; round 2, the finish stage and
the views at afe0162, whose only change is round 2's script (the central
registers' size, r23); round 1's inputs are equal at both commits, so make
did not redo it. A first round 2 with fae2dcd's script was stopped during
its route and its outputs were replaced. The clean run of release 1.1 (r24)
ran beside it.

Rounds
------

::

    6_base (120 MHz final), extracted  setup +0.175 ns; hold +0.049 ns (fast)
    round 1: edit                      482 cells (52 flops, mask at 265 returned-bit
                                       inputs, read-back at 32 of 32 registers,
                                       4 leaf clock buffers beside full ones)
             buffering edited nets     51 buffers in 21 nets
             sizing                    3 resized, setup +0.251 ns
             hold                      5 hold buffers, hold +0.050 ns
             legalized                 541 cells new or resized; wires of 929 nets removed
             detailed route            0 violations after antenna rounds of 23 and 5 nets
             routed, extracted         setup +0.109 ns; hold +0.036 ns (fast)
    round 2: central registers         52 to sg13g2_sdfrbpq_2
             sizing                    13 resized, setup +0.251 ns
             hold                      9 hold buffers, hold +0.050 ns
             legalized                 73 cells new or resized; wires of 199 nets removed
             routed, extracted         setup +0.247 ns; hold +0.045 ns (fast)

Own checks on the final database (``make scan_sim_mre_r120_mask
check_frozen_mre_r120_mask clock_report_mre_r120_mask``): every chained
flop traces to its chain's clock port and all eight chains flushed (chain 5
973 flops, chain 6 935); 14 macros and 65,120 grid shapes as in the base;
the 52 new flops see the clock at 2.061 to 2.250 ns at the slow corner
(other core_clk registers 1.833 to 2.558) and 0.799 to 0.858 ns at the fast
corner (0.719 to 0.998).

Sign-off
--------

::

    SIGNOFF PASS mre-r120-mask: 30 passed; not applicable: rebuilt, levels, faults, record

    setup_slack_ns=0.2472   hold_slack_ns=0.045354  period_ns=8.33
    eco_cells_pct=2.3932    (564 added, 335 resized, 246 moved, 0 removed of 47,844)
    power_mw=96.764         IR drop 0.121% VDD, 0.089% VSS
    cell_area_um2=886113    bench_copies_per_cycle=4.467
    drc, the last item, ended 5,260 s into the run (-j 5)

The recorded figures are the ``mre-r120-mask`` rows of runs/signoff.csv.
Sign-off read the final database with sha256 ``7b2b585943b7...`` and the GDS
``6b5d54269474...`` (its report's inputs). r24's clean run builds the same
revision from an empty folder at afe0162; where its final database has the
same sha256, this sign-off stands for it, as release 1.0's does for its
rebuilt databases.

``layout.png`` is the final database.
