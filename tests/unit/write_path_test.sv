// Unit test of write_overflow with the eight backing banks: bursts to one bank and to two within the stall contract
`timescale 1ns/1ps

module write_path_test;

  logic         clk = 1'b0;
  logic         reset;
  logic [3:0]   insert_valid;
  logic [35:0]  insert_tag;
  logic [255:0] insert_data;
  logic [31:0]  feed_valid;
  logic [23:0]  feed_row;
  logic [255:0] feed_data;
  logic [31:0]  pair_free;
  logic [3:0]   favour;
  logic [7:0]   bank_blocked;
  logic         stall_request;
  logic [2:0]   overflow_increment;
  logic [2:0]   overflow_drop_count;
  logic [1:0]   stall_level;
  logic [2:0]   bank_drop_count [8];

  write_overflow u_overflow (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (1'b0),
    .evict_valid        (4'b0000),
    .evict_tag          (36'd0),
    .insert_dirty       (4'b0000),
    .victim_data        (256'd0),
    .insert_valid       (insert_valid),
    .insert_tag         (insert_tag),
    .insert_data        (insert_data),
    .feed_valid         (feed_valid),
    .feed_row           (feed_row),
    .feed_data          (feed_data),
    .pair_free          (pair_free),
    .favour             (favour),
    .bank_blocked       (bank_blocked),
    .read_waiting       (8'd0),
    .stall_request      (stall_request),
    .overflow_increment (overflow_increment),
    .drop_count         (overflow_drop_count),
    .hold_enable        (1'b0),
    .stall_level        (stall_level),
    .fr1_valid          (4'b0000),
    .fr1_tag            (36'd0)
  );

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic        fill_valid;
    logic [5:0]  fill_row;
    logic [63:0] fill_data;

    backing_bank #(.BANK(bank)) u_bank (
      .clk        (clk),
      .reset      (reset),
      .scan_en    (1'b0),
      .feed_valid (feed_valid[4*bank +: 4]),
      .feed_row   (feed_row),
      .feed_data  (feed_data),
      .pair_free  (pair_free[4*bank +: 4]),
      .favour     (favour),
      .read_valid (1'b0),
      .read_row   (6'd0),
      .fill_valid (fill_valid),
      .fill_row   (fill_row),
      .fill_data  (fill_data),
      .free_valid (4'b0000),
      .free_row   (24'd0),
      .drop_count (bank_drop_count[bank])
    );
  end

  always #5 clk = !clk;

  localparam int DEPTH = 14;
  localparam int ALLOWANCE = 32;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0t: %s", $time, message);
  endtask

  // The insert of bus cycle W is presented in cycle W+1. iq_stall would be
  // registered from stall_request, so bus cycle W is under the stall when
  // stall_request was high in cycle W-1, two cycles before its insert. The
  // inputs set in one pass of the loop are those of the cycle before the one
  // whose stall_request the pass samples, hence three samples of history.
  logic stall_history [3];
  int   largest;
  int   lost;

  function automatic int queue_count(input int bus);
    case (bus)
      0: return int'(u_overflow.g_bus[0].count);
      1: return int'(u_overflow.g_bus[1].count);
      2: return int'(u_overflow.g_bus[2].count);
      default: return int'(u_overflow.g_bus[3].count);
    endcase
  endfunction

  always @(posedge clk)
    if (!reset) begin
      lost += int'(overflow_increment);
      for (int bus = 0; bus < 4; bus++)
        if (queue_count(bus) > largest)
          largest = queue_count(bus);
    end

  logic [63:0] written  [2][64];
  int          row_next [2];

  task automatic reset_path();
    insert_valid = '0;
    insert_tag   = '0;
    insert_data  = '0;
    reset = 1'b1;
    repeat (3) @(negedge clk);
    reset = 1'b0;
    stall_history = '{1'b0, 1'b0, 1'b0};
    row_next = '{0, 0};
  endtask

  // One burst in write-through: every bus writes in each of the first
  // `all_cycles` bus cycles, then the buses in `buses` write in every cycle,
  // freely while the stall is low and from the allowance of 32 once it is
  // high, until the allowance is spent or the stall falls. With `spread` 0
  // every write goes to bank 6. With 1 the buses alternate between banks 5
  // and 6, odd buses in the opposite phase, so that heads wait in one bank
  // while their own slots sit in the other. With 2 each write picks bank 5
  // or 6 at random.
  task automatic burst(input logic [1:0] level, input int all_cycles, input logic [3:0] buses, input int spread,
                       output int burst_largest, output int burst_lost);
    int   allowance;
    int   side;
    logic stalled;
    logic under_stall;
    logic done;

    stall_level = level;
    reset_path();
    largest = 0;
    lost = 0;
    allowance = ALLOWANCE;
    stalled = 1'b0;
    done = 1'b0;
    for (int cycle = 0; cycle < 400; cycle++) begin
      under_stall = stall_history[2];
      if (under_stall)
        stalled = 1'b1;
      if (stalled && !under_stall)
        done = 1'b1;
      insert_valid = '0;
      for (int bus = 0; bus < 4; bus++) begin
        logic write;
        write = !done && (cycle < all_cycles || buses[bus]);
        if (write && under_stall) begin
          write = allowance > 0;
          if (write)
            allowance--;
        end
        side = spread == 0 ? 1 : spread == 1 ? (cycle + bus) % 2 : int'($urandom % 2);
        if (write && row_next[side] < 64) begin
          insert_valid[bus] = 1'b1;
          insert_tag[9*bus +: 9] = {6'(row_next[side]), 3'(5 + side)};
          insert_data[64*bus +: 64] = {16'(cycle), 16'(side), 16'(bus), 16'(row_next[side])};
          written[side][row_next[side]] = insert_data[64*bus +: 64];
          row_next[side]++;
        end
      end
      @(negedge clk);
      stall_history[2] = stall_history[1];
      stall_history[1] = stall_history[0];
      stall_history[0] = stall_request;
    end
    insert_valid = '0;
    repeat (20) @(negedge clk);

    for (int row = 0; row < row_next[0]; row++)
      if (g_bank[5].u_bank.u_sram.u_macro.mem[row] !== written[0][row])
        fail($sformatf("level %0d, %0d cycles on all buses, buses %b, spread %0d: bank 5 row %0d holds %h, expected %h",
                       level, all_cycles, buses, spread, row, g_bank[5].u_bank.u_sram.u_macro.mem[row], written[0][row]));
    for (int row = 0; row < row_next[1]; row++)
      if (g_bank[6].u_bank.u_sram.u_macro.mem[row] !== written[1][row])
        fail($sformatf("level %0d, %0d cycles on all buses, buses %b, spread %0d: bank 6 row %0d holds %h, expected %h",
                       level, all_cycles, buses, spread, row, g_bank[6].u_bank.u_sram.u_macro.mem[row], written[1][row]));
    burst_largest = largest;
    burst_lost = lost;
  endtask

  initial begin
    int largest_at [3];
    int burst_largest;
    int burst_lost;
    int bursts;
    int largest_spread [3];

    logic [3:0] bus_sets [6];

    bus_sets = '{4'b0001, 4'b0011, 4'b0111, 4'b1111, 4'b0101, 4'b1000};
    largest_at = '{0, 0, 0};
    largest_spread = '{0, 0, 0};
    bursts = 0;
    for (int spread = 0; spread <= 2; spread++)
      for (int repetition = 0; repetition < (spread == 2 ? 4 : 1); repetition++)
        for (int level = 1; level <= 2; level++)
          for (int all_cycles = 0; all_cycles <= 8; all_cycles++)
            for (int index = 0; index < 6; index++) begin
              logic [3:0] buses;
              buses = bus_sets[index];
              burst(2'(level), all_cycles, buses, spread, burst_largest, burst_lost);
              bursts++;
              if (burst_lost != 0)
                fail($sformatf("level %0d, %0d cycles on all buses, then buses %b, spread %0d: %0d writes lost",
                               level, all_cycles, buses, spread, burst_lost));
              if (burst_largest > DEPTH)
                fail($sformatf("level %0d, spread %0d: a queue of %0d", level, spread, burst_largest));
              if (spread == 0 && burst_largest > largest_at[level])
                largest_at[level] = burst_largest;
              if (spread != 0 && burst_largest > largest_spread[level])
                largest_spread[level] = burst_largest;
            end

    if (errors != 0)
      $fatal(1, "write_path_test: %0d errors", errors);
    $display("write_path_test: PASS (%0d bursts, no write lost; largest queue %0d at STALL_LEVEL 1 and %0d at 2 with one bank, %0d and %0d with two)",
             bursts, largest_at[1], largest_at[2], largest_spread[1], largest_spread[2]);
    $finish;
  end

endmodule
