r16: the eco stage sizes the write data drivers; one antenna net and a hold miss remain
========================================================================================

r15's layout through the route stage (same hashes), and the eco stage,
finish and views of 98cbd2e, then ``signoff run signoff/mre.toml -j 8
--record`` at 62163c8 in the same clone. The eco stage now sizes up every
driver over a slew or capacitance limit on the extraction (20 drivers) and
takes up to six antenna rounds after its reroute.

Eco stage
---------

::

    routed, extracted                 -0.082 ns; hold -0.033 ns (fast)
    after sizing on the extraction    +0.143 ns (20 resized for setup)
    electrical sizing                 20 drivers up one step
    after repair at global route      +0.079 ns; hold +0.050 ns (fast); 143 buffers, 88 resized, 49 hold buffers
    after the ECO, extracted          +0.087 ns; hold -0.020 ns (fast); 0 router violations
    antenna rounds                    29, 4, 1, 1, 1, 1, 1 nets

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - r15
     - r16
   * - setup
     - +0.013 ns
     - +0.087 ns
   * - hold, fast corner
     - +0.010 ns
     - -0.020 ns on 3 endpoints, ``desc_queue.input_data[3]_reg/Q`` to the queue macro's ``A_DIN[3]`` (func and capture)
   * - electrical
     - 16 ``A_DIN`` pins over 0.595 ns, worst 0.747
     - 8 ``A_DIN`` pins over, worst 0.722
   * - clocks
     - met
     - met
   * - antenna
     - one clock net, 215 against 200
     - ``reg_core.request_sync``, 279 against 200
   * - DRC, LVS
     - clean
     - clean

The run ended::

    PASS  drc          3 of 3 items passed, 2118 s
    SIGNOFF FAIL mre (not signed off): 25 passed; failed: slack, electrical; open: antenna

Causes
------

Each of the three misses comes from routing the whole block again after the
eco stage's repair. The 20 drivers sized up on r15's extraction came under
the slew limit on their old wires; routed again, 8 pins of other nets went
over. Hold, repaired to +0.050 ns on the global routes, read -0.020 ns once
routed. The stage routes the whole block because an incremental route
stopped on DRT-1231 (r13), so every repair it makes is judged on wires that
then change. The hold margin is now 0.12 ns at global route (e64fc74, r17).

The antenna net is a scan hop from ``reg_core.request_sync_reg`` to
``core_rdata[7]_reg/SCD``; each of six rounds added a diode to it (six on the
net) and the ratio at ``_37611_/A`` stayed at 279, so the diodes' places,
not their number, limit it.

Not run
-------

An electrical sizing with a margin below the limit, to hold under a second
routing, was not written. The own checks were not run on r16.
