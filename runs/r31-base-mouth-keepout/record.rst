r31: release 1.2's base with a keep-out on the spine's side of the mouths
=========================================================================

r30's inputs with one change to the floorplan, run in a copy of the tree
from 00:52Z beside r30 and committed as 5d48c1b once its detailed route had
converged: a soft keep-out 20 um deep on the spine's side of every channel
mouth (``channel_mouth_spine_depth``), in front of the 30 um one inside the
channel, so that the channel's buses turn into the spine before they meet
the lanes' cells. Its build folder was then taken into the main checkout,
where ``make signoff`` at 5d48c1b went on from the eco stage (the stage
hashes matched, so nothing before it ran again).

Placement and the clock tree (``layout_route.png`` is the routed database)::

    after the tree, after repair
    slow        0.018      0.000      0.112      0.000
    fast        4.500      0.000      0.050      0.000

Global route left 134 overflows against r30's 237, still at the west mouth
of ch2::

    Metal2  14   Metal3  44   Metal4  13   Metal5  63   Total  134

After the repair at global route setup was +0.100 ns (slow) and hold
+0.013 ns (fast). Detailed route, violations after each iteration::

    17178 9556 8054 553 392 348 328 319 267 264 114 59 55 30 30 27 27 30
    12 12 12 3 3 3 3 5 5 3 3 3 3 3 2 2 ... 2

It ended after its last iteration with two shorts of one net, ``net20941``,
against bank 0's Metal5 VDD and VSS straps at x 603 and 656 um, y 995 to
1004 um. The net runs from a long-wire buffer (``wire20954``, ``buf_8``)
that the repair placed 200 um deep in ch2, at (591.84, 941.22), to the
split buffer at the ch3 mouth (817.44, 1451.52); the router jogged across
the straps over ``banks[0].list_bank.low_macro``. The antenna rounds left no
violation. Routed and extracted::

    after detailed route, extracted
    slow       -0.125     -0.255     -0.084     -0.230
    fast        4.481      0.000     -0.049     -0.890

Routing only that net again with every other wire kept (the first form of
the route repair stage, on this database) left one short in the same
place. Moving the buffer to the spine's edge at the same height first, as
``flow/scripts/route_repair.tcl`` now does, routed it with 0 violations.

The eco stage (``make signoff`` in the main checkout from 03:00Z) repaired
on that extraction::

    after sizing on the extraction
    slow        0.258      0.000     -0.084     -0.230
    eco: 55 drivers sized up for slew or capacitance
    eco: 18 clock sinks moved to a nearer leaf net
    after repair on the extraction
    slow        0.263      0.000      0.166      0.000
    fast        4.481      0.000      0.050      0.000

and then drew every wire again on the route stage's guides. Its detailed
route, violations after each iteration::

    17150 9877 8475 686 420 346 325 319 269 266 206 188 188

followed the route stage's first ten iterations, but from iteration 11
each took 7 to 10 minutes with one worker region left running alone, and at
04:35Z, in its fourteenth iteration, it was stopped.

The eco stage then ran again at e9a03bc with one change: only the nets of
new, resized or moved cells and of moved clock sinks lose their wires and
are routed again (``eco_route.tcl``, as in the 120 MHz rounds), and every
other net keeps the route stage's wires. The repair was the same, to the
figure::

    eco: 304 cells new or resized, wires of 626 nets removed

Its incremental detailed route went ``2004 595 558 24 23 23 2 ...`` and
ended with two violations, the route stage's shorts on ``net20941``; the
antenna rounds left none. The stage took 04:35Z to 05:02Z::

    6_eco, routed and extracted
    slow        0.260      0.000      0.167      0.000
    fast        4.481      0.000      0.050      0.000

The route repair stage found ``net20941`` in the reports, moved
``wire20954`` from x 591.84 to 816.56 um (the spine's edge in front of the
ch2 mouth) and routed its nets again with 0 violations (05:06Z). The finish
stage and views ended at 05:08Z with the same figures at the slow and fast
corners. ``make base_cells`` counts 49,079 instances with a function on
the final database. ``layout_mre.png`` is the final database.

Sign-off of the base
--------------------

``make signoff`` started ``signoff run signoff/mre.toml -j 5 --record`` at
05:09:02Z on this database, with the constraints of e9a03bc. The 120 MHz
rounds that it started beside were stopped, since their sign-off could not
end inside the session. Its results (build/signoff/mre)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 7 s
    ERROR bench        0 of 1 items passed, 13 s
    ERROR coverage     1 of 2 items passed, 13 s
    PASS  structure    6 of 6 items passed, 20 s
    PASS  equiv        6 of 6 items passed, 92 s
    PASS  placement    3 of 3 items passed, 104 s
    PASS  crossings    11 of 11 items passed, 107 s
    PASS  antenna      1 of 1 items passed, 111 s
    PASS  grid         7 of 7 items passed, 157 s
    PASS  parasitics   3 of 3 items passed, 196 s
    PASS  rtl          6 of 6 items passed, 196 s
    FAIL  electrical   25 of 28 items passed, 197 s
    FAIL  slack        54 of 57 items passed, 201 s
    PASS  corners      15 of 15 items passed, 202 s
    PASS  power        4 of 4 items passed, 413 s
    PASS  constrained  26 of 26 items passed, 486 s
    FAIL  clocks       21 of 24 items passed, 486 s
    PASS  exceptions   3 of 3 items passed, 486 s
    PASS  sdc          33 of 33 items passed, 486 s
    PASS  lvs          12 of 12 items passed, 782 s
    PASS  routing      6 of 6 items passed, 822 s
    PASS  macros       15 of 15 items passed, 925 s
    PASS  ir           2 of 2 items passed, 966 s
    PASS  gatesim      24 of 24 items passed, 980 s
    PASS  mutants      2 of 2 items passed, 1233 s
    PASS  drc          3 of 3 items passed, 2178 s
    figures: ... power_mw=93.874 period_ns=8.7 setup_slack_ns=-16.957 hold_slack_ns=0.049859 ...
    SIGNOFF FAIL mre (not signed off): 23 passed; failed: bench, coverage, slack, clocks, electrical, goals

``goals`` failed only because the bench, which gives
``bench_copies_per_cycle``, did not run. ``--record`` rewrote the base's
rows of runs/signoff.csv with this failed run's figures; that change was
not committed, so the file keeps release 1.0's rows.

- ``bench`` and ``coverage`` did not run: their Verilator builds were
  killed (``make exited with -15``) when the make processes of the main
  checkout were stopped at 05:09:19Z to keep the cores for this sign-off.
  The same checks passed at 9dc48f9 on the same RTL and bench (README).
- ``slack``: capture mode failed on 44 endpoints, ``scan_en to
  reg_rdata[26]_reg/SCE`` -16.957 ns at the slow corner. The path is timed
  against the 8 ns crossing bound (path group ``path delay``), because the
  bound ran from ``core_clk`` to the whole of each ``reg_rdata`` register
  and ``scan_en``'s input delay is taken against ``core_clk``. Against the
  tester's 40 ns cycle its arrival of 24.6 ns (10 ns of input delay, 2.27
  ns of reference latency and a chain of about 30 buffers, most ``buf_1``,
  of 12.3 ns) leaves about 15 ns. 85974df names the data pins in those
  bounds; the early check passes with it on this run's placed database,
  and the layout has not been built or signed off with it.
- ``electrical``: bank 0's ``A_DIN[17]`` at 0.674 ns of slew against 0.595
  at the slow corner, on the input net of the buffer that the route repair
  stage moved. 6cae8cb's route repair sizes that net's driver up one step
  (``buf_4`` to ``buf_8``).
- ``clocks``: two clock pins of the cfg domain over the 150 ps slew limit
  at the typical corner, ``cfg_reset_sync.sync_stage1_reg/CLK`` at 185.6
  ps; release 1.1 had 104 ps at its worst clock pin. Not yet looked into.


Trials of the later repairs on this database
--------------------------------------------

In a copy of the tree at 6cae8cb with this run's build folder, the route
repair stage moved ``wire20954`` and sized ``place14864`` from ``buf_4`` to
``buf_8``, routed with 0 violations, and the finish stage kept +0.260 ns
and +0.050 ns. ``signoff run --only electrical,routing,antenna,slack``
then passed electrical (28 of 28), routing and antenna. With 85974df's
constraints, ``--only slack,exceptions,constrained,sdc`` passed all but
capture mode at the slow corner::

    fail setup/capture/slow_1p08V_125C: -0.36516 ns (at least 0),
      scan_en to lanes[3].enq_lane.credit_in_reg/SCE; 10 of 21013 endpoints miss

Now judged against the 40 ns cycle, the path shows the cause: ``scan_en``
reaches the scan enables through three hold delay cells and a chain of
about 70 buffers, most of them ``buf_1`` (``place17895`` to ``place18233``,
inserted by the placement stage's repair), 29.4 ns from the pin at the slow
corner, after 10 ns of input delay. The flow false-paths ``scan_en``'s setup
in every stage, so nothing built it as a tree. The next layout needs the
flow to bound that setup (for example 30 ns, the tester's cycle less the
input delay) so that the repair builds a tree, with its reason written.
