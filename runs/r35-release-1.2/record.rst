r35: release 1.2 with the mended tree stage
===========================================

``make signoff`` at 27babbe (flow as at 133d627), started at 14:29Z. The
build folder held r34's databases (fb186a9, from an empty folder) and the
tree stage's database that 133d627's ``flow/scripts/cts.tcl`` had made on
r34's placed database (r34 record, "Tree stage mended"). The flow's hashes
of synthesis, floorplan, grid, placement and tree stage matched, so the run
began at the route stage. Against r34 the one change is the tree stage:
an SRAM's clock pins go only to a register tree net with room for all of
them.

The tree stage, as in r34's trial::

    after repair
    slow        0.001      0.000      0.112      0.000
    fast        4.494      0.000      0.050      0.000
    cts: desc_queue.queue_high.macro takes clknet_6_31__leaf_core_clk_regs, 0.053 ns off its target
    cts: desc_queue.queue_low.macro takes clknet_6_63__leaf_core_clk_regs, 0.043 ns off its target

Global route left 32 overflows (Metal3 13, Metal4 6, Metal5 13; r34 30)::

    after global route
    slow       -0.712    -67.629     -0.068     -0.091
    after repair at global route
    slow        0.039      0.000      0.128      0.000
    fast        4.516      0.000      0.050      0.000

Detailed route, violations after each iteration::

    29434 12005 10989 741 517 335 190 188 166 151 85 27 18 17 17 17 0

Three antenna rounds (77, 10 and 1 nets) routed to 0
(``2240 351 268 130 105 100 100 24 24 10 10 2 2 2 0``, ``329 12 9 2 2 0``,
``64 2 2 0``), and the fourth check found 0 antenna nets. The route stage
ended at 16:42Z::

    after detailed route, extracted
    slow       -0.255     -2.351      0.007      0.000
    fast        4.473      0.000     -0.038     -0.625

The eco stage::

    after sizing on the extraction
    slow        0.252      0.000      0.007      0.000
    eco: 51 drivers sized up for slew or capacitance
    eco: 7 clock sinks moved to a nearer leaf net
    after repair on the extraction
    slow        0.252      0.000      0.162      0.000
    fast        4.473      0.000      0.029      0.000
    eco: 332 cells new or resized, wires of 679 nets removed

Its route of the changed nets went ``3608 672 599 43 28 28 4 3 3 1 1 0``
and its antenna round (5 nets) ``184 6 7 0``; ``6_eco_drc``: 0 router
violations, 0 antenna nets. The base build ended at 17:32Z.
``layout_mre.png`` is the final database.

Base: 49,455 instances that carry function (the count of ``make
base_cells``, taken on ``build/mre/6_final.odb`` by the same query), which
93cbf04 put into ``signoff/mre_r120.toml`` as the ECO budget's denominator
before the 120 MHz sign-off started.

Sign-off of the base
--------------------

The run's first sign-off of the base (17:32Z to 18:10Z) passed 28 checks
and failed electrical on one item only::

    FAIL  electrical   28 of 29 items passed, 305 s
      fail pending/fanout/*: nothing fails under the pending row
      mre*:electrical:fanout/*: remove the row

No clock net drove more than 8 pins. 8fe7f78 removed the row, and ``make
signoff_mre`` signed the same databases off again (18:17Z to 18:54Z)::

    PASS  electrical   28 of 28 items passed, 332 s
    PASS  slack        57 of 57 items passed, 350 s
    PASS  clocks       24 of 24 items passed, 578 s
    PASS  lvs          12 of 12 items passed, 809 s
    PASS  gatesim      24 of 24 items passed, 934 s
    PASS  ir           2 of 2 items passed, 1073 s
    PASS  mutants      2 of 2 items passed, 1312 s
    PASS  drc          3 of 3 items passed, 2262 s
    SIGNOFF PASS mre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup slack +0.186 ns, hold slack +0.038 ns and 93.86 mW in its
figures. The own checks of the base failed only on the size check (34,401
cells without buffers against 34,000, open in signoff/pending as
``ci:size``); the four-state check, the latency cases, the floorplan check,
the scan shift simulation and each check's bad case passed.

The 120 MHz revision
--------------------

The four rounds ran from 17:32Z to 18:07Z (slow corner, 8.33 ns, setup
WNS on the round's input / after its sizing / routed)::

    round1  -0.184 / +0.250 / +0.055   219 cells new or resized
    round2  +0.055 / +0.255 / +0.263    18
    round3  +0.263 / +0.263 / +0.263     1
    round4  +0.263 / +0.253 / +0.185    21

Its sign-off (``signoff/mre_r120.toml -j 10``, 18:07Z to 18:46Z)::

    PASS  slack, frozen, electrical, drc (3 of 3 items, 2336 s) among 30
    SIGNOFF PASS mre-r120: 30 passed; not applicable: rebuilt, levels, faults, record

with setup slack +0.185 ns, hold +0.051 ns, 97.44 mW, and 33 cells added,
0 removed, 225 resized and 150 moved against the base: 0.82% of instances
against the 4% budget. Its own checks (frozen macros and grid with the bad
case, the clock report, scan shift) passed.

Record and release bars
-----------------------

Both sign-offs above ran with ``--record``; their rewrite of
runs/signoff.csv was reverted before it was committed, so the two
sign-offs ran once more with ``--record`` on the same databases (18:57Z
to 19:39Z, ``-j 5`` and ``-j 7``) and gave the same results and figures:
``SIGNOFF PASS mre: 29 passed`` and ``SIGNOFF PASS mre-r120: 30 passed``.
a9c6411 commits that record. ``signoff run --release`` refuses
``--record`` in the same run ("CI and releases compare figures with the
record"); it ran on both revisions from 19:40Z to 20:03Z against that
record, with its own output folders, ``-j 7`` and ``-j 8``::

    SIGNOFF PASS mre: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS mre-r120: 31 passed; not applicable: rebuilt, levels, faults

Clock report
------------

``make clock_report`` ran in the 120 MHz own checks on both final
databases (doc/integration.rst, Clock arrival, has the figures)::

    core_clk      6546 slow      1.848    2.177    2.581    0.733   (base)
    core_clk      6546 fast      0.708    0.839    0.981    0.273
    cfg_clk         83 slow      0.657    0.679    0.705    0.048
    cfg_clk         83 fast      0.259    0.272    0.290    0.031
