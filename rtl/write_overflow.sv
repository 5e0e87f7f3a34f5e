// Eviction registers, per-bus overflow queues and the feed to the backing banks
//
// Each bus registers its eviction, or in write-through its insert, and feeds
// one write per cycle to its pair in the write's bank: the head of its
// overflow queue if the queue is not empty, else the eviction register. A
// head that finds its pair full stays, and an eviction register that can't
// feed joins the tail, so each bus keeps its writes in order. A free drops a
// queued write in place, and the hole it leaves is popped like a write. The
// longest queues are registered as the banks' drain favour, and the stall is
// requested at the stall level or while a bank's waiting read is blocked.

module write_overflow (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [3:0]   evict_valid,
  input  logic [35:0]  evict_tag,
  input  logic [3:0]   insert_dirty,
  input  logic [255:0] victim_data,
  input  logic [3:0]   insert_valid,
  input  logic [35:0]  insert_tag,
  input  logic [255:0] insert_data,

  output logic [31:0]  feed_valid,
  output logic [23:0]  feed_row,
  output logic [255:0] feed_data,
  input  logic [31:0]  pair_free,
  output logic [3:0]   favour,

  output logic [7:0]   bank_blocked,
  input  logic [7:0]   read_waiting,
  output logic         stall_request,
  output logic [2:0]   overflow_increment,
  output logic [2:0]   drop_count,

  // insert_dirty already carries HOLD_ENABLE, so the mode bit is not needed
  // here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         hold_enable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]   stall_level,
  input  logic [3:0]   fr1_valid,
  input  logic [35:0]  fr1_tag
);

  // Each ring has one slot more than the writes it may hold, so its tail
  // slot is always free and takes every eviction speculatively.
  localparam int OVERFLOW_DEPTH = 14;
  localparam int OVERFLOW_SLOTS = OVERFLOW_DEPTH + 1;

  logic [3:0] bus_stall;
  logic [3:0] bus_count      [4];
  logic [3:0] bus_lost;
  logic [3:0] bus_drop_lanes [4];
  logic [7:0] bus_blocked    [4];

  for (genvar bus = 0; bus < 4; bus++) begin : g_bus

    // Eviction register
    logic        eviction_valid;
    logic [8:0]  eviction_tag;
    logic [63:0] eviction_data;

    always_ff @(posedge clk)
      if (reset)
        eviction_valid <= 1'b0;
      else
        eviction_valid <= evict_valid[bus] || insert_valid[bus] && !insert_dirty[bus];

    // The data follows insert_dirty, which settles early from the victim's
    // stored state; the late suppression only reaches the valid bit.
    always_ff @(posedge clk)
      if (insert_dirty[bus]) begin
        eviction_tag  <= evict_tag[9*bus +: 9];
        eviction_data <= victim_data[64*bus +: 64];
      end else begin
        eviction_tag  <= insert_tag[9*bus +: 9];
        eviction_data <= insert_data[64*bus +: 64];
      end

    // Queue state
    logic [OVERFLOW_SLOTS-1:0] entry_valid;
    logic [8:0]                entry_tag  [OVERFLOW_SLOTS];
    logic [63:0]               entry_data [OVERFLOW_SLOTS];
    logic [OVERFLOW_SLOTS-1:0] head;
    logic [OVERFLOW_SLOTS-1:0] tail;
    logic [3:0]                count;

    // Frees of pending writes
    logic [3:0]                entry_free_match [OVERFLOW_SLOTS];
    logic [OVERFLOW_SLOTS-1:0] entry_freed;
    logic [3:0]                eviction_free_match;
    logic                      eviction_live;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      assign eviction_free_match[lane] = fr1_valid[lane] && fr1_tag[9*lane +: 9] == eviction_tag;
      for (genvar entry = 0; entry < OVERFLOW_SLOTS; entry++) begin : g_entry
        assign entry_free_match[entry][lane] = fr1_valid[lane] && fr1_tag[9*lane +: 9] == entry_tag[entry];
      end
    end

    for (genvar entry = 0; entry < OVERFLOW_SLOTS; entry++) begin : g_entry_freed
      assign entry_freed[entry] = |entry_free_match[entry];
    end

    assign eviction_live = eviction_valid && !(|eviction_free_match);

    always_comb begin
      bus_drop_lanes[bus] = {4{eviction_valid}} & eviction_free_match;
      for (int entry = 0; entry < OVERFLOW_SLOTS; entry++)
        if (entry_valid[entry])
          bus_drop_lanes[bus] = bus_drop_lanes[bus] | entry_free_match[entry];
    end

    // Head of the queue
    logic        queue_empty;
    logic        queue_full;
    logic        head_live;
    logic [8:0]  head_tag;
    logic [63:0] head_data;

    assign queue_empty = count == 4'd0;
    assign queue_full  = count == 4'(OVERFLOW_DEPTH);
    assign head_live   = |(head & entry_valid & ~entry_freed);

    always_comb begin
      head_tag  = '0;
      head_data = '0;
      for (int entry = 0; entry < OVERFLOW_SLOTS; entry++) begin
        head_tag  = head_tag | {9{head[entry]}} & entry_tag[entry];
        head_data = head_data | {64{head[entry]}} & entry_data[entry];
      end
    end

    // Feed
    logic        bus_feed_valid;
    logic [8:0]  bus_feed_tag;
    logic [7:0]  bank_feed;
    logic [7:0]  bank_pair_free;
    logic        feed_taken;

    assign bus_feed_valid = queue_empty ? eviction_live : head_live;
    assign bus_feed_tag   = queue_empty ? eviction_tag : head_tag;

    assign feed_row[6*bus +: 6]    = bus_feed_tag[8:3];
    assign feed_data[64*bus +: 64] = queue_empty ? eviction_data : head_data;

    for (genvar bank = 0; bank < 8; bank++) begin : g_bank
      assign bank_feed[bank]          = bus_feed_valid && bus_feed_tag[2:0] == 3'(bank);
      assign feed_valid[4*bank + bus] = bank_feed[bank];
      assign bank_pair_free[bank]     = pair_free[4*bank + bus];
    end

    assign feed_taken = |(bank_feed & bank_pair_free);

    // Queue control
    logic                      pop;
    logic                      push;
    logic                      push_accepted;
    logic [OVERFLOW_SLOTS-1:0] entry_load;
    logic [OVERFLOW_SLOTS-1:0] entry_capture;

    assign pop           = !queue_empty && (!head_live || feed_taken);
    assign push          = eviction_live && (!queue_empty || !feed_taken);
    assign push_accepted = push && (!queue_full || pop);
    assign bus_lost[bus] = push && queue_full && !pop;
    assign entry_load    = {OVERFLOW_SLOTS{push_accepted}} & tail;

    // The count never passes OVERFLOW_DEPTH, so the tail slot never holds a
    // write or a hole and can capture every valid eviction. Only entry_load
    // marks it valid, which keeps the push decision off the gate enable.
    assign entry_capture = {OVERFLOW_SLOTS{eviction_valid}} & tail;

    always_ff @(posedge clk)
      if (reset) begin
        head        <= OVERFLOW_SLOTS'(1);
        tail        <= OVERFLOW_SLOTS'(1);
        count       <= '0;
        entry_valid <= '0;
      end else begin
        if (pop)
          head <= {head[OVERFLOW_SLOTS-2:0], head[OVERFLOW_SLOTS-1]};
        if (push_accepted)
          tail <= {tail[OVERFLOW_SLOTS-2:0], tail[OVERFLOW_SLOTS-1]};
        if (push_accepted && !pop)
          count <= count + 4'd1;
        else if (pop && !push_accepted)
          count <= count - 4'd1;
        entry_valid <= entry_load | entry_valid & ~({OVERFLOW_SLOTS{pop}} & head) & ~entry_freed;
      end

    // Entries
    for (genvar entry = 0; entry < OVERFLOW_SLOTS; entry++) begin : g_entry
      logic        entry_clk;
      logic [8:0]  tag;
      logic [63:0] data;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_capture[entry]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        tag  <= eviction_tag;
        data <= eviction_data;
      end

      assign entry_tag[entry]  = tag;
      assign entry_data[entry] = data;
    end

    // Blocked banks and stall level
    for (genvar bank = 0; bank < 8; bank++) begin : g_blocked
      logic [OVERFLOW_SLOTS-1:0] entry_in_bank;

      for (genvar entry = 0; entry < OVERFLOW_SLOTS; entry++) begin : g_entry
        assign entry_in_bank[entry] = entry_tag[entry][2:0] == 3'(bank);
      end

      assign bus_blocked[bus][bank] = |(entry_valid & entry_in_bank);
    end

    assign bus_stall[bus] = count >= {2'b00, stall_level};
    assign bus_count[bus] = count;

  end

  // Lost writes, registered here so that the counters sit one edge further
  // from the feed decision
  logic [3:0] lost;

  always_ff @(posedge clk)
    if (reset)
      lost <= '0;
    else
      lost <= bus_lost;

  // Drain favour
  logic [3:0] longest;

  always_comb
    for (int bus = 0; bus < 4; bus++) begin
      longest[bus] = bus_count[bus] != 4'd0;
      for (int other = 0; other < 4; other++)
        if (bus_count[other] > bus_count[bus])
          longest[bus] = 1'b0;
    end

  always_ff @(posedge clk)
    if (reset)
      favour <= '0;
    else
      favour <= longest;

  // Totals over the buses
  logic [3:0] drop_lanes;

  assign drop_lanes         = bus_drop_lanes[0] | bus_drop_lanes[1] | bus_drop_lanes[2] | bus_drop_lanes[3];
  assign bank_blocked       = bus_blocked[0] | bus_blocked[1] | bus_blocked[2] | bus_blocked[3];
  assign stall_request      = |bus_stall || |(bank_blocked & read_waiting);
  assign overflow_increment = 3'(lost[0]) + 3'(lost[1]) + 3'(lost[2]) + 3'(lost[3]);
  assign drop_count         = 3'(drop_lanes[0]) + 3'(drop_lanes[1]) + 3'(drop_lanes[2]) + 3'(drop_lanes[3]);

endmodule
