r08: channels of 110 um
=======================

Commit f152bd9's flow on the RTL of b26409a (LANES = 5, expander loaded
through an enable): channels of 110 um, Metal2 and Metal3 global-route
adjustments of 0.4 and 0.3, placement density 0.55, channel buffers moved
after each repair. Synthesis gave 40,470 cells (32,970 without buffers) and
0.622 mm2, and the outline rule a core of 2871.84 x 1795.50 um. The clock
tree was built twice: r08a by cts.tcl of f152bd9, r08b with the fix below.

.. list-table::
   :header-rows: 1

   * - stage
     - slow WNS / TNS (ns)
     - slow hold WNS / TNS (ns)
     - fast hold WNS / TNS (ns)
   * - placement, 8.70 ns (ideal clocks)
     - -0.040 / -0.040
     - not judged
     - not judged
   * - placement, 8.33 ns (ideal clocks)
     - -0.410 / -17.558
     - not judged
     - not judged
   * - r08a, after the tree and repair
     - -0.065 / -0.132
     - -0.351 / -1.873
     - -0.501 / -18.596
   * - r08b, after the tree and repair
     - -0.065 / -0.124
     - -0.071 / -0.104
     - -0.284 / -6.720

Global route of r08a with two congestion iterations, overflow allowed
(r07 in brackets)::

    Metal2   31.63%   1047   (2889)
    Metal3   33.97%    393   (3420)
    Metal4   12.94%   2911   (6714)
    Metal5   14.67%    265   (2034)
    total             4616  (15057)

The wider channels cut the overflow by two thirds. What is left, 4,133 of
it in routing cells of zero capacity, lies in the columns over ch3 and at
both mouths of ch2, mostly on nets of repair buffers.

In r08a the clock spread at the slow corner grew to 1.27 ns (0.58 in r07)
and hold failed after repair: the channel-buffer move after hold repair had
also moved clock-tree buffers that sat in the channels, and hold buffers.
r08b holds the tree's cells in place during the move and repairs hold after
it; the spread came back to 0.91 ns and the hold misses shrank, but did not
close (fast corner -0.284 ns, 6.72 ns total).

Placed WNS at 8.33 ns, -0.410 ns, is just inside 5% of the period. The qm_
port registers lie 0.09 to 0.15 ns after the mean clock arrival at the slow
corner. The picture shows the r08b clock-tree database.

Not reached: a clean global route, detailed route, antennas and GDS.
