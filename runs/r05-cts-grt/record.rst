r05: clock tree and global route with the grid opened
=====================================================

The synthesis and floorplan of r03 (LANES = 5), with the Metal5 straps moved
between rails, placed by the placement script of 792e0e7 (density 0.55), the
clock tree by cts.tcl of 87a91ea, and global route with one congestion
iteration and overflow allowed, to read timing.

.. list-table::
   :header-rows: 1

   * - stage
     - slow WNS / TNS (ns)
     - slow hold WNS (ns)
     - fast setup WNS (ns)
     - fast hold WNS / TNS (ns)
   * - after the tree and repair
     - -0.122 / -0.137
     - +0.093
     - +4.39
     - +0.029
   * - after global route
     - -1.184 / -249.2
     - -0.046
     - +4.37
     - -0.241 / -11.1

- core_clk insertion delay 2.65 to 3.45 ns at the slow corner (mean 2.94),
  1.17 to 1.69 ns at the fast one, with a repeater every 150 um on the trunk.
  cfg_clk 1.01 to 1.16 ns.
- The qm_ port registers lie +0.25 to +0.32 ns from the mean arrival at the
  slow corner, inside the 0.5 ns that sign-off allows with macros.
- SRAM clock lead on the capture registers at the slow corner: banks 0.05 to
  0.25 ns, queue 0.04 to 0.13 ns, group table about 0. Counting buffer levels
  above the leaves, as first planned, gave 0.67 to 0.93 ns, because the
  group and queue capture registers sit behind clock gates; the script now
  picks the register-tree net whose arrival is nearest 0.2 ns before them.
- Hold repair inserted 1,362 buffers.

With the walls gone, the spine's overflow disappeared, but 20,047 remained
(Metal4 15,815). Repair buffers in one channel drove SRAM inputs in another
channel of the same column (write data and addresses shared by the group
table and the banks), and such a net has no legal path over the macros
between the channels. About 2,000 more overflows lay at both mouths of ch2.
The drop of 1.06 ns in setup from the tree to global route comes with that
overflow, so timing at global route is not judged here. Fix: channel
buffers moved to the spine end of their channel after each repair, and
placement density 0.40 (87a91ea).

Not reached: detailed route, router violations and antennas.
