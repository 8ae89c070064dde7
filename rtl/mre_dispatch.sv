// Round-robin hand-off of work items to lanes with a free context.
module mre_dispatch #(
  parameter int LANES = mre_pkg::LANES
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // PRUNED LOOKUP
  input  logic                look_valid,
  input  mre_pkg::work_item_t look_item,
  input  logic                look_group_parity,
  input  logic                look_loop,
  input  logic                look_mismatch,
  output logic                look_leave,
  output logic                skid_valid,

  // LANES
  input  logic [LANES-1:0]    lane_free,
  output logic [LANES-1:0]    wi_valid,
  output mre_pkg::work_item_t wi_item,

  // DRAIN AND EVENTS
  output logic                hold_gen0,
  output logic                hold_gen1,
  output logic                ev_group_parity,
  output logic                ev_loop,
  output logic                ev_mismatch
);

  import mre_pkg::*;

  localparam int INDEX_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  work_item_t            skid_item;
  logic                  any_free;
  logic                  fire;
  logic                  skid_load;
  logic [INDEX_BITS-1:0] pointer;   // lane searched first
  logic [INDEX_BITS-1:0] chosen;
  logic                  handoff_valid;
  logic                  handoff_gen;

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

  // HAND-OFF
  // The skid holds the older item, so it goes first. A lookup that finds no
  // lane free waits in the skid, which lets the lookup stop from registers.
  assign fire = (skid_valid | look_valid) & any_free;
  assign wi_item = skid_valid ? skid_item : look_item;

  for (genvar l = 0; l < LANES; l++) begin : grants
    assign wi_valid[l] = fire & (chosen == INDEX_BITS'(l));
  end

  assign look_leave = look_valid & (~skid_valid | any_free);
  assign skid_load = look_valid & (skid_valid ? any_free : ~any_free);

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
      skid_valid <= skid_load | (skid_valid & ~any_free);
    end
  end

  // GENERATIONS HELD HERE
  // An item handed off at the last edge is counted once more, to cover a
  // lane that reports the new context a cycle late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handoff_valid <= 1'b0;
      handoff_gen <= 1'b0;
    end else begin
      handoff_valid <= fire;
      handoff_gen <= wi_item.gen;
    end
  end

  assign hold_gen0 = (skid_valid & ~skid_item.gen) | (handoff_valid & ~handoff_gen);
  assign hold_gen1 = (skid_valid & skid_item.gen) | (handoff_valid & handoff_gen);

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
  always @(posedge clk) begin
    assert ((wi_valid & (wi_valid - 1'b1)) == '0);
    assert ((wi_valid & ~lane_free) == '0);
  end

endmodule
