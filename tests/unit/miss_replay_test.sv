// Unit test of miss_replay against a list model of the miss queues
`timescale 1ns/1ps

module miss_replay_test;

  localparam int CYCLES = 8000;

  logic        clk = 1'b0;
  logic        reset;
  logic [5:0]  search_valid;
  logic [53:0] search_tag;
  logic [5:0]  read_hit;
  logic [11:0] read_stage;
  logic [5:0]  t1_miss;
  logic [53:0] t1_tag;
  logic [7:0]  bank_blocked;
  logic [7:0]  read_waiting;
  logic [7:0]  read_valid;
  logic [47:0] read_row;
  logic [3:0]  conflict_increment;
  logic [3:0]  fr1_valid;
  logic [35:0] fr1_tag;
  logic [3:0]  fr2_valid;
  logic [35:0] fr2_tag;

  miss_replay dut (
    .clk                (clk),
    .reset              (reset),
    .search_valid       (search_valid),
    .search_tag         (search_tag),
    .read_hit           (read_hit),
    .read_stage         (read_stage),
    .t1_miss            (t1_miss),
    .t1_tag             (t1_tag),
    .bank_blocked       (bank_blocked),
    .read_waiting       (read_waiting),
    .read_valid         (read_valid),
    .read_row           (read_row),
    .conflict_increment (conflict_increment),
    .fr1_valid          (fr1_valid),
    .fr1_tag            (fr1_tag),
    .fr2_valid          (fr2_valid),
    .fr2_tag            (fr2_tag)
  );

  always #5 clk = !clk;

  int errors = 0;
  int cycle;

  // Reset is applied at the start, for a few cycles in the middle, and for single cycles
  logic in_reset [CYCLES];

  function automatic logic reset_at(input int at);
    return at < 6 || (at >= 4000 && at < 4005) || at == 6000 || at == 6002;
  endfunction

  function automatic logic clean(input int first, input int last);
    if (first < 0)
      return 1'b0;
    for (int at = first; at <= last; at++)
      if (in_reset[at])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR in cycle %0d: %s", cycle, message);
  endtask

  // Random numbers, xorshift so that every simulator sees the same run
  logic [31:0] seed = 32'h3c6e_f372;

  function automatic logic [31:0] random_word();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed;
  endfunction

  function automatic logic chance(input int percent);
    return random_word() % 100 < percent;
  endfunction

  // Mostly banks 0 and 1 and rows 0 to 7, so that the queues fill up
  function automatic logic [8:0] pool_tag();
    logic [2:0] bank;
    bank = chance(80) ? 3'(random_word() % 2) : 3'(random_word() % 8);
    return {6'(random_word() % 8), bank};
  endfunction

  // Model state: the lists, and the read registered at each edge
  int          queue [8][$];
  logic        issued_valid [CYCLES][8];
  logic [5:0]  issued_row   [CYCLES][8];
  logic [3:0]  conflicts    [CYCLES];
  logic        free_valid   [CYCLES][4];
  logic [8:0]  free_tag     [CYCLES][4];

  function automatic logic freed_fr1(input int at, input logic [8:0] tag);
    freed_fr1 = 1'b0;
    for (int lane = 0; lane < 4; lane++)
      if (free_valid[at][lane] && free_tag[at][lane] == tag)
        freed_fr1 = 1'b1;
  endfunction

  // Coverage
  int full_total;
  int queued_skip_total;
  int repeat_skip_total;
  int free_skip_total;
  int removed_total;
  int blocked_total;
  int waiting_total;
  int read_hits [3];
  int conflict_total;
  int order_phase;
  int order_first;

  task automatic check_registers();
    for (int bank = 0; bank < 8; bank++) begin
      if (read_valid[bank] !== issued_valid[cycle][bank])
        fail($sformatf("bank %0d read valid %b, expected %b", bank, read_valid[bank], issued_valid[cycle][bank]));
      else if (issued_valid[cycle][bank] && read_row[6*bank +: 6] !== issued_row[cycle][bank])
        fail($sformatf("bank %0d read row %0d, expected %0d", bank, read_row[6*bank +: 6], issued_row[cycle][bank]));
    end
    if (conflict_increment !== conflicts[cycle])
      fail($sformatf("conflict increment %0d, expected %0d", conflict_increment, conflicts[cycle]));
    for (int bank = 0; bank < 8; bank++) begin
      if (read_waiting[bank] !== (queue[bank].size() != 0))
        fail($sformatf("bank %0d read waiting %b with %0d listed", bank, read_waiting[bank], queue[bank].size()));
      waiting_total += int'(read_waiting[bank] === 1'b1);
    end
  endtask

  task automatic drive_inputs();
    for (int slot = 0; slot < 6; slot++) begin
      search_valid[slot]      = chance(70);
      search_tag[9*slot +: 9] = pool_tag();
      t1_miss[slot]           = chance(35);
      t1_tag[9*slot +: 9]     = pool_tag();
    end
    for (int bank = 0; bank < 8; bank++)
      bank_blocked[bank] = chance(25);
    for (int lane = 0; lane < 4; lane++) begin
      free_valid[cycle][lane] = chance(8);
      free_tag[cycle][lane]   = pool_tag();
      fr1_valid[lane]         = free_valid[cycle][lane];
      fr1_tag[9*lane +: 9]    = free_tag[cycle][lane];
      fr2_valid[lane]         = cycle > 0 && free_valid[cycle-1][lane];
      fr2_tag[9*lane +: 9]    = cycle > 0 ? free_tag[cycle-1][lane] : 9'd0;
    end
  endtask

  // Reads registered at this edge and the two before, each dropped by a free on its way
  task automatic check_search();
    for (int slot = 0; slot < 6; slot++) begin
      int         bank;
      logic [5:0] row;
      logic       expected;
      int         stage;

      bank     = int'(search_tag[9*slot +: 3]);
      row      = search_tag[9*slot+3 +: 6];
      expected = 1'b0;
      stage    = 0;
      for (int age = 2; age >= 0; age--)
        if (cycle - age >= 0 && issued_valid[cycle-age][bank] && issued_row[cycle-age][bank] == row) begin
          logic dropped;
          dropped = !clean(cycle - age, cycle - 1) && age > 0;
          for (int at = cycle - age; at < cycle; at++)
            if (freed_fr1(at, {row, 3'(bank)}))
              dropped = 1'b1;
          if (!dropped) begin
            expected = 1'b1;
            stage    = age;
          end
        end
      expected = expected && search_valid[slot];
      if (expected)
        read_hits[stage]++;

      if (read_hit[slot] !== expected)
        fail($sformatf("slot %0d bank %0d row %0d: read hit %b, expected %b", slot, bank, row, read_hit[slot], expected));
      else if (expected && read_stage[2*slot +: 2] !== 2'(stage))
        fail($sformatf("slot %0d read stage %0d, expected %0d", slot, read_stage[2*slot +: 2], stage));
    end
  endtask

  // The three steps of the edge that ends this cycle; the conflict count
  // registered on that edge is the one of the lists held in this cycle
  task automatic step_model();
    int busy;

    if (in_reset[cycle]) begin
      order_phase = 0;
      order_first = 0;
      for (int bank = 0; bank < 8; bank++) begin
        queue[bank] = {};
        issued_valid[cycle+1][bank] = 1'b0;
      end
      conflicts[cycle+1] = '0;
      return;
    end

    busy = 0;
    for (int bank = 0; bank < 8; bank++)
      busy += int'(queue[bank].size() >= 2);
    conflicts[cycle+1] = 4'(busy);
    conflict_total += busy;

    for (int bank = 0; bank < 8; bank++) begin
      int listed [$];
      int kept [$];

      listed = queue[bank];
      kept   = {};

      foreach (listed[index])
        if (freed_fr1(cycle, {6'(listed[index]), 3'(bank)}))
          removed_total++;
        else
          kept.push_back(listed[index]);

      issued_valid[cycle+1][bank] = 1'b0;
      issued_row[cycle+1][bank]   = '0;
      if (kept.size() > 0) begin
        if (bank_blocked[bank]) begin
          blocked_total++;
        end else begin
          issued_valid[cycle+1][bank] = 1'b1;
          issued_row[cycle+1][bank]   = 6'(kept.pop_front());
        end
      end

      for (int order = 0; order < 6; order++) begin
        int slot;
        slot = (order_first + order) % 6;
        if (t1_miss[slot] && int'(t1_tag[9*slot +: 3]) == bank) begin
          logic [8:0] tag;
          logic       skip;

          tag  = t1_tag[9*slot +: 9];
          skip = 1'b0;
          foreach (listed[index])
            if (listed[index] == int'(tag[8:3])) begin
              skip = 1'b1;
              queued_skip_total++;
            end
          for (int earlier = 0; earlier < order; earlier++)
            if (t1_miss[(order_first + earlier) % 6] && t1_tag[9*((order_first + earlier) % 6) +: 9] == tag && !skip) begin
              skip = 1'b1;
              repeat_skip_total++;
            end
          if (!skip && (freed_fr1(cycle, tag) || (cycle > 0 && freed_fr1(cycle - 1, tag)))) begin
            skip = 1'b1;
            free_skip_total++;
          end
          if (!skip) begin
            if (kept.size() < 4)
              kept.push_back(int'(tag[8:3]));
            else
              full_total++;
          end
        end
      end

      queue[bank] = kept;
    end

    // Append order moves on by one slot every three cycles
    if (order_phase == 2) begin
      order_phase = 0;
      order_first = (order_first + 1) % 6;
    end else begin
      order_phase++;
    end
  endtask

  initial begin
    reset        = 1'b1;
    search_valid = '0;
    search_tag   = '0;
    t1_miss      = '0;
    t1_tag       = '0;
    bank_blocked = '0;
    fr1_valid    = '0;
    fr1_tag      = '0;
    fr2_valid    = '0;
    fr2_tag      = '0;
    full_total = 0;
    queued_skip_total = 0;
    repeat_skip_total = 0;
    free_skip_total = 0;
    removed_total = 0;
    blocked_total = 0;
    waiting_total = 0;
    read_hits = '{0, 0, 0};
    conflict_total = 0;
    for (int at = 0; at < CYCLES; at++) begin
      conflicts[at] = '0;
      for (int bank = 0; bank < 8; bank++) begin
        issued_valid[at][bank] = 1'b0;
        issued_row[at][bank]   = '0;
      end
    end

    // Misses offered during reset must not be queued
    for (cycle = 0; cycle < CYCLES - 1; cycle++) begin
      @(posedge clk);
      #1;
      in_reset[cycle] = reset_at(cycle);
      reset = in_reset[cycle];
      if (cycle > 0)
        check_registers();
      drive_inputs();
      #1;
      if (cycle > 0)
        check_search();
      step_model();
    end

    $display("read hits at j = 0, 1, 2: %0d %0d %0d", read_hits[0], read_hits[1], read_hits[2]);
    $display("skipped as queued %0d, as repeated %0d, as freed %0d, full %0d, removed by a free %0d, blocked %0d, conflicts %0d, waiting %0d",
             queued_skip_total, repeat_skip_total, free_skip_total, full_total, removed_total, blocked_total, conflict_total, waiting_total);
    if (read_hits[0] < 100 || read_hits[1] < 100 || read_hits[2] < 100 || queued_skip_total < 100 ||
        repeat_skip_total < 100 || free_skip_total < 50 || full_total < 100 || removed_total < 50 ||
        blocked_total < 100 || conflict_total < 100 || waiting_total < 1000)
      fail("a case was not covered often enough");

    if (errors != 0)
      $fatal(1, "miss_replay_test: FAIL, %0d errors", errors);
    $display("miss_replay_test: PASS");
    $finish;
  end

endmodule
