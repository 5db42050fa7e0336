// The migration tracker keeps one page move of the copy engine in each slot, and the slot
// registers drive the banks' slot copies directly. A request that a bank sends to the old frame is
// counted in the slot's current phase until its egress lane accepts it. A line request flips the
// phase and is granted once the older phase, and whatever the lanes held at the post, has drained.
// Commands arrive through the west-end port and pass a decode stage and an execute stage here.
// A committing slot stays busy until the port presents its commit done, and is freed two edges
// later, when that news has crossed back to the centre.

module rmu_tracker
  import rmu_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          reset_ready,
  input  logic                          scan_en,
  input  logic                          init_done,

  input  logic                          ce_cmd_valid,
  output logic                          ce_cmd_ready,
  input  logic [1:0]                    ce_cmd_op,
  input  logic [SLOT_BITS-1:0]          ce_cmd_slot,
  input  logic [PAGE_BITS-1:0]          ce_cmd_page,
  input  logic                          ce_cmd_old_device,
  input  logic [FRAME_BITS-1:0]         ce_cmd_old_frame,
  input  logic                          ce_cmd_new_device,
  input  logic [FRAME_BITS-1:0]         ce_cmd_new_frame,
  input  logic [LINE_BITS-1:0]          ce_cmd_line,
  output logic                          ce_rsp_valid,
  input  logic                          ce_rsp_ready,
  output logic [1:0]                    ce_rsp_status,
  output logic [SLOT_BITS-1:0]          ce_rsp_slot,
  output logic [LINE_BITS-1:0]          ce_rsp_line,

  output slot_view_t [MIGRATIONS-1:0]   slot_view,
  input  count_event_t [1:0]            steer_count,
  input  count_event_t [1:0][1:0]       accept_event,
  input  logic [1:0][1:0]               accept_pulse,
  input  logic [1:0][1:0][2:0]          lane_count,
  output install_t [1:0]                update,
  input  logic [1:0]                    update_ready,
  input  logic [1:0]                    update_done,

  input  logic [15:0]                   table_valid,
  input  logic [15:0][PAGE_BITS-1:0]    table_page,

  output logic [31:0]                   error_count,
  output logic [31:0]                   slot_busy
);

  localparam int SLOT_INDEX_BITS = $clog2(MIGRATIONS);
  localparam int FILL_ENTRIES = 2 ** FILL_ID_BITS;
  localparam int COMMAND_CREDITS = 4;
  localparam int RESPONSE_PLACES = 4;
  localparam int QUEUE_INDEX_BITS = $clog2(COMMAND_CREDITS);
  localparam int QUEUE_COUNT_BITS = $clog2(COMMAND_CREDITS + 1);
  localparam int RESPONSE_CREDIT_BITS = $clog2(RESPONSE_PLACES + 1);
  localparam int LANE_COUNT_BITS = 3;

  // A lane holds at most five entries, and up to two more accepted ones can still be on their
  // way back here, so a slot never has more than 14 requests counted.
  localparam int PHASE_COUNT_BITS = 4;

  // The flip reaches the bank copy one edge later, the last request steered with the old view
  // is counted at the next edge, and its count is registered here and added one edge after that.
  localparam int FLIP_DELAY = 3;

  // The slot reaches the bank copy and the Read compare one edge apart, so the last request that
  // passed Steer without it is pushed two edges after the post. The lane count that includes it
  // is registered at the egress and again here, and is loaded at the fifth edge.
  localparam int SNAPSHOT_DELAY = 5;

  // One-hot selects of slots, in a few gate levels
  function automatic logic [MIGRATIONS-1:0] below_any(input logic [MIGRATIONS-1:0] bits);
    logic [MIGRATIONS-1:0] below;
    for (int i = 0; i < MIGRATIONS; i++) begin
      below[i] = (bits & ((MIGRATIONS'(1) << i) - 1'b1)) != '0;
    end
    return below;
  endfunction

  function automatic logic [MIGRATIONS-1:0] lowest_one(input logic [MIGRATIONS-1:0] bits);
    return bits & ~below_any(bits);
  endfunction

  function automatic logic [MIGRATIONS-1:0] round_robin(input logic [MIGRATIONS-1:0] request,
                                                        input logic [MIGRATIONS-1:0] after_last);
    logic [MIGRATIONS-1:0] masked;
    masked = request & after_last;
    if (masked != '0) begin
      return lowest_one(masked);
    end
    return lowest_one(request);
  endfunction

  function automatic logic [SLOT_INDEX_BITS-1:0] slot_index(input logic [MIGRATIONS-1:0] select);
    logic [SLOT_INDEX_BITS-1:0] index;
    index = '0;
    for (int s = 0; s < MIGRATIONS; s++) begin
      index = index | ({SLOT_INDEX_BITS{select[s]}} & SLOT_INDEX_BITS'(s));
    end
    return index;
  endfunction

  // Input registers at the centre end of the long wires
  count_event_t [1:0]         steer_seen;
  count_event_t [1:0][1:0]    accept_seen;
  logic [1:0][1:0]            accept_pulse_seen;
  logic [1:0][1:0][2:0]       lane_seen;
  logic [1:0]                 update_done_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      steer_seen <= '0;
      accept_seen <= '0;
      accept_pulse_seen <= '0;
      lane_seen <= '0;
      update_done_seen <= '0;
    end else begin
      steer_seen <= steer_count;
      accept_seen <= accept_event;
      accept_pulse_seen <= accept_pulse;
      lane_seen <= lane_count;
      update_done_seen <= update_done;
    end
  end

  // West-end port
  logic                   west_valid;
  logic [1:0]             west_op;
  logic [SLOT_BITS-1:0]   west_slot;
  logic [PAGE_BITS-1:0]   west_page;
  logic                   west_old_device;
  logic [FRAME_BITS-1:0]  west_old_frame;
  logic                   west_new_device;
  logic [FRAME_BITS-1:0]  west_new_frame;
  logic [LINE_BITS-1:0]   west_line;
  logic [1:0]             command_return_centre;
  logic                   ce_rsp_centre_valid;
  logic [1:0]             ce_rsp_centre_status;
  logic [SLOT_BITS-1:0]   ce_rsp_centre_slot;
  logic [LINE_BITS-1:0]   ce_rsp_centre_line;
  logic                   response_return;
  logic                   commit_shown;
  logic [SLOT_BITS-1:0]   commit_shown_slot;

  rmu_tracker_port #(
    .COMMAND_CREDITS (COMMAND_CREDITS),
    .RESPONSE_PLACES (RESPONSE_PLACES)
  ) u_port (
    .clk                (clk),
    .reset              (reset),
    .reset_ready        (reset_ready),
    .scan_en            (scan_en),
    .init_done          (init_done),
    .ce_cmd_valid       (ce_cmd_valid),
    .ce_cmd_ready       (ce_cmd_ready),
    .ce_cmd_op          (ce_cmd_op),
    .ce_cmd_slot        (ce_cmd_slot),
    .ce_cmd_page        (ce_cmd_page),
    .ce_cmd_old_device  (ce_cmd_old_device),
    .ce_cmd_old_frame   (ce_cmd_old_frame),
    .ce_cmd_new_device  (ce_cmd_new_device),
    .ce_cmd_new_frame   (ce_cmd_new_frame),
    .ce_cmd_line        (ce_cmd_line),
    .ce_rsp_valid       (ce_rsp_valid),
    .ce_rsp_ready       (ce_rsp_ready),
    .ce_rsp_status      (ce_rsp_status),
    .ce_rsp_slot        (ce_rsp_slot),
    .ce_rsp_line        (ce_rsp_line),
    .command_valid      (west_valid),
    .command_op         (west_op),
    .command_slot       (west_slot),
    .command_page       (west_page),
    .command_old_device (west_old_device),
    .command_old_frame  (west_old_frame),
    .command_new_device (west_new_device),
    .command_new_frame  (west_new_frame),
    .command_line       (west_line),
    .command_return     (command_return_centre),
    .response_valid     (ce_rsp_centre_valid),
    .response_status    (ce_rsp_centre_status),
    .response_slot      (ce_rsp_centre_slot),
    .response_line      (ce_rsp_centre_line),
    .response_return    (response_return),
    .commit_shown       (commit_shown),
    .commit_shown_slot  (commit_shown_slot)
  );

  // Command registers at the centre end
  logic                   ce_cmd_centre_valid;
  logic [1:0]             ce_cmd_centre_op;
  logic [SLOT_BITS-1:0]   ce_cmd_centre_slot;
  logic [PAGE_BITS-1:0]   ce_cmd_centre_page;
  logic                   ce_cmd_centre_old_device;
  logic [FRAME_BITS-1:0]  ce_cmd_centre_old_frame;
  logic                   ce_cmd_centre_new_device;
  logic [FRAME_BITS-1:0]  ce_cmd_centre_new_frame;
  logic [LINE_BITS-1:0]   ce_cmd_centre_line;
  logic                   centre_clk;

  rmu_clock_gate u_centre_gate (
    .clk         (clk),
    .enable      (west_valid),
    .test_enable (scan_en),
    .gated_clk   (centre_clk)
  );

  always_ff @(posedge centre_clk) begin
    ce_cmd_centre_op <= west_op;
    ce_cmd_centre_slot <= west_slot;
    ce_cmd_centre_page <= west_page;
    ce_cmd_centre_old_device <= west_old_device;
    ce_cmd_centre_old_frame <= west_old_frame;
    ce_cmd_centre_new_device <= west_new_device;
    ce_cmd_centre_new_frame <= west_new_frame;
    ce_cmd_centre_line <= west_line;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ce_cmd_centre_valid <= 1'b0;
    end else begin
      ce_cmd_centre_valid <= west_valid;
    end
  end

  // Slot registers
  logic [MIGRATIONS-1:0]                                  slot_valid;
  logic [MIGRATIONS-1:0][PAGE_BITS-1:0]                   slot_page;
  logic [MIGRATIONS-1:0]                                  slot_old_device;
  logic [MIGRATIONS-1:0][FRAME_BITS-1:0]                  slot_old_frame;
  logic [MIGRATIONS-1:0]                                  slot_new_device;
  logic [MIGRATIONS-1:0][FRAME_BITS-1:0]                  slot_new_frame;
  logic [MIGRATIONS-1:0]                                  slot_bank;
  logic [MIGRATIONS-1:0][PROGRESS_BITS-1:0]               slot_progress;
  logic [MIGRATIONS-1:0]                                  slot_hold;
  logic [MIGRATIONS-1:0]                                  slot_granted;
  logic [MIGRATIONS-1:0]                                  slot_phase;
  logic [MIGRATIONS-1:0]                                  slot_committing;
  logic [MIGRATIONS-1:0]                                  commit_sent;
  logic [MIGRATIONS-1:0][1:0]                             flip_timer;
  logic [MIGRATIONS-1:0][1:0][PHASE_COUNT_BITS-1:0]       phase_count;
  logic [MIGRATIONS-1:0][1:0][1:0][LANE_COUNT_BITS-1:0]   snapshot;
  logic [MIGRATIONS-1:0]                                  snapshot_pending;
  logic [MIGRATIONS-1:0]                                  fills_clear;
  logic [MIGRATIONS-1:0]                                  update_sent;
  logic [MIGRATIONS-1:0]                                  update_finished;
  logic [MIGRATIONS-1:0]                                  grant_ready;
  logic [MIGRATIONS-1:0]                                  commit_ready;

  for (genvar s = 0; s < MIGRATIONS; s++) begin : g_view
    slot_view_t view;

    always_comb begin
      view.valid = slot_valid[s];
      view.page = slot_page[s];
      view.old_device = slot_old_device[s];
      view.old_frame = slot_old_frame[s];
      view.new_device = slot_new_device[s];
      view.new_frame = slot_new_frame[s];
      view.progress = slot_progress[s];
      view.hold = slot_hold[s];
      view.phase = slot_phase[s];
    end

    assign slot_view[s] = view;
  end

  assign slot_busy = 32'(slot_valid);

  // Decode stage: page compare against every slot
  logic [MIGRATIONS-1:0]  centre_select;
  logic [MIGRATIONS-1:0]  centre_page_match;

  logic                   decode_valid;
  logic [1:0]             decode_op;
  logic [SLOT_BITS-1:0]   decode_slot;
  logic [PAGE_BITS-1:0]   decode_page;
  logic                   decode_old_device;
  logic [FRAME_BITS-1:0]  decode_old_frame;
  logic                   decode_new_device;
  logic [FRAME_BITS-1:0]  decode_new_frame;
  logic [LINE_BITS-1:0]   decode_line;
  logic [MIGRATIONS-1:0]  decode_select;
  logic [MIGRATIONS-1:0]  decode_page_match;
  logic                   decode_same_page_ahead;
  logic                   decode_clk;

  always_comb begin
    for (int s = 0; s < MIGRATIONS; s++) begin
      centre_select[s] = ce_cmd_centre_slot == SLOT_BITS'(s);
      centre_page_match[s] = slot_page[s] == ce_cmd_centre_page;
    end
  end

  rmu_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (ce_cmd_centre_valid),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    decode_op <= ce_cmd_centre_op;
    decode_slot <= ce_cmd_centre_slot;
    decode_page <= ce_cmd_centre_page;
    decode_old_device <= ce_cmd_centre_old_device;
    decode_old_frame <= ce_cmd_centre_old_frame;
    decode_new_device <= ce_cmd_centre_new_device;
    decode_new_frame <= ce_cmd_centre_new_frame;
    decode_line <= ce_cmd_centre_line;
    decode_select <= centre_select;
    decode_page_match <= centre_page_match;
    decode_same_page_ahead <= ce_cmd_centre_page == decode_page;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= ce_cmd_centre_valid;
    end
  end

  // Execute stage: checks against the selected slot
  // The page compare was made against the slot pages of the cycle before, so a post executed in
  // that cycle is taken from its own register instead.
  logic                         posted_last;
  logic [MIGRATIONS-1:0]        posted_select;
  logic                         selected_valid;
  logic                         selected_hold;
  logic                         selected_granted;
  logic                         selected_committing;
  logic [PROGRESS_BITS-1:0]     selected_progress;
  logic                         page_held;
  logic                         line_is_next;
  logic                         command_error;
  logic                         execute_post;
  logic                         execute_line_request;
  logic                         execute_line_done;
  logic                         execute_commit;
  logic                         respond_now;
  logic [1:0]                   respond_status;
  logic [LINE_BITS-1:0]         respond_line;

  always_comb begin
    selected_valid = 1'b0;
    selected_hold = 1'b0;
    selected_granted = 1'b0;
    selected_committing = 1'b0;
    selected_progress = '0;
    for (int s = 0; s < MIGRATIONS; s++) begin
      selected_valid = selected_valid | (decode_select[s] & slot_valid[s]);
      selected_hold = selected_hold | (decode_select[s] & slot_hold[s]);
      selected_granted = selected_granted | (decode_select[s] & slot_granted[s]);
      selected_committing = selected_committing | (decode_select[s] & slot_committing[s]);
      selected_progress = selected_progress | ({PROGRESS_BITS{decode_select[s]}} & slot_progress[s]);
    end
  end

  assign page_held = ((decode_page_match & slot_valid & ~posted_select) != '0)
                  || (posted_last && decode_same_page_ahead);
  assign line_is_next = {1'b0, decode_line} == selected_progress;

  // A line request at progress 512 fails the line compare, since a line number stops at 511
  always_comb begin
    case (decode_op)
      OP_POST: command_error = (decode_select == '0) || selected_valid || page_held;
      OP_LINE_REQUEST: command_error = !selected_valid || selected_committing || selected_hold || !line_is_next;
      OP_LINE_DONE: command_error = !selected_valid || !selected_granted || !line_is_next;
      default: command_error = !selected_valid || selected_committing || selected_hold
                            || !selected_progress[LINE_BITS];
    endcase
  end

  assign execute_post = decode_valid && !command_error && (decode_op == OP_POST);
  assign execute_line_request = decode_valid && !command_error && (decode_op == OP_LINE_REQUEST);
  assign execute_line_done = decode_valid && !command_error && (decode_op == OP_LINE_DONE);
  assign execute_commit = decode_valid && !command_error && (decode_op == OP_COMMIT);

  assign respond_now = decode_valid && (command_error || (decode_op == OP_POST) || (decode_op == OP_LINE_DONE));
  assign respond_status = command_error ? STATUS_ERROR : STATUS_ACK;
  assign respond_line = (decode_op == OP_COMMIT) ? '0 : decode_line;

  // Errors are counted a cycle later, to keep the adder off the decode path
  logic error_seen;

  always_ff @(posedge clk) begin
    if (reset) begin
      posted_last <= 1'b0;
      posted_select <= '0;
      error_seen <= 1'b0;
      error_count <= '0;
    end else begin
      posted_last <= execute_post;
      posted_select <= execute_post ? decode_select : '0;
      error_seen <= decode_valid && command_error;
      if (error_seen) begin
        error_count <= error_count + 1'b1;
      end
    end
  end

  // Immediate response queue
  logic [1:0]                   queue_status [COMMAND_CREDITS];
  logic [SLOT_BITS-1:0]         queue_slot [COMMAND_CREDITS];
  logic [LINE_BITS-1:0]         queue_line [COMMAND_CREDITS];
  logic [QUEUE_INDEX_BITS-1:0]  queue_head;
  logic [QUEUE_INDEX_BITS-1:0]  queue_tail;
  logic [QUEUE_COUNT_BITS-1:0]  queue_count;
  logic                         queue_pop;

  always_ff @(posedge clk) begin
    if (respond_now) begin
      queue_status[queue_tail] <= respond_status;
      queue_slot[queue_tail] <= decode_slot;
      queue_line[queue_tail] <= respond_line;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      queue_head <= queue_head + QUEUE_INDEX_BITS'(queue_pop);
      queue_tail <= queue_tail + QUEUE_INDEX_BITS'(respond_now);
      queue_count <= queue_count + QUEUE_COUNT_BITS'(respond_now) - QUEUE_COUNT_BITS'(queue_pop);
    end
  end

  // Command credits go back when the response leaves the queue, or at once for a command whose
  // response comes later
  always_ff @(posedge clk) begin
    if (reset) begin
      command_return_centre <= '0;
    end else begin
      command_return_centre <= 2'(queue_pop) + 2'(decode_valid && !respond_now);
    end
  end

  // Grant and commit-done conditions
  logic [MIGRATIONS-1:0]                    snapshot_clear;

  always_comb begin
    for (int s = 0; s < MIGRATIONS; s++) begin
      snapshot_clear[s] = !snapshot_pending[s] && (snapshot[s] == '0);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_ready <= '0;
      commit_ready <= '0;
    end else begin
      for (int s = 0; s < MIGRATIONS; s++) begin
        grant_ready[s] <= slot_valid[s] && slot_hold[s] && !slot_granted[s] && (flip_timer[s] == '0)
                       && (phase_count[s][!slot_phase[s]] == '0) && snapshot_clear[s];
        commit_ready[s] <= slot_valid[s] && slot_committing[s] && update_finished[s] && (flip_timer[s] == '0)
                        && (phase_count[s] == '0) && snapshot_clear[s] && fills_clear[s];
      end
    end
  end

  // Response choice
  // The queue and the pending grants and commit dones take turns, and the slots are served
  // round robin.
  logic [MIGRATIONS-1:0]            deferred_request;
  logic                             deferred_any;
  logic [MIGRATIONS-1:0]            deferred_select;
  logic [MIGRATIONS-1:0]            deferred_after;
  logic [LINE_BITS-1:0]             deferred_line;
  logic                             favour_deferred;
  logic [RESPONSE_CREDIT_BITS-1:0]  response_credits;
  logic                             response_return_centre;
  logic                             send_allowed;
  logic                             choose_queue;
  logic                             choose_deferred;
  logic [MIGRATIONS-1:0]            grant_taken;
  logic [MIGRATIONS-1:0]            commit_taken;

  // A commit done handed to the port is no longer offered
  always_comb begin
    for (int s = 0; s < MIGRATIONS; s++) begin
      deferred_request[s] = (grant_ready[s] && slot_hold[s] && !slot_granted[s])
                         || (commit_ready[s] && slot_committing[s] && !commit_sent[s]);
    end
    deferred_any = deferred_request != '0;
    deferred_select = round_robin(deferred_request, deferred_after);
    deferred_line = '0;
    for (int s = 0; s < MIGRATIONS; s++) begin
      deferred_line = deferred_line | ({LINE_BITS{deferred_select[s]}} & slot_progress[s][LINE_BITS-1:0]);
    end
  end

  assign send_allowed = (response_credits != '0) || response_return_centre;
  assign choose_queue = send_allowed && (queue_count != '0) && (!deferred_any || !favour_deferred);
  assign choose_deferred = send_allowed && deferred_any && ((queue_count == '0) || favour_deferred);
  assign queue_pop = choose_queue;
  assign grant_taken = choose_deferred ? (deferred_select & ~slot_committing) : '0;
  assign commit_taken = choose_deferred ? (deferred_select & slot_committing) : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      response_credits <= RESPONSE_CREDIT_BITS'(RESPONSE_PLACES);
      response_return_centre <= 1'b0;
      favour_deferred <= 1'b0;
      deferred_after <= '0;
      ce_rsp_centre_valid <= 1'b0;
      ce_rsp_centre_status <= '0;
      ce_rsp_centre_slot <= '0;
      ce_rsp_centre_line <= '0;
    end else begin
      response_return_centre <= response_return;
      response_credits <= response_credits + RESPONSE_CREDIT_BITS'(response_return_centre)
                        - RESPONSE_CREDIT_BITS'(choose_queue || choose_deferred);
      if (choose_queue) begin
        favour_deferred <= 1'b1;
      end else if (choose_deferred) begin
        favour_deferred <= 1'b0;
      end
      if (choose_deferred) begin
        deferred_after <= below_any(deferred_select);
      end
      ce_rsp_centre_valid <= choose_queue || choose_deferred;
      if (choose_queue) begin
        ce_rsp_centre_status <= queue_status[queue_head];
        ce_rsp_centre_slot <= queue_slot[queue_head];
        ce_rsp_centre_line <= queue_line[queue_head];
      end else if (commit_taken != '0) begin
        ce_rsp_centre_status <= STATUS_COMMIT_DONE;
        ce_rsp_centre_slot <= SLOT_BITS'(slot_index(deferred_select));
        ce_rsp_centre_line <= '0;
      end else begin
        ce_rsp_centre_status <= STATUS_GRANT;
        ce_rsp_centre_slot <= SLOT_BITS'(slot_index(deferred_select));
        ce_rsp_centre_line <= deferred_line;
      end
    end
  end

  // Commit done presented at the port, registered at the centre end of the long wires
  logic                     commit_shown_centre;
  logic [SLOT_BITS-1:0]     commit_shown_slot_centre;
  logic [MIGRATIONS-1:0]    commit_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      commit_shown_centre <= 1'b0;
      commit_shown_slot_centre <= '0;
    end else begin
      commit_shown_centre <= commit_shown;
      commit_shown_slot_centre <= commit_shown_slot;
    end
  end

  always_comb begin
    for (int s = 0; s < MIGRATIONS; s++) begin
      commit_free[s] = commit_shown_centre && (commit_shown_slot_centre == SLOT_BITS'(s));
    end
  end

  // In-place updates
  // At most one update is outstanding in each bank, so update_done needs no slot number. An update
  // stays offered until the bank's update_ready takes it. One update is sent a cycle.
  logic [1:0]                         update_busy;
  logic [1:0][SLOT_INDEX_BITS-1:0]    update_slot;
  logic [MIGRATIONS-1:0]              update_request;
  logic [MIGRATIONS-1:0]              update_select;
  logic                               update_send;
  logic                               update_bank;
  install_t                           update_next;
  logic [MIGRATIONS-1:0]              update_done_select;

  always_comb begin
    for (int s = 0; s < MIGRATIONS; s++) begin
      update_request[s] = slot_valid[s] && slot_committing[s] && !update_sent[s] && !update_busy[slot_bank[s]];
    end
    update_select = lowest_one(update_request);
    update_send = update_request != '0;
    update_bank = (update_select & slot_bank) != '0;
    update_next = '0;
    update_next.valid = 1'b1;
    for (int s = 0; s < MIGRATIONS; s++) begin
      update_next.page = update_next.page | ({PAGE_BITS{update_select[s]}} & slot_page[s]);
      update_next.device = update_next.device | (update_select[s] & slot_new_device[s]);
      update_next.frame = update_next.frame | ({FRAME_BITS{update_select[s]}} & slot_new_frame[s]);
    end
    for (int s = 0; s < MIGRATIONS; s++) begin
      update_done_select[s] = (update_done_seen[0] && (update_slot[0] == SLOT_INDEX_BITS'(s)))
                           || (update_done_seen[1] && (update_slot[1] == SLOT_INDEX_BITS'(s)));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      update_busy <= '0;
      update_slot <= '0;
      update <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (update_send && (update_bank == 1'(b))) begin
          update_busy[b] <= 1'b1;
          update_slot[b] <= slot_index(update_select);
          update[b] <= update_next;
        end else begin
          if (update_ready[b]) begin
            update[b].valid <= 1'b0;
          end
          if (update_done_seen[b]) begin
            update_busy[b] <= 1'b0;
          end
        end
      end
    end
  end

  // Snapshot load, SNAPSHOT_DELAY edges after the post
  logic [SNAPSHOT_DELAY-1:0]                        post_delay_valid;
  logic [SNAPSHOT_DELAY-1:0][SLOT_INDEX_BITS-1:0]   post_delay_slot;
  logic [SLOT_INDEX_BITS-1:0]                       decode_index;
  logic [MIGRATIONS-1:0]                            snapshot_load;

  always_comb begin
    decode_index = slot_index(decode_select);
    for (int s = 0; s < MIGRATIONS; s++) begin
      snapshot_load[s] = post_delay_valid[SNAPSHOT_DELAY-1]
                      && (post_delay_slot[SNAPSHOT_DELAY-1] == SLOT_INDEX_BITS'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      post_delay_valid <= '0;
      post_delay_slot <= '0;
    end else begin
      post_delay_valid <= {post_delay_valid[SNAPSHOT_DELAY-2:0], execute_post};
      post_delay_slot <= {post_delay_slot[SNAPSHOT_DELAY-2:0], decode_index};
    end
  end

  // Outstanding fills of a committing page
  // No fill for a page can start once the banks see its slot, because every request to the page
  // then matches the slot and never misses. So a committing slot needs a single look at the fill
  // table that finds no entry for its page. The committing slots take turns at one compare, which
  // is split over three cycles and runs while the in-place update is on its way.
  logic [MIGRATIONS-1:0]          check_request;
  logic [MIGRATIONS-1:0]          check_pick;
  logic [MIGRATIONS-1:0]          check_after;
  logic [MIGRATIONS-1:0]          check_select;
  logic [MIGRATIONS-1:0]          check_compare;
  logic [PAGE_BITS-1:0]           check_page_next;
  logic [PAGE_BITS-1:0]           check_page;
  logic [FILL_ENTRIES-1:0]        table_match;
  logic [MIGRATIONS-1:0]          check_passed;

  always_comb begin
    for (int s = 0; s < MIGRATIONS; s++) begin
      check_request[s] = slot_valid[s] && slot_committing[s] && !fills_clear[s];
    end
    check_pick = round_robin(check_request, check_after);
    check_page_next = '0;
    for (int s = 0; s < MIGRATIONS; s++) begin
      check_page_next = check_page_next | ({PAGE_BITS{check_select[s]}} & slot_page[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      check_after <= '0;
      check_select <= '0;
      check_compare <= '0;
      check_page <= '0;
    end else begin
      if (check_request != '0) begin
        check_after <= below_any(check_pick);
      end
      check_select <= check_pick;
      check_compare <= check_select;
      check_page <= check_page_next;
    end
  end

  always_comb begin
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      table_match[e] = table_valid[e] && (table_page[e] == check_page);
    end
    check_passed = (table_match == '0) ? check_compare : '0;
  end

  // Count events of each slot, from its own bank
  logic [1:0][1:0][MIGRATIONS-1:0]        steer_select;
  logic [1:0][1:0][1:0][MIGRATIONS-1:0]   accept_select;
  logic [MIGRATIONS-1:0][1:0]             count_up;
  logic [MIGRATIONS-1:0][1:0][1:0]        count_down;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int p = 0; p < 2; p++) begin
        for (int s = 0; s < MIGRATIONS; s++) begin
          steer_select[b][p][s] = steer_seen[b].valid && (steer_seen[b].phase == 1'(p))
                               && (steer_seen[b].slot == SLOT_BITS'(s));
          for (int l = 0; l < 2; l++) begin
            accept_select[b][l][p][s] = accept_seen[b][l].valid && (accept_seen[b][l].phase == 1'(p))
                                     && (accept_seen[b][l].slot == SLOT_BITS'(s));
          end
        end
      end
    end
    for (int s = 0; s < MIGRATIONS; s++) begin
      for (int p = 0; p < 2; p++) begin
        count_up[s][p] = steer_select[slot_bank[s]][p][s];
        count_down[s][p] = 2'(accept_select[slot_bank[s]][0][p][s]) + 2'(accept_select[slot_bank[s]][1][p][s]);
      end
    end
  end

  // Slot mapping fields, loaded only by a post
  logic post_bank;

  always_comb begin
    logic [SET_BITS:0] folded;
    folded = page_hash(decode_page);
    post_bank = folded[0];
  end

  for (genvar s = 0; s < MIGRATIONS; s++) begin : g_mapping
    logic                   post_load;
    logic                   mapping_clk;
    logic [PAGE_BITS-1:0]   page;
    logic                   old_device;
    logic [FRAME_BITS-1:0]  old_frame;
    logic                   new_device;
    logic [FRAME_BITS-1:0]  new_frame;
    logic                   bank;

    assign post_load = execute_post && decode_select[s];

    rmu_clock_gate u_gate (
      .clk         (clk),
      .enable      (post_load),
      .test_enable (scan_en),
      .gated_clk   (mapping_clk)
    );

    always_ff @(posedge mapping_clk) begin
      page <= decode_page;
      old_device <= decode_old_device;
      old_frame <= decode_old_frame;
      new_device <= decode_new_device;
      new_frame <= decode_new_frame;
      bank <= post_bank;
    end

    assign slot_page[s] = page;
    assign slot_old_device[s] = old_device;
    assign slot_old_frame[s] = old_frame;
    assign slot_new_device[s] = new_device;
    assign slot_new_frame[s] = new_frame;
    assign slot_bank[s] = bank;
  end

  // Slot state
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
      slot_progress <= '0;
      slot_hold <= '0;
      slot_granted <= '0;
      slot_phase <= '0;
      slot_committing <= '0;
      commit_sent <= '0;
      flip_timer <= '0;
      phase_count <= '0;
      snapshot <= '0;
      snapshot_pending <= '0;
      fills_clear <= '0;
      update_sent <= '0;
      update_finished <= '0;
    end else begin
      for (int s = 0; s < MIGRATIONS; s++) begin
        // Commands
        if (execute_post && decode_select[s]) begin
          slot_valid[s] <= 1'b1;
          slot_progress[s] <= PROGRESS_BITS'(decode_line);
          slot_hold[s] <= 1'b0;
          slot_granted[s] <= 1'b0;
          slot_phase[s] <= 1'b0;
          slot_committing[s] <= 1'b0;
          commit_sent[s] <= 1'b0;
          snapshot_pending[s] <= 1'b1;
          update_sent[s] <= 1'b0;
          update_finished[s] <= 1'b0;
        end
        if (execute_line_request && decode_select[s]) begin
          slot_hold[s] <= 1'b1;
          slot_granted[s] <= 1'b0;
          slot_phase[s] <= !slot_phase[s];
        end
        if (execute_line_done && decode_select[s]) begin
          slot_progress[s] <= slot_progress[s] + 1'b1;
          slot_hold[s] <= 1'b0;
          slot_granted[s] <= 1'b0;
        end
        if (execute_commit && decode_select[s]) begin
          slot_committing[s] <= 1'b1;
        end

        // Grant and commit done
        if (grant_taken[s]) begin
          slot_granted[s] <= 1'b1;
        end
        if (commit_taken[s]) begin
          commit_sent[s] <= 1'b1;
        end
        if (commit_free[s]) begin
          slot_valid[s] <= 1'b0;
          slot_committing[s] <= 1'b0;
          commit_sent[s] <= 1'b0;
        end

        // Delay after a phase flip, and after a commit for the last line's counts
        if ((execute_line_request || execute_commit) && decode_select[s]) begin
          flip_timer[s] <= 2'(FLIP_DELAY);
        end else if (flip_timer[s] != '0) begin
          flip_timer[s] <= flip_timer[s] - 1'b1;
        end

        // Phase counts
        for (int p = 0; p < 2; p++) begin
          phase_count[s][p] <= phase_count[s][p] + PHASE_COUNT_BITS'(count_up[s][p])
                            - PHASE_COUNT_BITS'(count_down[s][p]);
        end

        // Post snapshot of every egress lane
        if (snapshot_load[s]) begin
          snapshot_pending[s] <= 1'b0;
        end
        for (int b = 0; b < 2; b++) begin
          for (int l = 0; l < 2; l++) begin
            if (snapshot_load[s]) begin
              snapshot[s][b][l] <= lane_seen[b][l];
            end else if (accept_pulse_seen[b][l] && (snapshot[s][b][l] != '0)) begin
              snapshot[s][b][l] <= snapshot[s][b][l] - 1'b1;
            end
          end
        end

        if (execute_post && decode_select[s]) begin
          fills_clear[s] <= 1'b0;
        end else if (check_passed[s]) begin
          fills_clear[s] <= 1'b1;
        end

        // In-place update
        if (update_select[s]) begin
          update_sent[s] <= 1'b1;
        end
        if (update_done_select[s]) begin
          update_finished[s] <= 1'b1;
        end
      end
    end
  end

  // A count must never go below zero or wrap
  // The checks start after the first reset, because the state before it is arbitrary. The
  // marker takes its pattern in reset, so a start from all zeros or all ones leaves them off.
  logic [7:0] checks_armed;

  always @(posedge clk) begin
    if (reset) begin
      checks_armed <= CHECKS_ARMED;
    end
    if (!reset && checks_armed == CHECKS_ARMED) begin
      for (int s = 0; s < MIGRATIONS; s++) begin
        for (int p = 0; p < 2; p++) begin
          assert ((PHASE_COUNT_BITS + 1)'(phase_count[s][p]) + (PHASE_COUNT_BITS + 1)'(count_up[s][p])
                  >= (PHASE_COUNT_BITS + 1)'(count_down[s][p]))
          else $error("slot %0d phase %0d count below zero", s, p);
          assert ((PHASE_COUNT_BITS + 1)'(phase_count[s][p]) + (PHASE_COUNT_BITS + 1)'(count_up[s][p])
                  <= (PHASE_COUNT_BITS + 1)'((2 ** PHASE_COUNT_BITS) - 1))
          else $error("slot %0d phase %0d count overflow", s, p);
        end
        assert (slot_valid[s] || (phase_count[s] == '0))
        else $error("slot %0d is free with requests counted", s);
        assert (!commit_free[s] || (slot_valid[s] && slot_committing[s] && commit_sent[s]))
        else $error("slot %0d commit done presented without its commit", s);
      end
    end
  end

endmodule
