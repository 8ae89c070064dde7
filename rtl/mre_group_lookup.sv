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
  logic        read_lost;      // data replaced by a command read
  logic        read_row;
  logic [20:0] read_handle;
  logic [8:0]  read_group;      // bit 9 is read_row
  logic [2:0]  read_src_module;
  logic [5:0]  read_src_port;
  logic [7:0]  read_carried;

  logic        capture_valid;  // data held next to the macro
  logic        capture_lost;   // entry replaced by a command read
  logic        refill;         // entry read again, data on the macro output
  logic        capture_row;
  logic [20:0] capture_handle;
  logic [8:0]  capture_group;
  logic [2:0]  capture_src_module;
  logic [5:0]  capture_src_port;
  logic [7:0]  capture_carried;

  logic        command_busy;   // command taken, tbl_req not yet dropped
  logic        command_capture; // command read made, data on the macro output
  logic        command_done;
  logic        entry_row;      // row shown on look_entry and tbl_rdata
  logic        read_marked;    // looked up before the last group write
  logic        capture_marked;
  logic        read_holds;
  logic        marked_any;

  logic        issue_allowed;
  logic        command_pending;
  logic        command_write;
  logic        command_read;
  logic        command_row;
  logic        capture_again;
  logic        read_again;
  logic        again;
  logic        hold_lookups;
  logic        redirect;       // address from registers, not from the queue
  logic        source_row;
  logic [8:0]  source_address;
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

  // A command read goes to the macro whatever the lookups hold. Its data
  // passes through the capture register of its row, so a lookup of that row
  // in the read stage or the capture stage can lose its entry. Such a lookup
  // is read again from its own registers, the capture stage first, before any
  // new lookup or command is issued.
  assign command_pending = tbl_req & ~tbl_list & ~command_busy;
  assign command_write = command_pending & ~tbl_read & ~read_lost & ~capture_lost;
  assign command_read = command_pending & tbl_read & ~read_lost & ~capture_lost;
  assign command_row = tbl_index[9];

  // The read stage is read again no earlier than the cycle after the command
  // captures, because only then is it known whether the capture stage lost
  // its entry, and that one goes first.
  assign capture_again = capture_lost & ~refill;
  assign read_again = read_lost & ~capture_again & ~command_capture;
  assign again = capture_again | read_again;

  assign redirect = command_pending | again;
  assign source_row = capture_again ? capture_row : (read_again ? read_row : command_row);
  assign source_address = capture_again ? capture_group : (read_again ? read_group : tbl_index[8:0]);

  // A waiting command blocks lookups, so a write to a group takes the cycle
  // ahead of a lookup of that group and the lookup reads the new entry. Lookups
  // also wait while the capture stage cannot leave, which issue_allowed does
  // not see.
  assign hold_lookups = command_pending | command_capture | command_done | read_lost | capture_lost;
  assign head_take = head_valid & issue_allowed & ~hold_lookups;
  assign issue = head_take | command_read | again;

  assign capture_free = ~capture_valid | look_leave;
  assign capture_load = read_valid & ~read_lost & capture_free;

  // READ STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_lost <= 1'b0;
      read_row <= 1'b0;
      read_handle <= 21'd0;
      read_group <= 9'd0;
      read_src_module <= 3'd0;
      read_src_port <= 6'd0;
      read_carried <= 8'd0;
    end else begin
      if (head_take) begin
        read_valid <= 1'b1;
      end else if (capture_load) begin
        read_valid <= 1'b0;
      end

      if (command_read && read_valid && !capture_load && read_row == command_row) begin
        read_lost <= 1'b1;
      end else if (read_again) begin
        read_lost <= 1'b0;
      end

      if (head_take) begin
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
      capture_lost <= 1'b0;
      refill <= 1'b0;
      capture_row <= 1'b0;
      capture_handle <= 21'd0;
      capture_group <= 9'd0;
      capture_src_module <= 3'd0;
      capture_src_port <= 6'd0;
      capture_carried <= 8'd0;
    end else begin
      if (capture_load) begin
        capture_valid <= 1'b1;
        capture_row <= read_row;
        capture_handle <= read_handle;
        capture_group <= read_group;
        capture_src_module <= read_src_module;
        capture_src_port <= read_src_port;
        capture_carried <= read_carried;
      end else if (capture_free) begin
        capture_valid <= 1'b0;
      end

      if (command_capture && capture_valid && !capture_free && capture_row == command_row) begin
        capture_lost <= 1'b1;
      end else if (refill) begin
        capture_lost <= 1'b0;
      end
      refill <= capture_again;
    end
  end

  // GROUP TABLE ROWS
  for (genvar r = 0; r < 2; r++) begin : rows
    logic         select;
    logic         enable;
    logic [8:0]   address;
    logic         gated_clk;
    logic [127:0] captured;
    logic         load;

    assign select = redirect ? (source_row == 1'(r)) : (head_data[DESC_GROUP_LSB + 9] == 1'(r));
    assign enable = (command_write | issue) & select;
    assign address = redirect ? source_address : head_data[DESC_GROUP_LSB +: 9];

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
    assign load = (capture_load & (read_row == 1'(r)))
                | (command_capture & (command_row == 1'(r)))
                | (refill & (capture_row == 1'(r)));

    mre_clock_gate capture_gate (
      .clk         (clk),
      .enable      (load),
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
  // The entry multiplexer shows the command's row while tbl_done is high, so
  // no lookup leaves in that cycle.
  assign look_valid = capture_valid & ~capture_lost & ~command_done;
  assign look_handle = capture_handle;
  assign look_group = {capture_row, capture_group};
  assign look_src_module = capture_src_module;
  assign look_src_port = capture_src_port;
  assign look_carried = capture_carried;
  assign look_marked = capture_marked;
  assign look_entry = entry_row ? row_entry[1] : row_entry[0];
  assign look_load = capture_load;
  assign next_flow = {read_row, read_group, read_src_module, read_src_port};

  // COMMAND COMPLETION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_busy <= 1'b0;
      command_capture <= 1'b0;
      command_done <= 1'b0;
      entry_row <= 1'b0;
    end else begin
      if (command_write || command_read) begin
        command_busy <= 1'b1;
      end else if (!tbl_req) begin
        command_busy <= 1'b0;
      end
      command_capture <= command_read;
      command_done <= command_write | command_capture;

      // The entry multiplexer has its own select register, so that the 128
      // multiplexers are as fast as with capture_row alone.
      if (command_capture) begin
        entry_row <= command_row;
      end else if (capture_load) begin
        entry_row <= read_row;
      end else begin
        entry_row <= capture_row;
      end
    end
  end

  assign tbl_done = command_done;
  assign tbl_rdata = look_entry;

  // DRAIN STATUS
  // Each stage holding a looked-up descriptor keeps a mark, which a group
  // write sets and which moves with the descriptor. A lookup never shares a
  // macro cycle with a write, so one already issued has read the old entry and
  // is marked, and one issued later enters unmarked.
  assign group_write = command_write;
  assign read_holds = read_valid;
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
      assert (!capture_marked || capture_valid);
      assert (!marked_any || drain);
    end
  end

  // INVARIANTS
  logic [1:0] command_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_age <= 2'd0;
    end else if (tbl_req && !tbl_list && !tbl_done) begin
      command_age <= command_age + {1'b0, command_age != 2'd3};
    end else begin
      command_age <= 2'd0;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(head_take && read_valid && !capture_load));
      assert (!(command_write && issue));
      assert (!(read_again && !read_valid));
      assert (!(capture_again && (!capture_valid || capture_free)));
      assert (!(capture_again && read_valid && !read_lost && read_row == capture_row));
      assert (!(command_capture && capture_load && read_row == command_row));
      assert (!(command_capture && refill && capture_row == command_row));
      assert (entry_row == capture_row || (command_done && tbl_read && entry_row == command_row));
      // The register core keeps tbl_req low for a cycle after tbl_done, and
      // by then every lookup lost to the last read has been read again, so a
      // group-table command never waits and is done two cycles after tbl_req.
      if (tbl_req && !tbl_list) begin
        assert (tbl_done || command_age < 2'd2);
      end
    end
  end

endmodule
