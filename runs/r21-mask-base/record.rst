r21: the port mask on the 115 MHz base
======================================

``make -f flow/Makefile mre_mask`` at 6a16813 in the main checkout, on the
base's final database of the clean 1.0 chain in this session (copied with
its stage stamps, sha256 687e3868a668..., r19's), at 8.70 ns. The chain's
120 MHz rounds and its base sign-off ran beside it. Round 1 was routed
without a break; the make was stopped once at round 2 and started again,
which redid nothing before round 2.

Round 1
-------

The round's own lines::

    6_base, extracted                  setup +0.064 ns; hold +0.014 ns (fast)
    edit                               482 cells: 52 flops, 52 load multiplexers,
                                       14 decode, 96 read-back, 264 walker gates,
                                       4 leaf clock buffers (419 ungated leaf nets)
    edited nets estimated              setup +0.064 ns (unchanged)
    buffering the edited nets          50 buffers in 21 nets
    sizing                             8 resized, setup +0.173 ns
    electrical and hold                2 drivers sized, 21 hold buffers, hold +0.050 ns
    legalized                          563 cells new or resized; wires of 983 nets removed
    detailed route                     4,194 / 1,278 / 1,238 / 169 / 1 / 1 / 0 violations
    antenna rounds                     22, then 3 nets
    routed, extracted                  setup +0.089 ns; hold +0.044 ns (fast)

Every walker gate took the mask on the returned bit, and every read data
register was forced at its driving gate. The route's global step warned of
congestion (GRT-0115) and the detailed route cleared it.

On the routed database ``signoff run --only equiv,frozen,goals`` (a copy of
``signoff/mre_mask.toml`` naming ``6_mask1.odb``) passed equivalence with
the patched RTL's netlist (6 of 6 items) and the frozen ports, pins, pin
order, outline and TopMetal1 layers (6 of 6), and counted 553 cells added,
10 resized, 4 moved and 0 removed against the base: 1.19% of the 4% budget.
The goals other than the budget had no figures in that partial run.

The round left the central register's outputs over their capacitance limit
on the extraction (0.32 to 0.35 pF against 0.30 pF on 11 ``sdfrbpq_1``
outputs, which drive the mask to five walkers). Fanout counts over 8 on the
same nets came from antenna diodes, as on the base's own nets
(``net16700``, 16 diodes), which sign-off passed in r19.

Round 2
-------

::

    6_mask1, extracted                 setup +0.089 ns; hold +0.044 ns (fast)
    sizing on the extraction           11 resized, setup +0.257 ns
    electrical and hold                22 drivers sized, 4 hold buffers, hold +0.050 ns
    legalized                          37 cells new or resized; wires of 107 nets removed

    routed, extracted                  setup +0.123 ns; hold +0.050 ns (fast)

The finish stage then wrote the revision's GDS, netlist and SPEF, and its
own checks passed on the final database:

- ``make scan_sim_mre_mask``: every chained flop on its chain's clock, and
  all eight chains flushed (45 new flops in chain 5, now 973 long, and 7 in
  chain 6, now 935).
- ``make check_frozen_mre_mask``: 14 macros and 65,120 grid shapes as in
  the base.
- ``make clock_report_mre_mask``: the 52 new flops see the clock at 2.059 to
  2.233 ns at the slow corner (every other core_clk register 1.836 to
  2.562) and 0.801 to 0.852 ns at the fast corner (0.721 to 1.000). 33 of
  them hang on 12 existing leaf nets and 19 on 4 leaf buffers added beside
  full ones.

The sign-off of ``mre-mask`` was not run in the session.

A second copy of round 2 and its route, started by a mistaken
``make picture`` with another build folder, ran beside the real one for 30
minutes in the same folder until it was stopped, before either route wrote
its database. Both had the same inputs, but their logs are interleaved
(``mask2_route.log``), so round 2's detailed-route lines are not quoted
here. The clean run of release 1.1 will route it again.
