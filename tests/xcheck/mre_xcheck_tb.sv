// Four-state check: no control output of the engine is unknown after reset.
`timescale 1ns/1ps

module mre_xcheck_tb;

  localparam int LANES = mre_pkg::LANES;
  localparam real CORE_HALF_NS = 4.35;
  localparam real CFG_HALF_NS = 10.0;
  localparam logic [9:0] CTRL = 10'h000;
  localparam logic [9:0] STATUS = 10'h003;
  localparam logic [9:0] COMMAND = 10'h008;
  localparam logic [20:0] HANDLE = 21'h0ABCD;
  localparam logic [9:0] GROUP = 10'd5;

  // PORTS
  logic core_clk;
  logic cfg_clk;
  logic core_rst_n;
  logic cfg_rst_n;
  logic qm_desc_valid;
  logic qm_desc_ready;
  logic [47:0] qm_desc_data;
  logic [LANES-1:0] qm_enq_valid;
  logic [40*LANES-1:0] qm_enq_data;
  logic [LANES-1:0] qm_enq_credit;
  logic reg_req;
  logic reg_write;
  logic [9:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  mre dut (
    .core_clk(core_clk),
    .cfg_clk(cfg_clk),
    .core_rst_n(core_rst_n),
    .cfg_rst_n(cfg_rst_n),
    .qm_desc_valid(qm_desc_valid),
    .qm_desc_ready(qm_desc_ready),
    .qm_desc_data(qm_desc_data),
    .qm_enq_valid(qm_enq_valid),
    .qm_enq_data(qm_enq_data),
    .qm_enq_credit(qm_enq_credit),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF_NS) core_clk = ~core_clk;
  end

  initial begin
    cfg_clk = 1'b0;
    #3.1;
    forever #(CFG_HALF_NS) cfg_clk = ~cfg_clk;
  end

  // OUTPUT CHECKS
  // Judging starts at the second edge of each clock in reset, since the resets act asynchronously.
  int failures;
  int core_edges;
  int cfg_edges;
  int records;

  task automatic report(input string what);
    failures++;
    if (failures <= 20)
      $display("XCHECK FAIL %0t: %s", $realtime, what);
  endtask

  // Icarus misjudges $isunknown on an indexed part-select, so each record is copied out first.
  logic [39:0] record;

  always @(posedge core_clk) begin
    core_edges++;
    if (core_edges > 1) begin
      if ($isunknown(qm_desc_ready))
        report("qm_desc_ready is unknown");
      if (!core_rst_n && qm_desc_ready !== 1'b0)
        report("qm_desc_ready is not low in reset");
      for (int l = 0; l < LANES; l++) begin
        if ($isunknown(qm_enq_valid[l]))
          report($sformatf("qm_enq_valid[%0d] is unknown", l));
        record = qm_enq_data[40*l +: 40];
        if (qm_enq_valid[l] === 1'b1) begin
          records++;
          if ($isunknown(record))
            report($sformatf("lane %0d record %h has unknown bits", l, record));
          else if (record !== {HANDLE, 6'd63, 12'd0, 1'b1})
            report($sformatf("lane %0d record %h is not the release record", l, record));
        end
      end
    end
  end

  always @(posedge cfg_clk) begin
    cfg_edges++;
    if (cfg_edges > 1) begin
      if ($isunknown(reg_ack))
        report("reg_ack is unknown");
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        report($sformatf("reg_rdata %h has unknown bits while reg_ack is high", reg_rdata));
    end
  end

  // REGISTER ACCESS
  task automatic reg_access(input logic write, input logic [9:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waited;
    @(negedge cfg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 100) begin
      @(posedge cfg_clk);
      waited++;
    end
    rdata = reg_rdata;
    if (reg_ack !== 1'b1)
      report($sformatf("no reg_ack for register 0x%03h", address));
    @(negedge cfg_clk);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 100) begin
      @(posedge cfg_clk);
      waited++;
    end
  endtask

  // SEQUENCE
  logic [31:0] rdata;
  int waited;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    failures = 0;
    core_edges = 0;
    cfg_edges = 0;
    records = 0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    qm_desc_valid = 1'b0;
    qm_desc_data = '0;
    qm_enq_credit = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // Both domains in reset, released apart
    repeat (8) @(posedge cfg_clk);
    #(CORE_HALF_NS * 0.6);
    core_rst_n = 1'b1;
    #(CFG_HALF_NS * 0.9);
    cfg_rst_n = 1'b1;

    // Accesses from the first cycle after the reset
    reg_access(1'b1, CTRL, 32'd1, rdata);
    reg_access(1'b0, CTRL, 32'd0, rdata);
    if (rdata !== 32'd1)
      report($sformatf("CTRL reads %h after enabling", rdata));
    reg_access(1'b0, STATUS, 32'd0, rdata);

    // Zero staging makes a group entry with good parity and no copies, so the descriptor gets a release record.
    reg_access(1'b1, COMMAND, {21'd0, 1'b0, GROUP}, rdata);
    waited = 0;
    while (qm_desc_ready !== 1'b1 && waited < 50) begin
      @(posedge core_clk);
      waited++;
    end
    if (qm_desc_ready !== 1'b1)
      report("qm_desc_ready stays low after enabling");
    @(negedge core_clk);
    qm_desc_valid = 1'b1;
    qm_desc_data = {HANDLE, GROUP, 3'd0, 6'd0, 8'd0};
    @(negedge core_clk);
    qm_desc_valid = 1'b0;
    repeat (40) @(posedge core_clk);

    if (records != 1)
      report($sformatf("%0d records seen, expected one release record", records));
    $display("xcheck: %0d core edges, %0d cfg edges, %0d records, %0d failures", core_edges, cfg_edges, records,
             failures);
    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #100000;
    report("watchdog: the sequence did not finish");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
