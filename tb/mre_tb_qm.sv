// Enqueue side of the queue manager: returns credits and checks the credit discipline.
module mre_tb_qm #(
  parameter int LANES = 4,
  parameter int CREDITS = 16
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             judging,
  input  logic [LANES-1:0] enq_valid,
  input  logic [LANES-1:0] hold,          // keep this lane's credits back
  input  int               delay_min,     // cycles from a record to its credit
  input  int               delay_max,
  output logic [LANES-1:0] enq_credit,
  output int               outstanding[LANES],
  output int               received[LANES],
  output int               errors
);

  int owed[LANES];
  // Sized to a power of two because Verilator 5.046 mis-indexes an array of
  // associative arrays of any other size.
  int due[2 ** $clog2(LANES)][int];
  longint cycle;

  // Credits sampled at the last two edges cannot yet have released a record, so they count late.
  logic [LANES-1:0] credit_sampled[2];

  initial begin
    errors = 0;
    cycle = 0;
    credit_sampled[0] = '0;
    credit_sampled[1] = '0;
    for (int l = 0; l < LANES; l++) begin
      outstanding[l] = 0;
      received[l] = 0;
      owed[l] = 0;
    end
  end

  // RESET
  // The queue manager's own side is reset by the same core reset, so every debt is forgotten.
  always @(negedge core_rst_n) begin
    credit_sampled[0] = '0;
    credit_sampled[1] = '0;
    for (int l = 0; l < LANES; l++) begin
      outstanding[l] = 0;
      owed[l] = 0;
      due[l].delete();
    end
  end

  always @(posedge core_clk) begin
    cycle++;
    if (!core_rst_n || !judging) begin
      enq_credit <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin

        // Record taken
        if (enq_valid[l]) begin
          int delay;
          received[l]++;
          outstanding[l]++;
          delay = delay_min + int'($urandom_range(delay_max - delay_min));
          if (due[l].exists(cycle + delay))
            due[l][cycle + delay]++;
          else
            due[l][cycle + delay] = 1;
        end

        // Credit discipline
        if (credit_sampled[1][l])
          outstanding[l]--;
        if (outstanding[l] > CREDITS) begin
          errors++;
          $display("BENCH FAIL %t lane %0d has %0d records outstanding, more than %0d credits", $realtime, l,
                   outstanding[l], CREDITS);
        end
      end

      // Credit return
      credit_sampled[1] = credit_sampled[0];
      credit_sampled[0] = enq_credit;
      for (int l = 0; l < LANES; l++) begin
        if (due[l].exists(cycle)) begin
          owed[l] += due[l][cycle];
          due[l].delete(cycle);
        end
        if (!hold[l] && owed[l] > 0) begin
          enq_credit[l] <= 1'b1;
          owed[l]--;
        end else begin
          enq_credit[l] <= 1'b0;
        end
      end
    end
  end

endmodule
