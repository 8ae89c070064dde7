# Ravine MRE: multicast replication engine

The multicast replication engine (`mre`) of a stackable Ethernet switch chip
takes 48-bit multicast descriptors from the queue manager, looks the group up
in a stack-wide table of 1,024 groups, splits the stack's modules between the
two ring directions, walks this module's port lists and returns one 40-bit
copy record per copy on five credit-based enqueue lanes, keeping each flow's
copies in order. It is one flat block in IHP SG13G2 with 14 SRAM macros,
built by the project's own Yosys and OpenROAD flow at 115 MHz, with a 120 MHz
revision made by timing ECO rounds on the routed 115 MHz database.

![Routed block, run r19](runs/r18-eco-guides/layout.png)

Release 1.0, the two revisions above, is **signed off** by run r19
(runs/r19-clean-chain), from `make signoff` at commit 8af5967 in a fresh
clone whose build folder began empty: `SIGNOFF PASS mre: 29 passed` for the
115 MHz base and `SIGNOFF PASS mre-r120: 30 passed` for the 120 MHz
revision, in every mode at the three corners, with DRC, LVS and antennas
clean, the revision within 1.20% of its 4% instance budget, and every own
check passing. The build's stages ran as the commits landed (the record
lists which ran at which commit); at 8af5967 `make signoff` rebuilt nothing
and ran both sign-offs and the own checks. On the same build,
`signoff run --release` passed for both configurations (`SIGNOFF PASS mre:
30 passed`, `SIGNOFF PASS mre-r120: 31 passed`, the record check included).
Release 1.0 is commit 31152d2 (build inputs of 8af5967); no tag marks it.

Release 1.1 adds an egress port mask (`PORT_DISABLE0`, `PORT_DISABLE1`) to
both revisions by functional ECO on their routed databases, as `mre-mask`
and `mre-r120-mask`. It is **not signed off**. The patch (RTL, model,
testbench, specification), the ECO rounds, the sign-off configurations and
the make steps have landed, and CI runs the patched tree's bench. On the
base (run r21), two rounds routed at +0.123 ns setup and +0.050 ns
fast-corner hold on the flow's extraction; round 1 was proved equivalent to
the patched RTL, kept the frozen ports, pins and outline and used 1.19% of
the 4% budget, and the final database passed the scan check with its new
chain record and the frozen macro and grid check. The sign-off of
`mre-mask` was not run in the session, and `mre-r120-mask` has not been
built. The one `make signoff` from an empty folder that builds and signs off
release 1.1 has not been run.

The block is one flat level, so the sign-off command's timing is the flat
timing of the whole block; there is no partition to time across.

## Targets and results

Figures come from `make signoff` at 8af5967 (run r19, sign-off 1.6d), which
ran `signoff run signoff/mre.toml -j 8 --record` and
`signoff run signoff/mre_r120.toml -j 8 --record`, recorded in
runs/signoff.csv, unless another source is named. Timing is at the slow
corner with 5% derates unless stated.

| target | specification | 115 MHz base (r19) | 120 MHz revision (r19) |
| --- | --- | --- | --- |
| core_clk setup, func | 8.70 ns (base), 8.33 ns (revision) | +0.064 ns slow, +3.393 typical, +4.501 fast | +0.175 ns slow, +3.231 typical, +4.131 fast |
| setup, shift and capture | 40 ns | +1.043 ns slow | +1.043 ns slow |
| hold, every mode | met | +0.161 ns slow, +0.067 typical, +0.014 fast | +0.187 ns slow, +0.096 typical, +0.049 fast |
| cfg_clk | 20 ns | met | met |
| period | 8.70 ns (base), 8.33 ns (revision) | 8.70 ns | 8.33 ns |
| ECO instance budget | 4% of the base's functional instances | | 1.20%: 17 added, 320 resized, 238 moved, 0 removed, of 47,844; at most 1,913 allowed |
| throughput, workload conditions | 4.0 copies per cycle | 4.467 at LANES = 5 (bench, sign-off) | the same RTL |
| first copy after acceptance | 13 cycles | E8, E12 with an emptied head entry (bench) | the same RTL |
| successor request | 5 cycles | 4 cycles (bench) | the same RTL |
| cells | about 30,000 | 41,601 at synthesis, 33,828 without buffers (LANES = 5); 48,362 placed, 47,844 with a function | 48,384 placed |
| outline | rectangle 1.6:1, 50% starting utilization; die at most 5,300,000 um2 | core 2880.00 x 1803.06 um (0.499); die 2900.16 x 1825.74 um, 5,294,938 um2 | the same |
| static IR drop | 3% per rail | 1.38 mV (0.12%) | 1.45 mV (0.12%) |
| DRC, LVS | clean | both clean | both clean |
| antennas | none | none | none |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met | met |
| clock pin slew | 150 ps at the typical corner | met (104 ps) | met (104 ps) |
| scan | eight chains flushed at 25 MHz | all eight pass on the final netlist (`make scan_sim`) | all eight pass on the final netlist (the commands of `make scan_sim_r120`, run by hand after the sign-off) |
| coverage, mutants | sign-off's bars | 99.75% lines, 98.97% branches; mutants 29 of 30, control 20 of 20 | the same bench |
| CI | about 20 minutes | 12 passed, 0 failed in 26.1 minutes at 47dd025 (fresh clone, `.ci/run`, empty HOME) beside two layout runs and a sign-off; 10 passed in 12.4 minutes at 64f2b35 on an idle machine, before the patched tree and the mixed-clock case were added | |

## Use

The project needs the installed `signoff` command, which is the project's
sign-off, together with Yosys with read_slang, OpenROAD, KLayout, Verilator,
Icarus Verilog and the IHP SG13G2 PDK. The test command, which CI runs, is

    make ci

It runs `signoff run signoff/mre.toml --only lock,design,bench,coverage,mutants`,
the four-state check, the latency cases and
`signoff run signoff/mre_mask.toml --only lock,design,bench` on release
1.1's patched tree beside the flow through placement (`make place`), then
`signoff run --early` on the placed database, the size check, the floorplan
check and the scan shift simulation, each own check with its failing case,
and ends with a line `N passed, N failed`. It took
12.4 minutes in a fresh clone at 64f2b35 on an otherwise idle machine,
nearly all of it placement, and 26.1 minutes at 47dd025 with two layout
runs and a sign-off beside it (12 passed, 0 failed).

Flow stages: `make synth`, `make floorplan`, `make pdn`, `make place`,
`make cts`, `make route`, `make eco`, `make finish`, `make views`;
databases go to `build/mre/`, and a stage runs again when the content of its
inputs changes (each stage hashes the settings up to its own section).
`make r120` builds the 120 MHz revision in `build/mre_r120/` from the
base's routed database: the four ECO rounds in `eco/`, the route of each
round's changed nets, the finish stage and the views at 8.33 ns.

`make mask_tree` applies release 1.1's patch (`eco/mask/mask.patch`) to a
copy of the tree in `build/mask/tree`, and `make mask_synth` synthesizes it.
`make mre_mask` and `make mre_r120_mask` add the port mask to each
revision's final database by the rounds in `eco/mask/`, route their changed
nets and run the finish stage and the views, in `build/mre_mask/` and
`build/mre_r120_mask/` (doc/eco.rst).

`make signoff` builds release 1.1 from a clean checkout: release 1.0's two
revisions, whose final databases must keep release 1.0's sha256, the mask
ECO on each, their views, `signoff run --record` on `signoff/mre_mask.toml`
and `signoff/mre_r120_mask.toml`, and the own checks of all four revisions.
Steps that do not depend on each other run side by side, and
`build/steps.log` records each step's start and end. `make signoff_1_0`
builds and signs off release 1.0 alone. Only the command's `SIGNOFF PASS`
signs a revision off. A clean run of release 1.0 in this session (r22,
7e0c95a, with other runs on the machine beside it) took 3 h 43 min from an
empty folder to the base's views and 1 h 50 min more for the 120 MHz rounds
and their views; the base's sign-off, at four cores beside the rounds, took
1 h 55 min and passed (`SIGNOFF PASS mre: 29 passed`), and the 120 MHz
revision's sign-off had not ended when the session did. Both final databases
had r19's sha256 (`signoff/release-1.0.sha256`). A whole run therefore takes
more than six hours here. The earlier figure of about four hours was an
estimate and was wrong.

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
| each ECO'd revision's macro places and every grid shape equal the base's | flow/scripts/check_frozen.tcl | tests/cases/frozen_moved_macro |

## Documents

- `doc/plan.rst`: the specification's plan, pipeline, units, floorplan,
  clocking, the RTL freeze and the timing correlation with sign-off.
- `doc/interface.rst`: ports, records, registers, tables and resets, written
  to verify from.
- `doc/design_review.rst`: both reviews' findings and the runs that cover them.
- `doc/integration.rst`: pin order, SRAM placement, clocks, supply and resets
  for the chip, for both revisions.
- `doc/eco.rst`: the 120 MHz ECO rounds, how each was chosen, and the
  instance budget; the port mask ECO of release 1.1.
- `runs/runs.rst`: the table of runs and a record of each.

## Open

- The routes after the revision's rounds draw only the changed nets, but the
  router still redraws some unchanged ones: in rounds 1 to 3 one path of the
  same cone lost 0.2 to 0.3 ns on a weak buffer whose long net took 0.06 to
  0.12 pF more (doc/eco.rst). Round 4 sized every path within 0.3 ns of the
  period by stage effort, and its route kept +0.175 ns. The base's eco stage still draws every
  wire again on the route stage's guides, which moved its worst setup path
  by 0.079 ns (r18, r19); it met sign-off with that.
- Hold at the base's fast corner is met by 0.014 ns (r19); the worst
  endpoints on the flow's extraction are a scan hop
  (`lanes[2].walker.g_context[0].buffer[3]_reg/SCD`) and SRAM write data
  pins at +0.04 ns.
- The route's retry on DRT-1231 (the nets of the pins that the router names
  lose their wires and it runs again) was not exercised: no route of r18 or
  r19 stopped on it.
- The clock tree's spread is 0.717 ns at the slow corner (r19) for a mean
  insertion of 2.18 ns; the trunk from the west pin and leaf clusters per
  unit that the plan describes were not built, and the tree is now frozen.
- One mutant survives: a lost reset on a list bank's capture register, which
  no output can show (argument in tb/mre_tb.sv beside the reset release
  checks).
- The SRAMs' fast Liberty is at -55 C while the standard cells' fast corner is
  -40 C; the flow and sign-off use the -55 C view at the fast corner.
- Sign-off times the cells with the platform's Liberty (revision 0.1.3). The
  kit's own (0.1.4) has the same delay tables within 0.5% but gives input
  pin capacitance ranges, whose upper end static timing takes for setup:
  the signed-off base reads -0.132 ns with it against +0.064 ns
  (doc/plan.rst, Timing correlation; doc/integration.rst). The comment in
  `flow/settings.tcl` still says "about 3% longer", and the placement timing
  report (`flow/scripts/report_timing.tcl`) still reads 0.1.4; neither is
  changed, because the settings are hashed into every stage of release 1.0.
- r19's build folder began empty, but its stages ran across commits as the
  revision's rounds were written (runs/r19-clean-chain); one `make signoff`
  from an empty folder at the release commit, in a single run, has not been
  made here (r22 passed the base's sign-off and built the 120 MHz revision
  bit for bit, and was stopped by the end of the session during that
  revision's sign-off). Runs repeat exactly at the pinned thread count (r18,
  r19 and r22 gave byte-equal final databases).
- The mask rounds' routes spend a third of their time in antenna rounds
  (22 and then 3 nets in r21's round 1), which lengthens the 120 MHz
  revision's branch of a clean run.
- Mutant draws other than sign-off's (seeds 5 and 8) leave survivors in
  release 1.0's logic (walker request masks, synchronizer and capture
  resets, register port, dispatch flow match) below the overall bar; sign-off's
  own draw passes. No test was added for them.
