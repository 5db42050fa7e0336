// Two-place queue of mapping writes (fill installs or in-place updates) at the bank end
module rmu_bank_install_queue
  import rmu_pkg::*;
(
  input  logic     clk,
  input  logic     reset,
  input  install_t push,
  input  logic     pop,
  output logic                head_valid,
  output install_t            head,
  output logic [SET_BITS-1:0] head_set
);

  // Assertions hold only after a reset, because the state before the first one is arbitrary.
  // The marker takes its pattern in reset, so a start from all zeros or all ones leaves them off.
  logic [7:0] checks_armed;

  always @(posedge clk) begin
    if (reset) begin
      checks_armed <= CHECKS_ARMED;
    end
  end

  // Each place keeps the set of its page, hashed on the way in, so that the bank's Issue choice
  // does not wait for the hash.
  install_t            places [2];
  logic [SET_BITS-1:0] sets [2];
  logic [SET_BITS:0]   push_hash;
  logic [1:0]          used;

  assign head_valid = used != 2'd0;
  assign head = places[0];
  assign head_set = sets[0];
  assign push_hash = page_hash(push.page);

  always_ff @(posedge clk) begin
    if (reset) begin
      used <= '0;
    end else begin
      used <= used + push.valid - pop;
    end
  end

  // A place is read only while the count covers it, and a push writes it first, so the places
  // need no reset.
  always_ff @(posedge clk) begin
    if (pop) begin
      places[0] <= places[1];
      sets[0] <= sets[1];
    end
    if (push.valid) begin
      if (used - pop == 2'd0) begin
        places[0] <= push;
        sets[0] <= push_hash[SET_BITS:1];
      end else begin
        places[1] <= push;
        sets[1] <= push_hash[SET_BITS:1];
      end
    end
  end

  // The sender holds a credit for every place and never pushes into a full queue
  always_ff @(posedge clk) begin
    if (!reset && checks_armed == CHECKS_ARMED) begin
      assert (!(push.valid && !pop && used == 2'd2));
    end
  end

endmodule
