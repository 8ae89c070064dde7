Runs
====

Each run that decided something has a record in its own folder, with its
layout picture where one was taken. Timing is at the slow corner with 5%
derates; before the clock tree, clocks are ideal and hold is not judged.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS 8.70 / 8.33 (ns)
     - TNS 8.70 / 8.33 (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (mm2)
   * - r01-place-first
     - 739df90
     - placement
     - -0.457 / -0.827
     - -0.914 / -5.379
     - not judged
     - not run
     - not run
     - 0.481 (synthesis)
   * - r02-place-repair
     - 364b18a (RTL of 739df90)
     - placement
     - +0.150 / -0.220
     - 0 / -3.726
     - not judged
     - not run
     - not run
     - 0.481 (synthesis)
   * - r03-place-lanes5
     - 364b18a RTL, d300b8e flow
     - placement
     - +0.115 / -0.255
     - 0 / -7.073
     - not judged
     - not run
     - not run
     - 0.613 (synthesis)
   * - r04-grt-walls
     - 364b18a RTL, d300b8e flow
     - global route (no tree)
     - not timed
     - not timed
     - not judged
     - 33,949
     - not run
     - 0.613 (synthesis)
   * - r05-cts-grt
     - 364b18a RTL, 87a91ea tree
     - global route
     - -1.184 (8.70)
     - -249.2 (8.70)
     - -0.241 (fast)
     - 20,047
     - not run
     - 0.613 (synthesis)
   * - r07-cts-grt-channels
     - 364b18a RTL, 87a91ea flow
     - global route
     - -0.468 (8.70, after the tree)
     - -1.506 (8.70, after the tree)
     - +0.028 (fast, after the tree)
     - 15,057
     - not run
     - 0.613 (synthesis)
   * - r08-channels-110
     - b26409a RTL, f152bd9 flow
     - global route
     - -0.065 (8.70, after the tree); -0.040 / -0.410 placed
     - -0.124 (8.70, after the tree)
     - -0.284 (fast, after the tree)
     - 4,616
     - not run
     - 0.622 (synthesis)
   * - r09-route-stopped
     - b26409a RTL, b09179e flow
     - global route (stopped)
     - as r08
     - as r08
     - as r08
     - not zero after 30 iterations
     - not run
     - 0.622 (synthesis)
   * - r10-channel-splits
     - b26409a RTL, this record's flow with clock nets split at placement
     - global route (two iterations)
     - -0.275 (8.70, after the tree); -0.026 placed
     - -2.755 (8.70, after the tree)
     - -0.158 (slow), -0.036 (fast), after the tree
     - 55
     - not run
     - 0.622 (synthesis)
   * - r11-frozen-rtl-grt
     - 1144ce1 RTL, 2fc36d4 flow
     - global route (stopped in its fourth round)
     - +0.001 (8.70, after the tree); +0.079 placed
     - 0 (8.70, after the tree)
     - +0.189 (slow), +0.050 (fast), after the tree
     - 177 after two iterations
     - not run
     - 0.636 (synthesis)
   * - r12-queue-scan-runs
     - 1144ce1 RTL, 5bb8be5 to 5647e57 flow
     - GDS and a full sign-off run
     - -0.489 (8.70, sign-off); +0.001 after the tree
     - -20.91 (8.70, sign-off, 127 endpoints)
     - met at both corners in every mode (sign-off)
     - 48 after 10 iterations
     - 0 router violations; sign-off DRC passes
     - 0.636 (synthesis)
   * - r13-clean-chain
     - 897a7e0
     - GDS and a full sign-off run, from a clean checkout by ``make signoff``
     - -0.427 (8.70, sign-off); +0.001 after the tree
     - -16.33 (8.70, sign-off, 116 endpoints)
     - met at both corners in every mode (sign-off)
     - 48 after 10 iterations
     - 0 router violations; sign-off DRC passes
     - 0.636 (synthesis)
   * - r14-closure-flow
     - 2880b8f
     - GDS and a full sign-off run, from a clean checkout by ``make signoff``
     - -0.213 (8.70, sign-off); -0.526 before the eco stage
     - -4.33 (8.70, sign-off, 53 endpoints)
     - met at both corners in every mode (sign-off)
     - 0
     - 0 router violations
     - 0.636 (synthesis)
   * - r15-eco-margins
     - 643c5e5 route, 73e8f3b eco and sign-off (r14's layout to the tree)
     - GDS and a full sign-off run
     - +0.013 (8.70, sign-off); -0.082 before the eco stage
     - 0 (8.70, sign-off)
     - +0.010 (fast, sign-off), met in every mode
     - 0
     - 0 router violations; sign-off DRC passes
     - 0.873 placed cell area (sign-off)
   * - r16-base-closure
     - 98cbd2e eco, 62163c8 sign-off (r15's layout to the route)
     - GDS and a full sign-off run
     - +0.087 (8.70, sign-off)
     - 0
     - -0.020 (fast, sign-off), 3 endpoints
     - 0
     - 0 router violations; sign-off DRC passes
     - 0.874 placed cell area (sign-off)
   * - r17-eco-hold-margin
     - e64fc74 eco (r16's layout to the route)
     - GDS and a full sign-off run
     - -0.026 (8.70, sign-off, 1 endpoint)
     - -0.026
     - -0.002 (fast, sign-off), 1 endpoint
     - 0
     - 0 router violations
     - see the record
   * - r16-r120-round1
     - 62163c8 (r16's final database)
     - the 120 MHz revision's round 1 to GDS, and its sign-off run
     - -0.014 (8.33, sign-off, 1 endpoint); -0.283 before the round
     - -0.014
     - -0.014 (fast, sign-off), 2 endpoints
     - 0
     - 0 router violations
     - 295 cells changed, 0.6% of the base's
   * - r18-eco-guides
     - e459ca1 eco (r17's layout to the route)
     - GDS and a full sign-off run
     - +0.064 (8.70, sign-off)
     - 0
     - +0.014 (fast, sign-off)
     - 0
     - 0 router violations
     - 0.871
   * - r19-clean-chain
     - 8af5967 (built from e5bab64 on, see the record)
     - both revisions to GDS, ``make signoff``; SIGNOFF PASS for mre and mre-r120
     - +0.064 (8.70, sign-off); +0.175 (8.33, revision, sign-off)
     - 0 / 0
     - +0.014 / +0.049 (fast, sign-off)
     - 0
     - 0 router violations, DRC clean
     - 0.871 / 0.877
   * - r20-mask-trial
     - 3f41529 (mask round 1 on r22's route stage database)
     - the mask's round 1 and its route, in a trial folder
     - -0.039 (8.70, flow's extraction); -0.082 before the round
     - -0.043
     - +0.040 (fast, flow's extraction)
     - congestion warned at global route, cleared by the detailed route
     - 0 router violations
     - 679 cells new or resized
   * - r21-mask-base
     - 6a16813 (``make mre_mask`` on r22's base)
     - both mask rounds routed, finish stage; no sign-off
     - +0.123 (8.70, flow's extraction, round 2); +0.064 before the ECO
     - 0
     - +0.050 (fast, flow's extraction, round 2)
     - congestion warned at global route, cleared by the detailed route
     - 0 router violations
     - 1.19% of the base's cells after round 1 (sign-off's count)
   * - r22-clean-1.0
     - 7e0c95a (release 1.0's inputs)
     - release 1.0 from an empty folder; SIGNOFF PASS mre; stopped in the 120 MHz sign-off
     - base as r19 (same sha256)
     - 0
     - as r19
     - 0
     - 0 router violations
     - 0.871
   * - r23-mask-signoff
     - fae2dcd (sign-off of r21's final database, no record)
     - sign-off: SIGNOFF FAIL mre-mask, electrical (one central register's Q at 303 fF against 300) and record
     - +0.123 (8.70)
     - 0
     - +0.050 (fast)
     - 0
     - DRC, LVS and antennas clean
     - 1.23% of the budget (sign-off's count)
   * - r25-r120-mask
     - afe0162 (round 1 at fae2dcd, equal inputs), on r22's release 1.0 build
     - both mask rounds on the 120 MHz revision, views; SIGNOFF PASS mre-r120-mask: 30 passed, recorded
     - +0.247 (8.33)
     - 0
     - +0.045 (fast)
     - 0
     - DRC, LVS and antennas clean
     - 2.39% of the budget (564 added, 335 resized, 246 moved)
   * - r24-clean-1.1
     - fae2dcd, moved to afe0162 before any mask stage (``make signoff``, empty folder)
     - release 1.0 rebuilt bit for bit; SIGNOFF PASS mre-mask: 30 passed (recorded); mre-r120-mask built equal to r25, own checks passed; its sign-off not ended (session's end)
     - as r19 and r26
     - 0
     - as r19 and r26
     - 0
     - 0 router violations
     - as r26
   * - r26-mask-base
     - afe0162 (round 1 of r21, equal inputs), sign-off at c5b85e1
     - base's mask round 2 to views; SIGNOFF PASS mre-mask: 30 passed, recorded
     - +0.117 (8.70)
     - 0
     - +0.049 (fast)
     - 0
     - DRC, LVS and antennas clean
     - 1.23% of the budget (557 added, 21 resized, 9 moved)
   * - r27-clean-1.1-stopped
     - af31439 (``make signoff``, empty folder)
     - release 1.0's base rebuilt (sha256 as r19) in 3 h 03 min; stopped by the machine's shutdown in the 120 MHz rounds and the base's mask round 1
     - as r19
     - 0
     - as r19
     - 0
     - not reached
     - as r19
   * - r28-clean-1.1
     - 5149853 (``make signoff``, empty folder, 3 h 55 min)
     - release 1.0 rebuilt bit for bit; both mask revisions byte-equal to r26's and r25's; SIGNOFF PASS mre-mask: 30 passed and SIGNOFF PASS mre-r120-mask: 30 passed, recorded; own checks of all four passed
     - +0.117 (8.70) / +0.247 (8.33)
     - 0
     - +0.049 / +0.045 (fast)
     - 0
     - DRC, LVS and antennas clean
     - 1.23% / 2.39% of the budget
   * - r29-trial-mask-rtl
     - a421822 (copy of the tree, base flow)
     - global route, stopped: release 1.1's RTL laid out anew
     - -0.026 (8.70, tree)
     - -0.026
     - +0.050 (fast, tree)
     - 38, all at the west mouth of ch2
     - not reached
     - 0.642 (synthesis)
   * - r30-base-1.2
     - ecb1b89 (``make signoff``)
     - detailed route, stopped at about 370 violations (iteration 9)
     - +0.030 (8.70, global route)
     - 0
     - +0.040 (fast, global route)
     - 237, all at the west mouth of ch2
     - 366 router violations
     - 0.644 (synthesis)
   * - r32-grt-metal3
     - ecb1b89 with Metal3 adjusted by 0.15 (copy of the tree)
     - global route, stopped
     - as r30 (tree)
     - as r30
     - as r30
     - 58
     - not reached
     - as r30
   * - r33-keepout-metal3
     - 5d48c1b with Metal3 adjusted by 0.15 (copy of the tree)
     - global route, stopped
     - +0.018 (8.70, tree)
     - 0
     - +0.050 (fast, tree)
     - 21
     - not reached
     - as r30
   * - r36-release-1.2
     - aadbba2 (``make signoff`` from an empty build folder; bench of 915a12b, ECO budget of 95d41af)
     - final databases and sign-off of both revisions with the flow-order repair: SIGNOFF PASS ``mre`` (29 passed) and ``mre-r120`` (30 passed, +0.200 ns at 8.33 ns, 1.17% of the budget)
     - +0.080 (8.70, global route); -0.132 routed; +0.229 sign-off
     - 0 / -1.583 / 0
     - +0.034 (fast, global route); -0.009 routed; +0.042 sign-off
     - 16
     - route and eco: 0 router violations, 0 antenna nets; DRC passed
     - 0.643 (synthesis)
   * - r35-release-1.2
     - 27babbe (``make signoff`` from r34's tree stage database of 133d627's ``cts.tcl``; base signed off again at 8fe7f78)
     - final databases and sign-off of both revisions: SIGNOFF PASS ``mre`` (29 passed) and ``mre-r120`` (30 passed, +0.185 ns at 8.33 ns, 0.82% of the budget)
     - +0.039 (8.70, global route); -0.255 routed; +0.186 sign-off
     - 0 / -2.351 / 0
     - +0.050 (fast, global route); -0.038 routed; +0.038 sign-off
     - 32
     - route and eco: 0 router violations, 0 antenna nets; DRC passed
     - 0.644 (synthesis)
   * - r34-release-1.2
     - fb186a9 (``make signoff`` from an empty build folder)
     - final databases and sign-off of both revisions: the base 28 passed, ``mre-r120`` 29 passed (+0.117 ns at 8.33 ns, 0.76% of the budget); both failed electrical on two clock buffers at fanout 9
     - +0.082 (8.70, global route); -0.457 routed; +0.161 sign-off
     - 0 / -7.757 / 0
     - +0.037 (fast, global route); -0.039 routed; +0.007 sign-off
     - 30
     - route and eco: 0 router violations, 0 antenna nets; DRC passed
     - 0.644 (synthesis)
   * - r31-base-mouth-keepout
     - 5d48c1b (copy of the tree to the route stage, then ``make signoff`` in the main checkout)
     - final database and sign-off of the base (eco and route repair at e9a03bc); failed electrical, slack and clocks; the 120 MHz rounds not run to their end
     - +0.100 (8.70, global route); -0.125 routed; +0.260 final
     - 0 / -0.255 / 0
     - +0.013 (fast, global route); -0.049 routed; +0.050 final
     - 134, all at the west mouth of ch2
     - route: 2 shorts of one net, cleared by the route repair stage; the full redraw of the first eco stage stopped at 188
     - 0.644 (synthesis)
