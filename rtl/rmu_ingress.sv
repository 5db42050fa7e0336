// Admission of the read and write command channels. Each channel lands in a two-entry skid
// buffer behind its registered ready, its head is hashed into bank and set and registered in
// the centre, and one cycle later it is written into the four-entry queue beside its bank.
// We keep a credit count for each bank queue here, so a hashed request never waits, and we
// send requests to one bank in the order they were admitted (the write first within one edge).

module rmu_ingress
  import rmu_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic reset_ready,
  input  logic scan_en,
  input  logic init_done,
  input  logic l2_open,

  input  logic l2_rd_valid,
  output logic l2_rd_ready,
  input  logic [47:0] l2_rd_addr,
  input  logic [TAG_BITS-1:0] l2_rd_tag,
  input  logic l2_wr_valid,
  output logic l2_wr_ready,
  input  logic [47:0] l2_wr_addr,
  input  logic [TAG_BITS-1:0] l2_wr_tag,

  output logic [1:0] queue_valid,
  output request_t [1:0] queue_head,
  input  logic [1:0] queue_pop
);

  // Assertions hold only after a reset, because the state before the first one is arbitrary.
  // The marker takes its pattern in reset, so a start from all zeros or all ones leaves them off.
  logic [7:0] checks_armed;

  always @(posedge clk) begin
    if (reset) begin
      checks_armed <= CHECKS_ARMED;
    end
  end

  localparam int READ = 0;
  localparam int WRITE = 1;
  localparam int QUEUE_DEPTH = 4;

  // Port side
  logic [1:0] port_valid;
  logic [1:0] port_ready;
  logic [47:0] port_addr [2];
  logic [TAG_BITS-1:0] port_tag [2];
  logic [1:0] admit;

  assign port_valid[READ] = l2_rd_valid;
  assign port_valid[WRITE] = l2_wr_valid;
  assign port_addr[READ] = l2_rd_addr;
  assign port_tag[READ] = l2_rd_tag;
  assign port_addr[WRITE] = l2_wr_addr;
  assign port_tag[WRITE] = l2_wr_tag;
  assign l2_rd_ready = port_ready[READ];
  assign l2_wr_ready = port_ready[WRITE];
  assign admit = port_valid & port_ready;

  // Skid buffers
  logic [1:0][1:0] skid_count;
  logic [1:0][1:0] skid_count_next;
  logic [47:0] skid_addr [2][2];
  logic [TAG_BITS-1:0] skid_tag [2][2];
  logic [1:0] send;

  // For each write entry, the number of read entries admitted before it that are still
  // in the read skid buffer. A write head with none ahead of it goes to a shared bank first.
  logic [1:0][1:0] write_older_reads;

  logic [1:0] head_valid;
  logic [SET_BITS:0] head_hash [2];
  logic [1:0] head_bank;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      head_valid[c] = skid_count[c] != 2'd0;
      head_hash[c] = page_hash(skid_addr[c][0][47:16]);
      head_bank[c] = head_hash[c][0];
      skid_count_next[c] = skid_count[c] + 2'(admit[c]) - 2'(send[c]);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (send[c] && skid_count[c] == 2'd2) begin
        skid_addr[c][0] <= skid_addr[c][1];
        skid_tag[c][0] <= skid_tag[c][1];
      end else if (admit[c] && skid_count[c] == 2'(send[c])) begin
        skid_addr[c][0] <= port_addr[c];
        skid_tag[c][0] <= port_tag[c];
      end
      if (admit[c] && skid_count[c] == 2'd1 + 2'(send[c])) begin
        skid_addr[c][1] <= port_addr[c];
        skid_tag[c][1] <= port_tag[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= '0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  logic [1:0][1:0] older_reads_left;
  logic [1:0][1:0] write_older_reads_next;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      older_reads_left[s] = write_older_reads[s];
      if (send[READ] && write_older_reads[s] != 2'd0) begin
        older_reads_left[s] = write_older_reads[s] - 2'd1;
      end
    end
    write_older_reads_next = older_reads_left;
    if (send[WRITE]) begin
      write_older_reads_next[0] = older_reads_left[1];
    end
    if (admit[WRITE]) begin
      write_older_reads_next[skid_count[WRITE] - 2'(send[WRITE])] = skid_count[READ] - 2'(send[READ]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_older_reads <= '0;
    end else begin
      write_older_reads <= write_older_reads_next;
    end
  end

  // Registered readies
  logic banks_ready;
  logic channels_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      banks_ready <= 1'b0;
      channels_open <= 1'b0;
    end else begin
      banks_ready <= init_done;
      channels_open <= l2_open;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_ready) begin
      port_ready <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        port_ready[c] <= banks_ready && channels_open && skid_count_next[c] != 2'd2;
      end
    end
  end

  // Bank queue credits
  logic [1:0][2:0] credit;
  logic [1:0][2:0] credit_available;
  logic [1:0] pop_at_bank;
  logic [1:0] pop_at_centre;
  logic [1:0][1:0] credit_taken;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      credit_available[b] = credit[b] + 3'(pop_at_centre[b]);
    end
  end

  // Send from skid head to the hashed register. A head also waits behind an older entry of
  // the other channel for its bank, even one that is not at the head yet.
  logic [SET_BITS:0] second_hash [2];
  logic [1:0] second_bank;
  logic same_bank;
  logic read_older;
  logic read_blocked;
  logic write_blocked;
  logic [1:0] may_send;
  logic [1:0] has_credit;
  logic two_credits;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      second_hash[c] = page_hash(skid_addr[c][1][47:16]);
      second_bank[c] = second_hash[c][0];
    end
    same_bank = head_valid[READ] && head_valid[WRITE] && head_bank[READ] == head_bank[WRITE];
    read_older = write_older_reads[0] != 2'd0;
    read_blocked = skid_count[WRITE] == 2'd2 && write_older_reads[1] == 2'd0 && second_bank[WRITE] == head_bank[READ];
    write_blocked = skid_count[READ] == 2'd2 && write_older_reads[0] == 2'd2 && second_bank[READ] == head_bank[WRITE];
    may_send[READ] = head_valid[READ] && !read_blocked;
    may_send[WRITE] = head_valid[WRITE] && !write_blocked;
    for (int c = 0; c < 2; c++) begin
      has_credit[c] = credit_available[head_bank[c]] != 3'd0;
    end
    two_credits = credit_available[head_bank[READ]] >= 3'd2;
    if (same_bank && read_older) begin
      send[READ] = may_send[READ] && has_credit[READ];
      send[WRITE] = may_send[WRITE] && send[READ] && two_credits;
    end else if (same_bank) begin
      send[WRITE] = may_send[WRITE] && has_credit[WRITE];
      send[READ] = may_send[READ] && send[WRITE] && two_credits;
    end else begin
      send = may_send & has_credit;
    end
    for (int b = 0; b < 2; b++) begin
      credit_taken[b] = 2'(send[READ] && head_bank[READ] == 1'(b)) + 2'(send[WRITE] && head_bank[WRITE] == 1'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int b = 0; b < 2; b++) begin
        credit[b] <= 3'(QUEUE_DEPTH);
      end
      pop_at_bank <= '0;
      pop_at_centre <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        credit[b] <= credit_available[b] - 3'(credit_taken[b]);
      end
      pop_at_bank <= queue_pop;
      pop_at_centre <= pop_at_bank;
    end
  end

  // Hashed registers
  logic [1:0] hashed_valid;
  logic [1:0] hashed_bank;
  request_t hashed_request [2];
  logic hashed_read_first;

  always_ff @(posedge clk) begin
    if (reset) begin
      hashed_valid <= '0;
    end else begin
      hashed_valid <= send;
    end
  end

  // The write flag is the channel's own, so it is not registered
  for (genvar c = 0; c < 2; c++) begin : g_hashed
    logic [TAG_BITS-1:0] hashed_tag;
    logic [PAGE_BITS-1:0] hashed_page;
    logic [OFFSET_BITS-1:0] hashed_offset;
    logic [SET_BITS-1:0] hashed_set;

    always_ff @(posedge clk) begin
      hashed_tag <= skid_tag[c][0];
      hashed_page <= skid_addr[c][0][47:16];
      hashed_offset <= skid_addr[c][0][15:0];
      hashed_set <= head_hash[c][SET_BITS:1];
    end

    assign hashed_request[c] = {1'(c == WRITE), hashed_tag, hashed_page, hashed_offset, hashed_set};
  end

  always_ff @(posedge clk) begin
    hashed_bank <= head_bank;
    hashed_read_first <= read_older;
  end

  // Bank queues
  for (genvar b = 0; b < 2; b++) begin : g_queue
    logic from_read;
    logic from_write;
    logic first_is_write;
    request_t first;
    request_t second;
    logic [1:0] write_count;
    logic [1:0] head_pointer;
    logic [1:0] tail_pointer;
    logic [2:0] count;
    logic [2:0] count_next;
    request_t entry [QUEUE_DEPTH];
    logic [QUEUE_DEPTH-1:0] load;
    logic [QUEUE_DEPTH-1:0] load_second;
    logic [QUEUE_DEPTH-1:0] entry_clk;
    request_t [1:0] by_parity;

    assign from_read = hashed_valid[READ] && hashed_bank[READ] == b;
    assign from_write = hashed_valid[WRITE] && hashed_bank[WRITE] == b;
    assign first_is_write = from_write && !(from_read && hashed_read_first);
    assign first = first_is_write ? hashed_request[WRITE] : hashed_request[READ];
    assign second = first_is_write ? hashed_request[READ] : hashed_request[WRITE];
    assign write_count = 2'(from_read) + 2'(from_write);
    assign count_next = count + 3'(write_count) - 3'(queue_pop[b]);

    // Two requests always land in entries of opposite parity, so each entry has one source
    assign by_parity[0] = tail_pointer[0] ? second : first;
    assign by_parity[1] = tail_pointer[0] ? first : second;

    always_comb begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        load[i] = write_count != 2'd0 && tail_pointer == 2'(i);
        load_second[i] = write_count == 2'd2 && tail_pointer + 2'd1 == 2'(i);
      end
    end

    for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
      rmu_clock_gate u_gate (
        .clk         (clk),
        .enable      (load[i] || load_second[i]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[i])
      );

      request_t value;

      always_ff @(posedge entry_clk[i]) begin
        value <= by_parity[i % 2];
      end

      assign entry[i] = value;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        head_pointer <= '0;
        tail_pointer <= '0;
        count <= '0;
        queue_valid[b] <= 1'b0;
      end else begin
        head_pointer <= head_pointer + 2'(queue_pop[b]);
        tail_pointer <= tail_pointer + write_count;
        count <= count_next;
        queue_valid[b] <= count_next != 3'd0;
      end
    end

    assign queue_head[b] = entry[head_pointer];

    // The credits must keep the queue from overflowing, and the bank pops only a valid head
    always @(posedge clk) begin
      if (!reset && checks_armed == CHECKS_ARMED) begin
        assert (count_next <= 3'(QUEUE_DEPTH))
        else $error("bank %0d queue overflow", b);
        assert (!queue_pop[b] || queue_valid[b])
        else $error("bank %0d pop of an empty queue", b);
      end
    end
  end

endmodule
