# Release 1.0: mre and mre-r120

Moved here from the README when release 1.1 was delivered; the text is as it stood there.

Release 1.0, the 115 MHz base (`mre`) and the 120 MHz revision (`mre-r120`), is **signed off** by run r19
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

## Targets and results of release 1.0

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

