// Amiens-RMU top level

module amiens_rmu
  import rmu_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,

  input  logic l2_rd_valid,
  output logic l2_rd_ready,
  input  logic [47:0] l2_rd_addr,
  input  logic [7:0] l2_rd_tag,
  input  logic l2_wr_valid,
  output logic l2_wr_ready,
  input  logic [47:0] l2_wr_addr,
  input  logic [7:0] l2_wr_tag,

  output logic [1:0] hbm_valid,
  input  logic [1:0] hbm_ready,
  output logic [79:0] hbm_addr,
  output logic [1:0] hbm_write,
  output logic [15:0] hbm_tag,
  output logic [1:0] link_valid,
  input  logic [1:0] link_ready,
  output logic [79:0] link_addr,
  output logic [1:0] link_write,
  output logic [15:0] link_tag,

  output logic fill_req_valid,
  input  logic fill_req_ready,
  output logic [31:0] fill_req_page,
  output logic [3:0] fill_req_id,
  input  logic fill_rsp_valid,
  output logic fill_rsp_ready,
  input  logic [3:0] fill_rsp_id,
  input  logic [31:0] fill_rsp_page,
  input  logic fill_rsp_device,
  input  logic [23:0] fill_rsp_frame,

  input  logic ce_cmd_valid,
  output logic ce_cmd_ready,
  input  logic [1:0] ce_cmd_op,
  input  logic [4:0] ce_cmd_slot,
  input  logic [31:0] ce_cmd_page,
  input  logic ce_cmd_old_device,
  input  logic [23:0] ce_cmd_old_frame,
  input  logic ce_cmd_new_device,
  input  logic [23:0] ce_cmd_new_frame,
  input  logic [8:0] ce_cmd_line,
  output logic ce_rsp_valid,
  input  logic ce_rsp_ready,
  output logic [1:0] ce_rsp_status,
  output logic [4:0] ce_rsp_slot,
  output logic [8:0] ce_rsp_line,

  input  logic axil_aresetn,
  output logic axil_aclk,
  output logic axil_irq,
  input  logic axil_awvalid,
  output logic axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic axil_wvalid,
  output logic axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0] axil_wstrb,
  output logic axil_bvalid,
  input  logic axil_bready,
  output logic [1:0] axil_bresp,
  input  logic axil_arvalid,
  output logic axil_arready,
  input  logic [11:0] axil_araddr,
  output logic axil_rvalid,
  input  logic axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0] axil_rresp
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Clocks and resets
  logic core_reset;
  logic core_reset_ready;
  logic axil_clk;
  logic axil_edge;
  logic axil_reset;
  logic axil_reset_ready;

  rmu_reset_sync u_core_reset (
    .clk         (clk),
    .reset_n_pin (rst_n),
    .test_mode   (test_mode),
    .reset_ready (core_reset_ready),
    .reset       (core_reset)
  );

  rmu_clock_divider u_divider (
    .clk       (clk),
    .reset     (core_reset),
    .scan_en   (scan_en),
    .axil_clk  (axil_clk),
    .axil_edge (axil_edge)
  );

  rmu_reset_sync u_axil_reset (
    .clk         (axil_clk),
    .reset_n_pin (axil_aresetn),
    .test_mode   (test_mode),
    .reset_ready (axil_reset_ready),
    .reset       (axil_reset)
  );

  assign axil_aclk = axil_clk;

  // Ingress to bank queues
  logic [1:0] queue_valid;
  request_t [1:0] queue_head;
  logic [1:0] queue_pop;
  logic [1:0] init_done;
  logic l2_open;

  // Both banks leave the same reset and run the same sweep, so their init_done bits are equal in
  // every cycle. Ingress and tracker read bank 0's, the registers at the east end bank 1's.

  rmu_ingress u_ingress (
    .clk         (clk),
    .reset       (core_reset),
    .reset_ready (core_reset_ready),
    .scan_en     (scan_en),
    .init_done   (init_done[0]),
    .l2_open     (l2_open),
    .l2_rd_valid (l2_rd_valid),
    .l2_rd_ready (l2_rd_ready),
    .l2_rd_addr  (l2_rd_addr),
    .l2_rd_tag   (l2_rd_tag),
    .l2_wr_valid (l2_wr_valid),
    .l2_wr_ready (l2_wr_ready),
    .l2_wr_addr  (l2_wr_addr),
    .l2_wr_tag   (l2_wr_tag),
    .queue_valid (queue_valid),
    .queue_head  (queue_head),
    .queue_pop   (queue_pop)
  );

  // Banks
  slot_view_t [MIGRATIONS-1:0] slot_view;
  count_event_t [1:0] steer_count;
  install_t [1:0] update;
  logic [1:0] update_done;
  logic [1:0] update_ready;
  egress_entry_t [1:0] egress_entry;
  logic [1:0][1:0] egress_push;
  logic [1:0][1:0] egress_accept;
  fill_request_t [1:0] fill_request;
  install_t [1:0] install;
  logic [1:0] install_credit;
  logic [1:0] install_done_valid;
  logic [1:0][2:0] install_done_id;
  hot_report_t [1:0] hot_report;
  logic [1:0] epoch_tick;
  config_t settings;
  query_t [1:0] query;
  logic [1:0] query_done;
  logic [1:0][COUNT_BITS-1:0] query_count;
  logic [1:0][31:0] hit_count;
  logic [1:0][31:0] miss_count;

  rmu_bank #(.BANK(0)) u_bank0 (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .queue_valid        (queue_valid[0]),
    .queue_head         (queue_head[0]),
    .queue_pop          (queue_pop[0]),
    .slot_view          (slot_view),
    .steer_count        (steer_count[0]),
    .update             (update[0]),
    .update_ready       (update_ready[0]),
    .update_done        (update_done[0]),
    .egress_entry       (egress_entry[0]),
    .egress_push        (egress_push[0]),
    .egress_accept      (egress_accept[0]),
    .fill_request       (fill_request[0]),
    .install            (install[0]),
    .install_credit     (install_credit[0]),
    .install_done_valid (install_done_valid[0]),
    .install_done_id    (install_done_id[0]),
    .hot_report         (hot_report[0]),
    .epoch_tick         (epoch_tick[0]),
    .settings           (settings),
    .query              (query[0]),
    .query_done         (query_done[0]),
    .query_count        (query_count[0]),
    .init_done          (init_done[0]),
    .hit_count          (hit_count[0]),
    .miss_count         (miss_count[0])
  );

  rmu_bank #(.BANK(1)) u_bank1 (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .queue_valid        (queue_valid[1]),
    .queue_head         (queue_head[1]),
    .queue_pop          (queue_pop[1]),
    .slot_view          (slot_view),
    .steer_count        (steer_count[1]),
    .update             (update[1]),
    .update_ready       (update_ready[1]),
    .update_done        (update_done[1]),
    .egress_entry       (egress_entry[1]),
    .egress_push        (egress_push[1]),
    .egress_accept      (egress_accept[1]),
    .fill_request       (fill_request[1]),
    .install            (install[1]),
    .install_credit     (install_credit[1]),
    .install_done_valid (install_done_valid[1]),
    .install_done_id    (install_done_id[1]),
    .hot_report         (hot_report[1]),
    .epoch_tick         (epoch_tick[1]),
    .settings           (settings),
    .query              (query[1]),
    .query_done         (query_done[1]),
    .query_count        (query_count[1]),
    .init_done          (init_done[1]),
    .hit_count          (hit_count[1]),
    .miss_count         (miss_count[1])
  );

  // Egress, one per bank
  count_event_t [1:0][1:0] accept_event;
  logic [1:0][1:0] accept_pulse;
  logic [1:0][1:0][2:0] lane_count;

  rmu_egress u_egress0 (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .entry        (egress_entry[0]),
    .push         (egress_push[0]),
    .accept       (egress_accept[0]),
    .hbm_valid    (hbm_valid[0]),
    .hbm_ready    (hbm_ready[0]),
    .hbm_addr     (hbm_addr[39:0]),
    .hbm_write    (hbm_write[0]),
    .hbm_tag      (hbm_tag[7:0]),
    .link_valid   (link_valid[0]),
    .link_ready   (link_ready[0]),
    .link_addr    (link_addr[39:0]),
    .link_write   (link_write[0]),
    .link_tag     (link_tag[7:0]),
    .accept_event (accept_event[0]),
    .accept_pulse (accept_pulse[0]),
    .lane_count   (lane_count[0])
  );

  rmu_egress u_egress1 (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .entry        (egress_entry[1]),
    .push         (egress_push[1]),
    .accept       (egress_accept[1]),
    .hbm_valid    (hbm_valid[1]),
    .hbm_ready    (hbm_ready[1]),
    .hbm_addr     (hbm_addr[79:40]),
    .hbm_write    (hbm_write[1]),
    .hbm_tag      (hbm_tag[15:8]),
    .link_valid   (link_valid[1]),
    .link_ready   (link_ready[1]),
    .link_addr    (link_addr[79:40]),
    .link_write   (link_write[1]),
    .link_tag     (link_tag[15:8]),
    .accept_event (accept_event[1]),
    .accept_pulse (accept_pulse[1]),
    .lane_count   (lane_count[1])
  );

  // Fill port
  logic [15:0] fill_table_valid;
  logic [15:0][PAGE_BITS-1:0] fill_table_page;
  logic [31:0] fill_dropped_count;

  rmu_fill u_fill (
    .clk                     (clk),
    .reset                   (core_reset),
    .reset_ready             (core_reset_ready),
    .scan_en                 (scan_en),
    .bank_request            (fill_request),
    .bank_install            (install),
    .bank_install_credit     (install_credit),
    .bank_install_done_valid (install_done_valid),
    .bank_install_done_id    (install_done_id),
    .fill_req_valid          (fill_req_valid),
    .fill_req_ready          (fill_req_ready),
    .fill_req_page           (fill_req_page),
    .fill_req_id             (fill_req_id),
    .fill_rsp_valid          (fill_rsp_valid),
    .fill_rsp_ready          (fill_rsp_ready),
    .fill_rsp_id             (fill_rsp_id),
    .fill_rsp_page           (fill_rsp_page),
    .fill_rsp_device         (fill_rsp_device),
    .fill_rsp_frame          (fill_rsp_frame),
    .table_valid             (fill_table_valid),
    .table_page              (fill_table_page),
    .dropped_count           (fill_dropped_count)
  );

  // Migration tracker
  logic [31:0] ce_error_count;
  logic [31:0] slot_busy;

  rmu_tracker u_tracker (
    .clk               (clk),
    .reset             (core_reset),
    .reset_ready       (core_reset_ready),
    .scan_en           (scan_en),
    .init_done         (init_done[0]),
    .ce_cmd_valid      (ce_cmd_valid),
    .ce_cmd_ready      (ce_cmd_ready),
    .ce_cmd_op         (ce_cmd_op),
    .ce_cmd_slot       (ce_cmd_slot),
    .ce_cmd_page       (ce_cmd_page),
    .ce_cmd_old_device (ce_cmd_old_device),
    .ce_cmd_old_frame  (ce_cmd_old_frame),
    .ce_cmd_new_device (ce_cmd_new_device),
    .ce_cmd_new_frame  (ce_cmd_new_frame),
    .ce_cmd_line       (ce_cmd_line),
    .ce_rsp_valid      (ce_rsp_valid),
    .ce_rsp_ready      (ce_rsp_ready),
    .ce_rsp_status     (ce_rsp_status),
    .ce_rsp_slot       (ce_rsp_slot),
    .ce_rsp_line       (ce_rsp_line),
    .slot_view         (slot_view),
    .steer_count       (steer_count),
    .accept_event      (accept_event),
    .accept_pulse      (accept_pulse),
    .lane_count        (lane_count),
    .update            (update),
    .update_ready      (update_ready),
    .update_done       (update_done),
    .table_valid       (fill_table_valid),
    .table_page        (fill_table_page),
    .error_count       (ce_error_count),
    .slot_busy         (slot_busy)
  );

  // Hot-page queue and epoch timer
  logic epoch_now;
  logic hot_pop;
  logic hot_head_valid;
  logic hot_head_write;
  logic [PAGE_BITS-1:0] hot_head_page;
  logic [5:0] hot_occupancy;
  logic [31:0] hot_dropped_count;
  logic [31:0] epoch_count;
  logic hot_queued_event;
  logic hot_dropped_event;

  rmu_hot_queue u_hot_queue (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .report        (hot_report),
    .settings      (settings),
    .epoch_now     (epoch_now),
    .epoch_tick    (epoch_tick),
    .pop           (hot_pop),
    .head_valid    (hot_head_valid),
    .head_write    (hot_head_write),
    .head_page     (hot_head_page),
    .occupancy     (hot_occupancy),
    .dropped_count (hot_dropped_count),
    .epoch_count   (epoch_count),
    .queued_event  (hot_queued_event),
    .dropped_event (hot_dropped_event)
  );

  // Registers
  rmu_csr u_csr (
    .axil_clk           (axil_clk),
    .axil_reset         (axil_reset),
    .axil_reset_ready   (axil_reset_ready),
    .clk                (clk),
    .core_reset         (core_reset),
    .axil_edge          (axil_edge),
    .axil_awvalid       (axil_awvalid),
    .axil_awready       (axil_awready),
    .axil_awaddr        (axil_awaddr),
    .axil_wvalid        (axil_wvalid),
    .axil_wready        (axil_wready),
    .axil_wdata         (axil_wdata),
    .axil_wstrb         (axil_wstrb),
    .axil_bvalid        (axil_bvalid),
    .axil_bready        (axil_bready),
    .axil_bresp         (axil_bresp),
    .axil_arvalid       (axil_arvalid),
    .axil_arready       (axil_arready),
    .axil_araddr        (axil_araddr),
    .axil_rvalid        (axil_rvalid),
    .axil_rready        (axil_rready),
    .axil_rdata         (axil_rdata),
    .axil_rresp         (axil_rresp),
    .axil_irq           (axil_irq),
    .settings           (settings),
    .epoch_now          (epoch_now),
    .hot_pop            (hot_pop),
    .query              (query),
    .l2_open            (l2_open),
    .init_done          (init_done[1]),
    .head_valid         (hot_head_valid),
    .head_write         (hot_head_write),
    .head_page          (hot_head_page),
    .occupancy          (hot_occupancy),
    .hot_dropped_count  (hot_dropped_count),
    .epoch_count        (epoch_count),
    .fill_dropped_count (fill_dropped_count),
    .ce_error_count     (ce_error_count),
    .slot_busy          (slot_busy),
    .hit_count          (hit_count),
    .miss_count         (miss_count),
    .query_done         (query_done),
    .query_count        (query_count),
    .hot_queued_event   (hot_queued_event),
    .hot_dropped_event  (hot_dropped_event)
  );

endmodule
