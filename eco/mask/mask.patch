diff --git a/doc/interface.rst b/doc/interface.rst
index 747f5bc..981d038 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -8,6 +8,11 @@ copy record per copy on ``LANES`` credit-based enqueue lanes. This page is the
 behaviour seen at the ports and registers, and the testbench is written from
 it. ``LANES`` is 5.
 
+This is the specification of release 1.1, which adds the egress port mask
+(``PORT_DISABLE0`` and ``PORT_DISABLE1``). Release 1.0 has no such registers,
+its addresses 0x030 and 0x031 read 0 and ignore writes, and it behaves
+exactly as release 1.1 with both registers at 0.
+
 Ports
 -----
 
@@ -231,7 +236,7 @@ There are three kinds of record.
 Every accepted descriptor ends with exactly one record that has ``last`` set,
 and no record of that descriptor follows it. A release record is sent when the
 walk ends with no copy left to flag: no copy at all, a final entry emptied by
-source-port suppression, or an error after some copies. A release record
+source-port suppression or by the port mask, or an error after some copies. A release record
 always has ``last`` set.
 
 All records of one descriptor leave on one lane. Its stack copies come first
@@ -303,8 +308,14 @@ A stack copy is made only where its bitmap is not zero. A local walk starts at
 The walk reads the entry at the pointer, sends one local copy for each set bit
 of its port bitmap, and follows the next pointer until an entry with the end
 flag. For a front-port descriptor the bit of its source port is cleared in
-every entry (source-port suppression). The final local copy of the end entry
-has ``last`` set, unless a release record follows.
+every entry (source-port suppression). For every descriptor, front-port or
+stack, the bits set in ``PORT_DISABLE0`` and ``PORT_DISABLE1`` are cleared in
+every entry as well (the port mask), so no local copy goes to a disabled port.
+Parity is checked on the entry as stored. An entry that the port mask empties
+is treated exactly as one that suppression empties. The final local copy of
+the end entry has ``last`` set, unless a release record follows.
+
+Stack copies are not masked. The port mask applies only to local copies.
 
 - An entry with a parity error in either half sends no copy, ends the walk
   with a release record and counts a list parity error.
@@ -321,9 +332,13 @@ Without contention (the queue empty, a free context, no bank conflict, credit
 available, no other record waiting on the lane and no earlier descriptor of
 the same flow without its last record), a descriptor's first record
 is presented from edge E8, counting the acceptance edge as E0. That holds for a
-first local copy. An entry that source-port suppression empties adds four
-cycles, so a head entry holding only the source port gives E12. The bound for
-the first record is 13 edges, with these conditions.
+first local copy. Every entry ahead of the first copy that source-port
+suppression or the port mask empties adds four cycles, so the first record is
+presented from edge E8 + 4k, where k is the number of such entries. A head
+entry holding only the source port or only disabled ports gives E12, and a
+list whose first two entries hold only disabled ports gives E16. The bound for
+the first record is 13 edges, with these conditions and at most one emptied
+entry ahead of the first copy.
 
 Without contention, the first copies of two successive entries of one walk
 leave at most 5 cycles apart when the first of them holds at most four copies.
@@ -419,11 +434,30 @@ ignore writes, and unlisted bits read 0.
      - RC
      - 15:0 count
      - 0
+   * - 0x030
+     - ``PORT_DISABLE0``
+     - RW
+     - 31:0 disable of ports 31 to 0
+     - 0
+   * - 0x031
+     - ``PORT_DISABLE1``
+     - RW
+     - 19:0 disable of ports 51 to 32
+     - 0
 
 The error counters saturate at 0xFFFF. RC means read-only, and any write
 clears the counter. An event in the same cycle as the clearing write is
 lost.
 
+Bit p of the port mask (bit p of ``PORT_DISABLE0`` for ports 0 to 31, bit
+p - 32 of ``PORT_DISABLE1`` for ports 32 to 51) disables local copies to
+port p. Software sets it when the link of port p goes down and clears it when
+the link comes up, so that the queue manager is not sent copies that it would
+drop. Bits 31:20 of ``PORT_DISABLE1`` read 0. A write to either register takes
+effect for every entry whose list read is requested after ``reg_ack`` rises
+for that write. An entry whose read was requested before may use the old mask
+or the new one, and every copy of one entry uses the same one.
+
 A write to ``COMMAND`` makes one table access, and its acknowledge comes after
 the access is complete.
 
@@ -523,6 +557,8 @@ Requests that meet
      - the counter is cleared and the event is lost
    * - two descriptors of one flow
      - the later one is started only after the earlier one's last record
+   * - a write to ``PORT_DISABLE0`` or ``PORT_DISABLE1`` and a walk in progress
+     - an entry requested after ``reg_ack`` rises uses the new mask, and one requested before uses the old mask or the new one, the same for all of its copies
 
 Resets
 ------
@@ -536,7 +572,10 @@ without a last record, empties the queue, reloads the credit counters with
 ``CTRL.enable`` included, so ``qm_desc_ready`` stays low until software enables
 the engine again. After a core reset the contents of both tables are
 undefined, and software must rewrite every group and list entry that it will
-use before it sets ``CTRL.enable``. The registers that drive the table
+use before it sets ``CTRL.enable``. A core reset also clears ``PORT_DISABLE0``
+and ``PORT_DISABLE1`` while links may still be down, so software writes both
+from the current link state, with the tables, before it sets ``CTRL.enable``
+again. A cfg reset alone leaves them unchanged. The registers that drive the table
 macros are reset asynchronously, so a reset during a lookup, a walk or a
 table command can move an address, MEN or WEN inside the macro's setup or
 hold window and disturb a stored entry. The queue manager's
diff --git a/rtl/mre.sv b/rtl/mre.sv
index 6c83f6c..fb9abed 100644
--- a/rtl/mre.sv
+++ b/rtl/mre.sv
@@ -48,6 +48,7 @@ module mre #(
   logic [5:0]  cfg_west_port;
   logic [63:0] cfg_east_mask;
   logic [63:0] cfg_west_mask;
+  logic [PORTS-1:0] port_disable;
 
   // REGISTER CROSSING
   logic        request;
@@ -178,6 +179,7 @@ module mre #(
     .cfg_west_port   (cfg_west_port),
     .cfg_east_mask   (cfg_east_mask),
     .cfg_west_mask   (cfg_west_mask),
+    .port_disable    (port_disable),
     .tbl_req         (tbl_req),
     .tbl_list        (tbl_list),
     .tbl_read        (tbl_read),
@@ -312,6 +314,7 @@ module mre #(
       .req_grant      (req_grant[l]),
       .ret_valid      (ret_valid[l]),
       .ret_data       (ret_data[l]),
+      .port_disable   (port_disable),
       .rec_valid      (rec_valid[l]),
       .rec_data       (rec_data[l]),
       .rec_ready      (rec_ready[l]),
diff --git a/rtl/mre_reg_core.sv b/rtl/mre_reg_core.sv
index 27aee47..f35bd7a 100644
--- a/rtl/mre_reg_core.sv
+++ b/rtl/mre_reg_core.sv
@@ -21,6 +21,7 @@ module mre_reg_core #(
   output logic [5:0]         cfg_west_port,
   output logic [63:0]        cfg_east_mask,
   output logic [63:0]        cfg_west_mask,
+  output logic [mre_pkg::PORTS-1:0] port_disable,
 
   // TABLE COMMANDS
   output logic               tbl_req,
@@ -49,6 +50,8 @@ module mre_reg_core #(
   localparam logic [9:0] ADDR_COMMAND = 10'h008;
   localparam logic [9:0] ADDR_MASK = 10'h010;
   localparam logic [9:0] ADDR_ERROR = 10'h020;
+  localparam logic [9:0] ADDR_PORT_DISABLE0 = 10'h030;
+  localparam logic [9:0] ADDR_PORT_DISABLE1 = 10'h031;
 
   localparam int ERRORS = 5;
   localparam int ERR_GROUP_PARITY = 0;
@@ -71,6 +74,8 @@ module mre_reg_core #(
   logic parity_low;
   logic parity_high;
   logic [15:0] error_count [ERRORS];
+  logic [31:0] disable_low;   // ports 31 to 0
+  logic [19:0] disable_high;  // ports 51 to 32
 
   logic [31:0] read_value;
 
@@ -146,6 +151,12 @@ module mre_reg_core #(
         read_value[15:0] = error_count[e];
       end
     end
+    if (held_addr == ADDR_PORT_DISABLE0) begin
+      read_value = disable_low;
+    end
+    if (held_addr == ADDR_PORT_DISABLE1) begin
+      read_value[19:0] = disable_high;
+    end
   end
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -195,6 +206,23 @@ module mre_reg_core #(
     assign cfg_west_mask[8*s +: 8] = mask_west[s];
   end
 
+  // PORT MASK
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      disable_low <= 32'd0;
+      disable_high <= 20'd0;
+    end else if (write_start) begin
+      if (held_addr == ADDR_PORT_DISABLE0) begin
+        disable_low <= held_wdata;
+      end
+      if (held_addr == ADDR_PORT_DISABLE1) begin
+        disable_high <= held_wdata[19:0];
+      end
+    end
+  end
+
+  assign port_disable = {disable_high, disable_low};
+
   // STAGING
   // One gate per word lets a register write load a single word without a hold
   // multiplexer.
diff --git a/rtl/mre_walker.sv b/rtl/mre_walker.sv
index 93d8d9a..17c49a6 100644
--- a/rtl/mre_walker.sv
+++ b/rtl/mre_walker.sv
@@ -23,6 +23,7 @@ module mre_walker
   // LIST RETURN
   input  logic                   ret_valid,
   input  logic [127:0]           ret_data,
+  input  logic [PORTS-1:0]       port_disable,
 
   // RECORD
   output logic                   rec_valid,
@@ -216,7 +217,7 @@ module mre_walker
     parity_ok = ~(^low_half) & ~(^high_half);
     end_flag = ret_data[LIST_END];
     in_next = low_half[LIST_NEXT_LSB +: 11];
-    suppress_mask = in_suppress ? (PORTS'(1) << in_src_port) : '0;
+    suppress_mask = (in_suppress ? (PORTS'(1) << in_src_port) : '0) | port_disable;
     in_bitmap = parity_ok ? (low_half[PORTS-1:0] & ~suppress_mask) : '0;
     in_has_copy = |in_bitmap;
     in_ends_walk = ~parity_ok | end_flag | in_at_limit;
