// Bank 0 alone: the one-place update queue under a stalled Issue, across resets, and its counters
module rmu_bank_update_tb;
  import rmu_pkg::*;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #5 clk = ~clk;

  logic                        queue_valid = 1'b0;
  request_t                    queue_head = '0;
  logic                        queue_pop;
  slot_view_t [MIGRATIONS-1:0] slot_view = '0;
  count_event_t                steer_count;
  install_t                    update = '0;
  logic                        update_ready;
  logic                        update_done;
  egress_entry_t               egress_entry;
  logic [1:0]                  egress_push;
  logic [1:0]                  egress_accept = '0;
  fill_request_t               fill_request;
  install_t                    install = '0;
  logic                        install_credit;
  logic                        install_done_valid;
  logic [FILL_ID_BITS-2:0]     install_done_id;
  hot_report_t                 hot_report;
  logic                        epoch_tick = 1'b0;
  config_t                     settings;
  query_t                      query = '0;
  logic                        query_done;
  logic [COUNT_BITS-1:0]       query_count;
  logic                        init_done;
  logic [31:0]                 hit_count;
  logic [31:0]                 miss_count;

  assign settings.count_enable = 1'b1;
  assign settings.epoch_length = '0;
  assign settings.read_threshold = '0;
  assign settings.write_threshold = '0;

  rmu_bank #(.BANK(0)) dut (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (1'b0),
    .queue_valid        (queue_valid),
    .queue_head         (queue_head),
    .queue_pop          (queue_pop),
    .slot_view          (slot_view),
    .steer_count        (steer_count),
    .update             (update),
    .update_ready       (update_ready),
    .update_done        (update_done),
    .egress_entry       (egress_entry),
    .egress_push        (egress_push),
    .egress_accept      (egress_accept),
    .fill_request       (fill_request),
    .install            (install),
    .install_credit     (install_credit),
    .install_done_valid (install_done_valid),
    .install_done_id    (install_done_id),
    .hot_report         (hot_report),
    .epoch_tick         (epoch_tick),
    .settings           (settings),
    .query              (query),
    .query_done         (query_done),
    .query_count        (query_count),
    .init_done          (init_done),
    .hit_count          (hit_count),
    .miss_count         (miss_count)
  );

  int errors = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= 10) begin
      $display("BENCH FAIL at %0t: %s", $time, text);
    end
  endtask

  // Egress lanes take every push at the next edge
  always @(posedge clk) begin
    egress_accept <= egress_push;
  end

  // Control outputs must be known from the first edge after the first reset
  bit reset_seen = 1'b0;
  bit x_armed = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
    x_armed <= reset_seen;
    if (x_armed && $isunknown({update_ready, update_done, queue_pop, egress_push, steer_count.valid,
                               fill_request.valid, install_credit, install_done_valid, hot_report.valid,
                               query_done, init_done})) begin
      fail($sformatf("unknown control output: update_ready %b update_done %b queue_pop %b egress_push %b steer %b fill %b credit %b install_done %b hot %b query_done %b init_done %b",
                     update_ready, update_done, queue_pop, egress_push, steer_count.valid, fill_request.valid,
                     install_credit, install_done_valid, hot_report.valid, query_done, init_done));
    end
  end

  // Transfers into the update place and update done pulses
  int updates_taken = 0;
  int updates_done = 0;

  always @(posedge clk) begin
    if (!reset && update.valid && update_ready) begin
      updates_taken <= updates_taken + 1;
    end
    if (update_done === 1'b1) begin
      updates_done <= updates_done + 1;
    end
  end

  // Pages of bank 0, one set each
  function automatic logic [PAGE_BITS-1:0] bank0_page(int index);
    logic [PAGE_BITS-1:0] page;
    logic [SET_BITS:0] hash;
    page = PAGE_BITS'(32'h0001_0000 + index * 2);
    hash = page_hash(page);
    if (hash[0]) begin
      page = page + 1;
    end
    return page;
  endfunction

  function automatic logic [SET_BITS-1:0] set_of(logic [PAGE_BITS-1:0] page);
    logic [SET_BITS:0] hash;
    hash = page_hash(page);
    return hash[SET_BITS:1];
  endfunction

  // Offers an update and keeps it offered until the place takes it, as the tracker does. With
  // next set, the caller offers another one in the cycle after the transfer.
  task automatic offer_update(logic [PAGE_BITS-1:0] page, logic [FRAME_BITS-1:0] frame, bit next,
                              output int waited);
    waited = 0;
    if (!update.valid) begin
      @(negedge clk);
    end
    update.valid = 1'b1;
    update.page = page;
    update.device = DEVICE_LINK;
    update.frame = frame;
    forever begin
      @(posedge clk);
      if (update_ready) begin
        break;
      end
      waited++;
      if (waited > 2000) begin
        fail("update never taken");
        break;
      end
    end
    @(negedge clk);
    if (!next) begin
      update = '0;
    end
  endtask

  task automatic install_page(logic [PAGE_BITS-1:0] page, logic [FRAME_BITS-1:0] frame);
    int wait_cycles;
    @(negedge clk);
    install.valid = 1'b1;
    install.id = '0;
    install.page = page;
    install.device = DEVICE_HBM;
    install.frame = frame;
    @(negedge clk);
    install = '0;
    wait_cycles = 0;
    while (install_done_valid !== 1'b1 && wait_cycles < 100) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (wait_cycles >= 100) begin
      fail($sformatf("install of page %h not done", page));
    end
    repeat (4) @(negedge clk);
  endtask

  // Sends one read to a page and checks the device and frame that egress gets
  task automatic read_page(logic [PAGE_BITS-1:0] page, logic device, logic [FRAME_BITS-1:0] frame);
    int wait_cycles;
    @(negedge clk);
    queue_valid = 1'b1;
    queue_head = '0;
    queue_head.write = 1'b0;
    queue_head.tag = 8'h5a;
    queue_head.page = page;
    queue_head.offset = 16'h0040;
    queue_head.set = set_of(page);
    @(posedge clk);
    while (!queue_pop) begin
      @(posedge clk);
    end
    @(negedge clk);
    queue_valid = 1'b0;
    wait_cycles = 0;
    while (egress_push == '0 && wait_cycles < 100) begin
      @(posedge clk);
      #1;
      wait_cycles++;
    end
    if (wait_cycles >= 100) begin
      fail($sformatf("read of page %h never reached egress", page));
    end else if (egress_push[device] !== 1'b1 || egress_entry.addr[DEVICE_ADDR_BITS-1:OFFSET_BITS] !== frame) begin
      fail($sformatf("read of page %h went to device push %b frame %h, expected device %0d frame %h",
                     page, egress_push, egress_entry.addr[DEVICE_ADDR_BITS-1:OFFSET_BITS], device, frame));
    end
    repeat (3) @(negedge clk);
  endtask

  task automatic query_counter(logic [PAGE_BITS-1:0] page, logic write, logic [1:0] way, int expected);
    int wait_cycles;
    @(negedge clk);
    query.valid = 1'b1;
    query.set = set_of(page);
    query.way = way;
    query.write = write;
    @(negedge clk);
    query = '0;
    wait_cycles = 0;
    while (query_done !== 1'b1 && wait_cycles < 50) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (query_done !== 1'b1) begin
      fail("query not done");
    end else if (query_count !== COUNT_BITS'(expected)) begin
      fail($sformatf("%s counter of page %h way %0d is %0d, expected %0d", write ? "write" : "read",
                     page, way, query_count, expected));
    end
  endtask

  task automatic core_reset(int cycles);
    @(negedge clk);
    reset = 1'b1;
    repeat (cycles) @(negedge clk);
    reset = 1'b0;
  endtask

  task automatic wait_init();
    int wait_cycles;
    wait_cycles = 0;
    while (init_done !== 1'b1 && wait_cycles < 400) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (init_done !== 1'b1) begin
      fail("init_done not set");
    end
    repeat (2) @(negedge clk);
  endtask

  logic [PAGE_BITS-1:0] page_a;
  logic [PAGE_BITS-1:0] page_b;
  logic [PAGE_BITS-1:0] page_c;
  int waited_first;
  int waited_second;
  int taken_before;
  int done_before;

  initial begin
    page_a = bank0_page(1);
    page_b = bank0_page(40);
    page_c = bank0_page(77);
    repeat (5) @(negedge clk);
    reset = 1'b0;

    // Case 1: the bank's Issue is held by the 256-cycle init sweep while two updates wait.
    // The first fills the place at once, the second must wait for the whole sweep and then be
    // taken exactly once, and each must issue exactly once.
    offer_update(page_a, 24'h00a001, 1'b1, waited_first);
    offer_update(page_b, 24'h00b001, 1'b0, waited_second);
    if (waited_first != 0) begin
      fail($sformatf("first update waited %0d cycles with the place empty", waited_first));
    end
    if (waited_second < 200) begin
      fail($sformatf("second update taken after %0d cycles, while the sweep holds the place", waited_second));
    end
    wait_init();
    repeat (20) @(negedge clk);
    if (updates_taken != 2 || updates_done != 2) begin
      fail($sformatf("stalled updates: %0d taken, %0d done, expected 2 and 2", updates_taken, updates_done));
    end
    $display("stall: second update waited %0d cycles for the place, 2 taken, 2 done", waited_second);

    // Updates back to back on cached pages, each applied in place
    install_page(page_a, 24'h00a000);
    install_page(page_b, 24'h00b000);
    read_page(page_a, DEVICE_HBM, 24'h00a000);
    read_page(page_b, DEVICE_HBM, 24'h00b000);
    taken_before = updates_taken;
    done_before = updates_done;
    offer_update(page_a, 24'h00a002, 1'b1, waited_first);
    offer_update(page_b, 24'h00b002, 1'b0, waited_second);
    if (waited_second != 1) begin
      fail($sformatf("second update of a pair waited %0d cycles, expected 1 (the place empties at the issue)", waited_second));
    end
    repeat (10) @(negedge clk);
    if (updates_taken - taken_before != 2 || updates_done - done_before != 2) begin
      fail($sformatf("back-to-back updates: %0d taken, %0d done, expected 2 and 2",
                     updates_taken - taken_before, updates_done - done_before));
    end
    read_page(page_a, DEVICE_LINK, 24'h00a002);
    read_page(page_b, DEVICE_LINK, 24'h00b002);
    $display("back to back: second update waited %0d cycles, both applied in place", waited_second);

    // Case 4: counters after reads spread over idle cycles; an update keeps the counts
    read_page(page_a, DEVICE_LINK, 24'h00a002);
    repeat (9) @(negedge clk);
    read_page(page_a, DEVICE_LINK, 24'h00a002);
    query_counter(page_a, 1'b0, 2'd0, 4);
    query_counter(page_a, 1'b1, 2'd0, 0);
    repeat (7) @(negedge clk);
    query_counter(page_a, 1'b0, 2'd0, 4);
    $display("counters: read counter 4 after four reads, write counter 0");

    // Case 2: core reset with an update in the place (taken during the sweep, so it cannot
    // issue), and with one offered at the edge that resets the bank. Neither may issue
    // afterwards, and the cache keeps the mapping installed after the reset.
    core_reset(3);
    offer_update(page_c, 24'h00c009, 1'b0, waited_first);
    if (update_ready !== 1'b0) begin
      fail("place not full after taking an update in the sweep");
    end
    @(negedge clk);
    update.valid = 1'b1;
    update.page = page_a;
    update.device = DEVICE_LINK;
    update.frame = 24'h00a009;
    reset = 1'b1;
    @(negedge clk);
    update = '0;
    repeat (3) @(negedge clk);
    reset = 1'b0;
    if (update_ready !== 1'b1) begin
      fail("place not empty after the reset");
    end
    done_before = updates_done;
    wait_init();
    install_page(page_c, 24'h00c000);
    install_page(page_a, 24'h00a000);
    repeat (10) @(negedge clk);
    if (updates_done != done_before) begin
      fail($sformatf("%0d update done pulses after the reset with nothing offered", updates_done - done_before));
    end
    read_page(page_c, DEVICE_HBM, 24'h00c000);
    read_page(page_a, DEVICE_HBM, 24'h00a000);
    query_counter(page_a, 1'b0, 2'd0, 1);
    $display("reset: no stale update after the reset, place empty, mappings as installed");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
