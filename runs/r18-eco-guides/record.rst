r18: the eco stage on the route stage's guides
==============================================

r17's layout through the route stage (same hashes, copied), then the eco
stage, finish and views of e459ca1, then
``signoff run signoff/mre.toml -j 4 --record`` in the same folder.

Cause
-----

From r14 to r17 the eco stage removed every signal wire, routed the block
globally afresh, repaired on those global routes and routed it again in
detail. Each repair then moved by up to 0.24 ns of setup (r14), 0.07 ns of
hold (r16) and 0.13 ns of slew (r17, a bank's ``A_DIN[41]`` at 0.733 ns
against 0.595 after the driver had been sized for it), since both the
estimate and the routes changed under it. In r17 the repair on the fresh
global routes inserted 764 hold buffers where the extraction had 5
endpoints under zero.

Fix
---

- Setup, slew, capacitance and hold are repaired on the route stage's
  extraction. Setup by sizing only; hold buffers sit at their loads.
- The route stage's global routes, which the database keeps as guides, are
  kept: ``global_route -start_incremental`` before the repair and
  ``-end_incremental`` after legalization route only the nets whose cells
  changed or moved.
- Every signal wire is still removed before detailed routing (the
  incremental detailed route stopped on DRT-1231 in r12 and r13), and the
  router follows the kept guides.
- Macro inputs are held to 0.5 ns on the extraction, under their 0.5952 ns
  limit (``macro_slew_target``).
- Every placed cell is locked while an antenna round's diodes are legalized.

The eco stage's own lines::

    routed, extracted                 setup -0.082 ns; hold -0.033 ns (fast)
    after sizing on the extraction    setup +0.143 ns (20 cells resized)
    electrical                        52 drivers sized up
    after repair on the extraction    setup +0.143 ns; hold +0.050 ns (52 hold buffers)
    legalized                         142 cells new or resized, max displacement 21.6 um
    detailed route                    27,285 / 9,049 / 8,371 / 145 / 0 violations
    antenna rounds                    32 nets, then 0; 0 router violations
    after the ECO, extracted          setup +0.064 ns; hold +0.014 ns (fast)

.. list-table::
   :header-rows: 1

   * - check
     - r17 (fresh global routes)
     - r18 (kept guides)
   * - cells new or resized by the eco stage
     - 1,036 (764 hold buffers)
     - 142 (52 hold buffers)
   * - setup, sign-off
     - -0.026 ns, 1 endpoint
     - +0.064 ns (``bank_alloc.lane_ptr[35]_reg/D``)
   * - hold, fast, sign-off
     - -0.002 ns, 1 endpoint
     - +0.014 ns
   * - macro inputs over 0.5952 ns
     - 6, worst 0.733 ns
     - none; worst 0.507 ns (flow's extraction)
   * - antenna nets
     - none
     - none

The route still moved the worst setup path by 0.079 ns (+0.143 to +0.064)
and hold by 0.036 ns: the wires are drawn again, if on the same guides. The
flow's extraction and sign-off agree on both figures to the picosecond.

Sign-off
--------

Every check passed but antenna, electrical and slack, and each of those
failed only because nothing failed under its pending row any more (rows
for r16's antenna net, slews and hold)::

    SIGNOFF FAIL mre (not signed off): 26 passed; failed: antenna, slack, electrical

The rows were removed (bf5216a). The figures of this run went to
runs/signoff.csv with this record.

Layout: layout.png (6_final).

Revision trials on this base
----------------------------

Round 1 of the revision (e459ca1's script) on this base judged setup at
8.33 ns at +0.131 ns on the extraction (232 cells new or resized). Its
route, which then drew every signal wire again on the kept guides, read
-0.329 ns: ``group_lookup.row_entry[109]_reg/Q`` and the 975 um net14898
behind it, both unchanged and with the same guides, took 0.072 to 0.133 pF
and 0.165 to 0.231 pF. With only the changed cells' 423 nets unrouted and
drawn again (5748023's route), the same round read -0.067 ns, with
net14898 redrawn by the router at 0.284 pF, and no DRT-1231 stop. These
trials chose the revision's route (doc/eco.rst); r19 repeated the second
one exactly.
