r17: the eco stage with 0.12 ns of hold margin
===============================================

r16's layout through the route stage (same hashes), and the eco stage,
finish and views of e64fc74, which repair hold to 0.12 ns at global route,
then ``signoff run signoff/mre.toml -j 6 --record`` in the same clone.

::

    after repair at global route      setup +0.079 ns; hold +0.255 (slow), +0.120 ns (fast)
    after the ECO, extracted          setup -0.026 ns (1 endpoint); hold -0.002 ns (fast, 1 endpoint)
    antenna rounds                    24, 2, 0 nets; 0 router violations

.. list-table::
   :header-rows: 1

   * - check
     - r16
     - r17
   * - setup
     - +0.087 ns
     - -0.026 ns, 1 endpoint (``group_lookup.row_entry[92]_reg`` to ``bank_alloc.lane_ptr[35]_reg``)
   * - hold, fast
     - -0.020 ns, 3 endpoints
     - -0.002 ns, 1 endpoint (the queue macro's ``A_DIN[3]``)
   * - electrical
     - 8 ``A_DIN`` pins over, worst 0.722 ns
     - 6 ``A_DIN`` pins over, worst 0.733 ns
   * - antenna
     - one net
     - none (the pending row for r16's net failed as stale)

Each figure moved by up to 0.1 ns between the repair at global route and
the routed block, as in r14 to r16: the eco stage routes the whole block
again, so no margin it keeps at global route holds the last few endpoints.
With the same repair, r16 met setup and missed hold, and r17 the reverse.
The way out is a route of only the changed nets after the repair, which
stopped on DRT-1231 in r12 and r13, or a second pass of sizing on the
extraction after the reroute, which changes no wire. Neither was run.

DRC and LVS were clean. The run ended::

    SIGNOFF FAIL mre (not signed off): 25 passed; failed: antenna, slack, electrical

where the antenna check failed only on r16's pending row, under which
nothing failed. The README keeps r16 as its base run, whose figures are in
runs/signoff.csv.
