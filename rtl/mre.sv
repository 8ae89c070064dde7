// Multicast replication engine top level.
module mre #(
  parameter int LANES = mre_pkg::LANES
) (
  // CLOCKS AND RESETS
  input  logic                                  core_clk,
  input  logic                                  cfg_clk,
  input  logic                                  core_rst_n,
  input  logic                                  cfg_rst_n,

  // QUEUE MANAGER
  input  logic                                  qm_desc_valid,
  output logic                                  qm_desc_ready,
  input  logic [mre_pkg::DESC_BITS-1:0]         qm_desc_data,
  output logic [LANES-1:0]                      qm_enq_valid,
  output logic [mre_pkg::RECORD_BITS*LANES-1:0] qm_enq_data,
  input  logic [LANES-1:0]                      qm_enq_credit,

  // REGISTER PORT
  input  logic                                  reg_req,
  input  logic                                  reg_write,
  input  logic [9:0]                            reg_addr,
  input  logic [31:0]                           reg_wdata,
  output logic                                  reg_ack,
  output logic [31:0]                           reg_rdata,

  // TEST
  input  logic                                  scan_en,
  input  logic                                  test_mode,
  // The chains are stitched into the netlist, so scan_in has no RTL reader.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]                            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]                            scan_out
);

  import mre_pkg::*;

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  logic rst_n;
  logic cfg_reset_n;

  // CONFIGURATION
  logic        cfg_enable;
  logic [2:0]  cfg_module_id;
  logic [5:0]  cfg_east_port;
  logic [5:0]  cfg_west_port;
  logic [63:0] cfg_east_mask;
  logic [63:0] cfg_west_mask;
  logic [PORTS-1:0] port_disable;

  // REGISTER CROSSING
  logic        request;
  logic        held_write;
  logic [9:0]  held_addr;
  logic [31:0] held_wdata;
  logic        acknowledge;
  logic [31:0] core_rdata;

  // TABLE COMMANDS
  logic         tbl_req;
  logic         tbl_list;
  logic         tbl_read;
  logic [10:0]  tbl_index;
  logic [127:0] tbl_wdata;
  logic         tbl_done;
  logic [127:0] tbl_rdata;
  logic         group_done;
  logic [127:0] group_rdata;
  logic         list_done;
  logic [127:0] list_rdata;

  // EVENTS AND STATUS
  logic             ev_group_parity;
  logic             ev_loop;
  logic             ev_mismatch;
  logic [LANES-1:0] ev_list_parity;
  logic [LANES-1:0] ev_walk_limit;
  logic             drain;

  // FRONT END
  logic         head_valid;
  logic [DESC_BITS-1:0] head_data;
  logic         head_take;
  logic         look_valid;
  logic [20:0]  look_handle;
  logic [9:0]   look_group;
  logic [2:0]   look_src_module;
  logic [5:0]   look_src_port;
  logic [7:0]   look_carried;
  logic         look_marked;
  logic [127:0] look_entry;
  logic         look_leave;
  logic         look_load;
  logic [FLOW_BITS-1:0] next_flow;
  logic         skid_valid;
  logic         group_write;
  logic         skid_marked;
  work_item_t   look_item;
  logic         look_group_parity;
  logic         look_loop;
  logic         look_mismatch;

  // LANES
  logic [LANES-1:0]                   lane_free;
  logic [LANES-1:0]                   lane_marked;
  logic [LANES-1:0][CONTEXTS-1:0]     ctx_busy;
  logic [LANES-1:0][CONTEXTS-1:0][FLOW_BITS-1:0] ctx_flow;
  logic [LANES-1:0]                   wi_valid;
  work_item_t                         wi_item;
  logic                               wi_marked;
  logic [LANES-1:0]                   req_valid;
  logic [LANES-1:0][10:0]             req_ptr;
  logic [LANES-1:0]                   req_grant;
  logic [LANES-1:0]                   ret_valid;
  logic [LANES-1:0][127:0]            ret_data;
  logic [LANES-1:0]                   rec_valid;
  logic [LANES-1:0][RECORD_BITS-1:0]  rec_data;
  logic [LANES-1:0]                   rec_ready;

  // LIST BANKS
  logic [BANKS-1:0]                   bank_men;
  logic [BANKS-1:0]                   bank_wen;
  logic [BANKS-1:0][8:0]              bank_addr;
  logic [BANKS-1:0][127:0]            bank_rdata;
  logic [BANKS-1:0]                   tag_valid;
  logic [BANKS-1:0]                   tag_table;
  logic [BANKS-1:0][LANE_BITS-1:0]    tag_lane;

  // RESET SYNCHRONIZERS
  mre_reset_sync core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n)
  );

  mre_reset_sync cfg_reset_sync (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (cfg_reset_n)
  );

  // REGISTER PORT AND CORE
  mre_reg_port reg_port (
    .clk          (cfg_clk),
    .rst_n        (cfg_reset_n),
    .core_reset_n (rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .request      (request),
    .held_write   (held_write),
    .held_addr    (held_addr),
    .held_wdata   (held_wdata),
    .acknowledge  (acknowledge),
    .core_rdata   (core_rdata)
  );

  mre_reg_core #(
    .LANES (LANES)
  ) reg_core (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .request         (request),
    .held_write      (held_write),
    .held_addr       (held_addr),
    .held_wdata      (held_wdata),
    .acknowledge     (acknowledge),
    .core_rdata      (core_rdata),
    .cfg_enable      (cfg_enable),
    .cfg_module_id   (cfg_module_id),
    .cfg_east_port   (cfg_east_port),
    .cfg_west_port   (cfg_west_port),
    .cfg_east_mask   (cfg_east_mask),
    .cfg_west_mask   (cfg_west_mask),
    .port_disable    (port_disable),
    .tbl_req         (tbl_req),
    .tbl_list        (tbl_list),
    .tbl_read        (tbl_read),
    .tbl_index       (tbl_index),
    .tbl_wdata       (tbl_wdata),
    .tbl_done        (tbl_done),
    .tbl_rdata       (tbl_rdata),
    .ev_group_parity (ev_group_parity),
    .ev_loop         (ev_loop),
    .ev_mismatch     (ev_mismatch),
    .ev_list_parity  (ev_list_parity),
    .ev_walk_limit   (ev_walk_limit),
    .drain           (drain)
  );

  // Only one command is open at a time, and tbl_list is stable while it is.
  assign tbl_done = group_done | list_done;
  assign tbl_rdata = tbl_list ? list_rdata : group_rdata;

  // DESCRIPTOR QUEUE
  mre_desc_queue desc_queue (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cfg_enable    (cfg_enable),
    .qm_desc_valid (qm_desc_valid),
    .qm_desc_data  (qm_desc_data),
    .qm_desc_ready (qm_desc_ready),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_take     (head_take)
  );

  // GROUP LOOKUP
  mre_group_lookup #(
    .LANES (LANES)
  ) group_lookup (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_data       (head_data),
    .head_take       (head_take),
    .tbl_req         (tbl_req),
    .tbl_list        (tbl_list),
    .tbl_read        (tbl_read),
    .tbl_index       (tbl_index[9:0]),
    .tbl_wdata       (tbl_wdata),
    .tbl_done        (group_done),
    .tbl_rdata       (group_rdata),
    .look_valid      (look_valid),
    .look_handle     (look_handle),
    .look_group      (look_group),
    .look_src_module (look_src_module),
    .look_src_port   (look_src_port),
    .look_carried    (look_carried),
    .look_marked     (look_marked),
    .look_entry      (look_entry),
    .look_leave      (look_leave),
    .skid_valid      (skid_valid),
    .look_load       (look_load),
    .next_flow       (next_flow),
    .group_write     (group_write),
    .skid_marked     (skid_marked),
    .lane_marked     (lane_marked),
    .drain           (drain)
  );

  // PRUNE AND DISPATCH
  mre_prune prune (
    .handle             (look_handle),
    .group              (look_group),
    .src_module         (look_src_module),
    .src_port           (look_src_port),
    .carried            (look_carried),
    .entry              (look_entry),
    .cfg_module_id      (cfg_module_id),
    .cfg_east_port      (cfg_east_port),
    .cfg_west_port      (cfg_west_port),
    .cfg_east_mask      (cfg_east_mask),
    .cfg_west_mask      (cfg_west_mask),
    .item               (look_item),
    .group_parity_error (look_group_parity),
    .loop_error         (look_loop),
    .mismatch           (look_mismatch)
  );

  mre_dispatch #(
    .LANES (LANES)
  ) dispatch (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .look_valid        (look_valid),
    .look_item         (look_item),
    .look_marked       (look_marked),
    .look_group_parity (look_group_parity),
    .look_loop         (look_loop),
    .look_mismatch     (look_mismatch),
    .look_load         (look_load),
    .next_flow         (next_flow),
    .look_leave        (look_leave),
    .skid_valid        (skid_valid),
    .lane_free         (lane_free),
    .ctx_busy          (ctx_busy),
    .ctx_flow          (ctx_flow),
    .wi_valid          (wi_valid),
    .wi_item           (wi_item),
    .wi_marked         (wi_marked),
    .group_write       (group_write),
    .skid_marked       (skid_marked),
    .ev_group_parity   (ev_group_parity),
    .ev_loop           (ev_loop),
    .ev_mismatch       (ev_mismatch)
  );

  // WALKER AND ENQUEUE LANES
  for (genvar l = 0; l < LANES; l++) begin : lanes
    mre_walker walker (
      .clk            (core_clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .wi_valid       (wi_valid[l]),
      .wi             (wi_item),
      .wi_marked      (wi_marked),
      .group_write    (group_write),
      .lane_free      (lane_free[l]),
      .lane_marked    (lane_marked[l]),
      .ctx_busy       (ctx_busy[l]),
      .ctx_flow       (ctx_flow[l]),
      .req_valid      (req_valid[l]),
      .req_ptr        (req_ptr[l]),
      .req_grant      (req_grant[l]),
      .ret_valid      (ret_valid[l]),
      .ret_data       (ret_data[l]),
      .port_disable   (port_disable),
      .rec_valid      (rec_valid[l]),
      .rec_data       (rec_data[l]),
      .rec_ready      (rec_ready[l]),
      .ev_list_parity (ev_list_parity[l]),
      .ev_walk_limit  (ev_walk_limit[l])
    );

    mre_enq_lane enq_lane (
      .clk           (core_clk),
      .rst_n         (rst_n),
      .rec_valid     (rec_valid[l]),
      .rec_data      (rec_data[l]),
      .rec_ready     (rec_ready[l]),
      .qm_enq_valid  (qm_enq_valid[l]),
      .qm_enq_data   (qm_enq_data[RECORD_BITS*l +: RECORD_BITS]),
      .qm_enq_credit (qm_enq_credit[l])
    );
  end

  // LIST BANKS
  mre_bank_alloc #(
    .LANES (LANES)
  ) bank_alloc (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .req_valid (req_valid),
    .req_ptr   (req_ptr),
    .req_grant (req_grant),
    .tbl_req   (tbl_req),
    .tbl_list  (tbl_list),
    .tbl_read  (tbl_read),
    .tbl_index (tbl_index),
    .bank_men  (bank_men),
    .bank_wen  (bank_wen),
    .bank_addr (bank_addr),
    .tag_valid (tag_valid),
    .tag_table (tag_table),
    .tag_lane  (tag_lane)
  );

  for (genvar b = 0; b < BANKS; b++) begin : banks
    mre_list_bank list_bank (
      .clk     (core_clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .men     (bank_men[b]),
      .wen     (bank_wen[b]),
      .addr    (bank_addr[b]),
      .wdata   (tbl_wdata),
      .rdata   (bank_rdata[b])
    );
  end

  mre_return_xbar #(
    .LANES (LANES)
  ) return_xbar (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .tag_valid  (tag_valid),
    .tag_table  (tag_table),
    .tag_lane   (tag_lane),
    .bank_rdata (bank_rdata),
    .ret_valid  (ret_valid),
    .ret_data   (ret_data),
    .tbl_done   (list_done),
    .tbl_rdata  (list_rdata)
  );

  // SCAN OUTPUTS
  assign scan_out = 8'd0;

endmodule
