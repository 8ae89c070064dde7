# Ravine MRE: multicast replication engine

The multicast replication engine (`mre`) of a stackable Ethernet switch chip
takes 48-bit multicast descriptors from the queue manager, looks the group up
in a stack-wide table of 1,024 groups, splits the stack's modules between the
two ring directions, walks this module's port lists and returns one 40-bit
copy record per copy on five credit-based enqueue lanes, keeping each flow's
copies in order. A port mask (`PORT_DISABLE0` and `PORT_DISABLE1`) stops
local copies to front ports whose links are down. It is one flat block in
IHP SG13G2 with 14 SRAM macros, built by the project's own Yosys and
OpenROAD flow at 115 MHz, with a 120 MHz revision made by timing ECO rounds
on the routed 115 MHz database.

Release 1.2 repairs four faults of the RTL (a register write lost when a
core reset met its acknowledge in flight, a group-table read held behind
lookups waiting on a credit stall, `STATUS.drain` waiting for lookups made
after a further group write, and a descriptor started before the end of an
earlier descriptor of its flow when a table command held the lookup's
capture stage, which the group-table read's repair had brought in) and
times `scan_en` between the last shift and the capture edge. The block is laid out again from one RTL that holds the mask and the
repairs, on release 1.0's outline, pins, macro places, power grid and flow:
`mre` at 115 MHz and `mre-r120` at 120 MHz.

![Routed base of release 1.2, run r36](runs/r36-release-1.2/layout_mre.png)

## Release 1.2

| revision | period | sign-off | run |
| --- | --- | --- | --- |
| `mre-r120` | 8.33 ns | SIGNOFF PASS, 30 passed: setup +0.200 ns, hold +0.051 ns, 1.17% of instances changed against the 4% budget | r36 |
| `mre` | 8.70 ns | SIGNOFF PASS, 29 passed: setup +0.229 ns, hold +0.042 ns, 93.94 mW | r36 |

Both revisions of release 1.2 are signed off by the sign-off command on
the databases of run r36 (runs/r36-release-1.2): `make signoff` at
aadbba2 from an empty build folder, which built the base, its four
120 MHz rounds, the sign-off of both with `--record` and the own checks
of both. The sign-offs read the bench of 915a12b and, for the 120 MHz
revision, the ECO budget counted on r36's base (95d41af); the RTL and
flow are aadbba2's. Global route left 16 overflows; the route and eco
stages ended with 0 router violations and 0 antenna nets; the four rounds
changed 3 cells added, 344 resized and 229 moved against the base's
49,149. Every own check passed. With the record of r36's sign-offs committed
(515a1ec), `signoff run --release` passed on both revisions' databases:
`SIGNOFF PASS mre: 30 passed` and `SIGNOFF PASS mre-r120: 31 passed`.
The figures in this README are r36's unless a row names another run.

| target | specification | release 1.2 |
| --- | --- | --- |
| register request across a core reset | made after the reset, never acknowledged with its write lost | `core_reset` run: reset swept over every phase of an open write and read, two masters, 2- and 10-cycle resets, at 8.70 and 8.33 ns |
| group-table read with lookups held by a credit stall | a fixed bound | `credits` run: acknowledged within 8 cfg_clk cycles; `descriptors` run: 200 reads in dense traffic |
| STATUS.drain after a further group write | waits only for lookups before the later write | `updates` run (the drain case of release 1.1's known miss) |
| flow order under table commands | a descriptor starts only after the last record of every earlier one of its flow, whatever the register port does | `updates` run: four flows at full rate under 1,600 group-table and 400 list-table commands back to back, order judged at the ports |
| scan_en between the last shift and capture | 40 ns | capture-mode slack passes at every corner (sign-off of r36) |
| core_clk setup and hold, func | 8.70 ns; hold met | setup +0.229 ns, hold +0.042 ns (sign-off of r36) |
| 120 MHz revision by timing ECO | 8.33 ns; at most 4% of instances changed | setup +0.200 ns, hold +0.051 ns; 1.17% changed (sign-off of r36) |
| DRC, LVS, antennas, IR, electrical | clean, 3% | DRC, LVS, routing, antennas, electrical and static IR (0.11%) pass (sign-off of r36) |
| power, workload | | 93.94 mW at 8.70 ns, 97.57 mW at 8.33 ns, typical corner (sign-off of r36) |
| cells | about 30,000; estimate 26,000 to 34,000 over the lane range | 41,718 at synthesis, 33,953 without buffers (r36) |
| throughput, workload conditions | 4.0 copies per cycle | 4.467 at 8.70 ns, 4.448 at 8.33 ns (bench) |

Releases 1.0 and 1.1 are signed off at their own commits: release 1.0 at
31152d2 (r19, runs/release-1.0.md) and release 1.1 at 130dc1e (r28,
runs/release-1.1.md), where `make signoff` builds and signs off each. The
mask ECO scripts (`eco/mask/`) and release 1.1's configurations
(`signoff/mre_mask.toml`, `signoff/mre_r120_mask.toml`) stay in the tree
outside the build and CI and run at 130dc1e.

The block is one flat level, so the sign-off command's timing is the flat
timing of the whole block; there is no partition to time across.

## Use

The project needs the installed `signoff` command, which is the project's
sign-off, together with Yosys with read_slang, OpenROAD, KLayout, Verilator,
Icarus Verilog and the IHP SG13G2 PDK. The test command, which CI runs, is

    make ci

It runs `signoff run signoff/mre.toml --only lock,design,bench,coverage,mutants`,
the four-state check and the latency cases beside the flow through placement
(`make place`), then `signoff run --early` on the placed database, the size
check, the floorplan check and the scan shift simulation, each own check
with its failing case, and ends with a line `N passed, N open, N failed`.
A step that fails while signoff/pending has a row `ci:NAME` for it is
reported as open with that row's reason and does not fail CI; a listed
step that passes fails it; signoff/pending lists no row. At f76c989 it
took 8.9 minutes in a fresh clone with an empty HOME (`.ci/run`) and
ended with `11 passed, 0 open, 0 failed`.

Flow stages: `make synth`, `make floorplan`, `make pdn`, `make place`,
`make cts`, `make route`, `make eco`, `make route_repair`, `make finish`,
`make views`;
databases go to `build/mre/`, and a stage runs again when the content of its
inputs changes (each stage hashes the settings up to its own section).
`make r120` builds the 120 MHz revision in `build/mre_r120/` from the
base's routed database: the four ECO rounds in `eco/`, the route of each
round's changed nets, the finish stage and the views at 8.33 ns.

`make signoff` builds release 1.2 from a clean checkout: the base and its
views, the 120 MHz rounds and their views, `signoff run --record` on
`signoff/mre.toml` and `signoff/mre_r120.toml`, and the own checks of both
revisions. Steps that do not depend on each other run side by side, and
`build/steps.log` records each step's start and end. Only the command's
`SIGNOFF PASS` signs a revision off. The base's sign-off runs at five cores
beside the 120 MHz rounds, the last sign-off at ten.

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
| scan shift through all eight chains at 25 MHz, and every chained flop on its chain's clock | tests/scan/netlist.tcl, tests/scan/run.sh | tests/cases/scan_swapped_flops, tests/cases/scan_mixed_clocks |
| the 120 MHz revision's macro places and every grid shape equal the base's | flow/scripts/check_frozen.tcl | tests/cases/frozen_moved_macro |

## Documents

- `doc/plan.rst`: the specification's plan, pipeline, units, floorplan,
  clocking, the RTL freeze and the timing correlation with sign-off.
- `doc/interface.rst`: ports, records, registers, tables and resets, written
  to verify from.
- `doc/design_review.rst`: the reviews' findings and the runs that cover them.
- `doc/integration.rst`: pin order, SRAM placement, clocks, supply and resets
  for the chip, for both revisions.
- `doc/eco.rst`: the 120 MHz ECO rounds, how each was chosen, and the
  instance budget; the port mask ECO of release 1.1, which runs at 130dc1e.
- `runs/runs.rst`: the table of runs and a record of each;
  `runs/release-1.0.md` and `runs/release-1.1.md`: the earlier releases'
  status and figures.

## Open

- The `scan_en` path is a sized chain of buffers from the placement
  repair within the flow's bound, not a balanced tree.
- The west mouth of ch2 (bank 0) is the block's tightest spot with the mask logic in every walker: global route
  overflowed by 38 (r29), 237 (r30), 134 (r31), 30 (r34, Metal3 at
  0.15), 32 (r35) and 16 (r36) there. r30's detailed
  route stalled at about 370 violations. r31's route converged to two
  shorts of one net, which the route repair stage clears on that database,
  but its eco stage, which draws every wire again on the route's guides,
  had 188 violations after thirteen iterations, so the eco stage now
  routes only the nets that it changed (e9a03bc, 27 minutes in r31). In
  r36 the route stage reached 0 after thirteen iterations and the eco
  stage's route after eight.
- The own size check passes with 47 cells to spare: synthesis gives 33,953
  cells without buffers at `LANES` = 5 (2,974 of them tie cells, most on
  the SRAMs' constant pins) against the specification's estimate of 26,000
  to 34,000 over the lane range. ABC's mapping of nearly the same logic
  moves by about 450 cells between code arrangements (34,401 on r35's RTL
  with the same tools), so a small RTL change can take the count over the
  estimate again. The sign-off command's own size bar (1.5 times the
  planned cells) passes.
- A core reset asserted within about 20 ns before the cfg_clk edge at which
  `reg_ack` would rise can still let `reg_ack` rise during the reset; the
  request is then made again after the reset (doc/interface.rst, Resets).
  A flop that samples the synchronizer as the reset clears it can go
  metastable, with a whole cfg_clk cycle to settle. The bench has no delays
  and cannot show this window; the 20 ns rests on the reset inputs' 8 ns
  bounds, since static timing does not follow the clear through the
  synchronizer's flops.
- The clock tree's spread and the base's hold margin at the fast corner are
  as the flow gives them; the trunk from the west pin and leaf clusters per
  unit that the plan describes were not built.
- One mutant survives: a lost reset on a list bank's capture register, which
  no output can show (argument in tb/mre_tb.sv beside the reset release
  checks).
- The SRAMs' fast Liberty is at -55 C while the standard cells' fast corner is
  -40 C; the flow and sign-off use the -55 C view at the fast corner.
- Sign-off times the cells with the platform's Liberty (revision 0.1.3). The
  kit's own (0.1.4) has the same delay tables within 0.5% but gives input
  pin capacitance ranges, whose upper end static timing takes for setup
  (doc/plan.rst, Timing correlation; doc/integration.rst, Cell Liberty
  revision). Release 1.2's layout was not timed with 0.1.4.
- The route's retry on DRT-1231 (the nets of the pins that the router names
  lose their wires and it runs again) was not exercised.
- The flow-order case under table commands runs inside the `updates` run,
  since sign-off allows at most 12 bench runs; `+test=flow_commands` runs it
  alone. Its commands copy a read entry into group 3 or a spare list entry,
  so no staging write stands between two commands. Group rewrites with
  staging writes between commands, as software makes them, are in other
  parts of the bench, which passed on the faulty RTL at their seeds.
