r13: the first clean ``make signoff``, and the cause of the timing gap
======================================================================

A fresh clone at 897a7e0 (RTL of 1144ce1) ran
``make signoff`` from an empty build folder: every stage through GDS and
views, then ``signoff run signoff/mre.toml`` and the own checks. The make
chain ran through without a failure of its own. Stage times on 4 threads
(8 for routing): synthesis 2 minutes, floorplan and grid under 1, placement
10, clock tree 2.5, route 33 (global route, detailed route and two antenna
rounds), finish and views 3, sign-off about 85.

The placement and tree are r12's to the figure (the flow is deterministic
at a fixed thread count): after the tree setup +0.001 ns and hold +0.050 ns
at the fast corner, mean insertion 3.050 ns and spread 0.567 ns at the slow
corner, 362 hold buffers.

Antennas after detailed routing
-------------------------------

The route stage's rounds after detailed routing, first run in a full flow
here, cleared every antenna net with no router violation left::

    [INFO ANT-0002] Found 71 net violations.
    [INFO ANT-0002] Found 8 net violations.
    [INFO ANT-0002] Found 0 net violations.
    route: 0 router violations

Sign-off's antenna check then failed only on the stale pending row
(``nothing fails under the pending row mre:antenna:nets: remove the row``),
which e5226db removed.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - r12
     - r13
   * - setup, func, slow
     - -0.489 ns, 127 endpoints
     - -0.427 ns, 116 endpoints, TNS -16.33 ns
   * - slew, slow
     - 37 pins, worst ``A_DIN[63]`` 0.855 ns
     - 44 pins, worst ``A_DIN[63]`` 0.873 ns (limit 0.595); three nets at 2.7 ns (limit 2.507)
   * - capacitance, slow
     - 8 pins, worst 330 fF
     - 8 pins, worst ``hold20105/X`` 336 fF
   * - antenna
     - 69 nets
     - none
   * - hold
     - met
     - met

r13's setup differs from r12's only because sign-off's worst path moved;
the layout is r12's. The run ended::

    PASS  drc          3 of 3 items passed, 2118 s
    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 28848, recorded as 28808 (within 0.02)
    SIGNOFF FAIL mre (not signed off): 25 passed; failed: antenna, electrical, record; open: slack

The record check compares a run's figures with runs/signoff.csv, which r12
wrote from a configuration that still lacked the crossing entries; r13 ran
without ``--record``. ``make signoff`` now records every run.

Timing correlation
------------------

On r12 the flow's own SPEF read 0.22 ns more setup than sign-off. On r13's
routed database, sessions were crossed: the flow's (both corners, scan
controls free) and sign-off's (slow corner alone, SDC as written), each with
the flow's SPEF and with sign-off's ``parasitics/slow_1p08V_125C.spef``. All
four read -0.650 ns, so neither the extraction nor the session made the
gap. Sign-off's own script (``timing/func/slow_1p08V_125C/sta.tcl``) reads
the platform's cell Liberty, ``platforms/ihp-sg13g2/lib``, revision 0.1.3,
where the flow read the kit's ``libs.ref`` copy, revision 0.1.4. Along the
worst path each cell of the kit's copy is about 3% slower::

    lanes[3].walker.high_half[2]_reg/Q   0.5646 (sign-off)   0.575 (flow)
    data arrival at expander[41]_reg/D  11.2923 (sign-off)  11.508 (flow)

With the platform's Liberty the flow's session and SPEF give -0.427 ns and
TNS -16.335 ns, sign-off's figures. The flow now reads that Liberty from
placement on (2880b8f); synthesis keeps the kit's.

The eco stage's stop
--------------------

The new eco stage (repair on the extracted database, only new and resized
cells legalized, wires of their nets removed) stopped on r13's database as
it had on r12's::

    [ERROR DRT-1231] Pin _43480_/Y does not have access point

``_43480_`` was neither resized nor moved, nor was any other cell of its row;
its neighbours, fill included, sit as routed, and no grid via lies within
1 um of it. Pin access itself passed (``#stdCellPinNoAp = 0``); the stop
came in the first routing iteration. Routing the unchanged r13 database with
only that pin's net removed did not stop, and neither did the eco's own
database once every signal wire was removed and the block was routed from
fresh global routes (through two iterations, 25,075 violations after the
first, falling). So the eco stage now routes the whole block again.

Not run
-------

The eco stage's full reroute to the end was not run on r13's database; r14
runs it in the chain.
