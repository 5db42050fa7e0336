// Interrupt level through register resets, with IRQ_ENABLE at its reset value
module amiens_rmu_irq_reset_tb;

  real period_ns;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_aresetn = 1'b0;

  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  wire [7:0] scan_out;
  wire l2_rd_ready;
  wire l2_wr_ready;
  wire [1:0] hbm_valid;
  wire [79:0] hbm_addr;
  wire [1:0] hbm_write;
  wire [15:0] hbm_tag;
  wire [1:0] link_valid;
  wire [79:0] link_addr;
  wire [1:0] link_write;
  wire [15:0] link_tag;
  wire fill_req_valid;
  wire [31:0] fill_req_page;
  wire [3:0] fill_req_id;
  wire fill_rsp_ready;
  wire ce_cmd_ready;
  wire ce_rsp_valid;
  wire [1:0] ce_rsp_status;
  wire [4:0] ce_rsp_slot;
  wire [8:0] ce_rsp_line;
  wire axil_aclk;
  wire axil_irq;
  wire axil_awready;
  wire axil_wready;
  wire axil_bvalid;
  wire [1:0] axil_bresp;
  wire axil_arready;
  wire axil_rvalid;
  wire [31:0] axil_rdata;
  wire [1:0] axil_rresp;

  // Every input but the clock and the resets stays at 0, so no transfer is offered
  amiens_rmu dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out),
    .l2_rd_valid       (1'b0),
    .l2_rd_ready       (l2_rd_ready),
    .l2_rd_addr        (48'd0),
    .l2_rd_tag         (8'd0),
    .l2_wr_valid       (1'b0),
    .l2_wr_ready       (l2_wr_ready),
    .l2_wr_addr        (48'd0),
    .l2_wr_tag         (8'd0),
    .hbm_valid         (hbm_valid),
    .hbm_ready         (2'b11),
    .hbm_addr          (hbm_addr),
    .hbm_write         (hbm_write),
    .hbm_tag           (hbm_tag),
    .link_valid        (link_valid),
    .link_ready        (2'b11),
    .link_addr         (link_addr),
    .link_write        (link_write),
    .link_tag          (link_tag),
    .fill_req_valid    (fill_req_valid),
    .fill_req_ready    (1'b1),
    .fill_req_page     (fill_req_page),
    .fill_req_id       (fill_req_id),
    .fill_rsp_valid    (1'b0),
    .fill_rsp_ready    (fill_rsp_ready),
    .fill_rsp_id       (4'd0),
    .fill_rsp_page     (32'd0),
    .fill_rsp_device   (1'b0),
    .fill_rsp_frame    (24'd0),
    .ce_cmd_valid      (1'b0),
    .ce_cmd_ready      (ce_cmd_ready),
    .ce_cmd_op         (2'd0),
    .ce_cmd_slot       (5'd0),
    .ce_cmd_page       (32'd0),
    .ce_cmd_old_device (1'b0),
    .ce_cmd_old_frame  (24'd0),
    .ce_cmd_new_device (1'b0),
    .ce_cmd_new_frame  (24'd0),
    .ce_cmd_line       (9'd0),
    .ce_rsp_valid      (ce_rsp_valid),
    .ce_rsp_ready      (1'b1),
    .ce_rsp_status     (ce_rsp_status),
    .ce_rsp_slot       (ce_rsp_slot),
    .ce_rsp_line       (ce_rsp_line),
    .axil_aresetn      (axil_aresetn),
    .axil_aclk         (axil_aclk),
    .axil_irq          (axil_irq),
    .axil_awvalid      (1'b0),
    .axil_awready      (axil_awready),
    .axil_awaddr       (12'd0),
    .axil_wvalid       (1'b0),
    .axil_wready       (axil_wready),
    .axil_wdata        (32'd0),
    .axil_wstrb        (4'd0),
    .axil_bvalid       (axil_bvalid),
    .axil_bready       (1'b1),
    .axil_bresp        (axil_bresp),
    .axil_arvalid      (1'b0),
    .axil_arready      (axil_arready),
    .axil_araddr       (12'd0),
    .axil_rvalid       (axil_rvalid),
    .axil_rready       (1'b1),
    .axil_rdata        (axil_rdata),
    .axil_rresp        (axil_rresp)
  );

  // Level check at every axil_aclk edge once armed. IRQ_ENABLE keeps its reset value of 0, so
  // axil_irq must be low outside a register reset, and the interface has it low from A5 inside one.
  bit armed = 1'b0;
  int axil_edges = 0;
  int checked_edges = 0;
  int high_edges = 0;

  always @(posedge axil_aclk) begin
    axil_edges <= axil_edges + 1;
    if (armed) begin
      checked_edges <= checked_edges + 1;
    end
    if (armed && axil_irq !== 1'b0) begin
      high_edges <= high_edges + 1;
      if (high_edges < 5) begin
        $display("BENCH FAIL: axil_irq is %b at axil_aclk edge %0d with IRQ_ENABLE at 0 (axil_aresetn %b)",
                 axil_irq, axil_edges, axil_aresetn);
      end
    end
  end

  task automatic wait_axil(int count);
    repeat (count) @(posedge axil_aclk);
  endtask

  task automatic register_reset(int length);
    @(negedge axil_aclk);
    axil_aresetn = 1'b0;
    wait_axil(length);
    @(negedge axil_aclk);
    axil_aresetn = 1'b1;
  endtask

  // Power-up, then register resets of several lengths in mid-run
  initial begin
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    wait_axil(8);
    @(negedge axil_aclk);
    axil_aresetn = 1'b1;
    wait_axil(10);
    armed = 1'b1;

    wait_axil(20);
    register_reset(20);
    wait_axil(20);
    register_reset(6);
    wait_axil(20);
    register_reset(1);
    wait_axil(20);

    if (checked_edges < 100) begin
      $display("BENCH FAIL: only %0d axil_aclk edges checked", checked_edges);
    end else if (high_edges != 0) begin
      $display("BENCH FAIL: axil_irq high at %0d axil_aclk edges", high_edges);
    end else begin
      $display("axil_irq low at %0d axil_aclk edges after power-up, through three register resets",
               checked_edges);
      $display("BENCH PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
