r26: the port mask on the 115 MHz base, signed off
==================================================

``make -f flow/Makefile mre_mask`` at afe0162 in a trial worktree holding
r21's stages (on r22's base, sha256 ``687e3868a668...``): round 1's inputs
were unchanged, so make redid round 2 (``eco/mask/repair.tcl`` with every
central register at ``sg13g2_sdfrbpq_2``), its route, the finish stage and
the views; then ``signoff run signoff/mre_mask.toml -j 5 --record`` (sign-off
1.6d) at c5b85e1, whose build inputs are afe0162's. It ran beside the clean
run r24.

Rounds
------

Round 1 is r21's (runs/r21-mask-base). Round 2::

    6_mask1, extracted                 setup +0.089 ns; hold +0.044 ns (fast)
    central registers                  52 to sg13g2_sdfrbpq_2 (all were sdfrbpq_1)
    sizing on the extraction           11 resized, setup +0.260 ns
    electrical and hold                3 drivers sized, 4 hold buffers, hold +0.050 ns
    legalized                          70 cells new or resized; wires of 187 nets removed
    routed, extracted                  setup +0.117 ns; hold +0.049 ns (fast)

On that extraction no pin was over its slew or capacitance limit.

Own checks on the final database (``make scan_sim_mre_mask
check_frozen_mre_mask clock_report_mre_mask``): all eight chains flushed and
every chained flop on its chain's clock (chain 5 973 flops, chain 6 935); 14
macros and 65,120 grid shapes as in the base; the 52 new flops see the clock
at 2.057 to 2.229 ns at the slow corner (other core_clk registers 1.836 to
2.551) and 0.800 to 0.850 ns at the fast corner (0.721 to 0.998).

Sign-off
--------

::

    SIGNOFF PASS mre-mask: 30 passed; not applicable: rebuilt, levels, faults, record

    setup_slack_ns=0.116716  (typical +3.423, fast +4.500)
    hold_slack_ns=0.049316   (slow +0.184, typical +0.098)
    shift and capture setup  +0.988 ns (slow)
    eco_cells_pct=1.2269     (557 added, 21 resized, 9 moved, 0 removed of 47,844)
    power_mw=93.131          IR drop 0.115% VDD (1.38 mV), 0.086% VSS
    capacitance              worst 255.7 fF against 300 at the slow corner
    clock pin slew           104 ps against 150 at the typical corner
    coverage, mutants        99.75% lines, 99.00% branches; 29 of 30, control 20 of 20
    drc, the last item       ended 6,107 s into the run

The recorded figures are the ``mre-mask`` rows of runs/signoff.csv. Sign-off
read the final database with sha256 ``2e2195920a84...`` and the GDS
``4c6c4d033b0b...``. The clean run r24 built the base's mask ECO from an empty
folder to a final database with the same sha256 (``2e2195920a84...``), so
this sign-off stands for it.

``layout.png`` is the final database.
