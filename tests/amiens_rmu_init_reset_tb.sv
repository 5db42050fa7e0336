// Both banks' init sweeps against each other through core resets, in and out of test mode
module amiens_rmu_init_reset_tb;

  localparam int INIT_CYCLES = 257;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_aresetn = 1'b0;
  logic test_mode = 1'b0;

  always #5 clk = ~clk;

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

  // Every input but the clock, the resets and test_mode stays at 0
  amiens_rmu dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .test_mode         (test_mode),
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

  // Bank 0's init_done feeds the ingress and the tracker, bank 1's the registers, so the two
  // must agree at every edge once the first core reset has acted.
  bit armed = 1'b0;
  int compared = 0;
  int differences = 0;
  int errors = 0;
  int edge_count = 0;
  int release_edge = 0;
  int ready_edge = 0;
  logic rst_n_sampled = 1'b0;
  logic ready_before = 1'b0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    if (dut.core_reset === 1'b1) begin
      armed <= 1'b1;
    end
    if (armed) begin
      compared <= compared + 1;
      if (dut.u_bank0.init_done !== dut.u_bank1.init_done || dut.u_bank0.init_set !== dut.u_bank1.init_set
          || dut.u_bank0.write_pending !== dut.u_bank1.write_pending) begin
        differences <= differences + 1;
        if (differences < 5) begin
          $display("BENCH FAIL: edge %0d: init_done %b %b, init_set %0d %0d, write_pending %b %b", edge_count,
                   dut.u_bank0.init_done, dut.u_bank1.init_done, dut.u_bank0.init_set, dut.u_bank1.init_set,
                   dut.u_bank0.write_pending, dut.u_bank1.write_pending);
        end
      end
    end
    rst_n_sampled <= rst_n;
    if (rst_n && !rst_n_sampled) begin
      release_edge <= edge_count;
    end
    ready_before <= ce_cmd_ready;
    // First edge that samples the ready high, so it was loaded at the edge before
    if (ce_cmd_ready && !ready_before) begin
      ready_edge <= edge_count - 1;
    end
  end

  // R1 is the first edge that samples rst_n high, R5 four edges later, and ce_cmd_ready rises
  // INIT_CYCLES after R5 with both banks initialized
  task automatic core_reset(int low_edges, string name);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (low_edges) @(negedge clk);
    rst_n = 1'b1;
    ready_edge = 0;
  endtask

  task automatic check_init(string name);
    repeat (INIT_CYCLES + 20) @(negedge clk);
    if (ready_edge - release_edge != 4 + INIT_CYCLES) begin
      errors++;
      $display("BENCH FAIL: %s: ce_cmd_ready rose %0d edges after R1, expected %0d", name,
               ready_edge - release_edge, 4 + INIT_CYCLES);
    end
    if (dut.u_bank0.init_done !== 1'b1 || dut.u_bank1.init_done !== 1'b1) begin
      errors++;
      $display("BENCH FAIL: %s: init_done %b %b", name, dut.u_bank0.init_done, dut.u_bank1.init_done);
    end
  endtask

  int offsets [6] = '{1, 2, 60, 255, 256, 258};
  int lengths [2] = '{1, 6};

  initial begin
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (30) @(negedge clk);
    axil_aresetn = 1'b1;
    check_init("power-up");

    // Core resets that land in the sweep, in its last cycles and just after it
    foreach (offsets[o]) begin
      foreach (lengths[l]) begin
        core_reset(lengths[l], "");
        repeat (4 + offsets[o]) @(negedge clk);
        core_reset(lengths[l], "");
        check_init($sformatf("reset of %0d edges at R5 + %0d", lengths[l], offsets[o]));
      end
    end

    // A register reset alone in the sweep changes neither bank
    core_reset(3, "");
    repeat (100) @(negedge clk);
    axil_aresetn = 1'b0;
    repeat (12) @(negedge clk);
    axil_aresetn = 1'b1;
    check_init("register reset in the sweep");

    // Test mode: the pin drives both banks' reset directly
    test_mode = 1'b1;
    repeat (3) @(negedge clk);
    core_reset(2, "");
    repeat (40) @(negedge clk);
    core_reset(1, "");
    repeat (INIT_CYCLES + 20) @(negedge clk);
    test_mode = 1'b0;
    core_reset(4, "");
    check_init("after test mode");

    if (compared < 5000) begin
      $display("BENCH FAIL: only %0d edges compared", compared);
    end else if (differences != 0 || errors != 0) begin
      $display("BENCH FAIL: %0d edges with the banks apart, %0d other errors", differences, errors);
    end else begin
      $display("banks equal at %0d edges through %0d core resets; ce_cmd_ready at R5 + %0d after each",
               compared, 2 * $size(offsets) * $size(lengths) + 5, INIT_CYCLES);
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #500000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
