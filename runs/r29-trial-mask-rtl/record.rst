r29: release 1.1's RTL through the base flow, stopped at global route
=====================================================================

Release 1.2 is laid out from one RTL that holds the port mask, so the first
trial took the tree of a421822 (release 1.0's RTL with release 1.1's patch
applied, before the repairs) through the base's flow with its settings
unchanged, in a copy of the tree with a build folder of its own. It was
stopped in the route stage's repair after global route, once the repaired
RTL was ready, to free its cores for the release 1.2 runs. The picture is
the clock-tree database.

Synthesis gave 41,754 cells (33,866 without buffers), as release 1.1's
patched tree. Placement met setup at 8.70 ns on its estimates (``RSZ-0098
No setup violations found``). The clock tree stage::

    after the tree, before repair
    corner  setup_wns  setup_tns   hold_wns   hold_tns
    slow       -0.399     -9.093     -0.691    -26.308
    fast        4.604      0.000     -0.534    -46.397
    after repair
    slow       -0.026     -0.026      0.128      0.000
    fast        4.499      0.000      0.050      0.000
    core_clk      6547 slow      2.149    2.433    2.933    0.784

Global route left 38 overflows after its ten extra iterations, all at the
west mouth of ch2 (bank 0), x from 777 to 800 um and y from 835 to 993 um,
where the channel's buses enter the spine::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          533846        171150           32.06%             0 /  2 /  2
    Metal3          707771        256688           36.27%             7 /  1 / 20
    Metal4          719991         99420           13.81%             1 /  1 /  2
    Metal5          969979        147944           15.25%             5 /  0 / 14
    Total          2931587        675202           23.03%            13 /  4 / 38

The nets in the overflowing regions are bank 0's captured read data and
write data, the channel-split nets, and nets of lane 0's walker
(``expander``, ``in_entry`` and the entry buffers), whose cells sit against
the mouth. Release 1.0's base (r19) routed globally with no overflow; the
mask adds its logic to every walker. Setup on the global routes before the
stage's repair was -0.597 ns (TNS -47.9 ns) and hold -0.212 ns at the slow
corner, against -0.400 ns in r14's route stage, which its repair took to
-0.075 ns.

What followed: the release 1.2 base runs in two variants side by side, the
flow's settings unchanged (r30) and a 20 um keep-out on the spine's side of
every channel mouth, so that the buses turn into the spine before they meet
the lanes' cells (r31), to be judged at global route.
