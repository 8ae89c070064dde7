# Release 1.1: mre-mask and mre-r120-mask

Moved here from the README when release 1.2 was laid out anew; the text is as it stood there at 130dc1e, the last commit of release 1.1, at which its build and sign-off run.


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

## Targets and results of release 1.1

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

