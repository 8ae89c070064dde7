r15: a transition limit at global route, and an eco stage that sizes on the extraction
========================================================================================

r14's placement and tree, with the route stage and the eco stage of 643c5e5
to e81e286. The build folder was r14's up to the tree stage (their hashes
unchanged). The route stage's database comes from trial rt, which ran the
route stage on r14's tree with the committed script and settings at 8
threads; make's stamp for it was then computed from the same inputs. From
the eco stage on, ``make finish views`` and ``signoff run signoff/mre.toml
-j 8 --record`` ran in a clone at 73e8f3b.

Route stage
-----------

r14's worst path after detailed routing was held up by weak drivers on
long wires, which global route's estimate had not shown. With every net held
to 0.5 ns of transition for the repair at global route, the estimate and the
extraction came much closer::

    after global route            -0.400 ns, TNS -18.99 ns
    after repair at global route  +0.102 ns (3,263 buffers, 3,261 resized for transition)
    after detailed route          -0.082 ns, TNS -0.082 ns (r14: -0.526, -28.1)

Eco stage
---------

The first try of e81e286's eco stage read -1.275 ns of setup and -0.48 ns
of hold at global route: among the seven clock pins that it moved to a
nearer leaf were two clock gates, which took their subtrees a level down.
Only flip-flops move now (six here). The stage then ran::

    routed, extracted                 -0.082 ns; hold -0.033 ns (fast)
    after sizing on the extraction    +0.143 ns (20 resized)
    at global route                   +0.018 ns
    after repair at global route      +0.079 ns; 146 buffers, 88 resized for transition; 48 hold buffers
    after the ECO, extracted          +0.013 ns; hold +0.010 ns (fast); 0 router violations

Three antenna rounds after the reroute went 43, 6, 1 and left one net.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - r14
     - r15
   * - setup, hold (slack)
     - -0.213 ns, 53 endpoints
     - met in every mode at every corner
   * - electrical
     - 39 slew pins (worst 2.693 ns), 8 capacitance pins
     - 16 slew pins, all bank ``A_DIN``, worst 0.747 ns against 0.595
   * - clocks
     - one clock pin at 151.5 ps (typical)
     - met
   * - antenna
     - met
     - one net, 215 against 200 (pending row)

The 16 ``A_DIN`` pins are each driven by a ``buf_4`` through 0.28 to
0.35 pF of channel wire. Sized up one step on r15's extraction, all 16 came
under the limit (``eco/electrical.tcl``). 98cbd2e puts that sizing and up to
six antenna rounds into the eco stage; r16 runs it.
