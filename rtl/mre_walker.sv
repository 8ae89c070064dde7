// List contexts, entry buffers and copy expander of one walker lane.
module mre_walker
  import mre_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // WORK ITEM
  input  logic                   wi_valid,
  input  work_item_t             wi,
  input  logic                   wi_marked,
  input  logic                   group_write,
  output logic                   lane_free,
  output logic                   lane_marked,
  output logic [CONTEXTS-1:0]    ctx_busy,
  output logic [CONTEXTS-1:0][FLOW_BITS-1:0] ctx_flow,

  // LIST REQUEST
  output logic                   req_valid,
  output logic [10:0]            req_ptr,
  input  logic                   req_grant,

  // LIST RETURN
  input  logic                   ret_valid,
  input  logic [127:0]           ret_data,
  input  logic [PORTS-1:0]       port_disable,

  // RECORD
  output logic                   rec_valid,
  output logic [RECORD_BITS-1:0] rec_data,
  input  logic                   rec_ready,

  // EVENTS
  output logic                   ev_list_parity,
  output logic                   ev_walk_limit
);

  localparam int CTX_BITS = $clog2(CONTEXTS);
  localparam logic [10:0] LAST_COUNT = 11'(WALK_LIMIT - 1);

  // One entry as the expander sees it. The port of the copy to present is
  // already encoded, so the output register is loaded without a priority
  // encoder in front of it.
  typedef struct packed {
    logic [5:0]       port;           // copy presented next
    logic [PORTS-1:0] rest;           // copies after it
    logic             rest_zero;
    logic [11:0]      encap;
    logic             ends_walk;
    logic             release_after;  // release record follows the copies
    logic             releasing;      // port holds the release record
  } entry_t;

  // BIT HELPERS
  function automatic logic [PORTS-1:0] lower_any(input logic [PORTS-1:0] bits);
    logic [PORTS-1:0] prefix;
    prefix = bits;
    for (int step = 1; step < PORTS; step = step * 2) begin
      for (int i = PORTS - 1; i >= step; i--) begin
        prefix[i] = prefix[i] | prefix[i - step];
      end
    end
    return {prefix[PORTS-2:0], 1'b0};
  endfunction

  function automatic logic [5:0] port_index(input logic [PORTS-1:0] onehot);
    logic [5:0] index;
    index = '0;
    for (int i = 0; i < PORTS; i++) begin
      if (onehot[i]) begin
        index = index | 6'(i);
      end
    end
    return index;
  endfunction

  function automatic entry_t next_copy(input logic [PORTS-1:0] bitmap,
                                       input logic [11:0] encap,
                                       input logic ends_walk,
                                       input logic release_after);
    logic [PORTS-1:0] below;
    entry_t entry;
    below = lower_any(bitmap);
    entry.port = (|bitmap) ? port_index(bitmap & ~below) : RELEASE_PORT;
    entry.rest = bitmap & below;
    entry.rest_zero = ~|(bitmap & below);
    entry.encap = encap;
    entry.ends_walk = ends_walk;
    entry.release_after = release_after;
    entry.releasing = ~|bitmap;
    return entry;
  endfunction

  function automatic logic [CONTEXTS-1:0] lowest_set(input logic [CONTEXTS-1:0] bits);
    logic [CONTEXTS-1:0] result;
    logic seen;
    result = '0;
    seen = 1'b0;
    for (int i = 0; i < CONTEXTS; i++) begin
      result[i] = bits[i] & ~seen;
      seen = seen | bits[i];
    end
    return result;
  endfunction

  function automatic logic [CONTEXTS-1:0] round_robin(input logic [CONTEXTS-1:0] requests,
                                                      input logic [CONTEXTS-1:0] mask);
    return (|(requests & mask)) ? lowest_set(requests & mask) : lowest_set(requests);
  endfunction

  function automatic logic [CONTEXTS-1:0] above(input logic [CONTEXTS-1:0] onehot);
    logic [CONTEXTS-1:0] result;
    logic seen;
    result = '0;
    seen = 1'b0;
    for (int i = 0; i < CONTEXTS; i++) begin
      result[i] = seen;
      seen = seen | onehot[i];
    end
    return result;
  endfunction

  function automatic logic [CTX_BITS-1:0] ctx_index(input logic [CONTEXTS-1:0] onehot);
    logic [CTX_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      if (onehot[i]) begin
        index = index | CTX_BITS'(i);
      end
    end
    return index;
  endfunction

  // CONTEXT STATE
  // A context stays busy until its descriptor's last record is taken, also
  // while its final entry sits in the expander, because its flow tag must
  // stay valid for the dispatch until then.
  logic [CONTEXTS-1:0] busy;
  logic [CONTEXTS-1:0] marked;         // looked up before the last group write
  logic [CONTEXTS-1:0] need;           // pointer waits for the request register
  logic [CONTEXTS-1:0] stack0_pending;
  logic [CONTEXTS-1:0] stack1_pending;
  logic [CONTEXTS-1:0] release_pending;
  logic [CONTEXTS-1:0] slot_valid;

  logic [20:0]      ctx_handle [CONTEXTS];
  logic [9:0]       ctx_group [CONTEXTS];
  logic [2:0]       ctx_src_module [CONTEXTS];
  logic             ctx_suppress [CONTEXTS];
  logic [5:0]       ctx_src_port [CONTEXTS];
  logic             ctx_walk [CONTEXTS];
  logic [5:0]       ctx_stack0_port [CONTEXTS];
  logic [7:0]       ctx_stack0_bitmap [CONTEXTS];
  logic [5:0]       ctx_stack1_port [CONTEXTS];
  logic [7:0]       ctx_stack1_bitmap [CONTEXTS];
  logic [10:0]      ctx_ptr [CONTEXTS];
  logic [10:0]      ctx_count [CONTEXTS];
  entry_t           slot [CONTEXTS];

  // EXPANDER STATE
  logic                exp_valid;
  logic [CTX_BITS-1:0] exp_ctx;
  entry_t              expander;

  // REQUEST AND TAG STATE
  logic                req_valid_q;
  logic [10:0]         req_ptr_q;
  logic [CTX_BITS-1:0] req_ctx_q;
  logic [CONTEXTS-1:0] req_mask;
  logic [CONTEXTS-1:0] slot_mask;
  logic                tag_e4_valid;
  logic [CTX_BITS-1:0] tag_e4_ctx;
  logic                tag_e5_valid;
  logic [CTX_BITS-1:0] tag_e5_ctx;
  logic                tag_e6_valid;
  logic [CTX_BITS-1:0] tag_e6_ctx;
  logic                in_suppress;
  logic [5:0]          in_src_port;
  logic                in_at_limit;

  // LANE STATUS
  always_comb begin
    lane_free = ~&busy;
    lane_marked = |marked;
    for (int c = 0; c < CONTEXTS; c++) begin
      ctx_flow[c] = {ctx_group[c], ctx_src_module[c], ctx_src_port[c]};
    end
    ctx_busy = busy;
  end

  // WORK ITEM LOAD
  logic [CONTEXTS-1:0] load;

  assign load = wi_valid ? lowest_set(~busy) : '0;

  // RETURNED ENTRY
  logic [63:0]      low_half;
  logic [63:0]      high_half;
  logic             parity_ok;
  logic             end_flag;
  logic [10:0]      in_next;
  logic [PORTS-1:0] suppress_mask;
  logic [PORTS-1:0] in_bitmap;
  logic             in_has_copy;
  logic             in_ends_walk;
  logic             in_successor;
  logic             in_useful;
  entry_t           in_entry;
  logic [CONTEXTS-1:0] arrive;

  always_comb begin
    low_half = ret_data[63:0];
    high_half = ret_data[127:64];
    parity_ok = ~(^low_half) & ~(^high_half);
    end_flag = ret_data[LIST_END];
    in_next = low_half[LIST_NEXT_LSB +: 11];
    suppress_mask = (in_suppress ? (PORTS'(1) << in_src_port) : '0) | port_disable;
    in_bitmap = parity_ok ? (low_half[PORTS-1:0] & ~suppress_mask) : '0;
    in_has_copy = |in_bitmap;
    in_ends_walk = ~parity_ok | end_flag | in_at_limit;
    in_successor = parity_ok & ~end_flag & ~in_at_limit;
    in_useful = in_has_copy | in_ends_walk;
    in_entry = next_copy(in_bitmap,
                         high_half[LIST_ENCAP_LSB - 64 +: 12],
                         in_ends_walk,
                         in_ends_walk & (~in_has_copy | (in_at_limit & ~end_flag)));
    for (int c = 0; c < CONTEXTS; c++) begin
      arrive[c] = ret_valid & (tag_e6_ctx == CTX_BITS'(c));
    end
  end

  // RECORD SELECTION
  // Stack and release records of a context go ahead of the expander, so a
  // work item's stack copies always leave before its first local copy.
  logic [CONTEXTS-1:0]    direct_pick;
  logic                   direct_any;
  logic [RECORD_BITS-1:0] direct_record;
  logic                   direct_last;
  logic [RECORD_BITS-1:0] exp_record;
  logic                   exp_last;
  logic                   direct_take;
  logic                   exp_take;
  logic                   exp_done;
  logic                   exp_free;

  always_comb begin
    direct_pick = lowest_set(stack0_pending | stack1_pending | release_pending);
    direct_any = |direct_pick;
    direct_record = '0;
    direct_last = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (direct_pick[c]) begin
        direct_record[RECORD_HANDLE_LSB +: 21] = ctx_handle[c];
        if (stack0_pending[c]) begin
          direct_record[RECORD_PORT_LSB +: 6] = ctx_stack0_port[c];
          direct_record[RECORD_INFO_LSB +: 8] = ctx_stack0_bitmap[c];
          direct_last = ~ctx_walk[c] & ~stack1_pending[c];
        end else if (stack1_pending[c]) begin
          direct_record[RECORD_PORT_LSB +: 6] = ctx_stack1_port[c];
          direct_record[RECORD_INFO_LSB +: 8] = ctx_stack1_bitmap[c];
          direct_last = ~ctx_walk[c];
        end else begin
          direct_record[RECORD_PORT_LSB +: 6] = RELEASE_PORT;
          direct_last = 1'b1;
        end
      end
    end
    direct_record[RECORD_LAST] = direct_last;

    exp_last = expander.releasing | (expander.rest_zero & ~expander.release_after);
    exp_record = '0;
    exp_record[RECORD_HANDLE_LSB +: 21] = ctx_handle[exp_ctx];
    exp_record[RECORD_PORT_LSB +: 6] = expander.port;
    exp_record[RECORD_INFO_LSB +: 12] = expander.releasing ? 12'd0 : expander.encap;
    exp_record[RECORD_LAST] = expander.ends_walk & exp_last;

    rec_valid = direct_any | exp_valid;
    rec_data = direct_any ? direct_record : exp_record;
    direct_take = direct_any & rec_ready;
    exp_take = exp_valid & ~direct_any & rec_ready;
    exp_done = exp_take & exp_last;
    exp_free = ~exp_valid | exp_done;
  end

  // EXPANDER LOAD
  // Waiting entry buffers are served before a returning entry, and the
  // returning entry goes straight to the expander only when none waits.
  logic [CONTEXTS-1:0] slot_taken;
  logic                exp_from_slot;
  logic                exp_from_return;
  logic                exp_load;
  logic                exp_advance;
  logic [CONTEXTS-1:0] slot_write;
  entry_t              exp_next;
  logic [CTX_BITS-1:0] exp_ctx_next;

  always_comb begin
    exp_from_slot = exp_free & (|slot_valid);
    slot_taken = exp_from_slot ? round_robin(slot_valid, slot_mask) : '0;
    exp_from_return = exp_free & ~(|slot_valid) & ret_valid & in_useful;
    exp_load = exp_from_slot | exp_from_return;
    exp_advance = exp_take & ~exp_last;
    for (int c = 0; c < CONTEXTS; c++) begin
      slot_write[c] = arrive[c] & in_useful & ~exp_from_return;
    end

    exp_next = next_copy(expander.rest, expander.encap, expander.ends_walk, expander.release_after);
    exp_ctx_next = exp_ctx;
    if (exp_from_return) begin
      exp_next = in_entry;
      exp_ctx_next = tag_e6_ctx;
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      if (slot_taken[c]) begin
        exp_next = slot[c];
        exp_ctx_next = CTX_BITS'(c);
      end
    end
  end

  // REQUEST SELECTION
  // A context asks for its next entry only while its buffer is empty or is
  // being emptied, because the entry will then always find room on return.
  logic [CONTEXTS-1:0] want;
  logic [CONTEXTS-1:0] denied;
  logic [CONTEXTS-1:0] candidate;
  logic [10:0]         candidate_ptr [CONTEXTS];
  logic [CONTEXTS-1:0] req_pick;
  logic [10:0]         pick_ptr;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      want[c] = (load[c] & wi.walk) | (arrive[c] & in_successor);
      denied[c] = req_valid_q & ~req_grant & (req_ctx_q == CTX_BITS'(c));
      candidate[c] = (want[c] & ~slot_write[c]) | ((need[c] | denied[c]) & (~slot_valid[c] | slot_taken[c]));
      if (load[c]) begin
        candidate_ptr[c] = wi.head;
      end else if (arrive[c]) begin
        candidate_ptr[c] = in_next;
      end else begin
        candidate_ptr[c] = ctx_ptr[c];
      end
    end
    req_pick = round_robin(candidate, req_mask);
    pick_ptr = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (req_pick[c]) begin
        pick_ptr = pick_ptr | candidate_ptr[c];
      end
    end
  end

  assign req_valid = req_valid_q;
  assign req_ptr = req_ptr_q;

  // CONTEXT REGISTERS
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic item_clk;
    logic walk_clk;
    logic slot_clk;

    mre_clock_gate item_gate (
      .clk         (clk),
      .enable      (load[c]),
      .test_enable (scan_en),
      .gated_clk   (item_clk)
    );

    mre_clock_gate walk_gate (
      .clk         (clk),
      .enable      (load[c] | arrive[c]),
      .test_enable (scan_en),
      .gated_clk   (walk_clk)
    );

    mre_clock_gate slot_gate (
      .clk         (clk),
      .enable      (slot_write[c]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [20:0] handle;
    logic [9:0]  group;
    logic [2:0]  src_module;
    logic        suppress;
    logic [5:0]  src_port;
    logic        walk;
    logic [5:0]  stack0_port;
    logic [7:0]  stack0_bitmap;
    logic [5:0]  stack1_port;
    logic [7:0]  stack1_bitmap;
    logic [10:0] ptr;
    logic [10:0] count;
    entry_t      buffer;

    // Work item fields
    always_ff @(posedge item_clk or negedge rst_n) begin
      if (!rst_n) begin
        handle <= '0;
        group <= '0;
        src_module <= '0;
        suppress <= 1'b0;
        src_port <= '0;
        walk <= 1'b0;
        stack0_port <= '0;
        stack0_bitmap <= '0;
        stack1_port <= '0;
        stack1_bitmap <= '0;
      end else begin
        handle <= wi.handle;
        group <= wi.group;
        src_module <= wi.src_module;
        suppress <= wi.suppress;
        src_port <= wi.src_port;
        walk <= wi.walk;
        stack0_port <= wi.stack0_port;
        stack0_bitmap <= wi.stack0_bitmap;
        stack1_port <= wi.stack1_port;
        stack1_bitmap <= wi.stack1_bitmap;
      end
    end

    // Walk position
    always_ff @(posedge walk_clk or negedge rst_n) begin
      if (!rst_n) begin
        ptr <= '0;
        count <= '0;
      end else if (load[c]) begin
        ptr <= wi.head;
        count <= '0;
      end else begin
        ptr <= in_next;
        count <= count + 11'd1;
      end
    end

    // Entry buffer
    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer <= '0;
      end else begin
        buffer <= in_entry;
      end
    end

    assign ctx_handle[c] = handle;
    assign ctx_group[c] = group;
    assign ctx_src_module[c] = src_module;
    assign ctx_suppress[c] = suppress;
    assign ctx_src_port[c] = src_port;
    assign ctx_walk[c] = walk;
    assign ctx_stack0_port[c] = stack0_port;
    assign ctx_stack0_bitmap[c] = stack0_bitmap;
    assign ctx_stack1_port[c] = stack1_port;
    assign ctx_stack1_bitmap[c] = stack1_bitmap;
    assign ctx_ptr[c] = ptr;
    assign ctx_count[c] = count;
    assign slot[c] = buffer;
  end

  // CONTEXT FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
      marked <= '0;
      need <= '0;
      stack0_pending <= '0;
      stack1_pending <= '0;
      release_pending <= '0;
      slot_valid <= '0;
    end else begin
      for (int c = 0; c < CONTEXTS; c++) begin
        need[c] <= (need[c] | want[c] | denied[c]) & ~req_pick[c];
        slot_valid[c] <= (slot_valid[c] & ~slot_taken[c]) | slot_write[c];
        if (load[c]) begin
          busy[c] <= 1'b1;
          marked[c] <= wi_marked | group_write;
          stack0_pending[c] <= wi.stack0_valid;
          stack1_pending[c] <= wi.stack1_valid;
          release_pending[c] <= ~wi.walk & ~wi.stack0_valid & ~wi.stack1_valid;
        end else begin
          marked[c] <= marked[c] | (busy[c] & group_write);
          if (direct_take & direct_pick[c]) begin
            if (stack0_pending[c]) begin
              stack0_pending[c] <= 1'b0;
            end else if (stack1_pending[c]) begin
              stack1_pending[c] <= 1'b0;
            end else begin
              release_pending[c] <= 1'b0;
            end
            if (direct_last) begin
              busy[c] <= 1'b0;
              marked[c] <= 1'b0;
            end
          end
          if (exp_done & expander.ends_walk & (exp_ctx == CTX_BITS'(c))) begin
            busy[c] <= 1'b0;
            marked[c] <= 1'b0;
          end
        end
      end
    end
  end

  // EXPANDER REGISTERS
  // These load through an enable rather than a clock gate: the load decision
  // comes late in the cycle, and a gate's enable must settle before the
  // gate's own, earlier clock edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expander <= '0;
      exp_ctx <= '0;
    end else if (exp_load || exp_advance) begin
      expander <= exp_next;
      exp_ctx <= exp_ctx_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exp_valid <= 1'b0;
    end else begin
      exp_valid <= exp_load | (exp_valid & ~exp_done);
    end
  end

  // REQUEST REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid_q <= 1'b0;
      req_ptr_q <= '0;
      req_ctx_q <= '0;
      req_mask <= '0;
      slot_mask <= '0;
    end else begin
      req_valid_q <= |req_pick;
      req_ptr_q <= pick_ptr;
      req_ctx_q <= ctx_index(req_pick);
      if (|req_pick) begin
        req_mask <= above(req_pick);
      end
      if (exp_from_slot) begin
        slot_mask <= above(slot_taken);
      end
    end
  end

  // TAG PIPELINE
  // The bank returns a granted read exactly three edges after the grant, so
  // the lane tracks its own context index alongside instead of carrying it
  // through the banks.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_e4_valid <= 1'b0;
      tag_e4_ctx <= '0;
      tag_e5_valid <= 1'b0;
      tag_e5_ctx <= '0;
      tag_e6_valid <= 1'b0;
      tag_e6_ctx <= '0;
      in_suppress <= 1'b0;
      in_src_port <= '0;
      in_at_limit <= 1'b0;
    end else begin
      tag_e4_valid <= req_valid_q & req_grant;
      tag_e4_ctx <= req_ctx_q;
      tag_e5_valid <= tag_e4_valid;
      tag_e5_ctx <= tag_e4_ctx;
      tag_e6_valid <= tag_e5_valid;
      tag_e6_ctx <= tag_e5_ctx;
      in_suppress <= ctx_suppress[tag_e5_ctx];
      in_src_port <= ctx_src_port[tag_e5_ctx];
      in_at_limit <= ctx_count[tag_e5_ctx] == LAST_COUNT;
    end
  end

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_list_parity <= 1'b0;
      ev_walk_limit <= 1'b0;
    end else begin
      ev_list_parity <= ret_valid & ~parity_ok;
      ev_walk_limit <= ret_valid & parity_ok & in_at_limit & ~end_flag;
    end
  end

  // INVARIANTS
  logic [CONTEXTS-1:0] in_flight;
  logic [CONTEXTS-1:0] first_grant;
  logic                req_first;
  logic [2:0]          request_age [CONTEXTS];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
      first_grant <= '0;
      req_first <= 1'b0;
      for (int c = 0; c < CONTEXTS; c++) begin
        request_age[c] <= '0;
      end
    end else begin
      req_first <= |req_pick;
      for (int c = 0; c < CONTEXTS; c++) begin
        in_flight[c] <= (in_flight[c] | (req_valid_q & req_grant & req_ctx_q == CTX_BITS'(c))) & ~arrive[c];
        if (req_first & req_ctx_q == CTX_BITS'(c)) begin
          first_grant[c] <= req_grant;
        end
        if (req_pick[c]) begin
          request_age[c] <= '0;
        end else if (request_age[c] != 3'd7) begin
          request_age[c] <= request_age[c] + 3'd1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (ret_valid == tag_e6_valid);
      assert (!wi_valid || lane_free);
      assert ((marked & ~busy) == '0);
      assert ((req_pick & (req_pick - 1'b1)) == '0);
      assert ((req_pick & in_flight & ~arrive) == '0);
      assert ((slot_write & slot_valid) == '0);
      for (int c = 0; c < CONTEXTS; c++) begin
        // Successor of an entry granted on its first request and taken
        // without lane contention is presented at most 5 cycles after it.
        if (arrive[c] && req_pick[c] && first_grant[c]) begin
          assert (request_age[c] <= 3'd4);
        end
      end
    end
  end

endmodule
