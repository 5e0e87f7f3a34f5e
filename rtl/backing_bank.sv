// One backing bank: write-buffer slots, drain, read merge and fill register
//
// Each bus owns two of the eight slots and feeds its writes into the lower
// free one. One slot per cycle drains round-robin into the write registers,
// from the favoured buses' pairs first, and the write registers write the
// SRAM on the next edge. The read that the SRAM samples at a+1 is merged,
// newest first, with the slots, the write registers and the previous write
// registers, and registered in the fill register at a+2.

module backing_bank #(
  // The feeds and frees arrive decoded for this bank, so the logic does not
  // use its number.
  /* verilator lint_off UNUSEDPARAM */
  parameter int BANK = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [3:0]   feed_valid,
  input  logic [23:0]  feed_row,
  input  logic [255:0] feed_data,
  output logic [3:0]   pair_free,
  input  logic [3:0]   favour,

  input  logic         read_valid,
  input  logic [5:0]   read_row,
  output logic         fill_valid,
  output logic [5:0]   fill_row,
  output logic [63:0]  fill_data,

  input  logic [3:0]   free_valid,
  input  logic [23:0]  free_row,
  output logic [2:0]   drop_count
);

  localparam int SLOTS = 8;

  logic [SLOTS-1:0] slot_valid;
  logic [5:0]       slot_row  [SLOTS];
  logic [63:0]      slot_data [SLOTS];

  // Round-robin drain pick, favoured pairs first
  // We pick among the favoured slots and among all slots side by side and
  // select at the end, so the favour adds one select to the drain and
  // pair-free paths.
  function automatic logic [SLOTS-1:0] first_from(input logic [SLOTS-1:0] valid, input logic [SLOTS-1:0] from);
    logic [SLOTS-1:0] upper;
    logic upper_seen;
    logic lower_seen;

    upper = valid & from;
    upper_seen = 1'b0;
    lower_seen = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      first_from[slot] = |upper ? upper[slot] && !upper_seen : valid[slot] && !lower_seen;
      upper_seen = upper_seen || upper[slot];
      lower_seen = lower_seen || valid[slot];
    end
  endfunction

  logic [SLOTS-1:0] drain_from;
  logic [SLOTS-1:0] favoured_valid;
  logic [SLOTS-1:0] drain;
  logic [SLOTS-1:0] drain_above;
  logic             drain_any;

  for (genvar bus = 0; bus < 4; bus++) begin : g_favoured
    assign favoured_valid[2*bus +: 2] = slot_valid[2*bus +: 2] & {2{favour[bus]}};
  end

  assign drain     = |favoured_valid ? first_from(favoured_valid, drain_from) : first_from(slot_valid, drain_from);
  assign drain_any = |slot_valid;

  always_comb begin
    logic seen;

    seen = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      drain_above[slot] = seen;
      seen = seen || drain[slot];
    end
  end

  // drain_from marks the slots at or after the pointer. After slot 7 it is
  // empty, which picks like a pointer of zero.
  always_ff @(posedge clk)
    if (reset)
      drain_from <= '1;
    else if (drain_any)
      drain_from <= drain_above;

  // Feed into the lower free slot of each pair
  logic [SLOTS-1:0] slot_free;
  logic [SLOTS-1:0] slot_load;

  assign slot_free = ~slot_valid | drain;

  for (genvar bus = 0; bus < 4; bus++) begin : g_pair
    assign pair_free[bus]     = slot_free[2*bus] || slot_free[2*bus+1];
    assign slot_load[2*bus]   = feed_valid[bus] && slot_free[2*bus];
    assign slot_load[2*bus+1] = feed_valid[bus] && !slot_free[2*bus] && slot_free[2*bus+1];
  end

  // Frees of pending writes
  logic [3:0]       slot_free_match [SLOTS];
  logic [SLOTS-1:0] slot_drop;
  logic [3:0]       lane_drop;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_free_match
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign slot_free_match[slot][lane] = free_valid[lane] && free_row[6*lane +: 6] == slot_row[slot];
    end
    assign slot_drop[slot] = |slot_free_match[slot];
  end

  always_comb begin
    lane_drop = '0;
    for (int slot = 0; slot < SLOTS; slot++)
      if (slot_valid[slot] && !drain[slot])
        lane_drop = lane_drop | slot_free_match[slot];
  end

  assign drop_count = 3'(lane_drop[0]) + 3'(lane_drop[1]) + 3'(lane_drop[2]) + 3'(lane_drop[3]);

  // Slots
  always_ff @(posedge clk)
    if (reset)
      slot_valid <= '0;
    else
      slot_valid <= slot_load | slot_valid & ~drain & ~slot_drop;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        slot_clk;
    logic [5:0]  row;
    logic [63:0] data;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      row  <= feed_row[6*(slot/2) +: 6];
      data <= feed_data[64*(slot/2) +: 64];
    end

    assign slot_row[slot]  = row;
    assign slot_data[slot] = data;
  end

  // Drain into the write registers
  logic [5:0]  drained_row;
  logic [63:0] drained_data;

  always_comb begin
    drained_row  = '0;
    drained_data = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      drained_row  = drained_row | {6{drain[slot]}} & slot_row[slot];
      drained_data = drained_data | {64{drain[slot]}} & slot_data[slot];
    end
  end

  logic        write_valid;
  logic [5:0]  write_row;
  logic [63:0] write_data;
  logic        write_clk;
  logic        previous_valid;
  logic [5:0]  previous_row;
  logic [63:0] previous_data;
  logic        previous_clk;

  always_ff @(posedge clk)
    if (reset) begin
      write_valid    <= 1'b0;
      previous_valid <= 1'b0;
    end else begin
      write_valid    <= drain_any;
      previous_valid <= write_valid;
    end

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (drain_any),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_row  <= drained_row;
    write_data <= drained_data;
  end

  // The SRAM writes the previous write registers' row on the edge that
  // samples the read, and returns the old data, so the merge keeps a copy.
  clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous_row  <= write_row;
    previous_data <= write_data;
  end

  // SRAM
  logic [63:0] sram_data;

  sram_64x64_1r1w u_sram (
    .clk           (clk),
    .read_enable   (read_valid),
    .read_address  (read_row),
    .read_data     (sram_data),
    .write_enable  (write_valid),
    .write_address (write_row),
    .write_data    (write_data)
  );

  // SRAM access stage, invalidated by a free of its row
  logic       read_freed;
  logic       access_valid;
  logic [5:0] access_row;
  logic       access_freed;

  always_comb begin
    read_freed   = 1'b0;
    access_freed = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      read_freed   = read_freed || free_valid[lane] && free_row[6*lane +: 6] == read_row;
      access_freed = access_freed || free_valid[lane] && free_row[6*lane +: 6] == access_row;
    end
  end

  always_ff @(posedge clk)
    if (reset)
      access_valid <= 1'b0;
    else
      access_valid <= read_valid && !read_freed;

  always_ff @(posedge clk)
    access_row <= read_row;

  // Merge: slot, write registers, previous write registers, SRAM
  logic [SLOTS-1:0] slot_hit;
  logic             write_hit;
  logic             previous_hit;
  logic             take_write;
  logic             take_previous;
  logic             take_sram;
  logic [63:0]      merged_data;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_hit
    assign slot_hit[slot] = slot_valid[slot] && slot_row[slot] == access_row;
  end

  assign write_hit     = write_valid && write_row == access_row;
  assign previous_hit  = previous_valid && previous_row == access_row;
  assign take_write    = !(|slot_hit) && write_hit;
  assign take_previous = !(|slot_hit) && !write_hit && previous_hit;
  assign take_sram     = !(|slot_hit) && !write_hit && !previous_hit;

  always_comb begin
    merged_data = {64{take_write}} & write_data
                | {64{take_previous}} & previous_data
                | {64{take_sram}} & sram_data;
    for (int slot = 0; slot < SLOTS; slot++)
      merged_data = merged_data | {64{slot_hit[slot]}} & slot_data[slot];
  end

  // Fill register
  logic fill_clk;

  always_ff @(posedge clk)
    if (reset)
      fill_valid <= 1'b0;
    else
      fill_valid <= access_valid && !access_freed;

  clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (access_valid),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_row  <= access_row;
    fill_data <= merged_data;
  end

endmodule
