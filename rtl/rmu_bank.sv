// Remap-cache bank: four ways of page mappings, the read and write counters of the cached pages and
// a replay buffer for parked requests. One operation issues per cycle and then passes Read and Steer
// without stalls: the init sweep, a way write, an in-place update, a fill install, a replay, a counter
// query or the queue head. At Steer a request goes to an egress lane with the mapping of its migration
// slot or of its cache way, or parks in the replay buffer until its fill, held line or older request
// to the same page lets it go.
module rmu_bank
  import rmu_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic                          queue_valid,
  input  request_t                      queue_head,
  output logic                          queue_pop,

  input  slot_view_t [MIGRATIONS-1:0]   slot_view,
  output count_event_t                  steer_count,

  input  install_t                      update,
  output logic                          update_ready,
  output logic                          update_done,

  output egress_entry_t                 egress_entry,
  output logic [1:0]                    egress_push,
  input  logic [1:0]                    egress_accept,

  output fill_request_t                 fill_request,
  input  install_t                      install,
  output logic                          install_credit,
  output logic                          install_done_valid,
  output logic [FILL_ID_BITS-2:0]       install_done_id,

  output hot_report_t                   hot_report,
  input  logic                          epoch_tick,
  input  config_t                       settings,

  input  query_t                        query,
  output logic                          query_done,
  output logic [COUNT_BITS-1:0]         query_count,

  output logic                          init_done,
  output logic [31:0]                   hit_count,
  output logic [31:0]                   miss_count
);

  // Assertions hold only after a reset, because the state before the first one is arbitrary.
  // The marker takes its pattern in reset, so a start from all zeros or all ones leaves them off.
  logic [7:0] checks_armed;

  always @(posedge clk) begin
    if (reset) begin
      checks_armed <= CHECKS_ARMED;
    end
  end

  localparam int ENTRY_BITS = $clog2(REPLAY_ENTRIES);
  localparam int SLOT_INDEX_BITS = $clog2(MIGRATIONS);
  localparam int LANE_PLACES = 5;

  localparam logic [2:0] KIND_WAY_WRITE = 3'd1;
  localparam logic [2:0] KIND_REQUEST = 3'd2;
  localparam logic [2:0] KIND_INSTALL = 3'd3;
  localparam logic [2:0] KIND_UPDATE = 3'd4;
  localparam logic [2:0] KIND_QUERY = 3'd5;

  // One operation in the pipeline. A query keeps its counter kind in request.write.
  typedef struct packed {
    logic [2:0]               kind;
    logic                     replay;
    logic [ENTRY_BITS-1:0]    entry;
    request_t                 request;
    logic                     device;
    logic [FRAME_BITS-1:0]    frame;
    logic [FILL_ID_BITS-2:0]  id;
    logic [1:0]               way;
  } operation_t;

  function automatic logic [63:0] entry_word(input logic [PAGE_BITS-1:0] page, input logic device,
                                             input logic [FRAME_BITS-1:0] frame);
    logic [63:0] word;
    word = '0;
    word[0] = 1'b1;
    word[32:1] = page;
    word[33] = device;
    word[57:34] = frame;
    word[58] = ^word[57:0];
    return word;
  endfunction

  function automatic logic [1:0] encode_way(input logic [WAYS-1:0] ways);
    logic [1:0] way;
    way = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (ways[w]) begin
        way = 2'(w);
      end
    end
    return way;
  endfunction

  // Input registers at the bank end of the long wires
  // The other bank registers the same values, and flat synthesis would merge the two copies
  // and feed this bank from across the centre. keep holds a copy in each bank.
  slot_view_t [MIGRATIONS-1:0]  slot_copy;
  logic                         tick;
  logic                         count_enable;
  logic [COUNT_BITS-1:0]        read_threshold;
  logic [COUNT_BITS-1:0]        write_threshold;
  query_t                       query_pending;

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_copy <= '0;
      tick <= 1'b0;
      count_enable <= 1'b0;
      read_threshold <= '0;
      write_threshold <= '0;
    end else begin
      slot_copy <= slot_view;
      tick <= epoch_tick;
      count_enable <= settings.count_enable;
      read_threshold <= settings.read_threshold;
      write_threshold <= settings.write_threshold;
    end
  end

  // Install queue and update place
  logic      install_head_valid;
  install_t  install_head;
  logic      choose_install;
  logic      choose_update;
  logic [SET_BITS-1:0] install_set;

  rmu_bank_install_queue u_install_queue (
    .clk        (clk),
    .reset      (reset),
    .push       (install),
    .pop        (choose_install),
    .head_valid (install_head_valid),
    .head       (install_head),
    .head_set   (install_set)
  );

  // The tracker keeps an update offered until update_ready, so one place is enough
  logic                   update_head_valid;
  logic [PAGE_BITS-1:0]   update_page;
  logic                   update_device;
  logic [FRAME_BITS-1:0]  update_frame;
  logic [SET_BITS-1:0]    update_set;
  logic [SET_BITS:0]      update_hash;

  assign update_head_valid = !update_ready;
  assign update_hash = page_hash(update.page);

  always_ff @(posedge clk) begin
    if (reset) begin
      update_ready <= 1'b1;
    end else if (update.valid && update_ready) begin
      update_ready <= 1'b0;
    end else if (choose_update) begin
      update_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (update.valid && update_ready) begin
      update_page <= update.page;
      update_device <= update.device;
      update_frame <= update.frame;
      update_set <= update_hash[SET_BITS:1];
    end
  end

  // Pipeline registers and state used across stages
  operation_t               issue_operation;
  operation_t               read_operation;
  logic [SET_BITS-1:0]      init_set;
  logic [2:0]               reserved [2];
  logic [1:0]               victim;

  logic                     write_pending;
  logic [SET_BITS-1:0]      write_set;
  logic [1:0]               write_way;
  logic [63:0]              write_word;
  logic                     write_keeps;
  logic                     issue_write_keeps;

  // Replay buffer
  logic [REPLAY_ENTRIES-1:0]    replay_match;
  logic [REPLAY_ENTRIES-1:0]    replay_valid;
  logic [ENTRY_BITS:0]          replay_occupancy;
  logic [ENTRY_BITS-1:0]        replay_free;
  logic                         replay_select_valid;
  logic [ENTRY_BITS-1:0]        replay_select_index;
  request_t                     replay_select_request;
  logic                         choose_replay;
  logic                         park_allocate;
  logic                         park_retire;
  logic                         park_repark;
  logic                         park_wait;
  logic                         park_held;
  logic [SLOT_INDEX_BITS-1:0]   park_slot;
  logic [REPLAY_ENTRIES-1:0]    park_older;
  logic [REPLAY_ENTRIES-1:0]    wake;
  logic [MIGRATIONS-1:0]        slot_holding;
  logic [MIGRATIONS-1:0]        slot_parity;

  always_comb begin
    for (int s = 0; s < MIGRATIONS; s++) begin
      slot_holding[s] = slot_copy[s].valid && slot_copy[s].hold;
      slot_parity[s] = slot_copy[s].progress[0];
    end
  end

  rmu_bank_replay #(
    .ENTRY_BITS      (ENTRY_BITS),
    .SLOT_INDEX_BITS (SLOT_INDEX_BITS)
  ) u_replay (
    .clk              (clk),
    .reset            (reset),
    .compare_page     (issue_operation.request.page),
    .compare_match    (replay_match),
    .entry_valid      (replay_valid),
    .occupancy        (replay_occupancy),
    .free_index       (replay_free),
    .select_valid     (replay_select_valid),
    .select_index     (replay_select_index),
    .select_request   (replay_select_request),
    .select_taken     (choose_replay),
    .allocate         (park_allocate),
    .allocate_request (read_operation.request),
    .allocate_older   (park_older),
    .retire           (park_retire),
    .repark           (park_repark),
    .steer_index      (read_operation.entry),
    .park_wait        (park_wait),
    .park_held        (park_held),
    .park_slot        (park_slot),
    .wake             (wake),
    .slot_holding     (slot_holding),
    .slot_parity      (slot_parity)
  );

  // Installs and updates find their set from the page hash, as ingress does for requests
  logic [SET_BITS:0] head_hash;

  assign head_hash = page_hash(queue_head.page);

  always_ff @(posedge clk) begin
    if (!reset && checks_armed == CHECKS_ARMED && queue_valid) begin
      assert ((queue_head.set == head_hash[SET_BITS:1]) && (head_hash[0] == 1'(BANK)));
    end
  end

  // Issue choice
  // Update and install reads wait while another one for the same set is before its way write,
  // so that each of them sees the set as the previous one left it.
  logic        lanes_free;
  logic [1:0]  new_in_flight;
  logic        replay_room;
  logic        install_set_busy;
  logic        update_set_busy;
  logic        choose_write;
  logic        choose_init;
  logic        choose_query;
  logic        choose_head;
  operation_t  next_operation;

  assign lanes_free = (reserved[0] < 3'(LANE_PLACES)) && (reserved[1] < 3'(LANE_PLACES));
  assign new_in_flight = 2'((issue_operation.kind == KIND_REQUEST) && !issue_operation.replay)
                       + 2'((read_operation.kind == KIND_REQUEST) && !read_operation.replay);
  assign replay_room = (replay_occupancy + (ENTRY_BITS + 1)'(new_in_flight)) < (ENTRY_BITS + 1)'(REPLAY_ENTRIES);

  always_comb begin
    install_set_busy = 1'b0;
    update_set_busy = 1'b0;
    if ((issue_operation.kind == KIND_INSTALL) || (issue_operation.kind == KIND_UPDATE)) begin
      install_set_busy = issue_operation.request.set == install_set;
      update_set_busy = issue_operation.request.set == update_set;
    end
    if ((read_operation.kind == KIND_INSTALL) || (read_operation.kind == KIND_UPDATE)) begin
      install_set_busy = install_set_busy || (read_operation.request.set == install_set);
      update_set_busy = update_set_busy || (read_operation.request.set == update_set);
    end
  end

  always_comb begin
    choose_write = 1'b0;
    choose_init = 1'b0;
    choose_update = 1'b0;
    choose_install = 1'b0;
    choose_replay = 1'b0;
    choose_query = 1'b0;
    choose_head = 1'b0;
    if (write_pending) begin
      choose_write = 1'b1;
    end else if (!init_done) begin
      choose_init = 1'b1;
    end else if (update_head_valid && !update_set_busy) begin
      choose_update = 1'b1;
    end else if (install_head_valid && !install_set_busy) begin
      choose_install = 1'b1;
    end else if (replay_select_valid && lanes_free) begin
      choose_replay = 1'b1;
    end else if (query_pending.valid) begin
      choose_query = 1'b1;
    end else if (queue_valid && lanes_free && replay_room) begin
      choose_head = 1'b1;
    end
  end

  assign queue_pop = choose_head;

  always_comb begin
    next_operation = '0;
    if (choose_write) begin
      next_operation.kind = KIND_WAY_WRITE;
      next_operation.request.set = write_set;
      next_operation.way = write_way;
    end
    if (choose_update) begin
      next_operation.kind = KIND_UPDATE;
      next_operation.request.page = update_page;
      next_operation.request.set = update_set;
      next_operation.device = update_device;
      next_operation.frame = update_frame;
    end
    if (choose_install) begin
      next_operation.kind = KIND_INSTALL;
      next_operation.request.page = install_head.page;
      next_operation.request.set = install_set;
      next_operation.device = install_head.device;
      next_operation.frame = install_head.frame;
      next_operation.id = install_head.id;
    end
    if (choose_replay) begin
      next_operation.kind = KIND_REQUEST;
      next_operation.replay = 1'b1;
      next_operation.entry = replay_select_index;
      next_operation.request = replay_select_request;
    end
    if (choose_query) begin
      next_operation.kind = KIND_QUERY;
      next_operation.request.set = query_pending.set;
      next_operation.request.write = query_pending.write;
      next_operation.way = query_pending.way;
    end
    if (choose_head) begin
      next_operation.kind = KIND_REQUEST;
      next_operation.request = queue_head;
    end
  end

  // Way macros
  logic [WAYS-1:0]      way_enable;
  logic [WAYS-1:0]      way_write_enable;
  logic [SET_BITS-1:0]  way_address;
  logic [63:0]          way_write_data;
  logic [63:0]          way_read_data [WAYS];
  logic                 way_lookup;

  assign way_lookup = choose_update || choose_install || choose_replay || choose_head;
  assign way_address = choose_init ? init_set : next_operation.request.set;
  assign way_write_data = choose_write ? write_word : '0;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_enable[w] = way_lookup || choose_init || (choose_write && (write_way == 2'(w)));
      way_write_enable[w] = choose_init || choose_write;
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    rmu_sram_256x64 u_sram (
      .clk          (clk),
      .enable       (way_enable[w]),
      .write_enable (way_write_enable[w]),
      .address      (way_address),
      .write_data   (way_write_data),
      .read_data    (way_read_data[w])
    );
  end

  // Counter macros and their pipelines
  logic                         counter_issue [2];
  logic                         counter_increment [2];
  logic                         counter_clear [2];
  logic [2:0]                   counter_lane;
  logic [COUNT_BITS-1:0]        counter_value [2];
  logic                         counter_saturated [2];
  logic                         counter_read_enable [2];
  logic [SET_BITS-2:0]          counter_read_address [2];
  logic [63:0]                  counter_read_data [2];
  logic                         counter_write_enable [2];
  logic [SET_BITS-2:0]          counter_write_address [2];
  logic [63:0]                  counter_write_data [2];
  logic [63:0]                  counter_write_mask [2];

  // Index 0 holds the read counters, index 1 the write counters
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      counter_issue[k] = choose_install
                      || ((choose_replay || choose_head || choose_query) && (next_operation.request.write == 1'(k)));
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_counter
    rmu_bank_counter u_counter (
      .clk             (clk),
      .reset           (reset),
      .scan_en         (scan_en),
      .issue_valid     (counter_issue[k]),
      .issue_address   (next_operation.request.set[SET_BITS-1:1]),
      .steer_increment (counter_increment[k]),
      .steer_clear     (counter_clear[k]),
      .steer_lane      (counter_lane),
      .steer_value     (counter_value[k]),
      .steer_saturated (counter_saturated[k]),
      .epoch_tick      (tick),
      .read_enable     (counter_read_enable[k]),
      .read_address    (counter_read_address[k]),
      .read_data       (counter_read_data[k]),
      .write_enable    (counter_write_enable[k]),
      .write_address   (counter_write_address[k]),
      .write_data      (counter_write_data[k]),
      .write_mask      (counter_write_mask[k])
    );

    rmu_sram_128x64_1r1w u_sram (
      .clk           (clk),
      .read_enable   (counter_read_enable[k]),
      .read_address  (counter_read_address[k]),
      .read_data     (counter_read_data[k]),
      .write_enable  (counter_write_enable[k]),
      .write_address (counter_write_address[k]),
      .write_data    (counter_write_data[k]),
      .write_mask    (counter_write_mask[k])
    );
  end

  // Issue register, init sweep and pending query
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_operation <= '0;
      issue_write_keeps <= 1'b0;
      init_set <= '0;
      init_done <= 1'b0;
      query_pending <= '0;
    end else begin
      issue_operation <= next_operation;
      issue_write_keeps <= choose_write && write_keeps;
      if (choose_init) begin
        init_set <= init_set + 1'b1;
        if (init_set == '1) begin
          init_done <= 1'b1;
        end
      end
      if (query.valid) begin
        query_pending <= query;
      end else if (choose_query) begin
        query_pending.valid <= 1'b0;
      end
    end
  end

  // Read stage: way compare, slot compare and replay compare
  logic [WAYS-1:0]              way_usable;
  logic [WAYS-1:0]              way_hit;
  logic                         hit_device;
  logic [FRAME_BITS-1:0]        hit_frame;
  logic [MIGRATIONS-1:0]        slot_match;
  logic                         slot_old_device;
  logic [FRAME_BITS-1:0]        slot_old_frame;
  logic                         slot_new_device;
  logic [FRAME_BITS-1:0]        slot_new_frame;
  logic                         ahead_match;

  // An entry with bad parity reads as invalid
  always_comb begin
    hit_device = 1'b0;
    hit_frame = '0;
    for (int w = 0; w < WAYS; w++) begin
      way_usable[w] = way_read_data[w][0] && !(^way_read_data[w][58:0]);
      way_hit[w] = way_usable[w] && (way_read_data[w][32:1] == issue_operation.request.page);
      hit_device = hit_device | (way_hit[w] & way_read_data[w][33]);
      hit_frame = hit_frame | ({FRAME_BITS{way_hit[w]}} & way_read_data[w][57:34]);
    end
  end

  always_comb begin
    slot_old_device = 1'b0;
    slot_old_frame = '0;
    slot_new_device = 1'b0;
    slot_new_frame = '0;
    for (int s = 0; s < MIGRATIONS; s++) begin
      slot_match[s] = slot_copy[s].valid && (slot_copy[s].page == issue_operation.request.page);
      slot_old_device = slot_old_device | (slot_match[s] & slot_copy[s].old_device);
      slot_old_frame = slot_old_frame | ({FRAME_BITS{slot_match[s]}} & slot_copy[s].old_frame);
      slot_new_device = slot_new_device | (slot_match[s] & slot_copy[s].new_device);
      slot_new_frame = slot_new_frame | ({FRAME_BITS{slot_match[s]}} & slot_copy[s].new_frame);
    end
  end

  logic                         read_way_hit_any;
  logic [WAYS-1:0]              read_way_hit;
  logic [WAYS-1:0]              read_way_usable;
  logic                         read_hit_device;
  logic [FRAME_BITS-1:0]        read_hit_frame;
  logic [MIGRATIONS-1:0]        read_slot_match;
  logic                         read_slot_old_device;
  logic [FRAME_BITS-1:0]        read_slot_old_frame;
  logic                         read_slot_new_device;
  logic [FRAME_BITS-1:0]        read_slot_new_frame;
  logic [REPLAY_ENTRIES-1:0]    read_replay_match;
  logic                         read_ahead_match;
  logic [ENTRY_BITS-1:0]        read_ahead_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_operation <= '0;
      read_way_hit_any <= 1'b0;
      read_way_hit <= '0;
      read_way_usable <= '0;
      read_hit_device <= 1'b0;
      read_hit_frame <= '0;
      read_slot_match <= '0;
      read_slot_old_device <= 1'b0;
      read_slot_old_frame <= '0;
      read_slot_new_device <= 1'b0;
      read_slot_new_frame <= '0;
      read_replay_match <= '0;
      read_ahead_match <= 1'b0;
      read_ahead_index <= '0;
    end else begin
      read_operation <= issue_operation;
      read_way_hit_any <= |way_hit;
      read_way_hit <= way_hit;
      read_way_usable <= way_usable;
      read_hit_device <= hit_device;
      read_hit_frame <= hit_frame;
      read_slot_match <= slot_match;
      read_slot_old_device <= slot_old_device;
      read_slot_old_frame <= slot_old_frame;
      read_slot_new_device <= slot_new_device;
      read_slot_new_frame <= slot_new_frame;
      read_replay_match <= replay_match;
      read_ahead_match <= ahead_match;
      read_ahead_index <= replay_free;
    end
  end

  // Steer stage
  // A request whose hit way was rewritten after its read (the write at the last edge is in the Issue
  // register, the one at the next edge in write_pending) parks and replays, because its way data is old.
  // One that its slot steers is sent all the same, and it is still counted when the rewrite is an
  // in-place update, because the update keeps the entry and its counters.
  logic                         steer_request;
  logic                         steer_new;
  logic [MIGRATIONS-1:0]        slot_live;
  logic                         slot_hit;
  logic [SLOT_INDEX_BITS-1:0]   slot_index;
  logic [PROGRESS_BITS-1:0]     slot_progress;
  logic                         slot_hold;
  logic                         slot_phase;
  logic [LINE_BITS-1:0]         line;
  logic [1:0]                   hit_way;
  logic                         shadowed;
  logic                         shadow_clears;
  logic                         older_waiting;
  logic                         send;
  logic                         send_device;
  logic [FRAME_BITS-1:0]        send_frame;
  logic                         send_counted;
  logic                         park;
  logic                         miss;
  logic [1:0]                   install_way;
  logic                         way_write;
  logic [1:0]                   way_write_way;
  logic [63:0]                  way_write_word;

  assign steer_request = read_operation.kind == KIND_REQUEST;
  assign steer_new = steer_request && !read_operation.replay;
  assign line = read_operation.request.offset[OFFSET_BITS-1:OFFSET_BITS-LINE_BITS];
  assign hit_way = encode_way(read_way_hit);

  always_comb begin
    slot_live = read_slot_match;
    slot_index = '0;
    slot_progress = '0;
    slot_hold = 1'b0;
    slot_phase = 1'b0;
    for (int s = 0; s < MIGRATIONS; s++) begin
      slot_live[s] = read_slot_match[s] && slot_copy[s].valid;
      slot_progress = slot_progress | ({PROGRESS_BITS{slot_live[s]}} & slot_copy[s].progress);
      slot_hold = slot_hold | (slot_live[s] & slot_copy[s].hold);
      slot_phase = slot_phase | (slot_live[s] & slot_copy[s].phase);
      if (slot_live[s]) begin
        slot_index = SLOT_INDEX_BITS'(s);
      end
    end
    slot_hit = |slot_live;
  end

  always_comb begin
    shadowed = 1'b0;
    shadow_clears = 1'b0;
    if ((issue_operation.kind == KIND_WAY_WRITE) && (issue_operation.request.set == read_operation.request.set)
        && (issue_operation.way == hit_way)) begin
      shadowed = read_way_hit_any;
      shadow_clears = read_way_hit_any && !issue_write_keeps;
    end
    if (write_pending && (write_set == read_operation.request.set) && (write_way == hit_way)) begin
      shadowed = read_way_hit_any;
      shadow_clears = read_way_hit_any && !write_keeps;
    end
  end

  assign older_waiting = steer_new && (((read_replay_match & replay_valid) != '0) || read_ahead_match);

  always_comb begin
    send = 1'b0;
    send_device = read_hit_device;
    send_frame = read_hit_frame;
    send_counted = 1'b0;
    park = 1'b0;
    park_held = 1'b0;
    miss = 1'b0;
    if (steer_request) begin
      if (older_waiting) begin
        park = 1'b1;
      end else if (slot_hit) begin
        if ({1'b0, line} < slot_progress) begin
          send = 1'b1;
          send_device = read_slot_new_device;
          send_frame = read_slot_new_frame;
        end else if (read_operation.request.write && slot_hold && ({1'b0, line} == slot_progress)) begin
          park = 1'b1;
          park_held = 1'b1;
        end else begin
          send = 1'b1;
          send_device = read_slot_old_device;
          send_frame = read_slot_old_frame;
          send_counted = 1'b1;
        end
      end else if (shadowed) begin
        park = 1'b1;
      end else if (read_way_hit_any) begin
        send = 1'b1;
      end else begin
        park = 1'b1;
        miss = 1'b1;
      end
    end
  end

  // Replay buffer results
  assign park_allocate = steer_new && park;
  assign park_retire = steer_request && read_operation.replay && send;
  assign park_repark = steer_request && read_operation.replay && park;
  assign park_wait = miss;
  assign park_slot = slot_index;
  assign ahead_match = park_allocate && (read_operation.request.page == issue_operation.request.page);

  always_comb begin
    park_older = read_replay_match & replay_valid;
    if (read_ahead_match) begin
      park_older[read_ahead_index] = 1'b1;
    end
  end

  always_comb begin
    wake = '0;
    if (read_operation.kind == KIND_INSTALL) begin
      wake = read_replay_match;
      if (read_ahead_match) begin
        wake[read_ahead_index] = 1'b1;
      end
    end
  end

  // Way writes of installs and updates
  // An install takes the way that holds the page, else an invalid way, else the victim way. A fill
  // that returns while a slot holds its page may carry the old mapping, so it installs the slot's new one.
  always_comb begin
    install_way = victim;
    if (read_way_hit_any) begin
      install_way = hit_way;
    end else if (read_way_usable != '1) begin
      install_way = encode_way(~read_way_usable);
    end
  end

  always_comb begin
    way_write = 1'b0;
    way_write_way = hit_way;
    way_write_word = entry_word(read_operation.request.page, read_operation.device, read_operation.frame);
    if (read_operation.kind == KIND_INSTALL) begin
      way_write = 1'b1;
      way_write_way = install_way;
      if (slot_hit) begin
        way_write_word = entry_word(read_operation.request.page, read_slot_new_device, read_slot_new_frame);
      end
    end
    if ((read_operation.kind == KIND_UPDATE) && read_way_hit_any) begin
      way_write = 1'b1;
    end
  end

  // Counter operations at Steer
  always_comb begin
    counter_lane = {read_operation.request.set[0], hit_way};
    if (read_operation.kind == KIND_INSTALL) begin
      counter_lane = {read_operation.request.set[0], install_way};
    end
    if (read_operation.kind == KIND_QUERY) begin
      counter_lane = {read_operation.request.set[0], read_operation.way};
    end
    for (int k = 0; k < 2; k++) begin
      counter_increment[k] = send && read_way_hit_any && !shadow_clears && count_enable
                          && (read_operation.request.write == 1'(k));
      counter_clear[k] = read_operation.kind == KIND_INSTALL;
    end
  end

  // Egress lane reservations
  logic         reserve;
  logic [1:0]   release_lane;

  assign reserve = choose_replay || choose_head;

  always_comb begin
    release_lane = '0;
    if (steer_request && park) begin
      release_lane = 2'b11;
    end
    if (send) begin
      release_lane[!send_device] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved[0] <= '0;
      reserved[1] <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        reserved[l] <= reserved[l] + 3'(reserve) - 3'(release_lane[l]) - 3'(egress_accept[l]);
      end
    end
  end

  // Steer register
  logic                   counted_valid;
  logic                   counted_write;
  logic [PAGE_BITS-1:0]   counted_page;
  logic [COUNT_BITS-1:0]  counted_value;

  always_ff @(posedge clk) begin
    if (reset) begin
      egress_push <= '0;
      egress_entry <= '0;
      steer_count <= '0;
      fill_request <= '0;
      install_done_valid <= 1'b0;
      install_done_id <= '0;
      install_credit <= 1'b0;
      update_done <= 1'b0;
      query_done <= 1'b0;
      query_count <= '0;
      write_pending <= 1'b0;
      write_set <= '0;
      write_way <= '0;
      write_word <= '0;
      write_keeps <= 1'b0;
      victim <= '0;
      counted_valid <= 1'b0;
      counted_write <= 1'b0;
      counted_page <= '0;
      counted_value <= '0;
      hit_count <= '0;
      miss_count <= '0;
    end else begin
      egress_push <= '0;
      if (send) begin
        egress_push[send_device] <= 1'b1;
      end
      egress_entry.write <= read_operation.request.write;
      egress_entry.tag <= read_operation.request.tag;
      egress_entry.addr <= {send_frame, read_operation.request.offset};
      egress_entry.counted <= send_counted;
      egress_entry.slot <= SLOT_BITS'(slot_index);
      egress_entry.phase <= slot_phase;

      steer_count.valid <= send && send_counted;
      steer_count.slot <= SLOT_BITS'(slot_index);
      steer_count.phase <= slot_phase;

      fill_request.valid <= miss;
      fill_request.id <= read_operation.replay ? read_operation.entry : replay_free;
      fill_request.page <= read_operation.request.page;

      install_done_valid <= read_operation.kind == KIND_INSTALL;
      install_done_id <= read_operation.id;
      install_credit <= choose_install;
      update_done <= read_operation.kind == KIND_UPDATE;

      query_done <= read_operation.kind == KIND_QUERY;
      query_count <= counter_value[read_operation.request.write];

      write_pending <= way_write;
      write_set <= read_operation.request.set;
      write_way <= way_write_way;
      write_word <= way_write_word;
      write_keeps <= read_operation.kind == KIND_UPDATE;
      if ((read_operation.kind == KIND_INSTALL) && read_way_hit_any == 1'b0 && read_way_usable == '1) begin
        victim <= victim + 1'b1;
      end

      counted_valid <= (counter_increment[0] && !counter_saturated[0])
                    || (counter_increment[1] && !counter_saturated[1]);
      counted_write <= read_operation.request.write;
      counted_page <= read_operation.request.page;
      counted_value <= counter_value[read_operation.request.write];

      if (send) begin
        hit_count <= hit_count + 1'b1;
      end
      if (miss) begin
        miss_count <= miss_count + 1'b1;
      end
    end
  end

  // Hot-page report
  // A threshold of zero never reports
  logic [COUNT_BITS-1:0] threshold;

  assign threshold = counted_write ? write_threshold : read_threshold;

  always_ff @(posedge clk) begin
    if (reset) begin
      hot_report <= '0;
    end else begin
      hot_report.valid <= counted_valid && (threshold != '0) && (counted_value == threshold);
      hot_report.write <= counted_write;
      hot_report.page <= counted_page;
    end
  end

endmodule
