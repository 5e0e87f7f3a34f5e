// Unit test of write_overflow against a queue reference, with bursts to full, every ring slot, the favour and the stall checked
`timescale 1ns/1ps

module write_overflow_test;

  logic         clk = 1'b0;
  logic         reset;
  logic [3:0]   evict_valid;
  logic [35:0]  evict_tag;
  logic [3:0]   insert_dirty;
  logic [255:0] victim_data;
  logic [3:0]   insert_valid;
  logic [35:0]  insert_tag;
  logic [255:0] insert_data;
  logic [31:0]  feed_valid;
  logic [23:0]  feed_row;
  logic [255:0] feed_data;
  logic [31:0]  pair_free;
  logic [3:0]   favour;
  logic [7:0]   bank_blocked;
  logic [7:0]   read_waiting;
  logic         stall_request;
  logic [2:0]   overflow_increment;
  logic [2:0]   drop_count;
  logic         hold_enable;
  logic [1:0]   stall_level;
  logic [3:0]   fr1_valid;
  logic [35:0]  fr1_tag;

  write_overflow dut (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (1'b0),
    .evict_valid        (evict_valid),
    .evict_tag          (evict_tag),
    .insert_dirty       (insert_dirty),
    .victim_data        (victim_data),
    .insert_valid       (insert_valid),
    .insert_tag         (insert_tag),
    .insert_data        (insert_data),
    .feed_valid         (feed_valid),
    .feed_row           (feed_row),
    .feed_data          (feed_data),
    .pair_free          (pair_free),
    .favour             (favour),
    .bank_blocked       (bank_blocked),
    .read_waiting       (read_waiting),
    .stall_request      (stall_request),
    .overflow_increment (overflow_increment),
    .drop_count         (drop_count),
    .hold_enable        (hold_enable),
    .stall_level        (stall_level),
    .fr1_valid          (fr1_valid),
    .fr1_tag            (fr1_tag)
  );

  always #5 clk = !clk;

  localparam int DEPTH = 14;
  localparam int SLOTS = DEPTH + 1;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0t: %s", $time, message);
  endtask

  // Reference: eviction register and a queue per bus, a write as {valid, tag, data}
  logic [73:0] evict_reg [4];
  logic [73:0] queue      [4][DEPTH];
  int          queue_size [4];
  logic        pending   [512];
  logic        checking = 1'b0;

  int writes_in = 0;
  int writes_fed = 0;
  int writes_dropped = 0;
  int writes_lost = 0;
  int stall_cycles = 0;
  int write_through = 0;
  int full_swaps = 0;
  int tail_holes = 0;
  int spare_captures = 0;
  int held_read_stalls = 0;
  int favour_single = 0;
  int favour_tied = 0;

  function automatic logic freed(input logic [8:0] tag);
    freed = 1'b0;
    for (int lane = 0; lane < 4; lane++)
      if (fr1_valid[lane] && fr1_tag[9*lane +: 9] == tag)
        freed = 1'b1;
  endfunction

  // Lost writes reach overflow_increment one edge later, and the favour
  // shows the counts of the cycle before
  int         lost_previous = 0;
  logic [3:0] favour_expected = '0;

  always @(posedge clk) begin
    logic [31:0]  expected_feed_valid;
    logic [23:0]  expected_feed_row;
    logic [255:0] expected_feed_data;
    logic [7:0]   expected_blocked;
    logic         expected_stall;
    int           expected_lost;
    int           expected_drops;
    logic [3:0]   drop_lanes;
    logic [73:0]  feed;
    logic         feed_live;
    logic         taken;
    logic         pop;
    logic         push;
    logic         evict_live;
    logic [3:0]   bus_live;
    logic         level_stall;

    if (reset) begin
      for (int bus = 0; bus < 4; bus++) begin
        evict_reg[bus] = '0;
        queue_size[bus] = 0;
      end
      lost_previous = 0;
      favour_expected = '0;
    end else if (checking) begin
      // Favour registered at the previous edge
      if (favour !== favour_expected)
        fail($sformatf("favour %b, expected %b", favour, favour_expected));
      if ($countones(favour) == 1)
        favour_single++;
      else if ($countones(favour) > 1)
        favour_tied++;
      for (int bus = 0; bus < 4; bus++) begin
        favour_expected[bus] = queue_size[bus] != 0;
        for (int other = 0; other < 4; other++)
          if (queue_size[other] > queue_size[bus])
            favour_expected[bus] = 1'b0;
      end

      expected_feed_valid = '0;
      expected_feed_row   = '0;
      expected_feed_data  = '0;
      expected_blocked    = '0;
      expected_stall      = 1'b0;
      expected_lost       = 0;
      drop_lanes          = '0;

      for (int bus = 0; bus < 4; bus++) begin
        // Current feed
        evict_live = evict_reg[bus][73] && !freed(evict_reg[bus][72:64]);
        if (queue_size[bus] == 0) begin
          feed = evict_reg[bus];
          feed_live = evict_live;
        end else begin
          feed = queue[bus][0];
          feed_live = feed[73] && !freed(feed[72:64]);
        end
        bus_live[bus] = feed_live;
        if (feed_live)
          expected_feed_valid[4*feed[66:64] + bus] = 1'b1;
        expected_feed_row[6*bus +: 6]   = feed[72:67];
        expected_feed_data[64*bus +: 64] = feed[63:0];
        taken = feed_live && pair_free[4*feed[66:64] + bus];

        // Status before the edge
        for (int entry = 0; entry < queue_size[bus]; entry++)
          if (queue[bus][entry][73])
            expected_blocked[queue[bus][entry][66:64]] = 1'b1;
        if (queue_size[bus] >= int'(stall_level))
          expected_stall = 1'b1;

        // Frees
        for (int lane = 0; lane < 4; lane++)
          if (fr1_valid[lane]) begin
            if (evict_reg[bus][73] && evict_reg[bus][72:64] == fr1_tag[9*lane +: 9])
              drop_lanes[lane] = 1'b1;
            for (int entry = 0; entry < queue_size[bus]; entry++)
              if (queue[bus][entry][73] && queue[bus][entry][72:64] == fr1_tag[9*lane +: 9]) begin
                if (entry == queue_size[bus] - 1)
                  tail_holes++;
                drop_lanes[lane] = 1'b1;
                queue[bus][entry][73] = 1'b0;
                pending[queue[bus][entry][72:64]] = 1'b0;
                writes_dropped++;
              end
          end
        if (evict_reg[bus][73] && !evict_live) begin
          pending[evict_reg[bus][72:64]] = 1'b0;
          writes_dropped++;
        end

        // Edge
        pop  = queue_size[bus] != 0 && (!feed_live || taken);
        push = evict_live && (queue_size[bus] != 0 || !taken);
        if (queue_size[bus] == DEPTH && pop && push)
          full_swaps++;
        if (evict_reg[bus][73] && !(push && (queue_size[bus] != DEPTH || pop)))
          spare_captures++;
        if (taken) begin
          pending[feed[72:64]] = 1'b0;
          writes_fed++;
        end
        if (pop) begin
          for (int entry = 1; entry < DEPTH; entry++)
            queue[bus][entry-1] = queue[bus][entry];
          queue_size[bus]--;
        end
        if (push) begin
          if (queue_size[bus] == DEPTH) begin
            expected_lost++;
            pending[evict_reg[bus][72:64]] = 1'b0;
            writes_lost++;
          end else begin
            queue[bus][queue_size[bus]] = evict_reg[bus];
            queue_size[bus]++;
          end
        end
      end

      if (feed_valid !== expected_feed_valid)
        fail($sformatf("feed_valid %h, expected %h", feed_valid, expected_feed_valid));
      for (int bus = 0; bus < 4; bus++)
        if (bus_live[bus])
          if (feed_row[6*bus +: 6] !== expected_feed_row[6*bus +: 6] || feed_data[64*bus +: 64] !== expected_feed_data[64*bus +: 64])
            fail($sformatf("bus %0d feeds row %0d data %h, expected row %0d data %h", bus,
                           feed_row[6*bus +: 6], feed_data[64*bus +: 64], expected_feed_row[6*bus +: 6], expected_feed_data[64*bus +: 64]));
      if (bank_blocked !== expected_blocked)
        fail($sformatf("bank_blocked %b, expected %b", bank_blocked, expected_blocked));
      level_stall = expected_stall;
      if ((expected_blocked & read_waiting) != '0)
        expected_stall = 1'b1;
      if (expected_stall && !level_stall)
        held_read_stalls++;
      if (stall_request !== expected_stall)
        fail($sformatf("stall_request %b, expected %b", stall_request, expected_stall));
      if (overflow_increment !== 3'(lost_previous))
        fail($sformatf("overflow_increment %0d, expected %0d", overflow_increment, lost_previous));
      lost_previous = expected_lost;
      expected_drops = 0;
      for (int lane = 0; lane < 4; lane++)
        expected_drops += drop_lanes[lane];
      if (drop_count !== 3'(expected_drops))
        fail($sformatf("drop_count %0d, expected %0d", drop_count, expected_drops));
      if (stall_request)
        stall_cycles++;

      // Eviction registers take the eviction, or the write-through insert
      for (int bus = 0; bus < 4; bus++) begin
        evict_reg[bus] = '0;
        if (evict_valid[bus])
          evict_reg[bus] = {1'b1, evict_tag[9*bus +: 9], victim_data[64*bus +: 64]};
        else if (insert_valid[bus] && !insert_dirty[bus]) begin
          evict_reg[bus] = {1'b1, insert_tag[9*bus +: 9], insert_data[64*bus +: 64]};
          write_through++;
        end
        if (evict_reg[bus][73]) begin
          pending[evict_reg[bus][72:64]] = 1'b1;
          writes_in++;
        end
      end
    end
  end

  // Ring slots against the reference queue, after each edge. The writes and
  // holes sit in count slots from the head, and the tail slot, which takes
  // every eviction, is never valid.
  for (genvar bus = 0; bus < 4; bus++) begin : g_ring
    always @(negedge clk)
      if (checking) begin
        int head_slot;
        int tail_slot;
        int slot;
        logic [SLOTS-1:0] occupied;

        head_slot = -1;
        tail_slot = -1;
        for (int index = 0; index < SLOTS; index++) begin
          if (dut.g_bus[bus].head[index])
            head_slot = index;
          if (dut.g_bus[bus].tail[index])
            tail_slot = index;
        end
        if (head_slot < 0 || tail_slot < 0 || $countones(dut.g_bus[bus].head) != 1 || $countones(dut.g_bus[bus].tail) != 1)
          fail($sformatf("bus %0d head %b tail %b not one-hot", bus, dut.g_bus[bus].head, dut.g_bus[bus].tail));
        else if (int'(dut.g_bus[bus].count) != queue_size[bus] || tail_slot != (head_slot + queue_size[bus]) % SLOTS)
          fail($sformatf("bus %0d count %0d head %0d tail %0d, expected %0d writes", bus,
                         dut.g_bus[bus].count, head_slot, tail_slot, queue_size[bus]));
        else begin
          if ((dut.g_bus[bus].entry_valid & dut.g_bus[bus].tail) != '0)
            fail($sformatf("bus %0d tail slot %0d valid", bus, tail_slot));
          occupied = '0;
          for (int position = 0; position < queue_size[bus]; position++) begin
            slot = (head_slot + position) % SLOTS;
            occupied[slot] = 1'b1;
            if (dut.g_bus[bus].entry_valid[slot] !== queue[bus][position][73] ||
                {dut.g_bus[bus].entry_tag[slot], dut.g_bus[bus].entry_data[slot]} !== queue[bus][position][72:0])
              fail($sformatf("bus %0d slot %0d holds %b %h %h, expected %b %h %h", bus, slot,
                             dut.g_bus[bus].entry_valid[slot], dut.g_bus[bus].entry_tag[slot],
                             dut.g_bus[bus].entry_data[slot], queue[bus][position][73],
                             queue[bus][position][72:64], queue[bus][position][63:0]));
          end
          if ((dut.g_bus[bus].entry_valid & ~occupied) != '0)
            fail($sformatf("bus %0d valid %b outside the queue %b", bus, dut.g_bus[bus].entry_valid, occupied));
        end
      end
  end

  // Stimulus
  logic [8:0] tag_used [4];

  function automatic logic [8:0] new_tag(input int bank_bias);
    logic [8:0] tag;
    logic       clash;
    do begin
      tag = 9'($urandom);
      if (bank_bias >= 0)
        tag[2:0] = 3'(bank_bias);
      clash = pending[tag];
      for (int bus = 0; bus < 4; bus++)
        if (tag_used[bus] == tag)
          clash = 1'b1;
    end while (clash);
    return tag;
  endfunction

  task automatic idle_inputs();
    evict_valid  = '0;
    evict_tag    = '0;
    insert_dirty = '0;
    victim_data  = '0;
    insert_valid = '0;
    insert_tag   = '0;
    insert_data  = '0;
    pair_free    = '1;
    read_waiting = '0;
    fr1_valid    = '0;
    fr1_tag      = '0;
  endtask

  task automatic random_cycle(input int write_percent, input int free_percent, input int pair_free_percent, input int bank_bias);
    logic [8:0] tag;
    logic [8:0] lane_tag;

    for (int bus = 0; bus < 4; bus++)
      tag_used[bus] = 9'h1FF;
    evict_valid  = '0;
    insert_valid = '0;
    insert_dirty = '0;
    for (int bus = 0; bus < 4; bus++) begin
      victim_data[64*bus +: 64] = {$urandom, $urandom};
      insert_data[64*bus +: 64] = {$urandom, $urandom};
      insert_tag[9*bus +: 9]    = 9'($urandom);
      evict_tag[9*bus +: 9]     = 9'($urandom);
      if (int'($urandom % 100) < write_percent) begin
        tag = new_tag(bank_bias);
        tag_used[bus] = tag;
        // An eviction always comes with a dirty insert, since its victim was
        // dirty; write-through inserts are clean.
        case ($urandom % 3)
          0: begin
            evict_valid[bus]  = 1'b1;
            evict_tag[9*bus +: 9] = tag;
            insert_valid[bus] = 1'b1;
            insert_dirty[bus] = 1'b1;
          end
          1: begin
            insert_valid[bus] = 1'b1;
            insert_tag[9*bus +: 9] = tag;
          end
          default: begin
            evict_valid[bus] = 1'b1;
            evict_tag[9*bus +: 9] = tag;
            insert_dirty[bus] = 1'b1;
          end
        endcase
      end else if ($urandom % 4 == 0) begin
        // A dirty insert without an eviction writes nothing
        insert_valid[bus] = 1'b1;
        insert_dirty[bus] = 1'b1;
      end
    end

    for (int bit_index = 0; bit_index < 32; bit_index++)
      pair_free[bit_index] = int'($urandom % 100) < pair_free_percent;
    for (int bank = 0; bank < 8; bank++)
      read_waiting[bank] = $urandom % 4 == 0;

    fr1_valid = '0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_tag = 9'($urandom);
      if (int'($urandom % 100) < free_percent) begin
        // Mostly pending tags, found by a short search
        for (int attempt = 0; attempt < 64 && !pending[lane_tag]; attempt++)
          lane_tag = 9'($urandom);
        fr1_valid[lane] = 1'b1;
        for (int other = 0; other < lane; other++)
          if (fr1_valid[other] && fr1_tag[9*other +: 9] == lane_tag)
            fr1_valid[lane] = 1'b0;
        for (int bus = 0; bus < 4; bus++)
          if (tag_used[bus] == lane_tag)
            fr1_valid[lane] = 1'b0;
      end
      fr1_tag[9*lane +: 9] = lane_tag;
    end

    hold_enable = 1'($urandom);
    if ($urandom % 50 == 0)
      stall_level = 2'($urandom);
  endtask

  // An eviction on each bus in buses, without frees
  task automatic evict_cycle(input logic [3:0] buses, input logic [31:0] free_pairs);
    idle_inputs();
    for (int bus = 0; bus < 4; bus++)
      tag_used[bus] = 9'h1FF;
    for (int bus = 0; bus < 4; bus++)
      if (buses[bus]) begin
        tag_used[bus] = new_tag(-1);
        evict_valid[bus]          = 1'b1;
        evict_tag[9*bus +: 9]     = tag_used[bus];
        insert_valid[bus]         = 1'b1;
        insert_dirty[bus]         = 1'b1;
        victim_data[64*bus +: 64] = {$urandom, $urandom};
      end
    pair_free = free_pairs;
  endtask

  // Lane l frees the write at the tail side of bus l's queue, or else the
  // write in bus l's eviction register
  task automatic free_tail_side(input logic from_queue);
    for (int bus = 0; bus < 4; bus++)
      if (from_queue && queue_size[bus] != 0 && queue[bus][queue_size[bus]-1][73]) begin
        fr1_valid[bus]       = 1'b1;
        fr1_tag[9*bus +: 9]  = queue[bus][queue_size[bus]-1][72:64];
      end else if (!from_queue && evict_reg[bus][73]) begin
        fr1_valid[bus]       = 1'b1;
        fr1_tag[9*bus +: 9]  = evict_reg[bus][72:64];
      end
  endtask

  task automatic drain();
    repeat (DEPTH + 4) begin
      @(negedge clk);
      evict_cycle('0, '1);
    end
  endtask

  initial begin
    for (int tag = 0; tag < 512; tag++)
      pending[tag] = 1'b0;
    idle_inputs();
    hold_enable = 1'b1;
    stall_level = 2'd1;
    reset = 1'b1;
    repeat (3) @(negedge clk);
    reset = 1'b0;
    checking = 1'b1;

    // Normal traffic, bursts to one bank, then full queues
    for (int cycle = 0; cycle < 2000; cycle++) begin
      @(negedge clk);
      random_cycle(60, 10, 85, -1);
    end
    for (int cycle = 0; cycle < 2000; cycle++) begin
      @(negedge clk);
      random_cycle(80, 10, 30, (cycle / 100) % 8);
    end
    for (int cycle = 0; cycle < 300; cycle++) begin
      @(negedge clk);
      random_cycle(90, 5, 5, -1);
    end
    for (int cycle = 0; cycle < 300; cycle++) begin
      @(negedge clk);
      random_cycle(0, 5, 100, -1);
    end

    // Full queues that pop and push on every edge, twice round the ring
    repeat (DEPTH + 2) begin
      @(negedge clk);
      evict_cycle('1, '0);
    end
    repeat (2 * SLOTS) begin
      @(negedge clk);
      evict_cycle('1, '1);
    end

    // Holes at the tail side: a free of the newest queued write, on a full
    // swap or beside a blocked push, then of a write that would have joined
    // the tail, whose spare capture must leave the queue as it is
    for (int level = DEPTH; level >= 1; level--) begin
      @(negedge clk);
      evict_cycle('1, level == DEPTH ? '1 : '0);
      free_tail_side(1'b1);
      @(negedge clk);
      evict_cycle('1, '0);
      free_tail_side(1'b0);
      @(negedge clk);
      evict_cycle('1, '0);
      drain();
      for (int fill = 0; fill < level; fill++) begin
        @(negedge clk);
        evict_cycle('1, '0);
      end
    end
    drain();

    // A reset with full queues
    repeat (DEPTH + 2) begin
      @(negedge clk);
      evict_cycle('1, '0);
    end
    @(negedge clk);
    idle_inputs();
    reset = 1'b1;
    @(negedge clk);
    reset = 1'b0;
    for (int tag = 0; tag < 512; tag++)
      pending[tag] = 1'b0;
    for (int cycle = 0; cycle < 500; cycle++) begin
      @(negedge clk);
      random_cycle(80, 10, 40, -1);
    end
    drain();

    // A reset empties the queues
    @(negedge clk);
    idle_inputs();
    pair_free = '0;
    reset = 1'b1;
    @(negedge clk);
    reset = 1'b0;
    for (int tag = 0; tag < 512; tag++)
      pending[tag] = 1'b0;
    @(negedge clk);
    if (feed_valid !== '0 || bank_blocked !== '0 || stall_request !== 1'b0)
      fail("queues not empty after reset");
    checking = 1'b0;

    if (writes_lost < 20 || writes_dropped < 50 || stall_cycles < 500 || write_through < 500)
      fail($sformatf("weak coverage: %0d lost, %0d dropped, %0d stall cycles, %0d write-through",
                     writes_lost, writes_dropped, stall_cycles, write_through));
    if (full_swaps < 4 * 2 * SLOTS || tail_holes < 4 * DEPTH || spare_captures < 1000)
      fail($sformatf("weak coverage: %0d full swaps, %0d tail-side holes, %0d spare captures",
                     full_swaps, tail_holes, spare_captures));
    if (held_read_stalls < 100 || favour_single < 500 || favour_tied < 100)
      fail($sformatf("weak coverage: %0d stalls for a held read alone, favour on one bus %0d and on several %0d cycles",
                     held_read_stalls, favour_single, favour_tied));
    if (errors != 0)
      $fatal(1, "write_overflow_test: %0d errors", errors);
    $display("write_overflow_test: PASS (%0d writes: %0d fed, %0d dropped, %0d lost; %0d stall cycles, %0d for a held read alone; %0d full swaps, %0d tail-side holes, %0d spare captures; favour on one bus %0d, on several %0d cycles)",
             writes_in, writes_fed, writes_dropped, writes_lost, stall_cycles, held_read_stalls, full_swaps, tail_holes, spare_captures,
             favour_single, favour_tied);
    $finish;
  end

endmodule
