r07: clock tree and global route with channel buffers moved
===========================================================

The flow of commit 87a91ea on the RTL of 364b18a (LANES = 5): grid straps
between rails, channel buffers moved to the spine end after each repair,
placement density 0.40, then the clock tree and a global route with two
congestion iterations and overflow allowed.

.. list-table::
   :header-rows: 1

   * - stage
     - slow WNS / TNS (ns)
     - slow hold WNS (ns)
     - fast hold WNS (ns)
   * - placement, 8.70 ns (ideal clocks)
     - -0.140 / -2.598
     - not judged
     - not judged
   * - placement, 8.33 ns (ideal clocks)
     - -0.510 / -50.595
     - not judged
     - not judged
   * - after the tree and repair, 8.70 ns
     - -0.468 / -1.506
     - +0.054
     - +0.028

Global route, by layer (total overflow 15,057, of which 13,831 in routing
cells of zero capacity)::

    Metal2   42.73%   2889
    Metal3   44.24%   3420
    Metal4   22.98%   6714
    Metal5   20.52%   2034

The spine now routes without overflow. Every overflow lies in the macro
columns, in rows y = 400 to 1200 um, most at the channels' mouths, where
the captured read bits of a bank and its write data, about 290 nets per
channel, leave east-west for the spine and spill over the macros. An earlier
attempt at global route with ten iterations had not converged after 17
minutes and was stopped. Fix: channels of 110 um instead of 90 um, and a
Metal3 adjustment of 0.3 instead of 0.5 (r08).

Density 0.40 cost 0.26 ns of placed WNS against r03's 0.55 and bought no
routability in the spine, where r05 at 0.55 had no overflow once the grid's
walls were gone, so r08 returns to 0.55.

The worst path after the tree was the walker expander's clock-gate enable,
-0.47 ns at 8.70 ns (gating check on the gate's early clock); the gate was
replaced by an enable (b26409a). Clock: core_clk insertion 3.09 ns mean at
the slow corner, spread 0.58 ns; qm_ port registers within +0.064 ns of the
mean; SRAM clocks 0.12 to 0.18 ns ahead of the banks' capture registers and
-0.03 to -0.11 ns behind the group table's.

The picture shows the clock-tree database.
