// Page counters of one kind in one bank, one word of eight 8-bit counters per pair of sets.
// A word is read at Issue, brought up to date at Read and Steer from the two writes still in flight,
// changed at Steer and written back from a register one cycle later. Each word has a stale flag that
// an epoch tick sets for all words; a stale word, or a read that an epoch tick overtook, counts from
// zero. Free write cycles are used to clear stale words in the background.
module rmu_bank_counter
  import rmu_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,

  input  logic                     issue_valid,
  input  logic [SET_BITS-2:0]      issue_address,

  input  logic                     steer_increment,
  input  logic                     steer_clear,
  input  logic [2:0]               steer_lane,
  output logic [COUNT_BITS-1:0]    steer_value,
  output logic                     steer_saturated,

  input  logic                     epoch_tick,

  output logic                     read_enable,
  output logic [SET_BITS-2:0]      read_address,
  input  logic [63:0]              read_data,
  output logic                     write_enable,
  output logic [SET_BITS-2:0]      write_address,
  output logic [63:0]              write_data,
  output logic [63:0]              write_mask
);

  localparam int WORDS = 1 << (SET_BITS - 1);
  localparam int LANES = 64 / COUNT_BITS;

  logic                  epoch;
  logic [WORDS-1:0]      stale;

  logic                  fetch_valid;
  logic [SET_BITS-2:0]   fetch_address;

  logic                  word_valid;
  logic [SET_BITS-2:0]   word_address;
  logic [63:0]           word_data;
  logic                  word_forwarded;
  logic                  word_stale;
  logic                  word_epoch;

  logic                  writeback_valid;
  logic [SET_BITS-2:0]   writeback_address;
  logic [63:0]           writeback_data;

  logic                  written_valid;
  logic [SET_BITS-2:0]   written_address;
  logic [63:0]           written_data;

  logic [SET_BITS-2:0]   sweep_address;
  logic                  sweep_write;
  logic                  swept_valid;
  logic [SET_BITS-2:0]   swept_address;

  logic                  forward_writeback;
  logic                  forward_written;
  logic                  steer_forward;
  logic [63:0]           base_word;
  logic [COUNT_BITS-1:0] lane_value;
  logic [COUNT_BITS-1:0] lane_next;
  logic [63:0]           next_word;

  // Register file ports
  assign read_enable = issue_valid;
  assign read_address = issue_address;

  assign sweep_write = !writeback_valid && stale[sweep_address];
  assign write_enable = writeback_valid || sweep_write;
  assign write_address = writeback_valid ? writeback_address : sweep_address;
  assign write_data = writeback_valid ? writeback_data : '0;
  assign write_mask = '1;

  // Read stage forwarding
  // The word written at this edge is missed by a read at the same edge, so it is taken from the
  // written register; the sweep write at that edge is caught through swept_address.
  assign forward_writeback = writeback_valid && (writeback_address == fetch_address);
  assign forward_written = written_valid && (written_address == fetch_address);

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      fetch_address <= '0;
    end else begin
      fetch_valid <= issue_valid;
      fetch_address <= issue_address;
    end
  end

  // The word registers are clocked only after a read, because nothing uses them in other cycles.
  // Address and epoch stay on the free clock: they equal the other counter's (the address also the
  // bank's Read-stage set), and synthesis keeps one copy of each.
  logic word_clk;

  rmu_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (fetch_valid || reset),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
      word_address <= '0;
      word_epoch <= 1'b0;
    end else begin
      word_valid <= fetch_valid;
      word_address <= fetch_address;
      word_epoch <= epoch;
    end
  end

  always_ff @(posedge word_clk) begin
    if (reset) begin
      word_data <= '0;
      word_forwarded <= 1'b0;
      word_stale <= 1'b0;
    end else begin
      if (forward_writeback) begin
        word_data <= writeback_data;
      end else if (forward_written) begin
        word_data <= written_data;
      end else begin
        word_data <= read_data;
      end
      word_forwarded <= (forward_writeback || forward_written) && !epoch_tick;
      word_stale <= stale[fetch_address] || (swept_valid && (swept_address == fetch_address));
    end
  end

  // Steer stage update
  // A tick in this cycle drops everything read or computed before it, and the word starts from zero.
  assign steer_forward = writeback_valid && (writeback_address == word_address);

  always_comb begin
    if (epoch_tick) begin
      base_word = '0;
    end else if (steer_forward) begin
      base_word = writeback_data;
    end else if (word_forwarded) begin
      base_word = word_data;
    end else if (word_stale || (word_epoch != epoch)) begin
      base_word = '0;
    end else begin
      base_word = word_data;
    end
  end

  assign lane_value = base_word[steer_lane*COUNT_BITS +: COUNT_BITS];

  always_comb begin
    if (steer_clear) begin
      lane_next = '0;
    end else if (steer_increment && (lane_value != '1)) begin
      lane_next = lane_value + 1'b1;
    end else begin
      lane_next = lane_value;
    end
  end

  // The lane is written through constant part-selects. Yosys turns a variable part-select on the left
  // into a shift by a negative amount, and Verilator gets that wrong when it simulates the netlist.
  always_comb begin
    next_word = base_word;
    for (int l = 0; l < LANES; l++) begin
      if (steer_lane == 3'(l)) begin
        next_word[l*COUNT_BITS +: COUNT_BITS] = lane_next;
      end
    end
  end

  assign steer_value = lane_next;
  assign steer_saturated = lane_value == '1;

  // Write-back and the word written last
  // The data words are used only with their valid bits and need no reset. The addresses keep
  // theirs, because synthesis shares them with the bank's way-write set, which is reset.
  always_ff @(posedge clk) begin
    if (reset) begin
      writeback_valid <= 1'b0;
      writeback_address <= '0;
      written_valid <= 1'b0;
      written_address <= '0;
    end else begin
      writeback_valid <= word_valid && (steer_increment || steer_clear);
      writeback_address <= word_address;
      written_valid <= writeback_valid && !epoch_tick;
      written_address <= writeback_address;
    end
  end

  always_ff @(posedge clk) begin
    writeback_data <= next_word;
    written_data <= writeback_data;
  end

  // Epoch and stale flags
  // The tick wins over a write at the same edge, because that write carries the old epoch's counts.
  always_ff @(posedge clk) begin
    if (reset) begin
      epoch <= 1'b0;
      stale <= '1;
    end else if (epoch_tick) begin
      epoch <= !epoch;
      stale <= '1;
    end else if (write_enable) begin
      stale[write_address] <= 1'b0;
    end
  end

  // Background sweep
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_address <= '0;
      swept_valid <= 1'b0;
      swept_address <= '0;
    end else begin
      if (!(writeback_valid && stale[sweep_address])) begin
        sweep_address <= sweep_address + 1'b1;
      end
      swept_valid <= sweep_write;
      swept_address <= sweep_address;
    end
  end

endmodule
