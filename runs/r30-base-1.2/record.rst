r30: release 1.2's base with the flow's settings, stopped in detailed route
===========================================================================

``make signoff`` at ecb1b89 in the main checkout, with release 1.2's RTL
(the mask and the three repairs) and the flow's settings unchanged from
release 1.0. It started at 00:51:54Z and was stopped at 02:16Z in the route
stage's detailed route, beside r31 (a keep-out on the spine's side of every
channel mouth), which converged faster.

Synthesis gave 42,260 cells (34,401 without buffers). The clock tree stage
ended at -0.003 ns setup (slow) and +0.050 ns hold (fast) after its repair.
Global route left 237 overflows, 77% more than r29 on release 1.1's RTL,
all at the west mouth of ch2 (x 700 to 830 um, y 800 to 1,050 um)::

    Metal2  19   Metal3  88   Metal4  30   Metal5  100   Total  237

The nets in the overflowing regions were repair and hold buffers' nets,
bank 0's ``bank_rdata`` (299 mentions) and write data (243), channel-split
nets and lane walker nets. A count of cells on the clock-tree database
showed 44 buffers and inverters inside the channel's last 30 um, where the
soft keep-out admits repair buffers, and 209 in the first 30 um of the
spine in front of the mouth. After the repair at global route setup was
+0.030 ns (slow) and hold +0.040 ns (fast).

Detailed route, violations after each iteration::

    17411 9445 8856 682 423 373 370 370 366 366

It stalled at about 370 from iteration 5, at about 6 minutes an iteration,
and was stopped.
