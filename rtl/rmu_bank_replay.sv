// Replay buffer of one bank. Parked requests wait here for a fill, for a held line or for an older
// request to the same page. An age matrix gives arrival order, and each entry keeps the set of older
// entries of its own page, so a page's requests replay one after the other in arrival order.
module rmu_bank_replay
  import rmu_pkg::*;
#(
  parameter int ENTRY_BITS = 3,
  parameter int SLOT_INDEX_BITS = 4
) (
  input  logic                        clk,
  input  logic                        reset,

  // Page compare at Read
  input  logic [PAGE_BITS-1:0]        compare_page,
  output logic [REPLAY_ENTRIES-1:0]   compare_match,
  output logic [REPLAY_ENTRIES-1:0]   entry_valid,
  output logic [ENTRY_BITS:0]         occupancy,
  output logic [ENTRY_BITS-1:0]       free_index,

  // Oldest entry that may replay
  output logic                        select_valid,
  output logic [ENTRY_BITS-1:0]       select_index,
  output request_t                    select_request,
  input  logic                        select_taken,

  // Steer results
  input  logic                        allocate,
  input  request_t                    allocate_request,
  input  logic [REPLAY_ENTRIES-1:0]   allocate_older,
  input  logic                        retire,
  input  logic                        repark,
  input  logic [ENTRY_BITS-1:0]       steer_index,
  input  logic                        park_wait,
  input  logic                        park_held,
  input  logic [SLOT_INDEX_BITS-1:0]  park_slot,
  input  logic [REPLAY_ENTRIES-1:0]   wake,

  // Hold state of the slots as the bank sees it
  input  logic [MIGRATIONS-1:0]       slot_holding,
  input  logic [MIGRATIONS-1:0]       slot_parity
);

  localparam int ENTRIES = REPLAY_ENTRIES;

  request_t                   requests [ENTRIES];
  logic [ENTRIES-1:0]         waiting;
  logic [ENTRIES-1:0]         held;
  logic [SLOT_INDEX_BITS-1:0] held_slot [ENTRIES];
  logic [ENTRIES-1:0]         in_flight;
  logic [ENTRIES-1:0]         older_same_page [ENTRIES];
  logic [ENTRIES-1:0]         older [ENTRIES];

  logic [ENTRIES-1:0]         eligible;
  logic [ENTRIES-1:0]         oldest;
  logic [ENTRIES-1:0]         released;
  logic [ENTRIES-1:0]         leaving;
  logic [ENTRY_BITS-1:0]      park_index;

  // Compare and occupancy
  always_comb begin
    occupancy = '0;
    free_index = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      compare_match[e] = entry_valid[e] && (requests[e].page == compare_page);
      occupancy = occupancy + entry_valid[e];
      if (!entry_valid[e]) begin
        free_index = ENTRY_BITS'(e);
      end
    end
  end

  // Held writes are released once their slot stops holding or its progress moves past the line.
  // Progress moves one line at a time, and comparing its low bit with the line's is enough.
  // The slot vectors are widened to every index value so that no read falls out of range.
  localparam int SLOT_RANGE = 1 << SLOT_INDEX_BITS;

  logic [SLOT_RANGE-1:0] holding_by_index;
  logic [SLOT_RANGE-1:0] parity_by_index;

  assign holding_by_index = SLOT_RANGE'(slot_holding);
  assign parity_by_index = SLOT_RANGE'(slot_parity);

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      released[e] = !holding_by_index[held_slot[e]] || (parity_by_index[held_slot[e]] != requests[e].offset[7]);
    end
  end

  // Oldest eligible entry
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      eligible[e] = entry_valid[e] && !waiting[e] && !held[e] && !in_flight[e] && (older_same_page[e] == '0);
    end
    for (int e = 0; e < ENTRIES; e++) begin
      oldest[e] = eligible[e];
      for (int j = 0; j < ENTRIES; j++) begin
        if (eligible[j] && older[j][e]) begin
          oldest[e] = 1'b0;
        end
      end
    end
    select_valid = |eligible;
    select_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (oldest[e]) begin
        select_index = ENTRY_BITS'(e);
      end
    end
    select_request = requests[select_index];
  end

  assign park_index = allocate ? free_index : steer_index;

  always_comb begin
    leaving = '0;
    if (retire) begin
      leaving[steer_index] = 1'b1;
    end
  end

  // Entry state
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      waiting <= '0;
      held <= '0;
      in_flight <= '0;
    end else begin
      waiting <= waiting & ~wake;
      held <= held & ~released;

      if (select_taken) begin
        in_flight[select_index] <= 1'b1;
      end

      if (retire) begin
        entry_valid[steer_index] <= 1'b0;
        in_flight[steer_index] <= 1'b0;
      end

      if (allocate || repark) begin
        waiting[park_index] <= park_wait;
        held[park_index] <= park_held;
        in_flight[park_index] <= 1'b0;
      end

      if (allocate) begin
        entry_valid[free_index] <= 1'b1;
      end
    end
  end

  // Entry contents
  // They are read only while their entry is valid, and an allocation writes them all, so they
  // need no reset.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      older_same_page[e] <= older_same_page[e] & ~leaving;
    end

    if (allocate || repark) begin
      held_slot[park_index] <= park_slot;
    end

    if (allocate) begin
      requests[free_index] <= allocate_request;
      older_same_page[free_index] <= allocate_older;
      older[free_index] <= '0;
      for (int j = 0; j < ENTRIES; j++) begin
        older[j][free_index] <= entry_valid[j];
      end
    end
  end

endmodule
