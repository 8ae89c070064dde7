// Register port handshake on the cfg clock, facing the core domain.
module mre_reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_reset_n, // core domain reset, after its synchronizer

  // REGISTER PINS
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [9:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CROSSING
  output logic        request,
  output logic        held_write,
  output logic [9:0]  held_addr,
  output logic [31:0] held_wdata,
  input  logic        acknowledge,
  input  logic [31:0] core_rdata
);

  logic acknowledge_reset_n;
  logic acknowledge_sync;
  logic [1:0] settled; // ones shifted in after reset
  logic take;

  // ACKNOWLEDGE SYNCHRONIZER
  // A core reset clears the synchronizer at once, so an acknowledge already
  // inside it cannot raise reg_ack for an access that the reset undid. The
  // acknowledge is 0 while the core is in reset, so the release needs no
  // synchronizing here.
  assign acknowledge_reset_n = rst_n & core_reset_n;

  mre_sync acknowledge_synchronizer (
    .clk   (clk),
    .rst_n (acknowledge_reset_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // SETTLING AFTER RESET
  // The acknowledge synchronizer reads 0 in reset whatever the core holds.
  // Two more cycles give the core time to drop an acknowledge for a request
  // that the reset ended, before a new request is taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled <= 2'b00;
    end else begin
      settled <= {settled[0], 1'b1};
    end
  end

  assign take = reg_req & ~request & ~reg_ack & ~acknowledge_sync & settled[1];

  // HELD REQUEST
  // No reset here, so a cfg reset cannot disturb what the core may be sampling.
  always_ff @(posedge clk) begin
    if (take) begin
      held_write <= reg_write;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  // HANDSHAKE
  // The request flag is dropped only while the acknowledge is seen high. A
  // core reset after the acknowledge makes the core repeat the access, and its
  // second acknowledge must be taken here before the next request is opened.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
    end else begin
      if (take) begin
        request <= 1'b1;
      end else if (request && reg_ack && !reg_req && acknowledge_sync) begin
        request <= 1'b0;
      end

      // The read data is loaded in every cycle until reg_ack rises, not on the
      // synchronized acknowledge, because a core reset can clear that at any
      // instant and a load enabled by it could take only some of the bits.
      if (request && !reg_ack) begin
        reg_rdata <= core_rdata;
      end

      if (request && !reg_ack && acknowledge_sync) begin
        reg_ack <= 1'b1;
      end else if (reg_ack && !request && !acknowledge_sync) begin
        reg_ack <= 1'b0;
      end
    end
  end

endmodule
