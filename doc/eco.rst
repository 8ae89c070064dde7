120 MHz timing ECO
==================

The 120 MHz revision (``mre-r120``) is the 115 MHz base with its setup
repaired at 8.33 ns by ECO rounds on the base's routed database. RTL,
outline, macros, pins, power grid and clock tree structure are the base's.
Each round is a script in ``eco/`` that ``make r120`` applies to a copy of
the base's database in ``build/mre_r120/``; the round places its changes
and ``flow/scripts/eco_route.tcl`` routes the block again. The finish stage
and the views then run on the last round's database at 8.33 ns
(``CORE_CLOCK_PERIOD``), and ``signoff/mre_r120.toml`` signs it off.

Instance budget
---------------

The budget and the instances that it counts are stated in doc/plan.rst
(120 MHz revision).

Rounds
------

Timing in every round reads the flow's extraction of the round's input,
which gives sign-off's slack (doc/plan.rst, Timing correlation). Untouched
cells are locked while the round's cells are legalized, so that no cell
moves that the round did not change.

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
what is left on the extraction, with the eco stage's 0.25 ns of margin for
the change that routing again brings. Sizing keeps every net, so the
extracted values stay true for the sized paths.

Drivers left over a slew or capacitance limit on the extraction are then
sized up one step at a time (``eco/electrical.tcl``), as in the base's eco
stage, which cleared the 16 bank write data pins that r15 left over their
slew limit. Slew, capacitance and hold are then repaired on fresh global
routes, with the eco stage's 0.5 ns transition limit. Setup is not repaired there: on
r14's database the global routes read -0.750 ns where the extraction read
+0.210 ns after sizing, and repair to that figure would spend the budget.

Moving cells on critical nets, which "A Network Flow Approach to Timing
Driven Incremental Placement for ASICs" (Dutt et al.) describes under "TD
Analytical Global Placement (TAN)", and buffering long wires were kept for
a later round, to be chosen from round 1's sign-off report.

Round 1 on r16's base (run r16-r120) took setup at 8.33 ns from -0.283 ns to
-0.014 ns on one endpoint, with 61 cells added, 234 resized and 200 moved
(1.03% against 4%). The route after the round left hold at -0.014 ns, four
write data pins over their slew limit and one clock buffer moved by the
antenna repair, so a second round would size on the routed extraction and
keep the tree's cells locked through the antenna repair; it was not written.
