# Ravine MRE: multicast replication engine

The multicast replication engine (`mre`) of a stackable Ethernet switch chip
takes 48-bit multicast descriptors from the queue manager, looks the group up
in a stack-wide table of 1,024 groups, splits the stack's modules between the
two ring directions, walks this module's port lists and returns one 40-bit
copy record per copy on five credit-based enqueue lanes. It is one flat block
in IHP SG13G2 with 14 SRAM macros, built by the project's own Yosys and
OpenROAD flow at 115 MHz, with a 120 MHz revision planned as a timing ECO on
the routed database.

![Clock-tree database, run r08](runs/r08-channels-110/layout.png)

The block is **not signed off**. The flow is placed and clock-tree built;
global routing still overflows in the macro columns (4,616 in r08, and
three rounds of 30 congestion iterations did not clear it in r09), so
detailed routing, GDS and a full sign-off run are open. The figures below
come from the runs named beside them (runs/runs.rst); timing is at the slow
corner with 5% derates unless stated.

## Targets and results

| target | specification | measured | run |
| --- | --- | --- | --- |
| core_clk 115 MHz, setup | 8.70 ns | WNS -0.065 ns after the clock tree (-0.040 placed) | r08 |
| core_clk 120 MHz after the ECO | 8.33 ns | placed WNS -0.410 ns (ideal clocks) | r08 |
| hold, slow and fast corners | met | -0.071 ns slow, -0.284 ns fast after the clock tree | r08 |
| cfg_clk | 20 ns | met after the clock tree | r08 |
| throughput, workload conditions | 4.0 copies per cycle | 4.870 at LANES = 5 (3.945 at LANES = 4) | sign-off bench runs, commits b26409a and 739df90 |
| first copy after acceptance | 13 cycles | E8, E12 with an emptied head entry | `latency` bench run |
| successor request | 5 cycles | 4 | `latency` bench run |
| cells | about 30,000 | 32,970 without buffers, 40,470 with them (LANES = 5) | r08 synthesis |
| outline | rectangle 1.6:1, 50% starting utilization | core 2871.84 x 1795.50 um, 0.500 | r08 |
| qm_ port registers | near the mean clock arrival | +0.09 to +0.15 ns from the mean | r08 |
| global route overflow | none | 4,616 | r08 |
| static IR drop | 3% per rail | not measured (needs the routed database) | |
| scan chains | eight, flushed | all eight pass the shift simulation | r04 and r07 netlists |

## Use

The project needs the installed `signoff` command (the project's sign-off),
Yosys with read_slang, OpenROAD, Verilator and the IHP SG13G2 PDK. The test
command, which CI runs, is

    make ci

It runs `signoff run signoff/mre.toml --only lock,design,bench,coverage,mutants`, the
flow through placement (`make place`), `signoff run --early` on the placed
database and the floorplan check with its failing case, and ends with a line
`N passed, N failed`. Flow stages: `make synth`, `make floorplan`,
`make pdn`, `make place`, `make cts`, `make route`, `make finish`,
`make views`; databases go to `build/mre/`. `make signoff` rebuilds the
block and runs the whole sign-off and the project's own checks.

## Documents

- `doc/plan.rst`: the specification's plan, pipeline, units, floorplan and
  clocking.
- `doc/interface.rst`: ports, records, registers, tables and resets, written
  to verify from.
- `doc/design_review.rst`: the review's findings and the runs that cover them.
- `runs/runs.rst`: the table of runs and a record of each.

## Open

- Routing: global route still overflows by 4,616 (r08), in the columns over
  ch3 and at the mouths of ch2, mostly on repair buffers' nets; hold after the
  clock tree misses by 0.284 ns at the fast corner. Detailed routing, GDS,
  hand-off views, IR drop, power and a full `signoff run` follow once global
  route is clean. RTL freeze is not declared.
- The locked limits plan 60,000 cells, twice the specification's about
  30,000 (signoff/pending, row planned_cells).
- The 120 MHz timing ECO.
- Static IR drop, power and hold, which need the routed database.
- Two mutants survive, inside the bars: lost resets on the core reset
  synchronizer's first stage and on a list bank's capture register, which no
  behaviour stated in the interface can tell apart.
