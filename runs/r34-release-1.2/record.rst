r34: release 1.2 from an empty build folder
===========================================

``make signoff`` at fb186a9, started at 06:12Z with an empty build folder.
Against r31 the run has three changes to the flow, each from a miss of r31's
sign-off or global route:

- ``scan_en`` is bounded at 24 ns from its port in every stage
  (``flow/scripts/scan_controls.tcl``) where the flow used to false-path
  its setup. On r31's placed database the bound read -8.28 ns before
  ``repair_timing`` and +0.02 ns after it (260 buffers sized up).
- The cfg reset synchronizer moves after global placement to the centre of
  the other 81 ``cfg_clk`` sinks. In r31 it sat at the ``cfg_rst_n`` pin, and
  the tree's leaf net that reached it ran 940 um from ``clkbuf_4_5__f_cfg_clk``
  (185.6 ps of slew at the typical corner).
- Metal3's global route adjustment is 0.15 instead of 0.3 (r33).

Synthesis gave the same netlist as r31 (42,260 cells, 34,401 without
buffers). Placement, on its own estimate::

    max_delay/setup group core_clk
    bank_rdata[478]_reg/SCE (sg13g2_sdfrbpq_1)   23.310   15.784    7.526 (MET)
    worst slack max 0.09

so the longest ``scan_en`` path is 15.8 ns with its input delay, where r31
had 29.4 ns after the input delay. The clock tree::

    after repair
    slow        0.001      0.000      0.112      0.000
    fast        4.494      0.000      0.049      0.000
    cfg_clk         83 slow      1.013    1.048    1.095    0.082

Global route left 30 overflows, against 134 in r31 (Metal2 3, Metal3 8,
Metal4 2, Metal5 17)::

    after global route
    slow       -0.711    -64.235      0.000      0.000
    after repair at global route
    slow        0.082      0.000      0.129      0.000
    fast        4.525      0.000      0.037      0.000

Detailed route, violations after each iteration::

    29559 11878 10146 989 498 369 306 297 245 124 78 75 55 55 2 1 1 1 1 0

The first antenna round found 84 nets and inserted 156 diodes, and its
route went ``2944 493 330 73 59 57 57 22 22 14 14 1 1 0``; the second (14
nets, 33 diodes) and third (2 nets) routed to 0 as well. The route stage
ended with 0 router violations and 0 antenna nets (09:33Z)::

    after detailed route, extracted
    slow       -0.457     -7.757     -0.007     -0.007
    fast        4.481      0.000     -0.039     -0.536

The eco stage repaired on that extraction::

    after sizing on the extraction
    slow        0.202      0.000     -0.007     -0.007
    eco: 52 drivers sized up for slew or capacitance
    eco: 4 clock sinks moved to a nearer leaf net
    after repair on the extraction
    slow        0.202      0.000      0.166      0.000
    fast        4.481      0.000      0.050      0.000
    eco: 293 cells new or resized, wires of 596 nets removed

The eco stage's route of the changed nets went
``2834 590 573 61 60 60 45 45 4 3 3 0``, and its antenna round
``92 18 25 7 7 0``; the stage took 09:33Z to about 10:45Z, against 27
minutes in r31, because its stubborn-tile iterations took about 10 minutes
each. The base build ended at 10:54Z. ``layout_mre.png`` is the final
database.

Sign-off of the base
--------------------

``signoff run signoff/mre.toml -j 5 --record`` ran from 10:54Z to 11:24Z
beside the 120 MHz rounds::

    PASS  bench        16 of 16 items passed, 59 s
    PASS  coverage     3 of 3 items passed, 120 s
    PASS  slack        57 of 57 items passed, 343 s
    PASS  clocks       24 of 24 items passed, 498 s
    FAIL  electrical   19 of 28 items passed, 332 s
      fail fanout/func/slow_1p08V_125C: 2 pins over; worst
      clkbuf_6_30__f_core_clk_regs/X 9 (at most 8),
      clkbuf_6_53__f_core_clk_regs/X 9 (at most 8)
      (the same two pins in every mode and corner)
    SIGNOFF FAIL mre (not signed off): 28 passed; failed: electrical;
      not applicable: frozen, rebuilt, levels, faults, record

with setup slack +0.161 ns, hold slack +0.007 ns and 93.86 mW in its
figures. DRC, LVS, equivalence, IR, gate-level simulation and mutants
passed. The two misses of r31 that this run was for are gone: capture-mode
slack and the cfg clock pins' slew both pass.

Two leaf buffers of the core tree drive 9 clock pins. They have 9 loads in
the tree stage's database already: each drives seven leaf buffers and the
two clock pins (``A_CLK``, ``B_CLK``) of one queue macro. The tree stage
hangs an SRAM's clock pins on a register tree net with at most 8 iterms,
which leaves room for one more load, and the two-port queue macros bring
two. The search now counts the macro's pins (``flow/scripts/cts.tcl``);
the tree stage run alone on this run's placed database with that change
gave the same repair figures (+0.001 ns, +0.112 ns slow hold, +0.050 ns
fast) and no clock net over 8 loads, and put the queue macros on
``clknet_6_31`` and ``clknet_6_63``, 0.053 and 0.043 ns off their targets.
The layout has not been built again with it. The miss stands in
signoff/pending. The own checks of the base failed only on the size check
(34,401 cells without buffers, open); the floorplan, scan and frozen
checks and their bad cases passed.

The 120 MHz revision
--------------------

The four rounds ran on this base from 10:54Z to 11:20Z (slow corner, 8.33
ns, setup and hold WNS)::

    round1 input          -0.209     -2.419      0.080
    round1: stage effort pass 1 resized 112 gates
    round1 routed          0.211      0.000      0.082
    round2 routed          0.240      0.000      0.076   (4 cells new or resized)
    round3 routed          0.240      0.000      0.082   (stage effort resized 0 gates)
    round4 routed          0.117      0.000      0.080   (74 gates by stage effort)

Round 4's route lost 0.133 ns of its sizing's +0.250 ns; round 3 alone had
ended at +0.240 ns. Its sign-off (``signoff/mre_r120.toml -j 10``, 11:20Z
to 11:51Z)::

    PASS  slack        57 of 57 items passed, 122 s
    PASS  frozen       8 of 8 items passed, 165 s
    PASS  drc          3 of 3 items passed, 1798 s
    FAIL  electrical   19 of 28 items passed, 120 s
      (the base's two clock buffers at fanout 9)
    SIGNOFF FAIL mre-r120 (not signed off): 29 passed; failed: electrical

with setup slack +0.117 ns, hold +0.006 ns, 97.48 mW, and 17 cells added,
212 resized and 144 moved against the base, 0.76% of the 4% budget
(counted against r31's 49,079 instances, the denominator in
signoff/mre_r120.toml; r34's own count was not taken). Its own
checks (frozen macros and grid, scan shift) passed.

``--record`` rewrote runs/signoff.csv with these failed runs' figures;
that change was not committed, so the file keeps release 1.0's rows.

Tree stage mended (133d627)
---------------------------

``make clock_report`` at 133d627, meant to read this run's final databases,
rebuilt the base from the tree stage instead, because its target depends
on the final database and the tree stage's script had changed. It was
stopped in the route stage's repair after global route, at 12:48Z. Those
two stages, with the mended tree, against r34::

    after repair (tree)      slow  0.001  0.000  0.112  0.000   (r34 the same)
                             fast  4.494  0.000  0.050  0.000   (r34 hold 0.049)
    cts: desc_queue.queue_high.macro takes clknet_6_31__leaf_core_clk_regs
    cts: desc_queue.queue_low.macro takes clknet_6_63__leaf_core_clk_regs
    after global route       slow -0.712 -67.629               (r34 -0.711 -64.235)
    global route overflow    32                                (r34 30)

The clock report of this run's final databases was therefore not made, and
the insertion delays in doc/integration.rst stay release 1.0's.
