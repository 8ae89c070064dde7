120 MHz timing ECO
==================

The 120 MHz revision (``mre-r120``) is the 115 MHz base with its setup
repaired at 8.33 ns by ECO rounds on the base's routed database. RTL,
outline, macros, pins, power grid and clock tree structure are the base's.
Each round is a script in ``eco/`` that ``make r120`` applies to a copy of
the base's database in ``build/mre_r120/``; the round places its changes
and ``flow/scripts/eco_route.tcl`` routes the nets that it changed. The finish stage
and the views then run on the last round's database at 8.33 ns
(``CORE_CLOCK_PERIOD``), and ``signoff/mre_r120.toml`` signs it off.

Instance budget
---------------

The budget and the instances that it counts are stated in doc/plan.rst
(120 MHz revision).

Rounds
------

Timing in every round reads the flow's extraction of the round's input,
which gives sign-off's slack (doc/plan.rst, Timing correlation). The shared
steps of a round are in ``eco/round_open.tcl`` (extraction, the round's
timing, the incremental global route opened) and ``eco/round_close.tcl``
(electrical sizing, hold, legalization, the changed nets' wires removed and
their global routes made again). Untouched cells are locked while the
round's cells are legalized, so that no cell moves that the round did not
change, and every placed cell is locked while the route's antenna rounds
legalize their diodes, so that the frozen clock tree's cells stay where
they are.

Round 1
~~~~~~~

The base's figures at 8.33 ns chose round 1. On r14's routed database at
8.33 ns, the failing paths carried gates that drove many times their own
input capacitance (a flip-flop driving 196 fF, size-1 inverters and
``nand3_1`` gates driving 70 to 115 fF), so round 1 first sizes those gates
by stage effort along the failing paths, as "Gain-based synthesis: enabler
for correct-by-construction design" (Groeneveld) describes in its slides
"Delay and gain" and "Tune a path for maximum speed": a path is fastest when
every stage carries the same effort, about 3.6, so a gate whose effort lies
well above that is sized up to bring it there (``eco/stage_effort.tcl``).
Two passes over the 500 worst endpoints took r14's total negative slack at
8.33 ns from -52.1 to -21.6 ns with 387 resizes. The resizer then sizes up
what is left on the extraction, with the eco stage's 0.25 ns of margin.
Sizing keeps every net, so the extracted values stay true for the sized
paths. Drivers left over a slew or capacitance limit, or of a macro input
over 0.5 ns, are then sized up one step at a time (``eco/electrical.tcl``),
and hold is repaired on the extraction with buffers at the loads.

On r19's base round 1 judged setup at 8.33 ns at +0.131 ns (from -0.306
ns), with 232 cells new or resized. How the round is routed decided what
of that stood:

.. list-table::
   :header-rows: 1

   * - route after round 1 (trials on r18's base, the same layout as r19's)
     - setup at 8.33 ns, routed and extracted
   * - every signal wire drawn again from fresh global routes (r16-r120)
     - -0.014 ns on r16's base
   * - every signal wire drawn again on the kept guides
     - -0.329 ns: two unchanged nets on the worst path, of 590 and 975 um,
       took 0.06 pF more each on their new wires
   * - only the 423 nets of the changed cells drawn again
     - -0.067 ns on one endpoint; one unchanged 975 um net that the router
       redrew went from 0.165 to 0.284 pF

So the route after each round removes and draws only the changed nets'
wires (``flow/scripts/eco_route.tcl``); where the router stops on a pin
without an access point (DRT-1231, seen in the base's eco stage in r12 and
r13, not in these routes), the nets of the pins that it names lose their
wires too and it runs again.

Rounds 2 to 4
~~~~~~~~~~~~~

Each route after a round left one path of the same cone under zero: from a
``group_lookup.row_entry`` register through a buffer at the head of a 600
to 1000 um net to ``bank_alloc.lane_ptr[35]``. The router redraws some nets
that the round did not change, and a weak driver on such a net loses up to
0.3 ns when its wire gains 0.06 to 0.12 pF. Each later round starts from
the previous round's routed extraction, where those wires stand as drawn:

.. list-table::
   :header-rows: 1

   * - round (on r19's base)
     - what it sizes
     - setup at 8.33 ns on its input / after its sizing / routed
     - cells new or resized
   * - 1 (``eco/round1.tcl``)
     - stage effort on the failing paths, then the resizer with 0.25 ns of
       margin; electrical; hold
     - -0.306 / +0.131 / -0.067 ns
     - 232
   * - 2 (``eco/round2.tcl``)
     - the resizer on round 1's routed extraction
     - -0.067 / +0.176 / -0.124 ns: the route drew the worst flip-flop's
       output net again (0.083 to 0.139 pF behind a size-1 flip-flop)
     - 18
   * - 3 (``eco/round3.tcl``)
     - stage effort on the failing paths, then the resizer
     - -0.124 / +0.248 / -0.055 ns: now row_entry[80]'s ``buf_2``, whose
       net the route took to 0.293 pF
     - 17
   * - 4 (``eco/round4.tcl``)
     - stage effort on every path within 0.3 ns of the period (the margin
       given as extra setup uncertainty while it sizes), then the resizer
     - -0.055 / +0.233 / +0.175 ns; 74 gates sized by stage effort
     - 79

Hold stayed at +0.05 ns at the fast corner through every round, and no
round left a slew, capacitance or antenna miss on the flow's extraction.
Sign-off of the revision after round 4 (run r19) read the same setup,
+0.175 ns, passed in every mode and corner, and counted 17 cells added,
320 resized and 238 moved against the base: 1.20% of the 4% budget.

On release 1.2's base
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 runs the same four rounds on its own routed base (run r36):

.. list-table::
   :header-rows: 1

   * - round (on r36's base)
     - setup at 8.33 ns on its input / after its sizing / routed
     - cells new or resized
   * - 1
     - -0.141 / +0.196 / +0.104 ns (stage effort: 131 and 21 gates)
     - 245
   * - 2
     - +0.104 / +0.248 / +0.181 ns
     - 29
   * - 3
     - +0.181 / +0.257 / +0.227 ns (stage effort: 0 gates)
     - 5
   * - 4
     - +0.227 / +0.250 / +0.200 ns (stage effort: 68 gates)
     - 82

Hold at the fast corner ended at +0.051 ns. The rounds were chosen on
release 1.0's base. On this base each round's route gave back 0.03 to 0.09
ns of its sizing, and round 4 ended 0.027 ns under round 3's result.
Sign-off of the revision (run r36) passed in every mode and corner with
setup +0.200 ns and hold +0.051 ns, and counted 3 cells added, 344 resized
and 229 moved against the base: 1.17% of the 4% budget.

Moving cells on critical nets, which "A Network Flow Approach to Timing
Driven Incremental Placement for ASICs" (Dutt et al.) describes under "TD
Analytical Global Placement (TAN)", and buffering long wires were not run.

Port mask ECO (release 1.1)
===========================

Release 1.2 lays the block out again from one RTL that holds the mask, so
make no longer runs this ECO. Its scripts in ``eco/mask/`` and the
configurations ``signoff/mre_mask.toml`` and ``signoff/mre_r120_mask.toml``
stay in the tree outside the build and CI, and run at commit 130dc1e, the
last commit of release 1.1. The section below describes them as they ran
there.

Release 1.1 adds the egress port mask (``PORT_DISABLE0`` and
``PORT_DISABLE1``, doc/interface.rst of the patched tree) to both routed
revisions by functional ECO: ``mre-mask`` on the 115 MHz base and
``mre-r120-mask`` on the 120 MHz revision. The RTL, model, testbench and
specification of release 1.1 are the patch ``eco/mask/mask.patch``, which
``make mask_tree`` applies to a copy of the tree in ``build/mask/tree``;
``make mask_synth`` synthesizes that copy with the flow's own script. Its
netlist names the new registers and is the reference of equivalence. Release
1.0's files, scripts and databases are not touched, so make still builds
them bit for bit (the base's final database keeps r19's sha256).

``make mre_mask`` and ``make mre_r120_mask`` run the rounds on a copy of the
revision's final database in ``build/mre_mask`` and ``build/mre_r120_mask``,
route each round's changed nets with the timing rounds' machinery
(``eco/round_open.tcl``, ``eco/round_close.tcl``,
``flow/scripts/eco_route.tcl``), then run the finish stage and the views.
``signoff/mre_mask.toml`` and ``signoff/mre_r120_mask.toml`` take the base's
final database as the frozen start, so the second counts the 120 MHz rounds
and the mask together against the 4% budget.

The edit
--------

``eco/mask/edit.tcl`` adds the logic at netlist level, on the round's
extracted timing.

- The central register: 52 scan flops named as the patched RTL's netlist
  names them (``lanes[0].walker.port_disable[k]_reg``, since synthesis
  names a flop after one of the wires that it drives), each with a load
  multiplexer from the held write data. Its decode is built from the
  register core's own flops (synchronized request, acknowledge, open table
  command, held write and address), the same start condition as every other
  register, in size-2 cells.
- Read-back: each ``core_rdata`` register's next state is forced to 1 where
  the mask bit is set while a read of 0x030 or 0x031 starts; no other
  register decodes those addresses, so its old next state is 0 then. The
  force goes in at inputs of the gate that drives the register, where such
  inputs have more slack than the register's own. The first trial put an
  OR gate after the read multiplexer and read -0.94 ns on the crossing from
  the held address (r20).
- Walkers: every load of a returned bitmap bit outside the parity trees and
  the scan path takes the mask, at whichever input of that gate has the
  larger setup slack. Where it is the suppression side, the gate's other
  inputs that can force a cleared bit's output are masked; otherwise the
  bit itself. On the placed database the suppression decode arrived about
  2 ns after the returned bit, so every one of the 264 gates took the bit.
  The mask reaches the walkers from the central register; the worst path
  from it into a walker had +1.58 ns on the clock-tree database, so no
  walker has a copy of its own.
- Clock: a new flop hangs on the nearest leaf net of the ungated core_clk
  tree with a free load under the fanout limit of 8, or on a leaf buffer of
  the same size added beside the nearest full one when none lies within
  150 um. ``make clock_report_mre_mask`` reports the clock arrival at the
  new flops against every other core_clk register.
- Scan: each new flop joins a core_clk chain (0 to 6) right after the
  nearest chained flop and takes its scan enable, and the revision's chain
  record is written again. The scan check and the shift simulation run on
  the record of each ECO'd revision (``make scan_sim_mre_mask``).
- Places: each new cell goes to the weighted centroid of its nets, the star
  model of "A Network Flow Approach to Timing Driven Incremental Placement
  for ASICs" (Dutt et al., "WL and Pre-Route Delay Model"), iterated over
  the new cells, with the nets into the walker and read data gates weighted
  four times as in the critical-net weights of its "TD Analytical Global
  Placement (TAN)". The legalizer then moves only new and resized cells.

Rounds
------

Round 1 (``eco/mask/round1.tcl``) times the revision's database on its own
extraction, makes the edit, and gives the nets that the edit made or
changed placement estimates while every other net keeps its extracted
values (a copy of the SPEF without the edited nets). It buffers only the
edited nets (every other net is held by ``set_dont_touch``), sizes for
setup with the eco stage's margin, and closes like a timing round
(electrical sizing, hold, legalization, the changed nets' wires removed and
routed globally again). Each later round (``eco/mask/repair.tcl``) makes
every central register ``sg13g2_sdfrbpq_2``, then sizes and repairs on the
previous round's routed extraction. Each central register drives its bit to
five walkers and the read-back gate, 0.30 to 0.35 pF once routed, at the
0.30 pF limit of ``sg13g2_sdfrbpq_1``; sizing only those that the
extraction read over it left one at 303 fF in sign-off (r23), after the
round's route had lengthened its net. The registers are new cells, so their
size costs nothing of the instance budget.

On the base (run r21, 8.70 ns):

.. list-table::
   :header-rows: 1

   * - round
     - what it did
     - setup on its input / after its sizing / routed (ns)
     - cells new or resized
   * - 1 (``eco/mask/round1.tcl``)
     - the edit (482 cells), 50 buffers on the edited nets, 8 gates sized,
       2 drivers sized for slew, 21 hold buffers
     - +0.064 / +0.173 / +0.089, hold +0.044 at the fast corner
     - 563
   * - 2 (``eco/mask/repair.tcl``)
     - 11 gates sized for setup, 22 drivers for capacitance (the central
       register's outputs at 0.32 to 0.35 pF against 0.30), 4 hold buffers
     - +0.089 / +0.257 / +0.123, hold +0.050 at the fast corner
     - 37

After round 1 sign-off's own count against the base was 553 cells added, 10
resized and 4 moved, 1.19% of the budget, and equivalence with the patched
RTL passed. The rows above are r21's, whose round 2 sized only the central
registers that its extraction read over the limit. With afe0162 round 2
makes all 52 of them ``sg13g2_sdfrbpq_2`` (r23's trial on r21's round 1):

.. list-table::
   :header-rows: 1

   * - round
     - what it did
     - setup on its input / after its sizing / routed (ns)
     - cells new or resized
   * - 2 (``eco/mask/repair.tcl``, afe0162)
     - 52 central registers to ``sg13g2_sdfrbpq_2``, 11 gates sized for
       setup, 3 drivers sized for slew or capacitance, 4 hold buffers
     - +0.089 / +0.260 / +0.117, hold +0.049 at the fast corner
     - 70

On the 120 MHz revision (run r25, 8.33 ns, on release 1.0's 120 MHz final
database):

.. list-table::
   :header-rows: 1

   * - round
     - what it did
     - setup on its input / after its sizing / routed (ns)
     - cells new or resized
   * - 1 (``eco/mask/round1.tcl``)
     - the edit (482 cells: mask applied at 265 returned-bit inputs, 4 leaf
       clock buffers), 51 buffers on 21 edited nets, 3 gates sized, 5 hold
       buffers
     - +0.175 / +0.251 / +0.109, hold +0.036 at the fast corner
     - 541
   * - 2 (``eco/mask/repair.tcl``)
     - 52 central registers to ``sg13g2_sdfrbpq_2``, 13 gates sized for
       setup, 9 hold buffers
     - +0.109 / +0.251 / +0.247, hold +0.045 at the fast corner
     - 73

Sign-off counts the 120 MHz rounds and the mask together against the base
(``[frozen] start``); the figures are in r25's record.
