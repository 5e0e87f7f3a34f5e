// Unit bench: ahb_regs with event_counters as its core partner
`timescale 1ns/1ps

module ahb_regs_tb;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  int   errors = 0;

  always #0.571 clk = !clk;
  initial #0.9 forever #2.0 hclk = !hclk;

  // Ports
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'd0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  // Core partner
  logic        core_reset;
  logic [2:0]  hit_increment = '0;
  logic [2:0]  miss_increment = '0;
  logic [2:0]  dead_write_increment = '0;
  logic [3:0]  conflict_increment = '0;
  logic [2:0]  overflow_increment = '0;
  logic [2:0]  late_increment = '0;
  logic        count_enable;
  logic        hold_enable;
  logic [1:0]  stall_level;
  logic        core_in_reset;
  logic        snapshot_request;
  logic [2:0]  snapshot_select;
  logic        snapshot_acknowledge;
  logic [31:0] snapshot_data;
  logic        control_request;
  logic [3:0]  control_mode;
  logic [1:0]  control_command;
  logic        control_acknowledge;

  reset_sync u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (1'b0),
    .reset_out  (core_reset)
  );

  event_counters u_counters (
    .clk                  (clk),
    .reset                (core_reset),
    .scan_enable          (1'b0),
    .hit_increment        (hit_increment),
    .miss_increment       (miss_increment),
    .dead_write_increment (dead_write_increment),
    .conflict_increment   (conflict_increment),
    .overflow_increment   (overflow_increment),
    .late_increment       (late_increment),
    .count_enable         (count_enable),
    .hold_enable          (hold_enable),
    .stall_level          (stall_level),
    .core_in_reset        (core_in_reset),
    .snapshot_request     (snapshot_request),
    .snapshot_select      (snapshot_select),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_data        (snapshot_data),
    .control_request      (control_request),
    .control_mode         (control_mode),
    .control_command      (control_command),
    .control_acknowledge  (control_acknowledge)
  );

  ahb_regs #(
    .CACHE_ENTRIES (40)
  ) u_ahb (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .test_mode            (1'b0),
    .scan_enable          (1'b0),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .hwdata               (hwdata),
    .hready               (hready),
    .hrdata               (hrdata),
    .hreadyout            (hreadyout),
    .hresp                (hresp),
    .core_in_reset        (core_in_reset),
    .snapshot_request     (snapshot_request),
    .snapshot_select      (snapshot_select),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_data        (snapshot_data),
    .control_request      (control_request),
    .control_mode         (control_mode),
    .control_command      (control_command),
    .control_acknowledge  (control_acknowledge)
  );

  task automatic check(input logic condition, input string message);
    if (condition !== 1'b1) begin
      errors++;
      $display("ERROR %0t: %s", $time, message);
    end
  endtask

  localparam logic [11:0] ID       = 12'h000;
  localparam logic [11:0] CONTROL  = 12'h004;
  localparam logic [11:0] STATUS   = 12'h008;
  localparam logic [11:0] COMMAND  = 12'h00C;
  localparam logic [11:0] HIT      = 12'h010;
  localparam logic [11:0] CONFLICT = 12'h01C;
  localparam logic [11:0] LATE     = 12'h024;
  localparam logic [31:0] ID_WORD  = 32'h5243_2801;

  // Interconnect: hready comes from the subordinate that owns the data phase
  logic ours = 1'b0;
  logic other_ready = 1'b1;
  logic interconnect_reset = 1'b1;

  assign hready = ours ? hreadyout : other_ready;

  always @(posedge hclk)
    if (!hresetn && interconnect_reset)
      ours <= 1'b0;
    else if (hready)
      ours <= hsel && htrans[1];

  // Protocol monitor
  logic monitor_on = 1'b0;
  logic error_first = 1'b0;
  int   pin_low_edges = 0;

  always @(posedge hclk) begin
    pin_low_edges <= hresetn ? 0 : pin_low_edges + 1;
    if (monitor_on) begin
      // The interconnect drops the data phase at the pin, and the block
      // follows two edges later through its reset synchronizer.
      if (!ours && hresetn)
        check(hreadyout === 1'b1 && hresp === 1'b0, "response outside our data phase");
      if (pin_low_edges >= 2)
        check(hreadyout === 1'b1, "hreadyout low while hresetn is low");
      if (ours && hresp && hreadyout)
        check(error_first, "ERROR response without its first cycle");
      if (error_first)
        check(ours && hresp && hreadyout, "ERROR response without its second cycle");
      error_first <= ours && hresp && !hreadyout;
    end
  end

  // Data that crosses holds while its handshake is busy. Only the clearing
  // for a core reset may change CONTROL and COMMAND in flight, and then the
  // core is in reset.
  logic        control_was_busy = 1'b0;
  logic        control_was_clear = 1'b0;
  logic        snapshot_was_busy = 1'b0;
  logic [3:0]  last_mode;
  logic [1:0]  last_command;
  logic [2:0]  last_select;
  logic        control_changed;

  always @(posedge hclk) begin
    control_changed = control_mode !== last_mode || control_command !== last_command;
    if (monitor_on && control_changed && control_was_busy && !control_was_clear)
      check(1'b0, "CONTROL changed while in flight");
    if (monitor_on && control_changed && control_was_busy && control_was_clear)
      check(core_reset === 1'b1, "CONTROL cleared in flight outside the core reset");
    if (monitor_on && snapshot_was_busy)
      check(snapshot_select === last_select, "snapshot select changed while in flight");
    control_was_busy       <= u_ahb.control_busy;
    control_was_clear      <= u_ahb.core_reset_seen;
    snapshot_was_busy      <= u_ahb.snapshot_busy;
    last_mode              <= control_mode;
    last_command           <= control_command;
    last_select            <= snapshot_select;
  end

  // Manager: a queue of transfers, pipelined, one address phase ahead
  logic        queue_write [16];
  logic [11:0] queue_address [16];
  logic [2:0]  queue_size [16];
  logic [31:0] queue_data [16];
  logic [31:0] queue_read [16];
  logic        queue_response [16];
  int          queue_waits [16];
  logic        abort_bus = 1'b0;

  task automatic run_queue(input int count);
    int accepted = 0;
    int finished = 0;
    int cycles = 0;
    for (int index = 0; index < count; index++)
      queue_waits[index] = 0;
    while (finished < count && !abort_bus && cycles < 100) begin
      if (accepted < count) begin
        hsel   = 1'b1;
        htrans = 2'd2;
        haddr  = queue_address[accepted];
        hwrite = queue_write[accepted];
        hsize  = queue_size[accepted];
      end else begin
        hsel   = 1'b0;
        htrans = 2'd0;
      end
      if (finished < accepted)
        hwdata = queue_data[finished];
      @(posedge hclk);
      cycles++;
      if (hready) begin
        if (finished < accepted) begin
          queue_read[finished]     = hrdata;
          queue_response[finished] = hresp;
          finished++;
        end
        if (accepted < count)
          accepted++;
      end else if (finished < accepted) begin
        queue_waits[finished]++;
      end
      #0.1;
    end
    hsel   = 1'b0;
    htrans = 2'd0;
    check(cycles < 100 || abort_bus, "transfer did not finish");
  endtask

  task automatic queue_set(input int index, input logic write, input logic [11:0] address,
                           input logic [2:0] size, input logic [31:0] data);
    queue_write[index]   = write;
    queue_address[index] = address;
    queue_size[index]    = size;
    queue_data[index]    = data;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output int waits);
    queue_set(0, 1'b0, address, 3'd2, '0);
    run_queue(1);
    check(queue_response[0] === 1'b0, $sformatf("read of %h answered ERROR", address));
    data  = queue_read[0];
    waits = queue_waits[0];
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output int waits);
    queue_set(0, 1'b1, address, 3'd2, data);
    run_queue(1);
    check(queue_response[0] === 1'b0, $sformatf("write of %h answered ERROR", address));
    waits = queue_waits[0];
  endtask

  // Wait-state figures by access kind
  int fewest [8];
  int most [8];
  string kind_name [8] = '{"ID, CONTROL, COMMAND read", "RO or CONTROL/COMMAND write", "STATUS or counter read",
                           "core-domain read in core reset", "error", "write behind a write in flight",
                           "first transfer after hresetn", "read during a core reset"};

  task automatic note_waits(input int kind, input int waits);
    if (waits < fewest[kind])
      fewest[kind] = waits;
    if (waits > most[kind])
      most[kind] = waits;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input int kind);
    logic [31:0] data;
    int waits;
    read(address, data, waits);
    check(data === expected, $sformatf("read of %h gave %h, expected %h", address, data, expected));
    note_waits(kind, waits);
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input int kind);
    int waits;
    write(address, data, waits);
    note_waits(kind, waits);
  endtask

  task automatic expect_error(input logic write, input logic [11:0] address, input logic [2:0] size);
    queue_set(0, write, address, size, 32'hFFFF_FFFF);
    run_queue(1);
    check(queue_response[0] === 1'b1, $sformatf("access %h size %0d not answered ERROR", address, size));
    check(queue_waits[0] == 1, "ERROR response not two cycles");
    note_waits(4, queue_waits[0]);
  endtask

  // Core events and their sums
  logic        events_on = 1'b0;
  logic [31:0] model_count [6];
  logic        model_overflow = 1'b0;
  logic        model_late = 1'b0;

  task automatic clear_model();
    for (int index = 0; index < 6; index++)
      model_count[index] = '0;
  endtask

  always @(posedge clk) begin
    #0.1;
    if (events_on) begin
      hit_increment        = $urandom_range(6, 0);
      miss_increment       = $urandom_range(6, 0);
      dead_write_increment = $urandom_range(4, 0);
      conflict_increment   = $urandom_range(8, 0);
      overflow_increment   = $urandom_range(40, 0) == 0 ? 3'($urandom_range(4, 1)) : 3'd0;
      late_increment       = $urandom_range(40, 0) == 0 ? 3'($urandom_range(6, 1)) : 3'd0;
      if (count_enable) begin
        model_count[0] += hit_increment;
        model_count[1] += miss_increment;
        model_count[2] += dead_write_increment;
        model_count[3] += conflict_increment;
        model_count[4] += overflow_increment;
        model_count[5] += late_increment;
      end
      model_overflow |= overflow_increment != 0;
      model_late     |= late_increment != 0;
    end else begin
      hit_increment        = '0;
      miss_increment       = '0;
      dead_write_increment = '0;
      conflict_increment   = '0;
      overflow_increment   = '0;
      late_increment       = '0;
    end
  end

  task automatic run_events(input int cycles);
    events_on = 1'b1;
    repeat (cycles) @(posedge clk);
    events_on = 1'b0;
    repeat (4) @(posedge clk);
  endtask

  task automatic check_counters();
    for (int index = 0; index < 6; index++)
      expect_read(HIT + 12'(4 * index), model_count[index], 2);
    expect_read(STATUS, {30'd0, model_late, model_overflow}, 2);
  endtask

  // Core copy of CONTROL, as it should follow a CONTROL word
  function automatic logic [3:0] mode_of(input logic [31:0] control_word);
    return {control_word[9:8], control_word[1:0]};
  endfunction

  task automatic expect_core_mode(input logic [31:0] control_word);
    int cycles = 0;
    while ({stall_level, hold_enable, count_enable} !== mode_of(control_word) && cycles < 40) begin
      @(posedge hclk);
      cycles++;
    end
    check(cycles < 40, $sformatf("core copy %h never reached CONTROL %h",
                                 {stall_level, hold_enable, count_enable}, control_word));
    #0.1;
  endtask

  task automatic expect_core_mode_held(input logic [31:0] control_word, input int cycles);
    repeat (cycles) begin
      @(posedge hclk);
      check({stall_level, hold_enable, count_enable} === mode_of(control_word),
            $sformatf("core copy %h left CONTROL %h", {stall_level, hold_enable, count_enable}, control_word));
    end
    #0.1;
  endtask

  task automatic wait_core_ready();
    logic [31:0] data;
    int waits;
    int polls = 0;
    do begin
      read(STATUS, data, waits);
      polls++;
    end while (data[2] && polls < 40);
    check(polls < 40, "STATUS still shows the core in reset");
  endtask

  // Resets at their minimum lengths
  task automatic core_reset_pulse();
    rst_n = 1'b0;
    repeat (16) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
  endtask

  // The manager is left alone: like the block, it leaves a transfer that it
  // has started only once its own synchronized reset acts.
  task automatic fabric_reset_pulse();
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
  endtask

  // Partners for the forked checks
  task automatic other_ready_after(input int cycles);
    repeat (cycles) @(posedge hclk);
    #0.2;
    other_ready = 1'b1;
  endtask

  task automatic core_reset_pulse_after(input int half_cycles);
    #(0.571 * half_cycles);
    core_reset_pulse();
  endtask

  task automatic fabric_reset_pulse_after(input int cycles, input logic abort);
    repeat (cycles) @(posedge hclk);
    #0.1;
    abort_bus = abort;
    fabric_reset_pulse();
    abort_bus = 1'b0;
  endtask

  task automatic two_control_writes(input logic [31:0] first, input logic [31:0] second);
    expect_write(CONTROL, first, 1);
    expect_write(CONTROL, second, 5);
  endtask

  localparam logic [31:0] RESET_CONTROL = 32'h0000_0103;

  // CONTROL as written, and as stored within its limits
  logic [31:0] control_written [7] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'h0000_0201, 32'h0000_0102,
                                       32'h0000_0312, 32'hFFFF_FCF0, 32'h0000_0103};
  logic [31:0] control_stored  [7] = '{32'h0000_0203, 32'h0000_0100, 32'h0000_0201, 32'h0000_0102,
                                       32'h0000_0202, 32'h0000_0100, 32'h0000_0103};

  logic [31:0] data;
  logic [31:0] before_reset;
  int          waits;
  int          flag_zero = 0;
  int          answered_zero = 0;
  int          answered_count = 0;
  int          reloaded = 0;
  int          not_reloaded = 0;
  logic        reload_sent;

  // Reads given up on the core-in-reset flag, as distinct from those the core answered
  always @(posedge hclk)
    if (u_ahb.core_read && u_ahb.core_read_complete && !u_ahb.snapshot_ready && u_ahb.snapshot_waiting)
      flag_zero++;

  initial begin
    for (int kind = 0; kind < 8; kind++) begin
      fewest[kind] = 1000;
      most[kind]   = -1;
    end
    clear_model();

    // Power-up: hresetn low for four hclk cycles, the core held in reset longer.
    // The first transfer starts in the first cycle after the pin rises.
    repeat (4) @(posedge hclk);
    #0.1;
    monitor_on = 1'b1;
    hresetn = 1'b1;
    read(ID, data, waits);
    check(data === ID_WORD, $sformatf("first read of ID gave %h", data));
    check(waits == 1, $sformatf("first transfer after reset waited %0d cycles", waits));
    note_waits(6, waits);

    // Core in reset: core-domain reads end at once with zero
    expect_read(STATUS, 32'h0000_0004, 3);
    expect_read(HIT, 32'd0, 3);
    expect_read(LATE, 32'd0, 3);
    expect_read(CONTROL, RESET_CONTROL, 0);
    expect_read(COMMAND, 32'd0, 0);
    expect_write(CONTROL, 32'h0000_0202, 1);
    expect_write(COMMAND, 32'h0000_0003, 1);
    expect_read(CONTROL, 32'h0000_0202, 0);
    check({stall_level, hold_enable, count_enable} === mode_of(RESET_CONTROL), "core copy left its reset value");

    // Core out of reset: CONTROL reloaded
    repeat (10) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    wait_core_ready();
    expect_core_mode(32'h0000_0202);
    for (int index = 0; index < 6; index++)
      expect_read(HIT + 12'(4 * index), 32'd0, 2);
    expect_read(STATUS, 32'd0, 2);

    // CONTROL limits
    for (int index = 0; index < 7; index++) begin
      expect_write(CONTROL, control_written[index], 1);
      expect_read(CONTROL, control_stored[index], 0);
      expect_core_mode(control_stored[index]);
    end

    // Counting, sticky bits and COMMAND
    run_events(2000);
    check_counters();
    check(model_overflow && model_late, "no overflow or late events drawn");
    expect_write(CONTROL, 32'h0000_0102, 1);
    expect_core_mode(32'h0000_0102);
    run_events(500);
    check_counters();
    expect_write(COMMAND, 32'h0000_0002, 1);
    model_overflow = 1'b0;
    model_late = 1'b0;
    check_counters();
    expect_write(COMMAND, 32'h0000_0001, 1);
    clear_model();
    check_counters();
    expect_write(CONTROL, RESET_CONTROL, 1);
    expect_core_mode(RESET_CONTROL);
    run_events(300);
    expect_write(COMMAND, 32'h0000_0003, 1);
    clear_model();
    model_overflow = 1'b0;
    model_late = 1'b0;
    check_counters();
    run_events(1000);

    // Errors, and accesses that are ignored
    expect_error(1'b0, 12'h028, 3'd2);
    expect_error(1'b0, 12'hFFC, 3'd2);
    expect_error(1'b1, 12'h040, 3'd2);
    expect_error(1'b0, CONTROL, 3'd0);
    expect_error(1'b1, CONTROL, 3'd0);
    expect_error(1'b0, HIT, 3'd1);
    expect_error(1'b1, COMMAND, 3'd3);
    expect_read(CONTROL, RESET_CONTROL, 0);
    expect_read(12'h003, ID_WORD, 0);
    expect_write(ID, 32'hFFFF_FFFF, 1);
    expect_write(STATUS, 32'hFFFF_FFFF, 1);
    expect_write(HIT, 32'h0000_1234, 1);
    expect_write(LATE, 32'h0000_1234, 1);
    expect_read(ID, ID_WORD, 0);
    check_counters();

    // IDLE and BUSY with hsel, and NONSEQ without it
    hsel = 1'b1;
    for (int cycle = 0; cycle < 6; cycle++) begin
      htrans = cycle % 2 ? 2'd1 : 2'd0;
      hwrite = 1'b1;
      haddr  = COMMAND;
      hwdata = 32'h3;
      @(posedge hclk);
      check(hreadyout && !hresp, "IDLE or BUSY not answered OKAY at once");
      #0.1;
    end
    hsel   = 1'b0;
    htrans = 2'd2;
    @(posedge hclk);
    #0.1;
    htrans = 2'd0;
    check_counters();

    // hready held low by another subordinate's data phase
    other_ready = 1'b0;
    fork
      expect_error(1'b0, 12'h100, 3'd2);
      other_ready_after(3);
    join
    other_ready = 1'b0;
    fork
      check_counters();
      other_ready_after(2);
    join

    // Pipelined mix, with a CONTROL write held behind the one in flight
    queue_set(0, 1'b1, CONTROL, 3'd2, 32'h0000_0201);
    queue_set(1, 1'b0, CONTROL, 3'd2, 32'd0);
    queue_set(2, 1'b1, CONTROL, 3'd2, 32'h0000_0101);
    queue_set(3, 1'b0, HIT, 3'd2, 32'd0);
    queue_set(4, 1'b0, 12'h080, 3'd2, 32'd0);
    queue_set(5, 1'b0, ID, 3'd2, 32'd0);
    queue_set(6, 1'b1, COMMAND, 3'd2, 32'h0000_0000);
    queue_set(7, 1'b0, STATUS, 3'd2, 32'd0);
    queue_set(8, 1'b0, CONTROL, 3'd2, 32'd0);
    queue_set(9, 1'b1, CONTROL, 3'd1, 32'd0);
    queue_set(10, 1'b0, 12'h028, 3'd2, 32'd0);
    queue_set(11, 1'b0, CONTROL, 3'd2, 32'd0);
    run_queue(12);
    check(queue_response[9] === 1'b1 && queue_response[10] === 1'b1 && queue_waits[10] == 1,
          "back-to-back ERROR responses");
    check(queue_read[11] === 32'h0000_0101, "CONTROL after back-to-back errors");
    check(queue_read[1] === 32'h0000_0201, "pipelined CONTROL read");
    check(queue_waits[2] > 0, "CONTROL write behind one in flight was not held");
    note_waits(5, queue_waits[2]);
    note_waits(5, queue_waits[6]);
    check(queue_read[3] === model_count[0], "pipelined counter read");
    check(queue_response[4] === 1'b1, "pipelined error");
    check(queue_read[5] === ID_WORD, "pipelined ID read after an error");
    check(queue_read[7] === {30'd0, model_late, model_overflow}, "pipelined STATUS read");
    check(queue_read[8] === 32'h0000_0101, "pipelined CONTROL read after a held write");
    for (int index = 0; index < 9; index++)
      check(queue_response[index] === (index == 4), $sformatf("pipelined response %0d", index));
    check(queue_response[11] === 1'b0, "pipelined response 11");
    expect_core_mode(32'h0000_0101);

    // Writes back to back: each waits for the one before to reach the core
    for (int round = 0; round < 8; round++) begin
      queue_set(0, 1'b1, CONTROL, 3'd2, 32'h0000_0201);
      queue_set(1, 1'b1, CONTROL, 3'd2, 32'h0000_0102);
      queue_set(2, 1'b1, COMMAND, 3'd2, 32'h0000_0000);
      queue_set(3, 1'b0, CONTROL, 3'd2, 32'd0);
      run_queue(4);
      check(queue_waits[1] >= 2 && queue_waits[2] >= 2, "write behind a write in flight not held");
      check(queue_read[3] === 32'h0000_0102, "CONTROL after writes back to back");
      note_waits(5, queue_waits[1]);
      note_waits(5, queue_waits[2]);
      expect_core_mode(32'h0000_0102);
      repeat (round) @(posedge clk);
      #0.1;
    end

    // Core reset during a snapshot handshake, swept over the handshake
    for (int offset = 0; offset < 24; offset++) begin
      expect_write(CONTROL, 32'h0000_0203, 1);
      run_events(100);
      before_reset = model_count[3];
      fork
        read(CONFLICT, data, waits);
        core_reset_pulse_after(offset);
      join
      note_waits(7, waits);
      check(data === before_reset || data === 32'd0, $sformatf("read during core reset gave %h", data));
      if (data === 32'd0)
        answered_zero++;
      else
        answered_count++;
      clear_model();
      model_overflow = 1'b0;
      model_late = 1'b0;
      repeat (20) @(posedge clk);
      check({stall_level, hold_enable, count_enable} === mode_of(RESET_CONTROL) || !core_reset,
            "core copy not at its reset value in reset");
      wait_core_ready();
      expect_core_mode(32'h0000_0203);
      check_counters();
    end
    check(flag_zero > 0 && answered_zero > 0 && answered_count > 0,
          $sformatf("core reset sweep: %0d given up, %0d zero, %0d counts", flag_zero, answered_zero, answered_count));

    // Core reset during a control handshake, and a write held across it
    for (int offset = 0; offset < 12; offset++) begin
      fork
        two_control_writes(32'h0000_0102, 32'h0000_0200 + offset[1:0]);
        core_reset_pulse_after(offset);
      join
      wait_core_ready();
      expect_read(CONTROL, 32'h0000_0200 + offset[1:0], 0);
      expect_core_mode(32'h0000_0200 + offset[1:0]);
    end
    clear_model();
    model_overflow = 1'b0;
    model_late = 1'b0;

    // COMMAND written while the fabric still sees the core in reset is
    // dropped, even when it would reach the core after its reset
    expect_write(CONTROL, RESET_CONTROL, 1);
    core_reset_pulse();
    fork
      begin
        check(u_ahb.core_reset_seen === 1'b1, "core reset not seen when COMMAND is written");
        expect_write(COMMAND, 32'h0000_0003, 1);
      end
      begin
        wait (core_reset === 1'b0);
        run_events(40);
      end
    join
    wait_core_ready();
    check_counters();
    clear_model();
    model_overflow = 1'b0;
    model_late = 1'b0;
    expect_write(COMMAND, 32'h0000_0003, 1);
    repeat (10) @(posedge hclk);
    #0.1;

    // Fabric reset during a snapshot handshake; counts and the core's mode
    // bits survive it, CONTROL reads its reset value, and the first transfer
    // after the pin rises is a counter read.
    for (int offset = 0; offset < 12; offset++) begin
      interconnect_reset = offset % 2 == 0;
      expect_write(CONTROL, 32'h0000_0201, 1);
      expect_core_mode(32'h0000_0201);
      if (offset / 2 % 2 == 1) begin
        expect_write(CONTROL, 32'h0000_0201, 5);
        expect_core_mode(32'h0000_0201);
      end
      run_events(50);
      fork
        read(CONFLICT, data, waits);
        fabric_reset_pulse_after(offset / 2 + 1, 1'b1);
      join
      fork
        begin
          read(CONFLICT, data, waits);
          check(data === model_count[3], $sformatf("first counter read after hresetn gave %h, expected %h",
                                                   data, model_count[3]));
          note_waits(6, waits);
          expect_read(CONTROL, RESET_CONTROL, 0);
        end
        expect_core_mode_held(32'h0000_0201, 20);
      join
      check_counters();
    end
    interconnect_reset = 1'b1;

    // Fabric reset during a control handshake, from the write's address phase
    // on; the first transfer after the reset is a write.
    expect_write(CONTROL, 32'h0000_0202, 1);
    for (int offset = 0; offset < 8; offset++) begin
      fork
        if (offset % 2)
          expect_write(COMMAND, 32'h0000_0003, 1);
        else
          expect_write(CONTROL, 32'h0000_0202, 1);
        fabric_reset_pulse_after(offset / 2, 1'b0);
      join
      expect_read(CONTROL, RESET_CONTROL, 6);
      expect_core_mode_held(32'h0000_0202, 20);
      write(CONTROL, 32'h0000_0202, waits);
      note_waits(1, waits);
    end

    // First transfer after hresetn answered ERROR after the reset has ended
    fabric_reset_pulse_after(1, 1'b0);
    repeat (2) @(posedge hclk);
    #0.1;
    expect_error(1'b0, 12'h800, 3'd2);
    fabric_reset_pulse_after(1, 1'b0);
    queue_set(0, 1'b0, 12'h800, 3'd2, '0);
    run_queue(1);
    check(queue_response[0] === 1'b1 && queue_waits[0] == 2, "first transfer after hresetn: ERROR after the reset wait");

    // Fabric reset swept over the core's release, where the reload of
    // CONTROL to the core is due: the core ends with CONTROL as it was
    // written if the reload went out first, else with its reset value, which
    // CONTROL then holds too.
    for (int offset = 0; offset < 20; offset++) begin
      expect_write(CONTROL, 32'h0000_0201, 1);
      if (offset % 2) begin
        expect_core_mode(32'h0000_0201);
        repeat (4) @(posedge hclk);
        expect_write(CONTROL, 32'h0000_0201, 1);
      end
      core_reset_pulse();
      fork
        fabric_reset_pulse_after(offset / 2, 1'b0);
        begin
          wait (u_ahb.reset === 1'b1);
          reload_sent = !u_ahb.control_pending;
        end
      join
      wait_core_ready();
      expect_read(CONTROL, RESET_CONTROL, 0);
      expect_core_mode_held(reload_sent ? 32'h0000_0201 : RESET_CONTROL, 20);
      if (reload_sent)
        reloaded++;
      else
        not_reloaded++;
    end
    check(reloaded > 0 && not_reloaded > 0,
          $sformatf("release sweep: %0d reloads before the fabric reset, %0d after", reloaded, not_reloaded));
    clear_model();
    model_overflow = 1'b0;
    model_late = 1'b0;

    // Both resets together
    fork
      core_reset_pulse();
      fabric_reset_pulse_after(1, 1'b0);
    join
    clear_model();
    model_overflow = 1'b0;
    model_late = 1'b0;
    wait_core_ready();
    expect_core_mode(RESET_CONTROL);
    check_counters();

    for (int kind = 0; kind < 8; kind++)
      $display("waits %-32s %0d to %0d", kind_name[kind], fewest[kind], most[kind]);
    $display("core reset sweep: %0d reads given up, %0d answered zero, %0d answered with the count",
             flag_zero, answered_zero, answered_count);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #300000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule

// Unit bench: power-up of ahb_regs and event_counters from a random state of
// every flop, both resets at their minimum lengths, the clocks started up to
// 8 ns apart in either order (+spread=ns to try other limits)
module ahb_regs_power_up_tb;

  localparam real CLK_HALF = 0.5714;
  localparam real HCLK_HALF = 2.0;
  localparam int  TRIALS = 3000;
  localparam logic [3:0] RESET_MODE = 4'b0111;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic clk_run = 1'b0;
  logic hclk_run = 1'b0;
  real  clk_start;
  real  hclk_start;
  real  start_spread = 8.0;
  int   errors = 0;

  // Each clock starts low, rises first at its start time and stops low
  always begin
    wait (clk_run);
    #(clk_start);
    while (clk_run) begin
      clk = 1'b1;
      #(CLK_HALF);
      clk = 1'b0;
      #(CLK_HALF);
    end
  end

  always begin
    wait (hclk_run);
    #(hclk_start);
    while (hclk_run) begin
      hclk = 1'b1;
      #(HCLK_HALF);
      hclk = 1'b0;
      #(HCLK_HALF);
    end
  end

  // Ports
  logic        rst_n = 1'b0;
  logic        hresetn = 1'b0;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'd0;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic        hready;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;

  logic        core_reset;
  logic        count_enable;
  logic        hold_enable;
  logic [1:0]  stall_level;
  logic        core_in_reset;
  logic        snapshot_request;
  logic [2:0]  snapshot_select;
  logic        snapshot_acknowledge;
  logic [31:0] snapshot_data;
  logic        control_request;
  logic [3:0]  control_mode;
  logic [1:0]  control_command;
  logic        control_acknowledge;

  reset_sync u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (1'b0),
    .reset_out  (core_reset)
  );

  event_counters u_counters (
    .clk                  (clk),
    .reset                (core_reset),
    .scan_enable          (1'b0),
    .hit_increment        (3'd0),
    .miss_increment       (3'd0),
    .dead_write_increment (3'd0),
    .conflict_increment   (4'd0),
    .overflow_increment   (3'd0),
    .late_increment       (3'd0),
    .count_enable         (count_enable),
    .hold_enable          (hold_enable),
    .stall_level          (stall_level),
    .core_in_reset        (core_in_reset),
    .snapshot_request     (snapshot_request),
    .snapshot_select      (snapshot_select),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_data        (snapshot_data),
    .control_request      (control_request),
    .control_mode         (control_mode),
    .control_command      (control_command),
    .control_acknowledge  (control_acknowledge)
  );

  ahb_regs u_ahb (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .test_mode            (1'b0),
    .scan_enable          (1'b0),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (3'd2),
    .hwdata               (hwdata),
    .hready               (hready),
    .hrdata               (hrdata),
    .hreadyout            (hreadyout),
    .hresp                (hresp),
    .core_in_reset        (core_in_reset),
    .snapshot_request     (snapshot_request),
    .snapshot_select      (snapshot_select),
    .snapshot_acknowledge (snapshot_acknowledge),
    .snapshot_data        (snapshot_data),
    .control_request      (control_request),
    .control_mode         (control_mode),
    .control_command      (control_command),
    .control_acknowledge  (control_acknowledge)
  );

  // Interconnect: its own data-phase flag clears at the pin
  logic ours = 1'b0;

  assign hready = ours ? hreadyout : 1'b1;

  always @(posedge hclk)
    if (!hresetn)
      ours <= 1'b0;
    else if (hready)
      ours <= hsel && htrans[1];

  // Late resolution of a first synchronizer stage. When its input changed in
  // the last quarter period before an edge, the stage keeps its old value
  // on that edge in half the cases, which delays the change by one edge.
  // +late=0 turns this off.
  int late_on = 1;
  int late_count = 0;

  task automatic resolve_late(inout logic stage, input real changed, input real edge_time, input real period);
    if (changed < edge_time && edge_time - changed < period / 4 && $urandom_range(1, 0)) begin
      stage = !stage;
      late_count++;
    end
  endtask

  real core_pin_changed;
  real control_request_changed;
  real snapshot_request_changed;
  real fabric_pin_changed;
  real core_flag_changed;
  real control_acknowledge_changed;
  real snapshot_acknowledge_changed;

  always @(rst_n)                core_pin_changed = $realtime;
  always @(control_request)      control_request_changed = $realtime;
  always @(snapshot_request)     snapshot_request_changed = $realtime;
  always @(hresetn)              fabric_pin_changed = $realtime;
  always @(core_in_reset)        core_flag_changed = $realtime;
  always @(control_acknowledge)  control_acknowledge_changed = $realtime;
  always @(snapshot_acknowledge) snapshot_acknowledge_changed = $realtime;

  // Applied just after the edge, once the stage has taken its input
  real clk_edge;
  real hclk_edge;

  always @(posedge clk)
    if (late_on) begin
      clk_edge = $realtime;
      #0.01;
      resolve_late(u_core_reset.first_stage, core_pin_changed, clk_edge, 2 * CLK_HALF);
      resolve_late(u_counters.u_control_receiver.u_request_sync.first_stage, control_request_changed,
                   clk_edge, 2 * CLK_HALF);
      resolve_late(u_counters.u_snapshot_receiver.u_request_sync.first_stage, snapshot_request_changed,
                   clk_edge, 2 * CLK_HALF);
    end

  always @(posedge hclk)
    if (late_on) begin
      hclk_edge = $realtime;
      #0.01;
      resolve_late(u_ahb.u_reset_sync.first_stage, fabric_pin_changed, hclk_edge, 2 * HCLK_HALF);
      resolve_late(u_ahb.u_core_reset_sync.first_stage, core_flag_changed, hclk_edge, 2 * HCLK_HALF);
      resolve_late(u_ahb.u_control_sender.u_acknowledge_sync.first_stage, control_acknowledge_changed,
                   hclk_edge, 2 * HCLK_HALF);
      resolve_late(u_ahb.u_snapshot_sender.u_acknowledge_sync.first_stage, snapshot_acknowledge_changed,
                   hclk_edge, 2 * HCLK_HALF);
    end

  // Random start state of every flop of the five units
  task automatic scramble();
    u_core_reset.first_stage  = $urandom;
    u_core_reset.second_stage = $urandom;

    u_counters.core_in_reset     = $urandom;
    u_counters.hit_events        = $urandom;
    u_counters.miss_events       = $urandom;
    u_counters.dead_write_events = $urandom;
    u_counters.conflict_events   = $urandom;
    u_counters.overflow_events   = $urandom;
    u_counters.late_events       = $urandom;
    u_counters.clear_counters    = $urandom;
    u_counters.clear_status      = $urandom;
    u_counters.count_enable      = $urandom;
    u_counters.hold_enable       = $urandom;
    u_counters.stall_level       = $urandom;
    u_counters.overflow_seen     = $urandom;
    u_counters.late_seen         = $urandom;
    u_counters.snapshot_data     = $urandom;
    for (int index = 0; index < 6; index++) begin
      u_counters.low_count[index]  = $urandom;
      u_counters.low_carry[index]  = $urandom;
      u_counters.high_count[index] = $urandom;
    end
    u_counters.u_control_receiver.acknowledge              = $urandom;
    u_counters.u_control_receiver.u_request_sync.first_stage  = $urandom;
    u_counters.u_control_receiver.u_request_sync.second_stage = $urandom;
    u_counters.u_snapshot_receiver.acknowledge              = $urandom;
    u_counters.u_snapshot_receiver.u_request_sync.first_stage  = $urandom;
    u_counters.u_snapshot_receiver.u_request_sync.second_stage = $urandom;

    u_ahb.u_reset_sync.first_stage       = $urandom;
    u_ahb.u_reset_sync.second_stage      = $urandom;
    u_ahb.u_core_reset_sync.first_stage  = $urandom;
    u_ahb.u_core_reset_sync.second_stage = $urandom;
    u_ahb.transfer_pending  = $urandom;
    u_ahb.transfer_write    = $urandom;
    u_ahb.transfer_word     = $urandom;
    u_ahb.transfer_index    = $urandom;
    u_ahb.transfer_in_reset = $urandom;
    u_ahb.error_second      = $urandom;
    u_ahb.snapshot_select   = $urandom;
    u_ahb.snapshot_waiting  = $urandom;
    u_ahb.snapshot_ready    = $urandom;
    u_ahb.read_data         = $urandom;
    u_ahb.control_pending   = $urandom;
    u_ahb.control_command   = $urandom;
    u_ahb.count_enable      = $urandom;
    u_ahb.hold_enable       = $urandom;
    u_ahb.stall_level       = $urandom;
    u_ahb.control_mode      = $urandom;
    u_ahb.u_snapshot_sender.request                        = $urandom;
    u_ahb.u_snapshot_sender.u_acknowledge_sync.first_stage  = $urandom;
    u_ahb.u_snapshot_sender.u_acknowledge_sync.second_stage = $urandom;
    u_ahb.u_control_sender.request                         = $urandom;
    u_ahb.u_control_sender.u_acknowledge_sync.first_stage   = $urandom;
    u_ahb.u_control_sender.u_acknowledge_sync.second_stage  = $urandom;
  endtask

  // Modes the core may hold: the reset value and whatever was written
  logic [15:0] allowed;
  logic        checking = 1'b0;
  logic        core_reset_seen_high;
  logic        core_released;
  int          bad_modes;
  int          bad_clears;

  function automatic logic [3:0] mode_of(input logic [31:0] word);
    logic [1:0] level;
    level = word[9:8] == 2'd0 ? 2'd1 : word[9:8] == 2'd3 ? 2'd2 : word[9:8];
    return {level, word[1:0]};
  endfunction

  // Released once the pin is high and the synchronized reset has ended
  always @(posedge clk)
    if (checking) begin
      if (core_reset === 1'b1)
        core_reset_seen_high <= 1'b1;
      if (core_reset === 1'b0 && core_reset_seen_high && rst_n === 1'b1)
        core_released <= 1'b1;
    end

  // The copy and the clear pulses from the edge after the synchronized reset ends
  always @(negedge clk)
    if (checking && core_released) begin
      if (allowed[{stall_level, hold_enable, count_enable}] !== 1'b1) begin
        bad_modes++;
        if (bad_modes == 1)
          $display("ERROR %0t: core copy %b was never written (clk start %0.3f, hclk start %0.3f)",
                   $time, {stall_level, hold_enable, count_enable}, clk_start, hclk_start);
      end
      if (u_counters.clear_counters !== 1'b0 || u_counters.clear_status !== 1'b0) begin
        bad_clears++;
        if (bad_clears == 1)
          $display("ERROR %0t: clear after the core reset with no COMMAND written", $time);
      end
    end

  // Resets released once the minimum count of edges has sampled them low
  int core_edges;
  int fabric_edges;
  real core_release_time;
  real fabric_release_time;
  int  fabric_extra;

  always @(posedge clk)
    if (checking && !rst_n) begin
      core_edges++;
      if (core_edges == 16) begin
        #($urandom_range(1000, 50) / 1000.0 * (2 * CLK_HALF - 0.1));
        rst_n = 1'b1;
        core_release_time = $realtime;
      end
    end

  always @(posedge hclk)
    if (checking && !hresetn) begin
      fabric_edges++;
      if (fabric_edges == 4 + fabric_extra) begin
        #($urandom_range(1000, 50) / 1000.0 * (2 * HCLK_HALF - 0.1));
        hresetn = 1'b1;
        fabric_release_time = $realtime;
      end
    end

  // One transfer on the bus, from the address phase on an hclk edge
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data);
    @(posedge hclk);
    #0.1;
    hsel   = 1'b1;
    htrans = 2'd2;
    hwrite = write;
    haddr  = address;
    do @(posedge hclk); while (!hready);
    #0.1;
    hsel   = 1'b0;
    htrans = 2'd0;
    hwdata = data;
    do @(posedge hclk); while (!hready);
    read_data = hrdata;
    #0.1;
  endtask

  task automatic control_write(input logic [31:0] word);
    logic [31:0] unused;
    allowed[mode_of(word)] = 1'b1;
    transfer(1'b1, 12'h004, word, unused);
  endtask

  // No event is ever counted, so a counter reads zero and STATUS reads zero
  // or the core-in-reset bit. Anything else is a snapshot nobody took.
  int bad_reads;
  int reads;

  task automatic counter_read();
    logic [11:0] address;
    logic [31:0] data;
    address = $urandom_range(1, 0) ? 12'h008 : 12'(4 * $urandom_range(9, 4));
    transfer(1'b0, address, '0, data);
    reads++;
    if (!(data === 32'd0 || (address == 12'h008 && data === 32'd4))) begin
      bad_reads++;
      errors++;
      $display("ERROR %0t: read of %h gave %h (clk start %0.3f, hclk start %0.3f)",
               $time, address, data, clk_start, hclk_start);
    end
  endtask

  int  trial;
  int  failed_trials = 0;
  int  hclk_first = 0;
  int  clk_first = 0;
  int  core_released_first = 0;
  int  fabric_released_first = 0;
  int  with_write = 0;
  int  failures_before;
  int  core_reset_failures = 0;
  int  not_settled = 0;
  logic [31:0] word;
  logic [3:0]  final_mode;

  task automatic power_up(input real clk_at, input real hclk_at, input logic write);
    // Clocks stopped low, every flop random, both pins low
    clk_run  = 1'b0;
    hclk_run = 1'b0;
    #20;
    checking = 1'b0;
    rst_n    = 1'b0;
    hresetn  = 1'b0;
    hsel     = 1'b0;
    htrans   = 2'd0;
    hwdata   = $urandom;
    #1;
    scramble();
    allowed              = '0;
    allowed[RESET_MODE]  = 1'b1;
    final_mode           = RESET_MODE;
    core_edges           = 0;
    fabric_edges         = 0;
    core_reset_seen_high = 1'b0;
    core_released        = 1'b0;
    bad_modes            = 0;
    bad_clears           = 0;
    clk_start            = clk_at;
    hclk_start           = hclk_at;
    #1;
    checking = 1'b1;
    clk_run  = 1'b1;
    hclk_run = 1'b1;

    // Optionally a counter read and one CONTROL write soon after the fabric reset
    wait (hresetn === 1'b1);
    if ($urandom_range(1, 0))
      counter_read();
    if (write) begin
      repeat ($urandom_range(6, 0)) @(posedge hclk);
      word = $urandom;
      control_write(word);
      final_mode = mode_of(word);
    end
    counter_read();
    wait (rst_n === 1'b1);
    repeat (40) @(posedge hclk);

    // The core ends with CONTROL's value
    if ({stall_level, hold_enable, count_enable} !== final_mode) begin
      not_settled++;
      errors++;
      $display("ERROR %0t: core copy %b, CONTROL holds %b", $time,
               {stall_level, hold_enable, count_enable}, final_mode);
    end
    if (hclk_at > clk_at)
      clk_first++;
    else
      hclk_first++;
    if (core_release_time < fabric_release_time)
      core_released_first++;
    else
      fabric_released_first++;
    with_write += write;

    // Then a core reset alone at its minimum length, with a COMMAND clear
    // sent before it in half the trials, so that the clearing of the toggle
    // may carry the old COMMAND bits if they were kept. The checks rest from
    // the write until the core reset ends.
    core_reset_seen_high = 1'b0;
    core_released        = 1'b0;
    failures_before      = bad_modes + bad_clears;
    if ($urandom_range(1, 0)) begin
      transfer(1'b1, 12'h00C, 32'h3, word);
      repeat (20) @(posedge hclk);
    end
    #($urandom_range(4000, 0) / 1000.0);
    core_edges = 0;
    rst_n      = 1'b0;
    wait (rst_n === 1'b1);
    repeat (40) @(posedge hclk);
    if ({stall_level, hold_enable, count_enable} !== final_mode) begin
      not_settled++;
      errors++;
      $display("ERROR %0t: core copy %b after a core reset, CONTROL holds %b", $time,
               {stall_level, hold_enable, count_enable}, final_mode);
    end
    if (bad_modes + bad_clears > failures_before)
      core_reset_failures++;

    if (bad_modes != 0 || bad_clears != 0) begin
      errors++;
      failed_trials++;
    end
  endtask

  real offset;
  int  seed;

  initial begin
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("spread=%f", start_spread));
    void'($value$plusargs("late=%d", late_on));
    // Fixed first case: clk first, hclk rising first at 6 ns, both pins
    // released at 18.5 ns, the handshake idle and the crossing copy at 0000
    fabric_extra = 0;
    power_up_fixed();

    for (trial = 0; trial < TRIALS; trial++) begin
      offset = ($urandom_range(2000, 0) / 1000.0 - 1.0) * start_spread;
      fabric_extra = $urandom_range(3, 0) == 0 ? $urandom_range(6, 1) : 0;
      if (offset > 0)
        power_up(0.2 + $urandom_range(1000, 0) / 1000.0, 0.2 + offset, $urandom_range(1, 0));
      else
        power_up(0.2 - offset, 0.2 + $urandom_range(1000, 0) / 1000.0, $urandom_range(1, 0));
    end
    clk_run  = 1'b0;
    hclk_run = 1'b0;

    $display("power-up: %0d trials, %0d failed; clk first %0d, hclk first %0d; rst_n released first %0d, hresetn first %0d; with a write %0d",
             TRIALS, failed_trials, clk_first, hclk_first, core_released_first, fabric_released_first, with_write);
    $display("power-up: %0d counter and STATUS reads, %0d wrong", reads, bad_reads);
    $display("power-up: %0d trials failed in the core reset that follows", core_reset_failures);
    $display("power-up: %0d late resolutions of a first synchronizer stage", late_count);
    if (clk_first == 0 || hclk_first == 0 || core_released_first == 0 || fabric_released_first == 0)
      check_failed("not every start and release order was drawn");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  task automatic check_failed(input string message);
    errors++;
    $display("ERROR: %s", message);
  endtask

  task automatic power_up_fixed();
    clk_run  = 1'b0;
    hclk_run = 1'b0;
    #20;
    checking = 1'b0;
    rst_n    = 1'b0;
    hresetn  = 1'b0;
    #1;
    scramble();
    u_ahb.control_mode = 4'b0000;
    u_ahb.control_command = 2'b00;
    u_ahb.u_control_sender.request = 1'b1;
    u_ahb.u_control_sender.u_acknowledge_sync.first_stage  = 1'b1;
    u_ahb.u_control_sender.u_acknowledge_sync.second_stage = 1'b1;
    u_counters.u_control_receiver.acknowledge              = 1'b1;
    u_counters.u_control_receiver.u_request_sync.first_stage  = 1'b1;
    u_counters.u_control_receiver.u_request_sync.second_stage = 1'b1;
    u_ahb.control_pending = 1'b0;
    u_ahb.u_reset_sync.first_stage       = 1'b1;
    u_ahb.u_reset_sync.second_stage      = 1'b1;
    u_ahb.u_core_reset_sync.first_stage  = 1'b1;
    u_ahb.u_core_reset_sync.second_stage = 1'b1;
    u_counters.core_in_reset             = 1'b1;
    u_core_reset.first_stage             = 1'b0;
    u_core_reset.second_stage            = 1'b0;
    allowed              = '0;
    allowed[RESET_MODE]  = 1'b1;
    core_edges           = 100;
    fabric_edges         = 100;
    core_reset_seen_high = 1'b0;
    core_released        = 1'b0;
    bad_modes            = 0;
    bad_clears           = 0;
    clk_start            = 0.5714;
    hclk_start           = 6.0;
    #1;
    checking = 1'b1;
    clk_run  = 1'b1;
    hclk_run = 1'b1;
    #18.5;
    rst_n    = 1'b1;
    hresetn  = 1'b1;
    repeat (60) @(posedge hclk);
    if (bad_modes != 0 || bad_clears != 0) begin
      errors++;
      $display("ERROR: the fixed first case loads an unwritten CONTROL");
    end
    if ({stall_level, hold_enable, count_enable} !== RESET_MODE) begin
      errors++;
      $display("ERROR: fixed first case ends with core copy %b", {stall_level, hold_enable, count_enable});
    end
  endtask

  initial begin
    #3000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
