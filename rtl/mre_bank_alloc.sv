// Per-bank arbitration of the lanes' list requests and the list table command.
module mre_bank_alloc #(
  parameter int LANES = mre_pkg::LANES,
  localparam int BANKS = mre_pkg::BANKS,
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1
) (
  input  logic                           clk,
  input  logic                           rst_n,

  // LANE REQUESTS
  input  logic [LANES-1:0]               req_valid,
  input  logic [LANES-1:0][10:0]         req_ptr,
  output logic [LANES-1:0]               req_grant,

  // TABLE COMMAND
  input  logic                           tbl_req,
  input  logic                           tbl_list,
  input  logic                           tbl_read,
  input  logic [10:0]                    tbl_index,

  // BANK ACCESS
  output logic [BANKS-1:0]               bank_men,
  output logic [BANKS-1:0]               bank_wen,
  output logic [BANKS-1:0][8:0]          bank_addr,

  // GRANT TAG AT THE MACRO LATCH
  output logic [BANKS-1:0]               tag_valid,
  output logic [BANKS-1:0]               tag_table,
  output logic [BANKS-1:0][LANE_BITS-1:0] tag_lane
);

  localparam int SOURCES = LANES + 1;  // lanes, then the table command
  localparam int TABLE = LANES;

  // ROUND ROBIN HELPERS
  function automatic logic [SOURCES-1:0] lowest_set(input logic [SOURCES-1:0] bits);
    logic [SOURCES-1:0] result;
    logic seen;
    result = '0;
    seen = 1'b0;
    for (int i = 0; i < SOURCES; i++) begin
      result[i] = bits[i] & ~seen;
      seen = seen | bits[i];
    end
    return result;
  endfunction

  function automatic logic [SOURCES-1:0] above(input logic [SOURCES-1:0] onehot);
    logic [SOURCES-1:0] result;
    logic seen;
    result = '0;
    seen = 1'b0;
    for (int i = 0; i < SOURCES; i++) begin
      result[i] = seen;
      seen = seen | onehot[i];
    end
    return result;
  endfunction

  // LANE POINTERS
  logic [10:0] lane_ptr [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign lane_ptr[l] = req_ptr[l];
  end

  // COMMAND STATE
  logic             issued;  // command granted, waiting for tbl_req to fall
  logic             table_pending;
  logic [BANKS-1:0] table_grant;
  logic [LANES-1:0] lane_grant [BANKS];

  assign table_pending = tbl_req & tbl_list & ~issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= 1'b0;
    end else begin
      issued <= tbl_req & (issued | (|table_grant));
    end
  end

  // BANK ARBITERS
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [SOURCES-1:0]   requests;
    logic [SOURCES-1:0]   grant;
    logic [SOURCES-1:0]   priority_mask;  // sources after the last grant
    logic [8:0]           addr;
    logic [LANE_BITS-1:0] lane;
    logic                 tag_valid_q;
    logic                 tag_table_q;
    logic [LANE_BITS-1:0] tag_lane_q;

    always_comb begin
      for (int l = 0; l < LANES; l++) begin
        requests[l] = req_valid[l] & (lane_ptr[l][1:0] == 2'(b));
      end
      requests[TABLE] = table_pending & (tbl_index[1:0] == 2'(b));
      grant = (|(requests & priority_mask)) ? lowest_set(requests & priority_mask) : lowest_set(requests);

      addr = grant[TABLE] ? tbl_index[10:2] : '0;
      lane = '0;
      for (int l = 0; l < LANES; l++) begin
        if (grant[l]) begin
          addr = addr | lane_ptr[l][10:2];
          lane = lane | LANE_BITS'(l);
        end
      end
    end

    assign bank_men[b] = |requests;
    assign bank_wen[b] = grant[TABLE] & ~tbl_read;
    assign bank_addr[b] = addr;
    assign table_grant[b] = grant[TABLE];
    assign lane_grant[b] = grant[LANES-1:0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        priority_mask <= '0;
        tag_valid_q <= 1'b0;
        tag_table_q <= 1'b0;
        tag_lane_q <= '0;
      end else begin
        if (|requests) begin
          priority_mask <= above(grant);
        end
        tag_valid_q <= |requests;
        tag_table_q <= grant[TABLE];
        tag_lane_q <= lane;
      end
    end

    assign tag_valid[b] = tag_valid_q;
    assign tag_table[b] = tag_table_q;
    assign tag_lane[b] = tag_lane_q;

    // INVARIANTS
    always @(posedge clk) begin
      if (rst_n) begin
        assert ((grant & (grant - 1'b1)) == '0);
        assert ((|requests) == (|grant));
      end
    end
  end

  // GRANTS TO LANES
  always_comb begin
    req_grant = '0;
    for (int b = 0; b < BANKS; b++) begin
      req_grant = req_grant | lane_grant[b];
    end
  end

  // INVARIANTS
  logic [LANES-1:0] denied;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      denied <= '0;
    end else begin
      denied <= req_valid & ~req_grant;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        // A lane that lost arbitration asks again in the next cycle.
        if (denied[l]) begin
          assert (req_valid[l]);
        end
      end
    end
  end

endmodule
