# Ravine MRE: multicast replication engine

The multicast replication engine (`mre`) of a stackable Ethernet switch chip
takes 48-bit multicast descriptors from the queue manager, looks the group up
in a stack-wide table of 1,024 groups, splits the stack's modules between the
two ring directions, walks this module's port lists and returns one 40-bit
copy record per copy on five credit-based enqueue lanes, keeping each flow's
copies in order. It is one flat block in IHP SG13G2 with 14 SRAM macros,
built by the project's own Yosys and OpenROAD flow at 115 MHz, with a 120 MHz
revision planned as a timing ECO on the routed database.

![Routed block, run r12](runs/r12-queue-scan-runs/layout.png)

The block is **not signed off**. RTL freeze is declared (doc/plan.rst, RTL
freeze). The first full pass reached GDS (run r12) and the
whole sign-off ran on it in every mode at both corners: 24 checks passed,
DRC and LVS among them, and what failed is listed below and in
signoff/pending. Its figures are in runs/signoff.csv. Setup misses by 0.489 ns at 115 MHz, and the
eco stage meant to close it does not yet finish.

The block is one flat level, so the sign-off command's timing is the flat
timing of the whole block; there is no partition to time across.

## Targets and results

Figures come from run r12 (runs/r12-queue-scan-runs) on the RTL of 1144ce1
and the flow of 5bb8be5 to 5647e57, and from `signoff run` on r12's GDS
(sign-off 1.6d) unless another run is named.
Timing is at the slow corner with 5% derates unless stated.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core_clk 115 MHz, setup | 8.70 ns | WNS -0.489 ns, 127 of 14,215 endpoints (sign-off); +0.001 ns after the clock tree | r12 |
| core_clk 120 MHz after the ECO | 8.33 ns | not started | |
| hold, slow and fast corners | met | met in func, shift and capture at both corners (sign-off) | r12 |
| cfg_clk | 20 ns | met (sign-off) | r12 |
| throughput, workload conditions | 4.0 copies per cycle | 4.467 at LANES = 5, with flow order | bench, 1144ce1 |
| first copy after acceptance | 13 cycles | E8, E12 with an emptied head entry | `latency` bench run |
| successor request | 5 cycles | 4 | `latency` bench run |
| cells | about 30,000 | 41,601, 33,828 without buffers (LANES = 5) | synthesis at RTL freeze |
| outline | rectangle 1.6:1, 50% starting utilization | core 2880.00 x 1803.06 um, 0.499 | r12 |
| qm_ port registers | near the mean clock arrival | +0.040 to +0.173 ns from the mean (slow) | r12, after the tree |
| global route overflow | none | 48 routing cells at the mouths of ch2 | r12 |
| detailed route | clean | 0 router violations; sign-off routing check passes | r12 |
| DRC, LVS | clean | both pass (sign-off's KLayout DRC with the kit's decks, 83 minutes for the whole run) | r12 |
| antennas | none | 69 nets over the ratio | r12 |
| slew and capacitance | Liberty's limits | 37 pins over the slew limit, 8 over capacitance (slow) | r12 |
| static IR drop | 3% per rail | 0.09% on VDD and on VSS at 91.2 mW | r12, sign-off ir and power on 55e1f57's feed points |
| crossings | every crossing listed | 10 of 10 | r12, sign-off crossings with 55e1f57's entries |
| scan chains | eight, flushed at 25 MHz | all eight pass the shift simulation | r12 final netlist |
| coverage | 90% lines and branches | 99.75% and 98.97% | sign-off coverage |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | sign-off mutants |

## Use

The project needs the installed `signoff` command, which is the project's
sign-off, together with Yosys with read_slang, OpenROAD, KLayout, Verilator,
Icarus Verilog and the IHP SG13G2 PDK. The test command, which CI runs, is

    make ci

It runs `signoff run signoff/mre.toml --only lock,design,bench,coverage,mutants`,
the four-state check and the latency case, the flow through placement
(`make place`), `signoff run --early` on the placed database, the floorplan
check and the scan shift simulation, each own check with its failing case,
and ends with a line `N passed, N failed`.

Flow stages: `make synth`, `make floorplan`, `make pdn`, `make place`,
`make cts`, `make route`, `make finish`, `make views`; databases go to
`build/mre/`, and a stage runs again when the content of its inputs changes.
`make eco` repairs timing on the routed database but is not yet in the
chain (see Open). `make signoff` rebuilds the block from a clean checkout to GDS and
its views, then runs `signoff run signoff/mre.toml` and the project's own
checks: the four-state reset check, the latency case, the floorplan and
scan-target check and the scan shift simulation of the final netlist. Only
the command's `SIGNOFF PASS` signs the block off.

## Own checks

The sign-off command does not trace scan chains, judge pin order or
utilization, or simulate with unknowns, so the project checks these itself.
Each check is run on a committed bad case as well, which must fail it.

| check | script | bad case |
| --- | --- | --- |
| no control output unknown after reset (Icarus, four-state) | tests/xcheck/run.sh | tests/cases/xcheck_credit_reset |
| latency bounds of the interface (bench assertions) | tests/latency/run.sh | tests/cases/latency_extra_stage |
| starting utilization, aspect ratio, keep-outs, pin sides, south pin order, macro orientation, chains, routing layers | flow/scripts/check_floorplan.tcl | tests/cases/floorplan_misplaced |
| scan shift through all eight chains at 25 MHz | tests/scan/run.sh | tests/cases/scan_swapped_flops |

## Documents

- `doc/plan.rst`: the specification's plan, pipeline, units, floorplan,
  clocking and the RTL freeze.
- `doc/interface.rst`: ports, records, registers, tables and resets, written
  to verify from.
- `doc/design_review.rst`: both reviews' findings and the runs that cover them.
- `doc/integration.rst`: pin order, SRAM placement, supply and resets for the
  chip.
- `runs/runs.rst`: the table of runs and a record of each.

## Open

- Setup at 115 MHz: -0.489 ns on 127 endpoints (r12). The worst path runs
  through a weak gate driving 92 fF, three `buf_1` repeaters and a hold delay
  cell that the tree stage placed before the path became critical. The eco
  stage repairs it on the flow's SPEF (to +0.040 ns) but its detailed route
  stops on a resized cell's pin that has no access point (DRT-1231), so it is
  out of the chain.
- Antennas: 69 nets over the ratio in r12. The route stage now repairs them
  again after detailed routing (69 to 4 to none in two rounds on a copy of
  r12's database); not yet run in a full flow.
- Slew and capacitance: 37 pins over the slew limit at the slow corner, worst
  a bank's `A_DIN[63]` at 0.855 ns against 0.595, and 8 outputs over 300 fF.
- Global route leaves 48 routing cells of overflow at the corners of the ch2
  mouths, which detailed routing clears.
- The 120 MHz timing ECO has not started.
- The locked limits plan 60,000 cells, twice the specification's about
  30,000 (signoff/pending, row planned_cells).
- Two mutants survive, inside the bars: lost resets on the core reset
  synchronizer's first stage and on a list bank's capture register, which no
  behaviour stated in the interface can tell apart.
- The SRAMs' fast Liberty is at -55 C while the standard cells' fast corner is
  -40 C; the flow and sign-off use the -55 C view at the fast corner.
- The r12 database was built by the flow's stage scripts run one by one
  (the make targets' stamps predate a comment change in the settings), with
  the commits named above; `make signoff` from a clean checkout has not been
  run end to end.
