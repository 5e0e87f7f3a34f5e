// Miss queues, read schedulers and issued-read tags of the eight banks
//
// Each bank keeps up to four missed rows, oldest first. On every edge the
// entries freed by FR1 leave, the oldest remaining entry becomes the bank's
// read unless an overflow queue holds a write for the bank, and the cycle's
// new misses are appended in slot order while there is room. The reads of the
// last three edges are kept per bank, so that a source hits on a read in flight.
// A bank with a waiting list is reported, so that a blocked read raises the
// stall.

module miss_replay (
  input  logic        clk,
  input  logic        reset,

  input  logic [5:0]  search_valid,
  input  logic [53:0] search_tag,
  output logic [5:0]  read_hit,
  output logic [11:0] read_stage,

  input  logic [5:0]  t1_miss,
  input  logic [53:0] t1_tag,

  input  logic [7:0]  bank_blocked,
  output logic [7:0]  read_waiting,
  output logic [7:0]  read_valid,
  output logic [47:0] read_row,
  output logic [3:0]  conflict_increment,

  input  logic [3:0]  fr1_valid,
  input  logic [35:0] fr1_tag,
  input  logic [3:0]  fr2_valid,
  input  logic [35:0] fr2_tag
);

  function automatic logic tag_listed(input logic [8:0] tag, input logic [3:0] valid, input logic [35:0] tags);
    tag_listed = 1'b0;
    for (int lane = 0; lane < 4; lane++)
      tag_listed = tag_listed || (valid[lane] && tags[9*lane +: 9] == tag);
  endfunction

  // Next read of each bank, and the reads of one and two edges ago
  logic [7:0]  issue_valid;
  logic [47:0] issue_row;
  logic [7:0]  read1_valid;
  logic [47:0] read1_row;
  logic [7:0]  read2_valid;
  logic [47:0] read2_row;

  // Queue contents by position, bank b at bit b and row field b
  logic [7:0]  queue_valid [4];
  logic [47:0] queue_row   [4];

  // Append order
  // New misses are appended in slot order from a first slot that moves on by
  // one every three cycles. Replays come every three cycles, so a slot that
  // other slots keep crowding out of a full queue comes first within six
  // replays, and no replay is refused for ever.
  logic [1:0]  order_phase;
  logic [2:0]  order_first;
  logic [5:0]  order_miss;
  logic [53:0] order_tag;

  always_ff @(posedge clk)
    if (reset) begin
      order_phase <= 2'd0;
      order_first <= 3'd0;
    end else begin
      order_phase <= order_phase == 2'd2 ? 2'd0 : order_phase + 2'd1;
      if (order_phase == 2'd2)
        order_first <= order_first == 3'd5 ? 3'd0 : order_first + 3'd1;
    end

  always_comb begin
    order_miss = '0;
    order_tag  = '0;
    for (int position = 0; position < 6; position++)
      for (int slot = 0; slot < 6; slot++)
        if ((32'(order_first) + position) % 6 == slot) begin
          order_miss[position]       = t1_miss[slot];
          order_tag[9*position +: 9] = t1_tag[9*slot +: 9];
        end
  end

  // New misses that may be queued
  logic [5:0] miss_candidate;

  for (genvar slot = 0; slot < 6; slot++) begin : g_miss
    logic [8:0] tag;
    logic [2:0] bank;
    logic [5:0] row;
    logic [7:0] bank_select;
    logic       repeated;
    logic [3:0] queued;

    assign tag  = order_tag[9*slot +: 9];
    assign bank = tag[2:0];
    assign row  = tag[8:3];

    always_comb
      for (int index = 0; index < 8; index++)
        bank_select[index] = bank == 3'(index);

    always_comb begin
      repeated = 1'b0;
      for (int lower = 0; lower < slot; lower++)
        repeated = repeated || (order_miss[lower] && order_tag[9*lower +: 9] == tag);
    end

    always_comb
      for (int position = 0; position < 4; position++) begin
        logic [5:0] selected_row;
        selected_row = '0;
        for (int index = 0; index < 8; index++)
          selected_row = selected_row | ({6{bank_select[index]}} & queue_row[position][6*index +: 6]);
        queued[position] = |(bank_select & queue_valid[position]) && selected_row == row;
      end

    assign miss_candidate[slot] = order_miss[slot]
                               && !tag_listed(tag, fr1_valid, fr1_tag)
                               && !tag_listed(tag, fr2_valid, fr2_tag)
                               && !repeated
                               && queued == '0;
  end

  // Queue update and read issue per bank, position 0 the oldest
  logic [7:0] queue_conflict;

  for (genvar bank = 0; bank < 8; bank++) begin : g_queue
    logic [3:0] entry_valid;
    logic [5:0] entry_row [4];
    logic [3:0] next_valid;
    logic [5:0] next_row [4];
    logic       blocked;
    logic [3:0] remaining;
    logic       older_remaining;
    logic [3:0] issue;
    logic [5:0] row;
    logic [3:0] kept;
    logic [2:0] kept_below [4];
    logic [2:0] kept_count;
    logic [5:0] append;
    logic [2:0] append_below [6];
    logic [3:0] append_position [6];
    logic [5:0] accepted;

    assign blocked = bank_blocked[bank];

    // Step 1, frees leave
    always_comb
      for (int entry = 0; entry < 4; entry++)
        remaining[entry] = entry_valid[entry] && !tag_listed({entry_row[entry], 3'(bank)}, fr1_valid, fr1_tag);

    // Step 2, oldest remaining entry issues
    always_comb begin
      older_remaining = 1'b0;
      for (int entry = 0; entry < 4; entry++) begin
        issue[entry] = remaining[entry] && !older_remaining && !blocked;
        older_remaining = older_remaining || remaining[entry];
      end
    end

    assign kept = remaining & ~issue;

    always_comb begin
      row = '0;
      for (int entry = 0; entry < 4; entry++)
        row = row | ({6{issue[entry]}} & entry_row[entry]);
    end

    assign issue_valid[bank]      = |issue;
    assign issue_row[6*bank +: 6] = row;

    // Step 3, new misses of this bank
    always_comb
      for (int slot = 0; slot < 6; slot++)
        append[slot] = miss_candidate[slot] && order_tag[9*slot +: 3] == 3'(bank);

    // Compacted positions
    always_comb begin
      kept_count = 3'd0;
      for (int entry = 0; entry < 4; entry++) begin
        kept_below[entry] = kept_count;
        kept_count = kept_count + {2'b00, kept[entry]};
      end
    end

    always_comb begin
      append_below[0] = 3'd0;
      for (int slot = 1; slot < 6; slot++)
        append_below[slot] = append_below[slot-1] + {2'b00, append[slot-1]};
    end

    always_comb
      for (int slot = 0; slot < 6; slot++) begin
        append_position[slot] = {1'b0, kept_count} + {1'b0, append_below[slot]};
        accepted[slot] = append[slot] && append_position[slot] < 4'd4;
      end

    // Next list
    always_comb
      for (int position = 0; position < 4; position++) begin
        next_valid[position] = 1'b0;
        next_row[position] = '0;
        for (int entry = 0; entry < 4; entry++)
          if (entry >= position && kept[entry] && kept_below[entry] == 3'(position)) begin
            next_valid[position] = 1'b1;
            next_row[position] = next_row[position] | entry_row[entry];
          end
        for (int slot = 0; slot < 6; slot++)
          if (accepted[slot] && append_position[slot] == 4'(position)) begin
            next_valid[position] = 1'b1;
            next_row[position] = next_row[position] | order_tag[9*slot+3 +: 6];
          end
      end

    always_ff @(posedge clk)
      if (reset)
        entry_valid <= '0;
      else
        entry_valid <= next_valid;

    always_ff @(posedge clk)
      for (int entry = 0; entry < 4; entry++)
        entry_row[entry] <= next_row[entry];

    assign queue_conflict[bank] = entry_valid[1];
    assign read_waiting[bank]   = entry_valid[0];

    for (genvar position = 0; position < 4; position++) begin : g_entry
      assign queue_valid[position][bank]       = entry_valid[position];
      assign queue_row[position][6*bank +: 6] = entry_row[position];
    end
  end

  // Issued reads, with frees dropped on each shift
  logic [7:0] read_freed;
  logic [7:0] read1_freed;

  always_comb
    for (int bank = 0; bank < 8; bank++) begin
      read_freed[bank]  = tag_listed({read_row[6*bank +: 6], 3'(bank)}, fr1_valid, fr1_tag);
      read1_freed[bank] = tag_listed({read1_row[6*bank +: 6], 3'(bank)}, fr1_valid, fr1_tag);
    end

  always_ff @(posedge clk)
    if (reset) begin
      read_valid  <= '0;
      read1_valid <= '0;
      read2_valid <= '0;
    end else begin
      read_valid  <= issue_valid;
      read1_valid <= read_valid & ~read_freed;
      read2_valid <= read1_valid & ~read1_freed;
    end

  always_ff @(posedge clk) begin
    read_row  <= issue_row;
    read1_row <= read_row;
    read2_row <= read1_row;
  end

  // Source compare with the issued reads during T0, newest read first
  logic [7:0]  issued_valid [3];
  logic [47:0] issued_row   [3];

  assign issued_valid[0] = read_valid;
  assign issued_valid[1] = read1_valid;
  assign issued_valid[2] = read2_valid;
  assign issued_row[0]   = read_row;
  assign issued_row[1]   = read1_row;
  assign issued_row[2]   = read2_row;

  for (genvar slot = 0; slot < 6; slot++) begin : g_search
    logic [2:0] bank;
    logic [5:0] row;
    logic [7:0] bank_select;
    logic [2:0] selected_valid;
    logic [5:0] selected_row [3];
    logic [2:0] match;

    assign bank = search_tag[9*slot +: 3];
    assign row  = search_tag[9*slot+3 +: 6];

    always_comb
      for (int index = 0; index < 8; index++)
        bank_select[index] = bank == 3'(index);

    always_comb
      for (int age = 0; age < 3; age++) begin
        selected_valid[age] = |(bank_select & issued_valid[age]);
        selected_row[age] = '0;
        for (int index = 0; index < 8; index++)
          selected_row[age] = selected_row[age] | ({6{bank_select[index]}} & issued_row[age][6*index +: 6]);
        match[age] = selected_valid[age] && selected_row[age] == row;
      end

    assign read_hit[slot]          = search_valid[slot] && |match;
    assign read_stage[2*slot +: 2] = {!match[0] && !match[1], !match[0] && match[1]};
  end

  // Conflict count, banks with two or more queued entries
  // We count the lists of the coming edge, so that the register holds the
  // count of the cycle in which it is seen.
  logic [3:0] conflict_count;

  always_comb begin
    conflict_count = 4'd0;
    for (int bank = 0; bank < 8; bank++)
      conflict_count = conflict_count + {3'b000, queue_conflict[bank]};
  end

  always_ff @(posedge clk)
    if (reset)
      conflict_increment <= '0;
    else
      conflict_increment <= conflict_count;

endmodule
