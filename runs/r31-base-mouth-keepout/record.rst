r31: release 1.2's base with a keep-out on the spine's side of the mouths
=========================================================================

r30's inputs with one change to the floorplan, run in a copy of the tree
from 00:52Z beside r30 and committed as 5d48c1b once its detailed route had
converged: a soft keep-out 20 um deep on the spine's side of every channel
mouth (``channel_mouth_spine_depth``), in front of the 30 um one inside the
channel, so that the channel's buses turn into the spine before they meet
the lanes' cells. Its build folder was then taken into the main checkout,
where ``make signoff`` at 5d48c1b went on from the eco stage (the stage
hashes matched, so nothing before it ran again).

Placement and the clock tree (``layout_route.png`` is the routed database)::

    after the tree, after repair
    slow        0.018      0.000      0.112      0.000
    fast        4.500      0.000      0.050      0.000

Global route left 134 overflows against r30's 237, still at the west mouth
of ch2::

    Metal2  14   Metal3  44   Metal4  13   Metal5  63   Total  134

After the repair at global route setup was +0.100 ns (slow) and hold
+0.013 ns (fast). Detailed route, violations after each iteration::

    17178 9556 8054 553 392 348 328 319 267 264 114 59 55 30 30 27 27 30
    12 12 12 3 3 3 3 5 5 3 3 3 3 3 2 2 ... 2

It ended after its last iteration with two shorts of one net, ``net20941``,
against bank 0's Metal5 VDD and VSS straps at x 603 and 656 um, y 995 to
1004 um. The net runs from a long-wire buffer (``wire20954``, ``buf_8``)
that the repair placed 200 um deep in ch2, at (591.84, 941.22), to the
split buffer at the ch3 mouth (817.44, 1451.52); the router jogged across
the straps over ``banks[0].list_bank.low_macro``. The antenna rounds left no
violation. Routed and extracted::

    after detailed route, extracted
    slow       -0.125     -0.255     -0.084     -0.230
    fast        4.481      0.000     -0.049     -0.890

Routing only that net again with every other wire kept (the first form of
the route repair stage, on this database) left one short in the same
place. Moving the buffer to the spine's edge at the same height first, as
``flow/scripts/route_repair.tcl`` now does, routed it with 0 violations.

The eco stage (``make signoff`` in the main checkout from 03:00Z) repaired
on that extraction::

    after sizing on the extraction
    slow        0.258      0.000     -0.084     -0.230
    eco: 55 drivers sized up for slew or capacitance
    eco: 18 clock sinks moved to a nearer leaf net
    after repair on the extraction
    slow        0.263      0.000      0.166      0.000
    fast        4.481      0.000      0.050      0.000

and then drew every wire again on the route stage's guides. Its detailed
route, violations after each iteration::

    17150 9877 8475 686 420 346 325 319 269 266 206 188 188

followed the route stage's first ten iterations, but from iteration 11
each took 7 to 10 minutes with one worker region left running alone. At
04:35Z, when this record was written, it was in its fourteenth iteration
and had not converged, so the base had no final database, and neither the
120 MHz rounds nor a sign-off of release 1.2 had run.

Not run by then: the route repair stage on the eco stage's database, the
finish stage and views, the 120 MHz rounds, both sign-offs and the own
checks on the final databases.

What follows: the eco stage's full redraw meets the same congestion at the
west mouth of ch2 as the route stage, and took longer. The next layout run
takes r33's two changes together (21 overflows at global route), or keeps
the eco stage's wires where its repair did not touch them, as the 120 MHz
rounds do.
