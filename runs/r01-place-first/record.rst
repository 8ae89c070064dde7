r01: first placement
====================

Commit 739df90, LANES = 4, core 2792.16 x 1746.36 um at 50% starting
utilization. Synthesis gave 30,498 cells (27,990 without buffers) and
0.481 mm2. Placement ran global placement (timing driven), scan stitching,
repair_design and detailed placement, with no timing repair.

Timing at placement, slow corner, ideal clocks, 5% derates:

.. list-table::
   :header-rows: 1

   * - period
     - WNS (ns)
     - TNS (ns)
   * - 8.70 ns
     - -0.457
     - -0.914
   * - 8.33 ns
     - -0.827
     - -5.379

The worst path ran from the table-command request register to MEN of the
east group-table row, across the spine::

    bank_alloc.tbl_req_reg/Q (sg13g2_sdfrbpq_1)           0.724
    _42513_/Y (sg13g2_nor2_2)       0.260 pF   1.326      3.113
    _45974_/X (sg13g2_a21o_1)       0.116 pF   1.667      6.262
    group_lookup.rows[1].table_high.macro/A_MEN           8.253
    library setup time                        -0.655
    slack (VIOLATED)                                      -0.457

The gates on it were left at minimum size, driving up to 0.47 pF of long
wire, because the stage repaired only slew, capacitance and fanout. The
next group of paths, the group table's DOUT into its capture registers,
missed 8.33 ns by up to 0.22 ns through three buffers, because global
placement had pulled the capture registers toward the spine.

Fix: timing repair at placement (r02), and the capture registers held at
their macros' pins (r03).

Also seen here: the crossing constraints named the synchronizer instances
wrongly and matched nothing, which made a crossing path the worst one
(-1.28 ns) in an earlier trial. The names were corrected before this run.

The picture is of this run's placed database (make -f flow/Makefile picture,
3 um per pixel, supply nets hidden).
