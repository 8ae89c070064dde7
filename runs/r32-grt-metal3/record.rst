r32: r30 with Metal3 at 0.15 of global route adjustment, stopped at global route
================================================================================

r30's inputs with one setting changed: the global route capacity reduction
of Metal3 from 0.3 to 0.15 (``layer_adjustments``), run in a copy of the
tree from 01:25Z. Placement and the clock tree were r30's to the figure
(-0.003 ns setup slow, +0.050 ns hold fast), since neither reads the
adjustment. Global route after its ten extra iterations::

    Metal2   4   Metal3  22   Metal4   6   Metal5  26   Total  58

against 237 in r30 on the same placement, the rest still at the west mouth
of ch2. It was stopped at 01:56Z in the repair after global route, to keep
the cores for r30's and r31's detailed routes, and its change was carried
into r33 together with r31's keep-out.
