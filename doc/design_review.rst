Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, working concrete cases through it. Each finding
below gives the failing case, its severity, the fix that the plan took, and
the testbench run or flow run that covers it. Run names are the testbench's
``+test=`` values.

.. list-table::
   :header-rows: 1
   :widths: 34 10 30 26

   * - failing case
     - severity
     - fix or reason for none
     - covered by
   * - Twelve descriptors wait, each with a one-entry list of two copies. The queue and group table pass one descriptor a cycle, so the lanes issue at most two copies a cycle, not four.
     - serious
     - The throughput figure is stated with its conditions: lists of two to six entries (three or more on average), two copies per entry on average, credits back within six cycles, no table writes.
     - ``workload`` (``FIGURE copies_per_cycle``)
   * - A front-port descriptor from port 7 walks entry A (ports 1, 2) and then end entry B (port 7 only). B gives nothing after suppression, so no record carries last. An error after some copies ends the same way.
     - serious
     - A walk that ends with no copy left to flag sends a release record (port 63) with last.
     - ``descriptors`` (emptied end entry), ``errors`` (list parity after copies), ``walk_limit`` (limit after copies)
   * - The same list in the order B, A from port 7: with the queue in the path the first copy leaves at E15, past the bound of 13.
     - serious
     - An empty queue is bypassed, so the group address is latched at E1 and the first copy leaves at E8, or E12 when suppression empties the head. The bound is stated with its conditions.
     - ``latency`` (first-record assertion, emptied head entry)
   * - A repeater register on the farthest bank's return only: a lane granted that bank at t and a near bank at t+1 receives both entries at t+4 and loses one.
     - serious
     - One fixed return latency for all four banks; a repeater, if placement needs one, goes on all four.
     - ``latency`` (one lane on two banks in consecutive cycles), return-latency assertion in the RTL
   * - A walk of group 7 is held at entry 41 by a credit stall while software rewrites group 7 and reuses entry 42 in another group. The stalled walk then copies to the other group's ports. No fixed wait is safe.
     - serious
     - ``STATUS.drain``, set by a group-table write and cleared once every descriptor looked up before it has sent its last record.
     - ``updates`` (credits stalled across a rewrite)
   * - A core reset with 200 descriptors queued and lane 0 at zero credits: the descriptors never get a last record, and lane 0 restarts at full credit while the queue manager still holds records.
     - serious
     - A core reset drops every accepted descriptor, and the same ``core_rst_n`` resets the queue manager's side of the interface (integration notes).
     - ``core_reset`` (reset in mid-traffic, then a descriptor and a register access in the first cycle after it)
   * - A group-table commit is inside the core's synchronizer when a cfg reset clears the held address and data, and the core writes zeros to entry 0.
     - serious
     - The held address and data have no reset and load only while no request is open. A request that the core has seen completes, and a new one is taken only once the synchronized acknowledge is low.
     - ``cfg_reset`` (reset during an open write, table checked, access in the first cycle after it)
   * - Group 300 gains module 5 and module 2's table is updated first. A descriptor from module 2 carries bit 5, but module 5's own entry still has bit 5 clear and a stale head, so the walk copies to another group's ports.
     - serious
     - A local walk needs this module's bit both in the carried bitmap and in its own entry; otherwise only the onward copy is made and a table mismatch is counted.
     - ``descriptors`` (mismatch case)
   * - The block's 3% IR limit is measured from feeds at the chip's TopMetal2 crossings, and the chip's own drop up to those feeds adds to it.
     - serious as reported
     - None to the limit: the block has one level, so the 3% is its own, and the chip's grid has its own budget up to the block's TopMetal1 pins. The integration notes state the split and the feed pitch.
     - sign-off ``ir`` with 261 sources a net at the assumed feeds (r12 onwards: 0.09% on each rail)
   * - The early SRAM clock was overstated, SRAM input hold was unbudgeted, and MEN and WEN setup is positive.
     - minor
     - The plan uses 0.15 to 0.3 ns of early clock, budgets about 1,000 hold cells in the channels, and counts MEN setup (up to 0.97 ns) in the E4 budget.
     - clock-tree runs r05, r07, r08 and r14 (SRAM clock lead on the capture registers, hold buffers); sign-off ``slack`` on the SRAM read and E4 paths in every full run

Second review
-------------

A second review of the interface and the plan, made in the same way, found
the cases below. The first one changed the dispatch and the walker, the
second needed no change, and the others changed the interface or the plan.

.. list-table::
   :header-rows: 1
   :widths: 34 10 30 26

   * - failing case
     - severity
     - fix or reason for none
     - covered by
   * - Two descriptors of one flow (same group, source module and source port) go to lanes 0 and 1. Lane 0 stalls on credit, so a port receives the later packet's copy before the earlier one's.
     - serious
     - A descriptor starts only once every earlier descriptor of its flow has presented its last record. Each context keeps a flow tag and stays busy until its last record, and the dispatch holds a descriptor whose flow is still in a lane. The latency bounds hold only with no earlier descriptor of the flow in progress.
     - ``credits`` (second descriptor of a flow held while other lanes have credit), the flow-order check of every run, ``workload`` (at least 4.0 copies per cycle), flow-tag assertions in the RTL
   * - Walk D is stalled on credit. Group A is written (drain set), then group B before any new descriptor, then no traffic. Drain must stay set until D's last record.
     - serious as reported
     - None needed. Each write marks every descriptor looked up before it, D included, so drain clears after D's last record.
     - ``updates`` (two writes behind a held walk)
   * - A frame returns round the ring to the module where it entered the stack. If the queue manager put the frame's first ingress port in the source port, the descriptor would look like front-port traffic and be copied round the ring again.
     - serious
     - The interface defines the source module as the module where the frame entered the stack and the source port as the port where it arrived at this module, so a returned frame carries a stack port and the loop guard drops it. The pruning logic already worked this way.
     - ``errors`` (loop guard from both sides)
   * - A core reset arrives during a table command or a walk. The asynchronously reset registers that drive address, MEN and WEN change inside the macro's setup or hold window and can corrupt a stored entry, although the interface said the tables keep their contents.
     - serious
     - After a core reset both tables are undefined, and software rewrites every entry it uses before it sets ``CTRL.enable``.
     - ``core_reset`` (tables rewritten after the reset, before enabling)
   * - The plan kept a spare cycle for a repeater on all four bank returns. With the successor taken from the next pointer registered after the parity check, a head entry emptied by suppression then gives E14.
     - minor
     - No repeater is fitted. If one is, the successor is requested straight from the crossbar register in parallel with the parity check and discarded on a parity error, which keeps E9, E13 and 5.
     - ``latency`` (head holding only the source port, then an entry with copies, at exactly E12), successor-spacing assertion in the walker

Release 1.1: egress port mask
-----------------------------

The port mask of release 1.1 is made as a functional ECO on both routed
revisions, with its RTL, model, testbench and specification in the patch
``eco/mask/mask.patch``. Its plan was reviewed in the same way before the
patch and the ECO scripts were written. The run names are those of the
patched testbench, and the flow steps are in ``eco/mask/``.

.. list-table::
   :header-rows: 1
   :widths: 34 10 30 26

   * - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1. A central mask flop placed beside the register port is stitched after ``held_wdata[k]_reg`` in chain 7. In shift it captures at 0.72 to 1.00 ns at the fast corner while the cfg_clk flop ahead changes at about 0.50 ns, so the chain loses a bit. The hold false path from ``held_*`` to core_clk covers shift too, so sign-off's timing would not show it.
     - serious
     - A new flop joins only a chain whose record names core_clk (chains 0 to 6), after the nearest chained flop. The own scan check traces every chained flop's clock to its port and fails a chain that mixes clocks.
     - ``make scan_mixed_case`` (a cfg_clk flop moved into chain 0 must fail the check), the scan shift simulation of both ECO'd revisions, shift-mode hold at sign-off. The shift simulation itself also fails that bad case, one shift short, because its cfg_clk runs a quarter period behind core_clk.
   * - R2. List A {5}, B {5}, C {9, end} with port 5 disabled: A returns empty at E7, B at E11, and the first copy leaves at E16, past 13. Each entry must be read to find its successor.
     - serious
     - The bound is E8 plus four cycles for every emptied entry ahead of the first copy, and 13 holds with at most one such entry.
     - ``port_mask`` (E12 for an emptied head, E16 exactly for two emptied entries, front-port and stack descriptors)
   * - R3. Counting the 120 MHz revision's mask ECO from its own final database would allow 1,913 more changes on top of its 575, 5.2% of the base.
     - serious
     - Both ECO'd configurations take the 115 MHz base's final database as their frozen start, and the goal counts every change against the base's 47,844 instances.
     - ``eco_cells_pct`` goal of ``mre-mask`` and ``mre-r120-mask``
   * - R4. A walker's mask copy hung on a context's gated clock loads only when that context writes, so a disabled port still gets copies. A sink on a cfg_clk leaf changes its clock.
     - minor
     - New flops hang only on leaf nets whose buffer chain leads back to the core_clk port with no clock gate, or on a leaf buffer added beside a full one. The central register loads through multiplexers.
     - equivalence with the patched RTL at sign-off, ``port_mask`` (mask writes in mid-traffic), the clock report of each ECO'd revision
   * - R5. In the 120 MHz rounds each route after a repair lost 0.20 to 0.30 ns, so one repair pass after the ECO route is not enough.
     - minor
     - The ECO runs in rounds. Round 1 adds the mask and sizes, and each later round repairs on the previous round's routed extraction until it passes.
     - each round's record in ``runs/``, sign-off of each ECO'd revision
   * - R6. After a core reset the mask is 0, and software that writes it only on link changes sends copies to a down port until that link changes again.
     - minor
     - The specification has software write ``PORT_DISABLE0`` and ``PORT_DISABLE1`` from the link state, with the tables, before it sets ``CTRL.enable``.
     - ``mask_reset`` (core reset in mid-traffic with the mask set, read-back 0, mask and tables rewritten before enabling)

Placed timing changed one point of the plan. The plan put the mask into the
source-port suppression side of each walker's bitmap gates to keep it off
the return path. On the placed, clock-tree database the suppression side is
the later input: at one walker's gate the returned bit arrived at 0.48 ns
and the suppression decode at 2.57 ns (ideal clocks, before the tree). The
edit therefore masks each gate at whichever input has the larger setup
slack, and on that database every gate took the returned bit. The paths
from the central register into the walkers then had +1.58 ns of setup slack
at the slow corner, so no walker needed a copy of the mask.

The runs that cover R3 and R5: r21 (base, two rounds), r23 (its
sign-off failed one capacitance item: a central register's output at
303 fF against 300, left at the limit after round 2's route; repair rounds
now make every central register the 2 size), r25 (120 MHz revision, two
rounds, SIGNOFF PASS with 2.39% of the budget counted from the base) and
r26 (base, two rounds with afe0162's round 2), and r28, the one clean run
of release 1.1 (``make signoff`` from an empty build folder at 5149853),
which built both revisions byte-equal to r25's and r26's and ended with
SIGNOFF PASS for both. r24 and r27, earlier clean runs, ended with their
sessions before the last sign-off.

Release 1.2: repairs, laid out anew
-----------------------------------

Release 1.2 repairs three faults of release 1.1's RTL and one timing check:
a write lost when a core reset met its acknowledge in flight, a group-table
read held by lookups waiting behind a credit stall, ``STATUS.drain`` waiting
for lookups made after a further group write, and ``scan_en``'s change
between the last shift and the capture edge, which no mode timed. It also
repairs a fault that the group-table read's repair brought in (F9): a table
command let a descriptor start before the end of an earlier one of its flow.
The block is laid out again from one RTL with the mask and the repairs, on
release 1.0's floorplan, outline, pins, macro places, power grid and flow.
The plan of the first three repairs was reviewed in the same way before the
layout runs (F1 to F8); F9 is a failing case found against the RTL of those
runs.

.. list-table::
   :header-rows: 1
   :widths: 34 10 30 26

   * - failing case
     - severity
     - fix or reason for none
     - covered by
   * - F1. A core reset that clears the acknowledge synchronizer inside the setup window of the cfg_clk edge at which ``reg_ack`` would rise can leave ``reg_ack`` and the read data's load enable metastable, so ``reg_rdata`` could load only some bits.
     - serious
     - ``reg_rdata`` loads ``core_rdata`` at every edge while a request is open and ``reg_ack`` is low, from registers of its own domain, so no enable that the reset reaches selects which bits load. ``core_rdata`` has no reset and changes only when an access is made. The specification states that a core reset reaches the port within 20 ns of its assertion, and a request acknowledged before then may be made again after the reset.
     - ``core_reset`` run (reset swept over every phase of an open read and write); the ``crossings`` check (qualified read data, reset entry of the synchronizer)
   * - F2. Software writes ``CTRL.enable`` as its last set-up step, and a core reset meets that write with ``reg_req`` still high. The write is made again after the reset and enables the engine with undefined tables.
     - serious as reported
     - No change to the rule, which the specification already stated: a request open at a core reset is made after it. The integration notes have software assert ``core_rst_n`` only with no register request open.
     - integration notes
   * - F3. The clear of the acknowledge synchronizer from the core reset synchronizer is a crossing that no entry lists.
     - minor
     - A ``reset`` entry from ``core_reset_sync.sync_stage2_reg`` to the two synchronizer stages, with its reason, and a bounded delay with no hold check in the constraints.
     - ``crossings`` check at sign-off
   * - F4. A read followed by a write: if the cfg side copied ``core_rdata`` on every acknowledge and the core loaded it only on reads, a write would return the earlier read's data.
     - minor
     - ``core_rdata`` loads at every access made, 0 for a write, as before.
     - ``registers`` run
   * - F5. A 128-bit command capture register per group-table row sends 128 more wires out of each channel-1 strip, about 420 nets through a mouth sized for 290, and adds 256 flops past the size estimate.
     - serious
     - The command read uses the row's lookup capture register. A lookup whose data it displaces, in the read stage or the capture stage of the same row, is read again from its own registers, oldest first, before any new lookup.
     - ``credits`` run (group-table read behind a credit-stalled walk, with its bound); size check; global route of the layout run
   * - F6. A command at the group table in the cycle a bypassed descriptor would be read delays its first copy, and the latency conditions do not exclude it. A capture stage that frees at the edge of the command read must not be read again.
     - minor
     - The latency conditions exclude table commands. The repeat read applies only to a lookup not captured at the command's edge.
     - assertions in the group lookup; ``credits`` run
   * - F7. A group write at the edge where a context loads its last record into the output register sets a mark that nothing clears, so ``STATUS.drain`` stays 1.
     - minor
     - The clear wins: a context's mark clears at the edge that frees it, whatever the write does.
     - assertion that a mark is held only by a busy context; ``updates`` run
   * - F8. In capture mode ``scan_en`` reaches chain 7 on cfg_clk. With an input delay against core_clk only, that path is an unlisted crossing and its hold goes untimed.
     - minor
     - ``scan_en`` has input delays against both clocks.
     - capture-mode timing and the ``crossings`` check at sign-off
   * - F9. Descriptors of four flows offered in every cycle while group-table reads and writes run back to back. A descriptor waits in the group lookup's capture stage with ``look_valid`` low (the cycle after a group-table write, the cycle that shows a read's data, or while a read has displaced its entry) as the skid's item of another flow is handed off to a free context. The capture item's flow match is not taken against that item, so it is handed off while that context still holds an earlier descriptor of its flow, and its records reach a port before the earlier one's last record.
     - serious
     - The dispatch forms the capture item's match bit of every free context again at each hand-off from the skid while the capture item stays, from the comparison with the item handed off. The hold stays an AND-OR of registers. The drain marks move with each descriptor and were already held while it waits.
     - ``updates`` run (four flows at full rate under 1,600 group-table and 400 list-table commands back to back, flow order judged at the ports for every record); the dispatch's assertion that no item is handed off while a busy context holds its flow
