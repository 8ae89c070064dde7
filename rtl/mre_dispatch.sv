// Round-robin hand-off of work items to lanes, in flow order.
module mre_dispatch #(
  parameter int LANES = mre_pkg::LANES,
  parameter int CONTEXTS = mre_pkg::CONTEXTS
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // PRUNED LOOKUP
  input  logic                look_valid,
  input  mre_pkg::work_item_t look_item,
  input  logic                look_marked,
  input  logic                look_group_parity,
  input  logic                look_loop,
  input  logic                look_mismatch,
  input  logic                look_load,
  input  logic [mre_pkg::FLOW_BITS-1:0] next_flow,
  output logic                look_leave,
  output logic                skid_valid,

  // LANES
  input  logic [LANES-1:0]    lane_free,
  input  logic [LANES-1:0][CONTEXTS-1:0] ctx_busy,
  input  logic [LANES-1:0][CONTEXTS-1:0][mre_pkg::FLOW_BITS-1:0] ctx_flow,
  output logic [LANES-1:0]    wi_valid,
  output mre_pkg::work_item_t wi_item,
  output logic                wi_marked,

  // DRAIN AND EVENTS
  input  logic                group_write,
  output logic                skid_marked,
  output logic                ev_group_parity,
  output logic                ev_loop,
  output logic                ev_mismatch
);

  import mre_pkg::*;

  localparam int INDEX_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int SLOTS = LANES * CONTEXTS;

  work_item_t            skid_item;
  logic                  any_free;
  logic                  hold;
  logic                  go;
  logic                  fire;
  logic                  skid_load;
  logic [INDEX_BITS-1:0] pointer;   // lane searched first
  logic [INDEX_BITS-1:0] chosen;

  // LANE CHOICE
  // Only registers feed the choice, so the pruning logic sets the item but
  // not the lane.
  assign any_free = |lane_free;

  always_comb begin
    logic found;
    int unsigned candidate;

    found = 1'b0;
    chosen = pointer;
    for (int i = 0; i < LANES; i++) begin
      candidate = int'(pointer) + i;
      if (candidate >= LANES) begin
        candidate = candidate - LANES;
      end
      if (!found && lane_free[candidate]) begin
        found = 1'b1;
        chosen = INDEX_BITS'(candidate);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (fire) begin
      pointer <= (int'(chosen) == LANES - 1) ? '0 : chosen + 1'b1;
    end
  end

  // FLOW MATCH
  // Each waiting item keeps one bit per context, set where the context holds
  // an unfinished descriptor of the item's flow. A free context can only be
  // loaded with the item handed off at that edge, so its bit takes the
  // comparison with that item instead, at every edge at which the item waits:
  // the capture item's bits at its load and at each hand-off from the skid
  // (whether the capture item moves into the skid or stays, as it does while
  // a table command holds look_valid low), the skid item's as it moves in.
  // The hold at E3 is then an AND-OR of registers.
  logic [FLOW_BITS-1:0] look_flow;
  logic [FLOW_BITS-1:0] skid_flow;
  logic [FLOW_BITS-1:0] wi_flow;
  logic [SLOTS-1:0]     busy;
  logic [SLOTS*FLOW_BITS-1:0] flows;
  logic [SLOTS-1:0]     next_match;
  logic [SLOTS-1:0]     look_match;
  logic [SLOTS-1:0]     skid_match;
  logic                 next_same;   // read stage against the item handed off
  logic                 look_same;   // capture stage against the skid

  assign look_flow = {look_item.group, look_item.src_module, look_item.src_port};
  assign skid_flow = {skid_item.group, skid_item.src_module, skid_item.src_port};
  assign wi_flow = skid_valid ? skid_flow : look_flow;
  assign busy = ctx_busy;
  assign flows = ctx_flow;

  assign next_same = (wi_flow == next_flow);
  assign look_same = (skid_flow == look_flow);

  for (genvar s = 0; s < SLOTS; s++) begin : slot_match
    assign next_match[s] = busy[s] ? (flows[s*FLOW_BITS +: FLOW_BITS] == next_flow) : next_same;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      look_match <= '0;
      skid_match <= '0;
    end else begin
      if (look_load) begin
        look_match <= next_match;
      end else if (fire && skid_valid) begin
        for (int s = 0; s < SLOTS; s++) begin
          look_match[s] <= busy[s] ? look_match[s] : look_same;
        end
      end
      if (skid_load) begin
        for (int s = 0; s < SLOTS; s++) begin
          skid_match[s] <= busy[s] ? look_match[s] : look_same;
        end
      end
    end
  end

  assign hold = skid_valid ? |(skid_match & busy) : |(look_match & busy);

  // HAND-OFF
  // The skid holds the older item, so it goes first. A lookup that finds no
  // lane free, or is held by its flow, waits in the skid, which lets the
  // lookup stop from registers.
  assign go = any_free & ~hold;
  assign fire = (skid_valid | look_valid) & go;
  assign wi_item = skid_valid ? skid_item : look_item;
  assign wi_marked = skid_valid ? skid_marked : look_marked;

  for (genvar l = 0; l < LANES; l++) begin : grants
    assign wi_valid[l] = fire & (chosen == INDEX_BITS'(l));
  end

  assign look_leave = look_valid & (~skid_valid | go);
  assign skid_load = look_valid & (skid_valid ? go : ~go);

  // SKID
  logic skid_clk;

  mre_clock_gate skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_item <= '0;
    end else begin
      skid_item <= look_item;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_load | (skid_valid & ~go);
    end
  end

  // MARK OF THE SKID
  // A group write marks the item held here, and one that meets the item's
  // move into the skid marks it on arrival.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_marked <= 1'b0;
    end else if (skid_load) begin
      skid_marked <= look_marked | group_write;
    end else begin
      skid_marked <= skid_valid & ~go & (skid_marked | group_write);
    end
  end

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_group_parity <= 1'b0;
      ev_loop <= 1'b0;
      ev_mismatch <= 1'b0;
    end else begin
      ev_group_parity <= look_leave & look_group_parity;
      ev_loop <= look_leave & look_loop;
      ev_mismatch <= look_leave & look_mismatch;
    end
  end

  // INVARIANTS
  // No two busy contexts hold one flow, and no item is handed off while a
  // busy context holds its flow.
  always @(posedge clk) begin
    assert ((wi_valid & (wi_valid - 1'b1)) == '0);
    assert ((wi_valid & ~lane_free) == '0);
    assert (!skid_marked || skid_valid);
    for (int s = 0; s < SLOTS; s++) begin
      if (fire && busy[s]) begin
        assert (flows[s*FLOW_BITS +: FLOW_BITS] != wi_flow);
      end
      for (int t = s + 1; t < SLOTS; t++) begin
        if (busy[s] && busy[t]) begin
          assert (flows[s*FLOW_BITS +: FLOW_BITS] != flows[t*FLOW_BITS +: FLOW_BITS]);
        end
      end
    end
  end

endmodule
