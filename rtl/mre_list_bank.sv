// One list bank of 512 entries in two macros, with its read capture register.
module mre_list_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         men,
  input  logic         wen,
  input  logic [8:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic [63:0] low_dout;
  logic [63:0] high_dout;

  // MACROS
  // REN stays high, so a table write passes its data through to DOUT. No
  // grant tag claims that cycle, and REN keeps no gate on its pin.
  mre_sram_1p_512x64 low_macro (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (men),
    .wen     (wen),
    .ren     (1'b1),
    .addr    (addr),
    .din     (wdata[63:0]),
    .dout    (low_dout)
  );

  mre_sram_1p_512x64 high_macro (
    .clk     (clk),
    .scan_en (scan_en),
    .men     (men),
    .wen     (wen),
    .ren     (1'b1),
    .addr    (addr),
    .din     (wdata[127:64]),
    .dout    (high_dout)
  );

  // CAPTURE REGISTER
  // Loaded every cycle without an enable, to keep the read path free of
  // logic. DOUT holds until the next read, so nothing is lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= {high_dout, low_dout};
    end
  end

endmodule
