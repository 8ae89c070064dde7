# Ravine MRE: multicast replication engine

The multicast replication engine (`mre`) of a stackable Ethernet switch chip
takes 48-bit multicast descriptors from the queue manager, looks the group up
in a stack-wide table of 1,024 groups, splits the stack's modules between the
two ring directions, walks this module's port lists and returns one 40-bit
copy record per copy on five credit-based enqueue lanes, keeping each flow's
copies in order. It is one flat block in IHP SG13G2 with 14 SRAM macros,
built by the project's own Yosys and OpenROAD flow at 115 MHz, with a 120 MHz
revision made by timing ECO rounds on the routed 115 MHz database.

Release 1.1 adds an egress port mask (`PORT_DISABLE0` at 0x030 and
`PORT_DISABLE1` at 0x031): a copy to a disabled front port is no longer
enqueued. It is a functional ECO on both routed revisions of release 1.0:
`mre-mask` on the 115 MHz base and `mre-r120-mask` on the 120 MHz revision.

![Routed 120 MHz revision with the port mask, clean run r28](runs/r28-clean-1.1/layout_mre_r120_mask.png)

## Release 1.1

| revision | period | sign-off | run |
| --- | --- | --- | --- |
| `mre-r120-mask` | 8.33 ns | **SIGNOFF PASS mre-r120-mask: 30 passed**, recorded | r28 (clean run), r25 |
| `mre-mask` | 8.70 ns | **SIGNOFF PASS mre-mask: 30 passed**, recorded | r28 (clean run), r26 |

- Release 1.1 was built and signed off by one clean `make signoff` (r28):
  a fresh clone of 5149853 with an empty build folder, started at
  12:44:21Z and ended at 16:39:14Z with exit status 0 after 3 h 55 min,
  nothing else heavy beside it. It rebuilt release 1.0's base (1 h 34 min)
  and 120 MHz revision (47 min) bit for bit (`release_1_0` passed: sha256
  `687e3868a668...` and `d1094034cabc...`), ran the mask ECO on each (56
  and 51 min) to final databases byte-equal to r26's (`2e2195920a84...`)
  and r25's (`7b2b585943b7...`), passed the own checks of all four
  revisions, and ended with `SIGNOFF PASS mre-mask: 30 passed` and
  `SIGNOFF PASS mre-r120-mask: 30 passed` (sign-off 1.6d, `--record`;
  runs/signoff.csv came out unchanged). Stage times and figures are in
  runs/r28-clean-1.1.
- r25 and r26 are the trial runs that first signed off the same two
  databases (r25 on the 120 MHz revision, r26 on the base after r23's
  capacitance miss, which made every central register the 2 size). The
  earlier clean runs r24 and r27 ended with their sessions before the last
  sign-off.

Release 1.0 (`mre` and `mre-r120`, commit 31152d2, signed off by r19) stays
buildable and signed off: `make signoff_1_0` builds and signs it off alone,
and `make signoff` checks that both of its final databases keep the sha256
in `signoff/release-1.0.sha256`. Its figures are in runs/release-1.0.md.

The block is one flat level, so the sign-off command's timing is the flat
timing of the whole block; there is no partition to time across.

## Targets and results

Figures for both revisions come from the clean run r28's recorded
sign-offs (sign-off 1.6d, runs/signoff.csv, whose rows r25 and r26 first
wrote with the same values on the same databases), unless another source is
named. Timing is at the slow corner with 5% derates unless
stated.

| target | specification | `mre-mask` (8.70 ns) | `mre-r120-mask` (8.33 ns) |
| --- | --- | --- | --- |
| core_clk setup, func | 8.70 ns (mre-mask), 8.33 ns (mre-r120-mask) | +0.117 ns slow, +3.423 typical, +4.500 fast | +0.247 ns slow, +3.273 typical, +4.130 fast |
| setup, shift and capture | 40 ns | +0.988 ns slow | +0.986 ns slow |
| hold, every mode | met | +0.184 ns slow, +0.098 typical, +0.049 fast | +0.174 ns slow, +0.093 typical, +0.045 fast |
| cfg_clk | 20 ns | met | met |
| ECO instance budget | 4% of the base's 47,844 functional instances, counted from the base | 1.23%: 557 added, 21 resized, 9 moved, 0 removed | 2.39%: 564 added, 335 resized, 246 moved, 0 removed (the 120 MHz rounds and the mask) |
| egress port mask | release 1.1's specification | bench on the patched tree: 16 of 16 items (runs port_mask and mask_reset among them) | the same netlist and bench: 16 of 16 items |
| throughput, workload conditions, mask 0 | 4.0 copies per cycle, release 1.0's | 4.467, as release 1.0 | 4.467, as release 1.0 |
| first copy after acceptance | 13 cycles; E8 plus four cycles an emptied entry | E8, E12 and E16 with emptied head entries (bench) | the same netlist |
| cells | about 30,000 | 41,754 at synthesis of the patched tree | the same netlist |
| outline | 1.6:1, die at most 5,300,000 um2 | as release 1.0 (frozen, sign-off `frozen`) | as release 1.0 |
| static IR drop | 3% per rail | 1.38 mV (0.115%) | 1.45 mV (0.121%) |
| DRC, LVS, antennas | clean | clean | clean |
| slew, capacitance, fanout | Liberty's and the SDC's limits | met (worst 256 fF against 300) | met |
| clock pin slew | 150 ps at the typical corner | met (104 ps) | met (104 ps) |
| scan | eight chains flushed at 25 MHz, new flops never in chain 7 | all eight pass (`make scan_sim_mre_mask`), new flops in chains 5 and 6 | all eight pass (`make scan_sim_mre_r120_mask`), new flops in chains 5 and 6 |
| coverage, mutants | sign-off's bars | 99.75% lines, 99.34% branches; mutants 29 of 30, control 20 of 20 | 99.75% lines, 99.34% branches; mutants 29 of 30, control 20 of 20 |
| CI | about 20 minutes | 12 passed, 0 failed in 17.5 minutes at 041bae9 (fresh clone, `.ci/run`, empty HOME, nothing else running); 22.7 minutes at 3028a11 beside r27's route stage; 10 passed in 12.4 minutes at 64f2b35 on an idle machine, before the patched tree and the mixed-clock case were added | |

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
and ends with a line `N passed, N failed`. It took 17.5 minutes in a
fresh clone at 041bae9 on an otherwise idle machine (12 passed, 0 failed),
most of it placement, and 22.7 minutes at 3028a11 with r27's route stage
beside it.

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
signs a revision off. The final sign-off step runs at ten cores, the base's
mask sign-off at five beside build steps.

Measured in r28 (15 cores, nothing else heavy beside it): from an empty
folder to the base's views 1 h 34 min (placement 11 min, route 55 min, eco
24 min); the 120 MHz rounds and their views 47 min; the mask ECO 56 min on
the base and 51 min on the 120 MHz revision; the sign-offs 40 min at five
cores and 43 min at ten, the design rule check the longest item; 3 h 55 min
in all. The same steps took about twice as long in r24 (3 h 40 min to the
base's views, with trial runs beside it) and r27 (3 h 03 min), for the same
byte-equal databases; the machine under each session is the likely cause,
not measured. At r24's pace the chain is about eight and a half hours,
longer than a session, which is why r24 and r27 did not end.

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
- `runs/runs.rst`: the table of runs and a record of each;
  `runs/release-1.0.md`: release 1.0's status and figures.

## Open

- The clean run fits a session only on a machine at r28's pace (3 h 55
  min); at r24's it takes about eight and a half hours and did not end
  (r24, r27). Shortening the chain needs a change of method, not of
  settings: a second mask round only where the first round's routed
  extraction fails (R5 asks for rounds until it passes; on the 120 MHz
  revision r25's round 1 routed at +0.109 ns with no slew or capacitance
  violation on the flow's extraction, while on the base the round 2 size
  of the central registers is what keeps sign-off's capacitance bar, r23).
- `signoff run --release` printed `SIGNOFF PASS mre-mask: 31 passed` and
  `SIGNOFF PASS mre-r120-mask: 31 passed` on r28's databases (record
  compared, 19 of 19 figures). Its design rule check did not run the kit's
  extra rules (the command leaves them out for a design of over 10,000
  cells), and the recorded runs did not check density; the project has no
  check of either. The known miss `drain_case` below is the project's own
  open row and is not part of either verdict, so release 1.1 is not free of
  open items.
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
  checks). The same survivor stands in both release 1.1 sign-offs (r25,
  r26 and r28: 29 of 30).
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
- Release 1.0 has no single `make signoff_1_0` run with both sign-offs
  from an empty folder at its release commit: r19's stages ran across
  commits (runs/r19-clean-chain), and r22 was stopped by the end of its
  session during the 120 MHz sign-off. r22, r24 and r28 each rebuilt both final
  databases from an empty folder in one run with r19's sha256, so r19's
  sign-off stands for them. Runs repeat exactly at the pinned thread count
  (r18, r19, r22, r24 and r28 gave byte-equal final databases; r24's and
  r28's mask rounds gave r21's, r25's and r26's databases byte for byte).
- The mask rounds' routes spend a third of their time in antenna rounds
  (22 and then 3 nets in r21's round 1), which lengthens the 120 MHz
  revision's branch of a clean run.
- Mutant draws other than sign-off's now pass as well, after the bench gained
  cases for their survivors: seed 5 catches 27 of 30 (23 before) and 19 of
  20 in control logic, seed 8 27 of 30 (24 before) and 17 of 20, and
  sign-off's own draw still 29 of 30 and 20 of 20. The remaining survivors
  either can't change an output (the resets of the list and group capture
  registers and of a walker's walk limit flag, and the clock edge of a
  context's walk position; arguments in tb/mre_tb.sv beside the related
  checks) or change only what the specification leaves free or rules out:
  the order in which a lane serves its contexts, the answer to a request
  raised while reg_ack is still high, and STATUS.drain clearing sooner for a lookup made at the very edge
  at which the drain moves on from an earlier group write to a later one.
- `make drain_case` fails (tests/drain/run.sh, bench run
  `drain_later_lookup`): after a further group-table write while
  STATUS.drain is set, the bit waits first for the walks looked up before
  the first write and then for every walk looked up until those have
  ended, walks looked up after the later write among them. The
  specification (Updates and drain) lets it wait only for walks looked up
  before the later write, so a later walk stalled on credit keeps the bit
  set for as long as the stall lasts (STATUS still reads 1 eight cycles
  after the last record of the only earlier walk). The bit never clears
  early, so freeing old entries stays safe, but software can wait longer
  than the specification states. The group lookup's single generation bit
  cannot tell the two writes apart, so a fix needs an RTL change in a later
  release (for example a count of walks per write) or a specification that
  states the longer wait; release 1.0 and 1.1 are frozen and unchanged.
  The run is not in the sign-off bench list or in `make ci`; the miss
  stands in signoff/pending as `drain_case`.
