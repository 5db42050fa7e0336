// Self-checking top-level testbench of the remap unit
module amiens_rmu_tb;
  import rmu_ref_model::*;

  // Register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_EPOCH_LENGTH = 12'h00C;
  localparam bit [11:0] REG_READ_THRESHOLD = 12'h010;
  localparam bit [11:0] REG_WRITE_THRESHOLD = 12'h014;
  localparam bit [11:0] REG_EPOCH_NOW = 12'h018;
  localparam bit [11:0] REG_EPOCH_COUNT = 12'h01C;
  localparam bit [11:0] REG_HOT_HEAD = 12'h020;
  localparam bit [11:0] REG_HOT_POP = 12'h024;
  localparam bit [11:0] REG_HOT_DROPPED = 12'h028;
  localparam bit [11:0] REG_FILL_DROPPED = 12'h02C;
  localparam bit [11:0] REG_CE_ERRORS = 12'h030;
  localparam bit [11:0] REG_SLOT_BUSY = 12'h034;
  localparam bit [11:0] REG_L2_RESUME = 12'h038;
  localparam bit [11:0] REG_BANK0_HITS = 12'h040;
  localparam bit [11:0] REG_BANK0_MISSES = 12'h044;
  localparam bit [11:0] REG_BANK1_HITS = 12'h048;
  localparam bit [11:0] REG_BANK1_MISSES = 12'h04C;
  localparam bit [11:0] REG_IRQ_STATUS = 12'h050;
  localparam bit [11:0] REG_IRQ_ENABLE = 12'h054;
  localparam bit [11:0] REG_COUNTER_QUERY = 12'h060;
  localparam bit [11:0] REG_COUNTER_RESULT = 12'h064;
  localparam bit [31:0] ID_VALUE = 32'h524D5501;

  localparam int MIGRATIONS = rmu_pkg::MIGRATIONS;
  localparam int RESUME_CYCLES = 3;
  localparam bit DEVICE_HBM = 1'b0;
  localparam bit DEVICE_LINK = 1'b1;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;
  logic        l2_rd_valid = 1'b0;
  logic        l2_rd_ready;
  logic [47:0] l2_rd_addr = 48'd0;
  logic [7:0]  l2_rd_tag = 8'd0;
  logic        l2_wr_valid = 1'b0;
  logic        l2_wr_ready;
  logic [47:0] l2_wr_addr = 48'd0;
  logic [7:0]  l2_wr_tag = 8'd0;
  logic [1:0]  hbm_valid;
  logic [1:0]  hbm_ready = 2'b00;
  logic [79:0] hbm_addr;
  logic [1:0]  hbm_write;
  logic [15:0] hbm_tag;
  logic [1:0]  link_valid;
  logic [1:0]  link_ready = 2'b00;
  logic [79:0] link_addr;
  logic [1:0]  link_write;
  logic [15:0] link_tag;
  logic        fill_req_valid;
  logic        fill_req_ready = 1'b0;
  logic [31:0] fill_req_page;
  logic [3:0]  fill_req_id;
  logic        fill_rsp_valid = 1'b0;
  logic        fill_rsp_ready;
  logic [3:0]  fill_rsp_id = 4'd0;
  logic [31:0] fill_rsp_page = 32'd0;
  logic        fill_rsp_device = 1'b0;
  logic [23:0] fill_rsp_frame = 24'd0;
  logic        ce_cmd_valid = 1'b0;
  logic        ce_cmd_ready;
  logic [1:0]  ce_cmd_op = 2'd0;
  logic [4:0]  ce_cmd_slot = 5'd0;
  logic [31:0] ce_cmd_page = 32'd0;
  logic        ce_cmd_old_device = 1'b0;
  logic [23:0] ce_cmd_old_frame = 24'd0;
  logic        ce_cmd_new_device = 1'b0;
  logic [23:0] ce_cmd_new_frame = 24'd0;
  logic [8:0]  ce_cmd_line = 9'd0;
  logic        ce_rsp_valid;
  logic        ce_rsp_ready = 1'b0;
  logic [1:0]  ce_rsp_status;
  logic [4:0]  ce_rsp_slot;
  logic [8:0]  ce_rsp_line;
  logic        axil_aresetn = 1'b0;
  logic        axil_aclk;
  logic        axil_irq;
  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [11:0] axil_awaddr = 12'd0;
  logic        axil_wvalid = 1'b0;
  logic        axil_wready;
  logic [31:0] axil_wdata = 32'd0;
  logic [3:0]  axil_wstrb = 4'd0;
  logic        axil_bvalid;
  logic        axil_bready = 1'b0;
  logic [1:0]  axil_bresp;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic [11:0] axil_araddr = 12'd0;
  logic        axil_rvalid;
  logic        axil_rready = 1'b0;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;

  amiens_rmu dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .l2_rd_valid(l2_rd_valid),
    .l2_rd_ready(l2_rd_ready),
    .l2_rd_addr(l2_rd_addr),
    .l2_rd_tag(l2_rd_tag),
    .l2_wr_valid(l2_wr_valid),
    .l2_wr_ready(l2_wr_ready),
    .l2_wr_addr(l2_wr_addr),
    .l2_wr_tag(l2_wr_tag),
    .hbm_valid(hbm_valid),
    .hbm_ready(hbm_ready),
    .hbm_addr(hbm_addr),
    .hbm_write(hbm_write),
    .hbm_tag(hbm_tag),
    .link_valid(link_valid),
    .link_ready(link_ready),
    .link_addr(link_addr),
    .link_write(link_write),
    .link_tag(link_tag),
    .fill_req_valid(fill_req_valid),
    .fill_req_ready(fill_req_ready),
    .fill_req_page(fill_req_page),
    .fill_req_id(fill_req_id),
    .fill_rsp_valid(fill_rsp_valid),
    .fill_rsp_ready(fill_rsp_ready),
    .fill_rsp_id(fill_rsp_id),
    .fill_rsp_page(fill_rsp_page),
    .fill_rsp_device(fill_rsp_device),
    .fill_rsp_frame(fill_rsp_frame),
    .ce_cmd_valid(ce_cmd_valid),
    .ce_cmd_ready(ce_cmd_ready),
    .ce_cmd_op(ce_cmd_op),
    .ce_cmd_slot(ce_cmd_slot),
    .ce_cmd_page(ce_cmd_page),
    .ce_cmd_old_device(ce_cmd_old_device),
    .ce_cmd_old_frame(ce_cmd_old_frame),
    .ce_cmd_new_device(ce_cmd_new_device),
    .ce_cmd_new_frame(ce_cmd_new_frame),
    .ce_cmd_line(ce_cmd_line),
    .ce_rsp_valid(ce_rsp_valid),
    .ce_rsp_ready(ce_rsp_ready),
    .ce_rsp_status(ce_rsp_status),
    .ce_rsp_slot(ce_rsp_slot),
    .ce_rsp_line(ce_rsp_line),
    .axil_aresetn(axil_aresetn),
    .axil_aclk(axil_aclk),
    .axil_irq(axil_irq),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp)
  );

  // Run settings
  string test_name;
  int seed;
  real period_ns;
  longint watchdog_cycles;
  reference_model model;
  bit failed = 1'b0;
  bit trace = 1'b0;

  // The bench draws its own random numbers so that its stimulus does not change with the simulator's seed.
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic bit [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random_word() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // The AXI4-Lite master runs at axil_aclk edges, which share a time step with the clk monitor's, so it draws
  // from its own stream and its values do not depend on which of the two runs first.
  bit [63:0] axil_random_state = 64'hD1B5_4A32_D192_ED03;

  function automatic bit [31:0] axil_random_word();
    axil_random_state = axil_random_state ^ (axil_random_state << 13);
    axil_random_state = axil_random_state ^ (axil_random_state >> 7);
    axil_random_state = axil_random_state ^ (axil_random_state << 17);
    return axil_random_state[47:16];
  endfunction

  // Stimulus of each test depends on its name and the seed alone
  function automatic void reseed(string name);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D) ^ 64'(name.len() * 7919);
    for (int i = 0; i < name.len(); i++)
      random_state = random_state ^ (64'(name[i]) << (8 * (i % 7)));
    if (random_state == 0)
      random_state = 64'h1;
    axil_random_state = random_state ^ 64'hD1B5_4A32_D192_ED03;
    if (axil_random_state == 0)
      axil_random_state = 64'h1;
  endfunction

  // Failure ends the run at once
  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("ERROR at cycle %0d (%0t): %s", edge_count, $time, message);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void check_model();
    if (model.error != "") begin
      string message;
      message = model.error;
      model.error = "";
      fail(message);
    end
  endfunction

  // Clock
  initial begin
    test_name = "workload";
    seed = 1;
    period_ns = 1.111;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
    reseed(test_name);
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Core-side state
  longint edge_count = 0;
  longint test_start_edge = 0;
  longint axil_edge_count = 0;
  longint last_axil_core_edge = -1;
  bit powered = 1'b0;
  bit [7:0] core_samples = 8'hFF;
  bit [7:0] axil_samples = 8'hFF;
  int core_resets = 0;
  int axil_resets = 0;
  longint core_reset_e1 = -1;
  longint core_reset_r1 = -1;
  longint core_ready_edge = -1;
  longint init_cycles_max = 0;

  // L2 channels, closed by every core reset until software writes L2_RESUME
  bit l2_closed = 1'b1;
  longint resume_edge = -1;
  longint resume_write_edge = -1;
  longint l2_open_edge = -1;
  bit resume_due = 1'b0;
  bit auto_resume = 1'b1;
  bit software_done = 1'b0;

  // Register copies and interrupt events
  bit reg_count_enable = 1'b1;
  bit [31:0] reg_epoch_length = 32'h0001_0000;
  bit [7:0] reg_read_threshold = 8'h80;
  bit [7:0] reg_write_threshold = 8'h80;
  bit [3:0] reg_irq_enable = 4'h0;
  bit [3:0] irq_expected = 4'h0;
  bit irq_known = 1'b1;
  longint seen_hot_queued = 0;
  longint seen_hot_dropped = 0;
  longint seen_ce_errors = 0;
  longint seen_fill_dropped = 0;

  // Egress lane (device * 2 + bank)
  function automatic bit lane_valid(int lane);
    return lane < 2 ? hbm_valid[lane] : link_valid[lane - 2];
  endfunction

  function automatic bit lane_ready(int lane);
    return lane < 2 ? hbm_ready[lane] : link_ready[lane - 2];
  endfunction

  function automatic bit [39:0] lane_addr(int lane);
    return lane < 2 ? hbm_addr[40 * lane +: 40] : link_addr[40 * (lane - 2) +: 40];
  endfunction

  function automatic bit lane_write(int lane);
    return lane < 2 ? hbm_write[lane] : link_write[lane - 2];
  endfunction

  function automatic bit [7:0] lane_tag(int lane);
    return lane < 2 ? hbm_tag[8 * lane +: 8] : link_tag[8 * (lane - 2) +: 8];
  endfunction

  // Traffic generator
  bit generate_on[2];
  int generate_percent[2];
  bit [31:0] pool[2][$];
  int focus_slot = -1;
  int focus_percent = 0;
  bit alternate_banks = 1'b0;
  int single_bank = -1;
  bit bank_coin = 1'b0;
  bit [47:0] explicit_queue[2][$];

  // l2 offers
  bit offer_busy[2];
  bit [47:0] offer_address[2];
  bit [7:0] offer_tag[2];
  bit tag_busy[2][256];
  int tag_next[2];
  longint admitted_total = 0;

  // Egress sinks (ready mode 0 high, 1 random, 2 low, 3 budget)
  int ready_mode[4];
  int ready_percent[4];
  int ready_budget[4];
  longint lane_accepts[4];
  bit lane_waiting[4];
  bit [48:0] lane_held[4];
  longint accept_edge_of[512];
  bit [24:0] accept_frame_of[512];

  // Traced page
  bit [31:0] trace_page = 32'hFFFF_FFFF;
  longint trace_admit[$];
  longint trace_accept[$];
  int trace_key[$];

  // Workload window
  longint window_start = -1;
  longint window_end = -1;
  longint window_accepts = 0;
  longint window_latency_max = 0;
  longint last_latency = 0;

  // Fill responder
  typedef struct {
    bit [3:0] id;
    bit [31:0] page;
    bit device;
    bit [23:0] frame;
    longint due;
  } fill_job_t;
  fill_job_t fill_jobs[$];
  fill_job_t stale_jobs[$];
  fill_job_t last_real;
  bit last_real_valid = 1'b0;
  bit [31:0] fill_hold[$];
  int fill_delay_low = 2;
  int fill_delay_high = 6;
  bit fill_reorder = 1'b0;
  int fill_bad_percent = 0;
  int fill_duplicate_percent = 0;
  int fill_req_ready_percent = 100;
  bit fill_busy = 1'b0;
  bit fill_real = 1'b0;
  longint fill_bad_sent = 0;
  longint fill_seen = 0;
  int stale_send = 0;
  bit stale_match = 1'b0;
  bit stale_fresh = 1'b0;
  bit fill_stale = 1'b0;

  // The responder's own page table. The copy engine writes a new mapping into it before each commit.
  bit responder_device[bit [31:0]];
  bit [23:0] responder_frame[bit [31:0]];

  // Copy engine
  bit ce_busy = 1'b0;
  bit [1:0] ce_op;
  bit [4:0] ce_slot;
  bit [31:0] ce_page;
  bit ce_old_device;
  bit [23:0] ce_old_frame;
  bit ce_new_device;
  bit [23:0] ce_new_frame;
  bit [8:0] ce_line;
  int ce_rsp_ready_percent = 100;
  longint ce_sent = 0;
  longint ce_last_number = -1;
  int issued_between_resets[longint];
  longint last_post_edge = -1;
  int last_key[2];
  int fills_of[bit [31:0]];
  bit ce_rsp_waiting = 1'b0;
  bit [15:0] ce_rsp_held;
  bit fill_req_waiting = 1'b0;
  bit [35:0] fill_req_held;

  // Moves that a core reset cut short, to be posted again from the first line not yet copied
  typedef struct {
    int slot;
    bit [31:0] page;
    bit old_device;
    bit [23:0] old_frame;
    bit new_device;
    bit [23:0] new_frame;
    int progress;
  } repost_t;
  repost_t reposts[$];

  // Frames and pages
  bit frame_used[int];
  int set_use[int];

  function automatic bit [23:0] fresh_frame(bit device);
    bit [23:0] frame;
    do
      frame = 24'(random_word());
    while (frame_used.exists({device, frame}));
    frame_used[{device, frame}] = 1'b1;
    return frame;
  endfunction

  // Fresh page in a set with room, unless crowd is set
  function automatic bit [31:0] fresh_page(bit bank, int set = -1, bit crowd = 1'b0);
    bit [31:0] page;
    int key;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      bit [7:0] chosen;
      chosen = (set >= 0) ? 8'(set) : 8'(random_below(256));
      key = {bank, chosen};
      if (!crowd && set_use.exists(key) && set_use[key] >= 4)
        continue;
      page = page_with_hash({random_word()[22:0], 9'd0} | 32'h0080_0000, bank, chosen);
      if (model.mapped(page))
        continue;
      set_use[key] = set_use.exists(key) ? set_use[key] + 1 : 1;
      return page;
    end
    fail("bench error: no page left to allocate");
    return 0;
  endfunction

  function automatic bit [31:0] new_page(bit bank, bit device, int set = -1, bit crowd = 1'b0);
    bit [31:0] page;
    page = fresh_page(bank, set, crowd);
    model.map_page(page, device, fresh_frame(device));
    responder_device[page] = device;
    responder_frame[page] = model.pages[page].table_frame;
    return page;
  endfunction

  function automatic bit [47:0] page_address(bit [31:0] page, int line);
    return {page, 9'(line), 7'(random_below(128))};
  endfunction

  function automatic int allocate_tag(int channel);
    for (int i = 0; i < 256; i++) begin
      int tag;
      tag = (tag_next[channel] + i) % 256;
      if (!tag_busy[channel][tag]) begin
        tag_busy[channel][tag] = 1'b1;
        tag_next[channel] = (tag + 1) % 256;
        return tag;
      end
    end
    return -1;
  endfunction

  // Generated address
  function automatic bit [47:0] generated_address(int channel);
    bit [31:0] page;
    int line;
    int bank;
    migration move;
    bank = alternate_banks ? (bank_coin ^ channel) : random_below(2);
    if (single_bank >= 0)
      bank = single_bank;
    if (pool[bank].size() == 0)
      bank = 1 - bank;
    page = pool[bank][random_below(pool[bank].size())];
    line = random_below(512);
    if (focus_slot >= 0 && chance(focus_percent) && model.slot_busy_bit(focus_slot)) begin
      move = model.slot_move(focus_slot);
      page = move.page;
      line = (move.progress < 512) ? move.progress : random_below(512);
      if (chance(30) && move.progress > 0)
        line = move.progress - 1;
    end
    return page_address(page, line);
  endfunction

  // Core-clock monitor and drivers. Inputs of the design change only by nonblocking assignment here, so the
  // design never sees them change at the edge that samples them.
  // Edge count and reset edges, once for each clk edge. The axil_aclk monitor below rises in the same time step
  // as clk, and the simulator may run it before or after the clk monitor, so whichever of the two runs first
  // counts the edge.
  realtime counted_edge_time = -1.0;

  function automatic void count_core_edge();
    if (counted_edge_time == $realtime)
      return;
    counted_edge_time = $realtime;
    edge_count = edge_count + 1;

    // Reset edges at the port
    core_samples = {core_samples[6:0], rst_n};
    if (!core_samples[0] && core_samples[1]) begin
      core_reset_e1 = edge_count;
      core_resets++;
      if (trace)
        $display("%0d core reset E1", edge_count);
    end
    if (core_samples[0] && !core_samples[1]) begin
      core_reset_r1 = edge_count;
      if (trace)
        $display("%0d core reset R1", edge_count);
    end
  endfunction

  always @(posedge clk) begin
    longint latency;
    bit inputs_blocked;
    bit outputs_blocked;
    bit steady;
    bit closed;
    count_core_edge();

    // A resume taken by the axil_aclk monitor at this edge counts from the next one, in either order
    closed = l2_closed || resume_edge == edge_count;
    inputs_blocked = !core_samples[4];
    outputs_blocked = !core_samples[4] && !core_samples[5];
    steady = powered && core_samples[4] && core_samples[5];

    // No transfer while in reset
    if (inputs_blocked) begin
      if (l2_rd_valid && l2_rd_ready)
        fail("l2_rd transfer while the core is in reset");
      if (l2_wr_valid && l2_wr_ready)
        fail("l2_wr transfer while the core is in reset");
      if (fill_rsp_valid && fill_rsp_ready)
        fail("fill_rsp transfer while the core is in reset");
      if (ce_cmd_valid && ce_cmd_ready)
        fail("ce_cmd transfer while the core is in reset");
    end
    if (outputs_blocked) begin
      for (int lane = 0; lane < 4; lane++)
        if (lane_valid(lane) && lane_ready(lane))
          fail($sformatf("egress lane %0d transfer while the core is in reset", lane));
      if (fill_req_valid && fill_req_ready)
        fail("fill_req transfer while the core is in reset");
      if (ce_rsp_valid && ce_rsp_ready)
        fail("ce_rsp transfer while the core is in reset");
    end

    if (steady) begin
      if ($isunknown({l2_rd_ready, l2_wr_ready, hbm_valid, link_valid, fill_req_valid, fill_rsp_ready, ce_cmd_ready, ce_rsp_valid}))
        fail("a valid or ready output is unknown");
      if (core_ready_edge < 0 && ce_cmd_ready) begin
        core_ready_edge = edge_count;
        if (edge_count - core_reset_r1 > init_cycles_max)
          init_cycles_max = edge_count - core_reset_r1;
        if (edge_count - core_reset_r1 > 400)
          fail($sformatf("ce_cmd_ready rose %0d cycles after R1", edge_count - core_reset_r1));
      end
      if (core_ready_edge < 0 && edge_count - core_reset_r1 > 400)
        fail("ce_cmd_ready still low 400 cycles after the core reset");

      // L2 channels closed until the resume write. The readys then rise RESUME_CYCLES after it, or with
      // ce_cmd_ready if the banks are still initializing, and are first seen high one edge later.
      if (closed && (l2_rd_ready || l2_wr_ready))
        fail($sformatf("l2 ready high (rd %0d wr %0d) before L2_RESUME was written after the core reset", l2_rd_ready, l2_wr_ready));
      if (!closed && l2_open_edge < 0) begin
        longint due;
        due = resume_edge + RESUME_CYCLES + 1;
        if (core_ready_edge < 0 || core_ready_edge > due)
          due = core_ready_edge;
        if ((l2_rd_ready || l2_wr_ready) && (core_ready_edge < 0 || edge_count < due))
          fail($sformatf("l2 ready high at %0d, L2_RESUME taken at %0d, ce_cmd_ready at %0d", edge_count, resume_edge, core_ready_edge));
        if (core_ready_edge >= 0 && edge_count == due) begin
          if (!(l2_rd_ready && l2_wr_ready))
            fail($sformatf("l2 readys (rd %0d wr %0d) not high at %0d, L2_RESUME taken at %0d, ce_cmd_ready at %0d", l2_rd_ready,
                           l2_wr_ready, edge_count, resume_edge, core_ready_edge));
          l2_open_edge = edge_count;
        end
      end
    end

    // Copy-engine port
    if (ce_cmd_valid && ce_cmd_ready) begin
      if (trace)
        $display("%0d ce_cmd op %0d slot %0d line %0d page %h", edge_count, ce_cmd_op, ce_cmd_slot, ce_cmd_line, ce_cmd_page);
      check_commit_order();
      if (ce_cmd_op == OP_POST)
        last_post_edge = edge_count;
      ce_last_number = model.command(ce_cmd_op, ce_cmd_slot, ce_cmd_page, ce_cmd_old_device, ce_cmd_old_frame,
                                     ce_cmd_new_device, ce_cmd_new_frame, ce_cmd_line, edge_count);
      ce_busy = 1'b0;
      ce_sent++;
    end
    if (steady && ce_rsp_waiting && !(ce_rsp_valid && ce_rsp_held == {ce_rsp_status, ce_rsp_slot, ce_rsp_line}))
      fail("ce_rsp changed before it was taken");
    if (steady && ce_rsp_valid && !ce_rsp_waiting) begin
      if (trace)
        $display("%0d ce_rsp status %0d slot %0d line %0d", edge_count, ce_rsp_status, ce_rsp_slot, ce_rsp_line);
      if (ce_rsp_status == STATUS_GRANT && ce_rsp_slot < MIGRATIONS && model.slot_busy_bit(ce_rsp_slot))
        check_grant_lane(model.slot_move(ce_rsp_slot), ce_rsp_line);
      model.response(ce_rsp_status, ce_rsp_slot, ce_rsp_line, edge_count);
      check_model();
    end
    ce_rsp_waiting = steady && ce_rsp_valid && !ce_rsp_ready;
    ce_rsp_held = {ce_rsp_status, ce_rsp_slot, ce_rsp_line};

    // Fill requests and responses
    if (steady && fill_req_waiting && !(fill_req_valid && fill_req_held == {fill_req_id, fill_req_page}))
      fail("fill_req changed before it was taken");
    if (fill_req_valid && fill_req_ready) begin
      fill_job_t job;
      if (trace)
        $display("%0d fill_req id %0d page %h", edge_count, fill_req_id, fill_req_page);
      model.fill_request(fill_req_id, fill_req_page, edge_count);
      check_model();
      fills_of[fill_req_page] = fills_of.exists(fill_req_page) ? fills_of[fill_req_page] + 1 : 1;
      job.id = fill_req_id;
      job.page = fill_req_page;
      job.device = responder_device[fill_req_page];
      job.frame = responder_frame[fill_req_page];
      job.due = edge_count + random_range(fill_delay_low, fill_delay_high);
      fill_jobs.push_back(job);
      fill_seen++;
    end
    fill_req_waiting = steady && fill_req_valid && !fill_req_ready;
    fill_req_held = {fill_req_id, fill_req_page};
    if (fill_rsp_valid && fill_rsp_ready) begin
      bit taken;
      taken = model.fill_response(fill_rsp_id, fill_rsp_page, edge_count);
      if (trace)
        $display("%0d fill_rsp id %0d page %h device %0d frame %h %s", edge_count, fill_rsp_id, fill_rsp_page, fill_rsp_device,
                 fill_rsp_frame, taken ? "taken" : "dropped");
      if (fill_real && !taken)
        fail($sformatf("bench error: fill response id %0d page %h is not outstanding", fill_rsp_id, fill_rsp_page));
      if (fill_stale && taken && !closed)
        fail($sformatf("fill response id %0d page %h to a request from before the core reset was installed after L2_RESUME",
                       fill_rsp_id, fill_rsp_page));
      fill_busy = 1'b0;
    end

    // Admissions, write channel first
    for (int channel = 1; channel >= 0; channel--) begin
      bit valid;
      bit ready;
      valid = channel ? l2_wr_valid : l2_rd_valid;
      ready = channel ? l2_wr_ready : l2_rd_ready;
      if (valid && ready) begin
        if (trace)
          $display("%0d admit %s tag %0d addr %h", edge_count, channel ? "write" : "read", channel ? l2_wr_tag : l2_rd_tag,
                   channel ? l2_wr_addr : l2_rd_addr);
        model.admit(channel == 1, channel ? l2_wr_tag : l2_rd_tag, channel ? l2_wr_addr : l2_rd_addr, edge_count);
        check_model();
        if (channel == 0 && l2_rd_addr[47:16] == trace_page) begin
          trace_admit.push_back(edge_count);
          trace_accept.push_back(0);
          trace_key.push_back({1'b0, l2_rd_tag});
        end
        offer_busy[channel] = 1'b0;
        last_key[channel] = {channel == 1, channel ? l2_wr_tag : l2_rd_tag};
        admitted_total++;
      end
    end

    // Egress acceptances
    for (int lane = 0; lane < 4; lane++) begin
      if (steady && lane_waiting[lane] && !(lane_valid(lane) && lane_held[lane] == {lane_write(lane), lane_tag(lane), lane_addr(lane)}))
        fail($sformatf("egress lane %0d changed before it was taken", lane));
      if (lane_valid(lane) && lane_ready(lane)) begin
        if (trace)
          $display("%0d accept lane %0d %s tag %0d addr %h", edge_count, lane, lane_write(lane) ? "write" : "read",
                   lane_tag(lane), lane_addr(lane));
        model.accept(lane[1], lane[0], lane_addr(lane), lane_write(lane), lane_tag(lane), edge_count, latency);
        check_model();
        tag_busy[lane_write(lane)][lane_tag(lane)] = 1'b0;
        foreach (trace_key[index])
          if (trace_key[index] == {lane_write(lane), lane_tag(lane)} && trace_accept[index] == 0 &&
              lane_addr(lane)[39:16] == model.pages[trace_page].table_frame)
            trace_accept[index] = edge_count;
        accept_edge_of[{lane_write(lane), lane_tag(lane)}] = edge_count;
        accept_frame_of[{lane_write(lane), lane_tag(lane)}] = {lane[1], lane_addr(lane)[39:16]};
        last_latency = latency;
        lane_accepts[lane]++;
        if (ready_budget[lane] > 0)
          ready_budget[lane]--;
        if (window_start >= 0 && edge_count > window_start && (window_end < 0 || edge_count <= window_end)) begin
          window_accepts++;
          if (edge_count - latency > window_start && latency > window_latency_max)
            window_latency_max = latency;
        end
      end
      lane_waiting[lane] = steady && lane_valid(lane) && !lane_ready(lane);
      lane_held[lane] = {lane_write(lane), lane_tag(lane), lane_addr(lane)};
      if (steady && lane_valid(lane) && lane_write(lane))
        foreach (model.slots[slot])
          if (model.slots[slot].granted && model.slots[slot].old_device == lane[1] &&
              model.slots[slot].old_frame == lane_addr(lane)[39:16] && model.slots[slot].open_line == int'(lane_addr(lane)[15:7]))
            fail($sformatf("write to granted line %0d of page %h presented at its old frame on lane %0d", model.slots[slot].open_line,
                           model.slots[slot].page, lane));
    end

    // Edge E5
    if (!core_samples[4] && core_samples[5])
      flush_core();

    if (edge_count - test_start_edge > watchdog_cycles)
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));

    drive_core();
  end

  // Port rules of the grant. When the grant of line L is presented, no write to L may wait at the old frame.
  function automatic void check_grant_lane(migration move, bit [8:0] line);
    int lane;
    lane = {move.old_device, page_bank(move.page)};
    if (lane_valid(lane) && lane_write(lane) && lane_addr(lane)[39:16] == move.old_frame && lane_addr(lane)[15:7] == line)
      fail($sformatf("grant of line %0d of page %h presented while a write to that line waits at the old frame on lane %0d",
                     line, move.page, lane));
  endfunction

  // A commit may only be sent once the fill responder returns the new mapping
  function automatic void check_commit_order();
    migration move;
    if (ce_cmd_op != OP_COMMIT || ce_cmd_slot >= MIGRATIONS || !model.slot_busy_bit(ce_cmd_slot))
      return;
    move = model.slot_move(ce_cmd_slot);
    if (move.committing || move.progress != LINES || move.open_line >= 0)
      return;
    if (responder_device[move.page] != move.new_device || responder_frame[move.page] != move.new_frame)
      fail($sformatf("commit of page %h sent while the fill responder still returns %0d/%h", move.page,
                     responder_device[move.page], responder_frame[move.page]));
  endfunction

  // The copy engine keeps the progress of its moves across a core reset. A move whose lines were all copied
  // is finished in the page table, and every other one is posted again from its first line not copied.
  function automatic void keep_moves();
    repost_t kept[$];
    foreach (reposts[index])
      if (!model.held(reposts[index].page))
        kept.push_back(reposts[index]);
    foreach (model.slots[slot]) begin
      migration move;
      repost_t entry;
      move = model.slots[slot];
      if (move.committing)
        continue;
      if (move.progress == LINES) begin
        responder_device[move.page] = move.new_device;
        responder_frame[move.page] = move.new_frame;
        model.finish_move(move);
        continue;
      end
      entry.slot = slot;
      entry.page = move.page;
      entry.old_device = move.old_device;
      entry.old_frame = move.old_frame;
      entry.new_device = move.new_device;
      entry.new_frame = move.new_frame;
      entry.progress = move.progress;
      kept.push_back(entry);
    end
    reposts = kept;
  endfunction

  // The fill responder of the bench is reset with the core, while the copy engine keeps its moves. Offers on
  // the ports stay up.
  function automatic void flush_core();
    keep_moves();
    l2_closed = 1'b1;
    l2_open_edge = -1;
    resume_due = 1'b1;
    software_done = 1'b0;
    foreach (model.outstanding[key])
      tag_busy[key[8]][key[7:0]] = 1'b0;
    for (int channel = 0; channel < 2; channel++)
      if (offer_busy[channel])
        tag_busy[channel][offer_tag[channel]] = 1'b1;
    model.reset_takes_effect();
    seen_hot_queued = 0;
    seen_hot_dropped = 0;
    seen_ce_errors = 0;
    seen_fill_dropped = 0;
    foreach (fill_jobs[index])
      stale_jobs.push_back(fill_jobs[index]);
    fill_jobs.delete();
    if (fill_busy && fill_real)
      fill_real = 1'b0;
    last_real_valid = 1'b0;
    ce_rsp_waiting = 1'b0;
    fill_req_waiting = 1'b0;
    for (int lane = 0; lane < 4; lane++)
      lane_waiting[lane] = 1'b0;
    core_ready_edge = -1;
  endfunction

  // Inputs for the next cycle
  function automatic void drive_core();
    bit [1:0] hbm_next;
    bit [1:0] link_next;

    bank_coin = 1'(random_below(2));
    for (int channel = 0; channel < 2; channel++) begin
      if (!offer_busy[channel] && powered) begin
        int tag;
        if (explicit_queue[channel].size() > 0 || (generate_on[channel] && chance(generate_percent[channel]))) begin
          tag = allocate_tag(channel);
          if (tag >= 0) begin
            offer_address[channel] = explicit_queue[channel].size() > 0 ? explicit_queue[channel].pop_front() : generated_address(channel);
            offer_tag[channel] = 8'(tag);
            offer_busy[channel] = 1'b1;
          end
        end
      end
    end
    l2_rd_valid <= offer_busy[0];
    l2_rd_addr <= offer_busy[0] ? offer_address[0] : 48'(random_word());
    l2_rd_tag <= offer_busy[0] ? offer_tag[0] : 8'(random_word());
    l2_wr_valid <= offer_busy[1];
    l2_wr_addr <= offer_busy[1] ? offer_address[1] : 48'(random_word());
    l2_wr_tag <= offer_busy[1] ? offer_tag[1] : 8'(random_word());

    for (int lane = 0; lane < 4; lane++) begin
      bit value;
      case (ready_mode[lane])
        0: value = 1'b1;
        1: value = chance(ready_percent[lane]);
        3: value = ready_budget[lane] > 0;
        default: value = 1'b0;
      endcase
      if (!powered)
        value = 1'b0;
      if (lane < 2)
        hbm_next[lane] = value;
      else
        link_next[lane - 2] = value;
    end
    hbm_ready <= hbm_next;
    link_ready <= link_next;
    fill_req_ready <= powered && chance(fill_req_ready_percent);
    ce_rsp_ready <= powered && chance(ce_rsp_ready_percent);

    drive_fill();

    ce_cmd_valid <= ce_busy;
    ce_cmd_op <= ce_busy ? ce_op : 2'(random_word());
    ce_cmd_slot <= ce_busy ? ce_slot : 5'(random_word());
    ce_cmd_page <= ce_page;
    ce_cmd_old_device <= ce_old_device;
    ce_cmd_old_frame <= ce_old_frame;
    ce_cmd_new_device <= ce_new_device;
    ce_cmd_new_frame <= ce_new_frame;
    ce_cmd_line <= ce_busy ? ce_line : 9'(random_word());
  endfunction

  function automatic bit fill_held(bit [31:0] page);
    foreach (fill_hold[index])
      if (fill_hold[index] == page)
        return 1'b1;
    return 1'b0;
  endfunction

  // Stale response to send, with stale_match one whose id is outstanding again for another page
  function automatic int stale_pick();
    int pick;
    pick = -1;
    foreach (stale_jobs[index]) begin
      int state;
      state = model.fill_state(stale_jobs[index].id, stale_jobs[index].page);
      if (state == 1 || (state == 0 && !stale_match && pick < 0))
        pick = index;
    end
    return pick;
  endfunction

  function automatic void present_fill(fill_job_t job, bit real_one);
    fill_rsp_id <= job.id;
    fill_rsp_page <= job.page;
    fill_rsp_device <= job.device;
    fill_rsp_frame <= job.frame;
    fill_busy = 1'b1;
    fill_real = real_one;
    fill_stale = 1'b0;
  endfunction

  // Fill responder
  function automatic void drive_fill();
    if (!fill_busy && powered) begin
      int chosen;
      fill_job_t job;
      chosen = -1;
      for (int index = 0; index < fill_jobs.size(); index++)
        if (fill_jobs[index].due <= edge_count && !fill_held(fill_jobs[index].page)) begin
          if (chosen < 0 || (fill_reorder && chance(50)))
            chosen = index;
          if (!fill_reorder)
            break;
        end
      if (stale_send > 0 && stale_pick() >= 0) begin
        int pick;
        pick = stale_pick();
        job = stale_jobs[pick];
        stale_jobs.delete(pick);
        if (stale_fresh) begin
          job.device = responder_device[job.page];
          job.frame = responder_frame[job.page];
        end
        present_fill(job, 1'b0);
        fill_stale = 1'b1;
        stale_send--;
        fill_bad_sent++;
      end
      else if (fill_duplicate_percent > 0 && last_real_valid && !model.set_crowded(last_real.page) && model.outstanding_count() > 0 &&
               chance(fill_duplicate_percent)) begin
        present_fill(last_real, 1'b0);
        last_real_valid = 1'b0;
        fill_bad_sent++;
      end
      else if (fill_bad_percent > 0 && model.outstanding_count() > 0 && chance(fill_bad_percent)) begin
        job.id = 4'(random_below(16));
        job.page = 32'hFFF0_0000 | 32'(random_below(1 << 20));
        if (fill_jobs.size() > 0 && chance(50)) begin
          int index;
          index = random_below(fill_jobs.size());
          job.id = fill_jobs[index].id;
          job.page = fill_jobs[index].page ^ (32'd1 << random_below(32));
        end
        job.device = 1'(random_below(2));
        job.frame = 24'(random_word());
        present_fill(job, 1'b0);
        fill_bad_sent++;
      end
      else if (chosen >= 0) begin
        job = fill_jobs[chosen];
        fill_jobs.delete(chosen);
        job.device = responder_device[job.page];
        job.frame = responder_frame[job.page];
        present_fill(job, 1'b1);
        last_real = job;
        last_real_valid = 1'b1;
      end
    end
    fill_rsp_valid <= fill_busy;
  endfunction

  // AXI4-Lite monitor and master
  bit b_waiting = 1'b0;
  bit [1:0] b_held;
  bit [9:0] irq_inputs = 10'd0;
  longint irq_settled_edge = 0;
  bit core_busy = 1'b0;
  bit reports_loose = 1'b0;
  bit r_waiting = 1'b0;
  bit [33:0] r_held;

  typedef struct {
    bit write;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
    int order;
    int gap;
    int response_delay;
  } axil_job_t;
  axil_job_t axil_jobs[$];
  axil_job_t axil_job;
  bit axil_active = 1'b0;
  bit axil_abort = 1'b0;
  bit axil_address_done;
  bit axil_data_done;
  longint axil_data_edge;
  longint axil_read_edge;
  int axil_steps;
  int axil_response_seen;
  longint axil_started = 0;
  longint axil_finished = 0;
  bit [31:0] axil_result;
  int axil_limit = 3000;

  always @(posedge axil_aclk) begin
    bit inputs_blocked;
    bit outputs_blocked;
    bit steady;
    count_core_edge();
    axil_edge_count = axil_edge_count + 1;

    // Forwarded clock edges
    if (powered) begin
      if (core_reset_e1 > core_reset_r1 && edge_count > core_reset_e1 + 4)
        fail($sformatf("axil_aclk rose at %0d, after E5 of the core reset at %0d", edge_count, core_reset_e1));
      if (core_reset_r1 > core_reset_e1 && core_reset_e1 > 0 && last_axil_core_edge < core_reset_r1 && edge_count != core_reset_r1 + 5)
        fail($sformatf("first axil_aclk edge after the core reset at %0d, expected R6 = %0d", edge_count, core_reset_r1 + 5));
      if (last_axil_core_edge >= core_reset_r1 && last_axil_core_edge > core_reset_e1 && edge_count != last_axil_core_edge + 2)
        fail($sformatf("axil_aclk rose at %0d after %0d, expected every second edge", edge_count, last_axil_core_edge));
    end
    last_axil_core_edge = edge_count;
    axil_samples = {axil_samples[6:0], axil_aresetn};
    if (!axil_samples[0] && axil_samples[1])
      axil_resets++;
    inputs_blocked = !axil_samples[4];
    outputs_blocked = !axil_samples[4] && !axil_samples[5];
    steady = powered && axil_samples[4] && axil_samples[5];
    if (inputs_blocked) begin
      if (axil_awvalid && axil_awready)
        fail("AW transfer while the register domain is in reset");
      if (axil_wvalid && axil_wready)
        fail("W transfer while the register domain is in reset");
      if (axil_arvalid && axil_arready)
        fail("AR transfer while the register domain is in reset");
    end
    if (outputs_blocked) begin
      if (axil_bvalid && axil_bready)
        fail("B transfer while the register domain is in reset");
      if (axil_rvalid && axil_rready)
        fail("R transfer while the register domain is in reset");
    end
    if (steady) begin
      if ($isunknown({axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid, axil_irq}))
        fail("an AXI valid, ready or interrupt output is unknown");
      if (b_waiting && !(axil_bvalid && axil_bresp == b_held))
        fail("B response changed before it was taken");
      if (r_waiting && !(axil_rvalid && {axil_rresp, axil_rdata} == r_held))
        fail("R response changed before it was taken");
      if (axil_bvalid && axil_bresp != 2'b00)
        fail($sformatf("bresp %0d, expected OKAY", axil_bresp));
      if (axil_rvalid && axil_rresp != 2'b00)
        fail($sformatf("rresp %0d, expected OKAY", axil_rresp));
      if ((axil_bvalid && !axil_active) || (axil_rvalid && !axil_active))
        fail("AXI response with no transaction open");
      if (axil_active && ((axil_bvalid && !axil_job.write) || (axil_rvalid && axil_job.write)))
        fail("AXI response on the wrong channel");
      if (axil_active && axil_job.write && axil_bvalid && !(axil_address_done && axil_data_done))
        fail("B response before both AW and W were taken");
      if (axil_active && !axil_job.write && axil_rvalid && !axil_address_done)
        fail("R response before AR was taken");
    end
    // Interrupt level. It is judged only when no request, response or write to the interrupt registers
    // is in flight, because the bench sees events later than the design does. Core activity is taken from
    // the last falling edge, since the clk monitor may not have run yet at this edge.
    if ({irq_known, irq_expected, reg_irq_enable, reports_loose} != irq_inputs || core_busy ||
        (axil_active && axil_job.write && axil_job.address[11:3] == 9'h00A)) begin
      irq_inputs = {irq_known, irq_expected, reg_irq_enable, reports_loose};
      irq_settled_edge = edge_count + 60;
    end
    if (steady && irq_known && edge_count > irq_settled_edge &&
        !(reports_loose && (reg_irq_enable & 4'b0011) != 0) &&
        axil_irq != |(irq_expected & reg_irq_enable))
      fail($sformatf("axil_irq is %0d with IRQ_STATUS %h and IRQ_ENABLE %h expected", axil_irq, irq_expected, reg_irq_enable));

    b_waiting = steady && axil_bvalid && !axil_bready;
    b_held = axil_bresp;
    r_waiting = steady && axil_rvalid && !axil_rready;
    r_held = {axil_rresp, axil_rdata};
    axil_master_step();
  end

  function automatic void axil_master_step();
    bit finished;
    finished = 1'b0;
    if (axil_abort) begin
      axil_active = 1'b0;
      axil_abort = 1'b0;
      axil_finished = axil_started;
    end
    if (axil_active) begin
      if (axil_awvalid && axil_awready)
        axil_address_done = 1'b1;
      if (axil_wvalid && axil_wready) begin
        axil_data_done = 1'b1;
        axil_data_edge = edge_count;
      end
      // A resume write has no effect from E5 of a core reset until R14, the fifth axil_clk edge after it
      if (axil_job.write && axil_job.address[11:2] == REG_L2_RESUME[11:2] && axil_job.data[0] && axil_job.strobe[0] &&
          axil_address_done && axil_data_done && ((axil_awvalid && axil_awready) || (axil_wvalid && axil_wready))) begin
        resume_write_edge = edge_count;
        if (l2_closed && !(core_reset_e1 > core_reset_r1 ? edge_count >= core_reset_e1 + 4 : edge_count < core_reset_r1 + 13)) begin
          l2_closed = 1'b0;
          resume_edge = edge_count;
        end
      end
      if (axil_arvalid && axil_arready)
        axil_address_done = 1'b1;
      if (axil_job.write && axil_bvalid && axil_bready)
        finished = 1'b1;
      if (!axil_job.write && axil_rvalid && axil_rready) begin
        axil_result = axil_rdata;
        axil_read_edge = edge_count;
        finished = 1'b1;
      end
      if ((axil_job.write && axil_bvalid) || (!axil_job.write && axil_rvalid))
        axil_response_seen++;
      axil_steps++;
      if (axil_steps > axil_limit)
        fail($sformatf("AXI %s of %h did not complete", axil_job.write ? "write" : "read", axil_job.address));
      if (finished) begin
        axil_active = 1'b0;
        axil_finished++;
      end
    end
    if (!axil_active && axil_jobs.size() > 0 && powered) begin
      axil_job = axil_jobs.pop_front();
      axil_active = 1'b1;
      axil_address_done = 1'b0;
      axil_data_done = !axil_job.write;
      axil_steps = 0;
      axil_response_seen = 0;
      axil_started++;
    end
    axil_awvalid <= axil_active && axil_job.write && !axil_address_done && (axil_job.order != 2 || axil_steps >= axil_job.gap);
    axil_wvalid <= axil_active && axil_job.write && !axil_data_done && (axil_job.order != 1 || axil_steps >= axil_job.gap);
    axil_arvalid <= axil_active && !axil_job.write && !axil_address_done;
    axil_awaddr <= (axil_active && axil_job.write && !axil_address_done) ? axil_job.address : 12'(axil_random_word());
    axil_araddr <= (axil_active && !axil_job.write && !axil_address_done) ? axil_job.address : 12'(axil_random_word());
    axil_wdata <= (axil_active && axil_job.write && !axil_data_done) ? axil_job.data : axil_random_word();
    axil_wstrb <= (axil_active && axil_job.write && !axil_data_done) ? axil_job.strobe : 4'(axil_random_word());
    axil_bready <= axil_active && axil_job.write && axil_response_seen >= axil_job.response_delay;
    axil_rready <= axil_active && !axil_job.write && axil_response_seen >= axil_job.response_delay;
  endfunction

  task automatic axil_run(axil_job_t job, output bit [31:0] data);
    longint number;
    number = axil_started + axil_jobs.size() + 1;
    axil_jobs.push_back(job);
    while (axil_finished < number)
      @(negedge clk);
    data = axil_result;
  endtask

  task automatic axil_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, int order, int response_delay);
    axil_job_t job;
    bit [31:0] unused;
    job.write = 1'b1;
    job.address = address;
    job.data = data;
    job.strobe = strobe;
    job.order = order;
    job.gap = (order == 0) ? 0 : random_range(1, 4);
    job.response_delay = response_delay;
    axil_run(job, unused);
  endtask

  task automatic axil_read(bit [11:0] address, int response_delay, output bit [31:0] data);
    axil_job_t job;
    job.write = 1'b0;
    job.address = address;
    job.data = 0;
    job.strobe = 0;
    job.order = 0;
    job.gap = 0;
    job.response_delay = response_delay;
    axil_run(job, data);
  endtask

  // Register access
  task automatic reg_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    axil_write(address, data, strobe, random_below(3), chance(30) ? random_range(1, 5) : 0);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    axil_read(address, chance(30) ? random_range(1, 5) : 0, data);
  endtask

  task automatic reg_expect(bit [11:0] address, bit [31:0] expected, string what, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s (register %h) reads %h, expected %h", what, address, data & mask, expected & mask));
  endtask


  // Interrupt events
  always @(negedge clk) begin
    core_busy = model.outstanding_count() != 0 || model.responses_due() != 0 || fill_busy;
    reports_loose = model.reports_loose;
    if (powered) begin
      if (model.hot_queued_events > seen_hot_queued)
        irq_expected[0] = 1'b1;
      if (model.hot_dropped > seen_hot_dropped)
        irq_expected[1] = 1'b1;
      if (model.ce_errors > seen_ce_errors)
        irq_expected[2] = 1'b1;
      if (model.fill_dropped > seen_fill_dropped)
        irq_expected[3] = 1'b1;
      seen_hot_queued = model.hot_queued_events;
      seen_hot_dropped = model.hot_dropped;
      seen_ce_errors = model.ce_errors;
      seen_fill_dropped = model.fill_dropped;
    end
  end

  task automatic set_thresholds(bit [7:0] read_threshold, bit [7:0] write_threshold);
    reg_write(REG_READ_THRESHOLD, {24'(random_word()), read_threshold}, 4'b0001);
    reg_write(REG_WRITE_THRESHOLD, {24'd0, write_threshold});
    reg_read_threshold = read_threshold;
    reg_write_threshold = write_threshold;
    model.read_threshold = read_threshold;
    model.write_threshold = write_threshold;
  endtask

  task automatic set_count_enable(bit enable);
    reg_write(REG_CTRL, {31'(random_word()), enable}, 4'b0001);
    reg_count_enable = enable;
    model.count_enable = enable;
  endtask

  task automatic set_epoch_length(bit [31:0] length);
    reg_write(REG_EPOCH_LENGTH, length);
    reg_epoch_length = length;
  endtask

  task automatic set_irq_enable(bit [3:0] enable);
    reg_write(REG_IRQ_ENABLE, {28'(random_word()), enable}, 4'b0001);
    reg_irq_enable = enable;
  endtask

  task automatic clear_irq(bit [3:0] bits);
    reg_write(REG_IRQ_STATUS, {28'(random_word()), bits}, 4'b0001);
    irq_expected = irq_expected & ~bits;
    if (bits == 4'hF)
      irq_known = 1'b1;
  endtask

  // Epoch boundary when quiet
  task automatic epoch_now();
    reg_write(REG_EPOCH_NOW, 32'd1);
    cycles(30);
    model.epoch();
  endtask

  task automatic check_irq();
    bit [31:0] status;
    bit [3:0] hot_mask;
    hot_mask = model.reports_loose ? 4'b1100 : 4'b1111;
    reg_read(REG_IRQ_STATUS, status);
    if (irq_known && (status[3:0] & hot_mask) != (irq_expected & hot_mask))
      fail($sformatf("IRQ_STATUS reads %h, expected %h", status[3:0], irq_expected));
    if (status[31:4] != 0)
      fail($sformatf("IRQ_STATUS reads %h, upper bits set", status));
    repeat (3) @(posedge axil_aclk);
    @(negedge clk);
    if (axil_irq != |(status[3:0] & reg_irq_enable))
      fail($sformatf("axil_irq is %0d with IRQ_STATUS %h and IRQ_ENABLE %h", axil_irq, status[3:0], reg_irq_enable));
  endtask

  // Test steps at falling edges
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ready(int limit = 3000);
    int waited;
    waited = 0;
    while (!(software_done && core_ready_edge >= 0 && l2_open_edge >= 0)) begin
      cycles(1);
      waited++;
      if (waited > limit)
        fail($sformatf("readys did not rise after reset: l2_rd %0d l2_wr %0d ce_cmd %0d", l2_rd_ready, l2_wr_ready, ce_cmd_ready));
    end
  endtask

  // Software after a core reset: once the copy engine has posted its unfinished moves again, open L2
  task automatic software_resume(int limit = 3000);
    int resets;
    int waited;
    resets = core_resets;
    resume_due = 1'b0;
    waited = 0;
    while (core_ready_edge < 0 && core_resets == resets) begin
      cycles(1);
      waited++;
      if (waited > limit)
        fail("ce_cmd_ready did not rise after the core reset");
    end
    while (reposts.size() > 0 && core_resets == resets) begin
      repost_t entry;
      longint number;
      entry = reposts[0];
      ce_issue(OP_POST, entry.slot, entry.page, entry.old_device, entry.old_frame, entry.new_device, entry.new_frame,
               entry.progress, number);
      ce_wait(number, STATUS_ACK, $sformatf("post of page %h again from line %0d", entry.page, entry.progress));
      if (core_resets == resets)
        void'(reposts.pop_front());
    end
    if (core_resets != resets)
      return;
    reg_write(REG_L2_RESUME, 32'd1);
    if (core_resets == resets)
      software_done = 1'b1;
  endtask

  initial begin
    forever begin
      cycles(1);
      if (resume_due && auto_resume && powered)
        software_resume();
    end
  end

  // Power-up
  task automatic power_up();
    rst_n = 1'b0;
    axil_aresetn = 1'b0;
    repeat (10) @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b1;
    repeat (6) @(posedge axil_aclk);
    #(period_ns * 0.61);
    axil_aresetn = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    powered = 1'b1;
    wait_ready();
    check_registers();
    check_statistics();
    reg_expect(REG_COUNTER_RESULT, 32'd0, "COUNTER_RESULT after reset");
    reg_expect(REG_HOT_POP, 32'd0, "HOT_POP after reset");
  endtask

  // Resets from the pins
  // The offsets are drawn before waiting for the edge, since other processes draw at clock edges
  task automatic core_reset(int low_cycles);
    real fall_offset;
    real rise_offset;
    fall_offset = period_ns * (0.1 + 0.8 * real'(random_below(100)) / 100.0);
    rise_offset = period_ns * (0.1 + 0.8 * real'(random_below(100)) / 100.0);
    @(posedge clk);
    #(fall_offset);
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    #(rise_offset);
    rst_n = 1'b1;
  endtask

  task automatic register_reset(int low_edges);
    real fall_offset;
    real rise_offset;
    fall_offset = period_ns * (real'(random_below(2)) + 0.1 + 0.8 * real'(random_below(100)) / 100.0);
    rise_offset = period_ns * (real'(random_below(2)) + 0.1 + 0.8 * real'(random_below(100)) / 100.0);
    @(posedge axil_aclk);
    #(fall_offset);
    axil_aresetn = 1'b0;
    reg_count_enable = 1'b1;
    reg_epoch_length = 32'h0001_0000;
    reg_read_threshold = 8'h80;
    reg_write_threshold = 8'h80;
    reg_irq_enable = 4'h0;
    irq_expected = 4'h0;
    irq_known = 1'b0;
    repeat (low_edges) @(posedge axil_aclk);
    #(rise_offset);
    axil_aresetn = 1'b1;
  endtask

  // Quiet point
  task automatic quiesce(int limit = 8000);
    int waited;
    waited = 0;
    generate_on[0] = 1'b0;
    generate_on[1] = 1'b0;
    while (offer_busy[0] || offer_busy[1] || explicit_queue[0].size() > 0 || explicit_queue[1].size() > 0 ||
           model.outstanding_count() > 0 || fill_jobs.size() > 0 || fill_busy || ce_busy || model.responses_due() > 0) begin
      cycles(1);
      waited++;
      if (waited > limit)
        fail($sformatf("not quiet after %0d cycles: %0d requests outstanding, %0d fills, responses due: %s%s",
                       limit, model.outstanding_count(), fill_jobs.size(), model.waiting_text(), lost_text()));
    end
    cycles(40);
  endtask

  // Requests drained
  task automatic drain_requests(int limit = 5000);
    int waited;
    waited = 0;
    while (offer_busy[0] || offer_busy[1] || explicit_queue[0].size() > 0 || explicit_queue[1].size() > 0 ||
           model.outstanding_count() > 0) begin
      cycles(1);
      waited++;
      if (waited > limit)
        fail($sformatf("requests still outstanding after %0d cycles%s", limit, lost_text()));
    end
  endtask

  function automatic string lost_text();
    string text;
    int shown;
    text = "";
    shown = 0;
    foreach (model.outstanding[key]) begin
      if (shown < 4)
        text = {text, $sformatf("; page %h %s tag %0d admitted at %0d", model.outstanding[key].page,
                                model.outstanding[key].write ? "write" : "read", model.outstanding[key].tag,
                                model.outstanding[key].admit_edge)};
      shown++;
    end
    return text;
  endfunction

  function automatic void send(bit write, bit [31:0] page, int line);
    explicit_queue[write].push_back(page_address(page, line));
  endfunction

  // One request, with the key of its tag once it is admitted
  task automatic send_one(bit write, bit [31:0] page, int line, output int key, input int limit = 2000);
    int waited;
    send(write, page, line);
    waited = 0;
    while (explicit_queue[write].size() > 0 || offer_busy[write]) begin
      cycles(1);
      waited++;
      if (waited > limit)
        fail($sformatf("%s to page %h line %0d not admitted after %0d cycles", write ? "write" : "read", page, line, limit));
    end
    key = last_key[write];
  endtask

  function automatic int outstanding_key(bit write, bit [31:0] page, int line);
    foreach (model.outstanding[key])
      if (model.outstanding[key].write == write && model.outstanding[key].page == page && model.outstanding[key].offset[15:7] == line)
        return key;
    return -1;
  endfunction

  function automatic int fills_for(bit [31:0] page);
    return fills_of.exists(page) ? fills_of[page] : 0;
  endfunction

  task automatic expect_frame(int key, bit device, bit [23:0] frame, string what);
    if (accept_frame_of[key] != {device, frame})
      fail($sformatf("%s left for %0d/%h, expected %0d/%h", what, accept_frame_of[key][24], accept_frame_of[key][23:0], device, frame));
  endtask

  task automatic wait_core_ready(int limit = 2000);
    int waited;
    waited = 0;
    while (core_ready_edge < 0) begin
      cycles(1);
      waited++;
      if (waited > limit)
        fail("ce_cmd_ready did not rise after the core reset");
    end
  endtask

  // Set of bank 0 that no test has used
  function automatic int unused_set();
    int set;
    do
      set = random_below(256);
    while (set_use.exists({1'b0, 8'(set)}));
    return set;
  endfunction

  // Copy-engine commands
  task automatic ce_issue(bit [1:0] op, int slot, bit [31:0] page, bit old_device, bit [23:0] old_frame,
                          bit new_device, bit [23:0] new_frame, int line, output longint number);
    int resets;
    resets = core_resets;
    number = -1;
    while (ce_busy && core_resets == resets)
      cycles(1);
    if (core_resets != resets)
      return;
    if (op == OP_COMMIT && slot < MIGRATIONS && model.slot_busy_bit(slot)) begin
      migration move;
      move = model.slot_move(slot);
      if (move.progress == LINES && !move.committing && move.open_line < 0) begin
        responder_device[move.page] = move.new_device;
        responder_frame[move.page] = move.new_frame;
      end
    end
    ce_op = op;
    ce_slot = 5'(slot);
    ce_page = page;
    ce_old_device = old_device;
    ce_old_frame = old_frame;
    ce_new_device = new_device;
    ce_new_frame = new_frame;
    ce_line = 9'(line);
    ce_busy = 1'b1;
    while (ce_busy && core_resets == resets)
      cycles(1);
    number = (core_resets == resets) ? ce_last_number : -1;
    if (number >= 0)
      issued_between_resets[number] = resets;
  endtask

  task automatic ce_wait(longint number, bit [1:0] expected, string what, int limit = 8000);
    int resets;
    int waited;
    waited = 0;
    if (number < 0)
      return;
    resets = issued_between_resets[number];
    while (!model.answer.exists(number) && core_resets == resets) begin
      cycles(1);
      waited++;
      if (waited > limit)
        fail($sformatf("no copy-engine response to %s after %0d cycles", what, limit));
    end
    if (core_resets == resets && model.answer[number] != expected)
      fail($sformatf("%s answered %0d, expected %0d", what, model.answer[number], expected));
  endtask

  task automatic ce_expect(bit [1:0] op, int slot, int line, bit [1:0] expected, string what);
    longint number;
    ce_issue(op, slot, random_word(), 1'(random_below(2)), 24'(random_word()), 1'(random_below(2)), 24'(random_word()),
             line, number);
    ce_wait(number, expected, what);
  endtask

  task automatic ce_post(int slot, bit [31:0] page, bit new_device, bit [23:0] new_frame, bit [1:0] expected = STATUS_ACK);
    longint number;
    ce_issue(OP_POST, slot, page, model.pages[page].table_device, model.pages[page].table_frame, new_device, new_frame,
             0, number);
    ce_wait(number, expected, $sformatf("post of page %h to slot %0d", page, slot));
  endtask

  task automatic commit(int slot);
    longint number;
    ce_issue(OP_COMMIT, slot, random_word(), 0, 0, 0, 0, random_below(512), number);
    ce_wait(number, STATUS_COMMIT_DONE, $sformatf("commit of slot %0d", slot));
  endtask

  // Line copies of several slots. A line done and the next line request go out back to back.
  task automatic copy_lines(int slots[$], int first, int last, int copy_low = 0, int copy_high = 0);
    longint requests[$];
    longint dones[$];
    int resets;
    resets = core_resets;
    for (int line = first; line <= last; line++) begin
      if (core_resets != resets)
        return;
      requests.delete();
      foreach (slots[index]) begin
        longint number;
        ce_issue(OP_LINE_REQUEST, slots[index], 0, 0, 0, 0, 0, line, number);
        requests.push_back(number);
      end
      foreach (dones[index])
        ce_wait(dones[index], STATUS_ACK, $sformatf("line done %0d", line - 1));
      dones.delete();
      foreach (requests[index])
        ce_wait(requests[index], STATUS_GRANT, $sformatf("line request %0d of slot %0d", line, slots[index]));
      if (core_resets != resets)
        return;
      cycles(random_range(copy_low, copy_high));
      foreach (slots[index]) begin
        longint number;
        ce_issue(OP_LINE_DONE, slots[index], 0, 0, 0, 0, 0, line, number);
        dones.push_back(number);
      end
    end
    if (core_resets != resets)
      return;
    foreach (dones[index])
      ce_wait(dones[index], STATUS_ACK, $sformatf("line done %0d", last));
  endtask

  // Commit with reads around it
  task automatic commit_with_reads(int slot, bit [31:0] page, int lead);
    longint number;
    for (int index = 0; index < lead; index++) begin
      send(1'b0, page, random_below(512));
      cycles(1);
    end
    ce_issue(OP_COMMIT, slot, 0, 0, 0, 0, 0, 0, number);
    for (int index = 0; index < 10; index++) begin
      send(1'b0, page, random_below(512));
      cycles(1);
    end
    ce_wait(number, STATUS_COMMIT_DONE, $sformatf("commit of slot %0d", slot));
  endtask

  // Read around the post. The first grant waits for the two reads already in the stalled lane, and the
  // grant after the next flip also waits for the third, in whichever phase it was counted.
  task automatic post_window(int slot, int offset);
    bit [31:0] page;
    int keys[$];
    longint post;
    longint request;
    longint number;
    migration move;
    int lane;
    lane = slot % 4;
    page = new_page(lane[0], lane[1]);
    send(1'b0, page, 1);
    quiesce();
    ready_mode[lane] = 2;
    send(1'b0, page, 2);
    send(1'b1, page, 3);
    cycles(20);
    foreach (model.outstanding[key])
      keys.push_back(key);
    if (offset < 0) begin
      send(1'b0, page, 4);
      cycles(-offset);
      ce_issue(OP_POST, slot, page, lane[1], model.pages[page].table_frame, ~lane[1], fresh_frame(~lane[1]), 0, post);
    end
    else begin
      ce_issue(OP_POST, slot, page, lane[1], model.pages[page].table_frame, ~lane[1], fresh_frame(~lane[1]), 0, post);
      cycles(offset);
      send(1'b0, page, 4);
    end
    ce_issue(OP_LINE_REQUEST, slot, 0, 0, 0, 0, 0, 0, request);
    cycles(20);
    if (model.answer.exists(request))
      fail($sformatf("line 0 of slot %0d granted while reads from before the post wait at egress", slot));
    ready_budget[lane] = 2;
    ready_mode[lane] = 3;
    cycles(60);
    ce_wait(post, STATUS_ACK, "post");
    move = model.slot_move(slot);
    if (keys.size() != 2 || model.outstanding_count() != 1)
      fail($sformatf("bench error: %0d reads waiting in the lane", model.outstanding_count()));
    if (model.answer.exists(request)) begin
      foreach (keys[index])
        if (accept_edge_of[keys[index]] >= move.grant_edge[0])
          fail($sformatf("read accepted at %0d, after the first grant of slot %0d at %0d", accept_edge_of[keys[index]], slot,
                         move.grant_edge[0]));
      ce_issue(OP_LINE_DONE, slot, 0, 0, 0, 0, 0, 0, number);
      ce_wait(number, STATUS_ACK, "line done 0");
      ce_issue(OP_LINE_REQUEST, slot, 0, 0, 0, 0, 0, 1, request);
      cycles(80);
      if (model.answer.exists(request))
        fail($sformatf("line 1 of slot %0d granted while a read from around the post (offset %0d) waits at egress", slot, offset));
      ready_mode[lane] = 0;
      ce_wait(request, STATUS_GRANT, "line request 1");
    end
    else begin
      ready_mode[lane] = 0;
      ce_wait(request, STATUS_GRANT, "line request 0");
      foreach (keys[index])
        if (accept_edge_of[keys[index]] >= move.grant_edge[0])
          fail($sformatf("read accepted at %0d, after the first grant of slot %0d at %0d", accept_edge_of[keys[index]], slot,
                         move.grant_edge[0]));
    end
  endtask

  // Read order around the post
  task automatic order_window(int slot, int offset);
    bit [31:0] page;
    longint post;
    page = new_page(1'b1, chance(50) ? DEVICE_LINK : DEVICE_HBM);
    if (offset < 0) begin
      send(1'b0, page, 5);
      send(1'b0, page, 6);
      cycles(-offset);
      ce_issue(OP_POST, slot, page, model.pages[page].table_device, model.pages[page].table_frame,
               ~model.pages[page].table_device, fresh_frame(~model.pages[page].table_device), 0, post);
    end
    else begin
      ce_issue(OP_POST, slot, page, model.pages[page].table_device, model.pages[page].table_frame,
               ~model.pages[page].table_device, fresh_frame(~model.pages[page].table_device), 0, post);
      cycles(offset);
      send(1'b0, page, 5);
      send(1'b0, page, 6);
    end
    ce_wait(post, STATUS_ACK, "post");
    quiesce();
  endtask

  // Writes around the line request
  task automatic race_writes(int slot, bit [31:0] page, int first_line, int count);
    int lane;
    int offset;
    int line;
    longint number;
    lane = {model.pages[page].table_device, page_bank(page)};
    for (int index = 0; index < count; index++) begin
      line = first_line + index;
      offset = index % 13 - 6;
      ready_mode[lane] = 2;
      if (offset < 0) begin
        send(1'b1, page, line);
        cycles(-offset);
        ce_issue(OP_LINE_REQUEST, slot, 0, 0, 0, 0, 0, line, number);
      end
      else begin
        ce_issue(OP_LINE_REQUEST, slot, 0, 0, 0, 0, 0, line, number);
        cycles(offset);
        send(1'b1, page, line);
      end
      cycles(60);
      ready_mode[lane] = 0;
      ce_wait(number, STATUS_GRANT, $sformatf("line request %0d of slot %0d", line, slot));
      ce_issue(OP_LINE_DONE, slot, 0, 0, 0, 0, 0, line, number);
      ce_wait(number, STATUS_ACK, $sformatf("line done %0d of slot %0d", line, slot));
    end
  endtask

  // Statistics when quiet
  task automatic check_statistics();
    reg_expect(REG_BANK0_HITS, 32'(model.bank_hits[0]), "BANK0_HITS");
    reg_expect(REG_BANK1_HITS, 32'(model.bank_hits[1]), "BANK1_HITS");
    reg_expect(REG_BANK0_MISSES, 32'(model.fill_requests[0]), "BANK0_MISSES");
    reg_expect(REG_BANK1_MISSES, 32'(model.fill_requests[1]), "BANK1_MISSES");
    reg_expect(REG_FILL_DROPPED, 32'(model.fill_dropped), "FILL_DROPPED");
    reg_expect(REG_CE_ERRORS, 32'(model.ce_errors), "CE_ERRORS");
    reg_expect(REG_SLOT_BUSY, model.slot_busy(), "SLOT_BUSY");
    reg_expect(REG_EPOCH_COUNT, 32'(model.epoch_count), "EPOCH_COUNT");
    if (model.reports_loose)
      reg_expect(REG_STATUS, {29'd0, !l2_closed, 2'b01}, "STATUS", 32'hFFFF_FFFD);
    else begin
      reg_expect(REG_HOT_DROPPED, 32'(model.hot_dropped), "HOT_DROPPED");
      reg_expect(REG_STATUS, {29'd0, !l2_closed, model.hot_size() > 0, 1'b1}, "STATUS");
      reg_expect(REG_HOT_HEAD, {model.hot_size() > 0, 25'd0, 6'(model.hot_size())}, "HOT_HEAD", 32'h8000_003F);
    end
    check_irq();
  endtask

  task automatic check_registers();
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CTRL, {31'd0, reg_count_enable}, "CTRL");
    reg_expect(REG_EPOCH_LENGTH, reg_epoch_length, "EPOCH_LENGTH");
    reg_expect(REG_READ_THRESHOLD, {24'd0, reg_read_threshold}, "READ_THRESHOLD");
    reg_expect(REG_WRITE_THRESHOLD, {24'd0, reg_write_threshold}, "WRITE_THRESHOLD");
    reg_expect(REG_IRQ_ENABLE, {28'd0, reg_irq_enable}, "IRQ_ENABLE");
    reg_expect(REG_EPOCH_NOW, 32'd0, "EPOCH_NOW");
    reg_expect(REG_COUNTER_QUERY, 32'd0, "COUNTER_QUERY");
    reg_expect(REG_L2_RESUME, 32'd0, "L2_RESUME");
  endtask

  // Counter query
  task automatic query_entry(bit bank, bit [7:0] set, int way, bit write, output int count);
    bit [31:0] data;
    int waited;
    reg_write(REG_COUNTER_QUERY, {14'd0, write, bank, 6'd0, 2'(way), set});
    waited = 0;
    do begin
      reg_read(REG_COUNTER_RESULT, data);
      waited++;
      if (waited > 50)
        fail($sformatf("counter query of bank %0d set %0d way %0d never completed", bank, set, way));
    end while (!data[31]);
    if (data[30:8] != 0)
      fail($sformatf("COUNTER_RESULT reads %h, bits 30 to 8 set", data));
    count = data[7:0];
  endtask

  task automatic query_counter(bit [31:0] page, bit write, output int count);
    int way;
    way = model.way_of(page);
    if (way < 0)
      fail($sformatf("bench error: way of page %h unknown", page));
    query_entry(page_bank(page), page_set(page), way, write, count);
  endtask

  task automatic expect_counter(bit [31:0] page, bit write, string what);
    int count;
    int expected;
    expected = model.expected_count(page, write);
    if (expected < 0)
      return;
    query_counter(page, write, count);
    if (count != expected)
      fail($sformatf("%s: %s counter of page %h is %0d, expected %0d", what, write ? "write" : "read", page, count, expected));
  endtask

  // Hot-page queue drain
  task automatic drain_hot_queue();
    bit [31:0] head;
    bit [31:0] page;
    string problem;
    for (int index = 0; index < 40; index++) begin
      reg_read(REG_HOT_HEAD, head);
      if (!model.reports_loose && head[5:0] != 6'(model.hot_size()))
        fail($sformatf("hot queue holds %0d reports, expected %0d", head[5:0], model.hot_size()));
      if (head[31] != (head[5:0] != 0) || head[29:6] != 0 || head[5:0] > 32)
        fail($sformatf("HOT_HEAD reads %h", head));
      if (!head[31])
        break;
      reg_read(REG_HOT_POP, page);
      problem = model.pop_report(head[30], page);
      if (problem != "")
        fail(problem);
    end
    reg_expect(REG_HOT_POP, 32'd0, "HOT_POP when empty");
    reg_expect(REG_HOT_HEAD, 32'd0, "HOT_HEAD when empty");
    if (model.reports_loose)
      model.hot_queue.delete();
  endtask

  // Page pool
  task automatic make_pool(int per_bank, int link_percent);
    for (int bank = 0; bank < 2; bank++)
      for (int index = 0; index < per_bank; index++)
        pool[bank].push_back(new_page(1'(bank), chance(link_percent) ? DEVICE_LINK : DEVICE_HBM));
  endtask

  task automatic warm_pool();
    for (int bank = 0; bank < 2; bank++)
      foreach (pool[bank][index])
        send(1'b0, pool[bank][index], random_below(512));
    quiesce();
  endtask

  task automatic traffic(int count, int rate = 100);
    generate_percent[0] = rate;
    generate_percent[1] = rate;
    generate_on[0] = 1'b1;
    generate_on[1] = 1'b1;
    cycles(count);
    generate_on[0] = 1'b0;
    generate_on[1] = 1'b0;
  endtask

  task automatic set_ready(int mode, int percent = 50);
    for (int lane = 0; lane < 4; lane++) begin
      ready_mode[lane] = mode;
      ready_percent[lane] = percent;
    end
  endtask

  task automatic final_checks();
    quiesce();
    set_ready(0);
    check_statistics();
    check_registers();
    for (int bank = 0; bank < 2; bank++)
      foreach (pool[bank][index])
        if (index < 6) begin
          expect_counter(pool[bank][index], 1'b0, "final");
          expect_counter(pool[bank][index], 1'b1, "final");
        end
    drain_hot_queue();
    check_statistics();
  endtask

  // Runs
  initial begin
    model = new();
    model.migrations = MIGRATIONS;
    for (int lane = 0; lane < 4; lane++) begin
      ready_mode[lane] = 0;
      ready_percent[lane] = 100;
      ready_budget[lane] = 0;
      lane_accepts[lane] = 0;
      lane_waiting[lane] = 1'b0;
    end
    for (int channel = 0; channel < 2; channel++) begin
      generate_on[channel] = 1'b0;
      generate_percent[channel] = 100;
      offer_busy[channel] = 1'b0;
      tag_next[channel] = 0;
      for (int tag = 0; tag < 256; tag++)
        tag_busy[channel][tag] = 1'b0;
    end
    watchdog_cycles = 150000;
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    power_up();

    // A run can hold several tests, separated by commas, each with its own watchdog and final checks
    begin
      string name;
      name = "";
      for (int i = 0; i <= test_name.len(); i++)
        if (i == test_name.len() || test_name[i] == ",") begin
          run_test(name);
          name = "";
        end
        else
          name = {name, string'(test_name[i])};
    end
    $display("FIGURE cycles %0d", edge_count);
    $display("requests %0d, egress %0d %0d %0d %0d, fills %0d (%0d wrong), commands %0d, register accesses %0d, resets %0d %0d",
             admitted_total, lane_accepts[0], lane_accepts[1], lane_accepts[2], lane_accepts[3], fill_seen, fill_bad_sent,
             ce_sent, axil_finished, core_resets, axil_resets);
    $display("BENCH PASS");
    $finish;
  end

  // Each test runs in a process of its own. Verilator inlines every task into the process that calls it, and
  // one process calling every test gives a C++ function that takes many minutes to compile.
  string test_now = "";
  // Fill unit tests
  // Every fill id is outstanding when the core is reset, and the responder answers all sixteen while L2 is
  // closed. The reset empties the fill table, so each response must be dropped whatever its id held.
  task automatic test_fill_reset_ids();
    bit [31:0] pages[$];
    int outstanding;
    int waited;
    auto_resume = 1'b0;
    set_irq_enable(4'b1000);
    for (int bank = 0; bank < 2; bank++)
      for (int index = 0; index < 8; index++)
        pages.push_back(new_page(1'(bank), chance(50) ? DEVICE_LINK : DEVICE_HBM));
    foreach (pages[index]) begin
      fill_hold.push_back(pages[index]);
      send(1'b0, pages[index], random_below(512));
    end

    // Eight fills a bank take all sixteen ids
    waited = 0;
    do begin
      cycles(1);
      waited++;
      if (waited > 500)
        fail($sformatf("%0d of 16 fills requested after %0d cycles", outstanding, waited));
      outstanding = 0;
      foreach (pages[index])
        if (model.fill_waiting(pages[index]))
          outstanding++;
    end while (outstanding < 16);
    cycles(random_below(10));
    core_reset(12 + random_below(6));
    fill_hold.delete();
    if (stale_jobs.size() != 16)
      fail($sformatf("bench error: %0d fills held across the reset, expected 16", stale_jobs.size()));

    // Stale responses before L2_RESUME
    stale_match = 1'b0;
    stale_send = 16;
    waited = 0;
    while (stale_send > 0 || fill_busy) begin
      cycles(1);
      waited++;
      if (waited > 1000)
        fail($sformatf("%0d responses from before the core reset not taken", stale_send + fill_busy));
    end
    cycles(4);
    reg_expect(REG_FILL_DROPPED, 32'd16, "FILL_DROPPED after sixteen responses from before the core reset");
    check_irq();

    // Each page is fetched again once L2 opens
    software_resume();
    foreach (pages[index])
      send(1'b0, pages[index], random_below(512));
    drain_requests();
    foreach (pages[index])
      if (fills_for(pages[index]) != 2)
        fail($sformatf("page %h fetched %0d times, expected once before and once after the core reset", pages[index],
                       fills_for(pages[index])));
  endtask

  // Counter tests

  // Set of a bank that no test has used, along with the eight sets one index bit away from it
  function automatic int counter_free_set(bit bank);
    for (int attempt = 0; attempt < 1000; attempt++) begin
      int set;
      bit used;
      set = random_below(256);
      used = set_use.exists({bank, 8'(set)});
      for (int index_bit = 0; index_bit < 8; index_bit++)
        used = used || set_use.exists({bank, 8'(set ^ (1 << index_bit))});
      if (!used)
        return set;
    end
    fail("bench error: no unused set with unused neighbours");
    return 0;
  endfunction

  // Reads and writes to each page in random order, each page with its own numbers
  task automatic counter_traffic(bit [31:0] pages[$], int reads[$], int writes[$]);
    int left[2][$];
    int total;
    left[0] = reads;
    left[1] = writes;
    total = reads.sum() + writes.sum();
    while (total > 0) begin
      int index;
      bit write;
      index = random_below(pages.size());
      write = 1'(random_below(2));
      if (left[write][index] == 0)
        write = !write;
      if (left[write][index] == 0)
        continue;
      send(write, pages[index], random_below(512));
      left[write][index]--;
      total--;
    end
    quiesce();
  endtask

  // Every way of a set and of its eight neighbours at one index bit, in both banks, holds a page with its own
  // read and write counts. An address bit of a way macro that is stuck or swapped makes two of these sets share
  // a way, so a page is evicted and fetched twice, or lands in another way and its counters read wrong.
  task automatic test_counter_way_address();
    bit [31:0] pages[$];
    int reads[$];
    int writes[$];
    set_thresholds(8'd0, 8'd0);
    for (int bank = 0; bank < 2; bank++) begin
      int base;
      base = counter_free_set(1'(bank));
      for (int index_bit = -1; index_bit < 8; index_bit++) begin
        int set;
        set = (index_bit < 0) ? base : base ^ (1 << index_bit);
        for (int way = 0; way < 4; way++)
          pages.push_back(new_page(1'(bank), 1'(random_below(2)), set));
      end
    end

    // Installs, four to a set, so every way is taken
    foreach (pages[index])
      send(1'(random_below(2)), pages[index], random_below(512));
    quiesce();
    foreach (pages[index])
      if (model.way_of(pages[index]) < 0)
        fail($sformatf("bench error: way of page %h unknown", pages[index]));

    // Hits with counts of their own
    foreach (pages[index]) begin
      reads.push_back(random_below(6));
      writes.push_back(random_below(6));
    end
    counter_traffic(pages, reads, writes);
    foreach (pages[index]) begin
      expect_counter(pages[index], 1'b0, "way address");
      expect_counter(pages[index], 1'b1, "way address");
    end
    check_statistics();
  endtask

  // After a boundary and some counted traffic, every counter of both banks and both kinds is read back once
  // the sweep has gone round. Counters of the pages hit here read their counts, and every other one reads 0.
  task automatic test_counter_sweep();
    bit [31:0] pages[$];
    int reads[$];
    int writes[$];
    int expected[int];
    set_thresholds(8'd0, 8'd0);
    epoch_now();

    // One to four pages in a set and in each of its neighbours at one index bit
    for (int bank = 0; bank < 2; bank++) begin
      int base;
      base = counter_free_set(1'(bank));
      for (int index_bit = -1; index_bit < 8; index_bit++) begin
        int set;
        set = (index_bit < 0) ? base : base ^ (1 << index_bit);
        for (int way = 0; way <= (index_bit + 1) % 4; way++)
          pages.push_back(new_page(1'(bank), 1'(random_below(2)), set));
      end
    end
    foreach (pages[index])
      send(1'b0, pages[index], random_below(512));
    quiesce();
    foreach (pages[index]) begin
      reads.push_back(random_range(1, 12));
      writes.push_back(random_range(1, 12));
    end
    counter_traffic(pages, reads, writes);
    foreach (pages[index])
      for (int write = 0; write < 2; write++) begin
        if (model.expected_count(pages[index], 1'(write)) < 0)
          fail($sformatf("bench error: counter of page %h unknown", pages[index]));
        expected[model.counter_key(pages[index], 1'(write))] = model.expected_count(pages[index], 1'(write));
      end

    // The sweep clears one word a cycle while the write port is free, so 128 quiet cycles finish it
    cycles(200);
    for (int write = 0; write < 2; write++)
      for (int bank = 0; bank < 2; bank++)
        for (int set = 0; set < 256; set++)
          for (int way = 0; way < 4; way++) begin
            int key;
            int count;
            key = {1'(write), 1'(bank), 8'(set), 2'(way)};
            query_entry(1'(bank), 8'(set), way, 1'(write), count);
            if (count != (expected.exists(key) ? expected[key] : 0))
              fail($sformatf("%s counter of bank %0d set %0d way %0d reads %0d after the boundary, expected %0d",
                             write ? "write" : "read", bank, set, way, count, expected.exists(key) ? expected[key] : 0));
          end
  endtask

  // Hot-page queue order
  bit [31:0] hot_pages[2][$];
  bit hot_used[bit [32:0]];
  bit [32:0] hot_expected[$];
  longint hot_dropped_expected = 0;

  // A page of the bank whose report of this kind has not come in this epoch
  function automatic bit hot_pick(bit bank, bit write, output bit [31:0] page);
    foreach (hot_pages[bank][index])
      if (!hot_used.exists({write, hot_pages[bank][index]})) begin
        page = hot_pages[bank][index];
        hot_used[{write, page}] = 1'b1;
        return 1'b1;
      end
    return 1'b0;
  endfunction

  function automatic void hot_arrive(bit write, bit [31:0] page);
    if (hot_expected.size() < 32)
      hot_expected.push_back({write, page});
    else
      hot_dropped_expected++;
  endfunction

  // With threshold 1 the first count of each page and kind reports, so a new epoch starts when the pool runs out
  task automatic hot_pick_pair(bit low_write, output bit [31:0] low, output bit [31:0] high);
    if (!hot_pick(1'b0, low_write, low) || !hot_pick(1'b1, !low_write, high)) begin
      epoch_now();
      hot_used.delete();
      void'(hot_pick(1'b0, low_write, low));
      void'(hot_pick(1'b1, !low_write, high));
    end
  endtask

  // One hit to each bank, admitted at one edge on the two channels, so both reports reach the queue at one edge
  task automatic hot_pair(bit low_write);
    bit [31:0] low;
    bit [31:0] high;
    int low_key;
    int high_key;
    int waited;
    hot_pick_pair(low_write, low, high);
    send(low_write, low, random_below(512));
    send(!low_write, high, random_below(512));
    waited = 0;
    while (explicit_queue[0].size() > 0 || explicit_queue[1].size() > 0 || offer_busy[0] || offer_busy[1]) begin
      cycles(1);
      waited++;
      if (waited > 200)
        fail("hot-page pair not admitted");
    end
    low_key = last_key[low_write];
    high_key = last_key[!low_write];
    if (model.outstanding[low_key].admit_edge != model.outstanding[high_key].admit_edge)
      fail("bench error: the two requests of a hot-page pair were admitted at different edges");
    drain_requests();
    cycles(4);
    if (accept_edge_of[low_key] != accept_edge_of[high_key])
      fail($sformatf("hits to pages %h and %h admitted at one edge left at %0d and %0d", low, high, accept_edge_of[low_key],
                     accept_edge_of[high_key]));
    hot_arrive(low_write, low);
    hot_arrive(!low_write, high);
  endtask

  task automatic hot_single(bit bank, bit write);
    bit [31:0] page;
    int key;
    if (!hot_pick(bank, write, page)) begin
      epoch_now();
      hot_used.delete();
      void'(hot_pick(bank, write, page));
    end
    send_one(write, page, random_below(512), key);
    drain_requests();
    cycles(4);
    hot_arrive(write, page);
  endtask

  task automatic hot_pop(string what);
    bit [31:0] head;
    bit [31:0] page;
    bit [32:0] entry;
    string kind;
    string problem;
    if (hot_expected.size() == 0)
      fail("bench error: pop of an empty hot-page queue");
    entry = hot_expected.pop_front();
    reg_read(REG_HOT_HEAD, head);
    if (head != {1'b1, entry[32], 24'd0, 6'(hot_expected.size() + 1)})
      fail($sformatf("%s: HOT_HEAD reads %h, expected %h", what, head, {1'b1, entry[32], 24'd0, 6'(hot_expected.size() + 1)}));
    kind = entry[32] ? "write" : "read";
    reg_read(REG_HOT_POP, page);
    if (page != entry[31:0])
      fail($sformatf("%s: HOT_POP returned page %h, expected the %s report of page %h", what, page, kind, entry[31:0]));
    problem = model.pop_report(entry[32], page);
    if (problem != "")
      fail(problem);
  endtask

  task automatic test_hot_pairs();
    bit [31:0] dropped_start;
    bit [31:0] dropped_now;

    // Bank 0's pages stay in HBM. The model takes acceptances of one edge lane by lane, and lane 0 then
    // comes first, as bank 0's report does in the queue.
    for (int index = 0; index < 16; index++) begin
      hot_pages[0].push_back(new_page(1'b0, DEVICE_HBM));
      hot_pages[1].push_back(new_page(1'b1, chance(50) ? DEVICE_LINK : DEVICE_HBM));
    end
    for (int bank = 0; bank < 2; bank++)
      foreach (hot_pages[bank][index])
        send(1'b0, hot_pages[bank][index], 0);
    quiesce();
    drain_hot_queue();
    hot_expected.delete();
    hot_dropped_expected = 0;
    reg_read(REG_HOT_DROPPED, dropped_start);
    set_thresholds(8'd1, 8'd1);
    epoch_now();
    hot_used.delete();

    // Fill with pairs
    for (int index = 0; index < 16; index++)
      hot_pair(1'(index % 2));

    // The queue is full again after each pair, and its tail steps through every entry. The single report in
    // between moves the tail to entries of the other parity.
    for (int round = 0; round < 2; round++) begin
      for (int index = 0; index < 16; index++) begin
        hot_pop($sformatf("round %0d step %0d", round, index));
        hot_pop($sformatf("round %0d step %0d", round, index));
        hot_pair(1'(index % 2));
      end
      if (round == 0) begin
        hot_pop("before the single report");
        hot_single(1'b1, 1'b0);
      end
    end

    // One place left
    hot_pop("before the last place");
    hot_pair(1'b0);
    reg_read(REG_HOT_DROPPED, dropped_now);
    if (hot_dropped_expected != 1)
      fail("bench error: the last pair did not find one place left");
    if (dropped_now - dropped_start != 1)
      fail($sformatf("HOT_DROPPED stepped by %0d with one place left for two reports, expected 1", dropped_now - dropped_start));

    while (hot_expected.size() > 0)
      hot_pop("drain");
    reg_expect(REG_HOT_HEAD, 32'd0, "HOT_HEAD after the pairs");
    set_thresholds(8'h80, 8'h80);
    hot_pages[0].delete();
    hot_pages[1].delete();
  endtask
  // Tracker slots
  localparam int GRANT_DELAY = 9;
  localparam int COMMIT_CYCLES = 13;

  // Monitor edges trail the port edges by one, since the monitor samples the registers before they load
  localparam int SEEN_AFTER = 1;

  // Every slot serves each bank once, with the second round's new frame the complement of the first's
  bit [23:0] first_frame[MIGRATIONS];

  task automatic test_tracker_slots();
    for (int round = 0; round < 2; round++)
      tracker_slot_round(round);
    tracker_commit_burst();
  endtask

  task automatic tracker_slot_round(int round);
    bit [31:0] page[MIGRATIONS];
    bit [31:0] neighbour[2];
    bit [23:0] new_frame;
    for (int bank = 0; bank < 2; bank++) begin
      neighbour[bank] = new_page(1'(bank), DEVICE_HBM);
      send(1'b0, neighbour[bank], 1);
    end
    for (int slot = 0; slot < MIGRATIONS; slot++) begin
      page[slot] = new_page(1'((slot + round) % 2), 1'(random_below(2)));
      send(1'b0, page[slot], 1);
    end
    quiesce();

    // Post at line 510 and copy the last two lines
    for (int slot = 0; slot < MIGRATIONS; slot++) begin
      bit device;
      longint number;
      longint post_edge;
      longint commit_edge;
      migration move;
      device = model.pages[page[slot]].table_device;
      if (round == 0) begin
        new_frame = fresh_frame(~device);
        first_frame[slot] = new_frame;
      end
      else if (!frame_used.exists({~device, ~first_frame[slot]})) begin
        new_frame = ~first_frame[slot];
        frame_used[{~device, new_frame}] = 1'b1;
      end
      else
        new_frame = fresh_frame(~device);
      ce_issue(OP_POST, slot, page[slot], device, model.pages[page[slot]].table_frame, ~device, new_frame, LINES - 2, number);
      post_edge = edge_count;
      ce_wait(number, STATUS_ACK, $sformatf("post of slot %0d at line 510", slot));
      tracker_hit(1'b0, page[slot], random_below(LINES - 2), $sformatf("read of a copied line, slot %0d", slot));
      tracker_hit(1'b1, page[slot], LINES - 2, $sformatf("write to the progress line before its line request, slot %0d", slot));
      tracker_line(slot, page[slot], LINES - 2, neighbour[page_bank(page[slot])], 1'b0);
      tracker_line(slot, page[slot], LINES - 1, neighbour[page_bank(page[slot])], 1'b1);

      // Commit alone, an odd or even number of cycles after the post
      move = model.slot_move(slot);
      if ((edge_count + 2 - post_edge) % 2 != (slot + round) % 2)
        cycles(1);
      ce_issue(OP_COMMIT, slot, 0, 0, 0, 0, 0, 0, number);
      commit_edge = edge_count;
      if ((commit_edge - post_edge) % 2 != (slot + round) % 2)
        fail($sformatf("bench error: commit of slot %0d taken %0d cycles after its post", slot, commit_edge - post_edge));
      ce_wait(number, STATUS_COMMIT_DONE, $sformatf("commit of slot %0d", slot));
      if (move.commit_done_edge - SEEN_AFTER - commit_edge != COMMIT_CYCLES)
        fail($sformatf("commit done of slot %0d presented %0d cycles after the commit (taken %0d cycles after the post), expected %0d",
                       slot, move.commit_done_edge - SEEN_AFTER - commit_edge, commit_edge - post_edge, COMMIT_CYCLES));
      tracker_hit(1'b0, page[slot], random_below(LINES), $sformatf("read after commit done, slot %0d", slot));
    end
  endtask

  // Twelve commits back to back, so that six in each bank wait for their in-place updates
  task automatic tracker_commit_burst();
    bit [31:0] page[MIGRATIONS];
    longint number[MIGRATIONS];
    int slots[$];
    for (int slot = 0; slot < MIGRATIONS; slot++) begin
      page[slot] = new_page(1'(slot % 2), 1'(random_below(2)));
      send(1'b0, page[slot], 1);
    end
    quiesce();
    for (int slot = 0; slot < MIGRATIONS; slot++) begin
      bit device;
      device = model.pages[page[slot]].table_device;
      ce_issue(OP_POST, slot, page[slot], device, model.pages[page[slot]].table_frame, ~device, fresh_frame(~device), LINES - 1,
               number[slot]);
      slots.push_back(slot);
    end
    for (int slot = 0; slot < MIGRATIONS; slot++)
      ce_wait(number[slot], STATUS_ACK, $sformatf("post of slot %0d at line 511", slot));
    copy_lines(slots, LINES - 1, LINES - 1);
    for (int slot = 0; slot < MIGRATIONS; slot++)
      ce_issue(OP_COMMIT, slot, 0, 0, 0, 0, 0, 0, number[slot]);
    for (int slot = 0; slot < MIGRATIONS; slot++)
      ce_wait(number[slot], STATUS_COMMIT_DONE, $sformatf("commit of slot %0d, one of twelve back to back", slot));
    for (int slot = 0; slot < MIGRATIONS; slot++)
      tracker_hit(1'b0, page[slot], random_below(LINES), $sformatf("read after commit done, slot %0d", slot));
    reg_expect(REG_SLOT_BUSY, 32'd0, "SLOT_BUSY after the commits");
  endtask

  // One request, alone in the block, to a cached page. It must leave as an uncontended hit.
  task automatic tracker_hit(bit write, bit [31:0] page, int line, string what);
    int key;
    longint admitted;
    int waited;
    send_one(write, page, line, key);
    admitted = model.outstanding[key].admit_edge;
    waited = 0;
    while (model.is_outstanding(write, key[7:0])) begin
      cycles(1);
      waited++;
      if (waited > 60)
        fail($sformatf("%s (line %0d of page %h) not accepted %0d cycles after admission", what, line, page, waited));
    end
    if (accept_edge_of[key] - admitted != 7)
      fail($sformatf("%s (line %0d of page %h) took %0d cycles, expected 7", what, line, page, accept_edge_of[key] - admitted));
  endtask

  // Line request with a write held behind it. With older set, a read of the line first waits at the old frame
  // in a stalled lane, and the grant must wait until it is accepted.
  task automatic tracker_line(int slot, bit [31:0] page, int line, bit [31:0] neighbour, bit older);
    longint request;
    longint request_edge;
    longint number;
    int held_key;
    int older_key;
    int lane;
    int waited;
    migration move;
    move = model.slot_move(slot);
    lane = {move.old_device, page_bank(page)};
    if (older) begin
      ready_mode[lane] = 2;
      send_one(1'b0, page, line, older_key);
      cycles(20);
    end
    ce_issue(OP_LINE_REQUEST, slot, 0, 0, 0, 0, 0, line, request);
    request_edge = edge_count;
    cycles(1);
    send_one(1'b1, page, line, held_key);
    if (older) begin
      cycles(40);
      if (model.answer.exists(request))
        fail($sformatf("line %0d of slot %0d granted while a read sent to the old frame before the line request waits in lane %0d",
                       line, slot, lane));
      ready_mode[lane] = 0;
    end
    ce_wait(request, STATUS_GRANT, $sformatf("line request %0d of slot %0d", line, slot));
    if (older) begin
      expect_frame(older_key, move.old_device, move.old_frame,
                   $sformatf("read of line %0d of slot %0d before its line request", line, slot));
      if (accept_edge_of[older_key] >= move.grant_edge[line])
        fail($sformatf("read of line %0d of slot %0d accepted at %0d, grant seen at %0d", line, slot, accept_edge_of[older_key],
                       move.grant_edge[line]));
    end
    else if (move.grant_edge[line] - SEEN_AFTER - request_edge != GRANT_DELAY)
      fail($sformatf("grant of line %0d of slot %0d presented %0d cycles after the line request, expected %0d", line, slot,
                     move.grant_edge[line] - SEEN_AFTER - request_edge, GRANT_DELAY));

    // Hits while the write is held
    window_start = edge_count;
    window_end = -1;
    window_accepts = 0;
    window_latency_max = 0;
    for (int index = 0; index < 16; index++)
      send(1'b0, neighbour, random_below(LINES));
    waited = 0;
    while (window_accepts < 16) begin
      cycles(1);
      waited++;
      if (waited > 200)
        fail($sformatf("%0d of 16 hits to page %h accepted while slot %0d holds a write", window_accepts, neighbour, slot));
    end
    if (window_latency_max != 7)
      fail($sformatf("hits to page %h took up to %0d cycles while slot %0d holds a write to line %0d, expected 7", neighbour,
                     window_latency_max, slot, line));
    window_start = -1;
    window_accepts = 0;
    window_latency_max = 0;
    if (!model.is_outstanding(1'b1, held_key[7:0]))
      fail($sformatf("write to granted line %0d of slot %0d was not held", line, slot));

    ce_issue(OP_LINE_DONE, slot, 0, 0, 0, 0, 0, line, number);
    ce_wait(number, STATUS_ACK, $sformatf("line done %0d of slot %0d", line, slot));
    drain_requests(200);
    expect_frame(held_key, move.new_device, move.new_frame, $sformatf("held write to line %0d of slot %0d", line, slot));
  endtask

  // Post snapshot of one lane at a time. Five reads of another page fill the lane at the post and leave one at
  // a time, and the grant waits for the last of them.
  task automatic test_tracker_full_lanes();
    bit [31:0] filler[4];
    for (int lane = 0; lane < 4; lane++) begin
      filler[lane] = new_page(lane[0], lane[1]);
      send(1'b0, filler[lane], 1);
    end
    quiesce();
    for (int slot = 0; slot < MIGRATIONS; slot++)
      for (int step = 0; step < 4; step++)
        tracker_full_lane(slot, (slot + step) % 4, filler[(slot + step) % 4]);
  endtask

  task automatic tracker_full_lane(int slot, int lane, bit [31:0] filler);
    bit [31:0] page;
    bit device;
    int keys[$];
    longint number;
    longint request;
    migration move;
    device = 1'(random_below(2));
    page = new_page(1'(random_below(2)), device);
    ready_mode[lane] = 2;
    for (int index = 0; index < 5; index++)
      send(1'b0, filler, random_below(LINES));
    cycles(30);
    foreach (model.outstanding[key])
      keys.push_back(key);
    if (keys.size() != 5)
      fail($sformatf("bench error: %0d reads in stalled lane %0d", keys.size(), lane));
    ce_issue(OP_POST, slot, page, device, model.pages[page].table_frame, ~device, fresh_frame(~device), LINES - 1, number);
    ce_issue(OP_LINE_REQUEST, slot, 0, 0, 0, 0, 0, LINES - 1, request);
    ce_wait(number, STATUS_ACK, $sformatf("post of slot %0d with lane %0d full", slot, lane));

    // Reads leave one at a time
    for (int left = 5; left > 0; left--) begin
      cycles(25);
      if (model.answer.exists(request))
        fail($sformatf("line 511 of slot %0d granted while %0d of the reads waiting in lane %0d at the post still wait", slot,
                       left, lane));
      ready_budget[lane] = 1;
      ready_mode[lane] = 3;
    end
    ce_wait(request, STATUS_GRANT, $sformatf("line request 511 of slot %0d", slot));
    ready_mode[lane] = 0;
    move = model.slot_move(slot);
    foreach (keys[index])
      if (accept_edge_of[keys[index]] >= move.grant_edge[LINES - 1])
        fail($sformatf("read waiting in lane %0d at the post accepted at %0d, grant of slot %0d seen at %0d", lane,
                       accept_edge_of[keys[index]], slot, move.grant_edge[LINES - 1]));
    ce_issue(OP_LINE_DONE, slot, 0, 0, 0, 0, 0, LINES - 1, number);
    ce_wait(number, STATUS_ACK, $sformatf("line done 511 of slot %0d", slot));
    commit(slot);
  endtask

  // Queues and resets
  task automatic test_queue_reset_burst();
    auto_resume = 1'b0;
    set_thresholds(8'h80, 8'h80);
    set_count_enable(1'b1);
    make_pool(6, 50);
    warm_pool();
    for (int round = 0; round < 4; round++)
      queue_core_reset_case(1'(round % 2), 2 * round);
    queue_register_reset_case(1'b0);
    queue_register_reset_case(1'b1);
  endtask

  function automatic bit queue_fills_waiting(bit [31:0] pages[$]);
    foreach (pages[index])
      if (!model.fill_waiting(pages[index]))
        return 1'b0;
    return 1'b1;
  endfunction

  // A core reset lands while fill installs and an in-place update wait in one bank, with traffic in the
  // other. After it the cache is empty, so every one of those pages misses once more, and the page whose
  // commit was cut short goes to its new frame. A fill response and a copy-engine command offered through
  // the reset are taken at the first edge that the specification allows.
  task automatic queue_core_reset_case(bit bank, int offset);
    localparam int INIT_CYCLES = 257;
    bit [31:0] moved;
    bit [31:0] late;
    bit [31:0] burst[$];
    bit [23:0] new_frame;
    int sets[2];
    int slots[$];
    int slot;
    int key;
    int fills;
    int waited;
    longint number;
    longint fill_edge;
    longint command_edge;

    // Two fresh sets, the moved page cached in the first
    for (int index = 0; index < 2; index++)
      do
        sets[index] = random_below(256);
      while (set_use.exists({bank, 8'(sets[index])}) || (index == 1 && sets[1] == sets[0]));
    moved = new_page(bank, DEVICE_HBM, sets[0]);
    send(1'b0, moved, 2);
    quiesce();

    // Move with only its commit left
    do
      slot = random_below(MIGRATIONS);
    while (model.slot_busy_bit(slot));
    new_frame = fresh_frame(DEVICE_LINK);
    ce_issue(OP_POST, slot, moved, DEVICE_HBM, model.pages[moved].table_frame, DEVICE_LINK, new_frame, LINES - 1, number);
    ce_wait(number, STATUS_ACK, "post from the last line");
    slots.push_back(slot);
    copy_lines(slots, LINES - 1, LINES - 1);

    // Fills held, then answered back to back
    for (int index = 0; index < 6; index++)
      burst.push_back(new_page(bank, 1'(random_below(2)), sets[index / 3]));
    late = new_page(bank, DEVICE_HBM);
    fill_hold = burst;
    fill_hold.push_back(late);
    foreach (burst[index])
      send(1'b0, burst[index], random_below(512));
    send(1'b0, late, 7);
    single_bank = !bank;
    generate_percent[0] = 60;
    generate_percent[1] = 60;
    generate_on[0] = 1'b1;
    generate_on[1] = 1'b1;
    waited = 0;
    while (!queue_fills_waiting(burst) || !model.fill_waiting(late)) begin
      cycles(1);
      waited++;
      if (waited > 300)
        fail("bench error: fills of the burst not requested");
    end
    fill_hold.delete();
    fill_hold.push_back(late);
    ce_issue(OP_COMMIT, slot, 0, 0, 0, 0, 0, 0, number);
    cycles(offset);
    core_reset(12 + random_below(6));

    // First accesses after the reset
    stale_send = 1;
    fork
      begin
        waited = 0;
        while (model.fill_dropped == 0) begin
          cycles(1);
          waited++;
          if (waited > 100)
            fail("no fill response taken after the core reset");
        end
        fill_edge = edge_count;
      end
      begin
        ce_issue(OP_LINE_REQUEST, slot, 0, 0, 0, 0, 0, LINES - 1, number);
        command_edge = edge_count;
      end
    join
    if (fill_edge != core_reset_r1 + 4)
      fail($sformatf("first fill response after the core reset taken at %0d, expected R5 = %0d", fill_edge, core_reset_r1 + 4));
    if (command_edge != core_reset_r1 + 4 + INIT_CYCLES + 1)
      fail($sformatf("first copy-engine command after the core reset taken at %0d, expected R5 + INIT_CYCLES + 1 = %0d",
                     command_edge, core_reset_r1 + 4 + INIT_CYCLES + 1));
    ce_wait(number, STATUS_ERROR, "line request from before the core reset");
    stale_send = 0;
    stale_jobs.delete();
    fill_hold.delete();
    software_resume();
    cycles(100);
    generate_on[0] = 1'b0;
    generate_on[1] = 1'b0;
    drain_requests();

    // Each page fetched again
    burst.push_back(late);
    burst.push_back(moved);
    foreach (burst[index]) begin
      fills = fills_for(burst[index]);
      send_one(1'b0, burst[index], random_below(512), key);
      drain_requests();
      if (fills_for(burst[index]) != fills + 1)
        fail($sformatf("page %h of bank %0d was sent without a fill after the core reset", burst[index], bank));
    end
    expect_frame(key, DEVICE_LINK, new_frame, "read of the page whose commit the core reset cut short");
    reg_expect(REG_CE_ERRORS, 32'd1, "CE_ERRORS after the core reset");
    reg_expect(REG_FILL_DROPPED, 32'(model.fill_dropped), "FILL_DROPPED after the core reset");
    reg_expect(REG_SLOT_BUSY, 32'd0, "SLOT_BUSY after the core reset");
    single_bank = -1;
  endtask

  // A read or write offered during a register reset is taken at B5, the first edge after it. A read is
  // answered from B6 with the reset value.
  task automatic queue_register_reset_case(bit write);
    bit [31:0] data;
    longint first_high;
    longint address_edge;
    set_irq_enable(4'b0101);
    generate_percent[0] = 50;
    generate_percent[1] = 50;
    generate_on[0] = 1'b1;
    generate_on[1] = 1'b1;
    first_high = -1;
    address_edge = -1;
    fork
      begin
        register_reset(5 + random_below(6));
        @(posedge axil_aclk);
        @(negedge clk);
        first_high = edge_count;
      end
      begin
        wait (axil_aresetn == 1'b0);
        repeat (5) @(posedge axil_aclk);
        @(negedge clk);
        if (write)
          axil_write(REG_IRQ_ENABLE, 32'h0000_000A, 4'hF, 0, 0);
        else
          axil_read(REG_IRQ_ENABLE, 0, data);
      end
      begin
        wait (axil_aresetn == 1'b0);
        while (!(axil_active && axil_address_done))
          cycles(1);
        address_edge = edge_count;
      end
    join
    if (address_edge != first_high + 8)
      fail($sformatf("%s address offered in the register reset taken at %0d, expected B5 = %0d", write ? "AW" : "AR",
                     address_edge, first_high + 8));
    if (write) begin
      if (axil_data_edge != first_high + 8)
        fail($sformatf("W offered in the register reset taken at %0d, expected B5 = %0d", axil_data_edge, first_high + 8));
      reg_irq_enable = 4'hA;
      reg_expect(REG_IRQ_ENABLE, 32'h0000_000A, "IRQ_ENABLE written in the first cycle after the register reset");
    end
    else begin
      if (axil_read_edge < first_high + 10)
        fail($sformatf("read response taken at %0d, before B6 = %0d", axil_read_edge, first_high + 10));
      if (data != 32'd0)
        fail($sformatf("IRQ_ENABLE reads %h in the first access after the register reset", data));
    end
    cycles(100);
    generate_on[0] = 1'b0;
    generate_on[1] = 1'b0;
    quiesce();
    set_epoch_length(32'd0);
    model.read_threshold = 8'h80;
    model.write_threshold = 8'h80;
    model.count_enable = 1'b1;
    set_irq_enable(4'h0);
    clear_irq(4'hF);
    check_registers();
  endtask

  // Bank 1 counts around an in-place update
  // Reads and writes to one page of bank 1 stream through its commit, so that some reach Steer while the
  // update's way write sits in the Issue register. The update keeps the entry, so each of them is counted.
  task automatic test_bank_commit_count();
    bit [31:0] page;
    int slots[$];
    longint number;
    make_pool(4, 0);
    warm_pool();
    set_thresholds(8'd0, 8'd0);
    page = new_page(1'b1, DEVICE_HBM);
    send(1'b0, page, 1);
    quiesce();

    ce_issue(OP_POST, 0, page, model.pages[page].table_device, model.pages[page].table_frame,
             DEVICE_LINK, fresh_frame(DEVICE_LINK), LINES - 1, number);
    ce_wait(number, STATUS_ACK, $sformatf("post of page %h at its last line", page));
    slots.push_back(0);
    copy_lines(slots, LINES - 1, LINES - 1);
    epoch_now();

    ce_issue(OP_COMMIT, 0, 0, 0, 0, 0, 0, 0, number);
    for (int index = 0; index < 40; index++) begin
      send(1'b0, page, random_below(512));
      send(1'b1, page, random_below(512));
    end
    ce_wait(number, STATUS_COMMIT_DONE, "commit with reads and writes streaming past");
    quiesce();
    expect_counter(page, 1'b0, "reads around the in-place update in bank 1");
    expect_counter(page, 1'b1, "writes around the in-place update in bank 1");
  endtask

  // Tracker credits and phases

  // Commands with ce_rsp_ready low. Twelve errors are offered, the block takes what it can answer, and
  // every taken command must still get its own error in order once the responses drain.
  task automatic test_slot_response_backlog();
    longint numbers[$];
    int refused;
    quiesce();
    ce_rsp_ready_percent = 0;
    cycles(4);
    refused = -1;
    for (int index = 0; index < 12 && refused < 0; index++) begin
      int waited;
      ce_op = 2'(1 + index % 3);
      ce_slot = 5'(MIGRATIONS + index);
      ce_page = random_word();
      ce_line = 9'(37 * index + 5);
      ce_busy = 1'b1;
      waited = 0;
      while (ce_busy && waited < 40) begin
        cycles(1);
        waited++;
      end
      if (ce_busy)
        refused = index;
      else begin
        numbers.push_back(ce_last_number);
        issued_between_resets[ce_last_number] = core_resets;
      end
    end

    // Release and drain
    ce_rsp_ready_percent = 100;
    if (refused >= 0) begin
      int waited;
      waited = 0;
      while (ce_busy) begin
        cycles(1);
        waited++;
        if (waited > 200)
          fail("ce_cmd_ready stayed low after ce_rsp_ready rose");
      end
      numbers.push_back(ce_last_number);
      issued_between_resets[ce_last_number] = core_resets;
    end
    foreach (numbers[index])
      ce_wait(numbers[index], STATUS_ERROR, $sformatf("command %0d of %0d offered with ce_rsp_ready low", index + 1,
                                                     numbers.size()), 200);
    reg_expect(REG_SLOT_BUSY, 32'd0, "SLOT_BUSY after the backlog");
  endtask

  // A read waits at the old frame in a stalled lane before each of three line requests, so the older phase
  // is 0, then 1, then 0 again when the grant is decided.
  task automatic test_slot_older_phases();
    bit [31:0] page[MIGRATIONS];
    bit [31:0] neighbour[2];
    for (int bank = 0; bank < 2; bank++) begin
      neighbour[bank] = new_page(1'(bank), DEVICE_HBM);
      send(1'b0, neighbour[bank], 1);
    end
    for (int slot = 0; slot < MIGRATIONS; slot++) begin
      page[slot] = new_page(1'(slot % 2), 1'(random_below(2)));
      send(1'b0, page[slot], 1);
    end
    quiesce();
    for (int slot = 0; slot < MIGRATIONS; slot++) begin
      bit device;
      longint number;
      device = model.pages[page[slot]].table_device;
      ce_issue(OP_POST, slot, page[slot], device, model.pages[page[slot]].table_frame, ~device, fresh_frame(~device), LINES - 3,
               number);
      ce_wait(number, STATUS_ACK, $sformatf("post of slot %0d at line 509", slot));
      for (int line = LINES - 3; line < LINES; line++)
        tracker_line(slot, page[slot], line, neighbour[page_bank(page[slot])], 1'b1);
      commit(slot);
      tracker_hit(1'b0, page[slot], random_below(LINES), $sformatf("read after commit done, slot %0d", slot));
    end
  endtask

  // Reads of another page wait in a stalled lane from after the post's ack until after the grant. They are
  // not in the post snapshot and not counted by the slot, so the grant still comes GRANT_DELAY after the line
  // request.
  task automatic test_slot_lane_traffic();
    bit [31:0] filler[4];
    for (int lane = 0; lane < 4; lane++) begin
      filler[lane] = new_page(lane[0], lane[1]);
      send(1'b0, filler[lane], 1);
    end
    quiesce();
    for (int slot = 0; slot < MIGRATIONS; slot++) begin
      bit [31:0] page;
      bit device;
      int lane;
      longint number;
      longint request;
      longint request_edge;
      migration move;
      lane = (slot + slot / 4) % 4;
      device = 1'(random_below(2));
      page = new_page(1'(random_below(2)), device);
      ce_issue(OP_POST, slot, page, device, model.pages[page].table_frame, ~device, fresh_frame(~device), LINES - 1, number);
      ce_wait(number, STATUS_ACK, $sformatf("post of slot %0d at line 511", slot));
      ready_mode[lane] = 2;
      for (int index = 0; index < 3; index++)
        send(1'b0, filler[lane], random_below(LINES));
      cycles(20);
      if (model.outstanding_count() != 3)
        fail($sformatf("bench error: %0d reads in stalled lane %0d", model.outstanding_count(), lane));
      ce_issue(OP_LINE_REQUEST, slot, 0, 0, 0, 0, 0, LINES - 1, request);
      request_edge = edge_count;
      cycles(GRANT_DELAY + 10);
      if (!model.answer.exists(request))
        fail($sformatf("line 511 of slot %0d not granted %0d cycles after its line request, with reads of another page in lane %0d",
                       slot, GRANT_DELAY + 10, lane));
      move = model.slot_move(slot);
      if (move.grant_edge[LINES - 1] - SEEN_AFTER - request_edge != GRANT_DELAY)
        fail($sformatf("grant of line 511 of slot %0d presented %0d cycles after the line request, expected %0d", slot,
                       move.grant_edge[LINES - 1] - SEEN_AFTER - request_edge, GRANT_DELAY));
      ready_mode[lane] = 0;
      ce_issue(OP_LINE_DONE, slot, 0, 0, 0, 0, 0, LINES - 1, number);
      ce_wait(number, STATUS_ACK, $sformatf("line done 511 of slot %0d", slot));
      commit(slot);
      drain_requests(200);
    end
  endtask

  bit test_taken = 1'b0;

  task automatic take_turn(string name);
    wait (test_now == name);
    test_taken = 1'b1;
  endtask

  initial forever begin
    take_turn("workload");
    test_workload();
    test_now = "";
  end

  initial forever begin
    take_turn("miss_fill");
    test_miss_fill();
    test_now = "";
  end

  initial forever begin
    take_turn("migration");
    test_migration();
    test_now = "";
  end

  initial forever begin
    take_turn("ce_errors");
    test_ce_errors();
    test_now = "";
  end

  initial forever begin
    take_turn("egress_stall");
    test_egress_stall();
    test_now = "";
  end

  initial forever begin
    take_turn("epoch_hot");
    test_epoch_hot();
    test_now = "";
  end

  initial forever begin
    take_turn("axil");
    test_axil();
    test_now = "";
  end

  initial forever begin
    take_turn("reset_core");
    test_reset_core();
    test_now = "";
  end

  initial forever begin
    take_turn("reset_axil");
    test_reset_axil();
    test_now = "";
  end

  initial forever begin
    take_turn("random");
    test_random();
    test_now = "";
  end

  initial forever begin
    take_turn("commit_count");
    test_commit_count();
    test_now = "";
  end

  initial forever begin
    take_turn("review_stalled_lane");
    test_review_stalled_lane();
    test_now = "";
  end

  initial forever begin
    take_turn("review_post_race");
    test_review_post_race();
    test_now = "";
  end

  initial forever begin
    take_turn("review_commit_order");
    test_review_commit_order();
    test_now = "";
  end

  initial forever begin
    take_turn("review_install_counts");
    test_review_install_counts();
    test_now = "";
  end

  initial forever begin
    take_turn("review_reset_move");
    test_review_reset_move();
    test_now = "";
  end

  initial forever begin
    take_turn("review_reset_fill");
    test_review_reset_fill();
    test_now = "";
  end

  initial forever begin
    take_turn("fill_reset_ids");
    test_fill_reset_ids();
    test_now = "";
  end

  initial forever begin
    take_turn("tracker_slots");
    test_tracker_slots();
    test_now = "";
  end

  initial forever begin
    take_turn("counter_way_address");
    test_counter_way_address();
    test_now = "";
  end

  initial forever begin
    take_turn("counter_sweep");
    test_counter_sweep();
    test_now = "";
  end

  initial forever begin
    take_turn("hot_pairs");
    test_hot_pairs();
    test_now = "";
  end

  initial forever begin
    take_turn("tracker_full_lanes");
    test_tracker_full_lanes();
    test_now = "";
  end

  initial forever begin
    take_turn("queue_reset_burst");
    test_queue_reset_burst();
    test_now = "";
  end

  initial forever begin
    take_turn("bank_commit_count");
    test_bank_commit_count();
    test_now = "";
  end

  initial forever begin
    take_turn("slot_response_backlog");
    test_slot_response_backlog();
    test_now = "";
  end

  initial forever begin
    take_turn("slot_older_phases");
    test_slot_older_phases();
    test_now = "";
  end

  initial forever begin
    take_turn("slot_lane_traffic");
    test_slot_lane_traffic();
    test_now = "";
  end

  task automatic run_test(string name);
    reseed(name);
    test_start_edge = edge_count;
    $display("%0d start of %s", edge_count, name);
    if (name != "axil")
      set_epoch_length(32'd0);
    test_taken = 1'b0;
    test_now = name;
    cycles(1);
    if (!test_taken)
      fail($sformatf("unknown test %s", name));
    wait (test_now == "");
    final_checks();
    restore_defaults();
  endtask

  // Bench settings back to their starting values between the tests of a run
  task automatic restore_defaults();
    set_ready(0);
    generate_on[0] = 1'b0;
    generate_on[1] = 1'b0;
    generate_percent[0] = 100;
    generate_percent[1] = 100;
    pool[0].delete();
    pool[1].delete();
    focus_slot = -1;
    focus_percent = 0;
    alternate_banks = 1'b0;
    single_bank = -1;
    fill_hold.delete();
    fill_delay_low = 2;
    fill_delay_high = 6;
    fill_reorder = 1'b0;
    fill_bad_percent = 0;
    fill_duplicate_percent = 0;
    fill_req_ready_percent = 100;
    ce_rsp_ready_percent = 100;
    stale_send = 0;
    stale_match = 1'b0;
    stale_fresh = 1'b0;
    stale_jobs.delete();
    auto_resume = 1'b1;
    trace_page = 32'hFFFF_FFFF;
    window_start = -1;
    window_end = -1;
    window_accepts = 0;
    window_latency_max = 0;
  endtask

  // Workload
  task automatic test_workload();
    real per_cycle;
    make_pool(16, 0);
    set_thresholds(8'd60, 8'd0);
    warm_pool();
    alternate_banks = 1'b1;
    generate_on[0] = 1'b1;
    generate_on[1] = 1'b1;
    cycles(100);
    window_start = edge_count;
    cycles(2400);
    window_end = edge_count;
    generate_on[0] = 1'b0;
    generate_on[1] = 1'b0;
    quiesce();
    per_cycle = real'(window_accepts) / real'(window_end - window_start);
    $display("FIGURE requests_per_cycle %0.4f", per_cycle);
    $display("FIGURE hit_latency_cycles %0d", window_latency_max);
    if (window_accepts != 2 * (window_end - window_start))
      fail($sformatf("%0d requests accepted in %0d cycles, expected two a cycle", window_accepts, window_end - window_start));
    if (window_latency_max > 8)
      fail($sformatf("hit latency %0d cycles, limit 8", window_latency_max));

    // One bank at a time
    alternate_banks = 1'b0;
    single_bank = 1;
    window_start = -1;
    window_end = -1;
    window_accepts = 0;
    generate_on[0] = 1'b1;
    generate_on[1] = 1'b1;
    cycles(100);
    window_start = edge_count;
    cycles(600);
    window_end = edge_count;
    quiesce();
    single_bank = -1;
    if (window_accepts != window_end - window_start)
      fail($sformatf("%0d requests to one bank accepted in %0d cycles, expected one a cycle", window_accepts, window_end - window_start));

    // Uncontended hits on every lane take seven cycles
    for (int lane = 0; lane < 4; lane++) begin
      bit [31:0] page;
      page = new_page(lane[0], lane[1]);
      send(1'b0, page, 1);
      quiesce();
      for (int index = 0; index < 4; index++) begin
        send(1'(index % 2), page, random_below(512));
        drain_requests();
        if (last_latency > 7)
          fail($sformatf("uncontended hit on lane %0d took %0d cycles", lane, last_latency));
        cycles(5);
      end
    end
    for (int bank = 0; bank < 2; bank++)
      foreach (pool[bank][index]) begin
        expect_counter(pool[bank][index], 1'b0, "workload");
        expect_counter(pool[bank][index], 1'b1, "workload");
      end
  endtask

  // Misses and fills
  task automatic test_miss_fill();
    bit [31:0] burst[$];
    bit [31:0] crowd[$];
    make_pool(20, 40);
    set_thresholds(8'd0, 8'd0);
    set_irq_enable(4'b1000);
    fill_delay_low = 5;
    fill_delay_high = 120;
    fill_reorder = 1'b1;
    fill_bad_percent = 4;
    fill_duplicate_percent = 10;
    fill_req_ready_percent = 70;
    set_ready(1, 80);
    traffic(2500, 60);
    quiesce();
    check_statistics();

    // Full replay buffer
    fill_bad_percent = 0;
    fill_duplicate_percent = 0;
    fill_delay_low = 150;
    fill_delay_high = 250;
    for (int index = 0; index < 12; index++)
      burst.push_back(new_page(1'b0, chance(50) ? DEVICE_LINK : DEVICE_HBM));
    foreach (burst[index]) begin
      send(1'b0, burst[index], random_below(512));
      send(1'b1, burst[index], random_below(512));
    end
    quiesce();
    check_statistics();

    // Crowded set
    fill_delay_low = 3;
    fill_delay_high = 40;
    fill_bad_percent = 3;
    for (int index = 0; index < 7; index++)
      crowd.push_back(new_page(1'b1, chance(50) ? DEVICE_LINK : DEVICE_HBM, 77, 1'b1));
    for (int index = 0; index < 6; index++)
      crowd.push_back(new_page(1'b0, chance(50) ? DEVICE_LINK : DEVICE_HBM, 90, 1'b1));
    for (int index = 0; index < 600; index++)
      send(1'(random_below(2)), crowd[random_below(13)], random_below(512));
    quiesce();
    check_statistics();
    clear_irq(4'b1000);
    fill_req_ready_percent = 100;
    set_ready(0);

    // Evictions under a stream of reads
    fill_bad_percent = 0;
    fill_delay_low = 2;
    fill_delay_high = 2;
    fill_reorder = 1'b0;
    for (int trial = 0; trial < 8; trial++)
      eviction(trial);
    check_statistics();
  endtask

  // A write to a fifth page of a full set in bank 0 evicts one of the other four while reads of them
  // stream past. Each of the four has a distinct number of writes, so the new entry is the one way
  // whose write counter reads 1, and since the fifth page is never read its read counter must be 0.
  task automatic eviction(int trial);
    bit [31:0] resident[4];
    bit [31:0] intruder;
    int way_of_resident[4];
    int set;
    int count;
    int found;
    do
      set = random_below(256);
    while (set_use.exists({1'b0, 8'(set)}));
    for (int index = 0; index < 4; index++) begin
      resident[index] = new_page(1'b0, 1'(random_below(2)), set);
      for (int write = 0; write < index + 2; write++)
        send(1'b1, resident[index], random_below(512));
    end
    quiesce();
    for (int index = 0; index < 4; index++) begin
      way_of_resident[index] = model.way_of(resident[index]);
      expect_counter(resident[index], 1'b1, "before the eviction");
    end
    intruder = new_page(1'b0, 1'(random_below(2)), set, 1'b1);
    fill_hold.push_back(intruder);
    send(1'b1, intruder, random_below(512));
    cycles(30);
    for (int index = 0; index < 12; index++)
      send(1'b0, resident[(trial + index) % 4], random_below(512));
    cycles(3 + trial / 4);
    fill_hold.delete();
    quiesce();
    found = -1;
    for (int way = 0; way < 4; way++) begin
      query_entry(1'b0, 8'(set), way, 1'b1, count);
      if (count == 1)
        found = way;
      else if (count != 0)
        foreach (resident[index])
          if (way_of_resident[index] == way && count != index + 2)
            fail($sformatf("write counter of way %0d, which still holds page %h, reads %0d, expected %0d", way,
                           resident[index], count, index + 2));
    end
    if (found < 0)
      return;
    query_entry(1'b0, 8'(set), found, 1'b0, count);
    if (count != 0)
      fail($sformatf("read counter of page %h in way %0d reads %0d, but the page was never read", intruder, found, count));
  endtask

  // Migrations under traffic
  task automatic test_migration();
    bit [31:0] moving;
    bit [31:0] late;
    bit [31:0] counted;
    bit [31:0] bystander;
    bit [31:0] parked;
    bit [31:0] movers[$];
    int slots[$];
    int snapshot[$];
    longint post;
    longint request;
    longint number;
    longint numbers[$];
    bit [31:0] waiting[4];
    migration move;

    make_pool(8, 50);
    set_thresholds(8'd100, 8'd0);
    warm_pool();
    moving = new_page(1'b0, DEVICE_HBM);
    counted = new_page(1'b1, DEVICE_HBM);
    late = new_page(1'b1, DEVICE_HBM);
    bystander = new_page(1'b0, DEVICE_HBM);
    send(1'b0, moving, 3);
    send(1'b0, counted, 9);
    send(1'b0, bystander, 9);
    quiesce();

    // Write waiting at the post
    ready_mode[0] = 2;
    send(1'b1, moving, 0);
    send(1'b0, bystander, 1);
    send(1'b0, bystander, 2);
    cycles(30);
    foreach (model.outstanding[key])
      snapshot.push_back(key);
    if (snapshot.size() != 3)
      fail($sformatf("bench error: %0d requests in the stalled lane", snapshot.size()));
    ce_issue(OP_POST, 0, moving, DEVICE_HBM, model.pages[moving].table_frame, DEVICE_LINK, fresh_frame(DEVICE_LINK), 0, post);
    ce_issue(OP_LINE_REQUEST, 0, 0, 0, 0, 0, 0, 0, request);
    cycles(150);
    if (model.answer.exists(request))
      fail("line 0 granted while requests from before the post wait at egress");
    ready_mode[0] = 0;
    ce_wait(post, STATUS_ACK, "post");
    ce_wait(request, STATUS_GRANT, "line request 0");
    move = model.slot_move(0);
    foreach (snapshot[index])
      if (accept_edge_of[snapshot[index]] >= move.grant_edge[0])
        fail($sformatf("request %0d from before the post accepted at %0d, grant at %0d", snapshot[index],
                       accept_edge_of[snapshot[index]], move.grant_edge[0]));

    // Copy under traffic
    pool[0].push_back(moving);
    focus_slot = 0;
    focus_percent = 25;
    generate_percent[0] = 50;
    generate_percent[1] = 50;
    generate_on[0] = 1'b1;
    generate_on[1] = 1'b1;
    ce_issue(OP_LINE_DONE, 0, 0, 0, 0, 0, 0, 0, number);
    ce_wait(number, STATUS_ACK, "line done 0");
    race_writes(0, moving, 1, 13);
    slots.push_back(0);
    copy_lines(slots, 14, LINES - 1, 0, 2);
    commit_with_reads(0, moving, 10);
    cycles(200);
    quiesce();
    check_statistics();

    // Fill across the commit
    fill_hold.push_back(late);
    send(1'b0, late, 5);
    cycles(60);
    if (!model.fill_waiting(late))
      fail("no fill request for a read that missed");
    ce_post(1, late, DEVICE_LINK, fresh_frame(DEVICE_LINK));
    slots.delete();
    slots.push_back(1);
    copy_lines(slots, 0, LINES - 1);
    ce_issue(OP_COMMIT, 1, 0, 0, 0, 0, 0, 0, number);
    cycles(120);
    if (model.answer.exists(number))
      fail("commit done while a fill for the page was outstanding");
    fill_hold.delete();
    ce_wait(number, STATUS_COMMIT_DONE, "commit of slot 1");
    for (int index = 0; index < 24; index++)
      send(1'(random_below(2)), late, random_below(512));
    quiesce();

    // Parked hits counted once
    fill_delay_low = 100;
    fill_delay_high = 100;
    parked = new_page(1'b0, DEVICE_LINK);
    send(1'b0, parked, 1);
    send(1'b0, parked, 2);
    send(1'b0, parked, 3);
    cycles(20);
    send(1'b0, parked, 4);
    send(1'b1, parked, 5);
    quiesce();
    fill_delay_low = 2;
    fill_delay_high = 6;
    expect_counter(parked, 1'b0, "parked hits");
    expect_counter(parked, 1'b1, "parked hits");

    // Counters after held writes
    epoch_now();
    ce_post(2, counted, DEVICE_LINK, fresh_frame(DEVICE_LINK));
    ce_issue(OP_LINE_REQUEST, 2, 0, 0, 0, 0, 0, 0, number);
    ce_wait(number, STATUS_GRANT, "line request 0 of slot 2");
    for (int index = 0; index < 3; index++)
      send(1'b1, counted, 0);
    send(1'b0, counted, 0);
    send(1'b0, counted, 0);
    send(1'b1, counted, 7);
    send(1'b0, counted, 300);
    cycles(80);
    if (model.outstanding_count() == 0)
      fail("writes to the open line were not held");
    ce_issue(OP_LINE_DONE, 2, 0, 0, 0, 0, 0, 0, number);
    ce_wait(number, STATUS_ACK, "line done 0 of slot 2");
    slots.delete();
    slots.push_back(2);
    copy_lines(slots, 1, 40);
    send(1'b1, counted, 41);
    send(1'b0, counted, 41);
    copy_lines(slots, 41, LINES - 1);
    commit(2);
    quiesce();
    expect_counter(counted, 1'b0, "after a copy with held writes");
    expect_counter(counted, 1'b1, "after a copy with held writes");
    if (model.expected_count(counted, 1'b1) != 5 || model.expected_count(counted, 1'b0) != 4)
      fail("bench error: counts of the counted page unknown");

    // Every slot at once, posted in four groups of three. Each group is posted while reads of other pages
    // wait in all four lanes, and its first grants must wait for the lane that is released last.
    for (int index = 0; index < MIGRATIONS; index++)
      movers.push_back(pool[index % 2][index / 2]);
    for (int lane = 0; lane < 4; lane++) begin
      waiting[lane] = new_page(lane[0], lane[1]);
      send(1'b0, waiting[lane], 1);
    end
    quiesce();
    for (int last = 0; last < 4; last++) begin
      numbers.delete();
      slots.delete();
      snapshot.delete();
      set_ready(2);
      for (int lane = 0; lane < 4; lane++) begin
        send(1'b0, waiting[lane], 2);
        send(1'b0, waiting[lane], 3);
      end
      cycles(30);
      foreach (model.outstanding[key])
        snapshot.push_back(key);
      if (snapshot.size() != 8)
        fail($sformatf("bench error: %0d reads waiting in the lanes", snapshot.size()));
      for (int index = (last + 1) % 4; index < MIGRATIONS; index += 4) begin
        ce_post(index, movers[index], ~model.pages[movers[index]].table_device,
                fresh_frame(~model.pages[movers[index]].table_device));
        ce_issue(OP_LINE_REQUEST, index, 0, 0, 0, 0, 0, 0, number);
        numbers.push_back(number);
        slots.push_back(index);
      end
      set_ready(0);
      ready_mode[last] = 2;
      cycles(40);
      foreach (numbers[index])
        if (model.answer.exists(numbers[index]))
          fail($sformatf("line 0 of slot %0d granted while reads from before its post wait in lane %0d", slots[index], last));
      ready_mode[last] = 0;
      foreach (numbers[index]) begin
        ce_wait(numbers[index], STATUS_GRANT, $sformatf("line request 0 of slot %0d", slots[index]));
        move = model.slot_move(slots[index]);
        foreach (snapshot[key])
          if (accept_edge_of[snapshot[key]] >= move.grant_edge[0])
            fail($sformatf("read accepted at %0d, after the first grant of slot %0d at %0d", accept_edge_of[snapshot[key]],
                           slots[index], move.grant_edge[0]));
      end
    end
    reg_expect(REG_SLOT_BUSY, model.slot_busy(), "SLOT_BUSY with every slot busy");
    ce_post(MIGRATIONS - 1, late, DEVICE_HBM, fresh_frame(DEVICE_HBM), STATUS_ERROR);
    slots.delete();
    foreach (movers[index]) begin
      slots.push_back(index);
      ce_issue(OP_LINE_DONE, index, 0, 0, 0, 0, 0, 0, number);
      ce_wait(number, STATUS_ACK, "line done 0");
    end

    // The grant of line 1 of slot 0 waits behind a stalled lane, so responses leave out of order
    ready_mode[{model.pages[movers[0]].table_device, page_bank(movers[0])}] = 2;
    send(1'b1, movers[0], 1);
    cycles(20);
    numbers.delete();
    foreach (slots[index]) begin
      ce_issue(OP_LINE_REQUEST, slots[index], 0, 0, 0, 0, 0, 1, number);
      numbers.push_back(number);
    end
    for (int index = 1; index < MIGRATIONS; index++)
      ce_wait(numbers[index], STATUS_GRANT, $sformatf("line request 1 of slot %0d", index));
    if (model.answer.exists(numbers[0]))
      fail("line 1 of slot 0 granted while a write to it waits at egress");
    ready_mode[{model.pages[movers[0]].table_device, page_bank(movers[0])}] = 0;
    ce_wait(numbers[0], STATUS_GRANT, "line request 1 of slot 0");
    foreach (slots[index]) begin
      ce_issue(OP_LINE_DONE, slots[index], 0, 0, 0, 0, 0, 1, number);
      ce_wait(number, STATUS_ACK, "line done 1");
    end
    focus_slot = 5;
    generate_on[0] = 1'b1;
    generate_on[1] = 1'b1;
    set_ready(1, 85);
    copy_lines(slots, 2, LINES - 2);
    focus_slot = -1;
    generate_on[0] = 1'b0;
    generate_on[1] = 1'b0;
    set_ready(0);
    drain_requests();

    // Commit of each slot while a read of its last line waits at the old frame. A second commit to the
    // committing slot is an error.
    foreach (slots[index]) begin
      int lane;
      lane = {model.pages[movers[index]].table_device, page_bank(movers[index])};
      ce_issue(OP_LINE_REQUEST, slots[index], 0, 0, 0, 0, 0, LINES - 1, number);
      ce_wait(number, STATUS_GRANT, $sformatf("line request 511 of slot %0d", slots[index]));
      ready_mode[lane] = 2;
      send(1'b0, movers[index], LINES - 1);
      cycles(20);
      ce_issue(OP_LINE_DONE, slots[index], 0, 0, 0, 0, 0, LINES - 1, number);
      ce_wait(number, STATUS_ACK, $sformatf("line done 511 of slot %0d", slots[index]));
      ce_issue(OP_COMMIT, slots[index], 0, 0, 0, 0, 0, 0, number);
      ce_expect(OP_COMMIT, slots[index], 0, STATUS_ERROR, $sformatf("second commit of slot %0d", slots[index]));
      send(1'b0, movers[index], random_below(512));
      send(1'b1, movers[index], random_below(512));
      cycles(20);
      if (model.answer.exists(number))
        fail($sformatf("commit done of slot %0d while a read waits at its old frame", slots[index]));
      ready_mode[lane] = 0;
      ce_wait(number, STATUS_COMMIT_DONE, $sformatf("commit of slot %0d", slots[index]));
    end
    quiesce();
    for (int index = 0; index < 2; index++) begin
      expect_counter(movers[index], 1'b0, "after the moves");
      expect_counter(movers[index], 1'b1, "after the moves");
    end

    // Moving back, each page on the next slot, so that every slot now serves the other bank. Requests to
    // the old frames before the first two line requests are counted in both phases, and the grants wait
    // only for them.
    slots.delete();
    foreach (movers[index]) begin
      slots.push_back((index + 1) % MIGRATIONS);
      ce_post(slots[index], movers[index], ~model.pages[movers[index]].table_device,
              fresh_frame(~model.pages[movers[index]].table_device));
    end
    for (int line = 0; line < 2; line++) begin
      foreach (movers[index]) begin
        send(1'b0, movers[index], LINES - 1 - line);
        send(1'b1, movers[index], LINES - 1 - line);
      end
      drain_requests();
      copy_lines(slots, line, line);
    end
    focus_slot = 6;
    generate_on[0] = 1'b1;
    generate_on[1] = 1'b1;
    copy_lines(slots, 2, LINES - 1, 0, 1);
    generate_on[0] = 1'b0;
    generate_on[1] = 1'b0;
    focus_slot = -1;
    commit_with_reads(slots[0], movers[0], random_below(4));
    for (int index = 1; index < MIGRATIONS; index++)
      commit(slots[index]);
    set_ready(0);
    quiesce();

    // Sweeps around the post
    for (int offset = -3; offset <= 2; offset++)
      post_window(offset + 3, offset);
    for (int offset = -4; offset <= 1; offset++)
      order_window(offset + 10, offset);
    check_statistics();
  endtask

  // Copy-engine errors
  task automatic test_ce_errors();
    bit [31:0] moving;
    bit [31:0] other;
    longint number;
    longint request;
    int slots[$];
    int lane;
    make_pool(10, 50);
    set_thresholds(8'd50, 8'd0);
    warm_pool();
    set_irq_enable(4'b0100);
    moving = pool[1][0];
    other = pool[0][0];
    generate_percent[0] = 40;
    generate_percent[1] = 40;
    generate_on[0] = 1'b1;
    generate_on[1] = 1'b1;

    // Free and missing slots
    ce_expect(OP_POST, MIGRATIONS, 0, STATUS_ERROR, "post to slot MIGRATIONS");
    ce_expect(OP_POST, 31, 0, STATUS_ERROR, "post to slot 31");
    ce_expect(OP_LINE_REQUEST, MIGRATIONS, 0, STATUS_ERROR, "line request to slot MIGRATIONS");
    ce_expect(OP_LINE_REQUEST, 5, 0, STATUS_ERROR, "line request to a free slot");
    ce_expect(OP_LINE_DONE, 5, 0, STATUS_ERROR, "line done to a free slot");
    ce_expect(OP_COMMIT, 5, 0, STATUS_ERROR, "commit to a free slot");
    ce_expect(OP_COMMIT, MIGRATIONS + 1, 0, STATUS_ERROR, "commit to slot MIGRATIONS + 1");
    reg_expect(REG_SLOT_BUSY, 32'd0, "SLOT_BUSY after errors on free slots");

    // Post errors
    ce_post(0, moving, ~model.pages[moving].table_device, fresh_frame(~model.pages[moving].table_device));
    ce_post(0, other, DEVICE_LINK, fresh_frame(DEVICE_LINK), STATUS_ERROR);
    ce_post(1, moving, DEVICE_LINK, fresh_frame(DEVICE_LINK), STATUS_ERROR);
    reg_expect(REG_SLOT_BUSY, 32'd1, "SLOT_BUSY after post errors");

    // Errors before the first line
    ce_expect(OP_LINE_REQUEST, 0, 3, STATUS_ERROR, "line request for line 3 at progress 0");
    ce_expect(OP_LINE_DONE, 0, 0, STATUS_ERROR, "line done with no line granted");
    ce_expect(OP_COMMIT, 0, 0, STATUS_ERROR, "commit at progress 0");
    ce_expect(OP_LINE_REQUEST, 0, 0, STATUS_GRANT, "line request 0");
    ce_expect(OP_LINE_REQUEST, 0, 0, STATUS_ERROR, "second line request for the open line");
    ce_expect(OP_LINE_REQUEST, 0, 1, STATUS_ERROR, "line request while a line is open");
    ce_expect(OP_LINE_DONE, 0, 1, STATUS_ERROR, "line done for a line not granted");
    ce_expect(OP_COMMIT, 0, 0, STATUS_ERROR, "commit while a line is open");
    ce_expect(OP_LINE_DONE, 0, 0, STATUS_ACK, "line done 0");
    ce_expect(OP_LINE_DONE, 0, 0, STATUS_ERROR, "second line done 0");
    ce_expect(OP_LINE_REQUEST, 0, 0, STATUS_ERROR, "line request for a line already done");

    // Errors while a grant waits
    ready_mode[{model.pages[moving].table_device, page_bank(moving)}] = 2;
    send(1'b1, moving, 1);
    cycles(20);
    ce_issue(OP_LINE_REQUEST, 0, 0, 0, 0, 0, 0, 1, request);
    cycles(20);
    ce_expect(OP_LINE_DONE, 0, 1, STATUS_ERROR, "line done before the grant");
    ce_expect(OP_COMMIT, 0, 0, STATUS_ERROR, "commit before the grant");
    ce_expect(OP_LINE_REQUEST, 0, 1, STATUS_ERROR, "line request repeated before the grant");
    ce_post(2, moving, DEVICE_LINK, fresh_frame(DEVICE_LINK), STATUS_ERROR);
    if (model.answer.exists(request))
      fail("line 1 granted while a write to it waits at egress");
    ready_mode[{model.pages[moving].table_device, page_bank(moving)}] = 0;
    ce_wait(request, STATUS_GRANT, "line request 1");
    ce_expect(OP_LINE_DONE, 0, 1, STATUS_ACK, "line done 1");

    // Errors around the commit
    focus_slot = 0;
    focus_percent = 20;
    slots.push_back(0);
    copy_lines(slots, 2, LINES - 2);

    // A read of the last line waits at egress, so commit done waits and the slot stays committing
    focus_slot = -1;
    generate_on[0] = 1'b0;
    generate_on[1] = 1'b0;
    drain_requests();
    ce_issue(OP_LINE_REQUEST, 0, 0, 0, 0, 0, 0, LINES - 1, request);
    ce_wait(request, STATUS_GRANT, "line request 511");
    lane = {model.pages[moving].table_device, page_bank(moving)};
    ready_mode[lane] = 2;
    send(1'b0, moving, LINES - 1);
    cycles(20);
    ce_expect(OP_LINE_DONE, 0, LINES - 1, STATUS_ACK, "line done 511");
    ce_expect(OP_LINE_REQUEST, 0, 0, STATUS_ERROR, "line request at progress 512");
    ce_expect(OP_LINE_DONE, 0, 511, STATUS_ERROR, "line done after the last line");
    ce_issue(OP_COMMIT, 0, 0, 0, 0, 0, 0, 0, number);
    ce_expect(OP_COMMIT, 0, 0, STATUS_ERROR, "second commit");
    ce_expect(OP_LINE_REQUEST, 0, 0, STATUS_ERROR, "line request while committing");
    ce_expect(OP_LINE_DONE, 0, 0, STATUS_ERROR, "line done while committing");
    ce_post(0, other, DEVICE_LINK, fresh_frame(DEVICE_LINK), STATUS_ERROR);
    ce_post(3, moving, DEVICE_LINK, fresh_frame(DEVICE_LINK), STATUS_ERROR);
    reg_expect(REG_SLOT_BUSY, 32'd1, "SLOT_BUSY while committing");
    if (model.answer.exists(number))
      fail("commit done while a read waits at the old frame");
    ready_mode[lane] = 0;
    generate_on[0] = 1'b1;
    generate_on[1] = 1'b1;
    ce_wait(number, STATUS_COMMIT_DONE, "commit");
    ce_expect(OP_COMMIT, 0, 0, STATUS_ERROR, "commit to a slot just freed");
    ce_expect(OP_LINE_REQUEST, 0, 0, STATUS_ERROR, "line request to a slot just freed");
    reg_expect(REG_SLOT_BUSY, 32'd0, "SLOT_BUSY after commit done");

    // Slot and page reused
    ce_post(MIGRATIONS - 1, moving, ~model.pages[moving].table_device, fresh_frame(~model.pages[moving].table_device));
    ce_post(0, other, ~model.pages[other].table_device, fresh_frame(~model.pages[other].table_device));
    reg_expect(REG_SLOT_BUSY, (32'd1 << (MIGRATIONS - 1)) | 32'd1, "SLOT_BUSY with two slots");
    ce_expect(OP_COMMIT, MIGRATIONS - 1, 0, STATUS_ERROR, "commit at progress 0");
    slots.delete();
    slots.push_back(0);
    slots.push_back(MIGRATIONS - 1);
    focus_slot = MIGRATIONS - 1;
    copy_lines(slots, 0, LINES - 1);
    commit(0);
    commit(MIGRATIONS - 1);
    focus_slot = -1;
    quiesce();
    check_statistics();
    clear_irq(4'b0100);
  endtask

  // Egress stalls
  task automatic test_egress_stall();
    make_pool(12, 50);
    set_thresholds(8'd0, 8'd40);
    warm_pool();
    for (int bank = 0; bank < 2; bank++)
      for (int index = 0; index < 2; index++)
        pool[bank].push_back(new_page(1'(bank), chance(50) ? DEVICE_LINK : DEVICE_HBM));
    fill_delay_low = 5;
    fill_delay_high = 40;
    set_ready(2);
    traffic(600);
    set_ready(1, 50);
    traffic(800);
    for (int lane = 0; lane < 4; lane++) begin
      set_ready(0);
      ready_mode[lane] = 2;
      traffic(300);
    end
    set_ready(1, 10);
    traffic(800);
    for (int round = 0; round < 16; round++) begin
      set_ready(round % 2 == 0 ? 2 : 0);
      traffic(random_range(20, 80));
    end
    set_ready(1, 70);
    traffic(500);
    set_ready(0);
    quiesce();
  endtask

  // Epochs and hot pages
  task automatic test_epoch_hot();
    bit [31:0] hot;
    bit [31:0] neighbour;
    bit [31:0] writer;
    bit [31:0] many[$];
    bit [31:0] head;
    bit [31:0] after;
    int count;
    int old_side;
    int new_side;
    longint boundary;
    int set;

    make_pool(6, 50);
    warm_pool();
    set_epoch_length(32'd0);
    set_irq_enable(4'b0011);

    // Pages on one counter word
    set = 2 * random_range(10, 100);
    hot = new_page(1'b0, DEVICE_HBM, set);
    neighbour = new_page(1'b0, DEVICE_LINK, set + 1);
    writer = new_page(1'b0, DEVICE_HBM, set + 1);
    send(1'b0, hot, 1);
    send(1'b0, neighbour, 2);
    send(1'b1, writer, 3);
    quiesce();
    set_thresholds(8'd20, 8'd20);

    // Boundary inside a stream
    for (int offset = 0; offset <= 8; offset++) begin
      epoch_now();
      send(1'b0, hot, 1);
      send(1'b0, hot, 2);
      send(1'b1, writer, 3);
      quiesce();
      expect_counter(hot, 1'b0, "before the boundary");
      expect_counter(neighbour, 1'b0, "before the boundary");
      expect_counter(writer, 1'b1, "before the boundary");
      trace_page = hot;
      trace_admit.delete();
      trace_accept.delete();
      trace_key.delete();
      fork
        for (int index = 0; index < 16; index++) begin
          send(1'b0, hot, random_below(512));
          send(1'b1, writer, random_below(512));
        end
        begin
          cycles(offset);
          axil_write(REG_EPOCH_NOW, 32'd1, 4'hF, 0, 0);
        end
      join
      boundary = axil_data_edge;
      quiesce();
      model.epoch_in_flight();
      query_counter(hot, 1'b0, new_side);
      old_side = 0;
      count = 0;
      foreach (trace_admit[index]) begin
        if (trace_accept[index] <= boundary)
          old_side++;
        if (trace_admit[index] > boundary + 40)
          count++;
      end
      if (trace_admit.size() != 16)
        fail($sformatf("bench error: %0d reads traced", trace_admit.size()));
      if (new_side > 16 - old_side || new_side < count)
        fail($sformatf("read counter is %0d after the boundary at %0d; %0d of the 16 reads left before it, %0d came after",
                       new_side, boundary, old_side, count));
      model.set_count(hot, 1'b0, new_side);
      query_counter(writer, 1'b1, count);
      if (count > 16)
        fail($sformatf("write counter is %0d after the boundary, at most 16 expected", count));
      model.set_count(writer, 1'b1, count);
      query_counter(neighbour, 1'b0, count);
      if (count != 0)
        fail($sformatf("counter of a page untouched since the boundary reads %0d", count));
      model.set_count(neighbour, 1'b0, 0);
      reg_expect(REG_HOT_HEAD, 32'd0, "HOT_HEAD before the threshold", 32'h8000_003F);
      for (int total = new_side + 1; total <= 21; total++) begin
        send(1'b0, hot, random_below(512));
        quiesce();
        reg_read(REG_HOT_HEAD, head);
        if (head[5:0] != (total >= 20 ? 1 : 0) || head[31] != (total >= 20))
          fail($sformatf("HOT_HEAD %h after %0d counted reads, threshold 20, boundary offset %0d", head, total, offset));
        if (total >= 20 && head[30])
          fail("hot report of a read has the write kind");
      end
      expect_counter(hot, 1'b0, "after the threshold");
      drain_hot_queue();
    end
    trace_page = 32'hFFFF_FFFF;

    // Thresholds that never report
    set_thresholds(8'd10, 8'd0);
    for (int index = 0; index < 5; index++) begin
      send(1'b0, hot, 7);
      send(1'b1, writer, 8);
    end
    quiesce();
    reg_expect(REG_HOT_HEAD, 32'd0, "HOT_HEAD with thresholds passed or 0", 32'h8000_003F);
    expect_counter(hot, 1'b0, "above the threshold");
    set_count_enable(1'b0);
    for (int index = 0; index < 5; index++)
      send(1'b0, neighbour, 7);
    quiesce();
    expect_counter(neighbour, 1'b0, "counting off");
    set_count_enable(1'b1);

    // Full hot-page queue
    for (int index = 0; index < 40; index++)
      many.push_back(new_page(1'(index % 2), chance(50) ? DEVICE_LINK : DEVICE_HBM));
    foreach (many[index])
      send(1'b0, many[index], 0);
    quiesce();
    set_thresholds(8'd1, 8'd200);
    epoch_now();
    foreach (many[index]) begin
      send(1'b0, many[index], random_below(512));
      drain_requests();
      cycles(12);
    end
    quiesce();
    check_statistics();
    if (model.hot_dropped != 8)
      fail($sformatf("bench error: %0d reports dropped in the model", model.hot_dropped));
    reg_expect(REG_HOT_DROPPED, 32'd8, "HOT_DROPPED");

    // Pops in arrival order
    for (int index = 0; index < 32; index++) begin
      if (index % 3 == 0) begin
        reg_read(REG_HOT_HEAD, head);
        if (head != {1'b1, 25'd0, 6'(32 - index)})
          fail($sformatf("HOT_HEAD reads %h before pop %0d", head, index));
      end
      reg_read(REG_HOT_POP, head);
      if (head != many[index])
        fail($sformatf("pop %0d returned page %h, expected %h", index, head, many[index]));
      if (model.pop_report(1'b0, head) != "")
        fail($sformatf("bench error: page %h was not expected in the hot queue", head));
    end
    drain_hot_queue();
    clear_irq(4'b0011);

    // Automatic boundaries, one every EPOCH_LENGTH cycles
    set_thresholds(8'd128, 8'd128);
    set_epoch_length(32'd5);
    cycles(20);
    axil_read(REG_EPOCH_COUNT, 0, head);
    boundary = axil_read_edge;
    cycles(2000);
    axil_read(REG_EPOCH_COUNT, 0, after);
    boundary = axil_read_edge - boundary;
    set_epoch_length(32'd0);
    if (after - head + 2 < boundary / 5 || after - head > boundary / 5 + 2)
      fail($sformatf("%0d automatic boundaries in %0d cycles with EPOCH_LENGTH 5", after - head, boundary));
    reg_read(REG_EPOCH_COUNT, after);
    model.epoch();
    model.epoch_count = after;
  endtask

  // Register interface
  task automatic test_axil();
    bit [31:0] data;
    bit [31:0] value;
    bit [3:0] strobe;
    bit [31:0] mask;
    bit [11:0] unmapped[$];
    make_pool(4, 50);
    warm_pool();
    set_epoch_length(32'h8000_0000);

    // Strobes and channel order
    for (int round = 0; round < 24; round++) begin
      value = random_word() | 32'h8000_0000;
      strobe = 4'(random_below(16));
      mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
      axil_write(REG_EPOCH_LENGTH | 12'(random_below(4)), value, strobe, round % 3, random_below(6));
      reg_epoch_length = (reg_epoch_length & ~mask) | (value & mask);
      axil_read(REG_EPOCH_LENGTH | 12'(random_below(4)), random_below(6), data);
      if (data != reg_epoch_length)
        fail($sformatf("EPOCH_LENGTH reads %h, expected %h after writing %h with strobes %b", data, reg_epoch_length, value, strobe));
    end
    set_epoch_length(32'd0);
    for (int round = 0; round < 6; round++) begin
      value = random_word();
      strobe = 4'(random_below(16));
      axil_write(REG_READ_THRESHOLD, value, strobe, round % 3, random_below(4));
      if (strobe[0])
        reg_read_threshold = value[7:0];
      axil_write(REG_WRITE_THRESHOLD, ~value, strobe, (round + 1) % 3, random_below(4));
      if (strobe[0])
        reg_write_threshold = ~value[7:0];
      axil_write(REG_IRQ_ENABLE, value >> 3, strobe, (round + 2) % 3, random_below(4));
      if (strobe[0])
        reg_irq_enable = value[6:3];
      axil_write(REG_CTRL, value >> 5, strobe, round % 3, random_below(4));
      if (strobe[0])
        reg_count_enable = value[5];
      model.read_threshold = reg_read_threshold;
      model.write_threshold = reg_write_threshold;
      model.count_enable = reg_count_enable;
      check_registers();
    end
    set_thresholds(8'h80, 8'h80);
    set_count_enable(1'b1);

    // Read-only and write-only registers
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_EPOCH_COUNT, 32'h1234);
    reg_write(REG_HOT_DROPPED, 32'h55);
    reg_write(REG_FILL_DROPPED, 32'h55);
    reg_write(REG_CE_ERRORS, 32'h55);
    reg_write(REG_SLOT_BUSY, 32'hFFFF);
    reg_write(REG_BANK0_HITS, 32'h0);
    reg_write(REG_BANK0_MISSES, 32'h0);
    reg_write(REG_BANK1_HITS, 32'h0);
    reg_write(REG_BANK1_MISSES, 32'h0);
    reg_write(REG_COUNTER_RESULT, 32'h0);
    reg_write(REG_HOT_POP, 32'h0);
    reg_write(REG_HOT_HEAD, 32'hFFFF_FFFF);
    check_statistics();
    check_registers();

    // Unmapped addresses
    unmapped.push_back(12'h03C);
    unmapped.push_back(12'h058);
    unmapped.push_back(12'h05C);
    unmapped.push_back(12'h068);
    unmapped.push_back(12'h06C);
    unmapped.push_back(12'h100);
    unmapped.push_back(12'h404);
    unmapped.push_back(12'h810);
    unmapped.push_back(12'hFFC);
    foreach (unmapped[index]) begin
      reg_write(unmapped[index], random_word());
      reg_expect(unmapped[index], 32'd0, $sformatf("unmapped %h", unmapped[index]));
    end
    check_registers();
    check_statistics();

    // Response back-pressure
    for (int round = 0; round < 6; round++) begin
      axil_write(REG_WRITE_THRESHOLD, 32'(round + 50), 4'hF, round % 3, 10 + round * 3);
      axil_read(REG_WRITE_THRESHOLD, 12 + round * 2, data);
      if (data != 32'(round + 50))
        fail($sformatf("WRITE_THRESHOLD reads %h after a held response, expected %h", data, round + 50));
    end
    set_thresholds(8'h80, 8'h80);

    // Interrupt
    set_irq_enable(4'hF);
    check_irq();
    ce_expect(OP_LINE_DONE, 3, 0, STATUS_ERROR, "line done to a free slot");
    cycles(20);
    check_irq();
    reg_write(REG_IRQ_STATUS, 32'h0000_0004, 4'b1110);
    check_irq();
    set_irq_enable(4'b1011);
    check_irq();
    clear_irq(4'b0100);
    check_irq();
    send(1'b0, new_page(1'b1, DEVICE_HBM), 9);
    fill_bad_percent = 100;
    cycles(8);
    fill_bad_percent = 0;
    quiesce();
    check_irq();
    check_statistics();
    set_thresholds(8'd1, 8'd1);
    epoch_now();
    send(1'b1, pool[0][0], 0);
    quiesce();
    check_irq();
    set_irq_enable(4'b0000);
    check_irq();
    set_irq_enable(4'b0001);
    check_irq();
    clear_irq(4'hF);
    check_irq();
    drain_hot_queue();
    set_thresholds(8'h80, 8'h80);

    // Counter queries
    send(1'b0, pool[1][1], 4);
    send(1'b0, pool[1][1], 5);
    quiesce();
    expect_counter(pool[1][1], 1'b0, "query");
    expect_counter(pool[1][1], 1'b1, "query");
    expect_counter(pool[0][0], 1'b1, "query");
  endtask

  // Core reset
  task automatic test_reset_core();
    bit [31:0] data;
    int slots[$];
    bit [31:0] moving;
    bit [31:0] held;
    int reset_at;
    make_pool(12, 50);
    warm_pool();
    set_thresholds(8'd90, 8'd0);
    set_irq_enable(4'b1000);
    fill_delay_low = 20;
    fill_delay_high = 90;
    for (int round = 0; round < 2; round++) begin
      for (int bank = 0; bank < 2; bank++)
        for (int index = 0; index < 4; index++)
          pool[bank].push_back(new_page(1'(bank), chance(50) ? DEVICE_LINK : DEVICE_HBM));
      moving = pool[round][1];
      ce_post(0, moving, ~model.pages[moving].table_device, fresh_frame(~model.pages[moving].table_device));
      slots.delete();
      slots.push_back(0);
      focus_slot = 0;
      focus_percent = 20;
      set_ready(1, round == 0 ? 90 : 30);
      generate_percent[0] = 70;
      generate_percent[1] = 70;
      generate_on[0] = 1'b1;
      generate_on[1] = 1'b1;
      held = new_page(1'(round), DEVICE_HBM);
      fill_hold.push_back(held);
      send(1'b0, held, 1);
      reset_at = 200 + random_below(100);
      fork
        copy_lines(slots, 0, 40 + round * 17);
        begin
          cycles(reset_at);
          core_reset(12 + random_below(8));
        end
        begin
          cycles(reset_at - 1 - round);
          axil_read(REG_BANK0_HITS, 0, data);
          axil_read(REG_SLOT_BUSY, 0, data);
        end
      join
      fill_hold.delete();

      // First edge after initialization
      stale_match = 1'b0;
      stale_send = 1;
      set_ready(0);
      cycles(40);
      reg_expect(REG_STATUS, 32'd0, "STATUS during initialization");
      reg_expect(REG_COUNTER_RESULT, 32'd0, "COUNTER_RESULT after a core reset");
      wait_ready();
      cycles(10);
      if (model.fill_dropped < 1)
        fail("bench error: no fill answered across the reset");
      stale_match = 1'b1;
      stale_send = 2;
      cycles(300);
      stale_send = 0;
      generate_on[0] = 1'b0;
      generate_on[1] = 1'b0;
      focus_slot = -1;
      quiesce();
      if (model.slot_busy_bit(0)) begin
        slots.delete();
        slots.push_back(0);
        copy_lines(slots, model.slot_move(0).progress, LINES - 1);
        commit(0);
      end
      check_statistics();
      check_registers();
    end
    stale_jobs.delete();
  endtask

  // Register reset
  task automatic test_reset_axil();
    bit [31:0] data;
    make_pool(16, 50);
    warm_pool();
    for (int round = 0; round < 2; round++) begin
      set_thresholds(8'd200, 8'd190);
      set_epoch_length(32'd0);
      set_irq_enable(4'b0110);
      set_count_enable(1'b1);
      ce_expect(OP_COMMIT, 7, 0, STATUS_ERROR, "commit to a free slot");
      check_irq();
      generate_percent[0] = 50;
      generate_percent[1] = 50;
      generate_on[0] = 1'b1;
      generate_on[1] = 1'b1;
      cycles(100);
      if (round == 1) begin
        axil_job_t job;
        job.write = 1'b1;
        job.address = REG_READ_THRESHOLD;
        job.data = 32'd3;
        job.strobe = 4'hF;
        job.order = 1;
        job.gap = 40;
        job.response_delay = 0;
        axil_jobs.push_back(job);
        while (!(axil_active && axil_address_done))
          cycles(1);
        axil_abort = 1'b1;
      end
      fork
        register_reset(5 + random_below(6));
        begin
          wait (axil_aresetn == 1'b0);
          repeat (4) @(posedge axil_aclk);
          @(negedge clk);
          axil_read(REG_IRQ_ENABLE, 0, data);
          if (data != 32'd0)
            fail($sformatf("IRQ_ENABLE reads %h in the first access after the register reset", data));
        end
      join
      cycles(300);
      generate_on[0] = 1'b0;
      generate_on[1] = 1'b0;
      quiesce();
      model.read_threshold = 8'h80;
      model.write_threshold = 8'h80;
      check_registers();
      clear_irq(4'hF);
      check_statistics();
      reg_write(REG_WRITE_THRESHOLD, 32'd77);
      reg_expect(REG_READ_THRESHOLD, 32'h80, "READ_THRESHOLD after an aborted write");
      reg_expect(REG_WRITE_THRESHOLD, 32'd77, "WRITE_THRESHOLD");
      set_thresholds(8'h80, 8'h80);
    end
  endtask

  // Everything at once
  task automatic test_random();
    int slots[$];
    bit [31:0] moving;
    int slot;
    make_pool(12, 50);
    for (int index = 0; index < 5; index++)
      pool[1].push_back(new_page(1'b1, chance(50) ? DEVICE_LINK : DEVICE_HBM, 33, 1'b1));
    for (int index = 0; index < 5; index++)
      pool[0].push_back(new_page(1'b0, chance(50) ? DEVICE_LINK : DEVICE_HBM, 44, 1'b1));
    fill_delay_low = 2;
    fill_delay_high = 80;
    fill_reorder = 1'b1;
    fill_bad_percent = 2;
    fill_duplicate_percent = 5;
    fill_req_ready_percent = 85;
    ce_rsp_ready_percent = 70;
    model.reports_loose = 1'b1;
    set_thresholds(8'(random_range(20, 90)), 8'(random_range(20, 90)));
    set_irq_enable(4'(random_word()));
    for (int round = 0; round < 3; round++) begin
      set_ready(1, random_range(40, 100));
      for (int lane = 0; lane < 4; lane++)
        if (chance(20))
          ready_mode[lane] = 0;
      generate_percent[0] = random_range(20, 100);
      generate_percent[1] = random_range(20, 100);
      generate_on[0] = 1'b1;
      generate_on[1] = 1'b1;
      slots.delete();
      for (int index = 0; index < 2; index++) begin
        slot = random_below(MIGRATIONS);
        moving = pool[index][random_below(pool[index].size())];
        if (!model.slot_busy_bit(slot) && !model.held(moving)) begin
          bit device;
          device = 1'(random_below(2));
          ce_post(slot, moving, device, fresh_frame(device));
          if (model.slot_busy_bit(slot))
            slots.push_back(slot);
        end
      end
      focus_slot = slots.size() > 0 ? slots[0] : -1;
      focus_percent = 15;
      if (slots.size() > 0)
        copy_lines(slots, 0, LINES - 1, 0, 2);
      if (chance(50))
        ce_expect(OP_LINE_REQUEST, slots.size() > 0 ? slots[0] : 9, 0, STATUS_ERROR, "line request at progress 512");
      foreach (slots[index])
        commit(slots[index]);
      set_epoch_length(32'h0001_0000);
      if (seed % 2 == round % 2)
        core_reset(10 + random_below(10));
      else
        register_reset(5 + random_below(4));
      cycles(400);
      quiesce();
      model.read_threshold = reg_read_threshold;
      model.write_threshold = reg_write_threshold;
      model.count_enable = reg_count_enable;
      clear_irq(4'hF);
      check_statistics();
      drain_hot_queue();
      epoch_now();
      set_epoch_length(32'd0);
      set_thresholds(8'(random_range(20, 90)), 8'(random_range(20, 90)));
    end
    fill_req_ready_percent = 100;
    ce_rsp_ready_percent = 100;
    set_ready(0);
  endtask

  // Reads to a page stream past its commit, so that some read the entry while the in-place update
  // rewrites it. Every one of them is sent and must be counted once.
  task automatic test_commit_count();
    bit [31:0] page;
    int slots[$];
    longint number;
    make_pool(4, 0);
    warm_pool();
    set_thresholds(8'd0, 8'd0);
    page = new_page(1'b0, DEVICE_HBM);
    send(1'b0, page, 1);
    quiesce();
    ce_post(0, page, DEVICE_LINK, fresh_frame(DEVICE_LINK));
    slots.push_back(0);
    copy_lines(slots, 0, LINES - 1);
    epoch_now();
    ce_issue(OP_COMMIT, 0, 0, 0, 0, 0, 0, 0, number);
    for (int index = 0; index < 40; index++)
      send(1'b0, page, random_below(512));
    ce_wait(number, STATUS_COMMIT_DONE, "commit with reads streaming past");
    quiesce();
    expect_counter(page, 1'b0, "reads around the in-place update");
  endtask

  // A write to line 0 waits in a stalled HBM lane while its page is posted and line 0 is requested. The grant
  // must wait for it however long the lane stays stalled, and later writes to the line are held.
  task automatic test_review_stalled_lane();
    int slots[$];
    for (int bank = 0; bank < 2; bank++) begin
      stalled_lane_case(bank, 1'(bank));
      slots.push_back(bank);
    end
    copy_lines(slots, 1, LINES - 1);
    foreach (slots[index])
      commit(slots[index]);
  endtask

  task automatic stalled_lane_case(int slot, bit bank);
    bit [31:0] page;
    bit [23:0] old_frame;
    int lane;
    int write_key;
    longint post;
    longint request;
    longint number;
    migration move;
    page = new_page(bank, DEVICE_HBM);
    old_frame = model.pages[page].table_frame;
    lane = {DEVICE_HBM, bank};
    send(1'b0, page, 9);
    quiesce();

    // Write waiting in the lane at the post
    ready_mode[lane] = 2;
    send_one(1'b1, page, 0, write_key);
    cycles(30);
    if (!model.is_outstanding(1'b1, write_key[7:0]) || model.outstanding_count() != 1)
      fail("bench error: the write to line 0 is not waiting in the stalled lane");
    ce_issue(OP_POST, slot, page, DEVICE_HBM, old_frame, DEVICE_LINK, fresh_frame(DEVICE_LINK), 0, post);
    ce_issue(OP_LINE_REQUEST, slot, 0, 0, 0, 0, 0, 0, request);

    // Lane held far past GRANT_DELAY, with more traffic to the requested line. The read leaves for the old
    // frame behind the first write, and the later writes are held.
    send(1'b0, page, 0);
    cycles(3);
    send(1'b1, page, 0);
    send(1'b1, page, 0);
    for (int waited = 0; waited < 400; waited++) begin
      cycles(1);
      if (model.answer.exists(request))
        fail($sformatf("grant of line 0 of page %h presented %0d cycles after the line request while a write to it waits in stalled lane %0d",
                       page, waited, lane));
    end
    if (!model.is_outstanding(1'b1, write_key[7:0]))
      fail("bench error: the write left the stalled lane");
    ce_wait(post, STATUS_ACK, "post");
    ready_mode[lane] = 0;
    ce_wait(request, STATUS_GRANT, "line request 0");
    move = model.slot_move(slot);
    expect_frame(write_key, DEVICE_HBM, old_frame, "write to line 0 that waited in the lane at the post");
    if (accept_edge_of[write_key] >= move.grant_edge[0])
      fail($sformatf("write to line 0 accepted at %0d, grant presented at %0d", accept_edge_of[write_key], move.grant_edge[0]));

    // Later writes to the granted line are held until line done
    cycles(80);
    if (model.outstanding_count() != 2 || outstanding_key(1'b1, page, 0) < 0)
      fail($sformatf("%0d requests outstanding after the grant, expected the two writes to the granted line", model.outstanding_count()));
    ce_issue(OP_LINE_DONE, slot, 0, 0, 0, 0, 0, 0, number);
    ce_wait(number, STATUS_ACK, "line done 0");
    drain_requests();
  endtask

  // The same write, admitted a few cycles before or after the post, and line 0 requested right after the
  // post. One sub-run for each offset of the write's admission against the post's transfer edge.
  task automatic test_review_post_race();
    int slots[$];
    for (int offset = -4; offset <= 7; offset++) begin
      post_race(offset + 4, offset);
      slots.push_back(offset + 4);
    end
    copy_lines(slots, 1, LINES - 1);
    foreach (slots[index])
      commit(slots[index]);
    slots.delete();
    post_race(0, 8);
    slots.push_back(0);
    copy_lines(slots, 1, LINES - 1);
    commit(0);
  endtask

  task automatic post_race(int slot, int offset);
    bit [31:0] page;
    bit [23:0] old_frame;
    bit [23:0] new_frame;
    bit bank;
    int lane;
    int write_key;
    longint post;
    longint request;
    longint number;
    bit early;
    migration move;
    bank = 1'(offset & 1);
    page = new_page(bank, DEVICE_HBM);
    old_frame = model.pages[page].table_frame;
    new_frame = fresh_frame(DEVICE_LINK);
    lane = {DEVICE_HBM, bank};
    send(1'b0, page, 9);
    quiesce();

    ready_mode[lane] = 2;
    fork
      begin
        cycles(offset > 0 ? offset : 0);
        send(1'b1, page, 0);
      end
      begin
        cycles(offset < 0 ? -offset : 0);
        ce_issue(OP_POST, slot, page, DEVICE_HBM, old_frame, DEVICE_LINK, new_frame, 0, post);
        ce_issue(OP_LINE_REQUEST, slot, 0, 0, 0, 0, 0, 0, request);
      end
    join
    cycles(4);
    write_key = outstanding_key(1'b1, page, 0);
    if (write_key < 0)
      fail("bench error: the write to line 0 is not outstanding");
    if (model.outstanding[write_key].admit_edge - last_post_edge != offset)
      fail($sformatf("bench error: write admitted %0d cycles after the post, meant %0d",
                     model.outstanding[write_key].admit_edge - last_post_edge, offset));

    // The lane stays stalled far past GRANT_DELAY
    cycles(150);
    early = model.answer.exists(request);
    ready_mode[lane] = 0;
    ce_wait(post, STATUS_ACK, "post");
    ce_wait(request, STATUS_GRANT, "line request 0");
    move = model.slot_move(slot);
    ce_issue(OP_LINE_DONE, slot, 0, 0, 0, 0, 0, 0, number);
    ce_wait(number, STATUS_ACK, "line done 0");
    drain_requests();
    if (accept_frame_of[write_key] == {DEVICE_HBM, old_frame}) begin
      if (accept_edge_of[write_key] >= move.grant_edge[0])
        fail($sformatf("write admitted %0d cycles after the post left at the old frame at %0d, after the grant at %0d", offset,
                       accept_edge_of[write_key], move.grant_edge[0]));
      if (early)
        fail($sformatf("grant presented while the write admitted %0d cycles after the post waited in the stalled lane", offset));
    end
    else
      expect_frame(write_key, DEVICE_LINK, new_frame, $sformatf("write admitted %0d cycles after the post", offset));
    if (early)
      $display("%0d post race offset %0d: write to the %s frame, grant while the lane was stalled", edge_count, offset,
               accept_frame_of[write_key][24] ? "new" : "old");
    else
      $display("%0d post race offset %0d: write to the %s frame, grant after the lane opened", edge_count, offset,
               accept_frame_of[write_key][24] ? "new" : "old");
  endtask

  // The copy engine gives the fill responder the new mapping before it sends the commit. A page that is not
  // cached at the commit misses right after commit done and must get the new frame.
  task automatic test_review_commit_order();
    commit_uncached(0, 1'b1, 1'b0);
    commit_uncached(1, 1'b0, 1'b1);
  endtask

  task automatic commit_uncached(int slot, bit bank, bit evict);
    bit [31:0] page;
    bit device;
    bit [23:0] new_frame;
    int slots[$];
    int set;
    int fills;
    int key;
    int writes;
    longint number;
    set = -1;
    if (evict)
      set = unused_set();
    device = 1'(random_below(2));
    page = new_page(bank, device, set);
    new_frame = fresh_frame(~device);

    // Cached with seven writes, then evicted by installs into its set while it moves
    if (evict) begin
      epoch_now();
      for (int index = 0; index < 7; index++)
        send(1'b1, page, random_below(512));
      quiesce();
      for (int index = 0; index < 3; index++) begin
        send(1'b0, new_page(bank, 1'(random_below(2)), set), 1);
        quiesce();
      end
      expect_counter(page, 1'b1, "before the move");
    end
    ce_post(slot, page, ~device, new_frame);
    slots.push_back(slot);
    fills = fills_for(page);
    for (int index = 0; index < 6; index++)
      send(1'b0, page, random_below(512));
    if (evict) begin
      writes = 7;
      for (int index = 0; index < 12 && writes != 0; index++) begin
        send(1'b0, new_page(bank, 1'(random_below(2)), set, 1'b1), 1);
        quiesce();
        query_entry(bank, 8'(set), 0, 1'b1, writes);
      end
      if (writes != 0)
        fail($sformatf("bench error: page %h still holds way 0 of set %0d after twelve installs", page, set));
    end
    quiesce();
    copy_lines(slots, 0, LINES - 1);
    if (fills_for(page) != fills)
      fail($sformatf("fill sent for page %h, which missed while it was moving", page));

    // Commit, then a read at once
    ce_issue(OP_COMMIT, slot, 0, 0, 0, 0, 0, 0, number);
    ce_wait(number, STATUS_COMMIT_DONE, "commit");
    send_one(1'b0, page, 17, key);
    drain_requests();
    expect_frame(key, ~device, new_frame, $sformatf("read of page %h right after commit done", page));
    if (fills_for(page) != fills + 1)
      fail($sformatf("read of page %h right after commit done sent %0d fills, expected one", page, fills_for(page) - fills));
    send_one(1'b1, page, 18, key);
    drain_requests();
    expect_frame(key, ~device, new_frame, $sformatf("write of page %h after its install", page));
  endtask

  // A way that changes page within an epoch starts its counters from zero
  task automatic test_review_install_counts();
    set_thresholds(8'd100, 8'd0);
    epoch_now();
    replace_counted(99);
    replace_counted(150);
    evict_under_reads();
  endtask

  task automatic replace_counted(int reads);
    bit [31:0] resident[4];
    bit [31:0] intruder;
    int set;
    int way;
    int count;
    int writes;
    set = unused_set();
    for (int index = 0; index < 4; index++) begin
      resident[index] = new_page(1'b0, 1'(random_below(2)), set);
      send(1'b0, resident[index], 1);
      quiesce();
    end
    for (int index = 0; index < 4; index++) begin
      for (int write = 0; write < index + 2; write++)
        send(1'b1, resident[index], random_below(512));
      for (int read = 1; read < reads; read++)
        send(1'b0, resident[index], random_below(512));
    end
    quiesce();
    for (int index = 0; index < 4; index++) begin
      if (model.way_of(resident[index]) != index)
        fail("bench error: resident not in the way of its install order");
      expect_counter(resident[index], 1'b0, "resident");
      expect_counter(resident[index], 1'b1, "resident");
    end
    drain_hot_queue();

    // A fifth page takes one of the ways
    intruder = new_page(1'b0, 1'(random_below(2)), set, 1'b1);
    send(1'b0, intruder, 5);
    quiesce();
    reg_expect(REG_HOT_HEAD, 32'd0, $sformatf("HOT_HEAD after the first read of a page that replaced one with %0d reads", reads),
               32'h8000_003F);
    way = -1;
    for (int index = 0; index < 4; index++) begin
      query_entry(1'b0, 8'(set), index, 1'b0, count);
      query_entry(1'b0, 8'(set), index, 1'b1, writes);
      if (count == reads && writes == index + 2)
        continue;
      if (way >= 0)
        fail($sformatf("ways %0d and %0d of set %0d both changed after one install", way, index, set));
      way = index;
      if (count != 1 || writes != 0)
        fail($sformatf("way %0d, which page %h took over from a page with %0d reads and %0d writes, counts %0d reads and %0d writes, expected 1 and 0",
                       index, intruder, reads, index + 2, count, writes));
    end
    if (way < 0)
      fail($sformatf("no way of set %0d changed after page %h was installed", set, intruder));
    model.replaced(intruder, way, 1, 0);
    check_model();

    // From zero to the threshold
    for (int read = 2; read < 100; read++)
      send(1'b0, intruder, random_below(512));
    quiesce();
    reg_expect(REG_HOT_HEAD, 32'd0, "HOT_HEAD at 99 reads of the new page", 32'h8000_003F);
    expect_counter(intruder, 1'b0, "new page below the threshold");
    send(1'b0, intruder, random_below(512));
    quiesce();
    reg_expect(REG_HOT_HEAD, {1'b1, 25'd0, 6'd1}, "HOT_HEAD at the 100th read of the new page", 32'hC000_003F);
    drain_hot_queue();
  endtask

  // An install evicts the way of a migrating page while reads to that page stream through the bank. The slot
  // still sends the reads that read the way before it was rewritten, and they must not count for the new page.
  // The victim way is not known in advance, so each trial streams to the way after the last victim.
  task automatic evict_under_reads();
    bit [31:0] way_page[4];
    bit [31:0] intruder;
    int slots[$];
    int set;
    int slot;
    int target;
    int victim;
    int count;
    int writes;
    int covered;
    set_thresholds(8'd0, 8'd0);
    set = unused_set();
    for (int index = 0; index < 4; index++) begin
      way_page[index] = new_page(1'b0, DEVICE_HBM, set);
      send(1'b0, way_page[index], 1);
      quiesce();
    end
    for (int index = 0; index < 4; index++) begin
      for (int write = 0; write < index + 2; write++)
        send(1'b1, way_page[index], random_below(512));
      quiesce();
      ce_post(index, way_page[index], DEVICE_LINK, fresh_frame(DEVICE_LINK));
      slots.push_back(index);
    end
    slot = 4;
    target = 0;
    covered = 0;
    for (int trial = 0; trial < 6 && !(covered > 0 && trial >= 2); trial++) begin
      intruder = new_page(1'b0, DEVICE_HBM, set, 1'b1);
      fill_hold.push_back(intruder);
      send(1'b0, intruder, 1);
      cycles(30);
      for (int index = 0; index < 40; index++)
        send(1'b0, way_page[target], random_below(512));
      cycles(10);
      fill_hold.delete();
      quiesce();
      victim = -1;
      for (int way = 0; way < 4; way++) begin
        query_entry(1'b0, 8'(set), way, 1'b1, writes);
        if (writes == 0) begin
          if (victim >= 0)
            fail($sformatf("write counters of ways %0d and %0d of set %0d both read 0", victim, way, set));
          victim = way;
        end
      end
      if (victim < 0)
        fail($sformatf("no way of set %0d was taken by page %h", set, intruder));
      query_entry(1'b0, 8'(set), victim, 1'b0, count);
      if (count != 1)
        fail($sformatf("way %0d, taken by page %h from migrating page %h while %s, counts %0d reads, expected 1", victim,
                       intruder, way_page[victim], victim == target ? "reads to that page were in flight" : "reads to another way streamed",
                       count));
      if (victim == target)
        covered++;
      model.replaced(intruder, victim, 1, 0);
      check_model();
      way_page[victim] = intruder;

      // The new page moves too, with a write count of its own
      for (int write = 0; write < slot + 2; write++)
        send(1'b1, intruder, random_below(512));
      quiesce();
      ce_post(slot, intruder, DEVICE_LINK, fresh_frame(DEVICE_LINK));
      slots.push_back(slot);
      slot++;
      target = (victim + 1) % 4;
    end
    if (covered == 0)
      $display("note: no install evicted the way that the reads streamed to");
    copy_lines(slots, 0, LINES - 1);
    foreach (slots[index])
      commit(slots[index]);
  endtask

  // A core reset cuts a move short. The copy engine posts it again from its first line not copied, and only
  // then does software open L2, so a copied line that was written before the reset is read from the new frame.
  task automatic test_review_reset_move();
    bit [31:0] page;
    bit [31:0] finished;
    bit [23:0] old_frame;
    bit [23:0] new_frame;
    int slots[$];
    int key;
    longint number;
    auto_resume = 1'b0;
    page = new_page(1'b1, DEVICE_HBM);
    old_frame = model.pages[page].table_frame;
    new_frame = fresh_frame(DEVICE_LINK);
    send(1'b0, page, 9);
    quiesce();
    ce_post(0, page, DEVICE_LINK, new_frame);
    slots.push_back(0);
    copy_lines(slots, 0, 19);
    send_one(1'b1, page, 3, key);
    drain_requests();
    expect_frame(key, DEVICE_LINK, new_frame, "write to copied line 3");
    send_one(1'b1, page, 25, key);
    drain_requests();
    expect_frame(key, DEVICE_HBM, old_frame, "write to line 25, not yet copied");

    // Reset while line 20 is being copied, with L2 requests offered from then on
    ce_issue(OP_LINE_REQUEST, 0, 0, 0, 0, 0, 0, 20, number);
    ce_wait(number, STATUS_GRANT, "line request 20");
    core_reset(12 + random_below(6));
    send(1'b0, page, 3);
    send(1'b0, page, 25);
    send(1'b1, page, 20);
    wait_core_ready();
    if (reposts.size() != 1 || reposts[0].progress != 20 || reposts[0].page != page)
      fail("bench error: the copy engine did not keep the move at line 20");
    reg_write(REG_L2_RESUME, 32'hFFFF_FFFE);
    cycles(100);
    reg_expect(REG_STATUS, 32'd1, "STATUS before L2_RESUME");
    software_resume();
    drain_requests();
    send_one(1'b0, page, 3, key);
    drain_requests();
    expect_frame(key, DEVICE_LINK, new_frame, "read of line 3 after the core reset");
    send_one(1'b0, page, 30, key);
    drain_requests();
    expect_frame(key, DEVICE_HBM, old_frame, "read of line 30 after the core reset");
    copy_lines(slots, 20, LINES - 1);
    commit(0);
    send_one(1'b0, page, 3, key);
    drain_requests();
    expect_frame(key, DEVICE_LINK, new_frame, "read of line 3 after the commit");

    // Every line copied at the reset, so the copy engine finishes the move in the page table
    finished = new_page(1'b0, DEVICE_LINK);
    new_frame = fresh_frame(DEVICE_HBM);
    send(1'b0, finished, 1);
    quiesce();
    ce_post(1, finished, DEVICE_HBM, new_frame);
    slots.delete();
    slots.push_back(1);
    copy_lines(slots, 0, LINES - 1);
    core_reset(12 + random_below(6));
    send(1'b0, finished, 400);
    wait_core_ready();
    if (reposts.size() != 0)
      fail("bench error: a finished move was kept for posting again");
    cycles(50);
    reg_expect(REG_STATUS, 32'd1, "STATUS before L2_RESUME");
    software_resume();
    drain_requests();
    send_one(1'b0, finished, 401, key);
    drain_requests();
    expect_frame(key, DEVICE_HBM, new_frame, "read of a page whose move was finished in the table");
    reg_expect(REG_SLOT_BUSY, 32'd0, "SLOT_BUSY after the reset");
  endtask

  // A fill is outstanding at a core reset. The responder drops it, or answers it after the reset with a
  // mapping read after the reset and before L2 opens again. The page moves while L2 is closed.
  task automatic test_review_reset_fill();
    auto_resume = 1'b0;
    set_irq_enable(4'b1000);
    reset_fill_case(1'b0, 1'b0);
    reset_fill_case(1'b1, 1'b1);
    clear_irq(4'b1000);
  endtask

  task automatic reset_fill_case(bit bank, bit answer_late);
    bit [31:0] page;
    bit [23:0] new_frame;
    int slots[$];
    int key;
    int waited;
    int fills;
    longint dropped;
    page = new_page(bank, DEVICE_HBM);
    new_frame = fresh_frame(DEVICE_LINK);
    fill_hold.push_back(page);
    send(1'b0, page, 4);
    waited = 0;
    while (!model.fill_waiting(page)) begin
      cycles(1);
      waited++;
      if (waited > 200)
        fail($sformatf("no fill request for page %h", page));
    end
    cycles(random_below(20));
    core_reset(12 + random_below(6));

    // A resume write in the first four axil_clk edges after the reset is ignored
    if (!answer_late) begin
      axil_write(REG_L2_RESUME, 32'd1, 4'hF, 0, 0);
      if (resume_write_edge <= core_reset_r1 || resume_write_edge >= core_reset_r1 + 13)
        fail($sformatf("bench error: early L2_RESUME write taken at %0d, R1 at %0d", resume_write_edge, core_reset_r1));
    end
    fill_hold.delete();
    if (!answer_late)
      stale_jobs.delete();
    else if (stale_jobs.size() != 1)
      fail($sformatf("bench error: %0d fills held across the reset", stale_jobs.size()));
    send(1'b0, page, 6);
    wait_core_ready();

    // The page moves while L2 is closed
    ce_post(0, page, DEVICE_LINK, new_frame);
    slots.push_back(0);
    copy_lines(slots, 0, LINES - 1);
    commit(0);
    if (answer_late) begin
      dropped = model.fill_dropped;
      stale_fresh = 1'b1;
      stale_match = 1'b0;
      stale_send = 1;
      waited = 0;
      while (model.fill_dropped == dropped) begin
        cycles(1);
        waited++;
        if (waited > 200)
          fail("the late fill response was not taken");
      end
      stale_fresh = 1'b0;
    end
    if (stale_jobs.size() != 0 || stale_send != 0)
      fail("bench error: the responder still holds a request from before the reset");
    reg_expect(REG_STATUS, 32'd1, "STATUS before L2_RESUME");
    reg_expect(REG_FILL_DROPPED, 32'(model.fill_dropped), "FILL_DROPPED before L2_RESUME");
    fills = fills_for(page);
    software_resume();
    drain_requests();
    if (fills_for(page) != fills + 1)
      fail($sformatf("%0d fills for page %h after L2_RESUME, expected one", fills_for(page) - fills, page));
    send_one(1'b0, page, 8, key);
    drain_requests();
    expect_frame(key, DEVICE_LINK, new_frame, $sformatf("read of page %h after L2_RESUME", page));
  endtask

endmodule
