Integration notes
=================

The block is ``mre``, one flat hard macro of 2900.16 x 1825.74 um in IHP
SG13G2, with its supply pins on TopMetal1. It is delivered in two revisions
with the same function, outline, pins, SRAM placement and power grid. They
differ in the clock period and in the cells and wires that the timing ECO
touched:

.. list-table::
   :header-rows: 1

   * - revision
     - ``core_clk``
     - sign-off configuration
     - build folder
   * - base
     - 115 MHz (8.70 ns)
     - ``signoff/mre.toml``
     - ``build/mre/``
   * - 120 MHz grade
     - 120 MHz (8.33 ns)
     - ``signoff/mre_r120.toml``
     - ``build/mre_r120/``

Each build folder holds the revision's GDS (``6_final.gds``), LEF abstract
(``mre.lef``), netlist (``6_final.v``), SDC (``6_final.sdc``), and Liberty
and SPEF for the slow and fast corners (``mre_slow.lib``, ``mre_fast.lib``,
``6_final_slow.spef``, ``6_final_fast.spef``). ``cfg_clk`` is 50 MHz in both.

Queue manager interface
-----------------------

The ``qm_`` ports abut the queue manager on the block's south edge, centred
on the spine between the SRAM columns. The pins are on Metal4 at a 3.84 um
pitch, 0.2 um wide and 0.8 um deep at the die edge. Their order, west to
east, is:

.. list-table::
   :header-rows: 1

   * - positions
     - ports
   * - 0, 1
     - ``qm_desc_valid``, ``qm_desc_ready``
   * - 2 to 49
     - ``qm_desc_data[0]`` to ``[47]``
   * - 50 to 249
     - the enqueue lanes bit-interleaved: bit ``b`` of lane ``l``
       (``qm_enq_data[40*l+b]``) is at position ``50 + 5*b + l``
   * - 250 to 254
     - ``qm_enq_valid[0]`` to ``[4]``
   * - 255 to 259
     - ``qm_enq_credit[0]`` to ``[4]``

Every pin's position and x coordinate is in the south pin table at the end
of these notes.

Every ``qm_`` input is captured by a register next to its pin and every
``qm_`` output is driven by one, and no path runs from a ``qm_`` input to a
``qm_`` output within a cycle. The block leaves 3.3 ns of each cycle outside
it in both directions, for the queue manager's clock-to-output or setup and
the wire. It is counted from the mean clock arrival at the block's
registers, with a minimum delay of 0 ns, so the chip's tree must clock the
queue manager's port registers at that mean arrival (the ``core_clk`` pin's
arrival plus the insertion delay below), and any skew between them comes
out of the 3.3 ns. The budget is the same in both revisions. Inside the
block it leaves 5.15 ns at 8.70 ns and 4.78 ns at 8.33 ns.

Each lane has 16 credits after a core reset. The queue manager returns one
credit for each record it has taken, and never more.

Register port, clocks and test pins
-----------------------------------

The ``reg_`` ports are on the north edge, on Metal4 at a 3.84 um pitch,
starting 30 um east of the spine's west edge. They are timed on ``cfg_clk``
with 9 ns of the 20 ns period outside the block, counted the same way.

Clocks, resets and scan are on the west edge, on Metal3 at a 3.36 um pitch,
each group at the height of the channel that carries it into the spine:

- ``core_clk``, ``core_rst_n``, ``scan_en`` and ``test_mode`` at the middle
  channel (ch2)
- ``cfg_clk``, ``cfg_rst_n`` and chain 7's scan pins above the west column
- chains 0 to 3 at ch1 and chains 4 to 6 at ch3

The two clocks are asynchronous. In shift and capture modes both run at
25 MHz and the scan ports have 25% of the 40 ns period outside the block.
Chains 0 to 6 shift on ``core_clk`` and chain 7 on ``cfg_clk``.

Clock arrival
-------------

The Liberty views count the block's clock insertion delay into their arcs,
with the clock pins driven ideally. The figures below are measured from the
clock pin at the block's edge.

.. list-table::
   :header-rows: 1

   * - figure
     - corner
     - base, 8.70 ns
     - 120 MHz grade, 8.33 ns
   * - ``core_clk`` at the register clock pins, min / mean / max (ns)
     - slow
     - 1.899 / 2.198 / 2.640
     - 1.902 / 2.198 / 2.641
   * - ``core_clk`` at the register clock pins, min / mean / max (ns)
     - fast
     - 0.742 / 0.863 / 1.020
     - 0.742 / 0.864 / 1.020
   * - ``qm_`` port registers against the ``core_clk`` mean, min / max (ns)
     - slow; fast
     - -0.165 / -0.086; -0.069 / -0.040
     - -0.164 / -0.085; -0.068 / -0.039
   * - ``cfg_clk`` at the register clock pins, min / mean / max (ns)
     - slow; fast
     - 0.809 / 0.825 / 0.854; 0.337 / 0.346 / 0.361
     - 0.809 / 0.825 / 0.854; 0.337 / 0.346 / 0.361

The figures are release 1.2's, run r36, from ``make clock_report``
(``flow/scripts/report_clock.tcl`` on each revision's final database and
each corner's SPEF). The revision keeps the base's tree, so its arrivals
differ only by its wires and the loads of resized cells, by 3 ps at most.

Cell Liberty revision
---------------------

Both revisions were signed off, and their Liberty views made, with the
standard-cell Liberty of the OpenROAD platform for SG13G2, revision 0.1.3
(``sg13g2_stdcell_slow_1p08V_125C.lib`` and
``sg13g2_stdcell_fast_1p32V_m40C.lib``). The PDK's own copy in ``libs.ref``
is revision 0.1.4. Its delay and constraint tables match 0.1.3's to within
0.5%, but it gives each input pin a capacitance range where 0.1.3 gives one
value, and static timing loads a net with the range's upper end for setup
and its lower end for hold. With 0.1.4 the block therefore reads slower for
setup and faster for hold than it did at sign-off. The flow's sessions on
release 1.0's routed base gave (release 1.2's layout was not timed with
0.1.4):

.. list-table::
   :header-rows: 1

   * - database
     - setup WNS, slow, 0.1.3 / 0.1.4 (ns)
     - hold WNS, fast, 0.1.3 / 0.1.4 (ns)
   * - r12, route stage (8.70 ns)
     - -0.489 / -0.713
     - not compared
   * - r13, route stage (8.70 ns)
     - -0.427 / -0.650
     - not compared
   * - release flow, route stage (8.70 ns)
     - -0.082 / -0.282
     - -0.033 / -0.061
   * - base as signed off (8.70 ns)
     - +0.064 / -0.132
     - +0.014 / -0.015

Among the 1,000 or so worst endpoints of each check, 0.1.4 took up to
0.29 ns of setup slack at the slow corner and up to 0.05 ns of hold slack
at the fast corner. Chip-level timing of the block's netlist and SPEF must
read revision 0.1.3 for the standard cells to reproduce the sign-off
figures. A chip flow that reads 0.1.4 instead must allow the block's own
paths those 0.29 ns of setup and 0.05 ns of hold, and will show setup and
hold misses inside the block that sign-off did not have.

The 120 MHz grade was not timed with 0.1.4. It keeps the base's tree, and
its rounds changed 1.20% of the base's cells in release 1.0 and 1.17% in
release 1.2 (doc/eco.rst), so the same allowance is expected to cover it;
that expectation was not checked. The
block's Liberty views carry 0.1.3's single pin capacitances and were not
made again with 0.1.4. The design plan's timing correlation section gives
the comparison of the two files.

SRAM placement
--------------

The 14 SRAM macros are placed by the floorplan script, which finds them by
name. The west and east columns each stack six ``RM_IHPSG13_1P_512x64``
macros in pairs around three channels, and the two queue macros sit in the
north of the spine with their pin edges facing each other. The SRAM table at
the end of these notes gives each macro's instance, master, placement point
and orientation. It holds for both revisions.

The columns block Metal1 to Metal4, and Metal5 runs east-west over them, so
no chip signal may cross the block north to south over a column. TopMetal2
is left to the chip.

Power
-----

The block's supply pins are its TopMetal1 straps, 3 um wide and running the
full height of the block, one of each net every 100.8 um (the strap table at
the end). Each strap drops a via stack to the Metal1 rails under it and
joins the Metal5 straps, which also cross the SRAMs' Metal4 supply pins.
There is no core ring.

The chip's TopMetal2 straps must cross every TopMetal1 strap of each net at
most 200 um apart along it. Sign-off's IR drop analysis feeds each strap at
those crossings, at y = 112.87 + 200 k um (k = 0 to 8), which gives 261 feed
points per net.

The specification allows a static IR drop of 3% per rail. The block has one
level, so the whole 3% is its own, measured from those feed points. The
chip's drop up to the block's TopMetal1 straps is the chip's budget and adds
to it.

Resets
------

.. list-table::
   :header-rows: 1

   * - port
     - domain
     - asserted
     - released
   * - ``core_rst_n``
     - ``core_clk``
     - low, asynchronously
     - through a two-flop synchronizer on ``core_clk``
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - low, asynchronously
     - through a two-flop synchronizer on ``cfg_clk``

Neither reset needs a timing relation to the clocks at the block's edge.
With ``test_mode`` high the synchronizers are bypassed, so the tester drives
the resets directly in scan modes.

The queue manager's side of the ``qm_`` interface (its handles and enqueue
buffers) must be reset by the same ``core_rst_n`` as the block. A core reset
of the block drops every accepted descriptor without a last record, reloads
the credit counters and clears ``CTRL.enable``, so a queue manager that kept
its state would wait forever for last records and later overrun the credits.
``qm_desc_ready`` stays low from the reset until software enables the engine
again. A cfg reset alone touches only the register port.

Software should assert ``core_rst_n`` only while no register request is
open. A request open at a core reset is made again after the reset
(doc/interface.rst, Resets), and a write that sets ``CTRL.enable`` would
then enable the engine before the tables have been rewritten.

Scan capture across the clock domains
-------------------------------------

In shift the two clocks may run together, because every chain has one clock
and no scan path crosses between the domains. In capture the tester must
keep to these rules:

- In each pattern it pulses the capture clock of one domain only, and never
  ``core_clk`` and ``cfg_clk`` in the same capture cycle.
- It leaves at least one 40 ns cycle between the last shift edge and the
  capture pulse, and changes ``scan_en`` in that cycle. Capture mode times
  ``scan_en`` to every scan enable, clock gate and SRAM enable within it.
- It holds ``core_rst_n`` and ``cfg_rst_n`` at a fixed level from the last
  shift edge to the end of capture, and changes them only in tester cycles
  without a clock pulse, at least one 40 ns cycle before the next pulse.

The block's constraints treat the crossings and the resets the same way in
every mode, capture included:

.. list-table::
   :header-rows: 1

   * - path
     - setup
     - hold
   * - request flag into the core's request synchronizer
     - ``set_max_delay`` 8 ns
     - not timed
   * - held write, address and data (cfg domain) into the core
     - ``set_max_delay`` 8 ns
     - not timed
   * - acknowledge flag into the cfg domain's acknowledge synchronizer
     - ``set_max_delay`` 8 ns
     - not timed
   * - core domain's reset (after its synchronizer) to the clear of the
       acknowledge synchronizer
     - ``set_max_delay`` 8 ns
     - not timed (no removal)
   * - core read data into ``reg_rdata``
     - ``set_max_delay`` 8 ns
     - not timed
   * - ``core_rst_n``, ``cfg_rst_n`` to the flops (synchronizers bypassed
       by ``test_mode``)
     - ``set_max_delay`` 8 ns
     - not timed (no hold or removal)

The ``set_max_delay`` bounds ignore clock latency. With one clock pulsed in
a capture, the flops of the other domain last changed at the final shift
edge, at least one tester cycle earlier, and they hold through the capture
edge. A crossing path therefore has the full 40 ns cycle less the
difference in insertion delay between the domains (``core_clk`` reaches its
registers 1.83 to 2.55 ns after its pin at the slow corner, ``cfg_clk`` 0.90
to 1.00 ns). Against its 8 ns bound that leaves about 30 ns to spare, and
no hold race exists, because the launching flop does not change at the
capture edge. At the shift edges every flop takes its scan input, so no
crossing is captured there. The same reasoning covers the resets, which do
not change while a clock pulses.

If both clocks were pulsed in one capture, the crossings would be launched
and captured at edges whose spacing no check covers. ``cfg_clk`` reaches
its registers about 0.8 to 1.6 ns before ``core_clk`` reaches the core's, so
a held address or data bit could change inside a core flop's hold window,
and a synchronizer's first stage could capture a changing flag, which makes
the expected response unknown. The capture-mode crossing entry of the
sign-off configuration states the same rule.

Differences between the revisions
---------------------------------

The 120 MHz grade is made by timing ECO rounds on the base's routed
database. Against the base it differs only in:

- the sizes of the cells that the rounds touch, and buffers added or removed
- the placement of the touched cells
- the routing of their nets
- the ``core_clk`` period, and so its Liberty, SPEF and SDC

Its RTL is the base's, and its netlist is proved equivalent to it. The ports,
pins and their order, the outline, the clock tree's cells and places and the
TopMetal1 straps are held to the base by the revision's sign-off
configuration. The SRAM placement and every shape of the power grid are held
by ``flow/scripts/check_frozen.tcl``. Cells added, removed, resized or moved
over all rounds stay within 4% of the base's standard-cell instances that
carry function (fill, decap, antenna diodes and macros aside).

Release 1.2
-----------

Release 1.2 is laid out again from one RTL that holds the port mask of
release 1.1 and the repairs of release 1.2, as ``mre`` (115 MHz,
``build/mre/``) and ``mre-r120`` (120 MHz, ``build/mre_r120/``). Ports,
pins and their order, the outline, the SRAM placement and the power grid are
release 1.0's, so the tables below hold for every release. Against release
1.1 the chip sees:

- a new placement and routing of every cell, so the test program must take
  the chain record of release 1.2 (``scan_chains.txt`` in ``build/mre/``,
  shared by both revisions) for the chain lengths and order
- the registers ``PORT_DISABLE0`` (0x030) and ``PORT_DISABLE1`` (0x031),
  reset by ``core_rst_n`` only; after a core reset software writes them from
  the current link state, with the tables, before it sets ``CTRL.enable``
- the register port's behaviour across a core reset and the group-table
  read bound of doc/interface.rst
- the clock insertion delays and port register arrivals of the new layout
  (Clock arrival, run r36); ``cfg_clk`` reaches its registers about 0.11 ns
  earlier at the slow corner than in release 1.0, and ``core_clk``'s
  spread is 0.741 ns against 0.718 ns

Tables
------

The tables below are generated by ``flow/scripts/integration_tables.tcl``
from the placed database, and hold for both revisions. Coordinates are in
um from the die's lower-left corner. A pin's coordinate is its centre along
the edge. A macro's x and y are its placement point as in DEF, the
lower-left corner of its outline as placed.

South pins, west to east
~~~~~~~~~~~~~~~~~~~~~~~~

========  ================  =======  ======  ==============
position  port              x (um)   layer   copy record
========  ================  =======  ======  ==============
0         qm_desc_valid     952.32   Metal4
1         qm_desc_ready     956.16   Metal4
2         qm_desc_data[0]   960.00   Metal4
3         qm_desc_data[1]   963.84   Metal4
4         qm_desc_data[2]   967.68   Metal4
5         qm_desc_data[3]   971.52   Metal4
6         qm_desc_data[4]   975.36   Metal4
7         qm_desc_data[5]   979.20   Metal4
8         qm_desc_data[6]   983.04   Metal4
9         qm_desc_data[7]   986.88   Metal4
10        qm_desc_data[8]   990.72   Metal4
11        qm_desc_data[9]   994.56   Metal4
12        qm_desc_data[10]  998.40   Metal4
13        qm_desc_data[11]  1002.24  Metal4
14        qm_desc_data[12]  1006.08  Metal4
15        qm_desc_data[13]  1009.92  Metal4
16        qm_desc_data[14]  1013.76  Metal4
17        qm_desc_data[15]  1017.60  Metal4
18        qm_desc_data[16]  1021.44  Metal4
19        qm_desc_data[17]  1025.28  Metal4
20        qm_desc_data[18]  1029.12  Metal4
21        qm_desc_data[19]  1032.96  Metal4
22        qm_desc_data[20]  1036.80  Metal4
23        qm_desc_data[21]  1040.64  Metal4
24        qm_desc_data[22]  1044.48  Metal4
25        qm_desc_data[23]  1048.32  Metal4
26        qm_desc_data[24]  1052.16  Metal4
27        qm_desc_data[25]  1056.00  Metal4
28        qm_desc_data[26]  1059.84  Metal4
29        qm_desc_data[27]  1063.68  Metal4
30        qm_desc_data[28]  1067.52  Metal4
31        qm_desc_data[29]  1071.36  Metal4
32        qm_desc_data[30]  1075.20  Metal4
33        qm_desc_data[31]  1079.04  Metal4
34        qm_desc_data[32]  1082.88  Metal4
35        qm_desc_data[33]  1086.72  Metal4
36        qm_desc_data[34]  1090.56  Metal4
37        qm_desc_data[35]  1094.40  Metal4
38        qm_desc_data[36]  1098.24  Metal4
39        qm_desc_data[37]  1102.08  Metal4
40        qm_desc_data[38]  1105.92  Metal4
41        qm_desc_data[39]  1109.76  Metal4
42        qm_desc_data[40]  1113.60  Metal4
43        qm_desc_data[41]  1117.44  Metal4
44        qm_desc_data[42]  1121.28  Metal4
45        qm_desc_data[43]  1125.12  Metal4
46        qm_desc_data[44]  1128.96  Metal4
47        qm_desc_data[45]  1132.80  Metal4
48        qm_desc_data[46]  1136.64  Metal4
49        qm_desc_data[47]  1140.48  Metal4
50        qm_enq_data[0]    1144.32  Metal4  lane 0, bit 0
51        qm_enq_data[40]   1148.16  Metal4  lane 1, bit 0
52        qm_enq_data[80]   1152.00  Metal4  lane 2, bit 0
53        qm_enq_data[120]  1155.84  Metal4  lane 3, bit 0
54        qm_enq_data[160]  1159.68  Metal4  lane 4, bit 0
55        qm_enq_data[1]    1163.52  Metal4  lane 0, bit 1
56        qm_enq_data[41]   1167.36  Metal4  lane 1, bit 1
57        qm_enq_data[81]   1171.20  Metal4  lane 2, bit 1
58        qm_enq_data[121]  1175.04  Metal4  lane 3, bit 1
59        qm_enq_data[161]  1178.88  Metal4  lane 4, bit 1
60        qm_enq_data[2]    1182.72  Metal4  lane 0, bit 2
61        qm_enq_data[42]   1186.56  Metal4  lane 1, bit 2
62        qm_enq_data[82]   1190.40  Metal4  lane 2, bit 2
63        qm_enq_data[122]  1194.24  Metal4  lane 3, bit 2
64        qm_enq_data[162]  1198.08  Metal4  lane 4, bit 2
65        qm_enq_data[3]    1201.92  Metal4  lane 0, bit 3
66        qm_enq_data[43]   1205.76  Metal4  lane 1, bit 3
67        qm_enq_data[83]   1209.60  Metal4  lane 2, bit 3
68        qm_enq_data[123]  1213.44  Metal4  lane 3, bit 3
69        qm_enq_data[163]  1217.28  Metal4  lane 4, bit 3
70        qm_enq_data[4]    1221.12  Metal4  lane 0, bit 4
71        qm_enq_data[44]   1224.96  Metal4  lane 1, bit 4
72        qm_enq_data[84]   1228.80  Metal4  lane 2, bit 4
73        qm_enq_data[124]  1232.64  Metal4  lane 3, bit 4
74        qm_enq_data[164]  1236.48  Metal4  lane 4, bit 4
75        qm_enq_data[5]    1240.32  Metal4  lane 0, bit 5
76        qm_enq_data[45]   1244.16  Metal4  lane 1, bit 5
77        qm_enq_data[85]   1248.00  Metal4  lane 2, bit 5
78        qm_enq_data[125]  1251.84  Metal4  lane 3, bit 5
79        qm_enq_data[165]  1255.68  Metal4  lane 4, bit 5
80        qm_enq_data[6]    1259.52  Metal4  lane 0, bit 6
81        qm_enq_data[46]   1263.36  Metal4  lane 1, bit 6
82        qm_enq_data[86]   1267.20  Metal4  lane 2, bit 6
83        qm_enq_data[126]  1271.04  Metal4  lane 3, bit 6
84        qm_enq_data[166]  1274.88  Metal4  lane 4, bit 6
85        qm_enq_data[7]    1278.72  Metal4  lane 0, bit 7
86        qm_enq_data[47]   1282.56  Metal4  lane 1, bit 7
87        qm_enq_data[87]   1286.40  Metal4  lane 2, bit 7
88        qm_enq_data[127]  1290.24  Metal4  lane 3, bit 7
89        qm_enq_data[167]  1294.08  Metal4  lane 4, bit 7
90        qm_enq_data[8]    1297.92  Metal4  lane 0, bit 8
91        qm_enq_data[48]   1301.76  Metal4  lane 1, bit 8
92        qm_enq_data[88]   1305.60  Metal4  lane 2, bit 8
93        qm_enq_data[128]  1309.44  Metal4  lane 3, bit 8
94        qm_enq_data[168]  1313.28  Metal4  lane 4, bit 8
95        qm_enq_data[9]    1317.12  Metal4  lane 0, bit 9
96        qm_enq_data[49]   1320.96  Metal4  lane 1, bit 9
97        qm_enq_data[89]   1324.80  Metal4  lane 2, bit 9
98        qm_enq_data[129]  1328.64  Metal4  lane 3, bit 9
99        qm_enq_data[169]  1332.48  Metal4  lane 4, bit 9
100       qm_enq_data[10]   1336.32  Metal4  lane 0, bit 10
101       qm_enq_data[50]   1340.16  Metal4  lane 1, bit 10
102       qm_enq_data[90]   1344.00  Metal4  lane 2, bit 10
103       qm_enq_data[130]  1347.84  Metal4  lane 3, bit 10
104       qm_enq_data[170]  1351.68  Metal4  lane 4, bit 10
105       qm_enq_data[11]   1355.52  Metal4  lane 0, bit 11
106       qm_enq_data[51]   1359.36  Metal4  lane 1, bit 11
107       qm_enq_data[91]   1363.20  Metal4  lane 2, bit 11
108       qm_enq_data[131]  1367.04  Metal4  lane 3, bit 11
109       qm_enq_data[171]  1370.88  Metal4  lane 4, bit 11
110       qm_enq_data[12]   1374.72  Metal4  lane 0, bit 12
111       qm_enq_data[52]   1378.56  Metal4  lane 1, bit 12
112       qm_enq_data[92]   1382.40  Metal4  lane 2, bit 12
113       qm_enq_data[132]  1386.24  Metal4  lane 3, bit 12
114       qm_enq_data[172]  1390.08  Metal4  lane 4, bit 12
115       qm_enq_data[13]   1393.92  Metal4  lane 0, bit 13
116       qm_enq_data[53]   1397.76  Metal4  lane 1, bit 13
117       qm_enq_data[93]   1401.60  Metal4  lane 2, bit 13
118       qm_enq_data[133]  1405.44  Metal4  lane 3, bit 13
119       qm_enq_data[173]  1409.28  Metal4  lane 4, bit 13
120       qm_enq_data[14]   1413.12  Metal4  lane 0, bit 14
121       qm_enq_data[54]   1416.96  Metal4  lane 1, bit 14
122       qm_enq_data[94]   1420.80  Metal4  lane 2, bit 14
123       qm_enq_data[134]  1424.64  Metal4  lane 3, bit 14
124       qm_enq_data[174]  1428.48  Metal4  lane 4, bit 14
125       qm_enq_data[15]   1432.32  Metal4  lane 0, bit 15
126       qm_enq_data[55]   1436.16  Metal4  lane 1, bit 15
127       qm_enq_data[95]   1440.00  Metal4  lane 2, bit 15
128       qm_enq_data[135]  1443.84  Metal4  lane 3, bit 15
129       qm_enq_data[175]  1447.68  Metal4  lane 4, bit 15
130       qm_enq_data[16]   1451.52  Metal4  lane 0, bit 16
131       qm_enq_data[56]   1455.36  Metal4  lane 1, bit 16
132       qm_enq_data[96]   1459.20  Metal4  lane 2, bit 16
133       qm_enq_data[136]  1463.04  Metal4  lane 3, bit 16
134       qm_enq_data[176]  1466.88  Metal4  lane 4, bit 16
135       qm_enq_data[17]   1470.72  Metal4  lane 0, bit 17
136       qm_enq_data[57]   1474.56  Metal4  lane 1, bit 17
137       qm_enq_data[97]   1478.40  Metal4  lane 2, bit 17
138       qm_enq_data[137]  1482.24  Metal4  lane 3, bit 17
139       qm_enq_data[177]  1486.08  Metal4  lane 4, bit 17
140       qm_enq_data[18]   1489.92  Metal4  lane 0, bit 18
141       qm_enq_data[58]   1493.76  Metal4  lane 1, bit 18
142       qm_enq_data[98]   1497.60  Metal4  lane 2, bit 18
143       qm_enq_data[138]  1501.44  Metal4  lane 3, bit 18
144       qm_enq_data[178]  1505.28  Metal4  lane 4, bit 18
145       qm_enq_data[19]   1509.12  Metal4  lane 0, bit 19
146       qm_enq_data[59]   1512.96  Metal4  lane 1, bit 19
147       qm_enq_data[99]   1516.80  Metal4  lane 2, bit 19
148       qm_enq_data[139]  1520.64  Metal4  lane 3, bit 19
149       qm_enq_data[179]  1524.48  Metal4  lane 4, bit 19
150       qm_enq_data[20]   1528.32  Metal4  lane 0, bit 20
151       qm_enq_data[60]   1532.16  Metal4  lane 1, bit 20
152       qm_enq_data[100]  1536.00  Metal4  lane 2, bit 20
153       qm_enq_data[140]  1539.84  Metal4  lane 3, bit 20
154       qm_enq_data[180]  1543.68  Metal4  lane 4, bit 20
155       qm_enq_data[21]   1547.52  Metal4  lane 0, bit 21
156       qm_enq_data[61]   1551.36  Metal4  lane 1, bit 21
157       qm_enq_data[101]  1555.20  Metal4  lane 2, bit 21
158       qm_enq_data[141]  1559.04  Metal4  lane 3, bit 21
159       qm_enq_data[181]  1562.88  Metal4  lane 4, bit 21
160       qm_enq_data[22]   1566.72  Metal4  lane 0, bit 22
161       qm_enq_data[62]   1570.56  Metal4  lane 1, bit 22
162       qm_enq_data[102]  1574.40  Metal4  lane 2, bit 22
163       qm_enq_data[142]  1578.24  Metal4  lane 3, bit 22
164       qm_enq_data[182]  1582.08  Metal4  lane 4, bit 22
165       qm_enq_data[23]   1585.92  Metal4  lane 0, bit 23
166       qm_enq_data[63]   1589.76  Metal4  lane 1, bit 23
167       qm_enq_data[103]  1593.60  Metal4  lane 2, bit 23
168       qm_enq_data[143]  1597.44  Metal4  lane 3, bit 23
169       qm_enq_data[183]  1601.28  Metal4  lane 4, bit 23
170       qm_enq_data[24]   1605.12  Metal4  lane 0, bit 24
171       qm_enq_data[64]   1608.96  Metal4  lane 1, bit 24
172       qm_enq_data[104]  1612.80  Metal4  lane 2, bit 24
173       qm_enq_data[144]  1616.64  Metal4  lane 3, bit 24
174       qm_enq_data[184]  1620.48  Metal4  lane 4, bit 24
175       qm_enq_data[25]   1624.32  Metal4  lane 0, bit 25
176       qm_enq_data[65]   1628.16  Metal4  lane 1, bit 25
177       qm_enq_data[105]  1632.00  Metal4  lane 2, bit 25
178       qm_enq_data[145]  1635.84  Metal4  lane 3, bit 25
179       qm_enq_data[185]  1639.68  Metal4  lane 4, bit 25
180       qm_enq_data[26]   1643.52  Metal4  lane 0, bit 26
181       qm_enq_data[66]   1647.36  Metal4  lane 1, bit 26
182       qm_enq_data[106]  1651.20  Metal4  lane 2, bit 26
183       qm_enq_data[146]  1655.04  Metal4  lane 3, bit 26
184       qm_enq_data[186]  1658.88  Metal4  lane 4, bit 26
185       qm_enq_data[27]   1662.72  Metal4  lane 0, bit 27
186       qm_enq_data[67]   1666.56  Metal4  lane 1, bit 27
187       qm_enq_data[107]  1670.40  Metal4  lane 2, bit 27
188       qm_enq_data[147]  1674.24  Metal4  lane 3, bit 27
189       qm_enq_data[187]  1678.08  Metal4  lane 4, bit 27
190       qm_enq_data[28]   1681.92  Metal4  lane 0, bit 28
191       qm_enq_data[68]   1685.76  Metal4  lane 1, bit 28
192       qm_enq_data[108]  1689.60  Metal4  lane 2, bit 28
193       qm_enq_data[148]  1693.44  Metal4  lane 3, bit 28
194       qm_enq_data[188]  1697.28  Metal4  lane 4, bit 28
195       qm_enq_data[29]   1701.12  Metal4  lane 0, bit 29
196       qm_enq_data[69]   1704.96  Metal4  lane 1, bit 29
197       qm_enq_data[109]  1708.80  Metal4  lane 2, bit 29
198       qm_enq_data[149]  1712.64  Metal4  lane 3, bit 29
199       qm_enq_data[189]  1716.48  Metal4  lane 4, bit 29
200       qm_enq_data[30]   1720.32  Metal4  lane 0, bit 30
201       qm_enq_data[70]   1724.16  Metal4  lane 1, bit 30
202       qm_enq_data[110]  1728.00  Metal4  lane 2, bit 30
203       qm_enq_data[150]  1731.84  Metal4  lane 3, bit 30
204       qm_enq_data[190]  1735.68  Metal4  lane 4, bit 30
205       qm_enq_data[31]   1739.52  Metal4  lane 0, bit 31
206       qm_enq_data[71]   1743.36  Metal4  lane 1, bit 31
207       qm_enq_data[111]  1747.20  Metal4  lane 2, bit 31
208       qm_enq_data[151]  1751.04  Metal4  lane 3, bit 31
209       qm_enq_data[191]  1754.88  Metal4  lane 4, bit 31
210       qm_enq_data[32]   1758.72  Metal4  lane 0, bit 32
211       qm_enq_data[72]   1762.56  Metal4  lane 1, bit 32
212       qm_enq_data[112]  1766.40  Metal4  lane 2, bit 32
213       qm_enq_data[152]  1770.24  Metal4  lane 3, bit 32
214       qm_enq_data[192]  1774.08  Metal4  lane 4, bit 32
215       qm_enq_data[33]   1777.92  Metal4  lane 0, bit 33
216       qm_enq_data[73]   1781.76  Metal4  lane 1, bit 33
217       qm_enq_data[113]  1785.60  Metal4  lane 2, bit 33
218       qm_enq_data[153]  1789.44  Metal4  lane 3, bit 33
219       qm_enq_data[193]  1793.28  Metal4  lane 4, bit 33
220       qm_enq_data[34]   1797.12  Metal4  lane 0, bit 34
221       qm_enq_data[74]   1800.96  Metal4  lane 1, bit 34
222       qm_enq_data[114]  1804.80  Metal4  lane 2, bit 34
223       qm_enq_data[154]  1808.64  Metal4  lane 3, bit 34
224       qm_enq_data[194]  1812.48  Metal4  lane 4, bit 34
225       qm_enq_data[35]   1816.32  Metal4  lane 0, bit 35
226       qm_enq_data[75]   1820.16  Metal4  lane 1, bit 35
227       qm_enq_data[115]  1824.00  Metal4  lane 2, bit 35
228       qm_enq_data[155]  1827.84  Metal4  lane 3, bit 35
229       qm_enq_data[195]  1831.68  Metal4  lane 4, bit 35
230       qm_enq_data[36]   1835.52  Metal4  lane 0, bit 36
231       qm_enq_data[76]   1839.36  Metal4  lane 1, bit 36
232       qm_enq_data[116]  1843.20  Metal4  lane 2, bit 36
233       qm_enq_data[156]  1847.04  Metal4  lane 3, bit 36
234       qm_enq_data[196]  1850.88  Metal4  lane 4, bit 36
235       qm_enq_data[37]   1854.72  Metal4  lane 0, bit 37
236       qm_enq_data[77]   1858.56  Metal4  lane 1, bit 37
237       qm_enq_data[117]  1862.40  Metal4  lane 2, bit 37
238       qm_enq_data[157]  1866.24  Metal4  lane 3, bit 37
239       qm_enq_data[197]  1870.08  Metal4  lane 4, bit 37
240       qm_enq_data[38]   1873.92  Metal4  lane 0, bit 38
241       qm_enq_data[78]   1877.76  Metal4  lane 1, bit 38
242       qm_enq_data[118]  1881.60  Metal4  lane 2, bit 38
243       qm_enq_data[158]  1885.44  Metal4  lane 3, bit 38
244       qm_enq_data[198]  1889.28  Metal4  lane 4, bit 38
245       qm_enq_data[39]   1893.12  Metal4  lane 0, bit 39
246       qm_enq_data[79]   1896.96  Metal4  lane 1, bit 39
247       qm_enq_data[119]  1900.80  Metal4  lane 2, bit 39
248       qm_enq_data[159]  1904.64  Metal4  lane 3, bit 39
249       qm_enq_data[199]  1908.48  Metal4  lane 4, bit 39
250       qm_enq_valid[0]   1912.32  Metal4  lane 0
251       qm_enq_valid[1]   1916.16  Metal4  lane 1
252       qm_enq_valid[2]   1920.00  Metal4  lane 2
253       qm_enq_valid[3]   1923.84  Metal4  lane 3
254       qm_enq_valid[4]   1927.68  Metal4  lane 4
255       qm_enq_credit[0]  1931.52  Metal4  lane 0
256       qm_enq_credit[1]  1935.36  Metal4  lane 1
257       qm_enq_credit[2]  1939.20  Metal4  lane 2
258       qm_enq_credit[3]  1943.04  Metal4  lane 3
259       qm_enq_credit[4]  1946.88  Metal4  lane 4
========  ================  =======  ======  ==============

North pins, west to east
~~~~~~~~~~~~~~~~~~~~~~~~

========  =============  =======  ======
position  port           x (um)   layer
========  =============  =======  ======
0         reg_req        824.64   Metal4
1         reg_write      828.48   Metal4
2         reg_addr[0]    832.32   Metal4
3         reg_addr[1]    836.16   Metal4
4         reg_addr[2]    840.00   Metal4
5         reg_addr[3]    843.84   Metal4
6         reg_addr[4]    847.68   Metal4
7         reg_addr[5]    851.52   Metal4
8         reg_addr[6]    855.36   Metal4
9         reg_addr[7]    859.20   Metal4
10        reg_addr[8]    863.04   Metal4
11        reg_addr[9]    866.88   Metal4
12        reg_wdata[0]   870.72   Metal4
13        reg_wdata[1]   874.56   Metal4
14        reg_wdata[2]   878.40   Metal4
15        reg_wdata[3]   882.24   Metal4
16        reg_wdata[4]   886.08   Metal4
17        reg_wdata[5]   889.92   Metal4
18        reg_wdata[6]   893.76   Metal4
19        reg_wdata[7]   897.60   Metal4
20        reg_wdata[8]   901.44   Metal4
21        reg_wdata[9]   905.28   Metal4
22        reg_wdata[10]  909.12   Metal4
23        reg_wdata[11]  912.96   Metal4
24        reg_wdata[12]  916.80   Metal4
25        reg_wdata[13]  920.64   Metal4
26        reg_wdata[14]  924.48   Metal4
27        reg_wdata[15]  928.32   Metal4
28        reg_wdata[16]  932.16   Metal4
29        reg_wdata[17]  936.00   Metal4
30        reg_wdata[18]  939.84   Metal4
31        reg_wdata[19]  943.68   Metal4
32        reg_wdata[20]  947.52   Metal4
33        reg_wdata[21]  951.36   Metal4
34        reg_wdata[22]  955.20   Metal4
35        reg_wdata[23]  959.04   Metal4
36        reg_wdata[24]  962.88   Metal4
37        reg_wdata[25]  966.72   Metal4
38        reg_wdata[26]  970.56   Metal4
39        reg_wdata[27]  974.40   Metal4
40        reg_wdata[28]  978.24   Metal4
41        reg_wdata[29]  982.08   Metal4
42        reg_wdata[30]  985.92   Metal4
43        reg_wdata[31]  989.76   Metal4
44        reg_ack        993.60   Metal4
45        reg_rdata[0]   997.44   Metal4
46        reg_rdata[1]   1001.28  Metal4
47        reg_rdata[2]   1005.12  Metal4
48        reg_rdata[3]   1008.96  Metal4
49        reg_rdata[4]   1012.80  Metal4
50        reg_rdata[5]   1016.64  Metal4
51        reg_rdata[6]   1020.48  Metal4
52        reg_rdata[7]   1024.32  Metal4
53        reg_rdata[8]   1028.16  Metal4
54        reg_rdata[9]   1032.00  Metal4
55        reg_rdata[10]  1035.84  Metal4
56        reg_rdata[11]  1039.68  Metal4
57        reg_rdata[12]  1043.52  Metal4
58        reg_rdata[13]  1047.36  Metal4
59        reg_rdata[14]  1051.20  Metal4
60        reg_rdata[15]  1055.04  Metal4
61        reg_rdata[16]  1058.88  Metal4
62        reg_rdata[17]  1062.72  Metal4
63        reg_rdata[18]  1066.56  Metal4
64        reg_rdata[19]  1070.40  Metal4
65        reg_rdata[20]  1074.24  Metal4
66        reg_rdata[21]  1078.08  Metal4
67        reg_rdata[22]  1081.92  Metal4
68        reg_rdata[23]  1085.76  Metal4
69        reg_rdata[24]  1089.60  Metal4
70        reg_rdata[25]  1093.44  Metal4
71        reg_rdata[26]  1097.28  Metal4
72        reg_rdata[27]  1101.12  Metal4
73        reg_rdata[28]  1104.96  Metal4
74        reg_rdata[29]  1108.80  Metal4
75        reg_rdata[30]  1112.64  Metal4
76        reg_rdata[31]  1116.48  Metal4
========  =============  =======  ======

West pins, south to north
~~~~~~~~~~~~~~~~~~~~~~~~~

========  ===========  =======  ======
position  port         y (um)   layer
========  ===========  =======  ======
0         scan_in[0]   370.86   Metal3
1         scan_out[0]  374.22   Metal3
2         scan_in[1]   377.58   Metal3
3         scan_out[1]  380.94   Metal3
4         scan_in[2]   384.30   Metal3
5         scan_out[2]  387.66   Metal3
6         scan_in[3]   391.02   Metal3
7         scan_out[3]  394.38   Metal3
8         scan_en      910.56   Metal3
9         core_rst_n   913.92   Metal3
10        core_clk     917.28   Metal3
11        test_mode    920.64   Metal3
12        scan_in[4]   1440.18  Metal3
13        scan_out[4]  1443.54  Metal3
14        scan_in[5]   1446.90  Metal3
15        scan_out[5]  1450.26  Metal3
16        scan_in[6]   1453.62  Metal3
17        scan_out[6]  1456.98  Metal3
18        cfg_rst_n    1757.28  Metal3
19        cfg_clk      1760.64  Metal3
20        scan_in[7]   1764.00  Metal3
21        scan_out[7]  1767.36  Metal3
========  ===========  =======  ======

SRAM macros
~~~~~~~~~~~

=====================================  ===============================  =======  =======  ===========
instance                               master                           x (um)   y (um)   orientation
=====================================  ===============================  =======  =======  ===========
banks[0].list_bank.high_macro.macro    RM_IHPSG13_1P_512x64_c2_bm_bist  10.08    653.94   MX
banks[0].list_bank.low_macro.macro     RM_IHPSG13_1P_512x64_c2_bm_bist  10.08    986.58   R0
banks[1].list_bank.high_macro.macro    RM_IHPSG13_1P_512x64_c2_bm_bist  10.08    1186.92  MX
banks[1].list_bank.low_macro.macro     RM_IHPSG13_1P_512x64_c2_bm_bist  10.08    1519.56  R0
banks[2].list_bank.high_macro.macro    RM_IHPSG13_1P_512x64_c2_bm_bist  2105.28  653.94   MX
banks[2].list_bank.low_macro.macro     RM_IHPSG13_1P_512x64_c2_bm_bist  2105.28  986.58   R0
banks[3].list_bank.high_macro.macro    RM_IHPSG13_1P_512x64_c2_bm_bist  2105.28  1186.92  MX
banks[3].list_bank.low_macro.macro     RM_IHPSG13_1P_512x64_c2_bm_bist  2105.28  1519.56  R0
desc_queue.queue_high.macro            RM_IHPSG13_2P_256x16_c2_bm_bist  1239.84  1394.82  MX
desc_queue.queue_low.macro             RM_IHPSG13_2P_256x32_c2_bm_bist  1098.24  1572.48  R0
group_lookup.rows[0].table_high.macro  RM_IHPSG13_1P_512x64_c2_bm_bist  10.08    120.96   MX
group_lookup.rows[0].table_low.macro   RM_IHPSG13_1P_512x64_c2_bm_bist  10.08    453.60   R0
group_lookup.rows[1].table_high.macro  RM_IHPSG13_1P_512x64_c2_bm_bist  2105.28  120.96   MX
group_lookup.rows[1].table_low.macro   RM_IHPSG13_1P_512x64_c2_bm_bist  2105.28  453.60   R0
=====================================  ===============================  =======  =======  ===========

Supply straps (TopMetal1)
~~~~~~~~~~~~~~~~~~~~~~~~~

===  ======  ============  ==========  ==========  ===============
net  straps  first x (um)  pitch (um)  width (um)  y (um)
===  ======  ============  ==========  ==========  ===============
VDD  29      41.28         100.80      3.00        0.00 to 1825.74
VSS  29      35.28         100.80      3.00        0.00 to 1825.74
===  ======  ============  ==========  ==========  ===============
