r03: placement at five lanes
============================

The RTL of commit 364b18a (LANES = 5) with the placement script of d300b8e,
which holds the SRAM capture registers at their pins. A second run of the
same inputs in another folder gave a byte-identical timing report, so the
flow repeats exactly at four threads. Synthesis gave 39,940 cells (32,629 without
buffers) and 0.613 mm2, so the outline rule (50% starting utilization,
1.6:1) gave a core of 2867.04 x 1795.50 um, against 2792.16 x 1746.36 um at
four lanes. Scan replaced 6,362 flops and stitched seven core chains of 897
flops and a cfg chain of 83. Placement repaired 1,631 endpoints at 8.70 ns.

.. list-table::
   :header-rows: 1

   * - period
     - r02 (LANES = 4) WNS / TNS (ns)
     - r03 (LANES = 5) WNS / TNS (ns)
   * - 8.70 ns
     - +0.150 / 0
     - +0.115 / 0
   * - 8.33 ns
     - -0.220 / -3.726
     - -0.255 / -7.073

The worst paths at 8.33 ns are now inside a walker: the returned entry's
parity tree, then the choice of the entry that the expander takes next, into
the expander's handle register::

    lanes[3].walker.high_half[4]_reg/Q                    0.599
    _43287_/Y (sg13g2_xnor2_1)      sixth XOR level       2.751
    _43288_/Y (sg13g2_nand2_2)      parity result         3.527
    _45214_/Y (sg13g2_nand2_2)                            6.455
    lanes[3].walker.exp_handle[10]_reg/D                  7.975
    slack at 8.33 ns                                     -0.255

That is within 5% of 8.33 ns (0.42 ns), which the plan asks of the RTL's
depth at placement, so the RTL is left as it is, and the path is a candidate
for the ECO's sizing. With the capture registers at their pins, the group
table's reads into them have 1.36 ns of slack at 8.70 ns (they missed 8.33 ns
by 0.22 ns in r02). The picture shows the cells gathered in the
middle of the spine, the capture registers in the channels and the port
registers along the south edge.

Timing repair in this run chased a false miss of -4.0 ns from scan_en into
the cfg domain's scan enables: the flow leaves scan_en free and times it
against core_clk, while sign-off holds it constant in every mode. The next
flow run excludes those paths in the flow alone.

Not checked in this run: global routing, congestion and hold.
