// Shifts a walking pattern and its inverse through every scan chain of the netlist.
module mre_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  mre dut (
    .core_clk      (core_clk),
    .cfg_clk       (cfg_clk),
    .core_rst_n    (core_rst_n),
    .cfg_rst_n     (cfg_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .qm_desc_valid (1'b0),
    .qm_desc_data  ('0),
    .qm_desc_ready (),
    .qm_enq_valid  (),
    .qm_enq_data   (),
    .qm_enq_credit ('0),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      ('0),
    .reg_wdata     ('0),
    .reg_ack       (),
    .reg_rdata     ()
  );

  // CHAIN LENGTHS
  int length [CHAINS];
  int longest = 0;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1) begin
        $display("SCAN ERROR no length for chain %0d", c);
        $finish;
      end
      if (length[c] > longest)
        longest = length[c];
    end
  end

  // PATTERN
  // Chain c gets a single one after gaps of c+1, 2(c+1), 3(c+1) zeros and so on, then the inverse.
  // The gaps grow, so a chain one flop too long or too short fails, and no chain's pattern is a shifted copy of another's.
  function automatic bit pattern_bit(int chain, int index, int half);
    int position = index % half;
    int gap = chain + 1;
    while (position > gap) begin
      position -= gap + 1;
      gap += chain + 1;
    end
    return (position == 0) ^ (index >= half);
  endfunction

  // SHIFT
  // Both clocks run at 25 MHz, cfg_clk a quarter period behind core_clk, so a flop of the other domain inside a chain shortens it by one.
  task automatic shift_cycle();
    #5 core_clk = 1'b1;
    #10 cfg_clk = 1'b1;
    #10 core_clk = 1'b0;
    #10 cfg_clk = 1'b0;
    #5;
  endtask

  bit observed [CHAINS][];

  initial begin
    int half;
    int cycles;
    #1;
    half = longest + 1;
    cycles = 2 * half + longest;
    for (int c = 0; c < CHAINS; c++)
      observed[c] = new[cycles];

    // Resets reach the flops straight from the pins in test mode.
    repeat (2)
      shift_cycle();
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    for (int n = 0; n < cycles; n++) begin
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = n < 2 * half ? pattern_bit(c, n, half) : 1'b0;
        observed[c][n] = scan_out[c];
      end
      shift_cycle();
    end

    // CHECK
    // Before the edges of cycle n the last flop of a chain of length L holds bit n - L.
    for (int c = 0; c < CHAINS; c++) begin
      int first_mismatch;
      int found;
      first_mismatch = -1;
      found = -1;
      for (int k = 0; k < 2 * half; k++)
        if (first_mismatch < 0 && observed[c][length[c] + k] != pattern_bit(c, k, half))
          first_mismatch = k;
      if (first_mismatch < 0) begin
        $display("SCAN PASS chain %0d length %0d", c, length[c]);
        continue;
      end
      for (int delay = 0; delay <= longest && found < 0; delay++) begin
        found = delay;
        for (int k = 0; k < 2 * half; k++)
          if (observed[c][delay + k] != pattern_bit(c, k, half)) begin
            found = -1;
            break;
          end
      end
      if (found >= 0)
        $display("SCAN FAIL chain %0d returns its pattern after %0d shifts, recorded length %0d", c, found, length[c]);
      else
        $display("SCAN FAIL chain %0d never returns its pattern, first mismatch at bit %0d of %0d", c, first_mismatch, 2 * half);
    end
    $display("SCAN DONE");
    $finish;
  end

endmodule
