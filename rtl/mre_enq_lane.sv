// Credit counter and output register of one enqueue lane.
module mre_enq_lane #(
  parameter int CREDITS = mre_pkg::CREDITS,
  localparam int RECORD_BITS = mre_pkg::RECORD_BITS,
  localparam int COUNT_BITS = $clog2(CREDITS + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // FROM THE WALKER
  input  logic                   rec_valid,
  input  logic [RECORD_BITS-1:0] rec_data,
  output logic                   rec_ready,

  // QUEUE MANAGER
  output logic                   qm_enq_valid,
  output logic [RECORD_BITS-1:0] qm_enq_data,
  input  logic                   qm_enq_credit
);

  logic                  credit_in;
  logic [COUNT_BITS-1:0] credit_count;
  logic                  take;

  assign rec_ready = credit_count != '0;
  assign take = rec_valid & rec_ready;

  // CREDIT COUNTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credit_count <= COUNT_BITS'(CREDITS);
    end else begin
      credit_in <= qm_enq_credit;
      if (credit_in & ~take) begin
        credit_count <= credit_count + 1'b1;
      end else if (take & ~credit_in) begin
        credit_count <= credit_count - 1'b1;
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      qm_enq_valid <= 1'b0;
      qm_enq_data <= '0;
    end else begin
      qm_enq_valid <= take;
      if (take) begin
        qm_enq_data <= rec_data;
      end
    end
  end

  // INVARIANTS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!take || credit_count != '0);
      assert (credit_count <= COUNT_BITS'(CREDITS));
    end
  end

endmodule
