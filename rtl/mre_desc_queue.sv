// Descriptor input register and 256-deep queue with a bypass when empty.
module mre_desc_queue
  import mre_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 cfg_enable,

  // QUEUE MANAGER PINS
  input  logic                 qm_desc_valid,
  input  logic [DESC_BITS-1:0] qm_desc_data,
  output logic                 qm_desc_ready,

  // HEAD TO THE LOOKUP
  output logic                 head_valid,
  output logic [DESC_BITS-1:0] head_data,
  input  logic                 head_take
);

  localparam int DEPTH = 256;

  logic                 input_valid;
  logic [DESC_BITS-1:0] input_data;
  logic                 ready;

  logic [7:0]           write_pointer;
  logic [7:0]           read_pointer;
  logic [8:0]           stored;        // entries written and not yet read
  logic [8:0]           stored_next;
  logic                 stored_empty;
  logic                 read_pending;  // read data waiting on the macro output
  logic                 output_valid;
  logic [DESC_BITS-1:0] output_data;
  logic [DESC_BITS-1:0] read_data;

  logic                 bypass;
  logic                 output_take;
  logic                 output_free;
  logic                 capture;
  logic                 write_advance;
  logic                 read_enable;

  // INPUT REGISTER
  // Take the data every cycle so the pins see only the flop. An entry always
  // leaves the input register in the next cycle, written or bypassed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_data <= '0;
    end else begin
      input_valid <= qm_desc_valid & ready;
      input_data <= qm_desc_data;
    end
  end

  assign qm_desc_ready = ready;

  // HEAD SELECTION
  assign head_valid = output_valid | (input_valid & stored_empty & ~read_pending);
  assign head_data = output_valid ? output_data : input_data;

  assign bypass = head_take & ~output_valid;
  assign output_take = head_take & output_valid;
  assign output_free = ~output_valid | output_take;
  assign capture = read_pending & output_free;

  // QUEUE CONTROL
  // A bypassed entry is still written, without moving the pointer. That
  // keeps the write enable a plain register output, and the slot is free
  // because the queue is empty.
  assign write_advance = input_valid & ~bypass;
  assign read_enable = ~stored_empty & (~read_pending | output_free);
  assign stored_next = stored + {8'd0, write_advance} - {8'd0, read_enable};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      stored <= 9'd0;
      stored_empty <= 1'b1;
      read_pending <= 1'b0;
      output_valid <= 1'b0;
    end else begin
      if (write_advance) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read_enable) begin
        read_pointer <= read_pointer + 8'd1;
      end
      stored <= stored_next;
      stored_empty <= (stored_next == 9'd0);
      read_pending <= read_enable | (read_pending & ~output_free);
      output_valid <= capture | (output_valid & ~output_take);
    end
  end

  // READY
  // Ready is registered, so one descriptor may still be accepted at the next
  // edge and another at the edge after. Both must fit behind stored_next.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= cfg_enable & ((stored_next + {8'd0, ready}) < 9'(DEPTH));
    end
  end

  // QUEUE MEMORIES
  mre_sram_2p_256x32 queue_low (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (input_valid),
    .wr_addr (write_pointer),
    .wr_data (input_data[31:0]),
    .rd_en   (read_enable),
    .rd_addr (read_pointer),
    .rd_data (read_data[31:0])
  );

  mre_sram_2p_256x16 queue_high (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (input_valid),
    .wr_addr (write_pointer),
    .wr_data (input_data[DESC_BITS-1:32]),
    .rd_en   (read_enable),
    .rd_addr (read_pointer),
    .rd_data (read_data[DESC_BITS-1:32])
  );

  // OUTPUT CAPTURE
  // Gate the capture clock rather than add a hold multiplexer after the
  // macro. The macro keeps its output until the next read, which waits for
  // the capture.
  logic output_clk;

  mre_clock_gate output_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_data <= '0;
    end else begin
      output_data <= read_data;
    end
  end

  // INVARIANTS
  always @(posedge clk) begin
    assert (!(write_advance && stored == 9'(DEPTH)));
    assert (!(head_take && !head_valid));
  end

endmodule
