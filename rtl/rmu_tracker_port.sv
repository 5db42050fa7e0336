// West-end registers of the copy-engine port. A command is taken only against a credit for a
// place in the tracker's response queue, so the tracker never has to stall a command it has
// started. Responses wait here in the output register and a short queue behind it, and the
// tracker holds one credit for each of these places. The port tells the tracker which slot's
// commit done it presents, at the edge at which it presents it, since the slot is busy until then.

module rmu_tracker_port
  import rmu_pkg::*;
#(
  parameter int COMMAND_CREDITS = 4,
  parameter int RESPONSE_PLACES = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   reset_ready,
  input  logic                   scan_en,
  input  logic                   init_done,

  input  logic                   ce_cmd_valid,
  output logic                   ce_cmd_ready,
  input  logic [1:0]             ce_cmd_op,
  input  logic [SLOT_BITS-1:0]   ce_cmd_slot,
  input  logic [PAGE_BITS-1:0]   ce_cmd_page,
  input  logic                   ce_cmd_old_device,
  input  logic [FRAME_BITS-1:0]  ce_cmd_old_frame,
  input  logic                   ce_cmd_new_device,
  input  logic [FRAME_BITS-1:0]  ce_cmd_new_frame,
  input  logic [LINE_BITS-1:0]   ce_cmd_line,
  output logic                   ce_rsp_valid,
  input  logic                   ce_rsp_ready,
  output logic [1:0]             ce_rsp_status,
  output logic [SLOT_BITS-1:0]   ce_rsp_slot,
  output logic [LINE_BITS-1:0]   ce_rsp_line,

  output logic                   command_valid,
  output logic [1:0]             command_op,
  output logic [SLOT_BITS-1:0]   command_slot,
  output logic [PAGE_BITS-1:0]   command_page,
  output logic                   command_old_device,
  output logic [FRAME_BITS-1:0]  command_old_frame,
  output logic                   command_new_device,
  output logic [FRAME_BITS-1:0]  command_new_frame,
  output logic [LINE_BITS-1:0]   command_line,
  input  logic [1:0]             command_return,

  input  logic                   response_valid,
  input  logic [1:0]             response_status,
  input  logic [SLOT_BITS-1:0]   response_slot,
  input  logic [LINE_BITS-1:0]   response_line,
  output logic                   response_return,
  output logic                   commit_shown,
  output logic [SLOT_BITS-1:0]   commit_shown_slot
);

  localparam int CREDIT_BITS = $clog2(COMMAND_CREDITS + 1);
  localparam int QUEUE_DEPTH = RESPONSE_PLACES - 1;
  localparam int QUEUE_INDEX_BITS = $clog2(QUEUE_DEPTH);
  localparam int QUEUE_COUNT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int RESPONSE_BITS = 2 + SLOT_BITS + LINE_BITS;

  // Command input registers
  logic                   ce_cmd_west_ready;
  logic                   ce_cmd_west_valid;
  logic [1:0]             ce_cmd_west_op;
  logic [SLOT_BITS-1:0]   ce_cmd_west_slot;
  logic [PAGE_BITS-1:0]   ce_cmd_west_page;
  logic                   ce_cmd_west_old_device;
  logic [FRAME_BITS-1:0]  ce_cmd_west_old_frame;
  logic                   ce_cmd_west_new_device;
  logic [FRAME_BITS-1:0]  ce_cmd_west_new_frame;
  logic [LINE_BITS-1:0]   ce_cmd_west_line;
  logic                   take;
  logic                   command_clk;

  assign take = ce_cmd_valid && ce_cmd_west_ready;

  rmu_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    ce_cmd_west_op <= ce_cmd_op;
    ce_cmd_west_slot <= ce_cmd_slot;
    ce_cmd_west_page <= ce_cmd_page;
    ce_cmd_west_old_device <= ce_cmd_old_device;
    ce_cmd_west_old_frame <= ce_cmd_old_frame;
    ce_cmd_west_new_device <= ce_cmd_new_device;
    ce_cmd_west_new_frame <= ce_cmd_new_frame;
    ce_cmd_west_line <= ce_cmd_line;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ce_cmd_west_valid <= 1'b0;
    end else begin
      ce_cmd_west_valid <= take;
    end
  end

  assign command_valid = ce_cmd_west_valid;
  assign command_op = ce_cmd_west_op;
  assign command_slot = ce_cmd_west_slot;
  assign command_page = ce_cmd_west_page;
  assign command_old_device = ce_cmd_west_old_device;
  assign command_old_frame = ce_cmd_west_old_frame;
  assign command_new_device = ce_cmd_west_new_device;
  assign command_new_frame = ce_cmd_west_new_frame;
  assign command_line = ce_cmd_west_line;

  // Command credits and ready
  // The ready register takes its reset from the earlier synchronizer stage, so it is low before
  // the logic behind it enters reset. It rises with the L2 readys, two edges after both banks
  // report their initialization done.
  logic [CREDIT_BITS-1:0]  command_credits_west;
  logic [CREDIT_BITS-1:0]  credits_next;
  logic [1:0]              command_return_west;
  logic                    command_enable_west;

  assign credits_next = command_credits_west + CREDIT_BITS'(command_return_west) - CREDIT_BITS'(take);

  always_ff @(posedge clk) begin
    if (reset) begin
      command_credits_west <= CREDIT_BITS'(COMMAND_CREDITS);
      command_return_west <= '0;
      command_enable_west <= 1'b0;
    end else begin
      command_credits_west <= credits_next;
      command_return_west <= command_return;
      command_enable_west <= init_done;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_ready) begin
      ce_cmd_west_ready <= 1'b0;
    end else begin
      ce_cmd_west_ready <= command_enable_west && (credits_next != '0);
    end
  end

  assign ce_cmd_ready = ce_cmd_west_ready;

  // Response output register and queue
  logic                          ce_rsp_west_valid;
  logic [RESPONSE_BITS-1:0]      ce_rsp_west_value;
  logic [RESPONSE_BITS-1:0]      ce_rsp_west_queue [QUEUE_DEPTH];
  logic [QUEUE_INDEX_BITS-1:0]   queue_head;
  logic [QUEUE_INDEX_BITS-1:0]   queue_tail;
  logic [QUEUE_COUNT_BITS-1:0]   queue_count;
  logic [RESPONSE_BITS-1:0]      incoming;
  logic                          out_free;
  logic                          take_queue;
  logic                          take_incoming;
  logic                          to_queue;
  logic                          ce_rsp_west_return;
  logic [RESPONSE_BITS-1:0]      loaded;
  logic                          commit_shown_west;
  logic [SLOT_BITS-1:0]          commit_shown_slot_west;

  assign incoming = {response_status, response_slot, response_line};
  assign out_free = !ce_rsp_west_valid || ce_rsp_ready;
  assign take_queue = out_free && (queue_count != '0);
  assign take_incoming = out_free && (queue_count == '0) && response_valid;
  assign to_queue = response_valid && !take_incoming;
  assign loaded = take_queue ? ce_rsp_west_queue[queue_head] : incoming;

  function automatic logic [QUEUE_INDEX_BITS-1:0] queue_next(input logic [QUEUE_INDEX_BITS-1:0] index);
    logic [QUEUE_INDEX_BITS-1:0] next;
    next = index + 1'b1;
    if (index == QUEUE_INDEX_BITS'(QUEUE_DEPTH - 1)) begin
      next = '0;
    end
    return next;
  endfunction

  always_ff @(posedge clk) begin
    if (to_queue) begin
      ce_rsp_west_queue[queue_tail] <= incoming;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (take_queue) begin
        queue_head <= queue_next(queue_head);
      end
      if (to_queue) begin
        queue_tail <= queue_next(queue_tail);
      end
      queue_count <= queue_count + QUEUE_COUNT_BITS'(to_queue) - QUEUE_COUNT_BITS'(take_queue);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ce_rsp_west_valid <= 1'b0;
      ce_rsp_west_value <= '0;
      ce_rsp_west_return <= 1'b0;
    end else begin
      if (out_free) begin
        ce_rsp_west_valid <= take_queue || take_incoming;
      end
      if (take_queue || take_incoming) begin
        ce_rsp_west_value <= loaded;
      end
      ce_rsp_west_return <= ce_rsp_west_valid && ce_rsp_ready;
    end
  end

  // A commit done is presented from the edge that loads it into the output register
  always_ff @(posedge clk) begin
    if (reset) begin
      commit_shown_west <= 1'b0;
      commit_shown_slot_west <= '0;
    end else begin
      commit_shown_west <= (take_queue || take_incoming)
                        && (loaded[RESPONSE_BITS-1 -: 2] == STATUS_COMMIT_DONE);
      if (take_queue || take_incoming) begin
        commit_shown_slot_west <= loaded[LINE_BITS +: SLOT_BITS];
      end
    end
  end

  assign response_return = ce_rsp_west_return;
  assign commit_shown = commit_shown_west;
  assign commit_shown_slot = commit_shown_slot_west;
  assign ce_rsp_valid = ce_rsp_west_valid;
  assign {ce_rsp_status, ce_rsp_slot, ce_rsp_line} = ce_rsp_west_value;

  // The tracker sends only against a credit, so the queue never overflows
  // The check starts after the first reset, as in the tracker.
  logic [7:0] checks_armed;

  always @(posedge clk) begin
    if (reset) begin
      checks_armed <= CHECKS_ARMED;
    end
    if (!reset && checks_armed == CHECKS_ARMED) begin
      assert (!to_queue || queue_count < QUEUE_COUNT_BITS'(QUEUE_DEPTH))
      else $error("copy-engine response queue overflow");
    end
  end

endmodule
