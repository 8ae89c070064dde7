r23: sign-off of r21's port mask database
=========================================

``signoff run signoff/mre_mask.toml -j 4 --out build/so_preview_mask`` in
the main checkout at fae2dcd (sign-off 1.6d), without ``--record``, on the
final database of r21 (the base's mask ECO, rounds 1 and 2 and the finish
stage). It ran beside the start of the clean run of release 1.1 and two
trial rounds, and took 6,634 s.

Verdict::

    SIGNOFF FAIL mre-mask (not signed off): 29 passed; failed: electrical, record;
    not applicable: rebuilt, levels, faults

``record`` fails because the run was made without ``--record`` (no row for
``mre-mask`` in runs/signoff.csv). The one failing item of the design::

    FAIL  electrical   25 of 28 items passed
      fail capacitance/func/slow_1p08V_125C: 1 pins over;
           worst lanes[0].walker.port_disable[25]_reg/Q 303 fF (at most 300)
      (the same pin in shift and capture)

Every other check passed: equivalence and rtl against the patched RTL,
frozen (ports, pins, pin order, outline, TopMetal1 and TopVia1), bench (16
items), coverage, mutants, gatesim (24 items), lvs, drc, antenna, ir,
routing, slack (57 items), corners, timing constraints and goals. Its
figures::

    setup_slack_ns=0.12294  hold_slack_ns=0.049636  period_ns=8.7
    eco_cells_pct=1.2269    power_mw=93.129         synth_cells=41754
    bench_copies_per_cycle=4.467

Cause and change
----------------

On the flow's own extraction of the same database the pin also reads 0.30
pF against 0.30 (slack -0.00, ``report_check_types -max_capacitance``), so
the flow saw it too: round 2 had sized the 22 central registers that its
input extraction read over the limit, and its route then lengthened this
one's net, which round 2 had left at ``sg13g2_sdfrbpq_1``. Each central
register drives its bit to five walkers and to the read-back gate, 0.30 to
0.35 pF once routed, which is the limit of ``sg13g2_sdfrbpq_1`` (0.30 pF;
``sg13g2_sdfrbpq_2`` allows 0.60 pF in the slow Liberty).

afe0162 makes every central register ``sg13g2_sdfrbpq_2`` at the start of
each repair round (``eco/mask/repair.tcl``). The registers are new cells,
so sign-off counts them as added whatever their size, and the change adds
nothing to the instance budget.

Trial of the change
-------------------

``make -f flow/Makefile mre_mask`` at afe0162 in a trial folder holding
r21's stages redid round 2 onwards (round 1's inputs were unchanged)::

    6_mask1, extracted                 setup +0.089 ns; hold +0.044 ns (fast)
    central registers                  52 at sg13g2_sdfrbpq_2 (all 52 were sdfrbpq_1)
    sizing on the extraction           setup +0.260 ns
    electrical and hold                3 drivers sized, hold +0.050 ns
    legalized                          70 cells new or resized; wires of 187 nets removed
    routed, extracted                  setup +0.117 ns; hold +0.049 ns (fast)

On that routed extraction ``report_check_types -max_capacitance
-max_slew`` found no violation; the fanout counts over 8 are antenna
diodes, which sign-off counts as capacitance, not fanout (r21). The clean
run of release 1.1 (r24) routes the same round from an empty folder.
