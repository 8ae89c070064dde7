# Ravine MRE: multicast replication engine

The multicast replication engine (`mre`) of a stackable Ethernet switch chip
takes 48-bit multicast descriptors from the queue manager, looks the group up
in a stack-wide table of 1,024 groups, splits the stack's modules between the
two ring directions, walks this module's port lists and returns one 40-bit
copy record per copy on five credit-based enqueue lanes. It is one flat block
in IHP SG13G2 with 14 SRAM macros, built by the project's own Yosys and
OpenROAD flow at 115 MHz, with a 120 MHz revision planned as a timing ECO on
the routed database.

![Placed block, run r03](runs/r03-place-lanes5/layout.png)

The block is **not signed off**. The flow is placed and clock-tree built;
global routing still overflows, so detailed routing, GDS and a full
sign-off run are open. The figures below come from the runs named beside
them (runs/runs.rst).

## Targets and results

| target | specification | measured | run |
| --- | --- | --- | --- |
| core_clk, slow corner, 5% OCV | 8.70 ns | placed WNS +0.115 ns (ideal clocks) | r03 |
| core_clk after the ECO | 8.33 ns | placed WNS -0.255 ns (ideal clocks) | r03 |
| cfg_clk | 20 ns | met at placement | r03 |
| throughput, workload conditions | 4.0 copies per cycle | 4.870 at LANES = 5 (3.945 at LANES = 4) | sign-off bench run, commits 364b18a and 739df90 |
| first copy after acceptance | 13 cycles | E8, E12 with an emptied head entry | `latency` bench run |
| successor request | 5 cycles | 4 | `latency` bench run |
| cells | about 30,000 | 32,629 without buffers, 39,940 with them (LANES = 5) | synthesis, commit 364b18a |
| outline | rectangle 1.6:1, 50% starting utilization | 2867.04 x 1795.50 um core, 0.499 | r03 |
| static IR drop | 3% per rail | not measured | |
| hold at the fast corner | met | +0.029 ns after the tree, -0.241 ns at an overflowing global route | r05 |
| global route overflow | none | 20,047 | r05 |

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

- Routing: global route overflowed by 20,047 in r05 (repair buffers
  that drove SRAM pins across a macro, and the mouths of ch2); detailed
  routing, GDS, hand-off views and a full `signoff run` follow once it is
  clean. RTL freeze is not declared.
- The locked limits plan 60,000 cells, twice the specification's about
  30,000 (signoff/pending, row planned_cells).
- The 120 MHz timing ECO.
- Static IR drop, power and hold, which need the routed database.
- Two mutants survive, inside the bars: lost resets on the core reset
  synchronizer's first stage and on a list bank's capture register, which no
  behaviour stated in the interface can tell apart.
