Interface
=========

The multicast replication engine (``mre``) takes 48-bit multicast descriptors
from the queue manager, looks up the group, splits the stack's modules between
the two ring directions, walks this module's port list and returns one 40-bit
copy record per copy on ``LANES`` credit-based enqueue lanes. This page is the
behaviour seen at the ports and registers, and the testbench is written from
it. ``LANES`` is 5.

This is the specification of release 1.2.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - side
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - W
     - core clock, 115 MHz (120 MHz grade)
   * - ``cfg_clk``
     - in
     - 1
     -
     - W
     - register port clock, 50 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     -
     - W
     - core domain reset, active low, asserted asynchronously
   * - ``cfg_rst_n``
     - in
     - 1
     -
     - W
     - register port reset, active low, asserted asynchronously
   * - ``qm_desc_valid``
     - in
     - 1
     - core_clk
     - S
     - descriptor valid
   * - ``qm_desc_ready``
     - out
     - 1
     - core_clk
     - S
     - descriptor ready, driven from a register
   * - ``qm_desc_data``
     - in
     - 48
     - core_clk
     - S
     - descriptor
   * - ``qm_enq_valid``
     - out
     - LANES
     - core_clk
     - S
     - copy record valid, one bit per lane
   * - ``qm_enq_data``
     - out
     - 40 x LANES
     - core_clk
     - S
     - copy records, lane ``l`` on bits ``40*l+39`` to ``40*l``
   * - ``qm_enq_credit``
     - in
     - LANES
     - core_clk
     - S
     - one credit returned per lane and cycle while high
   * - ``reg_req``
     - in
     - 1
     - cfg_clk
     - N
     - register request
   * - ``reg_write``
     - in
     - 1
     - cfg_clk
     - N
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 10
     - cfg_clk
     - N
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - cfg_clk
     - N
     - write data
   * - ``reg_ack``
     - out
     - 1
     - cfg_clk
     - N
     - register acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - cfg_clk
     - N
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - W
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - W
     - test mode: bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     -
     - W
     - scan chain inputs, chains 0 to 6 on ``core_clk``, chain 7 on ``cfg_clk``
   * - ``scan_out``
     - out
     - 8
     -
     - W
     - scan chain outputs

Every ``qm_`` input is captured in a register next to its pin, and every
``qm_`` output is driven by one. No path runs from a ``qm_`` input to a
``qm_`` output within a cycle. In functional mode ``scan_en`` and
``test_mode`` are 0, and the scan outputs carry no function.

Descriptor
----------

A descriptor is transferred at a rising edge of ``core_clk`` where both
``qm_desc_valid`` and ``qm_desc_ready`` are high. That edge is the acceptance
edge, E0, from which latencies are counted.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 47:27
     - handle
   * - 26:17
     - group ID
   * - 16:14
     - source module
   * - 13:8
     - source port
   * - 7:0
     - carried module bitmap

The source module is the module at which the frame entered the stack. For
front-port traffic the queue manager sets it to this module's ID
(``MODULE.id``), and a stack descriptor keeps the value set at its origin.
The source port is the port at which the frame arrived at this module, so
for a stack descriptor it is a stack port, which also tells the side it came
from.

A descriptor whose source port equals the east stack port number
(``STACK_PORTS.east``) arrived from the east neighbour. One whose source port
equals the west stack port number, and not the east one, arrived from the west
neighbour. Both are stack descriptors. Every other descriptor is a front-port
descriptor, whose carried bitmap is ignored. A frame that has gone round the
ring back to its origin module arrives with source module ``MODULE.id`` and a
stack source port, and the loop guard drops it.

``qm_desc_ready`` is low while the core domain is in reset, while
``CTRL.enable`` is 0, and while the descriptor queue cannot take another
descriptor. It is high at all other times. The queue holds 256 descriptors,
the one in the input register included. It cannot take another while it
holds 256, nor while it holds 255 in a cycle that follows one in which
``qm_desc_ready`` was high and no descriptor was accepted, because
``qm_desc_ready`` is registered. Up to 261 accepted descriptors can wait for
a lane: 256 in the input register and the queue, and five between the queue
and the lanes. Clearing ``CTRL.enable`` stops acceptance one cycle after the
write, and descriptors already accepted are still replicated.

Copy record
-----------

A record is presented on lane ``l`` for exactly one cycle, with
``qm_enq_valid[l]`` high. The queue manager takes every record presented.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 39:19
     - handle of the descriptor
   * - 18:13
     - port
   * - 12:1
     - info
   * - 0
     - last

There are three kinds of record.

.. list-table::
   :header-rows: 1

   * - kind
     - port
     - info
   * - local copy
     - a port of the entry's bitmap (0 to 51)
     - the entry's encapsulation ID
   * - stack copy
     - ``STACK_PORTS.east`` or ``STACK_PORTS.west``
     - the onward module bitmap in bits 7:0, bits 11:8 zero
   * - release
     - 63
     - 0

Every accepted descriptor ends with exactly one record that has ``last`` set,
and no record of that descriptor follows it. A release record is sent when the
walk ends with no copy left to flag: no copy at all, a final entry emptied by
source-port suppression or by the port mask, or an error after some copies. A release record
always has ``last`` set.

All records of one descriptor leave on one lane. Its stack copies come first
(east before west), then its local copies in list order, and within an entry
in increasing port order. Records of different descriptors may interleave on a
lane, and the lane that a descriptor takes is free.

Flow order
----------

Descriptors with the same group ID, source module and source port form a
flow. A descriptor is not started (handed to a walker lane) until every
earlier accepted descriptor of its flow has presented its last record, so the
records of one flow reach every port in acceptance order, whichever lanes
they take. Descriptors are started in acceptance order, so one that waits for
its flow also holds every descriptor accepted after it. Descriptors of
different flows are not ordered against each other.

Credits
-------

Each lane has a credit counter, loaded with ``CREDITS`` (16) by a core reset.
A record costs one credit, and each cycle in which ``qm_enq_credit[l]`` is
high returns one. A lane never has more than ``CREDITS`` records outstanding,
so a record is never presented without a credit. The queue manager must not
return more credits than it has taken records. A credit and a record in one
cycle leave the count unchanged. A credit takes effect at most two edges after
it is sampled. A record that waits only for that credit is presented from the
second edge after the edge that samples it.

Replication
-----------

Let ``me`` be ``MODULE.id``, ``T`` the group entry's module bitmap, ``C`` the
carried bitmap and ``s`` the source module. ``EAST[s]`` and ``WEST[s]`` are
the direction masks of source module ``s``.

.. list-table::
   :header-rows: 1

   * - descriptor
     - east copy bitmap
     - west copy bitmap
     - local walk
   * - front-port
     - ``T & ~bit(me) & EAST[s]``
     - ``T & ~bit(me) & WEST[s]``
     - ``T[me]``
   * - stack, from the east
     - none
     - ``C & ~bit(me) & WEST[s]``
     - ``C[me] & T[me]``
   * - stack, from the west
     - ``C & ~bit(me) & EAST[s]``
     - none
     - ``C[me] & T[me]``

A stack copy is made only where its bitmap is not zero. A local walk starts at
``head[me]`` of the group entry.

- A stack descriptor with ``C[me]`` set and ``T[me]`` clear makes its onward
  copy alone and counts a table mismatch, because the stack's tables are not
  updated at one instant.
- A stack descriptor whose source module equals ``me`` is dropped by the loop
  guard: it sends a release record only and counts a loop error.
- A group entry with a parity error sends a release record only and counts a
  group parity error. The loop guard is checked first, so a looped stack
  descriptor counts a loop error alone.

The walk reads the entry at the pointer, sends one local copy for each set bit
of its port bitmap, and follows the next pointer until an entry with the end
flag. For a front-port descriptor the bit of its source port is cleared in
every entry (source-port suppression). For every descriptor, front-port or
stack, the bits set in ``PORT_DISABLE0`` and ``PORT_DISABLE1`` are cleared in
every entry as well (the port mask), so no local copy goes to a disabled port.
Parity is checked on the entry as stored. An entry that the port mask empties
is treated exactly as one that suppression empties. The final local copy of
the end entry has ``last`` set, unless a release record follows.

Stack copies are not masked. The port mask applies only to local copies.

- An entry with a parity error in either half sends no copy, ends the walk
  with a release record and counts a list parity error.
- A walk reads at most 2,048 entries. If the 2,048th entry has no end flag,
  its copies are sent and the walk ends with a release record, and a walk
  limit error is counted. This ends a cyclic list.
- A descriptor with neither a walk nor a stack copy sends a release record.
- Where no walk follows, the final stack copy has ``last`` set.

Latency and throughput
----------------------

Without contention (the queue empty, a free context, no bank conflict, credit
available, no other record waiting on the lane, no earlier descriptor of the
same flow without its last record and no table command), a descriptor's first record is
presented from edge E8, counting the acceptance edge as E0. That holds for a
first local copy. The credit is that of the lane that the descriptor takes,
which may be a lane without credit while another lane is idle. Every entry
ahead of the first copy that source-port suppression or the port mask empties
adds four cycles, so the first record is presented from edge E8 + 4k, where k
is the number of such entries. An entry stored with no port counts as an
emptied one. A head entry holding only the source port or only disabled ports
gives E12, and a list whose first two entries hold only disabled ports gives
E16. The bound for the first record is 13 edges, with these conditions and at
most one emptied entry ahead of the first copy.

Without contention, the first copies of two successive entries of one walk
leave at most 5 cycles apart when the first of them holds at most four copies.
A lane requests an entry's successor 4 cycles after it requests the entry.

With twelve descriptors waiting, spread over many flows (groups and source
ports) so that the flow order seldom holds one, local lists of two to six
entries (at least three on average) whose entries average two copies,
credits returned within six cycles and no table writes, each lane presents
about one record a cycle. The testbench's workload prints this rate over its
steady-state window as ``FIGURE copies_per_cycle``, the mean number of
records presented per cycle over all lanes, which must be at least 4.0 with
``LANES`` = 5. No figure is stated for ``LANES`` of 3 or 4.

Register port
-------------

The register port is a four-phase handshake on ``cfg_clk``. ``reg_req`` rises
with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and they stay stable
until ``reg_ack`` rises. ``reg_ack`` rises with ``reg_rdata`` valid, then
``reg_req`` falls, then ``reg_ack`` falls. A new request may start once
``reg_ack`` is low. The access itself is made in the core domain, so every
access takes some cycles of both clocks. ``reg_rdata`` is 0 after a write.

Registers are 32 bits wide at word addresses. Unlisted addresses read 0 and
ignore writes, and unlisted bits read 0 and are ignored on writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
   * - 0x000
     - ``CTRL``
     - RW
     - 0 ``enable``, 1 ``parity_inject``
     - 0
   * - 0x001
     - ``MODULE``
     - RW
     - 2:0 ``id``
     - 0
   * - 0x002
     - ``STACK_PORTS``
     - RW
     - 5:0 ``east``, 13:8 ``west``
     - 0x3F3F
   * - 0x003
     - ``STATUS``
     - RO
     - 0 ``drain``
     - 0
   * - 0x004 to 0x007
     - ``STAGE0`` to ``STAGE3``
     - RW
     - staging bits 31:0, 63:32, 95:64 and 127:96
     - 0
   * - 0x008
     - ``COMMAND``
     - WO
     - 10:0 ``index``, 16 ``table``, 17 ``read``
     - reads 0
   * - 0x010 to 0x017
     - ``MASK0`` to ``MASK7``
     - RW
     - 7:0 ``east``, 15:8 ``west`` of source module 0 to 7
     - 0
   * - 0x020
     - ``ERR_GROUP_PARITY``
     - RC
     - 15:0 count
     - 0
   * - 0x021
     - ``ERR_LIST_PARITY``
     - RC
     - 15:0 count
     - 0
   * - 0x022
     - ``ERR_LOOP``
     - RC
     - 15:0 count
     - 0
   * - 0x023
     - ``ERR_MISMATCH``
     - RC
     - 15:0 count
     - 0
   * - 0x024
     - ``ERR_WALK_LIMIT``
     - RC
     - 15:0 count
     - 0
   * - 0x030
     - ``PORT_DISABLE0``
     - RW
     - 31:0 disable of ports 31 to 0
     - 0
   * - 0x031
     - ``PORT_DISABLE1``
     - RW
     - 19:0 disable of ports 51 to 32
     - 0

The error counters saturate at 0xFFFF. RC means read-only, and any write
clears the counter. An event in the same cycle as the clearing write is
lost. An error is counted within 4 ``core_clk`` cycles after the record that
ends its descriptor, and may be counted before it.

Bit p of the port mask (bit p of ``PORT_DISABLE0`` for ports 0 to 31, bit
p - 32 of ``PORT_DISABLE1`` for ports 32 to 51) disables local copies to
port p. Software sets it when the link of port p goes down and clears it when
the link comes up, so that the queue manager is not sent copies that it would
drop. A write to either register takes effect for every entry whose list read
is requested after ``reg_ack`` rises for that write. An entry whose read was requested before may use the old mask
or the new one, and every copy of one entry uses the same one.

A write to ``COMMAND`` makes one table access, and its acknowledge comes after
the access is complete.

- ``table`` 0 is the group table, with ``index[9:0]`` the group ID. ``table``
  1 is the list, with ``index[10:0]`` the entry pointer.
- ``read`` 0 writes all 128 staging bits to the entry in one SRAM cycle, so a
  lookup or a walk sees the old entry or the new one, never a mix. The two
  parity bits (63 and 127) are computed by the engine, and are inverted when
  ``CTRL.parity_inject`` is 1. The staging registers keep what software
  wrote.
- ``read`` 1 copies the stored entry, parity bits included, into the staging
  registers.

Tables
------

Each half of an entry (bits 63:0 and 127:64) has even parity: bit 63 is the
exclusive OR of bits 62:0, and bit 127 that of bits 126:64. Reserved bits
are stored as written.

.. list-table:: Group entry
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - module bitmap
   * - 8+11m+10 to 8+11m, m = 0 to 4
     - head of module m's list segment
   * - 63
     - parity of bits 62:0
   * - 64+11(m-5)+10 to 64+11(m-5), m = 5 to 7
     - head of module m's list segment
   * - 126:97
     - reserved
   * - 127
     - parity of bits 126:64

A head is valid where its bit of the module bitmap is set.

.. list-table:: List entry
   :header-rows: 1

   * - bits
     - field
   * - 51:0
     - port bitmap, bit p for port p
   * - 62:52
     - next pointer
   * - 63
     - parity of bits 62:0
   * - 75:64
     - encapsulation ID
   * - 76
     - end flag
   * - 126:77
     - reserved
   * - 127
     - parity of bits 126:64

The list has 2,048 entries in four banks. An entry's bank is pointer bits 1:0,
and its row pointer bits 10:2. The tables' SRAMs are not cleared by a reset.
Software writes every group entry and list entry before a descriptor uses it,
and again after every core reset.

Updates and drain
-----------------

Software builds a new list in free entries and then rewrites the group entry,
so a walk sees the old list or the new one. ``STATUS.drain`` is set by a
group-table write. It clears once every descriptor looked up before that write
has sent its last record, and a ``STATUS`` read whose ``reg_req`` rises 8
``core_clk`` cycles or more after that last record returns 0. With no such
descriptor in flight, a ``STATUS`` read whose ``reg_req`` rises 8 ``core_clk``
cycles or more after the write's ``reg_ack`` returns 0. A further group-table
write while it is set extends the wait to descriptors looked up before the
later write. Old entries may be freed only once it reads 0. A credit stall can
hold a walk for any time, so no fixed wait is safe.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a group-table write and a lookup of the same group in one cycle
     - the write is made first and the lookup reads the new entry
   * - a list write and a walk's read of the same entry in one cycle
     - the order is free: the walk reads the old entry or the new one, never a mix
   * - two lanes on one bank in one cycle
     - one is granted, round-robin among the lanes and table writes, and the other asks again the next cycle
   * - a credit and a record on one lane in one cycle
     - the count is unchanged
   * - a register request while the core domain is in reset
     - made once the core reset has ended, then acknowledged
   * - a register request while the cfg domain is in reset
     - ignored; ``reg_ack`` stays low
   * - a counter event and a clearing write in one cycle
     - the counter is cleared and the event is lost
   * - two descriptors of one flow
     - the later one is started only after the earlier one's last record
   * - a write to ``PORT_DISABLE0`` or ``PORT_DISABLE1`` and a walk in progress
     - an entry requested after ``reg_ack`` rises uses the new mask, and one requested before uses the old mask or the new one, the same for all of its copies
   * - a write to ``MODULE``, ``STACK_PORTS`` or ``MASKn`` and descriptors in flight
     - each descriptor uses the old values or the new ones, never a mix, and one accepted after ``reg_ack`` rises uses the new ones
   * - a group-table read and lookups waiting for a lane
     - the read is made at once, and a lookup of the same row waiting at the group table is read again after it, so it may use an entry written after its first read

Resets
------

Each domain is reset asynchronously by its own reset and released through a
synchronizer on its own clock. In test mode the synchronizers are bypassed.

A core reset alone (``core_rst_n`` low) drops every accepted descriptor
without a last record, empties the queue, reloads the credit counters with
``CREDITS`` and returns every register of the core domain to its reset value,
``CTRL.enable`` included, so ``qm_desc_ready`` stays low until software enables
the engine again. ``qm_desc_ready`` and ``qm_enq_valid`` are low from the
assertion of ``core_rst_n``. After a core reset the contents of both tables are
undefined, and software must rewrite every group and list entry that it will
use before it sets ``CTRL.enable``. A core reset also clears ``PORT_DISABLE0``
and ``PORT_DISABLE1`` while links may still be down, so software writes both
from the current link state, with the tables, before it sets ``CTRL.enable``
again. A cfg reset alone leaves them unchanged. The registers that drive the table
macros are reset asynchronously, so a reset during a lookup, a walk or a
table command can move an address, MEN or WEN inside the macro's setup or
hold window and disturb a stored entry. The queue manager's
side of the ``qm_`` interface (its handles and enqueue buffers) must be reset
by the same ``core_rst_n``. A core reset reaches the register port within
20 ns of the assertion of ``core_rst_n``. A register request whose
``reg_ack`` has not risen by then is made after the reset has ended and
acknowledged then, and ``reg_ack`` stays low until that acknowledge. It may
have been made before the reset as well, and one already acknowledged whose
handshake has not ended may be made again, so a write may be made twice. A read
returns what the core domain read when it last made the request before
``reg_ack`` rose, so a read made again after a core reset returns the
register's value after that reset (its reset value if it has not been written
since).

A cfg reset alone (``cfg_rst_n`` low) drops ``reg_ack`` and ends an open
request from the cfg side. A request that the core domain has already seen is
completed there but not acknowledged. The register port takes a new request only once the core
domain's acknowledge has returned to low. The address and data held for the core domain
have no reset and are loaded only while no request is open, so a cfg reset
never changes them while the core samples them.

Each synchronizer ends its domain's reset at the second rising edge of the
domain's clock after the reset input rises. Edges are counted from that rise,
and the first rising edge after it is edge 1, so the domain's registers first
load at edge 3. The counts below are exact while neither the reset input nor
a crossing changes within the setup and hold window of the capturing edge.
One that does can add one edge at that synchronizer.

.. list-table::
   :header-rows: 1

   * - reset
     - event
     - edge
   * - core
     - a register request whose ``reg_ack`` had not risen when the reset was
       asserted, or that started during the reset, is made in the core domain
     - ``core_clk`` edge 5
   * - core
     - ``qm_desc_ready`` rises, where that request was a write that sets
       ``CTRL.enable``
     - ``core_clk`` edge 6, so a descriptor offered from the first cycle is
       accepted at edge 7
   * - cfg
     - the register port takes its first request, where ``reg_req`` is high
       at that edge and the core domain's acknowledge is low
     - ``cfg_clk`` edge 5

A request that the register port takes at a ``cfg_clk`` edge is made in the
core domain at the third ``core_clk`` edge after it, and ``reg_ack`` rises at
the third ``cfg_clk`` edge after the ``core_clk`` edge that made it. A
``COMMAND`` write is an exception, because its acknowledge waits for the
table access. The core domain acknowledges it at most 8 ``core_clk`` edges
after the edge that makes it, and a group-table write at edge 2 and a
group-table read at edge 3, whatever the lookups and lanes are doing. A list
access waits at its bank behind at most one request of each lane. A write that sets ``CTRL.enable``
raises ``qm_desc_ready`` one ``core_clk`` edge after it is made, when the queue
has room.
