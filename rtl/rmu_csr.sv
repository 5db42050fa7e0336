// AXI4-Lite registers on axil_clk, with a small output stage on clk. The slave takes one write
// and one read at a time, with the write address and data in either order. The output stage
// gives the core the reset values until the register domain is known and out of reset, turns
// toggles from register accesses into one-cycle pulses, and holds core events until the next
// axil_clk edge, so the slower domain sees every one of them.

module rmu_csr
  import rmu_pkg::*;
(
  input  logic axil_clk,
  input  logic axil_reset,
  input  logic axil_reset_ready,
  input  logic clk,
  input  logic core_reset,
  input  logic axil_edge,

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
  output logic [1:0] axil_rresp,
  output logic axil_irq,

  output config_t settings,
  output logic epoch_now,
  output logic hot_pop,
  output query_t [1:0] query,
  output logic l2_open,

  input  logic init_done,
  input  logic head_valid,
  input  logic head_write,
  input  logic [PAGE_BITS-1:0] head_page,
  input  logic [5:0] occupancy,
  input  logic [31:0] hot_dropped_count,
  input  logic [31:0] epoch_count,
  input  logic [31:0] fill_dropped_count,
  input  logic [31:0] ce_error_count,
  input  logic [31:0] slot_busy,
  input  logic [1:0][31:0] hit_count,
  input  logic [1:0][31:0] miss_count,
  input  logic [1:0] query_done,
  input  logic [1:0][COUNT_BITS-1:0] query_count,
  input  logic hot_queued_event,
  input  logic hot_dropped_event
);

  localparam logic [31:0] ID_VALUE = 32'h524D_5501;

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_EPOCH_LENGTH = 10'h003;
  localparam logic [9:0] ADDR_READ_THRESHOLD = 10'h004;
  localparam logic [9:0] ADDR_WRITE_THRESHOLD = 10'h005;
  localparam logic [9:0] ADDR_EPOCH_NOW = 10'h006;
  localparam logic [9:0] ADDR_EPOCH_COUNT = 10'h007;
  localparam logic [9:0] ADDR_HOT_HEAD = 10'h008;
  localparam logic [9:0] ADDR_HOT_POP = 10'h009;
  localparam logic [9:0] ADDR_HOT_DROPPED = 10'h00A;
  localparam logic [9:0] ADDR_FILL_DROPPED = 10'h00B;
  localparam logic [9:0] ADDR_CE_ERRORS = 10'h00C;
  localparam logic [9:0] ADDR_SLOT_BUSY = 10'h00D;
  localparam logic [9:0] ADDR_L2_RESUME = 10'h00E;
  localparam logic [9:0] ADDR_BANK0_HITS = 10'h010;
  localparam logic [9:0] ADDR_BANK0_MISSES = 10'h011;
  localparam logic [9:0] ADDR_BANK1_HITS = 10'h012;
  localparam logic [9:0] ADDR_BANK1_MISSES = 10'h013;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h014;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h015;
  localparam logic [9:0] ADDR_COUNTER_QUERY = 10'h018;
  localparam logic [9:0] ADDR_COUNTER_RESULT = 10'h019;

  localparam logic COUNT_ENABLE_RESET = 1'b1;
  localparam logic [31:0] EPOCH_LENGTH_RESET = 32'h0001_0000;
  localparam logic [COUNT_BITS-1:0] THRESHOLD_RESET = 8'h80;

  localparam int EVENTS = 4;

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] merged;
    for (int i = 0; i < 4; i++) begin
      merged[8*i +: 8] = strobe[i] ? data[8*i +: 8] : old[8*i +: 8];
    end
    return merged;
  endfunction

  // Register domain state
  logic regs_ready;
  logic count_enable;
  logic [31:0] epoch_length;
  logic [COUNT_BITS-1:0] read_threshold;
  logic [COUNT_BITS-1:0] write_threshold;
  logic [EVENTS-1:0] irq_status;
  logic [EVENTS-1:0] irq_enable;
  logic [17:0] query_fields;
  logic epoch_toggle;
  logic pop_toggle;
  logic query_toggle;
  logic resume_toggle;
  logic [EVENTS-1:0] pending;

  always_ff @(posedge axil_clk) begin
    if (axil_reset) begin
      regs_ready <= 1'b0;
    end else begin
      regs_ready <= 1'b1;
    end
  end

  // Write channel
  logic aw_accept;
  logic w_accept;
  logic aw_held;
  logic w_held;
  logic [11:2] aw_addr_held;
  logic [31:0] w_data_held;
  logic [3:0] w_strobe_held;
  logic aw_have;
  logic w_have;
  logic write_now;
  logic [9:0] write_word;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic aw_held_next;
  logic w_held_next;
  logic bvalid_next;

  assign aw_accept = axil_awvalid && axil_awready;
  assign w_accept = axil_wvalid && axil_wready;
  assign aw_have = aw_held || aw_accept;
  assign w_have = w_held || w_accept;
  assign write_now = aw_have && w_have;
  assign write_word = aw_held ? aw_addr_held : axil_awaddr[11:2];
  assign write_data = w_held ? w_data_held : axil_wdata;
  assign write_strobe = w_held ? w_strobe_held : axil_wstrb;
  assign aw_held_next = aw_have && !write_now;
  assign w_held_next = w_have && !write_now;
  assign bvalid_next = write_now || (axil_bvalid && !axil_bready);

  always_ff @(posedge axil_clk) begin
    if (axil_reset) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      axil_bvalid <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      axil_bvalid <= bvalid_next;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (aw_accept) begin
      aw_addr_held <= axil_awaddr[11:2];
    end
    if (w_accept) begin
      w_data_held <= axil_wdata;
      w_strobe_held <= axil_wstrb;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (axil_reset_ready) begin
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
    end else begin
      axil_awready <= !aw_held_next && !bvalid_next;
      axil_wready <= !w_held_next && !bvalid_next;
    end
  end

  assign axil_bresp = 2'b00;

  // Registers
  logic [31:0] merged;
  logic write_ctrl;
  logic write_epoch_length;
  logic write_read_threshold;
  logic write_write_threshold;
  logic write_epoch_now;
  logic write_l2_resume;
  logic write_irq_status;
  logic write_irq_enable;
  logic write_query;

  always_comb begin
    merged = '0;
    case (write_word)
      ADDR_CTRL: merged = merge({31'd0, count_enable}, write_data, write_strobe);
      ADDR_EPOCH_LENGTH: merged = merge(epoch_length, write_data, write_strobe);
      ADDR_READ_THRESHOLD: merged = merge({24'd0, read_threshold}, write_data, write_strobe);
      ADDR_WRITE_THRESHOLD: merged = merge({24'd0, write_threshold}, write_data, write_strobe);
      ADDR_IRQ_ENABLE: merged = merge({28'd0, irq_enable}, write_data, write_strobe);
      ADDR_COUNTER_QUERY: merged = merge({14'd0, query_fields}, write_data, write_strobe);
      default: merged = '0;
    endcase
  end

  assign write_ctrl = write_now && write_word == ADDR_CTRL;
  assign write_epoch_length = write_now && write_word == ADDR_EPOCH_LENGTH;
  assign write_read_threshold = write_now && write_word == ADDR_READ_THRESHOLD;
  assign write_write_threshold = write_now && write_word == ADDR_WRITE_THRESHOLD;
  assign write_epoch_now = write_now && write_word == ADDR_EPOCH_NOW && write_strobe[0] && write_data[0];
  assign write_l2_resume = write_now && write_word == ADDR_L2_RESUME && write_strobe[0] && write_data[0];
  assign write_irq_status = write_now && write_word == ADDR_IRQ_STATUS && write_strobe[0];
  assign write_irq_enable = write_now && write_word == ADDR_IRQ_ENABLE;
  assign write_query = write_now && write_word == ADDR_COUNTER_QUERY;

  // Read channel
  logic ar_accept;
  logic rvalid_next;
  logic [31:0] read_value;
  logic read_pop;

  assign ar_accept = axil_arvalid && axil_arready;
  assign rvalid_next = ar_accept || (axil_rvalid && !axil_rready);
  assign read_pop = ar_accept && axil_araddr[11:2] == ADDR_HOT_POP && head_valid;

  // Core counters and status
  logic result_valid;
  logic [COUNT_BITS-1:0] result_count;

  always_comb begin
    case (axil_araddr[11:2])
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {31'd0, count_enable};
      ADDR_STATUS: read_value = {29'd0, l2_open, head_valid, init_done};
      ADDR_EPOCH_LENGTH: read_value = epoch_length;
      ADDR_READ_THRESHOLD: read_value = {24'd0, read_threshold};
      ADDR_WRITE_THRESHOLD: read_value = {24'd0, write_threshold};
      ADDR_EPOCH_COUNT: read_value = epoch_count;
      ADDR_HOT_HEAD: read_value = {head_valid, head_write, 24'd0, occupancy};
      ADDR_HOT_POP: read_value = head_valid ? head_page : 32'd0;
      ADDR_HOT_DROPPED: read_value = hot_dropped_count;
      ADDR_FILL_DROPPED: read_value = fill_dropped_count;
      ADDR_CE_ERRORS: read_value = ce_error_count;
      ADDR_SLOT_BUSY: read_value = slot_busy;
      ADDR_BANK0_HITS: read_value = hit_count[0];
      ADDR_BANK0_MISSES: read_value = miss_count[0];
      ADDR_BANK1_HITS: read_value = hit_count[1];
      ADDR_BANK1_MISSES: read_value = miss_count[1];
      ADDR_IRQ_STATUS: read_value = {28'd0, irq_status};
      ADDR_IRQ_ENABLE: read_value = {28'd0, irq_enable};
      ADDR_COUNTER_RESULT: read_value = {result_valid, 23'd0, result_count};
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge axil_clk) begin
    if (axil_reset) begin
      axil_rvalid <= 1'b0;
      axil_rdata <= '0;
    end else begin
      axil_rvalid <= rvalid_next;
      if (ar_accept) begin
        axil_rdata <= read_value;
      end
    end
  end

  always_ff @(posedge axil_clk) begin
    if (axil_reset_ready) begin
      axil_arready <= 1'b0;
    end else begin
      axil_arready <= !rvalid_next;
    end
  end

  assign axil_rresp = 2'b00;

  // Register updates
  always_ff @(posedge axil_clk) begin
    if (axil_reset) begin
      count_enable <= COUNT_ENABLE_RESET;
      epoch_length <= EPOCH_LENGTH_RESET;
      read_threshold <= THRESHOLD_RESET;
      write_threshold <= THRESHOLD_RESET;
      irq_enable <= '0;
      query_fields <= '0;
      epoch_toggle <= 1'b0;
      pop_toggle <= 1'b0;
      query_toggle <= 1'b0;
      resume_toggle <= 1'b0;
    end else begin
      if (write_ctrl) begin
        count_enable <= merged[0];
      end
      if (write_epoch_length) begin
        epoch_length <= merged;
      end
      if (write_read_threshold) begin
        read_threshold <= merged[COUNT_BITS-1:0];
      end
      if (write_write_threshold) begin
        write_threshold <= merged[COUNT_BITS-1:0];
      end
      if (write_irq_enable) begin
        irq_enable <= merged[EVENTS-1:0];
      end
      if (write_query) begin
        query_fields <= merged[17:0];
        query_toggle <= !query_toggle;
      end
      if (write_epoch_now) begin
        epoch_toggle <= !epoch_toggle;
      end
      if (write_l2_resume) begin
        resume_toggle <= !resume_toggle;
      end
      if (read_pop) begin
        pop_toggle <= !pop_toggle;
      end
    end
  end

  // A new event wins over a clear in the same cycle
  always_ff @(posedge axil_clk) begin
    if (axil_reset) begin
      irq_status <= '0;
      axil_irq <= 1'b0;
    end else begin
      if (write_irq_status) begin
        irq_status <= (irq_status & ~write_data[EVENTS-1:0]) | pending;
      end else begin
        irq_status <= irq_status | pending;
      end
      axil_irq <= |(irq_status & irq_enable);
    end
  end

  // Register domain settling
  // axil_clk stops during a core reset, so at power-up the whole register domain is still
  // unknown when the core leaves reset. Its reset synchronizer and regs_ready take known values
  // only at the fifth axil_clk edge after the core reset, and the core ignores the register
  // domain until then. A core reset alone cannot be told apart, so the same wait follows it.
  localparam int SETTLE_EDGES = 5;

  logic [2:0] settle_count;
  logic registers_known;
  logic use_registers;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      settle_count <= '0;
    end else if (axil_edge && !registers_known) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign registers_known = settle_count == 3'(SETTLE_EDGES);
  assign use_registers = registers_known && regs_ready && !core_reset;

  // Output stage on clk
  logic epoch_seen;
  logic pop_seen;
  logic query_seen;
  logic resume_seen;
  logic query_start;
  logic fill_dropped_seen;
  logic ce_error_seen;
  logic [EVENTS-1:0] core_events;

  always_ff @(posedge clk) begin
    if (use_registers) begin
      settings.count_enable <= count_enable;
      settings.epoch_length <= epoch_length;
      settings.read_threshold <= read_threshold;
      settings.write_threshold <= write_threshold;
    end else begin
      settings.count_enable <= COUNT_ENABLE_RESET;
      settings.epoch_length <= EPOCH_LENGTH_RESET;
      settings.read_threshold <= THRESHOLD_RESET;
      settings.write_threshold <= THRESHOLD_RESET;
    end
  end

  // The copies follow their toggles in every cycle, with no reset, so a toggle that changed
  // while the core ignored the register domain never gives a pulse later.
  always_ff @(posedge clk) begin
    epoch_seen <= epoch_toggle;
    pop_seen <= pop_toggle;
    query_seen <= query_toggle;
    resume_seen <= resume_toggle;
  end

  assign query_start = use_registers && query_toggle != query_seen;

  always_ff @(posedge clk) begin
    if (use_registers) begin
      epoch_now <= epoch_toggle != epoch_seen;
      hot_pop <= pop_toggle != pop_seen;
    end else begin
      epoch_now <= 1'b0;
      hot_pop <= 1'b0;
    end
  end

  // L2 channels stay closed after every core reset until software resumes them. A resume
  // written before the reset, or while the register domain settles, is caught up by
  // resume_seen while the core ignores it, so it is lost.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      l2_open <= 1'b0;
    end else if (use_registers && resume_toggle != resume_seen) begin
      l2_open <= 1'b1;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_query
    query_t request;

    always_ff @(posedge clk) begin
      request.valid <= query_start && query_fields[16] == 1'(b);
      request.set <= query_fields[7:0];
      request.way <= query_fields[9:8];
      request.write <= query_fields[17];
    end

    assign query[b] = request;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      result_valid <= 1'b0;
      result_count <= '0;
    end else if (query_start) begin
      result_valid <= 1'b0;
    end else if (query_done[0]) begin
      result_valid <= 1'b1;
      result_count <= query_count[0];
    end else if (query_done[1]) begin
      result_valid <= 1'b1;
      result_count <= query_count[1];
    end
  end

  // Core events are held until the clk edge that is also an axil_clk edge, where the
  // register domain takes them into IRQ_STATUS. The counters step by one per event, so a
  // change of their low bit marks one.
  assign core_events[0] = hot_queued_event;
  assign core_events[1] = hot_dropped_event;
  assign core_events[2] = ce_error_count[0] != ce_error_seen;
  assign core_events[3] = fill_dropped_count[0] != fill_dropped_seen;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      pending <= '0;
      fill_dropped_seen <= 1'b0;
      ce_error_seen <= 1'b0;
    end else begin
      if (axil_edge) begin
        pending <= core_events;
      end else begin
        pending <= pending | core_events;
      end
      fill_dropped_seen <= fill_dropped_count[0];
      ce_error_seen <= ce_error_count[0];
    end
  end

endmodule
