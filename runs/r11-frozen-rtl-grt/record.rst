r11: new RTL through the tree; the route stage's global route did not settle
============================================================================

``make finish`` from a clean build folder on the RTL of 1144ce1 (flow order
in the dispatch) with the flow of 2fc36d4: channel splits, 140 um channels,
and setup and hold repaired once more after legalization in placement and
after the tree.

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup WNS / TNS (ns)
     - slow hold WNS
     - fast hold WNS / TNS (ns)
   * - placement, 8.70 ns, ideal clocks
     - +0.079 / 0
     - not judged
     - not judged
   * - after the tree, before repair
     - -0.552 / -7.328
     - -0.630
     - -0.397 / -100.46
   * - after the tree and both rounds of repair
     - +0.001 / 0
     - +0.189
     - +0.050 / 0

Synthesis gave 41,601 cells (33,828 without buffers) and 0.636 mm2, so the
outline rule gave a core of 2880.00 x 1803.06 um. The second round of repair
after legalization is what closed the tree stage: in r10 the hold buffers'
legalization and mirroring had left setup at -0.275 and hold at -0.158.
Clock spread at the slow corner was 0.567 ns over 6,495 sinks.

Global route
------------

The route stage's global route ran 30 extra iterations, then dropped the
double-spacing rule from one clock net and started 30 more, four times in
25 minutes, and was stopped::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: net19116
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_3_0_lanes\[2\].walker.g_context\[2\].slot_clk

A two-iteration route of the same database (overflow allowed) left 177: 90
on five nets over the lower queue macro, the rest at the mouths of ch2::

    net19379: desc_queue.queue_high.rd_addr[4]_reg/SCD @1437,1549 hold19392/X @1450,1383
    net19100: ...walker.g_context[3].buffer[42]_reg/SCD @1461,1254 desc_queue.queue_high.macro/A_ADDR[4] @1239,1394 wire19113/X @1454,1542

These are scan connections: the serpentine order went from flops south of
the queue macros straight to flops between them, and hold repair put buffers
on those paths. Such a net's pins all lie within the lower macro's span, so
its only route, round an end of the macro, lies outside its bounding box.

Tried and dropped
-----------------

Buffers at the queue channel's ends for every net between the channel and
the spine (656 nets, then 226 with the rule narrowed to nets within the
lower macro's span) raised the two-iteration overflow to 9,004 and 2,832:
most of those nets had routed round the macro unaided, and the buffers put
all of them through the channel's 40 um ends. r12 fixes the scan order
instead.

Not run: detailed route and everything after it.
