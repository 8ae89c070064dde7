r02: timing repair at placement
===============================

The flow of commit 364b18a on the RTL of 739df90 (LANES = 4), with the same
netlist and floorplan as r01. Placement now
buffers every port (buffer_ports), runs repair_design and then
repair_timing -setup at 8.70 ns, and leaves scan_en and test_mode free so
that repair sees the scan enable's fanout.

.. list-table::
   :header-rows: 1

   * - period
     - r01 WNS / TNS (ns)
     - r02 WNS / TNS (ns)
   * - 8.70 ns
     - -0.457 / -0.914
     - +0.150 / 0
   * - 8.33 ns
     - -0.827 / -5.379
     - -0.220 / -3.726

repair_design inserted 5,719 buffers (fanout 1,390 and capacitance 764
violations), and repair_timing fixed all 1,175 endpoints that missed
8.70 ns. At 8.33 ns the remaining misses are the group table's read into its
capture registers::

    group_lookup.rows[1].table_high.macro/A_DOUT[44]      6.776
    wire19027/X (sg13g2_buf_4)                             6.994
    wire19026/X (sg13g2_buf_4)                             7.271
    place17359/X (sg13g2_buf_2)                            7.739
    group_lookup.row_entry[108]_reg/D                      7.823
    slack at 8.33 ns                                      -0.22

Placed WNS at 8.33 ns is within 5% of the period (0.42 ns), which the plan
asks of the RTL's depth. Hold is not judged before the clock tree.

Not checked in this run: global routing, congestion and hold.

No layout picture was kept: the database was overwritten by r03 before the
picture script existed.
