# Ravine MRE: multicast replication engine

The multicast replication engine (`mre`) of a stackable Ethernet switch chip
takes 48-bit multicast descriptors from the queue manager, looks the group up
in a stack-wide table of 1,024 groups, splits the stack's modules between the
two ring directions, walks this module's port lists and returns one 40-bit
copy record per copy on five credit-based enqueue lanes, keeping each flow's
copies in order. It is one flat block in IHP SG13G2 with 14 SRAM macros,
built by the project's own Yosys and OpenROAD flow at 115 MHz, with a 120 MHz
revision made by timing ECO rounds on the routed 115 MHz database.

![Routed block, run r16](runs/r16-base-closure/layout.png)

The block is **not signed off**. The 115 MHz base was rebuilt and run
through sign-off four times in this round of closure (runs r13 to r16, each a full
`signoff run` in every mode at both corners): r15 met setup and hold in
every mode and corner, with DRC and LVS clean, and failed on 16 bank write
data pins over their slew limit and one antenna net. r16 cleared half of
those slews and moved the others, and missed hold by 0.020 ns on three
endpoints at the fast corner; one antenna net remains. All three misses come
from the eco stage routing the whole block again after its repair (see
Open), and stand in signoff/pending with their figures. The 120 MHz
revision's round 1 on r16's base (run r16-r120) took setup at 8.33 ns from
-0.283 to -0.014 ns on one endpoint, within 1.03% of the instance budget's
4%, with DRC and LVS clean, and misses hold
by 0.014 ns, four write data slews and one frozen clock buffer that the
antenna repair moved; it is not signed off either.

The block is one flat level, so the sign-off command's timing is the flat
timing of the whole block; there is no partition to time across.

## Targets and results

Figures come from `signoff run signoff/mre.toml -j 8 --record` (sign-off
1.6d) on run r16 (runs/r16-base-closure), commit 62163c8, recorded in
runs/signoff.csv, unless another run is named.
Timing is at the slow corner with 5% derates unless stated.

| target | specification | 115 MHz base | 120 MHz revision |
| --- | --- | --- | --- |
| core_clk setup, func, slow corner | 8.70 ns (base), 8.33 ns (revision) | met in every mode: +0.087 ns (sign-off); r15 +0.013 ns | -0.014 ns on 1 endpoint after round 1 (r16-r120, sign-off); -0.283 ns before it |
| setup, shift and capture | 40 ns | met (sign-off) | met (r16-r120) |
| hold, every mode, slow, typical and fast | met | fast corner -0.020 ns on 3 endpoints in func and capture (r16); met everywhere in r15 | fast corner -0.014 ns on 2 endpoints, -0.002 ns in shift (r16-r120) |
| cfg_clk | 20 ns | met (sign-off) | met (r16-r120) |
| ECO instance budget | 4% of the base's functional instances | | 1.03% (61 added, 234 resized, 200 moved, of 47,968), within 4% (r16-r120, sign-off) |
| throughput, workload conditions | 4.0 copies per cycle | 4.467 at LANES = 5 (bench) | the same RTL |
| first copy after acceptance | 13 cycles | E8, E12 with an emptied head entry (bench) | the same RTL |
| successor request | 5 cycles | 4 cycles (bench) | the same RTL |
| cells | about 30,000 | 41,601 at synthesis, 33,828 without buffers (LANES = 5); 47,968 functional instances routed (r15) | |
| outline | rectangle 1.6:1, 50% starting utilization; die at most 5,300,000 um2 | core 2880.00 x 1803.06 um (0.499); die 2900.16 x 1825.74 um, 5,294,938 um2 | the same |
| static IR drop | 3% per rail | 0.09% on each rail (r12 to r16) | passes (r16-r120) |
| DRC, LVS | clean | both clean (r15, r16) | both clean (r16-r120) |
| antennas | none | one net, 279 against 200 (r16); none in r17 | none (r16-r120) |
| slew, capacitance, fanout | Liberty's and the SDC's limits | 8 bank `A_DIN` pins over 0.595 ns, worst 0.722 ns; capacitance and fanout met (r16) | 4 bank `A_DIN` pins over, worst 0.750 ns (r16-r120) |
| clock pin slew | 150 ps at the typical corner | met (r15, r16) | met (r16-r120) |
| scan | eight chains flushed at 25 MHz | all eight pass on the final netlist (r14) | |
| coverage, mutants | sign-off's bars | 99.75% lines, 98.97% branches; mutants 29 of 30, control 20 of 20 | the same bench |
| CI | about 20 minutes | 15 minutes, 10 passed, 0 failed (f4c569a, fresh clone) | |


## Use

The project needs the installed `signoff` command, which is the project's
sign-off, together with Yosys with read_slang, OpenROAD, KLayout, Verilator,
Icarus Verilog and the IHP SG13G2 PDK. The test command, which CI runs, is

    make ci

It runs `signoff run signoff/mre.toml --only lock,design,bench,coverage,mutants`,
the four-state check and the latency cases beside the flow through placement
(`make place`), then `signoff run --early` on the placed database, the size
check, the floorplan check and the scan shift simulation, each own check
with its failing case, and ends with a line `N passed, N failed`. It takes
13 to 14 minutes on this machine, nearly all of it placement.

Flow stages: `make synth`, `make floorplan`, `make pdn`, `make place`,
`make cts`, `make route`, `make eco`, `make finish`, `make views`;
databases go to `build/mre/`, and a stage runs again when the content of its
inputs changes (each stage hashes the settings up to its own section).
`make r120` builds the 120 MHz revision in `build/mre_r120/` from the
base's routed database: the ECO rounds in `eco/`, the route after each
round, the finish stage and the views at 8.33 ns.

`make signoff` builds both revisions from a clean checkout to GDS and their
views, base first, then runs `signoff run` on `signoff/mre.toml` and
`signoff/mre_r120.toml` with `--record` and the project's own checks. Only
the command's `SIGNOFF PASS` signs a revision off.

## Own checks

The sign-off command does not trace scan chains, judge pin order or
utilization, hold the size to the specification's estimate, compare a
revision's macros and grid with the base, or simulate with unknowns, so the
project checks these itself. Each check is run on a committed bad case as
well, which must fail it.

| check | script | bad case |
| --- | --- | --- |
| cells without buffers inside the specification's estimate for the lane count | tests/size/run.sh | tests/cases/size_over |
| no control output unknown after reset (Icarus, four-state) | tests/xcheck/run.sh | tests/cases/xcheck_credit_reset |
| latency bounds and reset release counts of the interface (bench assertions) | tests/latency/run.sh | tests/cases/latency_extra_stage, tests/cases/latency_release_cfg |
| starting utilization, aspect ratio, keep-outs, pin sides, south pin order, macro orientation, chains, routing layers | flow/scripts/check_floorplan.tcl | tests/cases/floorplan_misplaced |
| scan shift through all eight chains at 25 MHz | tests/scan/run.sh | tests/cases/scan_swapped_flops |
| the revision's macro places and every grid shape equal the base's | flow/scripts/check_frozen.tcl | tests/cases/frozen_moved_macro |

## Documents

- `doc/plan.rst`: the specification's plan, pipeline, units, floorplan,
  clocking, the RTL freeze and the timing correlation with sign-off.
- `doc/interface.rst`: ports, records, registers, tables and resets, written
  to verify from.
- `doc/design_review.rst`: both reviews' findings and the runs that cover them.
- `doc/integration.rst`: pin order, SRAM placement, clocks, supply and resets
  for the chip, for both revisions.
- `doc/eco.rst`: the 120 MHz ECO rounds, how each was chosen, and the
  instance budget.
- `runs/runs.rst`: the table of runs and a record of each.

## Open

- The eco stage routes the whole block again after its repair, because an
  incremental detailed route stopped on an unchanged cell's pin (DRT-1231,
  r13). Every repair is therefore judged on wires that then change: setup
  repaired to +0.027 ns read -0.213 ns (r14), hold repaired to +0.050 ns read
  -0.020 ns (r16), and 20 write data drivers sized on r15's wires left 8
  other pins over the slew limit on the new ones. r17 runs the eco stage
  with 0.12 ns of hold margin; the electrical sizing has no margin yet.
- One antenna net in each of r15 and r16 survives six rounds of diodes
  (r16: a scan hop, 279 against 200).
- The 120 MHz revision: round 1 on r16's base leaves setup at -0.014 ns
  (1 endpoint), hold at -0.014 ns (fast), 4 write data slews and one clock
  buffer moved 9 um by the antenna repair after its route (the tree's cells
  must stay locked through it; not run). The frozen check, the clock report
  of the revision and a release were not run.
- r17 (the eco stage with 0.12 ns of hold margin) met hold but for one
  endpoint at -0.002 ns and missed setup by 0.026 ns on one endpoint, with 6
  write data slews and no antenna net: with the same repair, r16 and r17
  land on opposite sides of zero.
- The clock tree's spread is 0.675 ns at the slow corner (r16), larger
  than r13's 0.567 ns, for 0.7 ns less insertion; the trunk from the west
  pin and leaf clusters per unit that the plan describes were not built.
- One mutant survives: a lost reset on a list bank's capture register, which
  no output can show (argument in tb/mre_tb.sv beside the reset release
  checks).
- The SRAMs' fast Liberty is at -55 C while the standard cells' fast corner is
  -40 C; the flow and sign-off use the -55 C view at the fast corner.
- Sign-off times the cells with the platform's Liberty (revision 0.1.3); the
  kit's own (0.1.4) is about 3% slower, and the flow follows sign-off
  (doc/plan.rst, Timing correlation).
- The runs from r15 on reuse earlier stages' databases where their inputs'
  hashes match, and r15's route stage came from a trial run with the
  committed script; `make signoff` from an empty build folder at the
  current commit has not been run end to end (r13 and r14 were).
