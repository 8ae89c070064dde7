r20: the port mask on the base before its eco stage
===================================================

A trial of the mask ECO's round 1 (``eco/mask/round1.tcl`` and
``eco/mask/edit.tcl`` of 3f41529, then ``flow/scripts/eco_route.tcl``) on a
copy of the route stage's database of the clean 1.0 chain in this session
(7e0c95a, the same database as r19's route stage), at 8.70 ns. It was run by
hand in a trial folder, beside that chain's eco stage, to shake the round
down before the base's final database was ready. Before it, the edit was
tried on the placed and clock-tree databases of the same chain.

Placed trials
-------------

- Placement database (ideal clocks): at one walker's bitmap gate the
  returned bit arrived at 0.48 ns with 3.30 ns of slack and the
  source-port suppression's decode at 2.57 ns with 0.54 ns. The plan's
  choice of the suppression side would have put the mask on the later
  input, so the edit now picks, gate by gate, the input with more slack. All
  264 walker gates took the returned bit.
- Clock-tree database, placement parasitics, after buffering the new nets:
  setup +0.033 ns before and after the edit. The worst path from the central
  register into a walker had +1.583 ns (``lanes[0].walker.port_disable[3]_reg``
  to ``lanes[4].walker.expander[49]_reg``), so no walker needs a copy of the
  mask. The read-back, first put in after the read multiplexer, added a gate
  to the crossing path from ``held_addr`` and read -0.94 ns; forcing the
  read data gate's own inputs instead gave +0.14 ns.
- The edit was proved equal to the patched RTL's netlist there
  (``signoff run --only equiv``: 6 of 6 items), and the scan check and the
  shift simulation passed all eight chains with the new record (49 new
  flops joined chain 5 and 3 chain 6).

Round 1 on the routed database
------------------------------

The round's own lines::

    6_base (route stage), extracted    setup -0.082 ns; hold -0.033 ns (fast)
    edit                               482 cells: 52 flops, 52 load multiplexers,
                                       14 decode, 96 read-back, 264 walker gates,
                                       5 leaf clock buffers
    edited nets estimated              setup -0.082 ns (unchanged)
    buffering the edited nets          48 buffers in 19 nets
    sizing                             22 resized, setup +0.150 ns
    electrical and hold                52 drivers sized, 56 hold buffers, hold +0.050 ns
    legalized                          679 cells new or resized; wires of 1,225 nets removed
    detailed route                     6,388 / 1,501 / 1,461 / 144 / 0 violations
    antenna rounds                     29, then 1, then 0 nets
    routed, extracted                  setup -0.039 ns; hold +0.040 ns (fast)

The worst path after the route was the new decode: ``held_addr[9]_reg`` to
``core_rdata[13]_reg`` (crossing, 8 ns bound), through a ``nor4_1`` of
1.205 ns, a ``nor2b_1`` of 1.252 ns into 0.113 pF and an ``a22oi_1`` of
1.230 ns into 0.160 pF. The placement estimate had given that path slack.

Fix
---

The decode is now built of size-2 cells, and the read-back terms are placed
at the read data's gate, their nets weighted like the walker gates' (6a16813).
The route took 69 minutes with the chain's eco stage running beside it, 30
of them in three antenna rounds.
