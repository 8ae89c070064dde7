// Group table read, table commands and the drain status.
module mre_group_lookup #(
  parameter int LANES = mre_pkg::LANES
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // HEAD OF THE QUEUE
  input  logic                          head_valid,
  input  logic [mre_pkg::DESC_BITS-1:0] head_data,
  output logic                          head_take,

  // TABLE COMMANDS
  input  logic                          tbl_req,
  input  logic                          tbl_list,
  input  logic                          tbl_read,
  input  logic [9:0]                    tbl_index,
  input  logic [127:0]                  tbl_wdata,
  output logic                          tbl_done,
  output logic [127:0]                  tbl_rdata,

  // LOOKUP RESULT
  output logic                          look_valid,
  output logic [20:0]                   look_handle,
  output logic [9:0]                    look_group,
  output logic [2:0]                    look_src_module,
  output logic [5:0]                    look_src_port,
  output logic [7:0]                    look_carried,
  output logic                          look_marked,
  output logic [127:0]                  look_entry,
  input  logic                          look_leave,
  input  logic                          skid_valid,
  output logic                          look_load,

  // FLOW OF THE READ STAGE
  output logic [mre_pkg::FLOW_BITS-1:0] next_flow,

  // DRAIN
  output logic                          group_write,
  input  logic                          skid_marked,
  input  logic [LANES-1:0]              lane_marked,
  output logic                          drain
);

  import mre_pkg::*;

  // READ AND CAPTURE STAGES
  logic        read_valid;     // address latched, data on the macro output
  logic        read_command;
  logic        read_row;
  logic [20:0] read_handle;
  logic [8:0]  read_group;      // bit 9 is read_row
  logic [2:0]  read_src_module;
  logic [5:0]  read_src_port;
  logic [7:0]  read_carried;

  logic        capture_valid;  // data held next to the macro
  logic        capture_command;
  logic        capture_row;
  logic [20:0] capture_handle;
  logic [8:0]  capture_group;
  logic [2:0]  capture_src_module;
  logic [5:0]  capture_src_port;
  logic [7:0]  capture_carried;

  logic        command_busy;   // command taken, tbl_req not yet dropped
  logic        write_done;
  logic        read_marked;    // looked up before the last group write
  logic        capture_marked;
  logic        read_holds;
  logic        marked_any;

  logic        issue_allowed;
  logic        command_pending;
  logic        command_write;
  logic        command_read;
  logic        command_row;
  logic        issue;
  logic        capture_free;
  logic        capture_load;

  logic [127:0] row_dout [2];
  logic [127:0] row_entry [2];

  // ISSUE CONTROL
  // Refill the read stage only when its data is sure to be captured at the
  // same edge, because the next read replaces the macro output. That holds
  // while any of the three stages is empty, so the check needs registers only.
  assign issue_allowed = ~(read_valid & capture_valid & skid_valid);

  assign command_pending = tbl_req & ~tbl_list & ~command_busy;
  assign command_write = command_pending & ~tbl_read;
  assign command_read = command_pending & tbl_read & issue_allowed;
  assign command_row = tbl_index[9];

  // A waiting command blocks lookups, so a write to a group takes the cycle
  // ahead of a lookup of that group and the lookup reads the new entry.
  assign head_take = head_valid & issue_allowed & ~command_pending;
  assign issue = head_take | command_read;

  assign capture_free = ~capture_valid | capture_command | look_leave;
  assign capture_load = read_valid & capture_free;

  // READ STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_command <= 1'b0;
      read_row <= 1'b0;
      read_handle <= 21'd0;
      read_group <= 9'd0;
      read_src_module <= 3'd0;
      read_src_port <= 6'd0;
      read_carried <= 8'd0;
    end else begin
      if (issue) begin
        read_valid <= 1'b1;
      end else if (capture_load) begin
        read_valid <= 1'b0;
      end

      if (command_read) begin
        read_command <= 1'b1;
        read_row <= command_row;
      end else if (head_take) begin
        read_command <= 1'b0;
        read_row <= head_data[DESC_GROUP_LSB + 9];
        read_handle <= head_data[DESC_HANDLE_LSB +: 21];
        read_group <= head_data[DESC_GROUP_LSB +: 9];
        read_src_module <= head_data[DESC_SRC_MODULE_LSB +: 3];
        read_src_port <= head_data[DESC_SRC_PORT_LSB +: 6];
        read_carried <= head_data[DESC_CARRIED_LSB +: 8];
      end
    end
  end

  // CAPTURE STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_command <= 1'b0;
      capture_row <= 1'b0;
      capture_handle <= 21'd0;
      capture_group <= 9'd0;
      capture_src_module <= 3'd0;
      capture_src_port <= 6'd0;
      capture_carried <= 8'd0;
    end else begin
      if (capture_load) begin
        capture_valid <= 1'b1;
        capture_command <= read_command;
        capture_row <= read_row;
        capture_handle <= read_handle;
        capture_group <= read_group;
        capture_src_module <= read_src_module;
        capture_src_port <= read_src_port;
        capture_carried <= read_carried;
      end else if (capture_free) begin
        capture_valid <= 1'b0;
      end
    end
  end

  // GROUP TABLE ROWS
  for (genvar r = 0; r < 2; r++) begin : rows
    logic         select;
    logic         enable;
    logic [8:0]   address;
    logic         gated_clk;
    logic [127:0] captured;

    assign select = command_pending ? (command_row == 1'(r)) : (head_data[DESC_GROUP_LSB + 9] == 1'(r));
    assign enable = (command_write | issue) & select;
    assign address = command_pending ? tbl_index[8:0] : head_data[DESC_GROUP_LSB +: 9];

    mre_sram_1p_512x64 table_low (
      .clk     (clk),
      .scan_en (scan_en),
      .men     (enable),
      .wen     (command_write),
      .ren     (~command_write),
      .addr    (address),
      .din     (tbl_wdata[63:0]),
      .dout    (row_dout[r][63:0])
    );

    mre_sram_1p_512x64 table_high (
      .clk     (clk),
      .scan_en (scan_en),
      .men     (enable),
      .wen     (command_write),
      .ren     (~command_write),
      .addr    (address),
      .din     (tbl_wdata[127:64]),
      .dout    (row_dout[r][127:64])
    );

    // Gate the capture clock rather than add a hold multiplexer, to keep the
    // read path free of logic. Data waiting on the macro output survives a
    // table write during a stall, because a write leaves the output alone.
    mre_clock_gate capture_gate (
      .clk         (clk),
      .enable      (capture_load & (read_row == 1'(r))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        captured <= 128'd0;
      end else begin
        captured <= row_dout[r];
      end
    end

    assign row_entry[r] = captured;
  end

  // LOOKUP RESULT
  assign look_valid = capture_valid & ~capture_command;
  assign look_handle = capture_handle;
  assign look_group = {capture_row, capture_group};
  assign look_src_module = capture_src_module;
  assign look_src_port = capture_src_port;
  assign look_carried = capture_carried;
  assign look_marked = capture_marked;
  assign look_entry = capture_row ? row_entry[1] : row_entry[0];
  assign look_load = capture_load;
  assign next_flow = {read_row, read_group, read_src_module, read_src_port};

  // COMMAND COMPLETION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_busy <= 1'b0;
      write_done <= 1'b0;
    end else begin
      if (command_write || command_read) begin
        command_busy <= 1'b1;
      end else if (!tbl_req) begin
        command_busy <= 1'b0;
      end
      write_done <= command_write;
    end
  end

  assign tbl_done = write_done | (capture_valid & capture_command);
  assign tbl_rdata = look_entry;

  // DRAIN STATUS
  // Each stage holding a looked-up descriptor keeps a mark, which a group
  // write sets and which moves with the descriptor. A lookup never shares a
  // macro cycle with a write, so one already issued has read the old entry and
  // is marked, and one issued later enters unmarked.
  assign group_write = command_write;
  assign read_holds = read_valid & ~read_command;
  assign marked_any = read_marked | capture_marked | skid_marked | (|lane_marked);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_marked <= 1'b0;
      capture_marked <= 1'b0;
      drain <= 1'b0;
    end else begin
      read_marked <= read_holds & ~capture_load & (read_marked | group_write);
      if (capture_load) begin
        capture_marked <= read_holds & (read_marked | group_write);
      end else begin
        capture_marked <= ~capture_free & (capture_marked | group_write);
      end
      drain <= group_write | marked_any;
    end
  end

  // Mark rules
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!read_marked || read_holds);
      assert (!capture_marked || look_valid);
      assert (!marked_any || drain);
    end
  end

  // INVARIANTS
  always @(posedge clk) begin
    assert (!(issue && read_valid && !capture_load));
    assert (!(command_write && issue));
  end

endmodule
