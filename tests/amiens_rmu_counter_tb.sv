// Saturated read counter at threshold 255, and three installs queued in one bank
module amiens_rmu_counter_tb;

  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_READ_THRESHOLD = 12'h010;
  localparam bit [11:0] REG_WRITE_THRESHOLD = 12'h014;
  localparam bit [11:0] REG_HOT_HEAD = 12'h020;
  localparam bit [11:0] REG_L2_RESUME = 12'h038;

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

  // Ports
  logic        l2_rd_valid = 1'b0;
  wire         l2_rd_ready;
  logic [47:0] l2_rd_addr = '0;
  logic [7:0]  l2_rd_tag = '0;
  logic        l2_wr_valid = 1'b0;
  wire         l2_wr_ready;
  logic [47:0] l2_wr_addr = '0;
  wire [1:0]   hbm_valid;
  wire [79:0]  hbm_addr;
  wire [1:0]   hbm_write;
  wire [15:0]  hbm_tag;
  wire [1:0]   link_valid;
  wire [79:0]  link_addr;
  wire [1:0]   link_write;
  wire [15:0]  link_tag;
  wire         fill_req_valid;
  wire [31:0]  fill_req_page;
  wire [3:0]   fill_req_id;
  logic        fill_rsp_valid = 1'b0;
  wire         fill_rsp_ready;
  logic [3:0]  fill_rsp_id = '0;
  logic [31:0] fill_rsp_page = '0;
  logic [23:0] fill_rsp_frame = '0;
  wire         ce_cmd_ready;
  wire         ce_rsp_valid;
  wire [1:0]   ce_rsp_status;
  wire [4:0]   ce_rsp_slot;
  wire [8:0]   ce_rsp_line;
  wire [7:0]   scan_out;
  wire         axil_aclk;
  wire         axil_irq;
  logic        axil_awvalid = 1'b0;
  wire         axil_awready;
  logic [11:0] axil_awaddr = '0;
  logic        axil_wvalid = 1'b0;
  wire         axil_wready;
  logic [31:0] axil_wdata = '0;
  wire         axil_bvalid;
  wire [1:0]   axil_bresp;
  logic        axil_arvalid = 1'b0;
  wire         axil_arready;
  logic [11:0] axil_araddr = '0;
  wire         axil_rvalid;
  wire [31:0]  axil_rdata;
  wire [1:0]   axil_rresp;

  amiens_rmu dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out),
    .l2_rd_valid       (l2_rd_valid),
    .l2_rd_ready       (l2_rd_ready),
    .l2_rd_addr        (l2_rd_addr),
    .l2_rd_tag         (l2_rd_tag),
    .l2_wr_valid       (l2_wr_valid),
    .l2_wr_ready       (l2_wr_ready),
    .l2_wr_addr        (l2_wr_addr),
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
    .fill_rsp_valid    (fill_rsp_valid),
    .fill_rsp_ready    (fill_rsp_ready),
    .fill_rsp_id       (fill_rsp_id),
    .fill_rsp_page     (fill_rsp_page),
    .fill_rsp_device   (1'b0),
    .fill_rsp_frame    (fill_rsp_frame),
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
    .axil_awvalid      (axil_awvalid),
    .axil_awready      (axil_awready),
    .axil_awaddr       (axil_awaddr),
    .axil_wvalid       (axil_wvalid),
    .axil_wready       (axil_wready),
    .axil_wdata        (axil_wdata),
    .axil_wstrb        (4'hF),
    .axil_bvalid       (axil_bvalid),
    .axil_bready       (1'b1),
    .axil_bresp        (axil_bresp),
    .axil_arvalid      (axil_arvalid),
    .axil_arready      (axil_arready),
    .axil_araddr       (axil_araddr),
    .axil_rvalid       (axil_rvalid),
    .axil_rready       (1'b1),
    .axil_rdata        (axil_rdata),
    .axil_rresp        (axil_rresp)
  );

  // The simulator ends the time step after $finish, so the flag keeps a pass from being printed
  bit failed = 1'b0;

  function automatic void fail(string message);
    failed = 1'b1;
    $display("BENCH FAIL: %s", message);
    $finish;
  endfunction

  // Frame that the fill responder gives each page
  function automatic bit [23:0] frame_of(bit [31:0] page);
    return page[23:0] ^ 24'h5A5A5;
  endfunction

  // AXI4-Lite master on axil_aclk
  task automatic reg_write(bit [11:0] address, bit [31:0] data);
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    @(negedge axil_aclk);
    axil_awvalid = 1'b1;
    axil_awaddr = address;
    axil_wvalid = 1'b1;
    axil_wdata = data;
    while (!(address_done && data_done)) begin
      @(posedge axil_aclk);
      if (axil_awvalid && axil_awready) address_done = 1'b1;
      if (axil_wvalid && axil_wready) data_done = 1'b1;
      @(negedge axil_aclk);
      if (address_done) axil_awvalid = 1'b0;
      if (data_done) axil_wvalid = 1'b0;
    end
    do @(posedge axil_aclk); while (!axil_bvalid);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    @(negedge axil_aclk);
    axil_arvalid = 1'b1;
    axil_araddr = address;
    do @(posedge axil_aclk); while (!axil_arready);
    @(negedge axil_aclk);
    axil_arvalid = 1'b0;
    while (!axil_rvalid) @(posedge axil_aclk);
    data = axil_rdata;
    @(posedge axil_aclk);
  endtask

  // Fill responder: requests are collected and answered together, back to back
  bit [3:0]  pending_id [$];
  bit [31:0] pending_page [$];
  bit        answer_now = 1'b0;
  bit        fill_rsp_ready_seen = 1'b0;

  always @(posedge clk) begin
    fill_rsp_ready_seen <= fill_rsp_valid && fill_rsp_ready;
  end

  always @(posedge clk) begin
    if (fill_req_valid) begin
      pending_id.push_back(fill_req_id);
      pending_page.push_back(fill_req_page);
    end
  end

  initial begin
    forever begin
      @(negedge clk);
      if (fill_rsp_valid && fill_rsp_ready_seen) begin
        fill_rsp_valid = 1'b0;
      end
      if (!fill_rsp_valid && answer_now && pending_id.size() != 0) begin
        fill_rsp_valid = 1'b1;
        fill_rsp_id = pending_id.pop_front();
        fill_rsp_page = pending_page.pop_front();
        fill_rsp_frame = frame_of(fill_rsp_page);
      end
    end
  end


  // Egress: every accepted request is counted by its frame
  int left [bit [23:0]];

  always @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (hbm_valid[lane]) begin
        left[hbm_addr[lane*40+16 +: 24]] = left.exists(hbm_addr[lane*40+16 +: 24])
                                           ? left[hbm_addr[lane*40+16 +: 24]] + 1 : 1;
      end
      if (link_valid[lane]) begin
        fail("a request went to the link although every page is in HBM");
      end
    end
  end

  // L2 channels
  task automatic send_read(bit [31:0] page, bit [15:0] offset);
    @(negedge clk);
    l2_rd_valid = 1'b1;
    l2_rd_addr = {page, offset};
    do @(posedge clk); while (!l2_rd_ready);
    @(negedge clk);
    l2_rd_valid = 1'b0;
  endtask

  task automatic send_write(bit [31:0] page, bit [15:0] offset);
    @(negedge clk);
    l2_wr_valid = 1'b1;
    l2_wr_addr = {page, offset};
    do @(posedge clk); while (!l2_wr_ready);
    @(negedge clk);
    l2_wr_valid = 1'b0;
  endtask

  task automatic wait_left(bit [31:0] page, int count, int limit);
    int waited = 0;
    while (!(left.exists(frame_of(page)) && left[frame_of(page)] >= count)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("page %h: %0d of %0d requests left egress after %0d cycles", page,
                       left.exists(frame_of(page)) ? left[frame_of(page)] : 0, count, limit));
      end
    end
  endtask

  // Two pages of one set of a bank (page bits 17:9 and 26:18 cancel in the hash), and a third
  // page of that bank. Their three fills are answered back to back, so the second install waits
  // behind the first one's way write while the third arrives, and the install queue holds two.
  task automatic install_pair(bit bank);
    bit [31:0] pages [3] = '{32'h0000_0002 | 32'(bank), 32'h0004_0202 | 32'(bank), 32'h0000_0004 | 32'(bank)};
    answer_now = 1'b0;
    foreach (pages[i]) begin
      send_read(pages[i], 16'h0040);
    end
    repeat (40) @(posedge clk);
    if (pending_id.size() != 3) begin
      fail($sformatf("%0d fill requests seen for three missing pages", pending_id.size()));
    end
    answer_now = 1'b1;
    foreach (pages[i]) begin
      wait_left(pages[i], 1, 200);
    end
    foreach (pages[i]) begin
      send_read(pages[i], 16'h0080);
      wait_left(pages[i], 2, 50);
    end
    $display("install_pair: bank %0d, three fills answered back to back, every page installed and hit", bank);
  endtask

  // With both thresholds at 255 the 255th counted access of a kind reports, and the saturated
  // counter never reports again in the epoch. Reads and writes go to their own page in each bank,
  // the writes first, so that no read counter of the bank is saturated while the writes count.
  task automatic saturated_report();
    bit [31:0] read_pages [2] = '{32'h0000_0102, 32'h0000_0103};
    bit [31:0] write_pages [2] = '{32'h0000_0106, 32'h0000_0107};
    bit [31:0] head;
    reg_write(REG_READ_THRESHOLD, 32'd255);
    reg_write(REG_WRITE_THRESHOLD, 32'd255);
    foreach (read_pages[b]) begin
      send_read(read_pages[b], 16'h0000);
      wait_left(read_pages[b], 1, 200);
      send_write(write_pages[b], 16'h0000);
      wait_left(write_pages[b], 1, 200);
    end
    for (int i = 1; i < 300; i++) begin
      foreach (write_pages[b]) begin
        send_write(write_pages[b], 16'(i));
      end
    end
    foreach (write_pages[b]) begin
      wait_left(write_pages[b], 300, 100);
    end
    for (int i = 1; i < 300; i++) begin
      foreach (read_pages[b]) begin
        send_read(read_pages[b], 16'(i));
      end
    end
    foreach (read_pages[b]) begin
      wait_left(read_pages[b], 300, 100);
    end
    repeat (20) @(posedge clk);
    reg_read(REG_HOT_HEAD, head);
    if (head[5:0] != 6'd4 || head[31] != 1'b1) begin
      fail($sformatf("HOT_HEAD reads %h after 300 reads and 300 writes of a page of each kind in each bank with both thresholds at 255, expected four reports (80000004 or c0000004)",
                     head));
    end else begin
      $display("saturated_report: one report for each kind and bank after 300 accesses of a page at threshold 255");
    end
  endtask

  initial begin
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge axil_aclk);
    axil_aresetn = 1'b1;
    repeat (20) @(posedge axil_aclk);
    reg_write(REG_CTRL, 32'd1);
    reg_write(REG_L2_RESUME, 32'd1);
    repeat (300) @(posedge clk);
    if (!l2_rd_ready) begin
      fail("l2_rd_ready still low 300 cycles after the resume");
    end
    install_pair(1'b0);
    install_pair(1'b1);
    saturated_report();
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #20000;
    fail("watchdog");
  end

endmodule
