Integration notes
=================

These notes are for the chip's integration and for the queue manager's owner.
The block is ``mre``, one flat hard macro with its supply on TopMetal1.

Queue manager interface
-----------------------

The ``qm_`` ports abut the queue manager on the block's south edge. Every
``qm_`` port has its register next to its pin, and the block takes 3.3 ns of
each cycle for the wire and logic outside it, in both directions, counted from
the mean clock arrival at the block's registers.

- Pin order, west to east: ``qm_desc_valid``, ``qm_desc_ready``,
  ``qm_desc_data[0]`` to ``[47]``, then the enqueue lanes bit-interleaved
  (``qm_enq_data`` bit 0 of lanes 0 to 4, then bit 1 of lanes 0 to 4, up to
  bit 39), then ``qm_enq_valid[0]`` to ``[4]`` and ``qm_enq_credit[0]`` to
  ``[4]``. Pins are on Metal4 at a 3.84 um pitch, centred on the spine.
- The queue manager's side of the interface (its handles and enqueue buffers)
  must be reset by the same ``core_rst_n`` as the block. A core reset of the
  block drops every accepted descriptor without a last record and reloads the
  block's credit counters, so a queue manager that kept its state would wait
  forever for last records and later overrun the credits.
- Each lane starts with 16 credits after a core reset. The queue manager
  returns one credit for each record it has taken, and never more.

SRAM placement
--------------

The 14 SRAM macros are placed by the flow's floorplan script, which finds them
by name. The west and east columns each hold six ``RM_IHPSG13_1P_512x64``
macros in pairs, and the two queue macros sit in the north of the spine. The
columns block Metal1 to Metal4 and Metal5 runs east-west over them, so no chip
signal may cross the block north to south over a column.

Power
-----

The block's supply pins are its TopMetal1 straps (3 um wide, one of each net every 100.8 um,
north to south), which carry both VDD and VSS. The chip's TopMetal2
straps must cross every TopMetal1 strap of each net at a pitch of 200 um or
less. The specification allows 3% static IR drop per rail, and the block has
one level, so the whole 3% is the block's own, measured from those crossings.
The chip's drop up to the block's TopMetal1 pins is the chip's budget and adds
to it.

Clocks and resets
-----------------

``core_clk`` enters on the west edge at the height of the middle channel and
``cfg_clk`` near the north-west corner. The two clocks are asynchronous. Both
resets are asserted asynchronously and released through a synchronizer in
their own domain. ``test_mode`` bypasses the synchronizers, so the tester
controls the resets in scan modes.
