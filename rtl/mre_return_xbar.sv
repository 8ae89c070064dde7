// Return crossbar from the bank capture registers to the lanes and the table port.
module mre_return_xbar #(
  parameter int LANES = mre_pkg::LANES,
  localparam int BANKS = mre_pkg::BANKS,
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1,
  localparam int BANK_BITS = $clog2(BANKS)
) (
  input  logic                            clk,
  input  logic                            rst_n,

  // GRANT TAG FROM THE ALLOCATOR
  input  logic [BANKS-1:0]                tag_valid,
  input  logic [BANKS-1:0]                tag_table,
  input  logic [BANKS-1:0][LANE_BITS-1:0] tag_lane,

  // BANK DATA
  input  logic [BANKS-1:0][127:0]         bank_rdata,

  // LANE RETURN
  output logic [LANES-1:0]                ret_valid,
  output logic [LANES-1:0][127:0]         ret_data,

  // TABLE COMMAND COMPLETION
  output logic                            tbl_done,
  output logic [127:0]                    tbl_rdata
);

  // TAG AT CAPTURE
  logic [BANKS-1:0]     capture_valid;
  logic [BANKS-1:0]     capture_table;
  logic [LANE_BITS-1:0] capture_lane [BANKS];
  logic [127:0]         bank_word [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [LANE_BITS-1:0] lane_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_q <= '0;
      end else begin
        lane_q <= tag_lane[b];
      end
    end

    assign capture_lane[b] = lane_q;
    assign bank_word[b] = bank_rdata[b];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= '0;
      capture_table <= '0;
    end else begin
      capture_valid <= tag_valid;
      capture_table <= tag_table;
    end
  end

  // TABLE PORT
  logic [BANKS-1:0]      table_select;
  logic [BANK_BITS-1:0]  table_bank;

  always_comb begin
    table_select = capture_valid & capture_table;
    table_bank = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (table_select[b]) begin
        table_bank = table_bank | BANK_BITS'(b);
      end
    end
  end

  assign tbl_done = |table_select;
  assign tbl_rdata = bank_word[table_bank];

  // LANE SELECT AND REGISTERS
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [BANKS-1:0]     select;
    logic [BANK_BITS-1:0] bank;
    logic                 valid_q;
    logic [127:0]         data_q;

    always_comb begin
      bank = '0;
      for (int b = 0; b < BANKS; b++) begin
        select[b] = capture_valid[b] & ~capture_table[b] & (capture_lane[b] == LANE_BITS'(l));
        if (select[b]) begin
          bank = bank | BANK_BITS'(b);
        end
      end
    end

    // The data register loads whatever bank is selected, also without a
    // return, so the lane mux stays a plain mux4 per bit.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        data_q <= '0;
      end else begin
        valid_q <= |select;
        data_q <= bank_word[bank];
      end
    end

    assign ret_valid[l] = valid_q;
    assign ret_data[l] = data_q;

    // INVARIANTS
    always @(posedge clk) begin
      if (rst_n) begin
        assert ((select & (select - 1'b1)) == '0);
      end
    end
  end

  // INVARIANTS
  always @(posedge clk) begin
    if (rst_n) begin
      assert ((table_select & (table_select - 1'b1)) == '0);
    end
  end

endmodule
