r14: sign-off's Liberty, repair at global route, a shorter tree, eco in the chain
=================================================================================

A fresh clone at 2880b8f ran ``make signoff`` from an empty build folder:
the first run with the eco stage in the chain. The flow changes, each
judged first in a trial on r13's placement (below), were: the platform's cell
Liberty from placement on (r13, timing correlation), Metal5 keeping 95% of
its tracks, repair at global route, a clock tree with repeaters 300 um apart
and the roots of gated subtrees cloned to the fanout limit, and the eco
stage repairing on the extracted database and routing the block again.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - r13
     - r14
   * - after the tree, slow
     - setup +0.001 ns; insertion mean 3.050, spread 0.567 ns
     - setup +0.033 ns; insertion mean 2.388, spread 0.665 ns
   * - after the tree, fast
     - hold +0.050 ns; insertion mean 1.368, spread 0.401 ns
     - hold +0.050 ns; insertion mean 1.170, spread 0.381 ns
   * - hold buffers at the tree
     - 362
     - 532
   * - clock nets over fanout 8
     - 0
     - 0 (22 buffers cloned)
   * - global route overflow
     - 48 (Metal2 4, Metal3 18, Metal4 3, Metal5 23)
     - 0
   * - global route, before its repair (slow)
     - setup -0.711 ns, TNS -102.7 ns
     - setup -0.400 ns, TNS -19.0 ns
   * - after the repair at global route
     - (no repair)
     - setup -0.075 ns; 15 buffers for slew, 49 resized, 14 buffers, 19 pin swaps, 242 hold buffers
   * - detailed route, extracted (slow)
     - setup -0.427 ns (-0.650 with the kit's Liberty)
     - setup -0.526 ns, TNS -28.1 ns; hold -0.004 ns (fast); 0 router violations; antennas 0
   * - eco stage, repair on the extraction
     - (not in the chain)
     - 31 slew and 17 capacitance repairs, 26 resized for setup (+0.027 ns in the session), 58 hold buffers
   * - eco stage, after routing again
     - 
     - setup -0.213 ns, TNS -4.33 ns; hold +0.035 ns (fast); 0 router violations; antennas 42, 5, 1, 0 over three rounds

The repair at global route read -0.075 ns, and the same database extracted
after detailed routing read -0.526 ns. Its worst path ran from a group
table register in a channel through a flip-flop driving 196 fF (1.16 ns), a
size-1 inverter driving 73 fF (0.99 ns) and a ``nand3_1`` driving 115 fF
(1.36 ns), so long wires behind weak drivers carry most of the difference.

Sign-off
--------

``signoff run signoff/mre.toml --record`` on r14::

    PASS  antenna      1 of 1 items passed
    FAIL  electrical   slew/func/slow_1p08V_125C: 39 pins over; worst banks[0].list_bank.high_macro.macro/A_DIN[26] 2.693 ns (at most 0.5952)
                       capacitance/func/slow_1p08V_125C: 8 pins over; worst hold19045/X 403.3 fF (at most 300)
    FAIL  slack        setup/func/slow_1p08V_125C: -0.21335 ns, group_lookup.row_entry[56]_reg/Q to bank_alloc.lane_ptr[35]_reg/D; 53 of 14215 endpoints miss, by 4.331 ns in all
    FAIL  clocks       slew/func/typ_1p20V_25C: 151.52 ps (at most 150), bank_rdata[31]_reg/CLK; 1 of 6578 pins over

The three misses have causes in the eco stage and the tree:

- ``A_DIN[26]`` is driven by ``wire19654``, a ``buf_1`` that the eco
  stage's repair put in ch2, driving 320 fF out through the mouth and up to
  ch3's. The repair had read the SPEF with no estimate behind it, so the new
  buffer's net carried no wire at all when it was sized.
- ``hold19045``, a ``dlygate4sd3_1``, drives a write data net from the west
  mouth of ch2 to the east one (403 fF).
- ``bank_rdata[31]_reg`` hangs straight on a tree net whose ``buf_16`` sits
  at the mouth of ch3, 650 um away (188 ps of slew at the slow corner).
- The eco stage's repair reached +0.027 ns on the extracted database, and the
  block routed again read -0.213 ns: routing from fresh global routes moves
  paths by that much.

e81e286 makes the eco stage read the placement estimate under the
extraction, so that new nets carry a wire, repair with the route stage's
slew and capacitance margins and 0.25 ns of setup margin, and move clock pins
over 0.17 ns of slew at the slow corner to the nearest leaf under the same
gate or port (13 pins on r14's database). r15 runs it.

Trials on r13's placement
-------------------------

Each trial ran the tree stage, or the route stage up to its repair at global
route, on r13's placed database, with the kit's Liberty unless stated.

.. list-table:: Clock tree (slow corner, after the tree stage)
   :header-rows: 1

   * - trial
     - buffers, spacing
     - other
     - mean insertion
     - spread
     - hold buffers
     - nets over fanout 8
   * - r13
     - buf_4, buf_8, 150 um
     -
     - 3.050
     - 0.567
     - 362
     - 0
   * - A
     - buf_8, buf_16, 150 um
     - hold repair keeps 0.3 ns of setup
     - 2.887
     - 0.755
     - 2,086
     -
   * - B
     - buf_8, buf_16, 500 um
     -
     - 2.241
     - 0.675
     - 1,258
     - 43
   * - C
     - buf_8, buf_16, 300 um
     -
     - 2.290
     - 0.668
     - 465
     - 20
   * - D, E
     - as C
     - hold repair keeps 0.1 or 0.2 ns of setup
     - 2.290
     - 0.668
     - 925, 927
     - 20
   * - J
     - buf_8 (or buf_4, buf_8), 300 um
     -
     - 2.348
     - 0.556
     - 795
     - 20
   * - L, M
     - buf_4, buf_8, 300 um
     - branching buffers at 150 or 75 um
     - 3.122, 3.189
     - 0.699, 0.639
     - 757, 353
     - 0
   * - N
     - buf_4, buf_8, 300 um
     - roots of gated subtrees cloned; platform Liberty
     - 2.369
     - 0.663
     - 554
     - 0

Along r13's latest clock path the repeaters at 150 um cost 0.12 to 0.16 ns
each, while the extracted wire between two of them (0.45 ohm and 30 fF per
150 um) costs a few picoseconds. At 300 um the builder leaves the root of
each gated subtree driving all 16 buffers of its fourth level; cloning that
buffer keeps the level's delay and the fanout limit. Keeping setup slack
out of the hold repair at the tree (A, D, E) doubled or more the hold
buffers and gained no setup at global route (D: +0.016 ns, C: +0.019 ns),
so the hold repair at the tree keeps no margin and the one at global route
keeps the setup margin.

.. list-table:: Global route capacity (overflow after 10 iterations)
   :header-rows: 1

   * - trial
     - capacity
     - overflow
   * - r13
     - Metal2 0.4, Metal3 0.3, Metal4 0.15, Metal5 0.15 everywhere
     - 48
   * - C
     - columns and mouths 0.3, 0.1, 0.1, 0.05; the spine reduced to r13's by region
     - 64, at the step into the spine 30 um in front of the ch2 mouths
   * - G
     - as C, with the step 100 um into the spine and 40 um past each mouth
     - 441 (region edges adjusted twice)
   * - I
     - as C, with the step 100 um in at full height
     - 99
   * - H
     - Metal5 0.05 everywhere
     - 0

No cell has a pin above Metal2, so Metal5's reserve served nothing, and
taking it away cleared the mouths with no region at all. r14 routed
globally with no overflow and detailed routing needed its usual iterations.

A route trial that held every net to 0.5 ns of transition at global route
(against Liberty's 2.5 ns) made 3,263 buffers and 3,261 resizes, 7% more
cells, and was not taken.
