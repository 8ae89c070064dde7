r04: global route on the five-lane placement
============================================

Global route (overflow allowed, 10 congestion iterations, 4 threads) on the
r03 placement, before any clock tree, to judge routability early.

.. list-table::
   :header-rows: 1

   * - layer adjustments (Metal2, Metal3, Metal4, Metal5)
     - total overflow
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - 0.65, 0.5, 0.15, 0.15 (settings of r03)
     - 33,949
     - 14,398
     - 2,806
     - 15,687
     - 1,058
   * - 0.3, 0.3, 0.15, 0.15
     - 28,946
     - 18,728
     - 2,509
     - 6,984
     - 725

Lowering the adjustments barely helped, so capacity in general was not the
cause. Of the 28,063 overflow counted in the congestion report of the second
run, 26,845 lay in routing cells of zero capacity, 17,471 of them in the
spine, where no macro sits::

    violation type: Horizontal congestion
        srcs: net:banks\[0\].list_bank.low_macro.din\[15\]
        comment: capacity:0 usage:1 overflow:1

The zero-capacity cells lay along the core's Metal5 straps. Each strap lay
over a rail of its own net, and the grid's Metal1-to-Metal5 connect had put a
via array along its whole length, a wall across Metal2 and Metal4 every
105.84 um. The straps now run over the middle of a row and that connect is
gone (commit 87a91ea). The clock-tree run r05 shows the overflow that was
left.
