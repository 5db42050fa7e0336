// Commit done held at the copy-engine response port, with requests and posts to the page meanwhile
module amiens_rmu_commit_hold_tb;

  localparam bit [11:0] REG_CE_ERRORS = 12'h030;
  localparam bit [11:0] REG_SLOT_BUSY = 12'h034;
  localparam bit [11:0] REG_L2_RESUME = 12'h038;
  localparam bit [11:0] REG_BANK0_MISSES = 12'h044;

  localparam bit [1:0] OP_POST = 2'd0;
  localparam bit [1:0] OP_LINE_REQUEST = 2'd1;
  localparam bit [1:0] OP_LINE_DONE = 2'd2;
  localparam bit [1:0] OP_COMMIT = 2'd3;
  localparam bit [1:0] STATUS_ACK = 2'd0;
  localparam bit [1:0] STATUS_GRANT = 2'd1;
  localparam bit [1:0] STATUS_COMMIT_DONE = 2'd2;
  localparam bit [1:0] STATUS_ERROR = 2'd3;

  // Page P (bank 0) moves from HBM to the link in slot 8
  localparam bit [31:0] PAGE = 32'h52D9_E1B4;
  localparam bit [23:0] OLD_FRAME = 24'h0736EF;
  localparam bit [23:0] NEW_FRAME = 24'hC59FBB;
  localparam int SLOT = 8;
  localparam int OTHER_SLOT = 3;
  localparam int BAD_SLOT = 20;
  localparam bit [31:0] OTHER_PAGE = 32'h0013_5A2C;

  // Write to line 493 and read of line 202, taken together at W + 11
  localparam bit [15:0] WRITE_OFFSET = 16'hF680;
  localparam bit [15:0] READ_OFFSET = 16'h6500;
  localparam bit [7:0] WRITE_TAG = 8'h93;
  localparam bit [7:0] READ_TAG = 8'h4E;
  localparam int REQUEST_DELAY = 11;
  localparam int POST_DELAY = 20;
  localparam int RELEASE_DELAY = 30;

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
  logic [7:0]  l2_wr_tag = '0;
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
  logic        fill_rsp_device = 1'b0;
  logic [23:0] fill_rsp_frame = '0;
  logic        ce_cmd_valid = 1'b0;
  wire         ce_cmd_ready;
  logic [1:0]  ce_cmd_op = '0;
  logic [4:0]  ce_cmd_slot = '0;
  logic [31:0] ce_cmd_page = '0;
  logic        ce_cmd_old_device = 1'b0;
  logic [23:0] ce_cmd_old_frame = '0;
  logic        ce_cmd_new_device = 1'b0;
  logic [23:0] ce_cmd_new_frame = '0;
  logic [8:0]  ce_cmd_line = '0;
  wire         ce_rsp_valid;
  logic        ce_rsp_ready = 1'b1;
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
    .l2_wr_tag         (l2_wr_tag),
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
    .fill_rsp_device   (fill_rsp_device),
    .fill_rsp_frame    (fill_rsp_frame),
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

  // Checks are counted, and a failed one is printed and the run goes on
  int checks = 0;
  int failures = 0;
  bit finished = 1'b0;

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("BENCH FAIL: %s", message);
    end
  endfunction

  // The simulator ends the time step after $finish, so the flag keeps a second verdict from being printed
  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (failures == 0) begin
      $display("commit_hold: %0d checks passed", checks);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d of %0d checks failed", failures, checks);
    end
    $finish;
  endfunction

  function automatic void give_up(string message);
    check(1'b0, message);
    finish_run();
  endfunction

  // Edge numbers
  // At a rising edge the bench reads edge_count before it steps, so that edge is edge_count + 1.
  // Between the falling edge and the next rising edge the last rising edge is edge_count.
  int edge_count = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  task automatic to_edge(int target);
    if (clk !== 1'b0) begin
      @(negedge clk);
    end
    while (edge_count < target - 1) begin
      @(negedge clk);
    end
    if (edge_count != target - 1) begin
      give_up($sformatf("the bench reached edge %0d late, at %0d", target, edge_count + 1));
    end
  endtask

  initial begin
    repeat (6000) @(posedge clk);
    give_up("watchdog");
  end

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

  // The address edge is the clk edge at which the address is taken, and the value read is the
  // one from just before it
  task automatic reg_read(bit [11:0] address, output bit [31:0] data, output int address_edge);
    @(negedge axil_aclk);
    axil_arvalid = 1'b1;
    axil_araddr = address;
    do @(posedge axil_aclk); while (!axil_arready);
    address_edge = edge_count + 1;
    @(negedge axil_aclk);
    axil_arvalid = 1'b0;
    while (!axil_rvalid) @(posedge axil_aclk);
    data = axil_rdata;
    @(posedge axil_aclk);
  endtask

  // Copy-engine responses, with the edge at which each is first presented and the edge it is taken
  typedef struct {
    bit [1:0] status;
    int       slot;
    int       line;
    int       shown;
    int       taken;
  } response_t;

  response_t responses [$];
  bit        response_waiting = 1'b0;
  int        response_shown = 0;
  int        commit_done_shown = -1;
  bit        commit_done_seen = 1'b0;

  always @(posedge clk) begin
    if (ce_rsp_valid && !response_waiting) begin
      response_shown = edge_count;
      if (ce_rsp_status == STATUS_COMMIT_DONE && ce_rsp_slot == 5'(SLOT) && !commit_done_seen) begin
        commit_done_shown = edge_count;
        commit_done_seen = 1'b1;
      end
    end
    if (ce_rsp_valid && ce_rsp_ready) begin
      responses.push_back('{ce_rsp_status, int'(ce_rsp_slot), int'(ce_rsp_line), response_shown, edge_count + 1});
      response_waiting = 1'b0;
    end else begin
      response_waiting = ce_rsp_valid;
    end
  end

  task automatic ce_command(int target, bit [1:0] op, int slot, bit [31:0] page, bit old_device,
                            bit [23:0] old_frame, bit new_device, bit [23:0] new_frame, int line,
                            output int taken);
    int waited = 0;
    to_edge(target);
    ce_cmd_valid = 1'b1;
    ce_cmd_op = op;
    ce_cmd_slot = 5'(slot);
    ce_cmd_page = page;
    ce_cmd_old_device = old_device;
    ce_cmd_old_frame = old_frame;
    ce_cmd_new_device = new_device;
    ce_cmd_new_frame = new_frame;
    ce_cmd_line = 9'(line);
    do begin
      @(posedge clk);
      waited++;
      if (waited > 100) begin
        give_up($sformatf("command %0d to slot %0d not taken within 100 cycles", op, slot));
      end
    end while (!ce_cmd_ready);
    taken = edge_count + 1;
    @(negedge clk);
    ce_cmd_valid = 1'b0;
  endtask

  task automatic expect_response(bit [1:0] status, int slot, int line, string what);
    int index;
    bit arrived;
    index = responses.size();
    arrived = 1'b0;
    for (int waited = 0; waited < 200 && !arrived; waited++) begin
      @(posedge clk);
      arrived = responses.size() > index;
    end
    if (!arrived) begin
      give_up($sformatf("no response to the %s within 200 cycles", what));
    end
    @(negedge clk);
    check(responses[index].status == status && responses[index].slot == slot && responses[index].line == line,
          $sformatf("%s answered status %0d slot %0d line %0d, expected status %0d slot %0d line %0d", what,
                    responses[index].status, responses[index].slot, responses[index].line, status, slot, line));
  endtask

  function automatic string device_name(bit device);
    if (device) begin
      return "link";
    end
    return "hbm";
  endfunction

  // Egress, with the edge at which each request is presented
  // Every lane is always ready, so a request is taken at the edge after it is presented.
  typedef struct {
    bit        device;
    int        lane;
    bit [23:0] frame;
    bit [15:0] offset;
    bit        write;
    bit [7:0]  tag;
    int        shown;
  } egress_t;

  egress_t sent [$];

  always @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (hbm_valid[lane]) begin
        sent.push_back('{1'b0, lane, hbm_addr[lane*40+16 +: 24], hbm_addr[lane*40 +: 16], hbm_write[lane],
                         hbm_tag[lane*8 +: 8], edge_count});
      end
      if (link_valid[lane]) begin
        sent.push_back('{1'b1, lane, link_addr[lane*40+16 +: 24], link_addr[lane*40 +: 16], link_write[lane],
                         link_tag[lane*8 +: 8], edge_count});
      end
    end
  end

  // Fill responder
  // Each fill is answered at the second edge after its request is taken. Until the commit done
  // of slot 8 is presented the responder gives page P its old mapping, which the interface allows.
  typedef struct {
    bit [3:0]  id;
    bit [31:0] page;
    int        due;
  } fill_t;

  fill_t fills [$];
  int    page_fills = 0;
  int    first_page_fill = -1;
  int    first_page_fill_id = 0;
  bit    fill_rsp_taken = 1'b0;

  always @(posedge clk) begin
    fill_rsp_taken <= fill_rsp_valid && fill_rsp_ready;
    if (fill_req_valid) begin
      fills.push_back('{fill_req_id, fill_req_page, edge_count + 3});
      if (fill_req_page == PAGE) begin
        if (page_fills == 0) begin
          first_page_fill = edge_count;
          first_page_fill_id = int'(fill_req_id);
        end
        page_fills++;
      end
    end
  end

  initial begin
    forever begin
      @(negedge clk);
      if (fill_rsp_valid && fill_rsp_taken) begin
        fill_rsp_valid = 1'b0;
      end
      if (!fill_rsp_valid && fills.size() != 0 && fills[0].due <= edge_count + 1) begin
        fill_t fill;
        fill = fills.pop_front();
        fill_rsp_valid = 1'b1;
        fill_rsp_id = fill.id;
        fill_rsp_page = fill.page;
        if (fill.page == PAGE && commit_done_seen) begin
          fill_rsp_device = 1'b1;
          fill_rsp_frame = NEW_FRAME;
        end else if (fill.page == PAGE) begin
          fill_rsp_device = 1'b0;
          fill_rsp_frame = OLD_FRAME;
        end else begin
          fill_rsp_device = 1'b0;
          fill_rsp_frame = fill.page[23:0] ^ 24'h5A5A5;
        end
      end
    end
  end

  // SLOT_BUSY, read back to back from the commit until its commit done has been presented
  int        busy_edge [$];
  bit [31:0] busy_value [$];

  task automatic poll_slot_busy();
    bit [31:0] value;
    int address_edge;
    while (!commit_done_seen) begin
      reg_read(REG_SLOT_BUSY, value, address_edge);
      busy_edge.push_back(address_edge);
      busy_value.push_back(value);
    end
  endtask

  // Commit held at the response port
  task automatic commit_hold();
    int commit_edge;
    int taken;
    int line_request_edge;
    int write_edge;
    int read_edge;
    int post_edges [2];
    int misses_before;
    int errors_before;
    int address_edge;
    bit [31:0] value;
    bit done;
    int in_wait;
    int wrong_reads;
    int first_wrong;
    int write_index;
    int read_index;
    int old_frame_requests;
    int slot_responses [$];
    int commit_dones;

    reg_read(REG_BANK0_MISSES, value, address_edge);
    misses_before = int'(value);
    reg_read(REG_CE_ERRORS, value, address_edge);
    errors_before = int'(value);

    // The move up to its last line, every response taken
    ce_command(edge_count + 2, OP_POST, SLOT, PAGE, 1'b0, OLD_FRAME, 1'b1, NEW_FRAME, 511, taken);
    expect_response(STATUS_ACK, SLOT, 511, "post of page P into slot 8");
    ce_command(edge_count + 2, OP_LINE_REQUEST, SLOT, 32'd0, 1'b0, 24'd0, 1'b0, 24'd0, 511, taken);
    expect_response(STATUS_GRANT, SLOT, 511, "line request 511 of slot 8");
    ce_command(edge_count + 2, OP_LINE_DONE, SLOT, 32'd0, 1'b0, 24'd0, 1'b0, 24'd0, 511, taken);
    expect_response(STATUS_ACK, SLOT, 511, "line done 511 of slot 8");

    // Responses held from here. The error of the line request to slot 20 waits in the output
    // register, so the commit done queues behind it.
    to_edge(edge_count + 2);
    ce_rsp_ready = 1'b0;
    ce_command(edge_count + 2, OP_LINE_REQUEST, BAD_SLOT, 32'd0, 1'b0, 24'd0, 1'b0, 24'd0, 0, line_request_edge);
    ce_command(line_request_edge + 8, OP_COMMIT, SLOT, 32'd0, 1'b0, 24'd0, 1'b0, 24'd0, 0, commit_edge);
    $display("commit_hold: line request to slot %0d taken at W-%0d, commit of slot %0d taken at W (edge %0d)",
             BAD_SLOT, commit_edge - line_request_edge, SLOT, commit_edge);

    fork
      poll_slot_busy();
      begin
        // Write and read of P on both channels at one edge
        to_edge(commit_edge + REQUEST_DELAY);
        l2_wr_valid = 1'b1;
        l2_wr_addr = {PAGE, WRITE_OFFSET};
        l2_wr_tag = WRITE_TAG;
        l2_rd_valid = 1'b1;
        l2_rd_addr = {PAGE, READ_OFFSET};
        l2_rd_tag = READ_TAG;
        write_edge = -1;
        read_edge = -1;
        while (write_edge < 0 || read_edge < 0) begin
          @(posedge clk);
          if (l2_wr_valid && l2_wr_ready) write_edge = edge_count + 1;
          if (l2_rd_valid && l2_rd_ready) read_edge = edge_count + 1;
          @(negedge clk);
          if (write_edge >= 0) l2_wr_valid = 1'b0;
          if (read_edge >= 0) l2_rd_valid = 1'b0;
          if (edge_count > commit_edge + REQUEST_DELAY + 50) begin
            give_up("the write and read of page P were not taken within 50 cycles");
          end
        end
        check(write_edge == commit_edge + REQUEST_DELAY && read_edge == commit_edge + REQUEST_DELAY,
              $sformatf("write of P taken at W+%0d and read at W+%0d, both meant for W+%0d",
                        write_edge - commit_edge, read_edge - commit_edge, REQUEST_DELAY));

        // Post of P into another slot, and of another page into slot 8
        ce_command(commit_edge + POST_DELAY, OP_POST, OTHER_SLOT, PAGE, 1'b0, OLD_FRAME, 1'b1, NEW_FRAME, 0,
                   post_edges[0]);
        ce_command(commit_edge + POST_DELAY + 1, OP_POST, SLOT, OTHER_PAGE, 1'b0, 24'h000100, 1'b1, 24'h000200, 0,
                   post_edges[1]);

        to_edge(commit_edge + RELEASE_DELAY);
        ce_rsp_ready = 1'b1;
      end
    join

    // Both requests out, every response taken, then time for anything late
    done = 1'b0;
    for (int waited = 0; waited < 200 && !done; waited++) begin
      @(posedge clk);
      done = sent.size() >= 2 && responses.size() >= 7;
    end
    repeat (40) @(posedge clk);
    reg_read(REG_BANK0_MISSES, value, address_edge);
    check(int'(value) == misses_before,
          $sformatf("BANK0_MISSES stepped from %0d to %0d, although every request to P was steered by slot 8",
                    misses_before, value));
    reg_read(REG_CE_ERRORS, value, address_edge);
    check(int'(value) == errors_before + 3,
          $sformatf("CE_ERRORS stepped from %0d to %0d, expected three errors (slot 20 and both posts)",
                    errors_before, value));
    reg_read(REG_SLOT_BUSY, value, address_edge);
    check(value == 32'd0, $sformatf("SLOT_BUSY reads %h after the commit done of slot 8, expected 00000000", value));

    // Responses held at the port
    foreach (responses[index]) begin
      if (responses[index].taken > line_request_edge && responses[index].slot == BAD_SLOT) begin
        slot_responses.push_back(index);
      end
    end
    check(slot_responses.size() == 1 && responses[slot_responses[0]].status == STATUS_ERROR,
          $sformatf("line request to slot %0d got %0d responses, the first with status %0d, expected one error",
                    BAD_SLOT, slot_responses.size(), slot_responses.size() != 0 ? responses[slot_responses[0]].status : 0));
    if (slot_responses.size() != 0) begin
      $display("commit_hold: error of slot %0d presented at W%0d, taken at W+%0d", BAD_SLOT,
               responses[slot_responses[0]].shown - commit_edge, responses[slot_responses[0]].taken - commit_edge);
    end

    slot_responses.delete();
    foreach (responses[index]) begin
      if (responses[index].taken > commit_edge && responses[index].slot == OTHER_SLOT) begin
        slot_responses.push_back(index);
      end
    end
    check(slot_responses.size() == 1 && responses[slot_responses[0]].status == STATUS_ERROR,
          $sformatf("post of P into slot %0d, taken at W+%0d while the commit done of slot %0d waited, got %0d responses, the first with status %0d, expected one error (3)",
                    OTHER_SLOT, post_edges[0] - commit_edge, SLOT, slot_responses.size(),
                    slot_responses.size() != 0 ? responses[slot_responses[0]].status : 0));

    slot_responses.delete();
    commit_dones = 0;
    foreach (responses[index]) begin
      if (responses[index].taken > commit_edge && responses[index].slot == SLOT) begin
        if (responses[index].status == STATUS_COMMIT_DONE && responses[index].line == 0) begin
          commit_dones++;
        end else begin
          slot_responses.push_back(index);
        end
      end
    end
    check(commit_dones == 1, $sformatf("commit of slot %0d got %0d commit dones, expected one", SLOT, commit_dones));
    check(slot_responses.size() == 1 && responses[slot_responses[0]].status == STATUS_ERROR,
          $sformatf("post of page %h into slot %0d, taken at W+%0d while its commit done waited, got %0d responses, the first with status %0d, expected one error (3)",
                    OTHER_PAGE, SLOT, post_edges[1] - commit_edge, slot_responses.size(),
                    slot_responses.size() != 0 ? responses[slot_responses[0]].status : 0));
    check(post_edges[1] < commit_done_shown,
          $sformatf("posts taken at W+%0d and W+%0d, but the commit done was presented at W+%0d",
                    post_edges[0] - commit_edge, post_edges[1] - commit_edge, commit_done_shown - commit_edge));
    check(commit_done_seen && commit_done_shown >= commit_edge + RELEASE_DELAY,
          $sformatf("commit done of slot %0d presented at W+%0d, before ce_rsp_ready rose at W+%0d",
                    SLOT, commit_done_shown - commit_edge, RELEASE_DELAY));
    $display("commit_hold: commit done of slot %0d presented at W+%0d", SLOT, commit_done_shown - commit_edge);

    // SLOT_BUSY while the commit done waits
    in_wait = 0;
    wrong_reads = 0;
    first_wrong = -1;
    foreach (busy_edge[index]) begin
      if (busy_edge[index] > commit_edge && busy_edge[index] <= commit_done_shown) begin
        in_wait++;
        if (busy_value[index] != 32'h0000_0100) begin
          wrong_reads++;
          if (first_wrong < 0) first_wrong = index;
        end
      end
    end
    check(in_wait != 0, "no SLOT_BUSY read was taken while the commit done waited");
    check(wrong_reads == 0,
          $sformatf("%0d of %0d SLOT_BUSY reads while the commit done of slot %0d waited were wrong, the first %h with its address taken at W+%0d, expected 00000100",
                    wrong_reads, in_wait, SLOT, first_wrong >= 0 ? busy_value[first_wrong] : 0,
                    first_wrong >= 0 ? busy_edge[first_wrong] - commit_edge : 0));
    foreach (busy_edge[index]) begin
      $display("commit_hold: SLOT_BUSY read %h, its address taken at W+%0d", busy_value[index],
               busy_edge[index] - commit_edge);
    end

    // No fill for P, and both requests to the new frame
    check(page_fills == 0,
          $sformatf("fill requests for page P: %0d, the first presented at W+%0d with id %0d, although slot %0d holds the page",
                    page_fills, first_page_fill - commit_edge, first_page_fill_id, SLOT));
    write_index = -1;
    read_index = -1;
    old_frame_requests = 0;
    foreach (sent[index]) begin
      if (sent[index].tag == WRITE_TAG && write_index < 0) write_index = index;
      if (sent[index].tag == READ_TAG && read_index < 0) read_index = index;
      if (!sent[index].device && sent[index].frame == OLD_FRAME) old_frame_requests++;
      $display("commit_hold: %s lane %0d frame %h offset %h write %0d tag %h presented at W+%0d",
               device_name(sent[index].device), sent[index].lane, sent[index].frame, sent[index].offset,
               sent[index].write, sent[index].tag, sent[index].shown - commit_edge);
    end
    check(write_index >= 0 && sent[write_index].device && sent[write_index].lane == 0
          && sent[write_index].frame == NEW_FRAME && sent[write_index].offset == WRITE_OFFSET && sent[write_index].write,
          write_index < 0 ? "the write to P line 493 never left egress"
          : $sformatf("write to P line 493 left on %s lane %0d at frame %h offset %h write %0d, expected link lane 0 frame %h offset %h write 1",
                      device_name(sent[write_index].device), sent[write_index].lane, sent[write_index].frame,
                      sent[write_index].offset, sent[write_index].write, NEW_FRAME, WRITE_OFFSET));
    check(read_index >= 0 && sent[read_index].device && sent[read_index].lane == 0
          && sent[read_index].frame == NEW_FRAME && sent[read_index].offset == READ_OFFSET && !sent[read_index].write,
          read_index < 0 ? "the read of P line 202 never left egress"
          : $sformatf("read of P line 202 left on %s lane %0d at frame %h offset %h write %0d, expected link lane 0 frame %h offset %h write 0",
                      device_name(sent[read_index].device), sent[read_index].lane, sent[read_index].frame,
                      sent[read_index].offset, sent[read_index].write, NEW_FRAME, READ_OFFSET));
    check(old_frame_requests == 0,
          $sformatf("%0d requests left on HBM at the old frame %h after the commit was taken", old_frame_requests, OLD_FRAME));
    check(sent.size() == 2, $sformatf("%0d requests left egress, expected the write and the read of P", sent.size()));
  endtask

  initial begin
    string test = "commit_hold";
    void'($value$plusargs("test=%s", test));
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge axil_aclk);
    axil_aresetn = 1'b1;
    repeat (20) @(posedge axil_aclk);
    reg_write(REG_L2_RESUME, 32'd1);
    repeat (300) @(posedge clk);
    if (!(ce_cmd_ready && l2_rd_ready && l2_wr_ready)) begin
      give_up("ce_cmd_ready or the l2 readys still low 300 cycles after the resume");
    end
    if (test == "commit_hold") begin
      commit_hold();
    end else begin
      give_up($sformatf("unknown test %s", test));
    end
    finish_run();
  end

endmodule
