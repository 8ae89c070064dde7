r10: nets split at the channel mouths, channels of 140 um
=========================================================

The trial netlist of r08 (b26409a RTL) through floorplan, grid, placement
and the clock tree, with the flow of this record's commit except one fault
noted below. Global route with two congestion iterations, overflow allowed,
was then run on the clock-tree database to judge the change.

Cause
-----

A net list of the overflowing routing cells of r08a showed 138 nets in
cells of zero capacity. 85 of them were bank write data: one driver in the
spine fed ``A_DIN`` of the low macros of banks 0 and 1 (ch2 and ch3 of the
west column), and likewise in the east column, so each net's tree ran 500 um
north to south over two macros, where Metal2 and Metal4 are blocked. Five
were clock-tree nets whose buffer sat in ch2 and drove leaf buffers in ch3::

    net14896: banks[1]...low_macro/A_DIN[46] banks[0]...low_macro/A_DIN[46] place14896/X @841,948
    clknet_7_125__leaf_core_clk_regs: ... leaf_243/A @2760,1447 ... 7_125__f/X @2430,945

The rest were repair buffers in one channel that drove only pins elsewhere,
and the horizontal demand at the mouths of ch2, where about 290 nets leave
each channel beside the densest part of the spine.

Fix
---

- ``channel_buffers.tcl`` splits every net with pins in two gaps of one
  column: each gap that the driver is not in gets a buffer at its mouth for
  its own pins, so that the net runs from gap to gap through the spine. Clock
  nets are split once, after the tree, by a clock buffer. A cell in a column
  that drives nothing in its own gap is moved to the spine end of the gap.
- Placement splits the nets before ``repair_design`` as well as after
  ``repair_timing``.
- Channels widen from 110 to 140 um, which the rows along the north and south
  edges give up. The core is unchanged.

Fault in this run: placement still split the clock nets, which are plain
signals before the tree, so the tree builder rooted subtrees at three mouth
buffers (``clknet_3_4_0_channel_split_115_net``). The flow now finds the
clock nets from the clock ports through buffers, inverters and clock gates
and leaves them alone; r11 is the run with that fix.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r08a / r08b
     - r10
   * - global route overflow, two iterations
     - 4,616 (r08a)
     - 55
   * - overflow in cells of zero capacity
     - 4,133
     - 40 (two queue-macro enables)
   * - placed WNS, 8.70 ns
     - -0.040
     - -0.026
   * - setup WNS / TNS after the tree (slow)
     - -0.065 / -0.124 (r08b)
     - -0.275 / -2.755
   * - hold WNS slow / fast after the tree
     - -0.071 / -0.284 (r08b)
     - -0.158 / -0.036
   * - core_clk spread, slow / fast
     - 0.914 / 0.551 (r08b)
     - 0.549 / 0.292

::

    Metal2   31.78%   38
    Metal3   34.90%    4
    Metal4   12.98%    3
    Metal5   15.72%   10
    Total             55

The remaining overflow is on ``A_MEN`` and ``A_WEN`` of the queue macros,
whose driver lies south of the lower queue macro, and a few cells at the
mouths of ch2. The setup figure after the tree is not comparable with r08,
because of the subtrees above. Not run: detailed route and everything after.
