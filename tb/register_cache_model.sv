// Cycle-accurate reference model of register_cache for the comparison bench
//
// All core state advances once per clk edge. Every value of the coming edge is
// first worked out with blocking assignments from the state held in the cycle,
// and the state then takes its new values with nonblocking assignments, where a
// later assignment to the same element wins. The AHB side is modelled per
// transfer, and the bench pulses model_mode_apply on the clk edge at which the
// core takes new mode bits.
module register_cache_model #(
  parameter int CACHE_ENTRIES = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [5:0]   iq_src_valid,
  input  logic [53:0]  iq_src_tag,
  output logic [5:0]   iq_hit,
  output logic [5:0]   iq_miss,
  output logic         iq_stall,
  input  logic [3:0]   rn_free_valid,
  input  logic [35:0]  rn_free_tag,
  input  logic [3:0]   wb_valid,
  input  logic [35:0]  wb_tag,
  input  logic [255:0] wb_data,
  output logic [5:0]   ex_opnd_valid,
  output logic [383:0] ex_opnd_data,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [11:0]  haddr,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  // Model ports for the bench
  input  logic         model_mode_apply,
  output logic [5:0]   model_operand_known,
  output logic [191:0] model_counter,
  output logic [1:0]   model_sticky,
  output logic [3:0]   model_reads_issued,
  output logic         model_in_reset
);

  localparam int ENTRY_BITS = $clog2(CACHE_ENTRIES);
  localparam int OVERFLOW_DEPTH = 14;
  localparam int MISS_DEPTH = 4;
  localparam int HIT = 0;
  localparam int MISS = 1;
  localparam int DEAD_WRITE = 2;
  localparam int CONFLICT = 3;
  localparam int OVERFLOW = 4;
  localparam int LATE = 5;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0103;
  localparam logic [31:0] IDENTITY = {16'h5243, 8'(CACHE_ENTRIES), 8'h01};

  assign scan_out = 16'd0;

  // No wait states: hrdata and hresp hold through the data phase, and the
  // bench compares them on the edge at which the design's hready ends it.
  assign hreadyout = 1'b1;

  // Core reset synchronizer
  logic reset_first;
  logic reset_second;
  logic core_reset;

  always @(posedge clk) begin
    reset_first <= rst_n;
    reset_second <= reset_first;
  end

  assign core_reset = test_mode ? !rst_n : !reset_second;
  assign model_in_reset = core_reset;

  // Mode bits, and the COMMAND handshake into the core
  logic [31:0] control;
  logic        count_enable;
  logic        hold_enable;
  logic [1:0]  stall_level;
  logic [1:0]  command;
  logic        command_request;
  logic        command_first;
  logic        command_second;
  logic        command_taken;
  logic [1:0]  command_clear;

  initial begin
    command_request = 1'b0;
    command_first = 1'b0;
    command_second = 1'b0;
    command_taken = 1'b0;
    command_clear = 2'b00;
  end

  // Source pipeline
  logic [5:0]            t0_valid;
  logic [53:0]           t0_tag;
  logic [53:0]           t1_tag;
  logic [5:0]            t1_cached;
  logic [ENTRY_BITS-1:0] t1_entry [0:5];
  logic [5:0]            t1_fill_hit;
  logic [1:0]            t1_fill_stage [0:5];
  logic [5:0]            t2_hit;
  logic [53:0]           t2_tag;
  logic [5:0]            t2_cached;
  logic [63:0]           t2_data [0:5];
  logic [5:0]            t2_fill_hit;
  logic [1:0]            t2_fill_stage [0:5];
  logic [5:0]            t3_hit;
  logic [53:0]           t3_tag;
  logic [5:0]            t3_found;
  logic [63:0]           t3_data [0:5];
  logic [5:0]            t3_fill_hit;
  logic [1:0]            t3_fill_stage [0:5];

  // Free stages and writeback window
  logic [3:0]   fr1_valid;
  logic [35:0]  fr1_tag;
  logic [3:0]   fr2_valid;
  logic [35:0]  fr2_tag;
  logic [3:0]   wb1_valid;
  logic [35:0]  wb1_tag;
  logic [255:0] wb1_data;
  logic [3:0]   wb2_valid;
  logic [35:0]  wb2_tag;
  logic [255:0] wb2_data;
  logic [3:0]   wb3_valid;
  logic [35:0]  wb3_tag;
  logic [255:0] wb3_data;

  // Cache entries and replacement
  logic [CACHE_ENTRIES-1:0] entry_valid;
  logic [CACHE_ENTRIES-1:0] entry_dirty;
  logic [8:0]               entry_tag [0:CACHE_ENTRIES-1];
  logic [1:0]               use_count [0:CACHE_ENTRIES-1];
  logic [63:0]              cache_data [0:CACHE_ENTRIES-1];
  logic [3:0]               array_write_valid;
  logic [ENTRY_BITS-1:0]    array_write_entry [0:3];
  logic [ENTRY_BITS-1:0]    victim [0:3];
  logic [3:0]               age;
  logic [1:0]               order_phase;
  logic [2:0]               order_first;

  // Scoreboard
  logic [511:0] ready;
  logic [511:0] cached;

  // Miss queues, issued reads and fills; stage 0 of a fill is the fill register
  logic [2:0]  miss_count [0:7];
  logic [8:0]  miss_tag [0:31];
  logic [23:0] read_valid;
  logic [5:0]  read_row [0:23];
  logic [63:0] sram_data [0:7];
  logic [7:0]  sram_known;
  logic [31:0] fill_valid;
  logic [5:0]  fill_row [0:31];
  logic [63:0] fill_data [0:31];
  logic [31:0] fill_known;

  // Backing writes
  logic [3:0]  evict_valid;
  logic [8:0]  evict_tag [0:3];
  logic [63:0] evict_data [0:3];
  logic [3:0]  overflow_count [0:3];
  logic [4*OVERFLOW_DEPTH-1:0] overflow_valid;
  logic [8:0]  overflow_tag [0:4*OVERFLOW_DEPTH-1];
  logic [63:0] overflow_data [0:4*OVERFLOW_DEPTH-1];
  logic [63:0] slot_valid;
  logic [5:0]  slot_row [0:63];
  logic [63:0] slot_data [0:63];
  logic [2:0]  drain_pointer [0:7];
  logic [3:0]  favour;
  logic [7:0]  write_valid;
  logic [5:0]  write_row [0:7];
  logic [63:0] write_data [0:7];
  logic [7:0]  prior_valid;
  logic [5:0]  prior_row [0:7];
  logic [63:0] prior_data [0:7];

  // Backing store, kept across a core reset; a tag never written is unknown
  logic [63:0]  store_data [0:511];
  logic [511:0] store_known;

  // Power-on state as after a core reset. Written before the first reset,
  // the model would otherwise mark rows as known from random start values.
  initial begin
    store_known = '0;
    t0_valid = '0;
    t1_cached = '0;
    t2_hit = '0;
    t2_cached = '0;
    t3_hit = '0;
    t3_found = '0;
    fr1_valid = '0;
    fr2_valid = '0;
    wb1_valid = '0;
    wb2_valid = '0;
    wb3_valid = '0;
    entry_valid = '0;
    entry_dirty = '0;
    array_write_valid = '0;
    for (int j = 0; j < 4; j++)
      victim[j] = ENTRY_BITS'(j);
    age = '0;
    ready = {{448{1'b0}}, {64{1'b1}}};
    cached = '0;
    read_valid = '0;
    fill_valid = '0;
    evict_valid = '0;
    slot_valid = '0;
    write_valid = '0;
    prior_valid = '0;
    for (int b = 0; b < 8; b++) begin
      miss_count[b] = '0;
      drain_pointer[b] = '0;
    end
    for (int j = 0; j < 4; j++)
      overflow_count[j] = '0;
    favour = '0;
  end

  // Event increments, counters and sticky bits
  logic [3:0]   unit_increment [0:5];
  logic [3:0]   dead_write_stage;
  logic [3:0]   increment [0:5];
  logic [1:0]   sticky;

  assign model_sticky = sticky;

  // Cycle values, worked out in the clk process before the state moves
  logic [3:0]            live;
  logic [3:0]            distinct;
  logic [3:0]            evict;
  logic [3:0]            insert_dirty;
  logic [8:0]            victim_tag [0:3];
  logic [63:0]           victim_data [0:3];
  logic [8:0]            tag;
  logic [5:0]            cam_hit;
  logic [ENTRY_BITS-1:0] cam_entry [0:5];
  logic [5:0]            read_hit;
  logic [1:0]            read_stage [0:5];
  logic [5:0]            source_hit;
  logic                  window_found;
  logic [63:0]           window_data;
  logic                  bypass_found;
  logic                  fill_found;
  logic [4:0]            fill_index;
  logic [5:0]            operand_valid;
  logic [63:0]           operand_data [0:5];
  logic [5:0]            operand_known;
  logic [7:0]            bank_blocked;
  logic [8:0]            list [0:MISS_DEPTH-1];
  logic [2:0]            list_length;
  logic                  skip;
  logic [7:0]            issue_valid;
  logic [5:0]            issue_row [0:7];
  logic [7:0]            drain_found;
  logic [2:0]            drain_slot [0:7];
  logic [3:0]            feed_from_queue;
  logic [3:0]            feed_valid;
  logic [3:0]            feed_taken;
  logic [8:0]            feed_tag [0:3];
  logic [63:0]           feed_data [0:3];
  logic [2:0]            feed_slot [0:3];
  logic                  slot_found;
  logic [2:0]            slot_index;
  logic [8:0]            queue_tag [0:OVERFLOW_DEPTH-1];
  logic [63:0]           queue_data [0:OVERFLOW_DEPTH-1];
  logic [3:0]            queue_length;
  logic [OVERFLOW_DEPTH-1:0] queue_valid;
  logic                  head_leaves;
  logic [63:0]           merge_data;
  logic                  merge_known;
  logic [5:0]            row;
  logic [2:0]            bank;
  logic [5:0]            slot_bank;
  logic                  stall_request;
  logic [ENTRY_BITS-1:0] next_victim [0:3];
  logic [2:0]            victims_chosen;
  logic [2:0]            entry_class;
  logic [CACHE_ENTRIES-1:0] excluded;
  logic [CACHE_ENTRIES-1:0] gained;
  logic [1:0]            count;
  logic [3:0]            event_count [0:5];
  logic [3:0]            reads_issued;

  function automatic logic freed(input logic [8:0] value);
    freed = 1'b0;
    for (int lane = 0; lane < 4; lane++)
      if (fr1_valid[lane] && fr1_tag[9*lane +: 9] == value)
        freed = 1'b1;
  endfunction

  function automatic logic dying(input logic [8:0] value);
    dying = freed(value);
    for (int lane = 0; lane < 4; lane++)
      if (fr2_valid[lane] && fr2_tag[9*lane +: 9] == value)
        dying = 1'b1;
  endfunction

  // Stall cause in the current state, which iq_stall takes on the next edge:
  // a queue at STALL_LEVEL, or a waiting read held by a queued write (not a
  // hole) for its bank
  function automatic logic stall_condition();
    stall_condition = 1'b0;
    for (int j = 0; j < 4; j++) begin
      if (overflow_count[j] >= {2'b00, stall_level})
        stall_condition = 1'b1;
      for (int position = 0; position < OVERFLOW_DEPTH; position++)
        if (position < int'(overflow_count[j]) && overflow_valid[OVERFLOW_DEPTH*j + position]
            && miss_count[overflow_tag[OVERFLOW_DEPTH*j + position][2:0]] != 3'd0)
          stall_condition = 1'b1;
    end
  endfunction

  function automatic logic [3:0] population(input logic [5:0] bits);
    population = 4'd0;
    for (int i = 0; i < 6; i++)
      population = population + {3'd0, bits[i]};
  endfunction

  always @(posedge clk) begin
    // Live writebacks in WB1. FR1 and FR2 here hold the frees of bus cycles W
    // and W-1, so a writeback one cycle before its free is still inserted,
    // and the free drops it on the next edge.
    // The window compares every WB1 writeback that is not a duplicate, freed
    // or not: a freed one only meets sources of its own dead tag.
    for (int j = 0; j < 4; j++) begin
      distinct[j] = wb1_valid[j];
      for (int i = j + 1; i < 4; i++)
        if (wb1_valid[i] && wb1_tag[9*i +: 9] == wb1_tag[9*j +: 9])
          distinct[j] = 1'b0;
      live[j] = distinct[j] && !dying(wb1_tag[9*j +: 9]);
    end

    // Inserts and evictions. An eviction takes the bus's eviction register,
    // so in write-through mode that insert is kept dirty instead.
    for (int j = 0; j < 4; j++) begin
      victim_tag[j] = entry_tag[victim[j]];
      victim_data[j] = cache_data[victim[j]];
      evict[j] = live[j] && entry_valid[victim[j]] && entry_dirty[victim[j]] && !freed(victim_tag[j]);
      for (int k = 0; k < 4; k++)
        if (k != j && live[k] && wb1_tag[9*k +: 9] == victim_tag[j])
          evict[j] = 1'b0;
      insert_dirty[j] = hold_enable || (live[j] && entry_valid[victim[j]] && entry_dirty[victim[j]]);
    end

    // Qualify at T0
    for (int k = 0; k < 6; k++) begin
      tag = t0_tag[9*k +: 9];
      cam_hit[k] = 1'b0;
      cam_entry[k] = '0;
      for (int e = 0; e < CACHE_ENTRIES; e++)
        if (entry_valid[e] && entry_tag[e] == tag) begin
          cam_hit[k] = 1'b1;
          cam_entry[k] = ENTRY_BITS'(e);
        end
      read_hit[k] = 1'b0;
      read_stage[k] = 2'd0;
      for (int stage = 2; stage >= 0; stage--)
        if (read_valid[3*tag[2:0] + stage] && read_row[3*tag[2:0] + stage] == tag[8:3]) begin
          read_hit[k] = 1'b1;
          read_stage[k] = 2'(stage);
        end
      source_hit[k] = t0_valid[k] && (cam_hit[k] || !ready[tag] || read_hit[k]);
    end

    // Window compare at T2, newest last
    for (int k = 0; k < 6; k++) begin
      tag = t2_tag[9*k +: 9];
      window_found = 1'b0;
      window_data = 64'd0;
      for (int j = 0; j < 4; j++)
        if (wb3_valid[j] && wb3_tag[9*j +: 9] == tag) begin
          window_found = 1'b1;
          window_data = wb3_data[64*j +: 64];
        end
      for (int j = 0; j < 4; j++)
        if (wb2_valid[j] && wb2_tag[9*j +: 9] == tag) begin
          window_found = 1'b1;
          window_data = wb2_data[64*j +: 64];
        end
      for (int j = 0; j < 4; j++)
        if (distinct[j] && wb1_tag[9*j +: 9] == tag) begin
          window_found = 1'b1;
          window_data = wb1_data[64*j +: 64];
        end
      t3_found[k] <= window_found || t2_cached[k];
      t3_data[k] <= window_found ? window_data : t2_data[k];
    end

    // Final select at T3
    for (int k = 0; k < 6; k++) begin
      tag = t3_tag[9*k +: 9];
      bypass_found = 1'b0;
      operand_data[k] = 64'd0;
      operand_known[k] = 1'b0;
      for (int j = 0; j < 4; j++)
        if (distinct[j] && wb1_tag[9*j +: 9] == tag) begin
          bypass_found = 1'b1;
          operand_data[k] = wb1_data[64*j +: 64];
        end
      fill_index = {tag[2:0], 2'b00} + {3'b000, t3_fill_stage[k]} + 5'd1;
      fill_found = t3_fill_hit[k] && fill_valid[fill_index] && fill_row[fill_index] == tag[8:3];
      if (bypass_found)
        operand_known[k] = 1'b1;
      else if (t3_found[k]) begin
        operand_data[k] = t3_data[k];
        operand_known[k] = 1'b1;
      end
      else if (fill_found) begin
        operand_data[k] = fill_data[fill_index];
        operand_known[k] = fill_known[fill_index];
      end
      operand_valid[k] = t3_hit[k] && (bypass_found || t3_found[k] || fill_found);
    end

    // Banks blocked by the overflow queues
    bank_blocked = 8'd0;
    for (int j = 0; j < 4; j++)
      for (int position = 0; position < OVERFLOW_DEPTH; position++)
        if (position < int'(overflow_count[j]) && overflow_valid[OVERFLOW_DEPTH*j + position])
          bank_blocked[overflow_tag[OVERFLOW_DEPTH*j + position][2:0]] = 1'b1;

    // Miss queues: frees, issue, then new misses
    event_count[CONFLICT] = 4'd0;
    for (int b = 0; b < 8; b++) begin
      if (miss_count[b] >= 3'd2)
        event_count[CONFLICT] = event_count[CONFLICT] + 4'd1;
      list_length = 3'd0;
      for (int position = 0; position < MISS_DEPTH; position++)
        list[position] = 9'd0;
      for (int position = 0; position < MISS_DEPTH; position++)
        if (position < int'(miss_count[b]) && !freed(miss_tag[MISS_DEPTH*b + position])) begin
          list[list_length[1:0]] = miss_tag[MISS_DEPTH*b + position];
          list_length = list_length + 3'd1;
        end

      issue_valid[b] = list_length != 3'd0 && !bank_blocked[b];
      issue_row[b] = list[0][8:3];
      if (issue_valid[b]) begin
        for (int position = 0; position < MISS_DEPTH - 1; position++)
          list[position] = list[position + 1];
        list_length = list_length - 3'd1;
      end

      // New misses in slot order from the rotating first slot
      for (int p = 0; p < 6; p++) begin
        int k;
        k = (int'(order_first) + p) % 6;
        tag = t1_tag[9*k +: 9];
        if (iq_miss[k] && tag[2:0] == 3'(b)) begin
          skip = dying(tag);
          for (int position = 0; position < MISS_DEPTH; position++)
            if (position < int'(miss_count[b]) && miss_tag[MISS_DEPTH*b + position] == tag)
              skip = 1'b1;
          for (int q = 0; q < p; q++)
            if (iq_miss[(int'(order_first) + q) % 6] && t1_tag[9*((int'(order_first) + q) % 6) +: 9] == tag)
              skip = 1'b1;
          if (!skip && list_length < 3'(MISS_DEPTH)) begin
            list[list_length[1:0]] = tag;
            list_length = list_length + 3'd1;
          end
        end
      end

      miss_count[b] <= list_length;
      for (int position = 0; position < MISS_DEPTH; position++)
        miss_tag[MISS_DEPTH*b + position] <= list[position];
    end

    // Drain choice of each bank: the slots of the favoured buses' pairs
    // first, every valid slot when none of those is valid
    for (int b = 0; b < 8; b++) begin
      drain_found[b] = 1'b0;
      drain_slot[b] = 3'd0;
      for (int pass = 0; pass < 2; pass++)
        for (int i = 0; i < 8; i++) begin
          slot_index = drain_pointer[b] + 3'(i);
          if (!drain_found[b] && slot_valid[8*b + int'(slot_index)] && (pass == 1 || favour[slot_index[2:1]])) begin
            drain_found[b] = 1'b1;
            drain_slot[b] = slot_index;
          end
        end
    end

    // Feed of each bus into its pair. An eviction register freed on this
    // edge is neither fed nor queued.
    for (int j = 0; j < 4; j++) begin
      feed_from_queue[j] = overflow_count[j] != 4'd0;
      feed_tag[j] = feed_from_queue[j] ? overflow_tag[OVERFLOW_DEPTH*j] : evict_tag[j];
      feed_data[j] = feed_from_queue[j] ? overflow_data[OVERFLOW_DEPTH*j] : evict_data[j];
      feed_valid[j] = (feed_from_queue[j] ? overflow_valid[OVERFLOW_DEPTH*j] : evict_valid[j]) && !freed(feed_tag[j]);
      bank = feed_tag[j][2:0];
      slot_found = 1'b0;
      feed_slot[j] = 3'd0;
      for (int pair = 1; pair >= 0; pair--) begin
        slot_index = 3'(2*j + pair);
        if (!slot_valid[8*bank + int'(slot_index)] || (drain_found[bank] && drain_slot[bank] == slot_index)) begin
          slot_found = 1'b1;
          feed_slot[j] = slot_index;
        end
      end
      feed_taken[j] = feed_valid[j] && slot_found;
    end

    // Overflow queues: head, holes, then the eviction register
    event_count[OVERFLOW] = 4'd0;
    event_count[DEAD_WRITE] = 4'd0;
    for (int j = 0; j < 4; j++) begin
      head_leaves = feed_from_queue[j] && (feed_taken[j] || !feed_valid[j]);
      queue_length = 4'd0;
      queue_valid = '0;
      for (int position = 0; position < OVERFLOW_DEPTH; position++) begin
        queue_tag[position] = 9'd0;
        queue_data[position] = 64'd0;
      end
      for (int position = 0; position < OVERFLOW_DEPTH; position++)
        if (position < int'(overflow_count[j])) begin
          if (overflow_valid[OVERFLOW_DEPTH*j + position] && freed(overflow_tag[OVERFLOW_DEPTH*j + position]))
            event_count[DEAD_WRITE] = event_count[DEAD_WRITE] + 4'd1;
          if (!(position == 0 && head_leaves)) begin
            queue_valid[queue_length] = overflow_valid[OVERFLOW_DEPTH*j + position] &&
                                        !freed(overflow_tag[OVERFLOW_DEPTH*j + position]);
            queue_tag[queue_length] = overflow_tag[OVERFLOW_DEPTH*j + position];
            queue_data[queue_length] = overflow_data[OVERFLOW_DEPTH*j + position];
            queue_length = queue_length + 4'd1;
          end
        end
      if (evict_valid[j]) begin
        if (freed(evict_tag[j]))
          event_count[DEAD_WRITE] = event_count[DEAD_WRITE] + 4'd1;
        else if (feed_from_queue[j] || !feed_taken[j]) begin
          if (overflow_count[j] == 4'(OVERFLOW_DEPTH) && !head_leaves)
            event_count[OVERFLOW] = event_count[OVERFLOW] + 4'd1;
          else begin
            queue_valid[queue_length] = 1'b1;
            queue_tag[queue_length] = evict_tag[j];
            queue_data[queue_length] = evict_data[j];
            queue_length = queue_length + 4'd1;
          end
        end
      end
      overflow_count[j] <= queue_length;
      for (int position = 0; position < OVERFLOW_DEPTH; position++) begin
        overflow_valid[OVERFLOW_DEPTH*j + position] <= queue_valid[position];
        overflow_tag[OVERFLOW_DEPTH*j + position] <= queue_tag[position];
        overflow_data[OVERFLOW_DEPTH*j + position] <= queue_data[position];
      end
    end

    // Write-buffer slots: drain, drops, then feeds. The slot being drained
    // is written even if its tag is freed on the same edge.
    for (int b = 0; b < 8; b++)
      for (int s = 0; s < 8; s++)
        if (slot_valid[8*b + s] && !(drain_found[b] && int'(drain_slot[b]) == s)) begin
          if (freed({slot_row[8*b + s], 3'(b)})) begin
            event_count[DEAD_WRITE] = event_count[DEAD_WRITE] + 4'd1;
            slot_valid[8*b + s] <= 1'b0;
          end
        end
        else
          slot_valid[8*b + s] <= 1'b0;
    for (int j = 0; j < 4; j++)
      if (feed_taken[j]) begin
        slot_bank = {feed_tag[j][2:0], feed_slot[j]};
        slot_valid[slot_bank] <= 1'b1;
        slot_row[slot_bank] <= feed_tag[j][8:3];
        slot_data[slot_bank] <= feed_data[j];
      end

    // Write registers, SRAM write and read, merge into the fill register.
    // The SRAM write does not depend on the core reset, as the macro has no
    // reset. Two slots hold one row only after a contract breach, and the
    // lower slot then wins.
    for (int b = 0; b < 8; b++) begin
      write_valid[b] <= drain_found[b];
      write_row[b] <= slot_row[8*b + int'(drain_slot[b])];
      write_data[b] <= slot_data[8*b + int'(drain_slot[b])];
      if (drain_found[b])
        drain_pointer[b] <= drain_slot[b] + 3'd1;
      prior_valid[b] <= write_valid[b];
      prior_row[b] <= write_row[b];
      prior_data[b] <= write_data[b];
      if (write_valid[b]) begin
        store_data[{write_row[b], 3'(b)}] <= write_data[b];
        store_known[{write_row[b], 3'(b)}] <= 1'b1;
      end
      sram_data[b] <= store_data[{read_row[3*b], 3'(b)}];
      sram_known[b] <= store_known[{read_row[3*b], 3'(b)}];

      row = read_row[3*b + 1];
      merge_data = sram_data[b];
      merge_known = sram_known[b];
      if (prior_valid[b] && prior_row[b] == row) begin
        merge_data = prior_data[b];
        merge_known = 1'b1;
      end
      if (write_valid[b] && write_row[b] == row) begin
        merge_data = write_data[b];
        merge_known = 1'b1;
      end
      for (int s = 7; s >= 0; s--)
        if (slot_valid[8*b + s] && slot_row[8*b + s] == row) begin
          merge_data = slot_data[8*b + s];
          merge_known = 1'b1;
        end

      fill_valid[4*b] <= read_valid[3*b + 1] && !freed({row, 3'(b)});
      fill_row[4*b] <= row;
      fill_data[4*b] <= merge_data;
      fill_known[4*b] <= merge_known;
      for (int stage = 1; stage < 4; stage++) begin
        fill_valid[4*b + stage] <= fill_valid[4*b + stage - 1] && !freed({fill_row[4*b + stage - 1], 3'(b)});
        fill_row[4*b + stage] <= fill_row[4*b + stage - 1];
        fill_data[4*b + stage] <= fill_data[4*b + stage - 1];
        fill_known[4*b + stage] <= fill_known[4*b + stage - 1];
      end

      read_valid[3*b] <= issue_valid[b];
      read_row[3*b] <= issue_row[b];
      for (int stage = 1; stage < 3; stage++) begin
        read_valid[3*b + stage] <= read_valid[3*b + stage - 1] && !freed({read_row[3*b + stage - 1], 3'(b)});
        read_row[3*b + stage] <= read_row[3*b + stage - 1];
      end
    end

    // Dead writes of cached tags
    for (int lane = 0; lane < 4; lane++)
      if (fr1_valid[lane] && cached[fr1_tag[9*lane +: 9]])
        event_count[DEAD_WRITE] = event_count[DEAD_WRITE] + 4'd1;

    stall_request = stall_condition();

    // Favoured buses of the next cycle: a queue not empty and none longer
    for (int j = 0; j < 4; j++) begin
      favour[j] <= overflow_count[j] != 4'd0;
      for (int k = 0; k < 4; k++)
        if (overflow_count[k] > overflow_count[j])
          favour[j] <= 1'b0;
    end

    // Victims for the edge after next; victim j is the j-th candidate
    excluded = '0;
    for (int j = 0; j < 4; j++)
      excluded[victim[j]] = 1'b1;
    victims_chosen = 3'd0;
    for (int j = 0; j < 4; j++)
      next_victim[j] = '0;
    for (int class_rank = 0; class_rank < 5; class_rank++)
      for (int e = 0; e < CACHE_ENTRIES; e++) begin
        entry_class = entry_valid[e] ? {1'b0, use_count[e]} + 3'd1 : 3'd0;
        if (entry_class == 3'(class_rank) && !excluded[e] && victims_chosen < 3'd4) begin
          next_victim[victims_chosen[1:0]] = ENTRY_BITS'(e);
          victims_chosen = victims_chosen + 3'd1;
        end
      end

    // Use counts: gain, halving, then inserts, which set 1 even on a halving edge
    gained = '0;
    for (int k = 0; k < 6; k++)
      if (t1_cached[k])
        gained[t1_entry[k]] = 1'b1;
    for (int e = 0; e < CACHE_ENTRIES; e++) begin
      count = use_count[e];
      if (gained[e] && count != 2'd3)
        count = count + 2'd1;
      if (age == 4'd15)
        count = count >> 1;
      use_count[e] <= count;
    end

    // Tag CAM: frees and duplicates, then inserts
    for (int e = 0; e < CACHE_ENTRIES; e++) begin
      if (freed(entry_tag[e]))
        entry_valid[e] <= 1'b0;
      for (int j = 0; j < 4; j++)
        if (live[j] && wb1_tag[9*j +: 9] == entry_tag[e])
          entry_valid[e] <= 1'b0;
    end
    for (int j = 0; j < 4; j++)
      if (live[j]) begin
        entry_valid[victim[j]] <= 1'b1;
        entry_dirty[victim[j]] <= insert_dirty[j];
        entry_tag[victim[j]] <= wb1_tag[9*j +: 9];
        use_count[victim[j]] <= 2'd1;
      end

    // Cache array writes from WB2
    for (int j = 0; j < 4; j++)
      if (array_write_valid[j])
        cache_data[array_write_entry[j]] <= wb2_data[64*j +: 64];
    array_write_valid <= live;
    for (int j = 0; j < 4; j++)
      array_write_entry[j] <= victim[j];

    // Scoreboard: clears, then inserts
    for (int lane = 0; lane < 4; lane++)
      if (fr1_valid[lane]) begin
        ready[fr1_tag[9*lane +: 9]] <= 1'b0;
        cached[fr1_tag[9*lane +: 9]] <= 1'b0;
      end
    for (int j = 0; j < 4; j++)
      if (evict[j])
        cached[victim_tag[j]] <= 1'b0;
    for (int j = 0; j < 4; j++)
      if (live[j]) begin
        ready[wb1_tag[9*j +: 9]] <= 1'b1;
        cached[wb1_tag[9*j +: 9]] <= insert_dirty[j];
      end

    // Eviction registers
    for (int j = 0; j < 4; j++) begin
      evict_valid[j] <= evict[j] || (live[j] && !insert_dirty[j]);
      evict_tag[j] <= evict[j] ? victim_tag[j] : wb1_tag[9*j +: 9];
      evict_data[j] <= evict[j] ? victim_data[j] : wb1_data[64*j +: 64];
    end

    // Window stages
    wb1_valid <= wb_valid;
    wb1_tag <= wb_tag;
    wb1_data <= wb_data;
    wb2_valid <= live;
    wb2_tag <= wb1_tag;
    wb2_data <= wb1_data;
    for (int j = 0; j < 4; j++)
      wb3_valid[j] <= wb2_valid[j] && !dying(wb2_tag[9*j +: 9]);
    wb3_tag <= wb2_tag;
    wb3_data <= wb2_data;

    // Free stages
    fr1_valid <= rn_free_valid;
    fr1_tag <= rn_free_tag;
    fr2_valid <= fr1_valid;
    fr2_tag <= fr1_tag;

    // Source stages
    t0_valid <= iq_src_valid;
    t0_tag <= iq_src_tag;
    iq_hit <= source_hit;
    iq_miss <= t0_valid & ~source_hit;
    t1_tag <= t0_tag;
    t1_cached <= t0_valid & cam_hit;
    t1_fill_hit <= read_hit;
    for (int k = 0; k < 6; k++) begin
      t1_entry[k] <= cam_entry[k];
      t1_fill_stage[k] <= read_stage[k];
      t2_data[k] <= t1_cached[k] ? cache_data[t1_entry[k]] : 64'd0;
      t2_fill_stage[k] <= t1_fill_stage[k];
      t3_fill_stage[k] <= t2_fill_stage[k];
      ex_opnd_data[64*k +: 64] <= operand_data[k];
    end
    t2_hit <= iq_hit;
    t2_tag <= t1_tag;
    t2_cached <= t1_cached;
    t2_fill_hit <= t1_fill_hit;
    t3_hit <= t2_hit;
    t3_tag <= t2_tag;
    t3_fill_hit <= t2_fill_hit;
    ex_opnd_valid <= operand_valid;
    model_operand_known <= operand_valid & operand_known;

    iq_stall <= stall_request;
    for (int j = 0; j < 4; j++)
      victim[j] <= next_victim[j];
    age <= age + 4'd1;
    order_phase <= order_phase == 2'd2 ? 2'd0 : order_phase + 2'd1;
    if (order_phase == 2'd2)
      order_first <= order_first == 3'd5 ? 3'd0 : order_first + 3'd1;

    reads_issued = 4'd0;
    for (int b = 0; b < 8; b++)
      reads_issued = reads_issued + {3'd0, issue_valid[b]};
    model_reads_issued <= reads_issued;

    // Event increments and counters. Every event but a hit or a miss is
    // registered once more in the unit that finds it, and a dead write twice,
    // at the filter's input stage and its output. So a dead write is counted
    // four edges after its FR1 cycle and the others three edges after their
    // cycle. A COMMAND arrives on the third clk edge after its data phase,
    // like a CONTROL write, and clears one edge later.
    event_count[HIT] = population(iq_hit);
    event_count[MISS] = population(iq_miss);
    event_count[LATE] = population(t3_hit & ~operand_valid);
    if (event_count[DEAD_WRITE] > 4'd7)
      event_count[DEAD_WRITE] = 4'd7;
    dead_write_stage <= unit_increment[DEAD_WRITE];
    for (int counter = 0; counter < 6; counter++) begin
      unit_increment[counter] <= event_count[counter];
      if (counter == HIT || counter == MISS)
        increment[counter] <= event_count[counter];
      else if (counter == DEAD_WRITE)
        increment[counter] <= dead_write_stage;
      else
        increment[counter] <= unit_increment[counter];
      if (count_enable)
        model_counter[32*counter +: 32] <= model_counter[32*counter +: 32] + {28'd0, increment[counter]};
    end
    if (increment[OVERFLOW] != 4'd0)
      sticky[0] <= 1'b1;
    if (increment[LATE] != 4'd0)
      sticky[1] <= 1'b1;
    command_first <= command_request;
    command_second <= command_first;
    command_taken <= command_second;
    command_clear <= command_second != command_taken ? command : 2'b00;
    if (command_clear[0])
      model_counter <= '0;
    if (command_clear[1])
      sticky <= 2'b00;

    // Mode bits, loaded from CONTROL on the bench's pulse
    if (model_mode_apply) begin
      count_enable <= control[0];
      hold_enable <= control[1];
      stall_level <= control[9:8];
    end

    // Core reset; victim j restarts at entry j
    if (core_reset) begin
      t0_valid <= 6'd0;
      iq_hit <= 6'd0;
      iq_miss <= 6'd0;
      t1_cached <= 6'd0;
      t1_fill_hit <= 6'd0;
      t2_hit <= 6'd0;
      t2_cached <= 6'd0;
      t2_fill_hit <= 6'd0;
      t3_hit <= 6'd0;
      t3_found <= 6'd0;
      t3_fill_hit <= 6'd0;
      ex_opnd_valid <= 6'd0;
      model_operand_known <= 6'd0;
      fr1_valid <= 4'd0;
      fr2_valid <= 4'd0;
      wb1_valid <= 4'd0;
      wb2_valid <= 4'd0;
      wb3_valid <= 4'd0;
      entry_valid <= '0;
      entry_dirty <= '0;
      for (int e = 0; e < CACHE_ENTRIES; e++)
        use_count[e] <= 2'd0;
      array_write_valid <= 4'd0;
      for (int j = 0; j < 4; j++)
        victim[j] <= ENTRY_BITS'(j);
      age <= 4'd0;
      order_phase <= 2'd0;
      order_first <= 3'd0;
      ready <= {{448{1'b0}}, {64{1'b1}}};
      cached <= '0;
      for (int b = 0; b < 8; b++) begin
        miss_count[b] <= 3'd0;
        drain_pointer[b] <= 3'd0;
      end
      read_valid <= '0;
      fill_valid <= '0;
      evict_valid <= 4'd0;
      for (int j = 0; j < 4; j++)
        overflow_count[j] <= 4'd0;
      favour <= 4'd0;
      slot_valid <= '0;
      write_valid <= 8'd0;
      prior_valid <= 8'd0;
      model_reads_issued <= 4'd0;
      iq_stall <= 1'b1;
      dead_write_stage <= 4'd0;
      for (int counter = 0; counter < 6; counter++) begin
        unit_increment[counter] <= 4'd0;
        increment[counter] <= 4'd0;
      end
      model_counter <= '0;
      sticky <= 2'b00;
      count_enable <= CONTROL_RESET[0];
      hold_enable <= CONTROL_RESET[1];
      stall_level <= CONTROL_RESET[9:8];
    end
  end

  // AHB fabric reset synchronizer
  logic fabric_first;
  logic fabric_second;
  logic fabric_reset;

  always @(posedge hclk) begin
    fabric_first <= hresetn;
    fabric_second <= fabric_first;
  end

  assign fabric_reset = test_mode ? !hresetn : !fabric_second;

  // Core reset as the fabric sees it (STATUS[2])
  logic core_in_reset;
  logic status_first;
  logic status_reset;

  always @(posedge clk)
    core_in_reset <= core_reset;

  always @(posedge hclk) begin
    status_first <= core_in_reset;
    status_reset <= status_first;
  end

  // AHB transfers
  logic        data_phase;
  logic [9:0]  data_word;
  logic        data_write;
  logic [2:0]  data_size;
  logic        data_error;

  assign data_error = data_size != 3'b010 || data_word > 10'h009;

  // A COMMAND written while STATUS[2] is set is dropped.
  always @(posedge hclk) begin
    if (!hresetn)
      data_phase <= 1'b0;
    else if (hready) begin
      if (data_phase && data_write && !data_error && !fabric_reset) begin
        if (data_word == 10'h001) begin
          control <= 32'd0;
          control[1:0] <= hwdata[1:0];
          control[9:8] <= hwdata[9:8] == 2'd0 ? 2'd1 : hwdata[9:8] == 2'd3 ? 2'd2 : hwdata[9:8];
        end
        if (data_word == 10'h003 && !status_reset) begin
          command <= hwdata[1:0];
          command_request <= !command_request;
        end
      end
      data_phase <= hsel && htrans[1];
      data_word <= haddr[11:2];
      data_write <= hwrite;
      data_size <= hsize;
    end
    if (fabric_reset)
      control <= CONTROL_RESET;
  end

  // Read data of the transfer in its data phase
  always @* begin
    hrdata = 32'd0;
    if (data_phase && !data_write && !data_error)
      case (data_word)
        10'h000: hrdata = IDENTITY;
        10'h001: hrdata = control;
        10'h002: hrdata = {29'd0, status_reset, status_reset ? 2'b00 : sticky};
        10'h004: hrdata = status_reset ? 32'd0 : model_counter[32*HIT +: 32];
        10'h005: hrdata = status_reset ? 32'd0 : model_counter[32*MISS +: 32];
        10'h006: hrdata = status_reset ? 32'd0 : model_counter[32*DEAD_WRITE +: 32];
        10'h007: hrdata = status_reset ? 32'd0 : model_counter[32*CONFLICT +: 32];
        10'h008: hrdata = status_reset ? 32'd0 : model_counter[32*OVERFLOW +: 32];
        10'h009: hrdata = status_reset ? 32'd0 : model_counter[32*LATE +: 32];
        default: hrdata = 32'd0;
      endcase
  end

  assign hresp = data_phase && data_error;

endmodule
