Multicast replication engine: design plan
=========================================

The multicast replication engine (``mre``) of the stackable switch chip takes
48-bit multicast descriptors from the queue manager, looks the group up in a
stack-wide table of 1,024 groups, splits the stack's modules between the two
ring directions and walks this module's port list, returning one 40-bit copy
record per copy on credit-based enqueue lanes. The chip has 48 1GbE ports and
four 10GbE ports, two of which join up to eight chips in a ring.

It is one flat block in IHP SG13G2 with 14 SRAM macros. ``core_clk`` runs at
115 MHz (8.70 ns), and a 120 MHz (8.33 ns) revision is made by timing ECO on
the routed 115 MHz database. The register port runs on ``cfg_clk`` (50 MHz,
asynchronous). What is seen at the ports and registers is in the interface
page, and the review's findings are in the design review page.

Names
-----

.. list-table::
   :header-rows: 1

   * - what
     - name
   * - level
     - ``mre``, the only one, built flat
   * - clocks
     - ``core_clk``, ``cfg_clk``
   * - modes
     - ``func`` (``scan_en`` 0, ``test_mode`` 0), ``shift`` (``scan_en`` 1, ``test_mode`` 1, both clocks 25 MHz), ``capture`` (``scan_en`` 0, ``test_mode`` 1, both clocks 25 MHz)
   * - resets
     - ``core_rst_n``, ``cfg_rst_n``
   * - sizing parameter
     - ``LANES`` = 5 (3 to 5 accepted), four list contexts per lane

Pipeline
--------

Edges count from acceptance (E0), without contention.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - unit
   * - E0
     - descriptor in the input register
     - ``mre_desc_queue``
   * - E1
     - group table address latched, queue bypassed
     - ``mre_group_lookup``
   * - E2
     - group data captured at the macro
     - ``mre_group_lookup``
   * - E3
     - prune and dispatch into a lane context
     - ``mre_prune``, ``mre_dispatch``
   * - E4
     - bank allocated, address latched by the list macro
     - ``mre_walker``, ``mre_bank_alloc``
   * - E5
     - list data captured at the macro
     - ``mre_list_bank``
   * - E6
     - return crossbar into the lane
     - ``mre_return_xbar``
   * - E7
     - parity, next pointer, entry into the expander
     - ``mre_walker``
   * - E8
     - first copy record in the output register, on the port
     - ``mre_enq_lane``

A descriptor that finds the queue non-empty is written at E1 and read three
edges later at the earliest. The successor of an entry requested at E4 is
requested at E8, from the next pointer registered at E7.

No repeater register is fitted on the bank returns. If placement ever needs
one, it goes on all four returns, and the lane then requests the successor
straight from its crossbar register, in parallel with the parity check, and
discards that read on a parity error. The request then stays 4 cycles after
the entry's, and the bounds become E9, E13 and 5. Taking the successor from
the next pointer registered after the parity check would add a cycle to
every successor, and a head entry emptied by suppression would give E14.

Throughput: four contexts at one entry per four cycles supply one entry a
cycle to a lane, and an entry of two copies needs half of that. The queue and
the group table pass one descriptor a cycle, so four copies a cycle also needs
at least four local copies per descriptor.

Flow order
~~~~~~~~~~

Descriptors with the same group ID, source module and source port form a
flow, and the dispatch starts one only when no earlier descriptor of its flow
is still in a lane. Every context keeps its descriptor's flow tag (19 bits)
and stays busy until the descriptor's last record is in the output register,
so a context whose final entry is in the expander is not reloaded before
that entry's last copy has left.

The comparison is split to keep the hold shallow at E3:

- While a descriptor is in the read stage (E1 to E2), its tag is compared
  with every busy context's tag, and the result is registered at E2 as a
  match vector with one bit per context of every lane (20 bits).
- A context that is free at an edge can only be loaded with the item
  dispatched at that edge, so its bit takes the comparison of that item's
  tag with the waiting descriptor's instead, at every edge at which the
  descriptor waits. The capture stage and the skid each keep a vector. The
  skid's is formed the same way when an item moves into it. The capture
  stage's is formed again at each hand-off from the skid while its item
  stays, as it does for a cycle after a group-table write, in the cycle
  that shows a group-table read's data, and while a read has displaced
  its entry.
- At E3 the descriptor is held while its vector has a bit set for a context
  that is still busy. The hold is an AND-OR of registers (about six gates
  from the busy flops to the hand-off), and the stages behind it stall as
  they do when no context is free.

Descriptors start in acceptance order, so a held descriptor also holds the
ones behind it. The throughput workload spreads its descriptors over many
groups and source ports to keep holds rare.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``mre_desc_queue``
     - input register, 256-deep queue in two 2P macros, registered ready; an empty queue passes the input register straight to the lookup
   * - ``mre_group_lookup``
     - group table (four 1P 512x64, rows by group bit 9), parity check, table commands, drain status; a command read passes through its row's capture register, and a lookup of that row that it displaces is read again
   * - ``mre_prune``
     - direction split, loop guard, mismatch, local walk decision
   * - ``mre_dispatch``
     - work item to a lane with a free context, round-robin, in acceptance order; holds a descriptor while a context holds an unfinished descriptor of its flow
   * - ``mre_walker``
     - four contexts, one list request a cycle, entry buffer, expander at one copy a cycle, suppression, last flag, release record
   * - ``mre_bank_alloc``
     - per bank, round-robin among lanes and table commands; allocation and address drive share one cycle
   * - ``mre_list_bank``
     - 512 x 128 bits in two 1P 512x64; read data captured at the macro
   * - ``mre_return_xbar``
     - bank capture registers to lanes by the grant's lane tag, one fixed latency for all banks
   * - ``mre_enq_lane``
     - credit counter, output register on the port
   * - ``mre_reg_port``
     - cfg domain side of the register handshake; its acknowledge synchronizer is cleared by the reset of either domain
   * - ``mre_reg_core``
     - core domain registers, staging, commands, error counters
   * - wrappers
     - ``mre_sram_1p_512x64``, ``mre_sram_2p_256x32``, ``mre_sram_2p_256x16``, ``mre_clock_gate``, ``mre_sync``, ``mre_reset_sync``

Unit interfaces
---------------

All signals below are on ``core_clk`` unless named otherwise. A pulse is high
for one cycle.

Configuration from ``mre_reg_core``, held in registers:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``cfg_enable``
     - 1
     - ``CTRL.enable``
   * - ``cfg_module_id``
     - 3
     - ``MODULE.id``
   * - ``cfg_east_port``, ``cfg_west_port``
     - 6 each
     - ``STACK_PORTS``
   * - ``cfg_east_mask``, ``cfg_west_mask``
     - 64 each
     - source module ``s`` at bits ``8s+7`` to ``8s``

Table commands from ``mre_reg_core``. ``tbl_req`` is held from the command
until the cycle after ``tbl_done``, and the other signals are stable while it
is high. Parity bits 63 and 127 of ``tbl_wdata`` are already computed,
inverted when ``CTRL.parity_inject`` is set.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - dir
     - meaning
   * - ``tbl_req``
     - 1
     - to lookup and bank allocator
     - command pending
   * - ``tbl_list``
     - 1
     - to lookup and bank allocator
     - 0 group table, 1 list
   * - ``tbl_read``
     - 1
     - to lookup and bank allocator
     - 1 read, 0 write
   * - ``tbl_index``
     - 11
     - to lookup and bank allocator
     - group ID or entry pointer
   * - ``tbl_wdata``
     - 128
     - to lookup and bank allocator
     - entry to write
   * - ``tbl_done``
     - 1
     - to register core
     - pulse: the access is complete
   * - ``tbl_rdata``
     - 128
     - to register core
     - entry read, valid with ``tbl_done``

Events and status into ``mre_reg_core``:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``ev_group_parity``, ``ev_loop``, ``ev_mismatch``
     - 1 each
     - pulse from the prune stage, at most one of each a cycle
   * - ``ev_list_parity``, ``ev_walk_limit``
     - LANES each
     - pulse per lane, several lanes in one cycle
   * - ``drain``
     - 1
     - ``STATUS.drain``

Work item from ``mre_dispatch`` to walker ``l``. ``lane_free[l]`` comes from
registers of the walker and is high while the lane has a free context.
``wi_valid[l]`` loads that context at the next edge (E3), and only one lane
is loaded a cycle.

.. list-table::
   :header-rows: 1

   * - field
     - width
     - meaning
   * - ``handle``
     - 21
     - descriptor handle
   * - ``group``, ``src_module``
     - 10, 3
     - group ID and source module, for the flow tag
   * - ``suppress``
     - 1
     - front-port descriptor: clear the source port's bit
   * - ``src_port``
     - 6
     - source port
   * - ``walk``
     - 1
     - walk the local list
   * - ``head``
     - 11
     - first entry pointer
   * - ``stack0_valid``, ``stack0_port``, ``stack0_bitmap``
     - 1, 6, 8
     - first stack copy (east when both)
   * - ``stack1_valid``, ``stack1_port``, ``stack1_bitmap``
     - 1, 6, 8
     - second stack copy (west)
A work item with neither a walk nor a stack copy sends a release record. Its
mark ``wi_marked`` (looked up before the last group-table write) travels
beside it, outside the clock-gated skid item. Every group-table write
(``group_write``) marks each read stage, capture stage, skid and busy context
that holds a descriptor, and a context's mark clears at the edge that frees
it. The walker reports ``lane_marked[l]``, high while a context of lane ``l``
is marked, and ``STATUS.drain`` is high from the write while any mark is set.
A context is busy until its last record is in the lane's output register. For the flow order it also reports
``ctx_busy[l]`` (one bit per context) and ``ctx_flow[l]`` (the 19-bit flow
tag of each context), and the group lookup gives the dispatch the read
stage's flow tag (``next_flow``) and the capture stage's load
(``look_load``).

List requests from walker ``l`` to ``mre_bank_alloc``: ``req_valid[l]``,
``req_ptr[l]`` (11 bits), and ``req_grant[l]`` back in the same cycle. A
granted request's address is latched by the macro at the next edge (E4). The
read returns to the lane at E6 as ``ret_valid[l]`` with ``ret_data[l]`` (128
bits), through the bank's capture register (E5) and the crossbar.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - wrapper
     - ports
   * - ``mre_sram_1p_512x64``
     - ``clk``, ``scan_en``, ``men``, ``wen``, ``ren``, ``addr[8:0]``, ``din[63:0]``, ``dout[63:0]``
   * - ``mre_sram_2p_256x32``
     - ``clk``, ``scan_en``, ``wr_en``, ``wr_addr[7:0]``, ``wr_data[31:0]``, ``rd_en``, ``rd_addr[7:0]``, ``rd_data[31:0]``
   * - ``mre_sram_2p_256x16``
     - as the 256x32, with 16-bit data
   * - ``mre_clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
   * - ``mre_sync``
     - ``clk``, ``rst_n``, ``d``, ``q``
   * - ``mre_reset_sync``
     - ``clk``, ``rst_n``, ``test_mode``, ``rst_n_sync``

The SRAM wrappers tie the byte masks high, the BIST inputs low and ``A_DLY``
and ``B_DLY`` high, and hold MEN low while ``scan_en`` is high. The read data
is the macro's ``DOUT``, which holds its value until the next read, and is
captured by the user in a register next to the macro. The 2P macros write on
port A and read on port B. The clock gate is ``sg13g2_slgcp_1`` with
``test_enable`` on its SCE pin. Clock gates sit on each walker context's
registers, the entry buffers, the four staging words, the group table's
two capture registers, the queue's output register and the dispatch skid
buffer. The capture registers are gated rather than given a hold
multiplexer, to keep the read path free of logic.

Walker lanes
------------

Each lane keeps one request register, loaded with a new work item's head at
E3 or a successor's next pointer at E7, and picks among its contexts round
robin. A request that loses bank arbitration is not held: its context goes
back among the candidates and the lane asks again the next cycle, possibly
for another context. Each context owns one entry buffer and has at most one
request in flight, and it may request only while its buffer is empty or being
emptied, so a returning entry always has room. The expander serves waiting
buffers round robin and takes a returning entry straight from the E7 register
when none waits. Every entry is stored with its next port already encoded, so
the output register loads without a priority encoder in front of it.

Stack copies and release records from the contexts go ahead of the expander,
so a descriptor's stack copies always leave before its local copies. A
context stays busy until its descriptor's last record is in the output
register, also while its final entry is in the expander, so the context's
handle, mark and flow tag serve the expander and the drain status
until then. This costs about 0.09 copies per cycle in the workload against
freeing the context as its final entry enters the expander, and saves a
second flow tag with its comparators in every lane.

We set ``LANES`` to 5. At four lanes the workload measured 3.945 copies per
cycle: about 28% of list requests lose bank arbitration, and new head
entries leave a context waiting, so about 1% of lane cycles stay idle, and
four lanes can never exceed 4.0. At five lanes the workload measured 4.870,
for 32,629 cells without buffers against 27,990 at four. With the flow order
it measures 4.467 over 1,296 flows (72 groups, 18 source ports), for 33,828
cells without buffers. Most of the loss is the hold itself, because a held
descriptor also holds the ones behind it.

Floorplan
---------

The outline is a rectangle of 1.6:1 at 50% starting utilization, counted as
(standard cells + macros) / core area when the floorplan is made. The core's
width and height came from the synthesized area until RTL freeze and are now
fixed in the flow's settings (see RTL freeze below).

- Each column stacks six 512x64 macros (784.48 x 191.34 um) as pairs whose
  pinless edges face each other across a 7.56 um gap, which a hard blockage
  fills. Every pin edge faces one of three channels of 140 um: ch1 (group
  table), ch2 (banks 0 and 2) and ch3 (banks 1 and 3). Each channel carries
  about 290 nets east-west to the spine (a bank's 128 captured read bits,
  its 128 write-data bits, addresses and controls). At 90 um they spilled
  over the macros in global routing, and at 110 um they still overflowed at
  the mouths of ch2, beside the densest part of the spine. The macro under a
  channel is mirrored (MX, pins up) and the one over it upright (R0, pins
  down). The column is about 1.58 mm tall and is centred, so rows run along
  the core's north and south edges.
- The spine between the columns is about 1.22 mm wide and runs to the south
  edge. The two queue macros sit in its north part, pin edges facing across a
  40 um channel.
- Rows are cut 7.56 um around every macro, and soft blockages keep the last
  30 um of each channel mouth for the wires that leave it.
- Every SRAM read is captured by a register in the first rows in front of its
  DOUT pin, and every ``qm_`` port has its register in the first five rows
  under its pin. The flow holds these flops there through global placement.
  The cfg reset synchronizer is moved after global placement to the centre of
  the other ``cfg_clk`` sinks, because its reset pin alone would keep it at
  the west edge, on a clock leaf 850 um from the register port.
- Pins: ``qm_`` on the south edge, centred on the spine, in the queue
  manager's order (valid, ready, descriptor bits 0 to 47, then the enqueue
  lanes bit-interleaved, bit 0 of every lane first, then the lanes' valid
  and credit bits) at a 3.84 um pitch on Metal4; ``reg_`` on the north edge;
  clocks, resets and scan on the west edge at the height of the channel that
  carries them (``core_clk`` at ch2, ``cfg_clk`` above the west column).
- Signals route on Metal2 to Metal5. Metal1 carries the rails, Metal5 the
  east-west straps and TopMetal1 the north-south straps that are the block's
  supply pins. TopMetal2 belongs to the chip.
- Metal2 to Metal4 are blocked over the macros, so a net can pass from one
  gap of a column to another only through the spine. The flow splits every
  net with pins in two gaps of one column (the write data that banks 0 and 1
  share, for one) with a buffer at the mouth of each gap that the driver is
  not in, and moves a cell that drives nothing in its own gap to the spine
  end of that gap. Clock nets are split once, after the tree, with a clock
  buffer. Without this, 85 write-data nets and five clock nets ran straight
  over two macros and global route overflowed by 4,616 (r08); with it and
  140 um channels the overflow after two iterations was 55 (r10).

Clocks, scan and power
----------------------

- ``core_clk`` enters on the west edge at ch2 and ``cfg_clk`` near the
  north-west corner. The trees keep IHP's fanout limit of 8. The SRAM clock
  pins are taken one or two buffer levels above the register tree's leaves,
  so they see the clock 0.15 to 0.3 ns early by design.
- Full scan: every flop is replaced by its scan twin before the power grid
  and stitched by location after global placement into eight chains, chains
  0 to 6 on ``core_clk`` (about 900 flops each at five lanes) and chain 7 on
  ``cfg_clk``. No chain ends on a synchronizer's first stage. ``test_mode``
  bypasses the reset synchronizers, the clock gates' test enable is
  ``scan_en``, and MEN is held low while ``scan_en`` is high.
- Grid: Metal1 followpins, Metal5 straps 2 um wide at a 105.84 um pitch
  over the middle of a row (laid over a rail of their own net they took a
  via array along their whole length and walled off Metal2 and Metal4),
  Metal5 straps 3 um wide at a 25.2 um pitch over the macros'
  Metal4 supply pins, and TopMetal1 straps 3 um wide, one of each net every 100.8 um.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - ``qm_`` inputs and outputs
     - 3.3 ns outside, so 5.15 ns inside at 8.70 ns and 4.78 ns at 8.33 ns
   * - ``reg_`` inputs and outputs
     - 9 ns outside of 20 ns
   * - scan and other ports, shift and capture
     - 25% of the 40 ns period outside; ``scan_en`` against both clocks, timed in capture, and bounded at 24 ns from its port in the flow's functional timing
   * - crossings and reset inputs
     - ``set_max_delay 8`` with ``set_false_path -hold``
   * - SRAM read into its capture register
     - 8.33 - 0.25 - 6.73 x 1.05 = 1.01 ns for wire, setup and OCV, plus the early SRAM clock
   * - bank allocation and address drive (E4)
     - one cycle less MEN setup (up to 0.97 ns) and the early SRAM clock

RTL freeze
----------

The RTL is frozen at the commit that declares this section. From here on an
RTL change needs a reason from a report, a review or a failing test, named in
its commit. The frozen design, as the flow's synthesis gives it:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``LANES``, ``CONTEXTS``, ``CREDITS``
     - 5, 4, 16
   * - standard cells
     - 41,601 (33,828 without buffers, 30,886 without buffers and ties)
   * - flip-flops
     - 6,578
   * - standard-cell area
     - 0.636 mm2 (0.562 mm2 without buffers)
   * - macros
     - 14, 1.955 mm2
   * - core
     - 2880.00 x 1803.06 um, 5.193 mm2, utilization 0.499 at the floorplan
   * - die
     - 2900.16 x 1825.74 um, 5.295 mm2

The core is the 50% rule's outline for these cells, rounded up to whole sites
and rows, and is written into the flow's settings as ``core_size``.

Release 1.2 changes the RTL by the port mask and the repairs of the register
port's reset, the group-table read and the drain status. It keeps the
outline, pins, macro places, power grid and flow of release 1.0, and the
flow's synthesis gives 41,718 standard cells (33,953 without buffers,
30,979 without buffers and ties), 6,629 flip-flops and 0.643 mm2 of
standard-cell area (0.566 mm2 without buffers; run r36).


Timing correlation
------------------

The flow's post-route timing is sign-off's. Both extract with the kit's
OpenRCX rules (``IHP_rcx_patterns.rules``, which the platform links) at
nominal RC and scale every capacitance by 1.12 for the slow corner and 0.88
for the fast one, keeping the resistance as extracted. Both read the
platform's cell Liberty, revision 0.1.3, which sign-off takes for the
``ihp-sg13g2`` kit because its configuration names no cell Liberty of its
own. Both also time the SRAMs alike. Sign-off reads the platform's 512x64
files and the flow the ``libs.ref`` ones, which differ only in the read
data's ``max_capacitance`` (written in farads in the platform's copy, which
sign-off mends to 0.064 pF), and both read the two-port files from
``libs.ref``.

The flow read the kit's own cell Liberty (revision 0.1.4, in ``libs.ref``)
until r13, and that was the whole of the 0.22 ns by which its setup read
worse than sign-off's (r12: -0.713 against -0.489 ns). On r13's routed
database the flow's session gives -0.650 ns with 0.1.4, and with 0.1.3 the
same worst setup slack and total as sign-off, -0.427 ns and -16.33 ns, to
the picosecond. The two SPEFs give the same slack in either session, and the
flow's free scan controls change no functional path's slack.

The two revisions differ in their input pin capacitance ranges, not in
their delays. We compared them cell by cell with a script at the slow
(1.08 V, 125 C) and fast (1.32 V, -40 C) corners, taking the ``cell_rise``,
``cell_fall``, ``rise_transition`` and ``fall_transition`` tables, the
setup, hold, recovery and removal tables, and every capacitance attribute of
every pin. Power tables, the other corners, footprints and ``sdf_cond``
strings were not compared.

- 74 of the 84 cells have equal tables. Among them are every cell type that
  the run records name on a worst path (``buf_1`` to ``buf_16``, ``inv_1``,
  ``nand2_2``, ``nand3_1``, ``nor2_1``, ``nor2_2``, ``xnor2_1``, ``a21o_1``,
  ``dlygate4sd3_1``), the clock gate ``slgcp_1``, and ``sdfrbpq_1``, the scan
  flop of all 6,578 registers.
- In the other ten (``a21oi_1``, ``a21oi_2``, ``a22oi_1``, ``o21ai_1``,
  ``nand4_1``, ``nor4_2``, ``dfrbpq_1``, ``dfrbpq_2``, ``sdfrbp_1``,
  ``sdfrbp_2``) table entries move by at most 0.5% or 15 ps, as often down
  as up, and nominal pin capacitances by at most 0.3 fF. Of these,
  ``a21oi_1``, ``a22oi_1``, ``o21ai_1`` and ``nand4_1`` lie on the release
  flow's worst paths.
- 0.1.3 gives each of the 412 input pin capacitance ranges as the nominal
  value at both ends, and 0.1.4 gives a real range. At the slow corner its
  upper end lies 11.6% above the nominal value on average (65% at most) and
  its lower end 10.0% below, and at the fast corner 13.4% above and 11.8%
  below. The rising capacitance of pin A of ``nor2_1``, for one, is 2.853 fF
  in 0.1.3 and ranges from 2.616 to 3.081 fF in 0.1.4.

OpenSTA, in the flow and in sign-off alike, takes the upper end of a range
for late paths and the lower end for early ones. With 0.1.4 every net of a
launch clock or data path drives a heavier load and every net of a capture
clock a lighter one, so setup loses on both sides of the check, and hold
paths get faster too. We rebuilt the base with the release flow, whose
route and eco stages gave r19's figures again (-0.082 and +0.064 ns), and
timed its databases (func mode, propagated clocks, OCV, the flow's
extraction after routing) with each revision and with two hybrid files,
made by swapping only the ranges between the revisions. Each hybrid read as
the revision whose ranges it carries, to 0.1 ps, so the ranges make the
whole difference and the ten cells' table changes none that shows.

.. list-table::
   :header-rows: 1

   * - database
     - setup WNS, slow, 0.1.3 / 0.1.4 (ns)
     - setup TNS, slow, 0.1.3 / 0.1.4 (ns)
     - hold WNS, fast, 0.1.3 / 0.1.4 (ns)
   * - tree stage, placement parasitics
     - +0.033 / -0.184
     - 0 / -0.89
     - +0.050 / +0.004
   * - route stage
     - -0.082 / -0.282
     - -0.08 / -2.02
     - -0.033 / -0.061
   * - eco stage, as signed off
     - +0.064 / -0.132
     - 0 / -0.29
     - +0.014 / -0.015

On the route stage's five worst paths the nets' loads rose by 4.8% to 6.3%
and the cell delays by 2.1% to 3.3%, the launch clock came up to 0.04 ns
later and the capture clock about 0.02 ns earlier. Two of them run from a
walker's ``high_half`` to its ``expander``, as r13's worst path did, and
lost 0.26 ns with 3.2% more cell delay. The "about 3% longer" cell delays
that r13 saw were this added load.

Synthesis still maps with the kit's Liberty, so the frozen netlist is
unchanged. Mapped with the platform's in a trial, the same RTL gave 41,599
cells instead of 41,601, some of them of other drive strengths.

Repair before detailed routing uses global-route parasitics, which read
slews on the channels' long nets short of the extracted ones (a bank's
``A_DIN[63]``: 0.56 ns at global route, 0.87 ns extracted in r13). The
route stage repairs them with a 20% slew and 15% capacitance margin and
setup with 0.1 ns, and the eco stage repairs what is left on the extracted
database.

120 MHz revision
----------------

The 120 MHz revision is made by ECO rounds on the base's routed database
(doc/eco.rst). Cells added, removed, resized or moved over all rounds stay
within 4% of the base's standard-cell instances. The denominator counts the
instances whose master has an output or at least two inputs: logic,
buffers, clock buffers, clock gates, flip-flops and tie cells. Fill, antenna
diodes and the 14 macros carry no function and are left out, as sign-off's
frozen figures leave them out. ``make base_cells`` counts them on the base's
routed database: 49,149 on release 1.2's base (r36; 47,844 on release 1.0's,
r19), so the rounds may change at most 1,965.
``signoff/mre_r120.toml`` computes the share from sign-off's
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved``;
a cell that is both resized and moved counts twice.
