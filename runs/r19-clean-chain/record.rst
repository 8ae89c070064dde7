r19: the clean chain, both revisions
====================================

A fresh clone whose build folder began empty, built with the project's make
targets as the commits landed:

.. list-table::
   :header-rows: 1

   * - commit
     - command
     - what ran
   * - e5bab64
     - ``make -f flow/Makefile route``
     - synthesis to the route stage
   * - e459ca1
     - ``make signoff`` (stopped in the revision's round 1 route, whose
       script was then replaced)
     - eco stage, finish and views of the base (the stage scripts of r18);
       the revision's round 1
   * - 5748023 to d554909
     - ``make -f flow/Makefile r120``
     - rounds 1 to 4 with their routes, as each was written; finish and
       views of the revision
   * - 8af5967
     - ``make signoff``
     - nothing rebuilt (every stage's input hash matched); ``signoff run``
       on both configurations with ``--record``, and the own checks

No base stage's inputs changed after e459ca1, and no revision stage's after
d554909, so ``make`` at 8af5967 rebuilds nothing of either; a single
``make signoff`` from an empty folder at 8af5967 was not run (about four
hours). The chain reproduced r18 byte for byte: the same eco figures and a
final base database with the same sha256 (687e3868...).

Base at 115 MHz
---------------

::

    SIGNOFF PASS mre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - slow 1.08 V 125 C
     - typical 1.20 V 25 C
     - fast 1.32 V -40 C
   * - setup, func (8.70 ns)
     - +0.064 ns
     - +3.393 ns
     - +4.501 ns
   * - setup, shift and capture
     - +1.043 ns
     - +3.864 ns
     - +5.414 ns
   * - hold, func and capture
     - +0.161 ns
     - +0.067 ns
     - +0.014 ns
   * - hold, shift
     - +0.161 ns
     - +0.067 ns
     - +0.014 ns
   * - core_clk mean insertion
     - 2.080 ns
     - 1.326 ns
     - 0.898 ns

Other figures: DRC 0, router violations 0, antenna nets 0, LVS clean,
IR drop 1.38 mV, power 92.56 mW, cell area 871,137 um2, utilization 54.4%,
clock skew 0.683 ns, clock slew 104 ps, 48,362 placed cells (47,844 with a
function, ``make base_cells``), mutants 29 of 30, lines 99.75%, branches
98.97%.

The eco stage made 142 cells new or resized, 52 of them hold buffers, and
moved 6 clock sinks to nearer leaf nets; the record of r18 has its lines.
Layout: runs/r18-eco-guides/layout.png is this run's database as well.

120 MHz revision
----------------

::

    SIGNOFF PASS mre-r120: 30 passed; not applicable: rebuilt, levels, faults, record

The revision's [frozen] checks (ports, pins, pin order, outline, clock
tree, logic, the TopMetal1 layer) passed, and ``make check_frozen`` found
the 14 macros and all 65,120 grid shapes as in the base, with its bad case
failing as it must.

Rounds on the flow's extraction (doc/eco.rst has the causes)::

    round  input      after sizing  routed   cells new or resized  nets rerouted
    1      -0.306 ns  +0.131 ns     -0.067   232                   423
    2      -0.067     +0.176        -0.124    18                    51
    3      -0.124     +0.248        -0.055    17                    51
    4      -0.055     +0.233        +0.175    79                   136
    hold at the fast corner +0.049 to +0.051 ns after every route;
    0 router violations and 0 antenna nets after every route

.. list-table::
   :header-rows: 1

   * - figure (sign-off, 8.33 ns)
     - slow 1.08 V 125 C
     - typical 1.20 V 25 C
     - fast 1.32 V -40 C
   * - setup, func
     - +0.175 ns
     - +3.231 ns
     - +4.131 ns
   * - setup, shift and capture
     - +1.043 ns
     - +3.864 ns
     - +5.414 ns
   * - hold, func and capture
     - +0.187 ns
     - +0.096 ns
     - +0.049 ns
   * - hold, shift
     - +0.188 ns
     - +0.096 ns
     - +0.049 ns

Instance budget: 17 cells added, 320 resized, 238 moved, none removed, of
the base's 47,844 with a function: 1.20% against 4% (``eco_cells_pct``
goal). Other figures: DRC 0, router violations 0, antenna nets 0, LVS
clean, IR drop 1.45 mV, power 96.17 mW, cell area 877,242 um2, 48,384
placed cells, clock skew 0.682 ns.

Own checks of ``make signoff``: size (and its bad case), four-state,
latency cases, check_frozen (and its bad case), clock report, floorplan
(and its bad case), scan flush of the base's final netlist (and its bad
case); all passed, exit 0. The revision's chains were flushed afterwards
with the commands of ``make scan_sim_r120`` (added after the run): 8
passed, 0 failed.

Clock arrivals, base and revision (``make clock_report``, slow / fast)::

    core_clk  base 1.830 / 2.184 / 2.548 ns, 0.718 / 0.853 / 0.995 ns
              r120 1.832 / 2.185 / 2.548 ns, 0.719 / 0.853 / 0.995 ns

Release runs
------------

On the same build at 8af5967, ``signoff run signoff/mre.toml --release -j 4
--out build/release/mre`` and the same for ``signoff/mre_r120.toml``, side
by side::

    SIGNOFF PASS mre: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mre-r120: 31 passed; not applicable: rebuilt, levels, faults

Both runs' figures lay within 2% of runs/signoff.csv (``record``). Their DRC
noted that the kit's extra rules were not run, as for any release of over
10,000 cells.

Layout: layout_r120.png (the revision's 6_final).
