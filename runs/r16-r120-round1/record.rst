r16-r120: round 1 of the 120 MHz revision on r16's base
========================================================

``make -f flow/Makefile r120`` at 62163c8 in r16's clone: a copy of r16's
final database, round 1 (``eco/round1.tcl``), its route
(``flow/scripts/eco_route.tcl``), the finish stage and the views at 8.33
ns. Then ``signoff run signoff/mre_r120.toml -j 8 --record``.

Round 1
-------

::

    base at 8.33 ns, extracted        -0.283 ns, TNS -2.82 ns; hold -0.020 ns (fast)
    after sizing by stage effort      +0.012 ns (147 gates in two passes)
    after sizing on the extraction    +0.166 ns (33 more)
    electrical sizing                 8 drivers
    after repair at global route      -0.257 ns on the global routes; 34 buffers and 46 resized for transition, 26 hold buffers
    round 1                           295 cells new or resized, 0.6% of the base's 47,968
    routed and extracted              -0.014 ns (1 endpoint); hold -0.014 ns (fast); 0 router violations
    antenna rounds                    18, 2, 1, 1, 0 nets

Sizing by stage effort alone took the base from -0.283 ns to +0.012 ns at
8.33 ns, before the resizer's own sizing.

Sign-off
--------

::

    PASS  antenna      1 of 1 items passed
    FAIL  electrical   slew/func/slow_1p08V_125C: 4 pins over; worst banks[0].list_bank.low_macro.macro/A_DIN[1] 0.7499 ns (at most 0.5952)
    FAIL  slack        setup/func/slow_1p08V_125C: -0.013809 ns, group_lookup.row_entry[80]_reg/Q to bank_alloc.lane_ptr[35]_reg/D; 1 of 14215 endpoints miss
                       hold/func/fast_1p32V_m40C: -0.01373 ns, desc_queue.output_data[19]_reg/Q to group_lookup.rows[0].table_low.macro/A_ADDR[2]; 2 of 14211 endpoints miss
                       hold/shift/fast_1p32V_m40C: -0.001847 ns, 1 of 13219 endpoints miss
    FAIL  frozen       clock_tree: 1 changes: clkbuf_0_lanes[3].walker.g_context[1].slot_clk ... at 1887.36 1039.5 R0, is ... at 1878.24 1039.5 R0
    PASS  lvs          12 of 12 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    SIGNOFF FAIL mre-r120 (not signed off): 26 passed; failed: frozen, slack, electrical

Sign-off's frozen figures give 61 cells added, none removed, 234 resized
and 200 moved, so the budget goal reads 1.03% of 47,968 against 4%; the
moved cells are the round's new and resized cells that legalization shifted
and the one clock buffer. Power at 8.33 ns is 96.0 mW (92.6 mW for the base
at 8.70 ns).

The setup, hold and slew misses have the base's cause: routed again in
whole, every repair moves. The frozen miss is a clock buffer that moved by
9.12 um while the round's cells were locked; the antenna repair after the
reroute places its diodes with cells unlocked, so the clock tree's cells
must stay locked through it. Neither fix was run. The frozen check of
the macros and the grid (``make check_frozen``) was not run.
