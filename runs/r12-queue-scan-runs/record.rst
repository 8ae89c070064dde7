r12: scan runs round the queue macros; first routed database and first full sign-off run
=======================================================================================

The RTL of 1144ce1 through every stage to GDS. Placement and the tree came
from the flow of 5bb8be5 (scan runs through the queue channel), the route
stage from 5647e57 (antenna repair with the mouths' overflow allowed), and
the finish stage read the route stage's database directly: the eco stage
stopped on its first try (below), so this GDS has no ECO. The stages were
run by the flow's scripts one by one with ``BUILD_DIR=build/mre``. Then
``signoff run signoff/mre.toml --record`` ran on the result.

Scan order
----------

In r11 the serpentine order joined flops south of the lower queue macro
straight to flops between the queue macros. Each pass now takes those flops
as one run, entered and left from beyond the end of the lower macro::

    scan_stitch: chains of 927 928 928 928 928 928 928 core_clk flops and 83 cfg_clk flops

Global route of the placed database (two iterations, before the tree) had no
overflow over the queue macros any more, and of the tree database 69 (177 in
r11), all at the corners of the mouths of ch2. The scan shift simulation of
the placed netlist passed all eight chains.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - placement, 8.70 ns, ideal clocks
     - WNS +0.079 ns
   * - after the tree and two rounds of repair
     - setup +0.001 ns (slow); hold +0.189 ns (slow), +0.050 ns (fast); 362 hold buffers
   * - global route, 10 iterations (2 min 13 s)
     - overflow 48: Metal2 4, Metal3 18, Metal4 3, Metal5 23, at the mouth corners of ch2
   * - antenna repair after global route, three iterations
     - 548 violations, then 129, then 16; 298 + 57 + 5 jumpers and 432 diodes
   * - detailed route, 8 threads (41 min)
     - 26,706 violations after the first pass, 0 after the eighth
   * - check_antennas after detailed route
     - 69 nets over the ratio
   * - sign-off timing, func, slow corner
     - setup WNS -0.489 ns, 127 of 14,215 endpoints; hold met in every mode and corner

Sign-off
--------

``signoff run signoff/mre.toml --record`` on the GDS and database of this
run (sign-off 1.6d). Passed: lock, design, size, bench, structure,
placement, coverage, grid, parasitics, equiv, corners, macros, mutants (28
of 30 and 20 of 20), rtl, gatesim (20 of 20), clocks, constrained,
exceptions, power (91.2 mW), sdc, routing, lvs, drc and goals, 24 checks in
83 minutes; the run's figures went to runs/signoff.csv. Failed::

    FAIL  antenna      nets: 69 nets break an antenna rule ... (ratio 297.56, at most 200.00)
    FAIL  electrical   slew/func/slow_1p08V_125C: 37 pins over; worst banks[0].list_bank.high_macro.macro/A_DIN[63] 0.8547 ns (at most 0.5952)
                       capacitance/func/slow_1p08V_125C: 8 pins over; worst bank_rdata[198]_reg/Q 330.2 fF (at most 300)
    FAIL  crossings    unlisted/func: 3382 crossings with no [[crossing]] entry
    FAIL  slack        setup/func/slow_1p08V_125C: -0.48912 ns ... 127 of 14215 endpoints miss, by 20.91 ns in all
    ERROR ir           drop/VDD: power.sources.VDD is a list of ["layer", x, y], in um

Crossings and ir failed on the configuration, not the layout: it had no
``[[crossing]]`` entries, and two of its feed points had been garbled by the
tool's log running into the generator's output. With both mended (55e1f57),
``--only power,ir,crossings`` on the same netlist passed: crossings 10 of
10, and a static drop of 0.09% on each rail (1.07 mV on VDD, 1.06 mV on VSS)
from 261 feed points per net. The electrical, slack and antenna misses stand
in signoff/pending.

Clock tree, from the project's own report (report_clock.tcl, slow corner
unless stated)::

    clock        sinks corner      min     mean      max   spread
    core_clk      6495 slow      2.864    3.050    3.431    0.567
    core_clk      6495 fast      1.277    1.368    1.678    0.401
    cfg_clk         83 slow      1.391    1.424    1.677    0.286
    qm_ port registers: 260, arrival against the core_clk register mean
    slow      0.040    0.173    0.173
    SRAM clock pins lead their capture registers by -0.015 to 0.203 ns (slow)

The worst setup path after routing runs from a walker's stack flag through a
``nor2_1`` that drives 92 fF (1.15 ns), three ``buf_1`` repeaters and a hold
delay cell (0.70 ns) that the tree stage put on a path that was not yet
critical::

    _43545_/Y (sg13g2_nor2_1)        91.5 fF  1.1842  1.1484   8.1855
    hold20053/X (sg13g2_dlygate4sd3_1)         0.0742  0.7041  11.2330
    lanes[3].walker.expander[29]_reg/D                          slack -0.4891

Eco stage
---------

The first try of the eco stage stopped in detailed routing on wires that
the flow's own extraction had left non-orthogonal in the database::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(42.445, 845.15) end=(42.24, 845.88), layer Metal2 on net _32543_

The stage now writes its SPEF in a session of its own (route_spef.tcl) and
reads it back. Its SPEF scaled resistance and capacitance by 1.11 and 0.89;
sign-off scales only the capacitance, by 1.12 and 0.88, and the flow now
does the same. With that SPEF the routed database reads -0.713 ns of setup
at the slow corner against sign-off's -0.489.

The second try got through extraction, repair (setup WNS -0.713 to +0.040
ns on the flow's SPEF, 78 cells resized) and the incremental global route,
which removed the wires of 1,133 nets, but its detailed route stopped::

    [ERROR DRT-1231] Pin _43480_/Y does not have access point

``_43480_`` is a resized cell on the worst path, and the wires of its
untouched neighbours leave its new pin no access. The eco stage is therefore
out of the chain until it removes those wires too, and the finish stage reads
the route stage's database.

Antennas after detailed route
-----------------------------

On a copy of the routed database, rounds of removing fill, repairing
antennas on the routed nets, refilling and detailed routing took the 69
nets to 4 and then to none, with no router violation left. The route stage
now runs up to three such rounds.

A third try of the eco stage also removed the wires of every net on a cell
within 3 um of a changed one (481 cells changed, 3,869 nets rerouted), and
stopped the same way on ``_43480_/Y`` and two other pins. Neighbouring
wires are therefore not the cause; what blocks those pins is still open, and
that change was not kept.
