// Unit test of backing_bank: feed, drain order with the favour, frees and the read merge
`timescale 1ns/1ps

module backing_bank_test;

  logic         clk = 1'b0;
  logic         reset;
  logic [3:0]   feed_valid;
  logic [23:0]  feed_row;
  logic [255:0] feed_data;
  logic [3:0]   pair_free;
  logic [3:0]   favour;
  logic         read_valid;
  logic [5:0]   read_row;
  logic         fill_valid;
  logic [5:0]   fill_row;
  logic [63:0]  fill_data;
  logic [3:0]   free_valid;
  logic [23:0]  free_row;
  logic [2:0]   drop_count;

  backing_bank #(.BANK(3)) dut (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (1'b0),
    .feed_valid (feed_valid),
    .feed_row   (feed_row),
    .feed_data  (feed_data),
    .pair_free  (pair_free),
    .favour     (favour),
    .read_valid (read_valid),
    .read_row   (read_row),
    .fill_valid (fill_valid),
    .fill_row   (fill_row),
    .fill_data  (fill_data),
    .free_valid (free_valid),
    .free_row   (free_row),
    .drop_count (drop_count)
  );

  always #5 clk = !clk;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  // Reference state per row: the last drained value and a pending write
  logic [63:0] committed    [64];
  logic        pending      [64];
  logic [63:0] pending_data [64];
  int          pending_bus  [64];
  logic        busy         [64];
  int          occupancy    [4];

  // Samples of the previous edge
  logic [3:0]   last_taken = '0;
  logic [23:0]  last_feed_row;
  logic [255:0] last_feed_data;
  logic [3:0]   last_pair_free = '1;
  logic [3:0]   last_free_valid = '0;
  logic [23:0]  last_free_row;
  logic [2:0]   last_drop_count = '0;
  logic         last_read_valid = 1'b0;
  logic [5:0]   last_read_row;

  // Reads in flight: expected value taken at the merge edge
  logic        access_expected = 1'b0;
  logic [5:0]  access_expected_row;
  logic [63:0] access_expected_data;
  logic        checking = 1'b0;
  int          fills_checked = 0;
  int          drops_checked = 0;
  int          merge_from_pending = 0;
  int          drained_frees = 0;

  // Slot reference: positions, round-robin pointer and the drain pick
  logic [7:0] slots_expected = '0;
  logic [5:0] slot_row_expected [8];
  int         pointer_expected = 0;
  int         picks_checked = 0;
  int         picks_favoured = 0;

  function automatic logic [7:0] first_at(input logic [7:0] candidates, input int pointer);
    first_at = '0;
    for (int step = 0; step < 8; step++)
      if (candidates[(pointer + step) % 8]) begin
        first_at[(pointer + step) % 8] = 1'b1;
        return first_at;
      end
  endfunction

  always @(posedge clk)
    if (reset) begin
      slots_expected = '0;
      pointer_expected = 0;
    end else if (checking) begin
      logic [7:0] favoured;
      logic [7:0] drain_expected;
      logic [7:0] slot_free;
      logic [7:0] load;
      logic [7:0] dropped;

      if (dut.slot_valid !== slots_expected)
        fail($sformatf("slots %b, expected %b", dut.slot_valid, slots_expected));
      for (int bus = 0; bus < 4; bus++)
        favoured[2*bus +: 2] = slots_expected[2*bus +: 2] & {2{favour[bus]}};
      drain_expected = first_at(favoured != '0 ? favoured : slots_expected, pointer_expected);
      if (dut.drain !== drain_expected)
        fail($sformatf("drain %b from slots %b, favour %b, pointer %0d; expected %b",
                       dut.drain, slots_expected, favour, pointer_expected, drain_expected));
      if (slots_expected != '0) begin
        picks_checked++;
        if (favoured != '0 && drain_expected != first_at(slots_expected, pointer_expected))
          picks_favoured++;
        for (int slot = 0; slot < 8; slot++)
          if (drain_expected[slot])
            pointer_expected = (slot + 1) % 8;
      end

      slot_free = ~slots_expected | drain_expected;
      load = '0;
      for (int bus = 0; bus < 4; bus++)
        if (feed_valid[bus]) begin
          if (slot_free[2*bus])
            load[2*bus] = 1'b1;
          else if (slot_free[2*bus+1])
            load[2*bus+1] = 1'b1;
        end
      dropped = '0;
      for (int slot = 0; slot < 8; slot++)
        for (int lane = 0; lane < 4; lane++)
          if (free_valid[lane] && free_row[6*lane +: 6] == slot_row_expected[slot])
            dropped[slot] = 1'b1;
      slots_expected = load | slots_expected & ~drain_expected & ~dropped;
      for (int slot = 0; slot < 8; slot++)
        if (load[slot])
          slot_row_expected[slot] = feed_row[6*(slot/2) +: 6];
    end

  function automatic logic row_freed(input logic [3:0] lanes, input logic [23:0] rows, input logic [5:0] row);
    row_freed = 1'b0;
    for (int lane = 0; lane < 4; lane++)
      if (lanes[lane] && rows[6*lane +: 6] == row)
        row_freed = 1'b1;
  endfunction

  // Model, one edge behind: at edge n+1 the write registers show the drain of
  // edge n, and the samples of edge n give its feeds and frees.
  always @(posedge clk) begin
    int         occupancy_before [4];
    logic [3:0] pair_drained;
    int         expected_drops;
    logic [5:0] row;

    if (checking) begin
      for (int bus = 0; bus < 4; bus++)
        occupancy_before[bus] = occupancy[bus];
      pair_drained = '0;

      // Drain
      if (dut.write_valid) begin
        row = dut.write_row;
        if (!pending[row])
          fail($sformatf("drain of row %0d without a pending write", row));
        else if (dut.write_data !== pending_data[row])
          fail($sformatf("drain of row %0d: data %h, expected %h", row, dut.write_data, pending_data[row]));
        else begin
          committed[row] = pending_data[row];
          pending[row] = 1'b0;
          busy[row] = 1'b0;
          occupancy[pending_bus[row]]--;
          pair_drained[pending_bus[row]] = 1'b1;
        end
      end

      // Frees
      expected_drops = 0;
      for (int lane = 0; lane < 4; lane++)
        if (last_free_valid[lane]) begin
          row = last_free_row[6*lane +: 6];
          if (dut.write_valid && dut.write_row == row)
            drained_frees++;
          if (pending[row]) begin
            pending[row] = 1'b0;
            busy[row] = 1'b0;
            occupancy[pending_bus[row]]--;
            expected_drops++;
          end
        end
      if (last_drop_count != 3'(expected_drops))
        fail($sformatf("drop_count %0d, expected %0d", last_drop_count, expected_drops));
      if (expected_drops != 0)
        drops_checked++;

      // Pair free
      for (int bus = 0; bus < 4; bus++)
        if (last_pair_free[bus] != (occupancy_before[bus] < 2 || pair_drained[bus]))
          fail($sformatf("pair_free[%0d] %b with %0d pending, drained %b", bus, last_pair_free[bus], occupancy_before[bus], pair_drained[bus]));

      // Feeds
      for (int bus = 0; bus < 4; bus++)
        if (last_taken[bus]) begin
          row = last_feed_row[6*bus +: 6];
          pending[row] = 1'b1;
          pending_data[row] = last_feed_data[64*bus +: 64];
          pending_bus[row] = bus;
          occupancy[bus]++;
          if (occupancy[bus] > 2)
            fail($sformatf("bus %0d holds %0d writes", bus, occupancy[bus]));
        end

      // Fill of the read merged at the previous edge
      if (fill_valid !== access_expected)
        fail($sformatf("fill_valid %b, expected %b", fill_valid, access_expected));
      else if (fill_valid) begin
        fills_checked++;
        if (fill_row !== access_expected_row || fill_data !== access_expected_data)
          fail($sformatf("fill row %0d data %h, expected row %0d data %h", fill_row, fill_data, access_expected_row, access_expected_data));
      end

      // The read of two cycles ago merges with the state after the last edge,
      // unless a free in either cycle names its row
      row = last_read_row;
      access_expected      = last_read_valid && !row_freed(free_valid, free_row, row);
      access_expected_row  = row;
      access_expected_data = pending[row] ? pending_data[row] : committed[row];
      if (access_expected && pending[row])
        merge_from_pending++;
    end

    // Samples of this edge
    last_taken      = feed_valid & pair_free;
    last_feed_row   = feed_row;
    last_feed_data  = feed_data;
    last_pair_free  = pair_free;
    last_free_valid = free_valid;
    last_free_row   = free_row;
    last_drop_count = drop_count;
    last_read_valid = read_valid;
    last_read_row   = read_row;
    if (read_valid && row_freed(free_valid, free_row, read_row))
      last_read_valid = 1'b0;
  end

  // Stimulus
  logic [5:0]  offer_row  [4];
  logic [63:0] offer_data [4];
  int          pointer_order [$];

  task automatic idle_inputs();
    favour     = '0;
    feed_valid = '0;
    feed_row   = '0;
    feed_data  = '0;
    read_valid = 1'b0;
    read_row   = '0;
    free_valid = '0;
    free_row   = '0;
  endtask

  function automatic logic [5:0] free_row_pick();
    logic [5:0] row;
    do
      row = 6'($urandom);
    while (busy[row]);
    return row;
  endfunction

  task automatic random_cycle(input int feed_percent, input int read_percent, input int free_percent);
    logic [5:0] row;
    logic [3:0] lanes;
    logic [5:0] lane_rows [4];

    for (int bus = 0; bus < 4; bus++) begin
      if (feed_valid[bus] && last_taken[bus])
        feed_valid[bus] = 1'b0;
      if (!feed_valid[bus] && int'($urandom % 100) < feed_percent) begin
        row = free_row_pick();
        busy[row] = 1'b1;
        feed_valid[bus] = 1'b1;
        feed_row[6*bus +: 6] = row;
        feed_data[64*bus +: 64] = {$urandom, $urandom};
      end
    end

    read_valid = int'($urandom % 100) < read_percent;
    read_row   = 6'($urandom);

    // Mostly one favoured bus or none, sometimes a tie
    case ($urandom % 4)
      0: favour = '0;
      1: favour = 4'($urandom);
      default: favour = 4'b0001 << ($urandom % 4);
    endcase

    lanes = '0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_rows[lane] = 6'($urandom);
      if (int'($urandom % 100) < free_percent) begin
        // Frees name pending writes (accepted, not still offered) or idle rows
        if (pending[lane_rows[lane]] || !busy[lane_rows[lane]])
          lanes[lane] = 1'b1;
        for (int bus = 0; bus < 4; bus++)
          if (feed_valid[bus] && feed_row[6*bus +: 6] == lane_rows[lane])
            lanes[lane] = 1'b0;
        for (int other = 0; other < lane; other++)
          if (lanes[other] && lane_rows[other] == lane_rows[lane])
            lanes[lane] = 1'b0;
      end
    end
    free_valid = lanes;
    for (int lane = 0; lane < 4; lane++)
      free_row[6*lane +: 6] = lane_rows[lane];
  endtask

  task automatic reset_bank();
    idle_inputs();
    reset = 1'b1;
    repeat (3) @(negedge clk);
    reset = 1'b0;
  endtask

  initial begin
    for (int row = 0; row < 64; row++) begin
      committed[row] = {32'hC0DE0000 | 32'(row), 32'(row) * 32'h01010101};
      dut.u_sram.u_macro.mem[row] = committed[row];
      pending[row] = 1'b0;
      busy[row] = 1'b0;
    end
    for (int bus = 0; bus < 4; bus++)
      occupancy[bus] = 0;

    // Lower free slot and round-robin drain order
    reset_bank();
    feed_valid = 4'b1111;
    for (int bus = 0; bus < 4; bus++) begin
      feed_row[6*bus +: 6] = 6'(8 + bus);
      feed_data[64*bus +: 64] = 64'(8 + bus);
    end
    @(negedge clk);
    if (dut.slot_valid !== 8'b0101_0101)
      fail($sformatf("first feeds fill slots %b", dut.slot_valid));
    for (int bus = 0; bus < 4; bus++) begin
      feed_row[6*bus +: 6] = 6'(16 + bus);
      feed_data[64*bus +: 64] = 64'(16 + bus);
    end
    @(negedge clk);
    feed_valid = '0;
    for (int cycle = 0; cycle < 9; cycle++) begin
      if (dut.write_valid)
        pointer_order.push_back(int'(dut.write_row));
      @(negedge clk);
    end
    // Slot 0 drains first and is refilled at once, then the pointer walks
    // slots 2 to 7 and wraps to slot 0.
    if (pointer_order.size() != 8
        || pointer_order[0] != 8 || pointer_order[1] != 9 || pointer_order[2] != 17
        || pointer_order[3] != 10 || pointer_order[4] != 18 || pointer_order[5] != 11
        || pointer_order[6] != 19 || pointer_order[7] != 16)
    begin
      string order;
      order = "";
      foreach (pointer_order[index])
        order = {order, $sformatf(" %0d", pointer_order[index])};
      fail({"drain order", order});
    end
    repeat (3) @(negedge clk);

    // Favoured pairs first: with bus 2 favoured, its slots 4 and 5 drain
    // ahead of the pointer's order, which then resumes at slot 6
    reset_bank();
    pointer_order.delete();
    feed_valid = 4'b1111;
    for (int bus = 0; bus < 4; bus++)
      feed_row[6*bus +: 6] = 6'(24 + bus);
    @(negedge clk);
    for (int bus = 0; bus < 4; bus++)
      feed_row[6*bus +: 6] = 6'(28 + bus);
    @(negedge clk);
    feed_valid = '0;
    favour = 4'b0100;
    for (int cycle = 0; cycle < 9; cycle++) begin
      if (dut.write_valid)
        pointer_order.push_back(int'(dut.write_row));
      @(negedge clk);
    end
    if (pointer_order.size() != 8
        || pointer_order[0] != 24 || pointer_order[1] != 26 || pointer_order[2] != 30
        || pointer_order[3] != 27 || pointer_order[4] != 31 || pointer_order[5] != 28
        || pointer_order[6] != 25 || pointer_order[7] != 29)
    begin
      string order;
      order = "";
      foreach (pointer_order[index])
        order = {order, $sformatf(" %0d", pointer_order[index])};
      fail({"favoured drain order", order});
    end
    favour = '0;
    repeat (3) @(negedge clk);

    // Merge order: two writes of row 40 from buses 0 and 1 put the newer one
    // in a slot, then in the write registers, then in the previous write
    // registers, against the older one behind it.
    reset_bank();
    feed_valid = 4'b0001;
    feed_row   = 24'(40);
    feed_data  = 256'(64'h1111_1111_1111_1111);
    @(negedge clk);
    feed_valid = 4'b0010;
    feed_row   = 24'(40) << 6;
    feed_data  = 256'(64'h2222_2222_2222_2222) << 64;
    read_valid = 1'b1;
    read_row   = 6'd40;
    @(negedge clk);
    feed_valid = '0;
    for (int read = 0; read < 3; read++) begin
      @(negedge clk);
      if (read == 2)
        read_valid = 1'b0;
      if (!fill_valid || fill_row != 6'd40 || fill_data != 64'h2222_2222_2222_2222)
        fail($sformatf("merge order, read %0d: fill %b row %0d data %h", read, fill_valid, fill_row, fill_data));
    end
    repeat (3) @(negedge clk);
    for (int row = 0; row < 64; row++)
      committed[row] = dut.u_sram.u_macro.mem[row];

    // Random traffic against the reference
    reset_bank();
    checking = 1'b1;
    for (int cycle = 0; cycle < 3000; cycle++) begin
      @(negedge clk);
      random_cycle(cycle < 1500 ? 40 : 90, 60, 15);
    end
    @(negedge clk);
    idle_inputs();
    repeat (20) @(negedge clk);
    checking = 1'b0;

    for (int row = 0; row < 64; row++)
      if (dut.u_sram.u_macro.mem[row] !== committed[row])
        fail($sformatf("SRAM row %0d holds %h, expected %h", row, dut.u_sram.u_macro.mem[row], committed[row]));
    if (fills_checked < 1000 || drops_checked < 50 || merge_from_pending < 100 || drained_frees < 5)
      fail($sformatf("weak coverage: %0d fills, %0d from pending writes, %0d drop cycles, %0d frees on a drain",
                     fills_checked, merge_from_pending, drops_checked, drained_frees));
    if (picks_checked < 1000 || picks_favoured < 200)
      fail($sformatf("weak coverage: %0d drain picks, %0d changed by the favour", picks_checked, picks_favoured));

    if (errors != 0)
      $fatal(1, "backing_bank_test: %0d errors", errors);
    $display("backing_bank_test: PASS (%0d fills, %0d from pending writes, %0d drop cycles, %0d frees on a drain; %0d drain picks, %0d changed by the favour)",
             fills_checked, merge_from_pending, drops_checked, drained_frees, picks_checked, picks_favoured);
    $finish;
  end

endmodule
