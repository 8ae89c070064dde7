r36: release 1.2 with the flow-order repair, from an empty build folder
=======================================================================

``make signoff`` at aadbba2, started at 21:46Z with an empty build folder.
Against r35 the one change to the block is the RTL of the dispatch: the
capture stage's flow match of every free context is formed again at each
hand-off from the skid while the capture stage's item stays, as it does for
a cycle after a group-table write, in the cycle that shows a group-table
read's data and while a read has displaced its entry (doc/design_review.rst,
F9). Before it, such a descriptor could be handed off while a context still
held an earlier descriptor of its flow. The flow differs from r35's in the
route stage's thread count (10 instead of 8) and in comments; the placement
timing report reads the platform's cell Liberty. The bench's case for the
repair (e3ce852, moved into the updates run by 915a12b) landed while the
run was in its first stages; bench files are not inputs of the flow.

Synthesis gave 41,718 standard cells (33,953 without buffers, 30,979
without buffers and ties, 6,629 flip-flops, 0.643 mm2), against r35's
42,260 (34,401, 31,427, 6,629, 0.644 mm2). The RTL change adds a
multiplexer in front of each of the 20 flow-match flops; the flow's
synthesis of r35's RTL (61ce407) with the same tools still gives r35's
counts, so the 448 fewer cells without buffers are ABC's mapping of the
changed RTL. The own size check (at most 34,000 without buffers at five
lanes) now passes.

The tree stage::

    after repair
    slow        0.004      0.000      0.157      0.000
    fast        4.508      0.000      0.049      0.000
    core_clk      6546 slow      2.147    2.420    2.811    0.664
    core_clk      6546 fast      1.079    1.194    1.422    0.343
    cfg_clk         83 slow      1.036    1.060    1.098    0.062
    cfg_clk         83 fast      0.593    0.611    0.637    0.044

Global route left 16 overflows (Metal3 7, Metal4 1, Metal5 8; r35 32)::

    after global route
    slow       -0.668    -77.624     -0.172     -2.085
    fast        4.258      0.000     -0.239    -19.987
    after repair at global route
    slow        0.080      0.000      0.115      0.000
    fast        4.273      0.000      0.034      0.000

Detailed route, violations after each iteration::

    30234 12370 10803 593 215 117 100 65 30 13 5 5 0

The first antenna round found 108 nets and inserted 156 diodes, and its
route went ``3558 475 351 95 18 2 2 0``; the second (13 nets, 16 diodes)
went ``303 8 2 0``, and the third check found 0 antenna nets. The route
stage ended at 23:46Z with 0 router violations and 0 antenna nets::

    after detailed route, extracted
    slow       -0.132     -1.583      0.025      0.000
    fast        4.441      0.000     -0.009     -0.021

The eco stage::

    after sizing on the extraction
    slow        0.254      0.000      0.025      0.000
    fast        4.450      0.000     -0.009     -0.021
    eco: 54 drivers sized up for slew or capacitance
    eco: 16 clock sinks moved to a nearer leaf net
    after repair on the extraction
    slow        0.254      0.000      0.173      0.000
    fast        4.450      0.000      0.050      0.000
    eco: 206 cells new or resized, wires of 444 nets removed

Its route of the changed nets went ``2591 464 450 51 23 21 21 0`` and its
antenna round (4 nets) ``106 10 4 0``; ``6_eco_drc``: 0 router violations,
0 antenna nets. The base build ended at 00:09Z, 2 h 23 min after the start
(r34, also from an empty folder at route threads 8, took 4 h 42 min). ``layout_mre.png`` is the final database
(``flow/scripts/picture.tcl`` on a copy of ``build/mre/6_final.odb``).

Base: 49,149 instances that carry function (the query of ``make
base_cells`` on ``build/mre/6_final.odb``), which 95d41af put into
``signoff/mre_r120.toml`` as the ECO budget's denominator before the
120 MHz sign-off started.

Sign-off of the base
--------------------

``signoff run signoff/mre.toml -j 5 --record`` (00:09Z to 00:49Z)::

    PASS  lock, design, bench (16 items), coverage, mutants, gatesim, size,
          equiv, rtl, structure, crossings, placement, macros, grid,
          routing, antenna, power, ir, drc (2379 s), lvs, corners,
          parasitics, slack (57 items), clocks, electrical (28 items), sdc,
          constrained, exceptions, goals
    SIGNOFF PASS mre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup slack +0.229 ns (func, slow), hold slack +0.042 ns (fast),
93.94 mW and a static drop of 0.11%. The mutant check left one survivor,
the list bank's read data reset, as in r35. The own checks of the base
(00:09Z to 00:12Z) passed: the size check (33,953 cells without buffers,
inside 26,000 to 34,000), the four-state check, the latency cases, the
floorplan check and the scan shift simulation, each with its bad case
failing.

The 120 MHz revision
--------------------

The four rounds ran from 00:09Z to 00:45Z (slow corner, 8.33 ns, setup
WNS on the round's input / after its sizing / routed)::

    round1  -0.141 / +0.196 / +0.104   245 cells new or resized
    round2  +0.104 / +0.248 / +0.181    29
    round3  +0.181 / +0.257 / +0.227     5
    round4  +0.227 / +0.250 / +0.200    82

Each round's route ended at 0 router violations
(``1918 363 351 14 0`` and antenna ``131 7 3 0``; ``536 63 55 0``;
``71 8 2 0``; ``514 115 114 2 0``). Its sign-off
(``signoff/mre_r120.toml -j 10 --record``, 00:45Z to 01:21Z)::

    PASS  every check but the four not applicable, frozen (8 items) and
          drc (2136 s) among them
    SIGNOFF PASS mre-r120: 30 passed; not applicable: rebuilt, levels, faults, record

with setup slack +0.200 ns, hold +0.051 ns, 97.57 mW, and 3 cells added,
0 removed, 344 resized and 229 moved against the base: 1.17% of instances
against the 4% budget. Its own checks (frozen macros and grid with the bad
case, the clock report, scan shift) passed (00:45Z to 00:48Z).
``make signoff`` ended at 01:21Z with status 0, 3 h 35 min after its start.

Clock report
------------

``make clock_report`` ran in the 120 MHz own checks on both final
databases (doc/integration.rst, Clock arrival, has the figures)::

    core_clk      6546 slow      1.899    2.198    2.640    0.741   (base)
    core_clk      6546 fast      0.742    0.863    1.020    0.279
    cfg_clk         83 slow      0.809    0.825    0.854    0.046
    cfg_clk         83 fast      0.337    0.346    0.361    0.024

Against r35
-----------

r35 (61ce407) signed off both revisions from the RTL before aadbba2, which
holds the flow-order fault (doc/design_review.rst, F9); its databases are
not kept. r36 replaces it as release 1.2's layout. Against r35 the base's
setup slack is 0.043 ns better and its hold 0.004 ns better, global route
had half the overflows, and the 120 MHz rounds changed 576 instances
against r35's 408 (1.17% against 0.82% of the budget) for +0.200 ns
against +0.185 ns.

Release bars
------------

With the record of both sign-offs committed (515a1ec), ``signoff run
--release`` ran on both revisions' databases from 01:29Z to 01:55Z, with
its own output folders, ``-j 7`` and ``-j 8``::

    SIGNOFF PASS mre: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mre-r120: 31 passed; not applicable: rebuilt, levels, faults
