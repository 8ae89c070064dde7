// Self-checking top-level testbench of the replication engine.
module mre_tb;
  import mre_model_pkg::*;

  localparam int LANES = mre_pkg::LANES;
  localparam int CREDITS = 16;
  localparam int CONTEXTS = 4;
  localparam int QUEUE_DEPTH = 256;
  localparam real CFG_PERIOD_NS = 20.0;
  localparam int MAX_ERRORS = 20;
  localparam int READ_BOUND_CFG_CYCLES = 8;  // group table read: taken, made, 3 core edges, 3 cfg edges, one edge per synchronizer

  // REGISTER MAP
  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] MODULE = 10'h001;
  localparam logic [9:0] STACK_PORTS = 10'h002;
  localparam logic [9:0] STATUS = 10'h003;
  localparam logic [9:0] STAGE0 = 10'h004;
  localparam logic [9:0] COMMAND = 10'h008;
  localparam logic [9:0] MASK0 = 10'h010;
  localparam logic [9:0] ERR0 = 10'h020;
  localparam logic [9:0] PORT_DISABLE0 = 10'h030;
  localparam logic [9:0] PORT_DISABLE1 = 10'h031;

  localparam logic [9:0] ERR_ADDRESS[ERROR_KINDS] = '{10'h020, 10'h021, 10'h022, 10'h023, 10'h024};

  function automatic string error_name(int kind);
    case (kind)
      ERR_GROUP_PARITY: return "group parity";
      ERR_LIST_PARITY: return "list parity";
      ERR_LOOP: return "loop";
      ERR_MISMATCH: return "mismatch";
      default: return "walk limit";
    endcase
  endfunction

  // RECORD TRACKING
  class tracker;
    logic [47:0] descriptor;
    mre_prediction options[$];
    int position;
    int lane;
    int order;
    int phase;                  // accepted before, during or after a pending group write
    int mask_either;            // walk positions that may still take the port mask before the latest write
    longint accept_edge;
    longint first_edge;
    longint last_edge;
    longint entry_edges[int];   // launch edge of the first copy of each walk position
    int entry_sizes[int];
    bit order_reported;         // a port order failure of this descriptor was reported

    function new(logic [47:0] value, longint accepted_at, int position_in_stream);
      descriptor = value;
      position = 0;
      lane = -1;
      mask_either = 0;
      order = position_in_stream;
      accept_edge = accepted_at;
      first_edge = -1;
      last_edge = -1;
    endfunction
  endclass

  // CLOCKS AND RESETS
  real period_ns;
  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;

  // PORTS
  logic qm_desc_valid;
  logic qm_desc_ready;
  logic [47:0] qm_desc_data;
  logic [LANES-1:0] qm_enq_valid;
  logic [40*LANES-1:0] qm_enq_data;
  logic [LANES-1:0] qm_enq_credit;
  logic reg_req;
  logic reg_write;
  logic [9:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  mre dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .qm_desc_valid(qm_desc_valid),
    .qm_desc_ready(qm_desc_ready),
    .qm_desc_data(qm_desc_data),
    .qm_enq_valid(qm_enq_valid),
    .qm_enq_data(qm_enq_data),
    .qm_enq_credit(qm_enq_credit),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // QUEUE MANAGER
  logic judging;
  logic [LANES-1:0] credit_hold;
  int credit_delay_min;
  int credit_delay_max;
  int outstanding[LANES];
  int received[LANES];
  int qm_errors;

  mre_tb_qm #(.LANES(LANES), .CREDITS(CREDITS)) qm (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .judging(judging),
    .enq_valid(qm_enq_valid),
    .hold(credit_hold),
    .delay_min(credit_delay_min),
    .delay_max(credit_delay_max),
    .enq_credit(qm_enq_credit),
    .outstanding(outstanding),
    .received(received),
    .errors(qm_errors)
  );

  // BENCH STATE
  string test_name;
  int errors;
  longint cycle;
  mre_model model;
  tracker inflight[int];
  tracker finished[int];
  logic [47:0] pending[$];
  bit sending;
  int accepted_count;
  int completed_count;
  int expected_errors[ERROR_KINDS];
  logic [20:0] next_handle;
  bit entry_used[ENTRIES];
  bit keep_finished;
  int group_phase;
  bit enable_off;           // CTRL.enable is known to be 0
  bit enable_on;            // CTRL.enable is known to be 1
  bit parity_inject;
  int idle_cycles;
  longint credit_sample_edge[LANES];
  longint record_launch_edge[LANES];
  int reset_edges;
  bit core_reset_open;      // a register request was raised while the core domain was in reset
  logic [31:0] stage_shadow[4];
  bit window_open;
  longint window_records;
  longint window_cycles;
  bit mask_write_open;      // a port mask write is raised and reg_ack has not risen for it
  int mask_free_after_ack;  // descriptors left a choice of mask by the latest mask write's reg_ack
  int mask_narrowed;        // descriptors with entries that the latest mask write's reg_ack bound to the new mask
  longint mask_ack_edge;    // core_clk edge before the latest mask write's reg_ack rose
  bit ack_reset_checked;    // reg_ack must not rise while core_rst_n is low
  int ack_rises;

  // Flow order: a flow is one source module, source port and group, keyed by descriptor bits 26:8
  int flow_open[int][$];          // handles in acceptance order, until their last record
  logic [47:0] flow_closing[$];   // descriptors whose last record was presented at this edge
  int port_order[int];            // per flow and port, acceptance order of the latest record
  int flow_spread;                // source port rotation of the directed cases

  // FAILURE REPORTING
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %t %s: %s", $realtime, test_name, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  function automatic string describe(logic [39:0] record);
    return $sformatf("handle %0d port %0d info 0x%03h last %0d", record[39:19], record[18:13], record[12:1],
                     record[0]);
  endfunction

  // CLOCK GENERATION
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.70;
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #3.1;
    forever #(CFG_PERIOD_NS / 2.0) cfg_clk = ~cfg_clk;
  end

  // WATCHDOG
  initial begin
    #(2_000_000.0);
    $display("BENCH FAIL watchdog: %s did not finish", test_name);
    $finish;
  end

  // DESCRIPTOR ACCEPTANCE AND RECORD CHECKS
  always @(posedge core_clk) begin
    cycle++;

    if (!core_rst_n) begin
      reset_edges++;
      if (judging && reset_edges > 1) begin
        if (qm_desc_ready !== 1'b0)
          fail("qm_desc_ready is not low while the core domain is in reset");
        if (qm_enq_valid !== '0)
          fail("a record is presented while the core domain is in reset");
      end
    end else if (judging) begin
      reset_edges = 0;

      if (enable_off && qm_desc_ready)
        fail("qm_desc_ready is high while CTRL.enable is 0");
      if (enable_on && idle_cycles > 8 && qm_desc_ready !== 1'b1)
        fail("qm_desc_ready is low while the engine is enabled and idle");

      if (qm_desc_valid && qm_desc_ready)
        accept(qm_desc_data);

      for (int l = 0; l < LANES; l++) begin
        if (qm_enq_credit[l])
          credit_sample_edge[l] = cycle;
        if (qm_enq_valid[l] === 1'b1)
          record_launch_edge[l] = cycle - 1;
      end

      for (int l = 0; l < LANES; l++)
        if (qm_enq_valid[l])
          check_record(l, qm_enq_data[40*l +: 40]);
      foreach (flow_closing[i])
        flow_close(flow_closing[i]);
      flow_closing.delete();

      if (inflight.size() == 0 && pending.size() == 0)
        idle_cycles++;
      else
        idle_cycles = 0;

      if (window_open) begin
        window_cycles++;
        for (int l = 0; l < LANES; l++)
          window_records += qm_enq_valid[l];
      end
    end

    // Next descriptor, held until accepted, with random data while idle
    if (core_rst_n && sending && pending.size() > 0) begin
      qm_desc_valid <= 1'b1;
      qm_desc_data <= pending[0];
    end else begin
      qm_desc_valid <= 1'b0;
      qm_desc_data <= 48'({$urandom, $urandom});
    end
  end

  // The queue manager's handles go with the core reset, so every accepted descriptor is forgotten.
  always @(negedge core_rst_n) begin
    inflight.delete();
    pending.delete();
    flow_forget();
    qm_desc_valid <= 1'b0;
    mask_write_open = 0;
    enable_off = 1;
    enable_on = 0;
    parity_inject = 0;
    foreach (expected_errors[k])
      expected_errors[k] = 0;
    foreach (stage_shadow[w])
      stage_shadow[w] = '0;
    if (model != null) begin
      model.reset_registers();
      model.forget_tables();
    end
    foreach (entry_used[i])
      entry_used[i] = 0;
  end

  function automatic void accept(logic [47:0] descriptor);
    tracker item;
    mre_prediction outcomes[$];
    logic [20:0] handle;
    handle = descriptor[47:27];
    if (pending.size() == 0 || pending[0] !== descriptor) begin
      fail("accepted descriptor is not the one presented");
      return;
    end
    void'(pending.pop_front());
    if (inflight.exists(handle)) begin
      fail($sformatf("bench reused handle %0d", handle));
      return;
    end
    model.predict_all(descriptor, outcomes, mask_write_open ? WALK_LIMIT : 0);
    foreach (outcomes[i])
      if (outcomes[i].unwritten)
        fail($sformatf("bench sent group %0d that uses an entry it never wrote", descriptor[26:17]));
    item = new(descriptor, cycle, accepted_count);
    item.phase = group_phase;
    item.mask_either = mask_write_open ? WALK_LIMIT : 0;
    item.options = outcomes;
    inflight[handle] = item;
    flow_open[flow_key(descriptor)].push_back(int'(handle));
    accepted_count++;
  endfunction

  function automatic int flow_key(logic [47:0] descriptor);
    return int'(descriptor[26:8]);
  endfunction

  function automatic void flow_close(logic [47:0] descriptor);
    int key;
    int handle;
    int handles[$];
    key = flow_key(descriptor);
    handle = int'(descriptor[47:27]);
    if (!flow_open.exists(key))
      return;
    handles = flow_open[key];
    foreach (handles[i])
      if (handles[i] == handle) begin
        handles.delete(i);
        break;
      end
    if (handles.size() == 0)
      flow_open.delete(key);
    else
      flow_open[key] = handles;
  endfunction

  function automatic void flow_forget();
    flow_open.delete();
    flow_closing.delete();
    port_order.delete();
  endfunction

  // A descriptor starts only after every earlier descriptor of its flow has presented its last record. A last
  // record in the same cycle as the later first record counts as late, because the later walk must have been
  // dispatched several edges before.
  function automatic void check_flow(tracker item, logic [39:0] record);
    int key;
    int port_key;
    key = flow_key(item.descriptor);
    if (item.position == 0 && flow_open.exists(key) && flow_open[key][0] != int'(item.descriptor[47:27]))
      fail($sformatf("descriptor 0x%012h starts before handle %0d of its flow (group %0d, source %0d/%0d) has ended",
                     item.descriptor, flow_open[key][0], item.descriptor[26:17], item.descriptor[16:14],
                     item.descriptor[13:8]));
    port_key = (key << 6) | int'(record[18:13]);
    if (port_order.exists(port_key) && port_order[port_key] > item.order) begin
      if (!item.order_reported)
        fail($sformatf("port %0d gets a record of descriptor 0x%012h after one of a later descriptor of its flow",
                       record[18:13], item.descriptor));
      item.order_reported = 1;
    end else begin
      port_order[port_key] = item.order;
    end
  endfunction

  // A pending table write can reach descriptors already waiting in the queue, so their outcomes are widened.
  function automatic void widen_inflight();
    mre_prediction outcomes[$];
    mre_prediction kept[$];
    bit agrees;
    foreach (inflight[h]) begin
      if (inflight[h].mask_either > 0)
        fail("bench: a table write while a port mask write is still open for descriptors in flight");
      model.predict_all(inflight[h].descriptor, outcomes, inflight[h].mask_either);
      kept.delete();
      foreach (outcomes[i]) begin
        agrees = outcomes[i].records.size() >= inflight[h].position;
        for (int r = 0; agrees && r < inflight[h].position; r++)
          agrees = outcomes[i].records[r] === inflight[h].options[0].records[r];
        if (agrees)
          kept.push_back(outcomes[i]);
      end
      if (kept.size() != 0) begin
        inflight[h].options = kept;
        if (group_phase == 1)
          inflight[h].phase = 1;
      end
    end
  endfunction

  // PORT MASK WRITES
  function automatic bit agrees_so_far(tracker item, mre_prediction outcome);
    if (outcome.records.size() < item.position)
      return 0;
    for (int r = 0; r < item.position; r++)
      if (outcome.records[r] !== item.options[0].records[r])
        return 0;
    return 1;
  endfunction

  // A mask write is raised: every entry may now take either mask. Entries already presented took the mask then in
  // force, the old one now, and the entry of the latest record may have taken either, if its records allow it.
  function automatic bit widen_mask(tracker item);
    mre_prediction kept[$];
    mre_prediction base;
    mre_prediction candidate;
    int old_positions[$];
    int latest;
    foreach (item.options[i]) begin
      latest = item.options[i].decided_through;
      base = model.predict(item.descriptor, item.options[i].group_read, item.options[i].list_read, WALK_LIMIT,
                           old_positions);
      positions_within(base.mask_choices, 0, latest - 1, old_positions);
      for (int choice = 0; choice < 2; choice++) begin
        if (choice == 1) begin
          int found[$];
          positions_within(base.mask_choices, latest, latest, found);
          if (found.size() == 0)
            break;
          old_positions.push_back(latest);
        end
        candidate = model.predict(item.descriptor, item.options[i].group_read, item.options[i].list_read,
                                  WALK_LIMIT, old_positions);
        candidate.group_choice = item.options[i].group_choice;
        candidate.list_choice = item.options[i].list_choice;
        candidate.decided_through = latest;
        if (agrees_so_far(item, candidate))
          kept.push_back(candidate);
      end
      old_positions.delete();
    end
    if (kept.size() == 0)
      return 0;
    item.options = kept;
    item.mask_either = WALK_LIMIT;
    return 1;
  endfunction

  function automatic void positions_within(input int from[$], input int low, input int high, ref int into[$]);
    into.delete();
    foreach (from[i])
      if (from[i] >= low && from[i] <= high)
        into.push_back(from[i]);
  endfunction

  // reg_ack rose: walk positions from mask_either on must have taken the new mask.
  function automatic bit narrow_mask(tracker item, int mask_either);
    mre_prediction kept[$];
    mre_prediction option;
    int choices[$];
    bit late;
    foreach (item.options[i]) begin
      option = item.options[i];
      late = 0;
      foreach (option.old_positions[k])
        if (option.old_positions[k] >= mask_either)
          late = 1;
      if (!late) begin
        positions_within(option.mask_choices, 0, mask_either - 1, choices);
        option.mask_either = mask_either;
        option.mask_choices = choices;
        kept.push_back(option);
      end
    end
    if (kept.size() == 0)
      return 0;
    item.options = kept;
    item.mask_either = mask_either;
    return 1;
  endfunction

  // Before a record is matched, each outcome branches on every entry from the one after its latest seen entry to
  // the entry of this record whose copies the old mask would change. Entries past this record's cannot change it
  // unless a branch empties the entries up to it, so the branches are branched again until they reach no further.
  function automatic void branch_mask(tracker item, ref mre_prediction branches[$]);
    mre_prediction work[$];
    int branched[$];           // entries up to this one are chosen, for each outcome in work
    mre_prediction option;
    mre_prediction candidate;
    int from;
    int reach;
    int open[$];
    int old_positions[$];
    branches.delete();
    foreach (item.options[i]) begin
      work.push_back(item.options[i]);
      branched.push_back(item.options[i].decided_through);
    end
    while (work.size() != 0) begin
      option = work.pop_front();
      from = branched.pop_front();
      if (item.position >= option.records.size() || option.positions[item.position] == RELEASE)
        reach = WALK_LIMIT;
      else
        reach = option.positions[item.position];
      positions_within(option.mask_choices, from + 1, reach, open);
      if (open.size() == 0) begin
        branches.push_back(option);
        continue;
      end
      if (open.size() > 12 || branches.size() + work.size() > 4096) begin
        fail($sformatf("descriptor 0x%012h has too many entries to choose a port mask for at once", item.descriptor));
        branches.push_back(option);
        continue;
      end
      for (int choice = 0; choice < (1 << open.size()); choice++) begin
        old_positions.delete();
        foreach (option.old_positions[k])
          if (option.old_positions[k] <= from || option.old_positions[k] > reach)
            old_positions.push_back(option.old_positions[k]);
        foreach (open[k])
          if (choice[k])
            old_positions.push_back(open[k]);
        old_positions.sort();
        candidate = model.predict(item.descriptor, option.group_read, option.list_read, option.mask_either,
                                  old_positions);
        candidate.group_choice = option.group_choice;
        candidate.list_choice = option.list_choice;
        candidate.decided_through = option.decided_through;
        work.push_back(candidate);
        branched.push_back(reach);
      end
    end
  endfunction

  // An entry's list read is requested no earlier than the edge after its descriptor's acceptance edge, and a
  // successor no earlier than four edges after its entry. Walk positions from the returned count on are
  // therefore requested after reg_ack rose between core_clk edges ack_edge and ack_edge + 1.
  function automatic int mask_either_at(longint accept_edge, longint ack_edge);
    if (ack_edge < accept_edge + 1)
      return 0;
    return int'((ack_edge - accept_edge - 1) / 4) + 1;
  endfunction

  always @(posedge reg_ack) begin
    if (mask_write_open) begin
      mask_write_open = 0;
      mask_free_after_ack = 0;
      mask_narrowed = 0;
      mask_ack_edge = cycle;
      foreach (inflight[h]) begin
        int either;
        int choices;
        either = mask_either_at(inflight[h].accept_edge, cycle);
        choices = inflight[h].options[0].mask_choices.size();
        if (either < inflight[h].mask_either && !narrow_mask(inflight[h], either))
          fail($sformatf("descriptor 0x%012h, accepted at core_clk edge %0d, took the old port mask on an entry requested after reg_ack rose at edge %0d: %0d records seen",
                         inflight[h].descriptor, inflight[h].accept_edge, cycle, inflight[h].position));
        if (inflight[h].mask_either > 0)
          mask_free_after_ack++;
        if (inflight[h].options[0].mask_choices.size() < choices)
          mask_narrowed++;
      end
    end
  end

  function automatic void check_record(int lane, logic [39:0] record);
    tracker item;
    mre_prediction branches[$];
    mre_prediction matched[$];
    logic [20:0] handle;
    int position;
    bit known;
    handle = record[39:19];
    if (!inflight.exists(handle)) begin
      fail($sformatf("lane %0d presents a record of a handle not in flight: %s", lane, describe(record)));
      return;
    end
    item = inflight[handle];
    check_flow(item, record);

    if (item.lane < 0) begin
      item.lane = lane;
      item.first_edge = cycle - 1;
    end else if (item.lane != lane) begin
      fail($sformatf("handle %0d moved from lane %0d to lane %0d", handle, item.lane, lane));
    end

    // A stack copy may go to a disabled port, a local copy never
    if (record[18:13] < PORTS && record[18:13] != model.east_port && record[18:13] != model.west_port
        && model.port_disable[record[18:13]] && (item.mask_either == 0 || model.port_disable_old[record[18:13]]))
      fail($sformatf("lane %0d presents a local copy to disabled port %0d: %s", lane, record[18:13],
                     describe(record)));

    branch_mask(item, branches);
    foreach (branches[i])
      if (branches[i].records.size() > item.position && branches[i].records[item.position] === record) begin
        position = branches[i].positions[item.position];
        if (position == RELEASE)
          branches[i].decided_through = WALK_LIMIT;
        else if (position > branches[i].decided_through)
          branches[i].decided_through = position;
        known = 0;
        foreach (matched[k])
          if (matched[k].same_choice(branches[i]))
            known = 1;
        if (!known)
          matched.push_back(branches[i]);
      end
    if (matched.size() == 0) begin
      if (item.options[0].records.size() > item.position)
        fail($sformatf("lane %0d record %0d of descriptor 0x%012h: expected %s, got %s", lane, item.position,
                       item.descriptor, describe(item.options[0].records[item.position]), describe(record)));
      else
        fail($sformatf("lane %0d record after the last of descriptor 0x%012h: %s", lane, item.descriptor,
                       describe(record)));
      flow_close(item.descriptor);
      inflight.delete(handle);
      return;
    end
    item.options = matched;

    position = matched[0].positions[item.position];
    if (position >= 0) begin
      if (!item.entry_edges.exists(position)) begin
        item.entry_edges[position] = cycle - 1;
        item.entry_sizes[position] = 0;
      end
      item.entry_sizes[position]++;
    end
    item.position++;

    if (record[0]) begin
      item.last_edge = cycle - 1;
      if (matched[0].error != ERR_NONE)
        expected_errors[matched[0].error]++;
      if (keep_finished)
        finished[handle] = item;
      flow_closing.push_back(item.descriptor);
      inflight.delete(handle);
      completed_count++;
    end
  endfunction

  // REGISTER HANDSHAKE MONITOR
  logic previous_ack;
  logic previous_req;
  logic [31:0] previous_rdata;
  int cfg_reset_edges;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_reset_edges++;
      if (judging && cfg_reset_edges > 1 && reg_ack !== 1'b0)
        fail("reg_ack is not low while the cfg domain is in reset");
    end else if (judging) begin
      cfg_reset_edges = 0;
      if (reg_ack && !previous_ack && !previous_req)
        fail("reg_ack rose without a request");
      if (!reg_ack && previous_ack && reg_req)
        fail("reg_ack fell while reg_req was still high");
      if (reg_ack && previous_ack && reg_rdata !== previous_rdata)
        fail("reg_rdata changed while reg_ack was high");
      if (core_reset_open && !core_rst_n && reg_ack)
        fail("a register request was acknowledged while the core domain was in reset");
    end
    previous_ack = cfg_rst_n ? reg_ack : 1'b0;
    previous_req = reg_req;
    previous_rdata = reg_rdata;
  end

  always @(posedge reg_ack) begin
    ack_rises++;
    if (judging && ack_reset_checked && core_rst_n !== 1'b1)
      fail("reg_ack rose while core_rst_n was low");
  end

  // TEST SUITE
  // Tests are class methods because Verilator inlines module tasks into their callers, and all of them in one
  // coroutine of the initial block take many minutes to compile.
  class test_suite;

    // REGISTER ACCESS
    task reg_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                    output logic [31:0] rdata, input int timeout = 200);
      bit acknowledged;
      raise_request(write, address, data, timeout, acknowledged);
      if (!acknowledged) begin
        @(negedge cfg_clk);
        reg_req = 1'b0;
        rdata = 'x;
        return;
      end
      rdata = reg_rdata;
      if (write && rdata !== 32'd0)
        fail($sformatf("reg_rdata is 0x%08h after a write of 0x%03h", rdata, address));
      drop_request(address, timeout);
    endtask

    // Raises a request and returns with reg_req still high once reg_ack is high
    task raise_request(input bit write, input logic [9:0] address, input logic [31:0] data, input int timeout,
                       output bit acknowledged);
      int waited;
      @(negedge cfg_clk);
      reg_req = 1'b1;
      reg_write = write;
      reg_addr = address;
      reg_wdata = data;

      waited = 0;
      do begin
        @(posedge cfg_clk);
        waited++;
      end while (reg_ack !== 1'b1 && waited < timeout);
      acknowledged = reg_ack === 1'b1;
      if (!acknowledged)
        fail($sformatf("no reg_ack for %s of 0x%03h", write ? "write" : "read", address));
    endtask

    task drop_request(input logic [9:0] address, input int timeout);
      int waited;
      @(negedge cfg_clk);
      reg_req = 1'b0;
      reg_write = 1'($urandom);
      reg_addr = 10'($urandom);
      reg_wdata = $urandom;

      waited = 0;
      do begin
        @(posedge cfg_clk);
        waited++;
      end while (reg_ack !== 1'b0 && waited < timeout);
      if (reg_ack !== 1'b0)
        fail($sformatf("reg_ack stays high after the request of 0x%03h fell", address));
    endtask

    task reg_write_word(input logic [9:0] address, input logic [31:0] data);
      logic [31:0] ignored;
      if (address == CTRL && data[0])
        enable_off = 0;
      if (address == CTRL)
        enable_on = 0;
      reg_access(1'b1, address, data, ignored);
      if (address == CTRL) begin
        enable_off = !data[0];
        enable_on = data[0];
        parity_inject = data[1];
      end
      if (address >= STAGE0 && address < STAGE0 + 4)
        stage_shadow[address - STAGE0] = data;
      if (address >= ERR0 && address < ERR0 + ERROR_KINDS)
        expected_errors[address - ERR0] = 0;
    endtask

    task reg_read_word(input logic [9:0] address, output logic [31:0] data);
      reg_access(1'b0, address, 32'd0, data);
    endtask

    // A read raised at once, not at the next cfg_clk falling edge
    task reg_read_now(input logic [9:0] address, output logic [31:0] data);
      int waited;
      reg_req = 1'b1;
      reg_write = 1'b0;
      reg_addr = address;
      reg_wdata = 32'd0;
      waited = 0;
      do begin
        @(posedge cfg_clk);
        waited++;
      end while (reg_ack !== 1'b1 && waited < 200);
      if (reg_ack !== 1'b1) begin
        fail($sformatf("no reg_ack for read of 0x%03h", address));
        @(negedge cfg_clk);
        reg_req = 1'b0;
        data = 'x;
        return;
      end
      data = reg_rdata;
      drop_request(address, 200);
    endtask

    task reg_expect(input logic [9:0] address, input logic [31:0] expected, input string what);
      logic [31:0] data;
      reg_read_word(address, data);
      if (data !== expected)
        fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
    endtask

    // TABLE ACCESS
    task write_stage(input logic [127:0] entry);
      for (int w = 0; w < 4; w++)
        if (stage_shadow[w] !== entry[32*w +: 32])
          reg_write_word(STAGE0 + 10'(w), entry[32*w +: 32]);
    endtask

    task write_group(input int index, input logic [127:0] entry);
      write_stage(entry);
      reg_write_word(COMMAND, {14'd0, 1'b0, 1'b0, 5'd0, 11'(index)});
      model.group_table[index & 1023] = with_parity(entry, parity_inject);
    endtask

    task write_list(input int index, input logic [127:0] entry);
      write_stage(entry);
      reg_write_word(COMMAND, {14'd0, 1'b0, 1'b1, 5'd0, 11'(index)});
      model.list_table[index] = with_parity(entry, parity_inject);
    endtask

    task read_table(input bit list, input int index, output logic [127:0] entry);
      logic [31:0] word;
      reg_write_word(COMMAND, {14'd0, 1'b1, list, 5'd0, 11'(index)});
      for (int w = 0; w < 4; w++) begin
        reg_read_word(STAGE0 + 10'(w), word);
        entry[32*w +: 32] = word;
        stage_shadow[w] = word;
      end
    endtask

    task expect_table(input bit list, input int index, input string what);
      logic [127:0] entry;
      logic [127:0] expected;
      read_table(list, index, entry);
      expected = list ? model.list_table[index] : model.group_table[index & 1023];
      if (entry !== expected)
        fail($sformatf("%s: %s entry %0d reads %032h, expected %032h", what, list ? "list" : "group", index,
                       entry, expected));
    endtask

    // CONFIGURATION
    task configure(input logic [2:0] module_id, input logic [5:0] east_port, input logic [5:0] west_port,
                   input logic [7:0] east_mask[8], input logic [7:0] west_mask[8]);
      reg_write_word(MODULE, {29'd0, module_id});
      reg_write_word(STACK_PORTS, {18'd0, 2'd0, west_port, 2'd0, east_port});
      for (int s = 0; s < 8; s++)
        reg_write_word(MASK0 + 10'(s), {16'd0, west_mask[s], east_mask[s]});
      model.module_id = module_id;
      model.east_port = east_port;
      model.west_port = west_port;
      model.east_mask = east_mask;
      model.west_mask = west_mask;
    endtask

    task configure_plain(input logic [2:0] module_id);
      logic [7:0] none[8];
      foreach (none[s])
        none[s] = '0;
      configure(module_id, 6'd50, 6'd51, none, none);
    endtask

    task enable(input bit on);
      reg_write_word(CTRL, {30'd0, parity_inject, on});
    endtask

    task set_parity_inject(input bit on);
      reg_write_word(CTRL, {30'd0, on, enable_on});
    endtask

    // LIST BUILDING
    function int allocate_entry(int bank = -1);
      int index;
      for (int tries = 0; tries < 20000; tries++) begin
        index = $urandom_range(ENTRIES - 1);
        if (bank >= 0)
          index = (index & ~3) | bank;
        if (!entry_used[index]) begin
          entry_used[index] = 1;
          return index;
        end
      end
      $fatal(1, "bench ran out of list entries");
      return 0;
    endfunction

    function logic [51:0] random_bitmap(int copies, int port_limit = PORTS);
      logic [51:0] bitmap;
      int port;
      bitmap = '0;
      while ($countones(bitmap) < copies) begin
        port = $urandom_range(port_limit - 1);
        bitmap[port] = 1'b1;
      end
      return bitmap;
    endfunction

    // Writes the list tail first and returns its head.
    task write_chain(input int pointers[$], input logic [51:0] bitmaps[$], input logic [11:0] encaps[$],
                     input bit closed = 1);
      for (int i = pointers.size() - 1; i >= 0; i--) begin
        bit is_end;
        int next;
        is_end = closed && (i == pointers.size() - 1);
        next = (i == pointers.size() - 1) ? (closed ? int'($urandom_range(ENTRIES - 1)) : pointers[0]) :
               pointers[i + 1];
        write_list(pointers[i], make_list_entry(bitmaps[i], 11'(next), encaps[i], is_end));
      end
    endtask

    task build_list(input int length, input int copies_min, input int copies_max, input int port_limit,
                    output int head);
      int pointers[$];
      logic [51:0] bitmaps[$];
      logic [11:0] encaps[$];
      for (int i = 0; i < length; i++) begin
        pointers.push_back(allocate_entry());
        bitmaps.push_back(random_bitmap($urandom_range(copies_max, copies_min), port_limit));
        encaps.push_back(12'($urandom));
      end
      write_chain(pointers, bitmaps, encaps);
      head = pointers[0];
    endtask

    function logic [127:0] group_entry(logic [7:0] bitmap, int own_head, logic [2:0] module_id);
      logic [10:0] heads[8];
      foreach (heads[m])
        heads[m] = 11'($urandom);
      heads[module_id] = 11'(own_head);
      return make_group_entry(bitmap, heads);
    endfunction

    // TRAFFIC
    function logic [20:0] new_handle();
      next_handle = next_handle + 21'd1 + 21'($urandom_range(3));
      return next_handle;
    endfunction

    function logic [47:0] front_port(int group, int src_port);
      return make_descriptor(new_handle(), 10'(group), model.module_id, 6'(src_port), 8'($urandom));
    endfunction

    function logic [47:0] from_stack(int group, bit from_east, int source, logic [7:0] carried);
      return make_descriptor(new_handle(), 10'(group), 3'(source), from_east ? model.east_port : model.west_port,
                             carried);
    endfunction

    // Descriptors of distinct flows: source ports 52 to 63 hold no copy, over consecutive group aliases
    function logic [47:0] spread(int group, int aliases = 1);
      flow_spread++;
      return front_port(group + (flow_spread / 12) % aliases, 52 + flow_spread % 12);
    endfunction

    function void send(logic [47:0] descriptor);
      pending.push_back(descriptor);
    endfunction

    task wait_cycles(input int count);
      repeat (count) @(posedge core_clk);
    endtask

    // Counts rising edges of one clock from the call and returns the first edge after which the port is high, or
    // 0 if it stays low for the whole limit. The port is read 1 ns after each edge.
    task edge_of_rise(input bit on_cfg, input int limit, output int found);
      found = 0;
      for (int k = 1; k <= limit && found == 0; k++) begin
        if (on_cfg)
          @(posedge cfg_clk);
        else
          @(posedge core_clk);
        #1;
        if ((on_cfg ? reg_ack : qm_desc_ready) === 1'b1)
          found = k;
      end
    endtask

    task wait_idle(input int timeout = 20000, input string what = "traffic");
      int waited;
      waited = 0;
      while ((pending.size() != 0 || inflight.size() != 0) && waited < timeout) begin
        @(posedge core_clk);
        waited++;
      end
      if (pending.size() != 0 || inflight.size() != 0) begin
        fail($sformatf("%s did not finish: %0d waiting, %0d in flight", what, pending.size(), inflight.size()));
        foreach (inflight[h])
          $display("  in flight: handle %0d descriptor 0x%012h, %0d of %0d records seen", h,
                   inflight[h].descriptor, inflight[h].position, inflight[h].options[0].records.size());
        pending.delete();
        inflight.delete();
        flow_forget();
      end
      wait_cycles(12);
    endtask

    task check_credits_home(input string what);
      int waited;
      waited = 0;
      while (waited < 100 && (outstanding[0] != 0 || outstanding[LANES-1] != 0 || outstanding[LANES/2] != 0)) begin
        wait_cycles(1);
        waited++;
      end
      wait_cycles(LANES * CREDITS);
      for (int l = 0; l < LANES; l++)
        if (outstanding[l] != 0)
          fail($sformatf("%s: lane %0d still has %0d records outstanding", what, l, outstanding[l]));
    endtask

    // Idle engine, all credits back and one descriptor: the uncontended latency case.
    task send_alone(input logic [47:0] descriptor, output tracker item);
      wait_idle();
      keep_finished = 1;
      send(descriptor);
      wait_idle(2000, "single descriptor");
      item = finished.exists(descriptor[47:27]) ? finished[descriptor[47:27]] : null;
      if (item == null)
        fail($sformatf("descriptor 0x%012h did not complete", descriptor));
    endtask

    // ERROR COUNTERS
    task check_counters(input string what);
      for (int k = 0; k < ERROR_KINDS; k++)
        reg_expect(ERR_ADDRESS[k], 32'(expected_errors[k]), {what, " ", error_name(k), " count"});
    endtask

    task clear_counters();
      for (int k = 0; k < ERROR_KINDS; k++)
        reg_write_word(ERR_ADDRESS[k], $urandom);
    endtask

    // Holds every lane's credits and checks that each lane stops at exactly CREDITS outstanding.
    task probe_credits(input string what, input int group, input int copies_each);
      int count;
      credit_hold = '1;
      count = (LANES * CREDITS) / copies_each + 2 * LANES;
      for (int i = 0; i < count; i++)
        send(spread(group));
      wait_cycles(200);
      for (int l = 0; l < LANES; l++)
        if (outstanding[l] != CREDITS)
          fail($sformatf("%s: lane %0d stopped at %0d records outstanding, expected %0d", what, l, outstanding[l],
                         CREDITS));
      credit_hold = '0;
      wait_idle();
      check_credits_home(what);
    endtask

    // TESTS

    // REGISTERS
    task test_registers();
      logic [31:0] values[int];
      logic [127:0] entry;
      int indices[$];

      // Reset values
      reg_expect(CTRL, 32'd0, "reset");
      reg_expect(MODULE, 32'd0, "reset");
      reg_expect(STACK_PORTS, 32'h3F3F, "reset");
      reg_expect(STATUS, 32'd0, "reset");
      for (int w = 0; w < 4; w++)
        reg_expect(STAGE0 + 10'(w), 32'd0, "reset");
      reg_expect(COMMAND, 32'd0, "reset");
      for (int s = 0; s < 8; s++)
        reg_expect(MASK0 + 10'(s), 32'd0, "reset");
      for (int k = 0; k < ERROR_KINDS; k++)
        reg_expect(ERR_ADDRESS[k], 32'd0, "reset");
      reg_expect(PORT_DISABLE0, 32'd0, "reset");
      reg_expect(PORT_DISABLE1, 32'd0, "reset");
      wait_cycles(20);
      if (qm_desc_ready !== 1'b0)
        fail("qm_desc_ready is high after reset with CTRL.enable 0");

      // Unlisted bits and addresses
      reg_write_word(CTRL, 32'hFFFF_FFFC);
      reg_expect(CTRL, 32'h0000_0000, "unlisted CTRL bits");
      reg_write_word(MODULE, 32'hFFFF_FFFF);
      reg_expect(MODULE, 32'h0000_0007, "MODULE.id width");
      reg_write_word(STACK_PORTS, 32'hFFFF_C0C0);
      reg_expect(STACK_PORTS, 32'h0000_0000, "unlisted STACK_PORTS bits");
      for (int s = 0; s < 8; s++) begin
        reg_write_word(MASK0 + 10'(s), 32'hFFFF_FFFF);
        reg_expect(MASK0 + 10'(s), 32'h0000_FFFF, "MASK width");
      end
      reg_write_word(STATUS, 32'hFFFF_FFFF);
      reg_expect(STATUS, 32'd0, "STATUS is read-only");
      indices = '{10'h009, 10'h00A, 10'h00F, 10'h018, 10'h01F, 10'h025, 10'h02F, 10'h032, 10'h100, 10'h200, 10'h3FF};
      foreach (indices[i]) begin
        reg_write_word(10'(indices[i]), 32'hFFFF_FFFF);
        reg_expect(10'(indices[i]), 32'd0, "unlisted address");
      end

      // Distinct values read back at every address
      values[CTRL] = 32'h0000_0002;
      values[MODULE] = 32'h0000_0005;
      values[STACK_PORTS] = 32'h0000_2A15;
      for (int w = 0; w < 4; w++)
        values[STAGE0 + w] = $urandom;
      for (int s = 0; s < 8; s++)
        values[MASK0 + s] = {16'd0, 16'($urandom)};
      foreach (values[address])
        reg_write_word(10'(address), values[address]);
      foreach (values[address])
        reg_expect(10'(address), values[address], "read-back");
      reg_write_word(STACK_PORTS, 32'h0000_152A);
      reg_expect(STACK_PORTS, 32'h0000_152A, "read-back");
      reg_write_word(MODULE, 32'h0000_0002);
      reg_expect(MODULE, 32'h0000_0002, "read-back");
      reg_write_word(CTRL, 32'h0000_0001);
      reg_expect(CTRL, 32'h0000_0001, "read-back");
      reg_write_word(CTRL, 32'h0000_0000);
      reg_expect(COMMAND, 32'd0, "COMMAND reads 0");

      // Group table: every index bit, both rows, stray staging parity bits ignored
      indices.delete();
      indices.push_back(0);
      for (int b = 0; b < 10; b++)
        indices.push_back(1 << b);
      indices.push_back(1023);
      foreach (indices[i]) begin
        entry = {$urandom, $urandom, $urandom, $urandom};
        write_group(indices[i], entry);
      end
      foreach (indices[i])
        expect_table(0, indices[i], "group table");
      write_group(1024 + 5, {$urandom, $urandom, $urandom, $urandom});
      expect_table(0, 5, "group index bit 10 ignored");
      for (int w = 0; w < 4; w++)
        reg_expect(STAGE0 + 10'(w), model.group_table[5][32*w +: 32], "staging after a read");

      // List: every index bit and every bank
      indices.delete();
      indices.push_back(0);
      for (int b = 0; b < 11; b++)
        indices.push_back(1 << b);
      indices.push_back(2047);
      indices.push_back(1026);
      indices.push_back(1029);
      foreach (indices[i])
        write_list(indices[i], {$urandom, $urandom, $urandom, $urandom});
      foreach (indices[i])
        expect_table(1, indices[i], "list");

      // Injected parity in both tables
      set_parity_inject(1);
      write_group(700, {$urandom, $urandom, $urandom, $urandom});
      write_list(1501, {$urandom, $urandom, $urandom, $urandom});
      reg_expect(CTRL, 32'h0000_0002, "parity_inject read-back");
      set_parity_inject(0);
      write_group(701, {$urandom, $urandom, $urandom, $urandom});
      expect_table(0, 700, "group entry with injected parity");
      expect_table(1, 1501, "list entry with injected parity");
      expect_table(0, 701, "group entry after parity_inject cleared");
      expect_table(0, 0, "group entry 0 untouched");
      expect_table(1, 0, "list entry 0 untouched");

      // A group write with no traffic clears drain at once
      reg_expect(STATUS, 32'd0, "drain after writes without traffic");
    endtask

    // FRONT-PORT AND STACK DESCRIPTORS
    task random_config(output logic [2:0] module_id);
      logic [7:0] east_mask[8];
      logic [7:0] west_mask[8];
      module_id = 3'($urandom_range(7, 1));
      foreach (east_mask[s]) begin
        east_mask[s] = 8'($urandom);
        west_mask[s] = 8'($urandom) | ~east_mask[s];
      end
      configure(module_id, 6'd50, 6'd51, east_mask, west_mask);
    endtask

    task build_groups(input int first, input int count, input logic [2:0] module_id,
                      input int length_max, input int copies_max);
      int head;
      logic [7:0] bitmap;
      for (int g = first; g < first + count; g++) begin
        bitmap = 8'($urandom);
        if (g % 4 == 0)
          bitmap[module_id] = 1'b1;
        build_list($urandom_range(length_max, 1), 0, copies_max, PORTS, head);
        write_group(g, group_entry(bitmap, head, module_id));
      end
    endtask

    function logic [47:0] random_descriptor(int first, int count);
      int group;
      int kind;
      int source;
      group = first + $urandom_range(count - 1);
      kind = $urandom_range(5);
      do
        source = $urandom_range(7);
      while (source == model.module_id);
      case (kind)
        0, 1: return front_port(group, $urandom_range(51));
        2: return make_descriptor(new_handle(), 10'(group), 3'(source), 6'($urandom_range(63)), 8'($urandom));
        3: return from_stack(group, 1, source, 8'($urandom));
        default: return from_stack(group, 0, source, 8'($urandom));
      endcase
    endfunction

    task test_descriptors();
      logic [2:0] module_id;
      logic [7:0] east_mask[8];
      logic [7:0] west_mask[8];

      random_config(module_id);
      build_groups(0, 32, module_id, 4, 5);
      enable(1);

      // Random mix with random gaps
      for (int i = 0; i < 160; i++) begin
        send(random_descriptor(0, 32));
        if ($urandom_range(3) == 0)
          wait_cycles($urandom_range(6));
      end
      wait_idle();
      check_counters("mixed descriptors");

      // Another module, one stack port number for both sides, and queue-manager rotated masks
      module_id = 3'($urandom_range(7));
      foreach (east_mask[s]) begin
        east_mask[s] = 8'($urandom);
        west_mask[s] = 8'($urandom);
      end
      configure(module_id, 6'd49, 6'd49, east_mask, west_mask);
      build_groups(32, 16, module_id, 3, 4);
      for (int i = 0; i < 80; i++)
        send(random_descriptor(32, 16));
      wait_idle();

      // Stack ports inside the front-port range
      configure(module_id, 6'd3, 6'd12, east_mask, west_mask);
      for (int i = 0; i < 80; i++)
        send(random_descriptor(32, 16));
      wait_idle();
      check_counters("stack ports 3 and 12");

      // Disabled in mid-traffic: accepted descriptors still complete
      for (int i = 0; i < 40; i++)
        send(random_descriptor(32, 16));
      wait_cycles(15);
      enable(0);
      wait_cycles(30);
      if (pending.size() == 0)
        fail("every descriptor was accepted before CTRL.enable was cleared");
      if (inflight.size() != 0) begin
        int waited;
        waited = 0;
        while (inflight.size() != 0 && waited < 5000) begin
          wait_cycles(1);
          waited++;
        end
        if (inflight.size() != 0)
          fail("accepted descriptors did not complete while CTRL.enable was 0");
      end
      enable(1);
      wait_idle();
      check_counters("after re-enable");

      lookups_back_to_back();
      port_pairs();
      check_counters("port pairs");
      group_reads_in_traffic();
    endtask

    // Lookups back to back over both table rows, with this module's head in the high half of the group entry and
    // then in the low half
    task lookups_back_to_back();
      logic [2:0] module_ids[2];
      logic [7:0] east_mask[8];
      logic [7:0] west_mask[8];
      int groups[8];
      int head;

      module_ids = '{3'd6, 3'd3};
      foreach (module_ids[k]) begin
        foreach (east_mask[s]) begin
          east_mask[s] = 8'($urandom);
          west_mask[s] = 8'($urandom);
        end
        configure(module_ids[k], 6'd50, 6'd51, east_mask, west_mask);
        for (int g = 0; g < 8; g++) begin
          groups[g] = (g < 4 ? 60 : 600) + 16 * k + g % 4;
          build_list(1, 1, 3, PORTS, head);
          write_group(groups[g], group_entry(8'($urandom) | (8'd1 << module_ids[k]), head, module_ids[k]));
        end
        for (int i = 0; i < 64; i++)
          send(front_port(groups[$urandom_range(7)], $urandom_range(51)));
        wait_idle();
      end
    endtask

    // Runs of ports at each spacing, one from every port, so that every pair of adjacent ports and of ports a power
    // of two plus one apart leads an entry and follows a copy in another. A run that starts below its spacing gets
    // a second entry with port 0 in front. The list is walked on every lane.
    task port_pairs();
      int spacings[$];
      int pointers[$];
      logic [51:0] bitmaps[$];
      logic [11:0] encaps[$];
      logic [51:0] bitmap;
      bit walked[LANES];
      int lanes_walked;

      configure_plain(3'd5);
      spacings = '{1, 2, 3, 5, 9, 17, 33};
      foreach (spacings[k])
        for (int low = 0; low + spacings[k] < PORTS; low++) begin
          bitmap = '0;
          for (int port = low; port < PORTS; port += spacings[k])
            bitmap[port] = 1'b1;
          pointers.push_back(allocate_entry());
          bitmaps.push_back(bitmap);
          encaps.push_back(12'h5A5);
          if (low > 0 && low < spacings[k]) begin
            pointers.push_back(allocate_entry());
            bitmaps.push_back(bitmap | 52'd1);
            encaps.push_back(12'h5A5);
          end
        end
      write_chain(pointers, bitmaps, encaps);
      write_group(80, group_entry(8'h20, pointers[0], 3'd5));

      // One walk per lane in each round, from source ports that hold no copy
      wait_idle();
      keep_finished = 1;
      finished.delete();
      lanes_walked = 0;
      for (int round = 0; round < 4 && lanes_walked < LANES; round++) begin
        for (int l = 0; l < LANES; l++)
          send(front_port(80, 52 + l));
        wait_idle(40000, "port pairs");
        foreach (finished[h])
          walked[finished[h].lane] = 1;
        finished.delete();
        lanes_walked = 0;
        foreach (walked[l])
          lanes_walked += walked[l];
      end
      keep_finished = 0;
      if (lanes_walked < LANES)
        fail($sformatf("port pairs: the list was walked on %0d lanes only", lanes_walked));
    endtask

    // Group table reads of both rows while lookups of both rows stall and resume behind busy lanes. A read that
    // meets a lookup held at the group table just before the capture stage frees must not hand that lookup the
    // entry read for the command, so the staging and every walk are checked.
    task group_reads_in_traffic();
      localparam logic [2:0] MODULE_ID = 3'd2;
      localparam int READS = 200;
      int groups[$];
      int head;
      bit traffic;
      int group;

      wait_idle();
      configure_plain(MODULE_ID);
      for (int g = 0; g < 16; g++) begin
        groups.push_back(g < 8 ? 200 + 3 * g : 700 + 5 * g);
        build_list($urandom_range(4, 2), 1, 4, PORTS, head);
        write_group(groups[g], group_entry(8'($urandom) | (8'd1 << MODULE_ID), head, MODULE_ID));
      end

      traffic = 1;
      fork
        // Steady supply over both rows
        begin
          while (traffic) begin
            while (traffic && pending.size() > 2)
              @(posedge core_clk);
            send(front_port(groups[$urandom_range(15)], $urandom_range(63)));
          end
        end

        // Lanes briefly out of credits
        begin
          while (traffic) begin
            wait_cycles($urandom_range(40, 5));
            credit_hold = LANES'($urandom);
            wait_cycles($urandom_range(12, 2));
            credit_hold = '0;
          end
        end

        // Reads of both rows at every phase of the traffic
        begin
          wait_cycles(200);
          for (int i = 0; i < READS; i++) begin
            group = groups[(i % 2) * 8 + $urandom_range(7)];
            expect_table(0, group, "group read in traffic");
            wait_cycles($urandom_range(7));
          end
          traffic = 0;
        end
      join
      wait_idle(40000, "group reads in traffic");
      check_counters("group reads in traffic");
    endtask

    // LATENCY
    task check_first(input tracker item, input int bound, input string what);
      longint latency;
      if (item == null)
        return;
      latency = item.first_edge - item.accept_edge;
      $display("latency %s: first record at E%0d, last at E%0d", what, latency, item.last_edge - item.accept_edge);
      if (latency > bound)
        fail($sformatf("%s: first record at E%0d, later than E%0d", what, latency, bound));
    endtask

    task check_entry_spacing(input tracker item, input string what);
      if (item == null)
        return;
      foreach (item.entry_edges[p])
        if (item.entry_edges.exists(p + 1) && item.entry_sizes[p] <= 4
            && item.entry_edges[p + 1] - item.entry_edges[p] > 5)
          fail($sformatf("%s: first copies of entries %0d and %0d are %0d cycles apart", what, p, p + 1,
                         item.entry_edges[p + 1] - item.entry_edges[p]));
    endtask

    task test_latency();
      tracker item;
      int pointers[$];
      logic [51:0] bitmaps[$];
      logic [11:0] encaps[$];
      logic [7:0] east_mask[8];
      logic [7:0] west_mask[8];

      foreach (east_mask[s]) begin
        east_mask[s] = 8'h0C;
        west_mask[s] = 8'h30;
      end
      configure(3'd1, 6'd50, 6'd51, east_mask, west_mask);

      // One list per bank, entries of one to four copies, the head holding port 7 alone in list 4
      for (int bank = 0; bank < 5; bank++) begin
        pointers.delete();
        bitmaps.delete();
        encaps.delete();
        for (int i = 0; i < 5; i++) begin
          pointers.push_back(allocate_entry((bank + i) % 4));
          bitmaps.push_back(random_bitmap(1 + (i + bank) % 4, 40));
          encaps.push_back(12'($urandom));
        end
        if (bank == 4) begin
          bitmaps[0] = 52'(1) << 7;
          bitmaps[1] = (52'(1) << 21) | (52'(1) << 33);
        end
        write_chain(pointers, bitmaps, encaps);
        write_group(10 + bank, group_entry(8'h02, pointers[0], 3'd1));
      end
      write_group(20, group_entry(8'h0E, pointers[0], 3'd1));
      write_group(21, group_entry(8'h0C, pointers[0], 3'd1));
      write_group(22, group_entry(8'h00, pointers[0], 3'd1));
      enable(1);

      // First local copy at E8, or E9 with the spare repeater cycle
      for (int bank = 0; bank < 4; bank++) begin
        send_alone(front_port(10 + bank, 45), item);
        check_first(item, 9, $sformatf("head in bank %0d", bank));
        check_entry_spacing(item, $sformatf("list from bank %0d", bank));
      end

      // Head holding only the source port, then an entry with copies: first record at exactly E12
      send_alone(front_port(14, 7), item);
      check_first(item, 13, "head emptied by suppression");
      if (item != null && item.first_edge - item.accept_edge != 12)
        fail($sformatf("head emptied by suppression: first record at E%0d, not E12",
                       item.first_edge - item.accept_edge));
      check_entry_spacing(item, "list after an emptied head");

      // Stack copies first, release only, no walk
      send_alone(front_port(20, 45), item);
      check_first(item, 13, "stack copies before the walk");
      send_alone(front_port(21, 45), item);
      check_first(item, 13, "stack copies alone");
      send_alone(front_port(22, 45), item);
      check_first(item, 13, "release record alone");
      send_alone(from_stack(21, 1, 5, 8'h22), item);
      check_first(item, 13, "stack descriptor, onward copy alone");

      // Back-to-back descriptors: contexts of one lane reading different banks on consecutive cycles
      for (int round = 0; round < 6; round++) begin
        for (int i = 0; i < 2 * LANES + round; i++)
          send(front_port(10 + (i % 5), (i % 3 == 0) ? 7 : 40 + i % 10));
        wait_cycles($urandom_range(30, 10));
      end
      wait_idle();
      check_counters("latency");
    endtask

    // ERRORS AND RELEASE RECORDS
    task test_errors();
      int pointers[$];
      logic [51:0] bitmaps[$];
      logic [11:0] encaps[$];
      int good_head;
      int stall_head;
      int bad;
      int bad_heads[4];
      logic [7:0] east_mask[8];
      logic [7:0] west_mask[8];
      tracker item;

      foreach (east_mask[s]) begin
        east_mask[s] = 8'h03;
        west_mask[s] = 8'hC0;
      end
      configure(3'd2, 6'd50, 6'd51, east_mask, west_mask);

      // Good list: entries (1, 2, 50), (9), end (7)
      pointers = '{allocate_entry(), allocate_entry(), allocate_entry()};
      bitmaps = '{(52'(1) << 1) | (52'(1) << 2) | (52'(1) << 50), 52'(1) << 9, 52'(1) << 7};
      encaps = '{12'h111, 12'h222, 12'h333};
      write_chain(pointers, bitmaps, encaps);
      good_head = pointers[0];

      // End entry with no port at all
      pointers = '{allocate_entry(), allocate_entry()};
      bitmaps = '{52'(1) << 30, 52'(0)};
      encaps = '{12'h444, 12'h555};
      write_chain(pointers, bitmaps, encaps);
      stall_head = pointers[0];

      write_group(100, group_entry(8'h04, good_head, 3'd2));
      write_group(101, group_entry(8'h05, stall_head, 3'd2));
      write_group(102, group_entry(8'h41, good_head, 3'd2));

      // List parity error at the head, and after copies
      set_parity_inject(1);
      bad = allocate_entry();
      write_list(bad, make_list_entry(52'hF, 11'(good_head), 12'h666, 1'b0));
      set_parity_inject(0);
      write_group(103, group_entry(8'h04, bad, 3'd2));
      write_group(104, group_entry(8'h85, bad, 3'd2));
      pointers = '{allocate_entry(), allocate_entry()};
      write_list(pointers[1], make_list_entry(52'h30, 11'(bad), 12'h777, 1'b0));
      write_list(pointers[0], make_list_entry(52'h3, 11'(pointers[1]), 12'h888, 1'b0));
      write_group(105, group_entry(8'h04, pointers[0], 3'd2));

      // Group parity error
      set_parity_inject(1);
      write_group(106, group_entry(8'h07, good_head, 3'd2));
      set_parity_inject(0);

      // Own bit clear in the table: mismatch for stack descriptors carrying it
      write_group(107, group_entry(8'h09, good_head, 3'd2));
      write_group(108, group_entry(8'hC7, good_head, 3'd2));

      // List parity error at the head, one entry in each bank
      for (int bank = 0; bank < 4; bank++) begin
        set_parity_inject(1);
        bad_heads[bank] = allocate_entry(bank);
        write_list(bad_heads[bank], make_list_entry(52'(1) << (20 + bank), 11'(good_head), 12'h990 + 12'(bank), 1'b0));
        set_parity_inject(0);
        write_group(109 + bank, group_entry(8'h04, bad_heads[bank], 3'd2));
      end
      enable(1);

      // Source fields: one group and source module, told apart by the source port alone
      send_alone(front_port(108, 9), item);
      send_alone(front_port(108, 7), item);
      send_alone(from_stack(108, 1, 5, 8'hC7), item);
      send_alone(from_stack(108, 0, 5, 8'hC7), item);
      send_alone(make_descriptor(new_handle(), 10'd108, 3'd5, 6'd9, 8'hC7), item);
      check_counters("source fields");
      send_alone(from_stack(108, 1, 2, 8'hC7), item);
      send_alone(from_stack(108, 0, 2, 8'hC7), item);
      check_counters("frames back at their origin");

      // Emptied end entry after copies: 1, 2, 50, 9 then a release record
      send_alone(front_port(100, 7), item);
      // Ordinary walk with the last flag on port 7
      send_alone(front_port(100, 5), item);
      // Empty end entry
      send_alone(front_port(101, 5), item);
      // Stack copies then the walk
      send_alone(front_port(102, 20), item);
      // Stack descriptors do not suppress their source port
      send_alone(from_stack(100, 1, 6, 8'h04), item);
      send_alone(from_stack(102, 0, 1, 8'hFF), item);
      // Stack descriptor carrying no own bit: onward copy alone, no mismatch
      send_alone(from_stack(102, 1, 4, 8'hC1), item);
      // List parity at the head, with and without stack copies, and after copies
      send_alone(front_port(103, 5), item);
      check_first(item, 13, "list parity at the head");
      send_alone(front_port(104, 5), item);
      send_alone(front_port(105, 5), item);
      check_counters("list parity");
      // Each bad entry counts once, also while the engine idles after reading it
      for (int bank = 0; bank < 4; bank++)
        send_alone(front_port(109 + bank, 5), item);
      wait_cycles(50);
      check_counters("list parity in every bank");
      // Group parity
      send_alone(front_port(106, 5), item);
      check_first(item, 13, "group parity");
      send_alone(from_stack(106, 0, 3, 8'hFF), item);
      // Loop guard from both sides
      send_alone(from_stack(100, 1, 2, 8'hFF), item);
      check_first(item, 13, "loop guard");
      send_alone(from_stack(100, 0, 2, 8'h04), item);
      // Mismatch with an onward copy, and with none
      send_alone(from_stack(107, 1, 6, 8'hC4), item);
      send_alone(from_stack(107, 0, 5, 8'h04), item);
      check_counters("single errors");

      // Errors back to back on every lane
      for (int i = 0; i < 3 * LANES; i++) begin
        send(front_port(103 + (i % 4), 5));
        send(from_stack(100, i % 2, 2, 8'h04));
        send(from_stack(107, i % 2, 1, 8'h04));
      end
      wait_idle();
      check_counters("errors back to back");

      // A write clears one counter alone
      reg_write_word(ERR_ADDRESS[ERR_LOOP], 32'd0);
      check_counters("loop count cleared");
      clear_counters();
      check_counters("counters cleared");
      send_alone(front_port(106, 5), item);
      check_counters("count after clearing");
    endtask

    // CYCLIC LISTS AND THE WALK LIMIT
    task test_walk_limit();
      int pointers[$];
      logic [51:0] bitmaps[$];
      logic [11:0] encaps[$];
      int self_loop;

      configure_plain(3'd4);

      // Two-entry cycle with copies
      pointers = '{allocate_entry(), allocate_entry()};
      bitmaps = '{52'(1) << 3, 52'(1) << 40};
      encaps = '{12'hA01, 12'hA02};
      write_chain(pointers, bitmaps, encaps, 0);
      write_group(200, group_entry(8'h10, pointers[0], 3'd4));

      // Three-entry cycle, one entry emptied by suppression
      pointers = '{allocate_entry(), allocate_entry(), allocate_entry()};
      bitmaps = '{52'(1) << 6, 52'(1) << 8, (52'(1) << 10) | (52'(1) << 6)};
      encaps = '{12'hB01, 12'hB02, 12'hB03};
      write_chain(pointers, bitmaps, encaps, 0);
      write_group(201, group_entry(8'h10, pointers[0], 3'd4));

      // Entry pointing at itself with no port
      self_loop = allocate_entry();
      write_list(self_loop, make_list_entry(52'd0, 11'(self_loop), 12'hC01, 1'b0));
      write_group(202, group_entry(8'h10, self_loop, 3'd4));
      enable(1);

      send(front_port(200, 63));
      send(front_port(201, 6));
      send(front_port(202, 63));
      send(front_port(200, 3));
      wait_idle(40000, "cyclic walks");
      check_counters("walk limit");
      check_credits_home("walk limit");

      // A cyclic walk in every lane and context at once, over all four banks
      pointers = '{allocate_entry(0), allocate_entry(1), allocate_entry(2), allocate_entry(3)};
      bitmaps = '{52'(1) << 12, 52'd0, 52'd0, (52'(1) << 12) | (52'(1) << 31)};
      encaps = '{12'hD01, 12'hD02, 12'hD03, 12'hD04};
      write_chain(pointers, bitmaps, encaps, 0);
      write_group(203, group_entry(8'h10, pointers[0], 3'd4));
      write_group(204, group_entry(8'h10, pointers[0], 3'd4));
      send(front_port(203, 12));
      for (int i = 1; i < LANES * CONTEXTS; i++)
        send(spread(203, 2));
      wait_idle(60000, "cyclic walks in every context");
      check_counters("walk limit in every context");
      check_credits_home("walk limit in every context");

      // NO CHECK OF THE WALK POSITION CLOCK PHASE
      // The edge on which a context's walk position (mre_walker, ptr and count behind walk_gate) loads can't be
      // seen at any output. Clocked on the falling edge, the registers would load half a cycle early the values
      // that the rising edge loads, because their enable and data are settled from the rising edge on. Their
      // readers sample at rising edges and don't read them in that cycle: candidate_ptr takes wi.head or in_next
      // while load or arrive is high, and in_at_limit reads the count of the context whose entry returns at the
      // next edge, which is never one that loads or takes an entry now, since a context has at most one read in
      // flight and a free context none.
    endtask

    // TABLE UPDATES AND DRAIN
    task drain_expect(input logic expected, input string what);
      reg_expect(STATUS, {31'd0, expected}, what);
    endtask

    task drain_wait_clear(input string what);
      logic [31:0] status;
      for (int i = 0; i < 20; i++) begin
        reg_read_word(STATUS, status);
        if (status == 0)
          return;
      end
      fail($sformatf("%s: STATUS.drain stays set", what));
    endtask

    // A walk D looked up before a write to group A stalls on credit, and group B is written before any new
    // descriptor arrives. Drain must stay set until D's last record and read 0 once 8 cycles have passed.
    task drain_two_writes(input int walk_group, input int first_group, input int second_group, input string what);
      logic [47:0] walk;
      logic [20:0] handle;
      int lane;
      int total;
      int waited;

      wait_idle();
      keep_finished = 1;
      credit_hold = '1;
      walk = spread(walk_group);
      handle = walk[47:27];
      send(walk);
      wait_cycles(60);
      if (!inflight.exists(handle) || inflight[handle].position != CREDITS) begin
        fail($sformatf("%s: the walk did not stall after %0d records", what, CREDITS));
        credit_hold = '0;
        wait_idle();
        return;
      end
      lane = inflight[handle].lane;
      total = inflight[handle].options[0].records.size();

      write_group(first_group, model.group_table[first_group]);
      write_group(second_group, model.group_table[second_group]);
      for (int i = 0; i < 3; i++) begin
        drain_expect(1'b1, {what, ": drain after two writes with the walk held"});
        wait_cycles(40);
      end

      // One credit at a time, so STATUS is read with exactly one record of the walk left
      waited = 0;
      while (inflight.exists(handle) && inflight[handle].position < total - 1 && waited < 4 * total) begin
        @(negedge core_clk);
        credit_hold[lane] = 1'b0;
        @(negedge core_clk);
        credit_hold[lane] = 1'b1;
        wait_cycles(6);
        waited++;
      end
      if (!inflight.exists(handle) || inflight[handle].position != total - 1) begin
        fail($sformatf("%s: the walk did not stop one record before its last", what));
      end else begin
        drain_expect(1'b1, {what, ": drain with one record of the walk left"});
        @(negedge core_clk);
        credit_hold[lane] = 1'b0;
        @(negedge core_clk);
        credit_hold[lane] = 1'b1;
        waited = 0;
        while (inflight.exists(handle) && waited < 20) begin
          wait_cycles(1);
          waited++;
        end
        if (inflight.exists(handle))
          fail($sformatf("%s: the last record did not follow its credit", what));
        wait_cycles(8);
        drain_expect(1'b0, {what, ": drain 8 cycles after the walk's last record"});
      end
      credit_hold = '0;
      wait_idle();
    endtask

    // D1, looked up before two writes of group 3, and D3, looked up after both, stop on two lanes with every
    // credit held. Only D1 may hold drain, so a STATUS read raised 12 cycles after D1's last record reads 0 while
    // D3 is still held.
    task test_drain_later_lookup();
      logic [47:0] walk;
      logic [47:0] later;
      logic [20:0] handle;
      logic [20:0] later_handle;
      logic [31:0] status;
      longint last_edge;
      int head;
      int lane;
      int later_lane;
      int waited;

      configure_plain(3'd0);
      build_list(10, 4, 6, PORTS, head);
      write_group(1, group_entry(8'h01, head, 3'd0));
      build_list(1, 1, 1, PORTS, head);
      write_group(3, group_entry(8'h01, head, 3'd0));
      enable(1);
      drain_wait_clear("before the walks");

      // D1 looked up and stopped
      keep_finished = 1;
      credit_hold = '1;
      walk = spread(1);
      handle = walk[47:27];
      send(walk);
      wait_cycles(60);
      if (!inflight.exists(handle) || inflight[handle].position != CREDITS) begin
        fail($sformatf("D1 did not stop after %0d records", CREDITS));
        credit_hold = '0;
        wait_idle();
        return;
      end
      lane = inflight[handle].lane;

      // W1 and W2, the second while drain reads 1
      write_group(3, model.group_table[3]);
      drain_expect(1'b1, "drain after the first write of group 3");
      write_group(3, model.group_table[3]);

      // D3 from another source port, sent again until one stops outside D1's lane
      later_lane = lane;
      for (int i = 0; i < 12 && later_lane == lane; i++) begin
        later = spread(1);
        later_handle = later[47:27];
        send(later);
        wait_cycles(40);
        if (inflight.exists(later_handle) && inflight[later_handle].position == CREDITS)
          later_lane = inflight[later_handle].lane;
      end
      if (later_lane == lane) begin
        fail("no walk looked up after the writes stopped outside D1's lane");
        credit_hold = '0;
        wait_idle();
        return;
      end
      drain_expect(1'b1, "drain with D1 held");

      // D1 ends at edge L, and STATUS is read from edge L + 12
      credit_hold[lane] = 1'b0;
      waited = 0;
      while (inflight.exists(handle) && waited < 400) begin
        wait_cycles(1);
        waited++;
      end
      if (inflight.exists(handle) || !finished.exists(handle)) begin
        fail("D1 did not end after its credits came back");
      end else begin
        last_edge = finished[handle].last_edge;
        while (cycle < last_edge + 12) begin
          @(posedge core_clk);
          #0.1;
        end
        reg_read_now(STATUS, status);
        if (status !== 32'd0)
          fail($sformatf("STATUS read from 12 cycles after D1's last record reads 0x%08h, expected 0", status));
        if (!inflight.exists(later_handle) || inflight[later_handle].position != CREDITS)
          fail("D3 did not stay held on its lane");
      end
      credit_hold = '0;
      wait_idle();
    endtask

    // GROUP TABLE READS BEHIND HELD LOOKUPS
    // Raises a group table read and checks reg_ack by cfg_clk edge READ_BOUND_CFG_CYCLES after reg_req rose. The
    // request stays up when it is late, so that the caller can return the credits and close the handshake.
    task bounded_group_read(input int group, input string what);
      int found;
      @(negedge cfg_clk);
      reg_req = 1'b1;
      reg_write = 1'b1;
      reg_addr = COMMAND;
      reg_wdata = {14'd0, 1'b1, 1'b0, 5'd0, 11'(group)};
      edge_of_rise(1'b1, READ_BOUND_CFG_CYCLES, found);
      if (found == 0)
        fail($sformatf("%s: no reg_ack for the read of group %0d within %0d cfg_clk cycles", what, group,
                       READ_BOUND_CFG_CYCLES));
      else
        $display("%s: group read acknowledged at cfg_clk edge %0d after reg_req rose", what, found);
    endtask

    task finish_group_read(input int group, input string what);
      logic [127:0] entry;
      logic [31:0] word;
      int waited;
      waited = 0;
      while (reg_ack !== 1'b1 && waited < 5000) begin
        @(posedge cfg_clk);
        waited++;
      end
      if (reg_ack !== 1'b1) begin
        fail($sformatf("%s: no reg_ack for the read of group %0d after the credits came back", what, group));
        @(negedge cfg_clk);
        reg_req = 1'b0;
        return;
      end
      if (reg_rdata !== 32'd0)
        fail($sformatf("%s: reg_rdata is 0x%08h after a write of COMMAND", what, reg_rdata));
      drop_request(COMMAND, 200);
      for (int w = 0; w < 4; w++) begin
        reg_read_word(STAGE0 + 10'(w), word);
        entry[32*w +: 32] = word;
        stage_shadow[w] = word;
      end
      if (entry !== model.group_table[group])
        fail($sformatf("%s: staging holds %032h after the read of group %0d, expected %032h", what, entry, group,
                       model.group_table[group]));
    endtask

    // FLOW ORDER UNDER TABLE COMMANDS
    // Descriptors of four flows (groups 1 and 2, this module, source ports 40 and 41) are offered in every cycle,
    // with each credit back within a cycle of its record, while table commands run back to back on the register
    // port. First group-table reads of group 1 or 2 alternate with group-table writes of group 3, each write
    // storing the entry that the read before it left in the staging, so that no staging write stands between
    // two commands. Then list-table reads of the walked lists' heads alternate with list-table writes of a spare
    // entry. A descriptor that waits in the lookup while the one ahead of it is handed off must still wait for
    // the last record of every earlier descriptor of its flow; check_flow judges that at the ports, for every
    // record. Group 3 and the spare entry are read back at the end.
    task test_flow_commands();
      localparam logic [2:0] MODULE_ID = 3'd5;
      localparam int GROUP_COMMANDS = 1600;
      localparam int LIST_COMMANDS = 400;
      int heads[4];
      int spare;
      int index;
      int accepted_before;
      longint cycle_before;
      bit traffic;

      configure_plain(MODULE_ID);
      for (int g = 1; g <= 3; g++) begin
        build_list($urandom_range(4, 2), 2, 4, 40, heads[g]);
        write_group(g, group_entry(8'd1 << MODULE_ID, heads[g], MODULE_ID));
      end
      spare = allocate_entry();
      write_list(spare, model.list_table[heads[1]]);
      enable(1);
      accepted_before = accepted_count;
      cycle_before = cycle;

      traffic = 1;
      fork
        // Four flows, a descriptor offered in every cycle
        begin
          while (traffic) begin
            while (traffic && pending.size() > 2)
              @(posedge core_clk);
            if (traffic)
              send(front_port(1 + $urandom_range(1), 40 + $urandom_range(1)));
          end
        end

        // Table commands back to back
        begin
          wait_cycles(20);
          for (int i = 0; i < GROUP_COMMANDS; i++) begin
            index = 1 + (i / 2) % 2;
            if (i % 2 == 0) begin
              reg_write_word(COMMAND, {14'd0, 1'b1, 1'b0, 5'd0, 11'(index)});
              foreach (stage_shadow[w])
                stage_shadow[w] = model.group_table[index][32*w +: 32];
            end else begin
              reg_write_word(COMMAND, {14'd0, 1'b0, 1'b0, 5'd0, 11'd3});
              model.group_table[3] = with_parity(model.group_table[index], 1'b0);
            end
          end
          for (int i = 0; i < LIST_COMMANDS; i++) begin
            index = heads[1 + (i / 2) % 2];
            if (i % 2 == 0) begin
              reg_write_word(COMMAND, {14'd0, 1'b1, 1'b1, 5'd0, 11'(index)});
              foreach (stage_shadow[w])
                stage_shadow[w] = model.list_table[index][32*w +: 32];
            end else begin
              reg_write_word(COMMAND, {14'd0, 1'b0, 1'b1, 5'd0, 11'(spare)});
              model.list_table[spare] = with_parity(model.list_table[index], 1'b0);
            end
          end
          traffic = 0;
        end
      join
      wait_idle(40000, "flow order under table commands");
      expect_table(0, 3, "flow order under table commands");
      expect_table(1, spare, "flow order under table commands");
      check_counters("flow order under table commands");
      $display("flow commands: %0d descriptors of four flows in %0d cycles, %0d group and %0d list commands",
               accepted_count - accepted_before, cycle - cycle_before, GROUP_COMMANDS, LIST_COMMANDS);
    endtask

    // A walk held on its lane by credits holds a later descriptor of its flow, and the lookups behind that one
    // fill the group read stages. A group table read must still be made.
    task test_group_read_stall();
      localparam logic [2:0] MODULE_ID = 3'd4;
      logic [47:0] first;
      logic [47:0] second;
      int head;
      int lane;
      int waited;
      int previous;

      configure_plain(MODULE_ID);
      for (int g = 0; g < 8; g++) begin
        build_list(10, 6, 6, PORTS, head);
        write_group(g, group_entry(8'd1 << MODULE_ID, head, MODULE_ID));
      end
      enable(1);

      // A stops after CREDITS records on its lane, and the other lanes get credits
      credit_hold = '1;
      first = front_port(0, 30);
      send(first);
      waited = 0;
      while ((!inflight.exists(first[47:27]) || inflight[first[47:27]].lane < 0) && waited < 100) begin
        wait_cycles(1);
        waited++;
      end
      if (!inflight.exists(first[47:27]) || inflight[first[47:27]].lane < 0) begin
        fail("the first descriptor of group 0 presented no record");
        credit_hold = '0;
        wait_idle();
        return;
      end
      lane = inflight[first[47:27]].lane;
      credit_hold = LANES'(1) << lane;
      wait_cycles(60);
      if (!inflight.exists(first[47:27]) || inflight[first[47:27]].position != CREDITS)
        fail($sformatf("the first descriptor of group 0 did not stop at %0d records on lane %0d", CREDITS, lane));

      // B waits for A, and ten lookups of groups 1 to 7 wait behind B
      second = front_port(0, 30);
      send(second);
      for (int i = 0; i < 10; i++)
        send(front_port(1 + i % 7, i));
      wait_cycles(600);
      if (pending.size() != 0)
        fail("descriptors behind the held flow were not accepted");
      bounded_group_read(5, "one lane held");
      credit_hold = '0;
      finish_group_read(5, "one lane held");
      wait_idle();

      // Every lane held and the queue full
      credit_hold = '1;
      for (int i = 0; i < QUEUE_DEPTH + 80; i++)
        send(spread(0, 8));
      waited = 0;
      while (waited < 60) begin
        previous = accepted_count;
        wait_cycles(1);
        waited = (accepted_count == previous) ? waited + 1 : 0;
      end
      if (qm_desc_ready !== 1'b0 || pending.size() == 0)
        fail("the queue did not fill with every lane held");
      bounded_group_read(6, "every lane held, queue full");
      credit_hold = '0;
      finish_group_read(6, "every lane held, queue full");
      wait_idle(60000, "full queue");
    endtask

    task test_updates();
      int old_head;
      int new_head;
      int pointers[$];
      logic [51:0] bitmaps[$];
      logic [11:0] encaps[$];
      logic [127:0] new_entry;
      int victim;
      int newest_old;
      int oldest_new;
      int long_head;
      int short_head;
      logic [47:0] stalled;
      logic [47:0] second;
      int stalled_lane;
      int second_lane;
      bit traffic;
      bit paused;

      configure_plain(3'd0);

      // Two writes behind one stalled walk, first from the reset state, then after one and after no idle write
      pointers = '{allocate_entry(), allocate_entry(), allocate_entry()};
      bitmaps = '{random_bitmap(10), random_bitmap(10), random_bitmap(10)};
      encaps = '{12'h0C1, 12'h0C2, 12'h0C3};
      write_chain(pointers, bitmaps, encaps);
      write_group(320, group_entry(8'h01, pointers[0], 3'd0));
      write_group(321, group_entry(8'h01, pointers[1], 3'd0));
      write_group(322, group_entry(8'h00, pointers[2], 3'd0));
      enable(1);
      drain_two_writes(320, 320, 321, "two writes behind a walk");
      write_group(322, model.group_table[322]);
      drain_two_writes(320, 322, 321, "two writes after an idle write");
      drain_two_writes(320, 321, 320, "two writes again");
      enable(0);

      build_list(3, 1, 3, PORTS, old_head);
      write_group(300, group_entry(8'h01, old_head, 3'd0));
      build_list(4, 1, 3, PORTS, short_head);
      write_group(301, group_entry(8'h01, short_head, 3'd0));
      enable(1);
      keep_finished = 1;

      // Group rewrite under traffic: lookups in order see the old entry, then the new one
      traffic = 1;
      paused = 0;
      fork
        begin
          for (int i = 0; traffic; i++) begin
            if (!paused)
              send(front_port(300 + (i % 5 == 0), 52 + i % 12));
            wait_cycles($urandom_range(3, 1));
          end
        end
        begin
          wait_cycles(40);
          build_list(4, 1, 3, PORTS, new_head);
          new_entry = with_parity(group_entry(8'h01, new_head, 3'd0), 1'b0);
          model.group_other[300] = new_entry;
          group_phase = 1;
          widen_inflight();
          write_group(300, new_entry);
          model.group_other.delete(300);
          group_phase = 2;
          drain_wait_clear("group rewrite under traffic");

          // Every lookup of the old entry finishes before the list rewrite widens the outcomes again
          paused = 1;
          wait_idle();
          paused = 0;
          wait_cycles(100);

          // List entry rewrite under traffic: a walk sees the old entry or the new one
          victim = new_head;
          new_entry = model.list_table[victim];
          new_entry[51:0] = {new_entry[50:0], new_entry[51]};
          new_entry[75:64] = ~new_entry[75:64];
          new_entry = with_parity(new_entry, 1'b0);
          model.list_other[victim] = new_entry;
          widen_inflight();
          write_list(victim, new_entry);
          model.list_other.delete(victim);
          wait_cycles(40);
          traffic = 0;
        end
      join
      wait_idle();

      newest_old = -1;
      oldest_new = 1 << 30;
      foreach (finished[h])
        if (finished[h].descriptor[26:17] == 300 && finished[h].options.size() == 1) begin
          bit saw_new;
          bit known;
          known = finished[h].phase != 1 || finished[h].options[0].group_choice >= 0;
          saw_new = finished[h].phase == 2 || (finished[h].phase == 1 && finished[h].options[0].group_choice == 1);
          if (known && !saw_new)
            newest_old = finished[h].order > newest_old ? finished[h].order : newest_old;
          if (known && saw_new)
            oldest_new = finished[h].order < oldest_new ? finished[h].order : oldest_new;
        end
      if (newest_old > oldest_new)
        fail($sformatf("lookup %0d saw the old group entry after lookup %0d saw the new one", newest_old,
                       oldest_new));
      finished.delete();

      // A walk stalled by credits across a rewrite keeps drain set until its last record
      pointers = '{allocate_entry(), allocate_entry(), allocate_entry()};
      bitmaps = '{random_bitmap(10), random_bitmap(10), random_bitmap(10)};
      encaps = '{12'h0D1, 12'h0D2, 12'h0D3};
      write_chain(pointers, bitmaps, encaps);
      long_head = pointers[0];
      write_group(302, group_entry(8'h01, long_head, 3'd0));
      drain_wait_clear("before the stall");

      credit_hold = '1;
      stalled = front_port(302, 63);
      send(stalled);
      wait_cycles(60);
      if (!inflight.exists(stalled[47:27]) || inflight[stalled[47:27]].position != CREDITS) begin
        fail("the long walk did not stall after 16 records");
      end else begin
        stalled_lane = inflight[stalled[47:27]].lane;

        // Twenty copies, so that a walk of the new list also stalls on a lane of its own
        build_list(2, 10, 10, PORTS, new_head);
        drain_expect(1'b0, "list writes leave drain clear");
        write_group(302, group_entry(8'h01, new_head, 3'd0));
        drain_expect(1'b1, "drain after the rewrite of a stalled group");

        // Looked up after the first write and stalled too, then a second write
        second = front_port(302, 62);
        send(second);
        send(front_port(302, 61));
        wait_cycles(40);
        second_lane = inflight.exists(second[47:27]) ? inflight[second[47:27]].lane : -1;
        write_group(301, group_entry(8'h01, short_head, 3'd0));
        drain_expect(1'b1, "drain while the first walk is stalled");

        if (second_lane >= 0 && second_lane != stalled_lane && inflight.exists(second[47:27])) begin
          credit_hold[stalled_lane] = 1'b0;
          wait_cycles(80);
          if (inflight.exists(stalled[47:27]))
            fail("the stalled walk did not finish after its credits came back");
          drain_expect(1'b1, "drain extended by the second write");
        end else begin
          $display("note: no second walk stalls outside lane %0d, so the extension is not checked", stalled_lane);
        end
        drain_expect(1'b1, "drain before the last walk ends");
        credit_hold = '0;
        wait_idle();
        drain_wait_clear("after the stalled walks ended");
      end
      credit_hold = '0;
      wait_idle();

      // Drain against walks looked up before a write, with later descriptors streaming or held behind the
      // lanes. Two writes of each kind, so that both generations are the old one once.
      build_list(2, 20, 20, PORTS, long_head);
      write_group(310, group_entry(8'h01, long_head, 3'd0));
      write_group(311, group_entry(8'h00, long_head, 3'd0));
      write_group(312, group_entry(8'h00, long_head, 3'd0));
      build_list(4, 30, 30, PORTS, long_head);
      write_group(313, group_entry(8'h01, long_head, 3'd0));
      write_group(314, group_entry(8'h01, long_head, 3'd0));
      drain_wait_clear("before the drain rounds");
      drain_behind_stream("first stream round");
      drain_behind_lanes("first held round");
      drain_behind_lanes("second held round");
      drain_behind_stream("second stream round");
      check_counters("updates");

      // A walk looked up after two writes, held while an earlier one ends
      test_drain_later_lookup();

      // Flow order under table commands back to back
      wait_idle();
      test_flow_commands();
    endtask

    task wait_done(input logic [20:0] handles[$], input int timeout, input string what);
      int waited;
      bit open;
      waited = 0;
      do begin
        open = 0;
        foreach (handles[i])
          if (inflight.exists(handles[i]))
            open = 1;
        if (open) begin
          @(posedge core_clk);
          waited++;
        end
      end while (open && waited < timeout);
      if (open)
        fail($sformatf("%s: walks did not end within %0d cycles", what, timeout));
    endtask

    // One stalled walk of group 310 per lane, looked up before a write of group 312
    task stall_before_write(input string what, output logic [20:0] handles[$]);
      logic [47:0] descriptor;
      handles.delete();
      wait_idle();
      credit_hold = '1;
      for (int l = 0; l < LANES; l++) begin
        descriptor = spread(310);
        handles.push_back(descriptor[47:27]);
        send(descriptor);
      end
      wait_cycles(60);
      foreach (handles[i])
        if (!inflight.exists(handles[i]))
          fail($sformatf("%s: the walk of handle %0d ended before the write", what, handles[i]));
      write_group(312, model.group_table[312]);
      drain_expect(1'b1, {what, ": drain while walks looked up before the write are held"});
    endtask

    // Release records stream behind the old walks, so work is handed to the lanes in every cycle.
    task drain_behind_stream(input string what);
      logic [20:0] old_handles[$];
      stall_before_write(what, old_handles);
      for (int i = 0; i < 600; i++)
        send(spread(311, 2));
      credit_hold = '0;
      wait_done(old_handles, 2000, what);
      wait_cycles(8);
      drain_expect(1'b0, {what, ": drain after the last old walk, with later descriptors streaming"});
      if (pending.size() == 0)
        fail($sformatf("%s: the stream ran dry before STATUS was read", what));
      wait_idle();
    endtask

    // Long walks looked up after the write fill every free context, and more of them wait in front.
    task drain_behind_lanes(input string what);
      logic [20:0] old_handles[$];
      logic [20:0] held[$];
      logic [20:0] others[$];
      int held_lane;
      stall_before_write(what, old_handles);
      for (int i = 0; i < LANES * CONTEXTS + 15; i++)
        send(spread(313, 2));
      wait_cycles(80);
      drain_expect(1'b1, {what, ": drain while old walks are held and later descriptors wait"});

      // Every old walk but those of one lane ends
      held_lane = inflight.exists(old_handles[0]) ? inflight[old_handles[0]].lane : 0;
      foreach (old_handles[i])
        if (inflight.exists(old_handles[i]) && inflight[old_handles[i]].lane == held_lane)
          held.push_back(old_handles[i]);
        else
          others.push_back(old_handles[i]);
      credit_hold = LANES'(1) << held_lane;
      wait_done(others, 2000, what);
      credit_hold = '1;
      drain_expect(1'b1, {what, ": drain while one lane's old walk is held"});

      // The last old walk ends while the later descriptors are held
      credit_hold = ~(LANES'(1) << held_lane);
      wait_done(held, 2000, what);
      credit_hold = '1;
      wait_cycles(8);
      drain_expect(1'b0, {what, ": drain after the last old walk, with later descriptors held behind the lanes"});
      if (inflight.size() <= LANES * CONTEXTS)
        fail($sformatf("%s: no later descriptor waits in front of the lanes", what));
      credit_hold = '0;
      wait_idle();
    endtask

    // Stack copies held by a credit stall in each context of every lane. Earlier walks on the lane spend its
    // credits exactly and then read a long run of entries without copies, so the held descriptor's only entry
    // reaches an idle expander while its stack copies still wait. More work arrives while those walks read on.
    task stack_copies_stalled();
      logic [7:0] east_mask[8];
      logic [7:0] west_mask[8];
      int first_copies[4];
      int group_by_copies[int];
      int pointers[$];
      logic [51:0] bitmaps[$];
      logic [11:0] encaps[$];
      int head;
      int copies;

      foreach (east_mask[s]) begin
        east_mask[s] = 8'h01;
        west_mask[s] = 8'h02;
      end
      configure(3'd6, 6'd50, 6'd51, east_mask, west_mask);
      build_list(1, 3, 3, PORTS, head);
      write_group(410, group_entry(8'h43, head, 3'd6));

      // First entries of 16, 8, 6 and 5 copies, sharing a tail of a hundred entries without copies
      for (int i = 0; i < 101; i++) begin
        pointers.push_back(allocate_entry());
        bitmaps.push_back((i == 100) ? random_bitmap(1) : 52'd0);
        encaps.push_back(12'h0E0);
      end
      write_chain(pointers, bitmaps, encaps);
      first_copies = '{16, 8, 6, 5};
      for (int g = 0; g < 4; g++) begin
        head = allocate_entry();
        write_list(head, make_list_entry(random_bitmap(first_copies[g]), 11'(pointers[0]), 12'h0E1 + 12'(g), 1'b0));
        write_group(411 + g, group_entry(8'h40, head, 3'd6));
        group_by_copies[first_copies[g]] = 411 + g;
      end

      // Contexts below the held one are busy with walks that spent CREDITS records between them
      for (int busy = 1; busy < CONTEXTS; busy++) begin
        wait_idle();
        check_credits_home("before stack copies were held");
        credit_hold = '1;
        for (int i = 0; i < busy * LANES; i++) begin
          copies = CREDITS / busy + ((i / LANES) < (CREDITS % busy) ? 1 : 0);
          send(spread(group_by_copies[copies]));
        end
        wait_cycles(30);
        for (int l = 0; l < LANES; l++)
          send(spread(410));
        wait_cycles(120);
        credit_hold = '0;
        wait_cycles(20);
        for (int i = 0; i < 2 * LANES; i++)
          send(spread(410));
      end
      wait_idle();

      // Every context is free again, so a group write drains at once
      write_group(410, model.group_table[410]);
      drain_wait_clear("after stack copies were held in every context");
    endtask

    // FLOW ORDER
    // The first descriptor, a long walk, stalls on its lane. A second one of its flow must not start while other
    // lanes have credit, and one of another flow, accepted after the second, waits behind it until the second
    // starts, and no longer. Any lane choice shows a missing hold: on another lane the second walk presents at
    // once, and on the first one's lane the expander interleaves the two.
    task flow_order_held(input int group);
      logic [47:0] first;
      logic [47:0] second;
      logic [47:0] other;
      int first_lane;
      int waited;
      int lanes_taken[$];
      for (int round = 0; round < 2 * LANES; round++) begin
        wait_idle();
        keep_finished = 1;
        finished.delete();
        if (round % 3 == 2)
          first = from_stack(group, round % 2, 3, 8'h40);
        else
          first = front_port(group, 48 + round % 2);
        second = {new_handle(), first[26:0]};
        other = front_port(group, 40 + round % 8);

        send(first);
        waited = 0;
        while (!(inflight.exists(first[47:27]) && inflight[first[47:27]].lane >= 0) && waited < 100) begin
          wait_cycles(1);
          waited++;
        end
        if (!inflight.exists(first[47:27]) || inflight[first[47:27]].lane < 0) begin
          fail("flow order: the first descriptor did not start");
          continue;
        end
        first_lane = inflight[first[47:27]].lane;

        // Starve the first walk's lane alone, or every lane but one other
        if (round % 2 == 0)
          credit_hold = LANES'(1) << first_lane;
        else
          credit_hold = ~(LANES'(1) << ((first_lane + 1 + (round / 2) % (LANES - 1)) % LANES));
        send(second);
        send(other);
        wait_cycles(80);
        if (pending.size() != 0)
          fail("flow order: the later descriptors were not accepted while the first was stalled");
        if (!inflight.exists(first[47:27]))
          fail("flow order: the first descriptor did not stall on its starved lane");
        credit_hold = '0;
        wait_idle();

        if (finished.exists(first[47:27]) && finished.exists(second[47:27]) && finished.exists(other[47:27])) begin
          if (finished[other[47:27]].first_edge <= finished[first[47:27]].last_edge)
            fail($sformatf("flow order: descriptor 0x%012h, accepted behind a held one, started before the hold ended",
                           other));
          // Once the held descriptor has started, nothing holds the one of another flow behind it
          if (finished[other[47:27]].first_edge > finished[second[47:27]].last_edge)
            fail($sformatf("flow order: descriptor 0x%012h waited for the end of 0x%012h, of another flow", other,
                           second));
          lanes_taken.push_back(first_lane);
          lanes_taken.push_back(finished[second[47:27]].lane);
        end
      end
      $write("flow order: lanes of the first and second walk in each round:");
      for (int i = 0; i + 1 < lanes_taken.size(); i += 2)
        $write(" %0d/%0d", lanes_taken[i], lanes_taken[i + 1]);
      $display("");

      // One flow back to back and with up to three other flows between, all waiting together, so that the
      // later descriptor is looked up while the earlier one is being dispatched
      for (int gap = 0; gap < 4; gap++) begin
        wait_idle();
        if (gap == 3)
          first = from_stack(group, 1, 4, 8'h40);
        else
          first = front_port(group, 48 + gap % 2);
        send(first);
        for (int i = 0; i < gap; i++)
          send(front_port(group, 40 + i));
        send({new_handle(), first[26:0]});
        send({new_handle(), first[26:0]});
      end
      wait_idle();
      keep_finished = 0;
      finished.delete();
    endtask

    // Pairs of one flow arrive back to back while slow walks without copies keep the first contexts of every
    // lane busy, so that the first of a pair is loaded into each context in turn as its partner is looked up.
    // A release-only descriptor after each pair moves the first of the next pair on to another lane.
    task flow_pairs(input int pair_group, input int slow_group, input int release_group);
      logic [47:0] first;
      for (int busy = 0; busy < CONTEXTS; busy++) begin
        wait_idle();
        for (int i = 0; i < busy * LANES; i++)
          send(spread(slow_group, 2));
        wait_cycles(30);
        for (int pair = 0; pair < 4 * LANES; pair++) begin
          first = front_port(pair_group + pair % 2, 40 + pair % 8);
          send(first);
          send({new_handle(), first[26:0]});
          send(spread(release_group));
        end
      end
      wait_idle();
    endtask

    // The second of a pair waits for the first, and a release-only descriptor of another flow waits behind it.
    // Once the second starts, the release must not wait for its end. Slow walks without copies fill the lower
    // contexts of every lane, so that the second is loaded into each context of each lane in turn.
    task flow_released(input int pair_group, input int slow_group, input int release_group);
      logic [47:0] first;
      logic [47:0] second;
      logic [47:0] other;
      logic [20:0] handles[$];
      int waited;
      for (int busy = 0; busy < CONTEXTS; busy++) begin
        wait_idle();
        keep_finished = 1;
        for (int i = 0; i < busy * LANES; i++)
          send(spread(slow_group, 2));
        wait_cycles(30);
        for (int round = 0; round < LANES; round++) begin
          first = front_port(pair_group, 40 + round);
          second = {new_handle(), first[26:0]};
          other = spread(release_group);
          send(first);
          send(second);
          send(other);
          waited = 0;
          while (pending.size() != 0 && waited < 100) begin
            wait_cycles(1);
            waited++;
          end
          handles = '{second[47:27], other[47:27]};
          wait_done(handles, 500, "released flow");
          if (finished.exists(second[47:27]) && finished.exists(other[47:27])
              && finished[other[47:27]].first_edge > finished[second[47:27]].last_edge)
            fail($sformatf("flow order: descriptor 0x%012h waited for the end of 0x%012h, of another flow", other,
                           second));
        end
      end
      wait_idle();
      keep_finished = 0;
      finished.delete();
    endtask

    // CREDITS AND THE QUEUE
    task test_credits();
      int head;
      int pointers[$];
      logic [51:0] bitmaps[$];
      logic [11:0] encaps[$];
      int waited;
      int previous;
      int in_flight_full;

      configure_plain(3'd6);
      build_list(3, 8, 8, PORTS, head);
      write_group(400, group_entry(8'h40, head, 3'd6));
      build_list(1, 2, 2, PORTS, head);
      write_group(401, group_entry(8'h40, head, 3'd6));
      for (int g = 420; g < 424; g++)
        write_group(g, group_entry(8'h40, head, 3'd6));

      // Flow order: a long walk, slow walks without copies, short pairs and release records. The slow entries
      // differ in their next pointer alone, so each takes one staging word.
      build_list(4, 12, 12, 40, head);
      write_group(402, group_entry(8'h40, head, 3'd6));
      for (int i = 0; i < 150; i++) begin
        pointers.push_back(allocate_entry());
        bitmaps.push_back(52'd0);
        encaps.push_back(12'h0);
      end
      write_chain(pointers, bitmaps, encaps);
      head = pointers[0];
      write_group(403, group_entry(8'h40, head, 3'd6));
      write_group(404, group_entry(8'h40, head, 3'd6));
      write_group(407, group_entry(8'h00, head, 3'd6));
      build_list(2, 4, 4, 40, head);
      write_group(405, group_entry(8'h40, head, 3'd6));
      write_group(406, group_entry(8'h40, head, 3'd6));
      enable(1);

      flow_order_held(402);
      flow_pairs(405, 403, 407);
      flow_released(405, 403, 407);

      // Starved lanes stop at exactly CREDITS records outstanding
      probe_credits("starvation", 400, 24);

      // One credit releases one record, within two edges of its sampling plus the output register
      credit_hold = '1;
      for (int i = 0; i < 2 * LANES; i++)
        send(spread(400));
      wait_cycles(150);
      for (int round = 0; round < 2 * LANES; round++) begin
        int lane;
        lane = round % LANES;
        previous = received[lane];
        @(negedge core_clk);
        credit_hold[lane] = 1'b0;
        @(negedge core_clk);
        credit_hold[lane] = 1'b1;
        wait_cycles(20);
        if (received[lane] != previous + 1)
          fail($sformatf("lane %0d presents %0d records for one credit", lane, received[lane] - previous));
        else if (record_launch_edge[lane] - credit_sample_edge[lane] > 3)
          fail($sformatf("lane %0d record launched %0d edges after its credit was sampled", lane,
                         record_launch_edge[lane] - credit_sample_edge[lane]));
      end
      credit_hold = '0;
      wait_idle();

      // Credits back in the cycle after each record, so credits and records meet
      credit_delay_min = 0;
      credit_delay_max = 0;
      for (int i = 0; i < 40; i++)
        send(spread(400));
      wait_idle();
      credit_delay_min = 0;
      credit_delay_max = 2;
      for (int i = 0; i < 40; i++)
        send(spread(400 + (i % 2)));
      wait_idle();
      credit_delay_min = 1;
      credit_delay_max = 6;
      probe_credits("after credits met records", 400, 24);

      stack_copies_stalled();

      // Full queue: ready falls only after the queue, input register and contexts are full
      credit_hold = '1;
      for (int i = 0; i < QUEUE_DEPTH + 80; i++)
        send(spread(420, 4));
      waited = 0;
      while (waited < 60) begin
        previous = accepted_count;
        wait_cycles(1);
        waited = (accepted_count == previous) ? waited + 1 : 0;
      end
      in_flight_full = inflight.size();
      $display("queue full with %0d descriptors in flight", in_flight_full);
      if (in_flight_full < QUEUE_DEPTH + 1 + LANES * CONTEXTS)
        fail($sformatf("ready fell with only %0d descriptors in flight", in_flight_full));
      if (qm_desc_ready !== 1'b0)
        fail("qm_desc_ready is high with the queue full");
      credit_hold = '0;
      wait_idle(40000, "full queue");
      check_counters("credits");

      // Group table reads while lookups wait behind held lanes
      test_group_read_stall();
    endtask

    // CORE RESET
    task test_core_reset();
      int heads[4];
      logic [31:0] ignored;
      bit held_write_done;
      int found;
      longint released;
      logic [47:0] looped;
      logic [2:0] module_id;
      logic [7:0] east_mask[8];
      logic [7:0] west_mask[8];
      bit acknowledged;
      int pointers[$];
      logic [51:0] bitmaps[$];
      logic [11:0] encaps[$];

      random_config(module_id);
      build_groups(0, 16, module_id, 4, 6);
      for (int i = 0; i < 4; i++) begin
        build_list(3, 8, 8, PORTS, heads[i]);
        write_group(500 + i, group_entry(8'hFF, heads[i], module_id));
      end
      enable(1);
      east_mask = model.east_mask;
      west_mask = model.west_mask;

      // Mid-traffic with two lanes starved and a queue behind them
      credit_hold = 4'b0011;
      for (int i = 0; i < 200; i++)
        send(random_descriptor(0, 16));
      wait_cycles(150);
      if (inflight.size() == 0)
        fail("no traffic in flight before the core reset");
      #(period_ns * 0.37);
      core_rst_n = 1'b0;
      credit_hold = '0;

      // A register request raised during the reset waits for its end
      wait_cycles(3);
      core_reset_open = 1;
      held_write_done = 0;
      fork
        begin
          reg_access(1'b1, MASK0 + 3, 32'h0000_A5C3, ignored, 2000);
          held_write_done = 1;
        end
      join_none
      wait_cycles(40);
      #(period_ns * 0.61);
      core_rst_n = 1'b1;

      // A descriptor offered from the first cycle after the reset ends, held off while disabled
      send(front_port(500, 63));

      // The open write is made at core_clk edge 5 and acknowledged at the third cfg_clk edge after it
      wait_cycles(5);
      edge_of_rise(1'b1, 6, found);
      if (found != 3)
        fail($sformatf("reg_ack rose at cfg_clk edge %0d after the core's edge 5 past the reset, expected 3", found));
      wait (held_write_done);
      core_reset_open = 0;
      if (pending.size() != 1)
        fail("a descriptor was accepted with CTRL.enable 0 after the core reset");

      // Registers are back at their reset values, the open write made after the reset
      reg_expect(MASK0 + 3, 32'h0000_A5C3, "write held across the core reset");
      reg_expect(CTRL, 32'd0, "CTRL after core reset");
      reg_expect(MODULE, 32'd0, "MODULE after core reset");
      reg_expect(STACK_PORTS, 32'h3F3F, "STACK_PORTS after core reset");
      reg_expect(STATUS, 32'd0, "STATUS after core reset");
      for (int s = 0; s < 8; s++)
        if (s != 3)
          reg_expect(MASK0 + 10'(s), 32'd0, "MASK after core reset");
      for (int w = 0; w < 4; w++)
        reg_expect(STAGE0 + 10'(w), 32'd0, "staging after core reset");
      check_counters("after core reset");

      // Table contents are undefined after a core reset, so every entry in use is written again
      configure(module_id, 6'd50, 6'd51, east_mask, west_mask);
      build_groups(0, 16, module_id, 4, 6);
      for (int i = 0; i < 4; i++) begin
        build_list(3, 8, 8, PORTS, heads[i]);
        write_group(500 + i, group_entry(8'hFF, heads[i], module_id));
      end
      expect_table(0, 500, "group table rewritten after the core reset");
      expect_table(1, heads[1], "list rewritten after the core reset");

      // Enabled: the waiting descriptor goes first, credits reloaded
      enable(1);
      wait_idle();
      probe_credits("credits reloaded by the core reset", 501, 24);
      for (int i = 0; i < 60; i++)
        send(random_descriptor(0, 16));
      wait_idle();
      check_counters("traffic after core reset");

      // Second reset in mid-traffic, with a write that sets CTRL.enable open across it
      credit_hold = LANES'(3);
      for (int i = 0; i < 40; i++)
        send(random_descriptor(0, 16));
      wait_cycles(60);
      if (inflight.size() == 0)
        fail("no traffic in flight before the second core reset");
      #(period_ns * 0.18);
      core_rst_n = 1'b0;
      credit_hold = '0;

      wait_cycles(3);
      core_reset_open = 1;
      held_write_done = 0;
      fork
        begin
          reg_write_word(CTRL, 32'd1);
          held_write_done = 1;
        end
      join_none
      // The release falls mid-cycle, so that edge 1 does not depend on the order of events in one time step
      wait_cycles(30);
      #(period_ns * 0.43);
      core_rst_n = 1'b1;
      released = cycle;

      // Release latency: ready rises at core_clk edge 6 exactly, and a looped stack descriptor, which needs no
      // table entry, is offered from the first cycle and accepted at edge 7
      looped = from_stack(0, 1, 0, 8'hFF);
      keep_finished = 1;
      send(looped);
      edge_of_rise(1'b0, 10, found);
      if (found != 6)
        fail($sformatf("qm_desc_ready rose at core_clk edge %0d after core_rst_n rose, expected 6", found));
      wait (held_write_done);
      core_reset_open = 0;
      wait_idle(2000, "looped descriptor after the core reset");
      if (!finished.exists(looped[47:27]))
        fail("the looped descriptor offered after the core reset did not complete");
      else if (finished[looped[47:27]].accept_edge - released != 7)
        fail($sformatf("the first descriptor after the core reset was accepted at core_clk edge %0d, expected 7",
                       finished[looped[47:27]].accept_edge - released));
      check_counters("looped descriptor after the second core reset");

      // A write acknowledged before a core reset, its request still high across the reset: reg_ack stays high
      // until reg_req falls, and the write is made again once the reset has ended
      raise_request(1'b1, MASK0 + 6, 32'h0000_3C5A, 200, acknowledged);
      wait_cycles(4);
      #(period_ns * 0.26);
      core_rst_n = 1'b0;
      wait_cycles(12);
      #(period_ns * 0.52);
      core_rst_n = 1'b1;
      wait_cycles(12);
      drop_request(MASK0 + 6, 200);
      reg_expect(MASK0 + 6, 32'h0000_3C5A, "write held open across a core reset");

      // TEST MODE
      // With the synchronizers bypassed a domain leaves reset as its pin rises, so a reset pulse needs no clock
      // edge, and a request held open across one is made at core_clk edge 3, two edges sooner than in functional
      // mode
      test_mode = 1'b1;
      @(posedge core_clk);
      #(period_ns * 0.3);
      core_rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      wait_cycles(6);
      #(period_ns * 0.45);
      core_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      wait_cycles(4);

      // A list over all four banks, read back and walked
      configure_plain(3'd3);
      for (int i = 0; i < 8; i++) begin
        pointers.push_back(allocate_entry(i % 4));
        bitmaps.push_back(random_bitmap(1 + i % 4));
        encaps.push_back(12'($urandom));
      end
      write_chain(pointers, bitmaps, encaps);
      write_group(510, group_entry(8'h08, pointers[0], 3'd3));
      foreach (pointers[i])
        expect_table(1, pointers[i], "list written in test mode");
      expect_table(0, 510, "group table written in test mode");
      enable(1);
      for (int i = 0; i < 2 * LANES; i++)
        send(spread(510));
      wait_idle();

      // A write that sets CTRL.enable, held open across a reset pulse between two core_clk edges
      enable(0);
      enable_off = 0;
      raise_request(1'b1, CTRL, 32'd1, 200, acknowledged);
      wait_cycles(4);
      @(posedge core_clk);
      #(period_ns * 0.3);
      core_rst_n = 1'b0;
      #(period_ns * 0.4);
      core_rst_n = 1'b1;
      enable_off = 0;   // the write is made again
      edge_of_rise(1'b0, 10, found);
      if (found != 4)
        fail($sformatf("test mode: qm_desc_ready rose at core_clk edge %0d after a reset pulse, expected 4", found));
      drop_request(CTRL, 200);
      enable_on = 1;
      test_mode = 1'b0;

      // Register requests cut at every phase
      test_reset_handshake();

      // NO CHECK OF THE LIST CAPTURE RESET
      // The reset of a list bank's capture register (mre_list_bank, rdata) can't be seen at any output with
      // scan_en at 0. Without its reset the register loads DOUT at every edge, so it differs from the reset design
      // only while the core domain's rst_n is low and up to the first edge after rst_n rises, from which both load
      // DOUT. Its one reader is the return crossbar's bank_word. At that first edge each lane's data_q loads bank
      // 0's word, the lane mux's default with no bank selected, so no other bank's register is read, and valid_q
      // loads 0 because capture_valid is reset. The next edge reloads data_q from DOUT. The walker uses ret_data
      // only under ret_valid (arrive, exp_from_return, ev_list_parity, ev_walk_limit). tbl_rdata reaches the
      // staging registers only on command_done, which needs tbl_req, also reset. All of these registers share
      // that rst_n, in test mode too.

      // NO CHECK OF THE GROUP CAPTURE RESET
      // The reset of the group table's capture registers (mre_group_lookup, captured) can't be seen at any
      // output. A row's register loads through its clock gate only at the edge where capture_load moves a read of
      // that row into the capture stage, which sets capture_valid and capture_row at the same edge. Its readers
      // need capture_valid, which is reset: the work item is taken only under look_valid, and tbl_rdata reaches
      // the staging registers only on command_done. So a value from before a reset is never read.

      // NO CHECK OF THE WALK LIMIT FLAG RESET
      // The reset of a walker's in_at_limit can't be seen at any output either. It is reloaded at every edge, in
      // reset too, from ctx_count, which is reset, and it is read only with ret_valid (through arrive,
      // exp_from_return and ev_walk_limit). ret_valid rises no sooner than four edges after a reset ends, since a
      // list read must be requested, granted and returned first, and in_at_limit has been reloaded by then.
    endtask

    // REGISTER REQUESTS CUT BY A CORE RESET
    task core_reset_pulse();
      @(posedge core_clk);
      #(period_ns * 0.3);
      core_rst_n = 1'b0;
      wait_cycles(4);
      #(period_ns * 0.45);
      core_rst_n = 1'b1;
      wait_cycles(8);
    endtask

    // Waits for a cfg_clk falling edge at least 1 ns away from the core_clk rising edges, modulo half a core_clk
    // period, so that a reset placed in half-period steps from it never meets a core_clk edge in one time step.
    task request_edge();
      real half;
      real phase;
      half = period_ns / 2.0;
      do begin
        @(negedge cfg_clk);
        phase = $realtime - $floor($realtime / half) * half;
      end while (phase < 1.0 || phase > half - 1.0);
    endtask

    // An access of MASK5 with core_rst_n low for length core_clk cycles from offset ns after reg_req rises. The
    // master samples reg_ack at each cfg_clk rising edge and drops reg_req at the next falling edge. A prompt
    // master samples just after the edge, so reg_req falls half a cycle after reg_ack rises, which the handshake
    // allows although a master clocked by cfg_clk can't do it.
    // A write not acknowledged when the reset starts must be made after it, at core_clk edge 5, and one already
    // acknowledged may be made again. A read not acknowledged must return the reset value 0, and one already
    // acknowledged keeps the value captured with reg_ack.
    task reset_step(input bit write, input bit prompt, input int length, input real offset, output bit lost);
      localparam logic [9:0] TARGET = MASK0 + 5;
      logic [31:0] value;
      logic [31:0] observed;
      logic [31:0] readback;
      bit acknowledged_first;
      bit acknowledged;
      int rises;
      int waited;
      int found;
      string what;

      value = write ? 32'h0000_A271 : 32'h0000_5C3E;
      what = write ? "write" : "read";
      if (prompt)
        what = {"prompt ", what};
      what = $sformatf("%s cut %0.2f ns after reg_req rose, core_rst_n low for %0d cycles", what, offset, length);
      lost = 0;
      core_reset_pulse();
      if (!write)
        reg_write_word(TARGET, value);

      request_edge();
      rises = ack_rises;
      reg_req = 1'b1;
      reg_write = write;
      reg_addr = TARGET;
      reg_wdata = write ? value : $urandom;
      acknowledged_first = 0;
      acknowledged = 0;
      found = 3;
      fork
        begin
          #(offset);
          acknowledged_first = ack_rises != rises;
          core_rst_n = 1'b0;
          #(period_ns * length);
          core_rst_n = 1'b1;
          if (!acknowledged_first) begin
            wait_cycles(5);
            edge_of_rise(1'b1, 6, found);
          end
        end
        begin
          waited = 0;
          do begin
            @(posedge cfg_clk);
            if (prompt)
              #1;
            waited++;
          end while (reg_ack !== 1'b1 && waited < 200);
          acknowledged = reg_ack === 1'b1;
          observed = reg_rdata;
          drop_request(TARGET, 200);
        end
      join
      if (!acknowledged)
        fail($sformatf("%s: no reg_ack", what));
      else if (found != 3)
        fail($sformatf("%s: reg_ack rose at cfg_clk edge %0d after core_clk edge 5 past the reset, expected 3", what,
                       found));

      // Read back after the reset, before any other write
      reg_read_word(TARGET, readback);
      if (write) begin
        if (!acknowledged_first && readback !== value) begin
          lost = 1;
          fail($sformatf("%s before reg_ack: MASK5 reads 0x%08h, the write was not made after the reset", what,
                         readback));
        end else if (readback !== value && readback !== 32'd0) begin
          fail($sformatf("%s after reg_ack: MASK5 reads 0x%08h, neither 0 nor 0x%08h", what, readback, value));
        end
      end else begin
        if (acknowledged && observed !== (acknowledged_first ? value : 32'd0))
          fail($sformatf("%s %s reg_ack: the read returned 0x%08h, expected 0x%08h", what,
                         acknowledged_first ? "after" : "before", observed, acknowledged_first ? value : 32'd0));
        if (readback !== 32'd0)
          fail($sformatf("%s: MASK5 reads 0x%08h after the core reset", what, readback));
      end
    endtask

    task test_reset_handshake();
      int lengths[2];
      int steps;
      int failed;
      int lost_writes;
      int errors_before;
      bit lost;
      real start;
      real ack_at;
      real closed_at;

      ack_reset_checked = 1;
      lengths = '{2, 10};

      // Undisturbed write, to size the sweep up to the end of the handshake
      request_edge();
      start = $realtime;
      reg_req = 1'b1;
      reg_write = 1'b1;
      reg_addr = MASK0 + 5;
      reg_wdata = 32'h0000_A271;
      fork
        begin
          wait (reg_ack === 1'b1);
          ack_at = $realtime - start;
        end
        begin
          @(posedge cfg_clk);
          while (reg_ack !== 1'b1)
            @(posedge cfg_clk);
          drop_request(MASK0 + 5, 200);
        end
      join
      closed_at = $realtime - start;
      steps = int'($ceil((closed_at + CFG_PERIOD_NS) / (period_ns / 2.0)));
      $display("%s: reg_ack at %0.1f ns, handshake closed at %0.1f ns, %0d offsets", test_name, ack_at, closed_at,
               steps);

      // Every offset in half core_clk cycles, both reset lengths, writes then reads, with both masters
      for (int prompt = 0; prompt < 2; prompt++) begin
        failed = 0;
        lost_writes = 0;
        for (int write = 1; write >= 0; write--)
          foreach (lengths[k])
            for (int step = 0; step < steps; step++) begin
              errors_before = errors;
              reset_step(1'(write), 1'(prompt), lengths[k], step * period_ns / 2.0, lost);
              lost_writes += lost;
              if (errors != errors_before)
                failed++;
            end
        $display("%s: %0d accesses cut by a core reset, prompt master %0d: %0d failed, %0d writes lost", test_name,
                 4 * steps, prompt, failed, lost_writes);
      end
      ack_reset_checked = 0;
    endtask

    // CFG RESET
    task test_cfg_reset();
      logic [31:0] observed;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [127:0] old_entry;
      logic [127:0] new_entry;
      logic [127:0] entry;
      logic [2:0] module_id;
      int head;
      bit traffic;
      int ready_edge;
      int ack_edge;

      random_config(module_id);
      module_id = 3'd2;
      configure(module_id, 6'd50, 6'd51, model.east_mask, model.west_mask);
      build_groups(0, 16, module_id, 3, 4);
      build_list(2, 1, 3, PORTS, head);
      write_group(600, group_entry(8'hFF, head, module_id));
      enable(1);
      traffic = 1;

      // Traffic never uses source module 5, whose masks are rewritten below
      fork
        begin
          while (traffic) begin
            case ($urandom_range(2))
              0: send(front_port($urandom_range(15), $urandom_range(51)));
              1: send(from_stack($urandom_range(15), 1, 1, 8'($urandom)));
              default: send(from_stack($urandom_range(15), 0, 3, 8'($urandom)));
            endcase
            wait_cycles($urandom_range(4));
          end
        end
        begin
          // Register writes cut at every point of the handshake
          for (int offset = 0; offset < 10; offset++) begin
            old_value = {16'd0, 16'($urandom)};
            new_value = old_value ^ 32'h0000_FFFF;
            reg_write_word(MASK0 + 5, old_value);
            cut_request(1'b1, MASK0 + 5, new_value, offset, 0.5 + $urandom_range(17));

            // An access in the first cycle after the reset ends
            reg_read_word(MASK0 + 5, observed);
            if (observed !== old_value && observed !== new_value)
              fail($sformatf("MASK5 reads 0x%08h after a cut write, neither 0x%08h nor 0x%08h", observed, old_value,
                             new_value));
            model.east_mask[5] = observed[7:0];
            model.west_mask[5] = observed[15:8];
            reg_expect(CTRL, 32'h0000_0001, "CTRL after a cfg reset");
            reg_expect(MODULE, {29'd0, module_id}, "MODULE after a cfg reset");
            reg_expect(MASK0 + 4, {16'd0, model.west_mask[4], model.east_mask[4]}, "MASK4 after a cfg reset");
          end

          // A table command cut by the reset is made whole or not at all
          for (int offset = 0; offset < 8; offset += 2) begin
            old_entry = model.group_table[600];
            build_list(2, 1, 3, PORTS, head);
            new_entry = with_parity(group_entry(8'hFF, head, module_id), 1'b0);
            write_stage(new_entry);
            cut_request(1'b1, COMMAND, {14'd0, 1'b0, 1'b0, 5'd0, 11'd600}, offset + 3, 0.5 + $urandom_range(17));
            read_table(0, 600, entry);
            if (entry !== old_entry && entry !== new_entry)
              fail($sformatf("group 600 reads %032h after a cut command", entry));
            model.group_table[600] = entry;
            expect_table(0, 0, "group 0 after a cut command");
            for (int i = 0; i < 6; i++)
              send(front_port(600, 63));
          end

          // Read cut by the reset
          cut_request(1'b0, MODULE, 32'hFFFF_FFFF, 2, 5.5);
          reg_expect(MODULE, {29'd0, module_id}, "MODULE after a cut read");
          traffic = 0;
        end
      join
      wait_idle();
      check_counters("cfg reset");

      // Release latency: a write that sets CTRL.enable, raised in the first cycle after the reset, is taken at
      // cfg_clk edge 5, made at the third core_clk edge after it and acknowledged three cfg_clk edges later. The
      // release falls mid-cycle, so that edge 1 does not depend on the order of events in one time step
      enable(0);
      wait_cycles(4);
      @(posedge cfg_clk);
      #(CFG_PERIOD_NS * 0.27);
      cfg_rst_n = 1'b0;
      repeat (3) @(posedge cfg_clk);
      #(CFG_PERIOD_NS * 0.66);
      cfg_rst_n = 1'b1;
      fork
        reg_write_word(CTRL, 32'd1);
        begin
          repeat (5) @(posedge cfg_clk);
          fork
            edge_of_rise(1'b0, 8, ready_edge);
            begin
              wait_cycles(3);
              edge_of_rise(1'b1, 6, ack_edge);
            end
          join
        end
      join
      if (ready_edge != 4)
        fail($sformatf("qm_desc_ready rose at core_clk edge %0d after cfg_clk edge 5 past the cfg reset, expected 4",
                       ready_edge));
      if (ack_edge != 3)
        fail($sformatf("reg_ack rose at cfg_clk edge %0d after the write was made, expected 3", ack_edge));
    endtask

    task cut_request(input bit write, input logic [9:0] address, input logic [31:0] data,
                     input int cycles, input real extra_ns);
      @(negedge cfg_clk);
      reg_req = 1'b1;
      reg_write = write;
      reg_addr = address;
      reg_wdata = data;
      repeat (cycles) @(posedge cfg_clk);
      #(extra_ns);

      // The requester is reset with the port, and its bus goes to random values
      cfg_rst_n = 1'b0;
      reg_req = 1'b0;
      reg_write = 1'($urandom);
      reg_addr = 10'($urandom);
      reg_wdata = $urandom;
      repeat (4) @(posedge cfg_clk);
      #(CFG_PERIOD_NS * 0.4);
      cfg_rst_n = 1'b1;
    endtask

    // SUSTAINED WORKLOAD
    task test_workload();
      localparam int FLOW_PORT_FIRST = 32;   // source ports that no list holds
      localparam int FLOW_PORT_LAST = 49;
      int lists;
      int heads[24];
      int groups;
      int head;
      int length;
      int total_entries;
      int total_copies;
      int window_start;
      real start_ns;
      real end_ns;
      longint milli;

      configure_plain(3'd0);
      lists = 24;
      groups = 3 * lists;
      total_entries = 0;
      total_copies = 0;
      for (int list = 0; list < lists; list++) begin
        int pointers[$];
        logic [51:0] bitmaps[$];
        logic [11:0] encaps[$];
        length = 2 + (list % 5);
        for (int i = 0; i < length; i++) begin
          pointers.push_back(allocate_entry());
          bitmaps.push_back(random_bitmap(1 + ((list + i) % 3), FLOW_PORT_FIRST));
          encaps.push_back(12'($urandom));
          total_copies += 1 + ((list + i) % 3);
        end
        total_entries += length;
        write_chain(pointers, bitmaps, encaps);
        heads[list] = pointers[0];
      end

      // Groups sharing a list have equal entries, so each takes a single command
      for (int g = 0; g < groups; g++) begin
        logic [10:0] same_heads[8];
        foreach (same_heads[m])
          same_heads[m] = 11'(heads[g % lists]);
        write_group(g, make_group_entry(8'h01, same_heads));
      end
      $display("workload lists: %0d lists, %0d entries, %0d copies, %0d groups, %0d flows", lists, total_entries,
               total_copies, groups, groups * (FLOW_PORT_LAST - FLOW_PORT_FIRST + 1));
      credit_delay_min = 1;
      credit_delay_max = 6;
      enable(1);

      // The queue manager keeps qm_desc_valid high throughout
      fork
        begin
          for (int i = 0; i < 1400; i++) begin
            while (pending.size() > 16)
              @(posedge core_clk);
            send(front_port($urandom_range(groups - 1), $urandom_range(FLOW_PORT_LAST, FLOW_PORT_FIRST)));
          end
        end
        begin
          wait_cycles(300);
          window_records = 0;
          window_cycles = 0;
          start_ns = $realtime;
          window_open = 1;
          wait_cycles(1500);
          window_open = 0;
          end_ns = $realtime;
          if (pending.size() == 0)
            fail("the descriptor supply ran dry inside the window");
        end
      join
      wait_idle(40000, "workload");

      milli = (window_records * 1000) / window_cycles;
      $display("FIGURE window_start_ns %0.1f", start_ns);
      $display("FIGURE window_end_ns %0.1f", end_ns);
      $display("FIGURE copies_per_cycle %0d.%03d", milli / 1000, milli % 1000);
      $display("workload: %0d records in %0d cycles, %0d descriptors", window_records, window_cycles,
               accepted_count);
      check_counters("workload");
    endtask

    // PORT MASK
    function int mask_unsettled();
      int count;
      count = 0;
      foreach (inflight[h])
        if (inflight[h].mask_either > 0)
          count++;
      return count;
    endfunction

    task wait_mask_settled();
      int waited;
      waited = 0;
      while (mask_unsettled() != 0 && waited < 20000) begin
        wait_cycles(1);
        waited++;
      end
      if (mask_unsettled() != 0)
        fail("descriptors free to take the previous port mask did not end");
    endtask

    // Descriptors left a choice by the previous write end first, so that two masks are enough for the model.
    task write_port_disable(input int word, input logic [31:0] data);
      logic [51:0] value;
      wait_mask_settled();
      value = model.port_disable;
      if (word == 0)
        value[31:0] = data;
      else
        value[51:32] = data[19:0];
      model.write_port_disable(value);
      foreach (inflight[h])
        if (!widen_mask(inflight[h]))
          fail($sformatf("descriptor 0x%012h fits no outcome once the port mask write is raised",
                         inflight[h].descriptor));
      mask_write_open = 1;
      reg_write_word(word == 0 ? PORT_DISABLE0 : PORT_DISABLE1, data);
      mask_write_open = 0;
    endtask

    task set_port_mask(input logic [51:0] disabled);
      write_port_disable(0, disabled[31:0]);
      write_port_disable(1, {12'($urandom), disabled[51:32]});
    endtask

    task mask_readback(input logic [31:0] low, input logic [31:0] high, input string what);
      write_port_disable(0, low);
      write_port_disable(1, high);
      reg_expect(PORT_DISABLE0, low, what);
      reg_expect(PORT_DISABLE1, {12'd0, high[19:0]}, what);
    endtask

    function logic [51:0] port_set(int ports[$]);
      logic [51:0] bitmap;
      bitmap = '0;
      foreach (ports[i])
        bitmap[ports[i]] = 1'b1;
      return bitmap;
    endfunction

    task mask_list(input int group, input logic [7:0] bitmap, input logic [51:0] bitmaps[$], input int bank);
      int pointers[$];
      logic [11:0] encaps[$];
      foreach (bitmaps[i]) begin
        pointers.push_back(allocate_entry((bank + i) % 4));
        encaps.push_back(12'($urandom));
      end
      write_chain(pointers, bitmaps, encaps);
      write_group(group, group_entry(bitmap, pointers[0], model.module_id));
    endtask

    // Ports of the records seen, in order, with last on the final record alone; 63 is the release record
    task expect_ports(input tracker item, input int ports[$], input string what);
      logic [39:0] records[$];
      string seen;
      bit wrong;
      if (item == null)
        return;
      records = item.options[0].records;
      wrong = records.size() != ports.size();
      foreach (records[i])
        if (!wrong)
          wrong = int'(records[i][18:13]) != ports[i] || records[i][0] != (i == records.size() - 1);
      if (wrong) begin
        seen = "";
        foreach (records[i])
          seen = {seen, $sformatf(" %0d%s", records[i][18:13], records[i][0] ? "L" : "")};
        fail($sformatf("%s: records to ports%s, expected %p with last on the final one", what, seen, ports));
      end
    endtask

    task check_first_exact(input tracker item, input int expected, input string what);
      if (item == null)
        return;
      check_first(item, expected, what);
      if (item.first_edge - item.accept_edge != expected)
        fail($sformatf("%s: first record at E%0d, not E%0d", what, item.first_edge - item.accept_edge, expected));
    endtask

    task test_port_mask();
      tracker item;
      logic [51:0] disabled;
      logic [7:0] east_mask[8];
      logic [7:0] west_mask[8];
      logic [2:0] module_id;
      logic [9:0] neighbours[$];
      logic [31:0] value;
      int head;
      int in_flight;
      bit traffic;
      logic [51:0] walk_bitmaps[$];
      logic [47:0] walk;
      int last_old;
      int first_new;

      // READ-BACK
      reg_expect(PORT_DISABLE0, 32'd0, "reset");
      reg_expect(PORT_DISABLE1, 32'd0, "reset");
      mask_readback(32'hFFFF_FFFF, 32'hFFFF_FFFF, "all ones, PORT_DISABLE1 bits 31:20 read 0");
      mask_readback(32'hAAAA_AAAA, 32'h5555_5555, "alternate bits");
      mask_readback(32'h5555_5555, 32'hAAAA_AAAA, "alternate bits");
      for (int i = 0; i < 4; i++)
        mask_readback($urandom, $urandom, "random bits");
      write_port_disable(0, 32'h0F0F_1234);
      reg_expect(PORT_DISABLE1, {12'd0, model.port_disable[51:32]}, "PORT_DISABLE1 after a write of PORT_DISABLE0");
      write_port_disable(1, 32'hFFF3_C5A6);
      reg_expect(PORT_DISABLE0, model.port_disable[31:0], "PORT_DISABLE0 after a write of PORT_DISABLE1");
      reg_expect(PORT_DISABLE1, 32'h0003_C5A6, "PORT_DISABLE1 read-back");

      // Addresses one bit away are unlisted and leave the mask alone
      neighbours = '{10'h032, 10'h033, 10'h034, 10'h035, 10'h038, 10'h039, 10'h070, 10'h071, 10'h0B0, 10'h0B1,
                     10'h130, 10'h131, 10'h230, 10'h231};
      foreach (neighbours[i]) begin
        reg_write_word(neighbours[i], 32'hFFFF_FFFF);
        reg_expect(neighbours[i], 32'd0, "unlisted address next to the mask");
      end
      reg_expect(PORT_DISABLE0, model.port_disable[31:0], "PORT_DISABLE0 after writes of unlisted addresses");
      reg_expect(PORT_DISABLE1, {12'd0, model.port_disable[51:32]}, "PORT_DISABLE1 after writes of unlisted addresses");

      // DIRECTED WALKS
      // Ports 50 and 51 are also the stack ports, whose copies are never masked
      foreach (east_mask[s]) begin
        east_mask[s] = 8'h0C;
        west_mask[s] = 8'h30;
      end
      configure(3'd1, 6'd50, 6'd51, east_mask, west_mask);
      disabled = port_set('{4, 9, 17, 33, 44, 50, 51});
      set_port_mask(disabled);
      reg_expect(PORT_DISABLE0, disabled[31:0], "directed mask");
      reg_expect(PORT_DISABLE1, {12'd0, disabled[51:32]}, "directed mask");

      mask_list(30, 8'h02, '{port_set('{4}), port_set('{10, 20})}, 0);
      mask_list(31, 8'h02, '{port_set('{4}), port_set('{9, 33}), port_set('{11})}, 1);
      mask_list(32, 8'h02, '{port_set('{7, 17}), port_set('{21})}, 2);
      mask_list(33, 8'h02, '{port_set('{12, 13}), port_set('{44})}, 3);
      mask_list(34, 8'h02, '{port_set('{44, 4, 50, 51})}, 0);
      mask_list(35, 8'h3E, '{port_set('{44, 4, 50, 51})}, 1);
      mask_list(36, 8'h3E, '{port_set('{12, 13}), port_set('{44})}, 2);
      mask_list(37, 8'h02, '{port_set('{3, 50, 51}), port_set('{4, 5})}, 3);
      mask_list(38, 8'h02, '{port_set('{1}), port_set('{4}), port_set('{2})}, 0);
      enable(1);

      // Emptied entries ahead of the first copy, four cycles each
      send_alone(front_port(30, 45), item);
      check_first_exact(item, 12, "head emptied by the mask");
      expect_ports(item, '{10, 20}, "head emptied by the mask");
      send_alone(front_port(31, 45), item);
      check_first_exact(item, 16, "two entries emptied by the mask");
      expect_ports(item, '{11}, "two entries emptied by the mask");
      send_alone(front_port(32, 7), item);
      check_first_exact(item, 12, "head emptied by suppression and the mask");
      expect_ports(item, '{21}, "head emptied by suppression and the mask");
      send_alone(front_port(32, 45), item);
      check_first(item, 9, "head with a copy left by the mask");
      expect_ports(item, '{7, 21}, "head with a copy left by the mask");
      send_alone(from_stack(30, 1, 5, 8'h02), item);
      check_first_exact(item, 12, "stack descriptor, head emptied by the mask");
      expect_ports(item, '{10, 20}, "stack descriptor, head emptied by the mask");
      send_alone(from_stack(31, 1, 6, 8'h02), item);
      check_first_exact(item, 16, "stack descriptor, two entries emptied by the mask");
      expect_ports(item, '{11}, "stack descriptor, two entries emptied by the mask");

      // End entry emptied: the walk ends with a release record
      send_alone(front_port(33, 45), item);
      expect_ports(item, '{12, 13, 63}, "end entry emptied by the mask");
      send_alone(front_port(33, 60), item);
      expect_ports(item, '{12, 13, 63}, "end entry emptied, source port without suppression");
      send_alone(front_port(34, 45), item);
      expect_ports(item, '{63}, "only entry emptied by the mask");
      send_alone(front_port(35, 45), item);
      expect_ports(item, '{50, 51, 63}, "stack copies to disabled ports, walk emptied");
      send_alone(front_port(36, 45), item);
      expect_ports(item, '{50, 51, 12, 13, 63}, "stack copies, end entry emptied");
      send_alone(front_port(38, 45), item);
      expect_ports(item, '{1, 2}, "middle entry emptied by the mask");

      // Every descriptor kind: the walk is masked, stack copies are not
      send_alone(from_stack(31, 0, 6, 8'h06), item);
      expect_ports(item, '{50, 11}, "stack descriptor from the west");
      send_alone(from_stack(36, 1, 4, 8'h32), item);
      expect_ports(item, '{51, 12, 13, 63}, "stack descriptor from the east");
      send_alone(from_stack(37, 0, 3, 8'h02), item);
      expect_ports(item, '{3, 5}, "stack descriptor, local copies to the stack port numbers masked");
      send_alone(make_descriptor(new_handle(), 10'd36, 3'd5, 6'd20, 8'hFF), item);
      expect_ports(item, '{50, 51, 12, 13, 63}, "front-port descriptor from another module");
      send_alone(make_descriptor(new_handle(), 10'd37, 3'd6, 6'd3, 8'h00), item);
      expect_ports(item, '{5}, "front-port descriptor suppressing port 3");
      check_counters("directed walks");

      // STATIC MASK UNDER TRAFFIC
      random_config(module_id);
      disabled = random_bitmap(12) | port_set('{50});
      set_port_mask(disabled);
      build_groups(40, 24, module_id, 5, 6);
      for (int i = 0; i < 200; i++) begin
        send(random_descriptor(40, 24));
        if ($urandom_range(3) == 0)
          wait_cycles($urandom_range(6));
      end
      wait_idle();

      // Back to back
      for (int i = 0; i < 400; i++) begin
        while (pending.size() > 16)
          @(posedge core_clk);
        send(random_descriptor(40, 24));
      end
      wait_idle();
      check_counters("static mask");

      // Stack ports inside the front-port range, disabled as front ports
      configure(module_id, 6'd3, 6'd12, model.east_mask, model.west_mask);
      set_port_mask(disabled | port_set('{3, 12}));
      for (int i = 0; i < 150; i++)
        send(random_descriptor(40, 24));
      wait_idle();
      check_counters("stack ports 3 and 12 disabled");

      // MASK WRITES UNDER TRAFFIC
      configure(module_id, 6'd50, 6'd51, model.east_mask, model.west_mask);
      for (int g = 64; g < 88; g++) begin
        logic [7:0] bitmap;
        build_list($urandom_range(6, 3), 2, 6, PORTS, head);
        bitmap = 8'($urandom);
        if (g % 4 != 0)
          bitmap[module_id] = 1'b1;
        write_group(g, group_entry(bitmap, head, module_id));
      end
      traffic = 1;
      fork
        begin
          while (traffic) begin
            while (inflight.size() + pending.size() > 40)
              wait_cycles(1);
            send(random_descriptor(64, 24));
            wait_cycles($urandom_range(2));
          end
        end
        begin
          for (int w = 0; w < 12; w++) begin
            wait_cycles($urandom_range(160, 60));
            wait_mask_settled();

            // Some walks held by credits across the write
            if (w % 4 == 3)
              credit_hold = LANES'(3) << (w % (LANES - 1));
            value = (w % 2 == 0) ? model.port_disable[31:0] : {12'd0, model.port_disable[51:32]};
            value = (w == 6 || w == 7) ? ~value : value ^ $urandom;
            in_flight = inflight.size();
            write_port_disable(w % 2, value);
            $display("mask write %0d: %0d descriptors in flight at the request; at reg_ack %0d keep a choice of mask, %0d have entries bound to the new one",
                     w, in_flight, mask_free_after_ack, mask_narrowed);
            if (in_flight == 0)
              fail($sformatf("mask write %0d found no descriptor in flight", w));
            wait_cycles(40);
            credit_hold = '0;
          end
          traffic = 0;
        end
      join
      wait_idle();
      reg_expect(PORT_DISABLE0, model.port_disable[31:0], "mask after writes under traffic");
      reg_expect(PORT_DISABLE1, {12'd0, model.port_disable[51:32]}, "mask after writes under traffic");
      check_counters("mask writes under traffic");

      // One long walk alone across a write: its later entries are requested after reg_ack and take the new mask
      set_port_mask('0);
      walk_bitmaps.delete();
      for (int k = 0; k < 24; k++)
        walk_bitmaps.push_back(port_set('{k % 40, 40 + k % 8}));
      mask_list(90, 8'd1 << module_id, walk_bitmaps, 0);
      keep_finished = 1;
      walk = front_port(90, 60);
      send(walk);
      for (int waited = 0; waited < 100 && !(inflight.exists(walk[47:27]) && inflight[walk[47:27]].position >= 2);
           waited++)
        wait_cycles(1);
      write_port_disable(1, 32'h0000_FF00);
      wait_idle();
      item = finished.exists(walk[47:27]) ? finished[walk[47:27]] : null;
      if (item == null) begin
        fail("the long walk across the mask write did not complete");
      end else begin
        last_old = -1;
        first_new = -1;
        foreach (item.options[0].records[r])
          if (item.options[0].records[r][18:13] >= 40 && item.options[0].records[r][18:13] < 48)
            last_old = item.options[0].positions[r];
        for (int k = 0; k < 24 && first_new < 0; k++)
          if (k > last_old)
            first_new = k;
        $display("long walk across a mask write: accepted at E0, reg_ack at E%0d; entries to %0d took the old mask, from %0d the new one",
                 mask_ack_edge - item.accept_edge, last_old, first_new);
        if (first_new < 0)
          fail("the long walk took the old mask on every entry");
      end
    endtask

    // CORE AND CFG RESET WITH THE MASK SET
    task test_mask_reset();
      logic [2:0] module_id;
      logic [7:0] east_mask[8];
      logic [7:0] west_mask[8];
      logic [51:0] disabled;
      logic [31:0] observed;
      logic [31:0] old_value;
      logic [31:0] new_value;
      bit held_read_done;
      bit traffic;
      int found;

      random_config(module_id);
      east_mask = model.east_mask;
      west_mask = model.west_mask;
      set_port_mask(random_bitmap(14));
      build_groups(0, 16, module_id, 4, 6);
      enable(1);
      for (int i = 0; i < 60; i++)
        send(random_descriptor(0, 16));
      wait_idle();

      // Core reset in mid-traffic with two lanes starved and a queue behind them
      credit_hold = LANES'(3);
      for (int i = 0; i < 150; i++)
        send(random_descriptor(0, 16));
      wait_cycles(120);
      if (inflight.size() == 0)
        fail("no traffic in flight before the core reset");
      #(period_ns * 0.41);
      core_rst_n = 1'b0;
      credit_hold = '0;

      // A read of the mask raised during the reset is made at core_clk edge 5 and sees the reset value
      wait_cycles(3);
      core_reset_open = 1;
      held_read_done = 0;
      fork
        begin
          reg_access(1'b0, PORT_DISABLE0, 32'd0, observed, 2000);
          held_read_done = 1;
        end
      join_none
      wait_cycles(30);
      #(period_ns * 0.57);
      core_rst_n = 1'b1;

      // A descriptor offered from the first cycle after the reset waits for CTRL.enable
      send(front_port(0, 63));
      wait_cycles(5);
      edge_of_rise(1'b1, 6, found);
      if (found != 3)
        fail($sformatf("reg_ack rose at cfg_clk edge %0d after the core's edge 5 past the reset, expected 3", found));
      wait (held_read_done);
      core_reset_open = 0;
      if (observed !== 32'd0)
        fail($sformatf("PORT_DISABLE0 read across the core reset returns 0x%08h, expected 0", observed));
      reg_expect(PORT_DISABLE0, 32'd0, "PORT_DISABLE0 after core reset");
      reg_expect(PORT_DISABLE1, 32'd0, "PORT_DISABLE1 after core reset");
      if (pending.size() != 1)
        fail("a descriptor was accepted with CTRL.enable 0 after the core reset");

      // Software writes the mask from the link state, with the tables, before it enables the engine
      configure(module_id, 6'd50, 6'd51, east_mask, west_mask);
      disabled = random_bitmap(10) | port_set('{0, 51});
      set_port_mask(disabled);
      build_groups(0, 16, module_id, 4, 6);
      reg_expect(PORT_DISABLE0, disabled[31:0], "mask rewritten after the core reset");
      reg_expect(PORT_DISABLE1, {12'd0, disabled[51:32]}, "mask rewritten after the core reset");
      enable(1);
      for (int i = 0; i < 120; i++)
        send(random_descriptor(0, 16));
      wait_idle();
      check_counters("traffic after the core reset");

      // A second core reset with the mask set, after which only the tables are written: every port gets copies
      credit_hold = LANES'(3) << 2;
      for (int i = 0; i < 100; i++)
        send(random_descriptor(0, 16));
      wait_cycles(100);
      if (inflight.size() == 0)
        fail("no traffic in flight before the second core reset");
      #(period_ns * 0.23);
      core_rst_n = 1'b0;
      credit_hold = '0;
      wait_cycles(20);
      #(period_ns * 0.52);
      core_rst_n = 1'b1;
      wait_cycles(8);
      configure(module_id, 6'd50, 6'd51, east_mask, west_mask);
      build_groups(0, 16, module_id, 4, 6);
      enable(1);
      for (int i = 0; i < 120; i++)
        send(random_descriptor(0, 16));
      wait_idle();
      check_counters("traffic with the mask left at its reset value");
      set_port_mask(random_bitmap(14));

      // Cfg resets alone under traffic leave the mask
      traffic = 1;
      fork
        begin
          while (traffic) begin
            send(random_descriptor(0, 16));
            wait_cycles($urandom_range(4));
          end
        end
        begin
          for (int offset = 0; offset < 8; offset++) begin
            old_value = $urandom;
            new_value = ~old_value;
            reg_write_word(STAGE0 + 1, old_value);
            cut_request(offset % 2, offset % 2 ? STAGE0 + 1 : PORT_DISABLE1, new_value, offset,
                        0.5 + $urandom_range(17));

            // An access in the first cycle after the reset ends
            reg_expect(PORT_DISABLE0, model.port_disable[31:0], "PORT_DISABLE0 after a cfg reset");
            reg_expect(PORT_DISABLE1, {12'd0, model.port_disable[51:32]}, "PORT_DISABLE1 after a cfg reset");
            reg_read_word(STAGE0 + 1, observed);
            if (observed !== old_value && observed !== new_value)
              fail($sformatf("STAGE1 reads 0x%08h after a cut write, neither 0x%08h nor 0x%08h", observed,
                             old_value, new_value));
            stage_shadow[1] = observed;
            reg_expect(CTRL, 32'h0000_0001, "CTRL after a cfg reset");
          end
          traffic = 0;
        end
      join
      wait_idle();

      // Mask writes cut by a cfg reset are made whole or not at all
      for (int offset = 0; offset < 10; offset += 2) begin
        new_value = model.port_disable[31:0] ^ $urandom;
        cut_request(1'b1, PORT_DISABLE0, new_value, offset, 0.5 + $urandom_range(17));
        reg_read_word(PORT_DISABLE0, observed);
        if (observed !== model.port_disable[31:0] && observed !== new_value)
          fail($sformatf("PORT_DISABLE0 reads 0x%08h after a cut write, neither 0x%08h nor 0x%08h", observed,
                         model.port_disable[31:0], new_value));
        model.write_port_disable({model.port_disable[51:32], observed});
        for (int i = 0; i < 20; i++)
          send(random_descriptor(0, 16));
        wait_idle();
      end
      check_counters("cfg resets with the mask set");
    endtask

  endclass

  // SEQUENCE
  test_suite suite;

  initial begin
    errors = 0;
    cycle = 0;
    judging = 0;
    sending = 1;
    accepted_count = 0;
    completed_count = 0;
    next_handle = 21'(1000);
    keep_finished = 0;
    group_phase = 0;
    enable_off = 1;
    enable_on = 0;
    parity_inject = 0;
    idle_cycles = 0;
    reset_edges = 0;
    cfg_reset_edges = 0;
    core_reset_open = 0;
    flow_spread = 0;
    window_open = 0;
    window_records = 0;
    window_cycles = 0;
    mask_write_open = 0;
    mask_free_after_ack = 0;
    mask_narrowed = 0;
    mask_ack_edge = 0;
    ack_reset_checked = 0;
    ack_rises = 0;
    previous_ack = 0;
    previous_req = 0;
    previous_rdata = 0;
    credit_hold = '0;
    credit_delay_min = 1;
    credit_delay_max = 6;
    foreach (entry_used[i])
      entry_used[i] = 0;
    foreach (expected_errors[k])
      expected_errors[k] = 0;
    foreach (stage_shadow[w])
      stage_shadow[w] = '0;
    model = new();
    suite = new();

    qm_desc_valid = 1'b0;
    qm_desc_data = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed))
        void'($urandom(seed));
    end

    // Both resets together at the start
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    #1;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (8) @(posedge cfg_clk);
    judging = 1;
    #(period_ns * 0.3);
    core_rst_n = 1'b1;
    #(CFG_PERIOD_NS * 0.45);
    cfg_rst_n = 1'b1;
    repeat (4) @(posedge cfg_clk);

    case (test_name)
      "registers": suite.test_registers();
      "descriptors": suite.test_descriptors();
      "latency": suite.test_latency();
      "errors": suite.test_errors();
      "walk_limit": suite.test_walk_limit();
      "updates": suite.test_updates();
      "credits": suite.test_credits();
      "core_reset": suite.test_core_reset();
      "cfg_reset": suite.test_cfg_reset();
      "workload": suite.test_workload();
      "port_mask": suite.test_port_mask();
      "mask_reset": suite.test_mask_reset();
      "drain_later_lookup": suite.test_drain_later_lookup();
      "reset_handshake": suite.test_reset_handshake();
      "group_read_stall": suite.test_group_read_stall();
      "flow_commands": suite.test_flow_commands();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Every accepted descriptor completed, every credit back
    suite.wait_idle();
    suite.check_credits_home("end of run");
    if (qm_errors != 0)
      errors += qm_errors;
    $display("%s: %0d descriptors accepted, %0d completed, %0d cycles", test_name, accepted_count,
             completed_count, cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
