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

Moving cells on critical nets, which "A Network Flow Approach to Timing
Driven Incremental Placement for ASICs" (Dutt et al.) describes under "TD
Analytical Global Placement (TAN)", and buffering long wires were not run.
