// Core domain registers, staging, table commands and error counters.
module mre_reg_core #(
  parameter int LANES = mre_pkg::LANES
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // CROSSING
  input  logic               request,
  input  logic               held_write,
  input  logic [9:0]         held_addr,
  input  logic [31:0]        held_wdata,
  output logic               acknowledge,
  output logic [31:0]        core_rdata,

  // CONFIGURATION
  output logic               cfg_enable,
  output logic [2:0]         cfg_module_id,
  output logic [5:0]         cfg_east_port,
  output logic [5:0]         cfg_west_port,
  output logic [63:0]        cfg_east_mask,
  output logic [63:0]        cfg_west_mask,
  output logic [mre_pkg::PORTS-1:0] port_disable,

  // TABLE COMMANDS
  output logic               tbl_req,
  output logic               tbl_list,
  output logic               tbl_read,
  output logic [10:0]        tbl_index,
  output logic [127:0]       tbl_wdata,
  input  logic               tbl_done,
  input  logic [127:0]       tbl_rdata,

  // EVENTS AND STATUS
  input  logic               ev_group_parity,
  input  logic               ev_loop,
  input  logic               ev_mismatch,
  input  logic [LANES-1:0]   ev_list_parity,
  input  logic [LANES-1:0]   ev_walk_limit,
  input  logic               drain
);

  // ADDRESS MAP
  localparam logic [9:0] ADDR_CTRL = 10'h000;
  localparam logic [9:0] ADDR_MODULE = 10'h001;
  localparam logic [9:0] ADDR_STACK_PORTS = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [9:0] ADDR_STAGE = 10'h004;
  localparam logic [9:0] ADDR_COMMAND = 10'h008;
  localparam logic [9:0] ADDR_MASK = 10'h010;
  localparam logic [9:0] ADDR_ERROR = 10'h020;
  localparam logic [9:0] ADDR_PORT_DISABLE0 = 10'h030;
  localparam logic [9:0] ADDR_PORT_DISABLE1 = 10'h031;

  localparam int ERRORS = 5;
  localparam int ERR_GROUP_PARITY = 0;
  localparam int ERR_LIST_PARITY = 1;
  localparam int ERR_LOOP = 2;
  localparam int ERR_MISMATCH = 3;
  localparam int ERR_WALK_LIMIT = 4;

  logic request_sync;
  logic start;
  logic write_start;
  logic command_start;
  logic command_done;
  logic abandoned; // request dropped while a command was open

  logic parity_inject;
  logic [7:0] mask_east [8];
  logic [7:0] mask_west [8];
  logic [31:0] stage [4];
  logic parity_low;
  logic parity_high;
  logic [15:0] error_count [ERRORS];
  logic [31:0] disable_low;   // ports 31 to 0
  logic [19:0] disable_high;  // ports 51 to 32

  logic [31:0] read_value;

  // REQUEST SYNCHRONIZER
  mre_sync request_synchronizer (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // ACCESS CONTROL
  // The held address and data cross without synchronizers. They are used only
  // while the synchronized request is high, when they have been stable for two
  // cycles.
  assign start = request_sync & ~acknowledge & ~tbl_req;
  assign write_start = start & held_write;
  assign command_start = write_start & (held_addr == ADDR_COMMAND);
  assign command_done = tbl_req & tbl_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end else if (start && !command_start) begin
      acknowledge <= 1'b1;
    end else if (command_done) begin
      acknowledge <= ~abandoned;
    end
  end

  // A cfg reset can drop the request while a command is open. Its acknowledge
  // is then withheld, or it would answer the next request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abandoned <= 1'b0;
    end else if (start) begin
      abandoned <= 1'b0;
    end else if (tbl_req && !request_sync) begin
      abandoned <= 1'b1;
    end
  end

  // READ DATA
  always_comb begin
    read_value = 32'd0;
    if (held_addr == ADDR_CTRL) begin
      read_value[1:0] = {parity_inject, cfg_enable};
    end
    if (held_addr == ADDR_MODULE) begin
      read_value[2:0] = cfg_module_id;
    end
    if (held_addr == ADDR_STACK_PORTS) begin
      read_value[13:8] = cfg_west_port;
      read_value[5:0] = cfg_east_port;
    end
    if (held_addr == ADDR_STATUS) begin
      read_value[0] = drain;
    end
    for (int i = 0; i < 4; i++) begin
      if (held_addr == ADDR_STAGE + 10'(i)) begin
        read_value = stage[i];
      end
    end
    for (int s = 0; s < 8; s++) begin
      if (held_addr == ADDR_MASK + 10'(s)) begin
        read_value[15:0] = {mask_west[s], mask_east[s]};
      end
    end
    for (int e = 0; e < ERRORS; e++) begin
      if (held_addr == ADDR_ERROR + 10'(e)) begin
        read_value[15:0] = error_count[e];
      end
    end
    if (held_addr == ADDR_PORT_DISABLE0) begin
      read_value = disable_low;
    end
    if (held_addr == ADDR_PORT_DISABLE1) begin
      read_value[19:0] = disable_high;
    end
  end

  // No reset, because the cfg domain may be capturing it when a core reset
  // arrives. It changes only when an access is made.
  always_ff @(posedge clk) begin
    if (start) begin
      core_rdata <= held_write ? 32'd0 : read_value;
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      parity_inject <= 1'b0;
      cfg_module_id <= 3'd0;
      cfg_east_port <= 6'h3f;
      cfg_west_port <= 6'h3f;
    end else if (write_start) begin
      if (held_addr == ADDR_CTRL) begin
        cfg_enable <= held_wdata[0];
        parity_inject <= held_wdata[1];
      end
      if (held_addr == ADDR_MODULE) begin
        cfg_module_id <= held_wdata[2:0];
      end
      if (held_addr == ADDR_STACK_PORTS) begin
        cfg_east_port <= held_wdata[5:0];
        cfg_west_port <= held_wdata[13:8];
      end
    end
  end

  // DIRECTION MASKS
  for (genvar s = 0; s < 8; s++) begin : masks
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mask_east[s] <= 8'd0;
        mask_west[s] <= 8'd0;
      end else if (write_start && held_addr == ADDR_MASK + 10'(s)) begin
        mask_east[s] <= held_wdata[7:0];
        mask_west[s] <= held_wdata[15:8];
      end
    end

    assign cfg_east_mask[8*s +: 8] = mask_east[s];
    assign cfg_west_mask[8*s +: 8] = mask_west[s];
  end

  // PORT MASK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disable_low <= 32'd0;
      disable_high <= 20'd0;
    end else if (write_start) begin
      if (held_addr == ADDR_PORT_DISABLE0) begin
        disable_low <= held_wdata;
      end
      if (held_addr == ADDR_PORT_DISABLE1) begin
        disable_high <= held_wdata[19:0];
      end
    end
  end

  assign port_disable = {disable_high, disable_low};

  // STAGING
  // One gate per word lets a register write load a single word without a hold
  // multiplexer.
  for (genvar i = 0; i < 4; i++) begin : staging
    logic load;
    logic gated_clk;
    logic [31:0] word;

    assign load = (write_start && held_addr == ADDR_STAGE + 10'(i)) || (command_done && tbl_read);

    mre_clock_gate stage_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= 32'd0;
      end else begin
        word <= command_done ? tbl_rdata[32*i +: 32] : held_wdata;
      end
    end

    assign stage[i] = word;
  end

  // TABLE COMMAND
  // Parity is registered when the command starts, to keep the 63-bit trees out
  // of the table write paths.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tbl_req <= 1'b0;
      tbl_list <= 1'b0;
      tbl_read <= 1'b0;
      tbl_index <= 11'd0;
      parity_low <= 1'b0;
      parity_high <= 1'b0;
    end else if (command_start) begin
      tbl_req <= 1'b1;
      tbl_list <= held_wdata[16];
      tbl_read <= held_wdata[17];
      tbl_index <= held_wdata[10:0];
      parity_low <= ^{parity_inject, stage[1][30:0], stage[0]};
      parity_high <= ^{parity_inject, stage[3][30:0], stage[2]};
    end else if (command_done) begin
      tbl_req <= 1'b0;
    end
  end

  assign tbl_wdata = {parity_high, stage[3][30:0], stage[2], parity_low, stage[1][30:0], stage[0]};

  // ERROR COUNTERS
  logic event_group_parity;
  logic event_loop;
  logic event_mismatch;
  logic [LANES-1:0] event_list_parity;
  logic [LANES-1:0] event_walk_limit;
  logic [2:0] error_amount [ERRORS];

  function automatic logic [2:0] ones(input logic [LANES-1:0] bits);
    ones = 3'd0;
    for (int l = 0; l < LANES; l++) begin
      ones = ones + {2'b00, bits[l]};
    end
  endfunction

  // Events are registered first to keep the saturating add off the paths
  // from the prune stage and the walkers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_group_parity <= 1'b0;
      event_loop <= 1'b0;
      event_mismatch <= 1'b0;
      event_list_parity <= '0;
      event_walk_limit <= '0;
    end else begin
      event_group_parity <= ev_group_parity;
      event_loop <= ev_loop;
      event_mismatch <= ev_mismatch;
      event_list_parity <= ev_list_parity;
      event_walk_limit <= ev_walk_limit;
    end
  end

  assign error_amount[ERR_GROUP_PARITY] = {2'b00, event_group_parity};
  assign error_amount[ERR_LIST_PARITY] = ones(event_list_parity);
  assign error_amount[ERR_LOOP] = {2'b00, event_loop};
  assign error_amount[ERR_MISMATCH] = {2'b00, event_mismatch};
  assign error_amount[ERR_WALK_LIMIT] = ones(event_walk_limit);

  for (genvar e = 0; e < ERRORS; e++) begin : counters
    logic [16:0] sum;

    assign sum = {1'b0, error_count[e]} + {14'd0, error_amount[e]};

    // A clearing write wins over an event in the same cycle.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        error_count[e] <= 16'd0;
      end else if (write_start && held_addr == ADDR_ERROR + 10'(e)) begin
        error_count[e] <= 16'd0;
      end else begin
        error_count[e] <= sum[16] ? 16'hffff : sum[15:0];
      end
    end
  end

  // INVARIANTS
  // Unknown values pass, so the checks stay quiet before the reset has acted.
  always @(posedge clk) begin
    assert (!(tbl_done === 1'b1 && tbl_req === 1'b0));
    assert (!(acknowledge === 1'b1 && tbl_req === 1'b1));
  end

endmodule
