`timescale 1ns / 1ps

// Self-checking top-level testbench of register_cache
module register_cache_tb;

  // Register map
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] COMMAND_ADDRESS = 12'h00C;
  localparam logic [11:0] COUNTER_ADDRESS = 12'h010;
  localparam logic [11:0] LAST_ADDRESS = 12'h024;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0103;
  localparam logic [15:0] ID_CODE = 16'h5243;
  localparam logic [7:0]  ID_REVISION = 8'h01;
  localparam int HIT = 0;
  localparam int MISS = 1;
  localparam int DEAD_WRITE = 2;
  localparam int CONFLICT = 3;
  localparam int OVERFLOW = 4;
  localparam int LATE = 5;

  // Sizes
  localparam int SLOTS = 6;
  localparam int BUSES = 4;
  localparam int LANES = 4;
  localparam int TAGS = 512;
  localparam int RING = 256;
  localparam int PROBES = 32768;
  localparam int REPLAYS = 256;
  localparam int STALL_BOUND = 32;
  localparam int STALL_LIMIT = 400;
  localparam int REPLAY_BOUND = 355;

  // Source outcomes
  localparam int WAITING = 0;
  localparam int DELIVERED = 1;
  localparam int NO_OPERAND = 2;
  localparam int DROPPED = 3;

  // Tag states
  localparam int TAG_FREE = 0;
  localparam int TAG_PENDING = 1;
  localparam int TAG_LIVE = 2;

  // Ports
  logic         clk;
  logic         rst_n;
  logic [5:0]   iq_src_valid;
  logic [53:0]  iq_src_tag;
  wire  [5:0]   iq_hit;
  wire  [5:0]   iq_miss;
  wire          iq_stall;
  logic [3:0]   rn_free_valid;
  logic [35:0]  rn_free_tag;
  logic [3:0]   wb_valid;
  logic [35:0]  wb_tag;
  logic [255:0] wb_data;
  wire  [5:0]   ex_opnd_valid;
  wire  [383:0] ex_opnd_data;
  logic         hclk;
  logic         hresetn;
  logic         hsel;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [11:0]  haddr;
  logic [31:0]  hwdata;
  wire          hready;
  wire  [31:0]  hrdata;
  wire          hreadyout;
  wire          hresp;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  // Reference model outputs
  wire  [5:0]   model_iq_hit;
  wire  [5:0]   model_iq_miss;
  wire          model_iq_stall;
  wire  [5:0]   model_ex_opnd_valid;
  wire  [383:0] model_ex_opnd_data;
  wire  [31:0]  model_hrdata;
  wire          model_hreadyout;
  wire          model_hresp;
  wire  [15:0]  model_scan_out;
  logic         model_mode_apply;
  wire  [5:0]   model_operand_known;
  wire  [191:0] model_counter;
  wire  [1:0]   model_sticky;
  wire  [3:0]   model_reads_issued;
  wire          model_in_reset;
  logic         model_held;
  logic         next_rst_n;
  logic         next_model_held;
  logic         next_mode_apply;
  wire          model_rst_n;
  wire          model_hresetn;

  // The random-start case holds the model in reset while the design runs
  // from its own start state, so that the model's backing store only ever
  // learns values that the design was given after its reset.
  assign model_rst_n = rst_n && !model_held;
  assign model_hresetn = hresetn && !model_held;

  register_cache dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .iq_src_valid  (iq_src_valid),
    .iq_src_tag    (iq_src_tag),
    .iq_hit        (iq_hit),
    .iq_miss       (iq_miss),
    .iq_stall      (iq_stall),
    .rn_free_valid (rn_free_valid),
    .rn_free_tag   (rn_free_tag),
    .wb_valid      (wb_valid),
    .wb_tag        (wb_tag),
    .wb_data       (wb_data),
    .ex_opnd_valid (ex_opnd_valid),
    .ex_opnd_data  (ex_opnd_data),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .hsel          (hsel),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .haddr         (haddr),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  register_cache_model model (
    .clk                 (clk),
    .rst_n               (model_rst_n),
    .iq_src_valid        (iq_src_valid),
    .iq_src_tag          (iq_src_tag),
    .iq_hit              (model_iq_hit),
    .iq_miss             (model_iq_miss),
    .iq_stall            (model_iq_stall),
    .rn_free_valid       (rn_free_valid),
    .rn_free_tag         (rn_free_tag),
    .wb_valid            (wb_valid),
    .wb_tag              (wb_tag),
    .wb_data             (wb_data),
    .ex_opnd_valid       (model_ex_opnd_valid),
    .ex_opnd_data        (model_ex_opnd_data),
    .hclk                (hclk),
    .hresetn             (model_hresetn),
    .hsel                (hsel),
    .htrans              (htrans),
    .hwrite              (hwrite),
    .hsize               (hsize),
    .haddr               (haddr),
    .hwdata              (hwdata),
    .hready              (hready),
    .hrdata              (model_hrdata),
    .hreadyout           (model_hreadyout),
    .hresp               (model_hresp),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
    .scan_out            (model_scan_out),
    .model_mode_apply    (model_mode_apply),
    .model_operand_known (model_operand_known),
    .model_counter       (model_counter),
    .model_sticky        (model_sticky),
    .model_reads_issued  (model_reads_issued),
    .model_in_reset      (model_in_reset)
  );

  // Clocks
  real period_ns;
  real clk_high_ns;
  real clk_low_ns;
  real clk_start_ns;

  // The power_up runs may hold either clock low for a while at time zero
  initial begin
    period_ns = 1.142857;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_start_ns = 0.0;
    void'($value$plusargs("clk_start_ns=%f", clk_start_ns));
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    clk = 1'b0;
    #(clk_start_ns);
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  end

  realtime hclk_first_ns;

  initial begin
    hclk_first_ns = 2.3;
    void'($value$plusargs("hclk_start_ns=%f", hclk_first_ns));
    hclk = 1'b0;
    #(hclk_first_ns) hclk = 1'b1;
    forever #2.0 hclk = ~hclk;
  end

  // Reset pins moved at exact times (core fall, fabric fall, core release,
  // fabric release) while power_hold keeps the drive edges off them
  realtime power_at [4];
  bit      power_due [4] = '{default: 1'b0};
  bit      power_hold = 1'b0;

  initial begin
    realtime step;
    forever begin
      step = 1.0;
      for (int i = 0; i < 4; i++)
        if (power_due[i] && power_at[i] - $realtime < step)
          step = power_at[i] - $realtime;
      #(step > 0.001 ? step : 0.001);
      for (int i = 0; i < 4; i++)
        if (power_due[i] && power_at[i] <= $realtime + 0.0005) begin
          power_due[i] = 1'b0;
          case (i)
            0: rst_n = 1'b0;
            1: hresetn = 1'b0;
            2: rst_n = 1'b1;
            default: hresetn = 1'b1;
          endcase
        end
    end
  end

  longint  cycle;
  realtime edge_time [RING];

  initial
    cycle = 0;

  always @(posedge clk) begin
    edge_time[(cycle + 1) % RING] = $realtime;
    cycle <= cycle + 1;
  end

  // Random numbers
  longint unsigned random_state;

  // Reporting
  string  test_name;
  int     seed;
  int     error_count;
  int     check_count;
  int     mismatch_count;
  int     passed_cases;

  // Figures
  longint phase_start;
  longint phase_end;
  bit     measuring;
  longint hit_operands;
  longint writebacks_measured;
  int     peak_reads;
  int     max_hitmiss_latency;
  int     max_hit_latency;
  int     max_miss_latency;
  int     max_any_miss_latency;
  longint conflict_free_misses;
  longint sources_sent;
  longint writebacks_sent;
  longint frees_sent;
  longint stall_cycles;

  // Bench event counts, cleared with the counters
  longint seen_hits;
  longint seen_misses;
  longint seen_late;
  bit     counting;

  // Traffic switches
  bit     engine_on;
  bit     compare_on;
  bit     judging;
  longint stall_mask_until;
  longint mode_apply_cycle;
  bit     apply_plan [RING];
  longint last_apply_cycle;
  bit     random_sources;
  bit     random_writebacks;
  bit     random_frees;
  bit     beyond_contract;
  longint exec_resume_cycle;
  int     source_percent;
  int     window_percent;
  int     reset_tag_percent;
  int     recent_bank_percent;
  int     writeback_percent;
  int     writeback_lead_min;
  int     writeback_lead_max;
  int     hot_bank;
  int     hot_bank_percent;
  logic [3:0] hot_bus_mask;
  int     window_oldest;
  int     window_newest;
  int     lifetime_min;
  int     lifetime_max;
  int     long_lived_percent;
  int     squash_percent;
  int     duplicate_percent;
  int     late_percent;
  int     free_percent;

  // CONTROL as written
  logic [31:0] control_value;

  // Core reset bookkeeping; the synchronizer delays a reset by two edges
  // except in test mode
  int     reset_delay;
  logic   next_test_mode;
  longint reset_fall_cycle;
  longint reset_rise_cycle;
  bit     reset_active;

  // Source records by registration edge
  bit       record_valid [RING][SLOTS];
  int       record_probe [RING][SLOTS];
  bit       record_hit [RING][SLOTS];

  // Per source (a source and its replays share one probe)
  int          probe_count;
  bit [8:0]    probe_tag [PROBES];
  longint      probe_first [PROBES];
  int          probe_tries [PROBES];
  int          probe_first_answer [PROBES];
  int          probe_hit_try [PROBES];
  int          probe_result [PROBES];
  logic [63:0] probe_value [PROBES];
  longint      probe_done [PROBES];
  int          probe_expect [PROBES];
  bit          probe_late [PROBES];
  bit          probe_loose [PROBES];
  bit          probe_no_replay [PROBES];
  bit          probe_judged [PROBES];
  bit          probe_postponed [PROBES];
  bit          probe_conflict_free [PROBES];
  int          probe_stalled_tries [PROBES];

  // Replays waiting for their slot
  int     replay_probe [REPLAYS];
  longint replay_due [REPLAYS];
  int     replay_slot [REPLAYS];
  int     replay_total;

  // Plans by drive cycle
  bit          plan_wb_valid [RING][BUSES];
  bit [8:0]    plan_wb_tag [RING][BUSES];
  logic [63:0] plan_wb_data [RING][BUSES];
  bit          plan_wb_squashed [RING][BUSES];
  bit          plan_free_valid [RING][LANES];
  bit [8:0]    plan_free_tag [RING][LANES];
  bit          plan_free_breach [RING][LANES];
  bit          plan_source_valid [RING][SLOTS];
  int          plan_source_probe [RING][SLOTS];

  // Writebacks as driven, for the window picks
  bit          seen_wb_valid [RING][BUSES];
  bit [8:0]    seen_wb_tag [RING][BUSES];

  // Bank backlog seen by the bench, for the conflict-free misses
  int     bank_backlog [8];
  longint last_writeback_cycle;
  longint last_stall_cycle;

  // Rename and the architectural register values
  int          tag_state [TAGS];
  bit          tag_hold [TAGS];
  bit          tag_long [TAGS];
  longint      tag_free_cycle [TAGS];
  longint      tag_wb_cycle [TAGS];
  longint      tag_last_source [TAGS];
  longint      tag_free_after [TAGS];
  int          tag_outstanding [TAGS];
  bit          tag_known [TAGS];
  logic [63:0] tag_value [TAGS];
  int          free_members [TAGS];
  int          free_position [TAGS];
  int          free_size;
  int          live_members [TAGS];
  int          live_position [TAGS];
  int          live_size;
  int          data_serial;

  // Stall episodes
  bit     stall_previous;
  bit     stall_fell_now;
  bit     arm_first_source;
  int     first_source_probe;
  longint first_source_cycle;
  longint stall_start;
  int     stall_writebacks;
  int     stall_episodes;
  int     longest_stall;

  // Inputs for the coming rising clk edge
  logic [5:0]   drive_src_valid;
  logic [53:0]  drive_src_tag;
  logic [3:0]   drive_free_valid;
  logic [35:0]  drive_free_tag;
  logic [3:0]   drive_wb_valid;
  logic [35:0]  drive_wb_tag;
  logic [255:0] drive_wb_data;
  int           window_tags [32];
  int           window_count;

  // Edge of the engine's latest step
  longint current;

  // Model counters after each edge, for reads in mid-traffic
  logic [191:0] counter_history [RING];
  logic [1:0]   sticky_history [RING];

  // AHB-Lite manager with a second subordinate on the bus. hready is the bus
  // HREADY, taken from whichever subordinate owns the data phase, so this
  // block must hold an address phase while the other one adds wait states.
  localparam int AHB_IDS = 256;
  localparam int AHB_WAIT_LIMIT = 64;
  localparam real HCLK_HALF_NS = 2.0;
  localparam real BUS_SETTLE_NS = 0.01;

  typedef struct {
    int          id;
    bit          ours;
    bit          write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] wdata;
    int          wait_states;
    logic [1:0]  trans;
  } transfer_t;

  transfer_t   ahb_queue [$];
  bit          ahb_done [AHB_IDS];
  bit          ahb_error [AHB_IDS];
  bit          ahb_aborted [AHB_IDS];
  logic [31:0] ahb_rdata [AHB_IDS];
  logic [31:0] ahb_model_rdata [AHB_IDS];
  int          ahb_waits [AHB_IDS];
  realtime     ahb_end_time [AHB_IDS];
  realtime     ahb_address_time [AHB_IDS];
  int          fabric_reset_edges;
  int          ahb_next_id;
  int          ahb_accepted_count;
  logic [1:0]  ahb_trans;
  bit          address_active;
  transfer_t   address_transfer;
  bit          data_active;
  transfer_t   data_transfer;
  bit          accept_previous;
  int          data_waits;
  bit          error_first_seen;
  bit          bus_data_ours;
  bit          bus_in_reset;
  logic        hready_from_this;
  logic        hready_from_other;
  logic        next_hresetn;
  logic        next_hsel;
  logic [1:0]  next_htrans;
  logic [11:0] next_haddr;
  logic        next_hwrite;
  logic [2:0]  next_hsize;
  logic [31:0] next_hwdata;
  bit          bus_other_ready;
  int          other_wait_left;
  int          fabric_reset_left;
  bit          background_traffic;
  int          ahb_transfers;
  int          ahb_errors_seen;
  int          max_counter_waits;

  assign hready = hready_from_this ? hreadyout : hready_from_other;

  // Settling times in clk cycles
  localparam int MODE_SETTLE = 12;
  localparam int RELOAD_SETTLE = 24;

  // Most reads on one edge within a case
  int case_peak;

  // Longest overflow queue in the model since the bench last cleared it
  int queue_peak;

  // Watchdog
  longint watchdog_cycles;

  // Bench procedures. A class keeps the simulator from copying each of them
  // into every place that calls it.
  class Bench;

    function automatic int unsigned random_word();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[47:16];
    endfunction

    function automatic int random_below(int limit);
      if (limit <= 1)
        return 0;
      return int'(random_word() % limit);
    endfunction

    function automatic int random_range(int low, int high);
      return low + random_below(high - low + 1);
    endfunction

    function automatic bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    function automatic void fail(string message);
      error_count++;
      if (error_count <= 40)
        $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    function automatic void expect_true(bit condition, string message);
      check_count++;
      if (!condition)
        fail(message);
    endfunction

    function automatic void case_passed(string name, int errors_before);
      if (error_count == errors_before) begin
        passed_cases++;
        $display("PASS %s (cycle %0d)", name, cycle);
      end
      else
        $display("FAILED %s with %0d errors", name, error_count - errors_before);
    endfunction

    function automatic int popcount6(logic [5:0] bits);
      int total = 0;
      for (int i = 0; i < 6; i++)
        total += int'(bits[i]);
      return total;
    endfunction

    // Tag sets
    function automatic void free_add(int tag);
      if (free_position[tag] >= 0)
        return;
      free_position[tag] = free_size;
      free_members[free_size] = tag;
      free_size++;
    endfunction

    function automatic void free_remove(int tag);
      int position = free_position[tag];
      if (position < 0)
        return;
      free_size--;
      free_members[position] = free_members[free_size];
      free_position[free_members[position]] = position;
      free_position[tag] = -1;
    endfunction

    function automatic void live_add(int tag);
      if (live_position[tag] >= 0)
        return;
      live_position[tag] = live_size;
      live_members[live_size] = tag;
      live_size++;
    endfunction

    function automatic void live_remove(int tag);
      int position = live_position[tag];
      if (position < 0)
        return;
      live_size--;
      live_members[position] = live_members[live_size];
      live_position[live_members[position]] = position;
      live_position[tag] = -1;
    endfunction

    // Rename state after a core reset: tags 0 to 63 are mapped and ready
    function automatic void rename_reset();
      free_size = 0;
      live_size = 0;
      for (int tag = 0; tag < TAGS; tag++) begin
        free_position[tag] = -1;
        live_position[tag] = -1;
        tag_hold[tag] = 1'b0;
        tag_long[tag] = 1'b0;
        tag_free_cycle[tag] = -100;
        tag_wb_cycle[tag] = -100;
        tag_last_source[tag] = -100;
        tag_free_after[tag] = 0;
        tag_outstanding[tag] = 0;
        tag_known[tag] = 1'b0;
        tag_value[tag] = 64'd0;
        if (tag < 64) begin
          tag_state[tag] = TAG_LIVE;
          tag_long[tag] = 1'b1;
          live_add(tag);
        end
        else begin
          tag_state[tag] = TAG_FREE;
          free_add(tag);
        end
      end
    endfunction

    function automatic void plans_clear();
      for (int index = 0; index < RING; index++) begin
        for (int j = 0; j < BUSES; j++) begin
          plan_wb_valid[index][j] = 1'b0;
          plan_wb_squashed[index][j] = 1'b0;
          seen_wb_valid[index][j] = 1'b0;
        end
        for (int j = 0; j < LANES; j++) begin
          plan_free_valid[index][j] = 1'b0;
          plan_free_breach[index][j] = 1'b0;
        end
        for (int k = 0; k < SLOTS; k++)
          plan_source_valid[index][k] = 1'b0;
      end
      replay_total = 0;
      for (int b = 0; b < 8; b++)
        bank_backlog[b] = 0;
    endfunction

    // Probes
    function automatic int probe_new(logic [8:0] tag, int expect_answer, bit late, bit no_replay);
      int probe = probe_count % PROBES;
      probe_count++;
      probe_tag[probe] = tag;
      probe_first[probe] = -1;
      probe_tries[probe] = 0;
      probe_first_answer[probe] = 0;
      probe_hit_try[probe] = -1;
      probe_result[probe] = WAITING;
      probe_value[probe] = 64'd0;
      probe_done[probe] = -1;
      probe_expect[probe] = expect_answer;
      probe_late[probe] = late;
      probe_loose[probe] = 1'b0;
      probe_no_replay[probe] = no_replay;
      probe_judged[probe] = judging;
      probe_postponed[probe] = 1'b0;
      probe_conflict_free[probe] = 1'b0;
      probe_stalled_tries[probe] = 0;
      return probe;
    endfunction

    // Writeback values are unique, so a stale value never passes
    function automatic logic [63:0] unique_data(logic [8:0] tag);
      data_serial++;
      return {tag, 7'd0, 16'(data_serial), random_word()};
    endfunction

    // Plan entries for later cycles
    function automatic void plan_writeback(longint when, int bus, logic [8:0] tag, logic [63:0] data, bit squashed);
      int index = int'(when % RING);
      if (when <= cycle)
        fail($sformatf("bench: writeback of tag %0d planned for past cycle %0d", tag, when));
      if (plan_wb_valid[index][bus])
        fail($sformatf("bench: bus %0d already carries a writeback in cycle %0d", bus, when));
      plan_wb_valid[index][bus] = 1'b1;
      plan_wb_tag[index][bus] = tag;
      plan_wb_data[index][bus] = data;
      plan_wb_squashed[index][bus] = squashed;
    endfunction

    function automatic void plan_free(longint when, int lane, logic [8:0] tag);
      plan_free_breaching(when, lane, tag, 1'b0);
    endfunction

    // A free with sources of its tag still in flight, which rename must not do
    function automatic void plan_free_breaching(longint when, int lane, logic [8:0] tag, bit breach);
      int index = int'(when % RING);
      if (when <= cycle)
        fail($sformatf("bench: free of tag %0d planned for past cycle %0d", tag, when));
      if (plan_free_valid[index][lane])
        fail($sformatf("bench: free lane %0d already busy in cycle %0d", lane, when));
      plan_free_valid[index][lane] = 1'b1;
      plan_free_tag[index][lane] = tag;
      plan_free_breach[index][lane] = breach;
    endfunction

    // A source driven in cycle when is registered at when+1
    function automatic int plan_source(longint when, int slot, logic [8:0] tag, int expect_answer, bit late, bit no_replay);
      int index = int'(when % RING);
      int probe = probe_new(tag, expect_answer, late, no_replay);
      if (when <= cycle)
        fail($sformatf("bench: source of tag %0d planned for past cycle %0d", tag, when));
      if (plan_source_valid[index][slot])
        fail($sformatf("bench: slot %0d already carries a source in cycle %0d", slot, when));
      plan_source_valid[index][slot] = 1'b1;
      plan_source_probe[index][slot] = probe;
      return probe;
    endfunction

    // A free tag that rename may give to a producer on the bus in cycle when
    function automatic int allocate(longint when, int bank);
      int tries = 0;
      int tag;
      if (free_size == 0)
        return -1;
      while (tries < 24) begin
        tag = free_members[random_below(free_size)];
        if (tag_free_cycle[tag] + 2 <= when && (bank < 0 || tag % 8 == bank))
          return tag;
        tries++;
      end
      for (int position = 0; position < free_size; position++) begin
        tag = free_members[(position + random_below(free_size)) % free_size];
        if (tag_free_cycle[tag] + 2 <= when && (bank < 0 || tag % 8 == bank))
          return tag;
      end
      return -1;
    endfunction

    function automatic void take_tag(int tag, longint when);
      free_remove(tag);
      tag_state[tag] = TAG_PENDING;
      tag_wb_cycle[tag] = when;
      tag_known[tag] = 1'b0;
      tag_hold[tag] = 1'b0;
      tag_long[tag] = 1'b0;
      tag_last_source[tag] = -100;
    endfunction

    // New producer and its writeback; the tag, or -1 when none is free
    function automatic int produce(longint when, int bus, int bank, bit hold);
      int tag = allocate(when, bank);
      if (tag < 0)
        return -1;
      take_tag(tag, when);
      tag_hold[tag] = hold;
      plan_writeback(when, bus, 9'(tag), unique_data(9'(tag)), 1'b0);
      return tag;
    endfunction

    function automatic void compare_model(longint n);
      string what;
      if (!compare_on)
        return;
      what = "";
      if (iq_hit !== model_iq_hit)
        what = $sformatf("%s iq_hit %b model %b;", what, iq_hit, model_iq_hit);
      if (iq_miss !== model_iq_miss)
        what = $sformatf("%s iq_miss %b model %b;", what, iq_miss, model_iq_miss);
      if (n > stall_mask_until && iq_stall !== model_iq_stall)
        what = $sformatf("%s iq_stall %b model %b;", what, iq_stall, model_iq_stall);
      if (ex_opnd_valid !== model_ex_opnd_valid)
        what = $sformatf("%s ex_opnd_valid %b model %b;", what, ex_opnd_valid, model_ex_opnd_valid);
      for (int k = 0; k < SLOTS; k++)
        if (model_ex_opnd_valid[k] && model_operand_known[k] && ex_opnd_data[64*k +: 64] !== model_ex_opnd_data[64*k +: 64])
          what = $sformatf("%s ex_opnd_data[%0d] %h model %h;", what, k, ex_opnd_data[64*k +: 64], model_ex_opnd_data[64*k +: 64]);
      check_count++;
      if (what != "") begin
        mismatch_count++;
        fail($sformatf("model mismatch at edge %0d:%s", n, what));
      end
    endfunction

    // Outputs while the core is held in reset
    function automatic void check_reset_outputs(longint n);
      if (reset_fall_cycle < 0)
        return;
      if (n >= reset_fall_cycle + 1 + reset_delay && (reset_active || n <= reset_rise_cycle + reset_delay)) begin
        expect_true(iq_stall === 1'b1, $sformatf("iq_stall is %b in core reset", iq_stall));
        expect_true(iq_hit === 6'd0 && iq_miss === 6'd0, $sformatf("iq_hit %b iq_miss %b in core reset", iq_hit, iq_miss));
        expect_true(ex_opnd_valid === 6'd0, $sformatf("ex_opnd_valid %b in core reset", ex_opnd_valid));
      end
      if (!reset_active && n == reset_rise_cycle + 1 + reset_delay)
        expect_true(iq_stall === 1'b0, $sformatf("iq_stall did not fall %0d edges after rst_n rose", 1 + reset_delay));
    endfunction

    function automatic void judge_answers(longint n);
      int index = int'((n - 1) % RING);
      int probe;
      bit hit;
      bit miss;
      bit [8:0] tag;
      for (int k = 0; k < SLOTS; k++) begin
        hit = iq_hit[k];
        miss = iq_miss[k];
        if (!record_valid[index][k]) begin
          if (judging && (hit || miss))
            fail($sformatf("slot %0d answered at edge %0d without a source", k, n));
          continue;
        end
        probe = record_probe[index][k];
        tag = probe_tag[probe];
        record_hit[index][k] = hit && !miss;
        if (!probe_judged[probe])
          continue;
        if (hit && miss) begin
          fail($sformatf("slot %0d tag %0d: iq_hit and iq_miss both high", k, tag));
          continue;
        end
        if (!hit && !miss) begin
          fail($sformatf("slot %0d tag %0d registered at %0d: no answer at the next edge", k, tag, n - 1));
          max_hitmiss_latency = 99;
          probe_judged[probe] = 1'b0;
          tag_outstanding[tag]--;
          continue;
        end
        if (max_hitmiss_latency < 1)
          max_hitmiss_latency = 1;
        if (probe_first_answer[probe] == 0) begin
          probe_first_answer[probe] = hit ? 1 : 2;
          if (probe_expect[probe] == 1 && !hit)
            fail($sformatf("slot %0d tag %0d registered at %0d missed; it must hit", k, tag, n - 1));
          if (probe_expect[probe] == 2 && !miss)
            fail($sformatf("slot %0d tag %0d registered at %0d hit; it must miss", k, tag, n - 1));
        end
        if (hit)
          probe_hit_try[probe] = probe_tries[probe];
        probe_tries[probe]++;
        if (miss) begin
          if (probe_tries[probe] == 1)
            conflict_free_mark(probe, tag, n - 1, k);
          if (probe_no_replay[probe]) begin
            probe_result[probe] = DROPPED;
            tag_outstanding[tag]--;
          end
          else if (replay_total >= REPLAYS) begin
            fail("bench: too many replays waiting");
            probe_judged[probe] = 1'b0;
            tag_outstanding[tag]--;
          end
          else
            replay_add(probe, n + 1, k);
        end
      end
    endfunction

    // A first miss is conflict-free when the bench saw no other read waiting in
    // its bank and the write path could not have blocked the bank. The append
    // order rotates, so a miss of the same cycle in any other slot may go first.
    function automatic void conflict_free_mark(int probe, bit [8:0] tag, longint t, int slot);
      int bank = tag % 8;
      bit alone = bank_backlog[bank] <= 1;
      int index = int'(t % RING);
      for (int k = 0; k < SLOTS; k++)
        if (k != slot && record_valid[index][k] && iq_miss[k] && probe_tag[record_probe[index][k]] % 8 == bank
            && probe_tag[record_probe[index][k]] != tag)
          alone = 1'b0;
      probe_conflict_free[probe] = alone && last_writeback_cycle < t - 64 && last_stall_cycle < t - 64;
    endfunction

    function automatic void backlog_step(longint n);
      int index = int'((n - 1) % RING);
      for (int b = 0; b < 8; b++)
        if (bank_backlog[b] > 0)
          bank_backlog[b]--;
      for (int k = 0; k < SLOTS; k++)
        if (record_valid[index][k] && iq_miss[k])
          bank_backlog[probe_tag[record_probe[index][k]] % 8]++;
    endfunction

    function automatic void judge_operands(longint n);
      int index = int'((n - 4) % RING);
      int probe;
      bit valid;
      bit [8:0] tag;
      logic [63:0] data;
      int latency;
      for (int k = 0; k < SLOTS; k++) begin
        valid = ex_opnd_valid[k];
        data = ex_opnd_data[64*k +: 64];
        if (!record_valid[index][k] || !record_hit[index][k]) begin
          if (judging && valid && (!record_valid[index][k] || probe_judged[record_probe[index][k]]))
            fail($sformatf("slot %0d: operand at edge %0d without a hit at T1", k, n));
          continue;
        end
        probe = record_probe[index][k];
        tag = probe_tag[probe];
        if (counting && !valid)
          seen_late++;
        if (!probe_judged[probe])
          continue;
        if (probe_loose[probe] && !valid) begin
          probe_result[probe] = NO_OPERAND;
          probe_done[probe] = n;
          tag_outstanding[tag]--;
          continue;
        end
        if (probe_late[probe]) begin
          if (valid)
            fail($sformatf("slot %0d tag %0d: operand delivered where the producer broke its contract", k, tag));
          probe_result[probe] = NO_OPERAND;
          probe_done[probe] = n;
          tag_outstanding[tag]--;
          continue;
        end
        if (!valid) begin
          fail($sformatf("slot %0d tag %0d registered at %0d: hit without an operand at T4", k, tag, n - 4));
          max_hit_latency = 99;
          probe_result[probe] = NO_OPERAND;
          tag_outstanding[tag]--;
          continue;
        end
        check_count++;
        if (tag_known[tag]) begin
          if (data !== tag_value[tag])
            fail($sformatf("slot %0d tag %0d registered at %0d: operand %h, newest writeback %h", k, tag, n - 4, data, tag_value[tag]));
        end
        else begin
          tag_known[tag] = 1'b1;
          tag_value[tag] = data;
        end
        probe_result[probe] = DELIVERED;
        probe_value[probe] = data;
        probe_done[probe] = n;
        tag_outstanding[tag]--;
        if (measuring && n - 4 > phase_start && n - 4 <= phase_end)
          hit_operands++;
        latency = int'(n - probe_first[probe]);
        if (probe_tries[probe] == 1) begin
          if (latency > max_hit_latency)
            max_hit_latency = latency;
        end
        else begin
          if (latency > max_any_miss_latency)
            max_any_miss_latency = latency;
          if (probe_conflict_free[probe] && !probe_postponed[probe]) begin
            conflict_free_misses++;
            if (latency > max_miss_latency)
              max_miss_latency = latency;
          end
        end
      end
    endfunction

    function automatic bit in_core_reset(longint n);
      return reset_fall_cycle >= 0 && n >= reset_fall_cycle && (reset_active || n <= reset_rise_cycle + reset_delay);
    endfunction

    function automatic void track_stall(longint n);
      stall_fell_now = stall_previous && iq_stall === 1'b0;
      if (iq_stall === 1'b1 && !in_core_reset(n) && judging) begin
        last_stall_cycle = n;
        stall_cycles++;
        if (!stall_previous) begin
          stall_start = n;
          stall_writebacks = 0;
          stall_episodes++;
        end
        if (int'(n - stall_start) > longest_stall)
          longest_stall = int'(n - stall_start);
        if (n - stall_start == STALL_LIMIT)
          fail($sformatf("iq_stall has been high for %0d cycles", STALL_LIMIT));
      end
      stall_previous = iq_stall === 1'b1;
      if (in_core_reset(n))
        stall_start = n;
    endfunction

    // Architectural effect of a writeback on the bus in cycle n
    function automatic void writeback_now(longint n, int bus, bit [8:0] tag, logic [63:0] data, bit squashed);
      drive_wb_valid[bus] = 1'b1;
      drive_wb_tag[9*bus +: 9] = tag;
      drive_wb_data[64*bus +: 64] = data;
      writebacks_sent++;
      last_writeback_cycle = n;
      if (measuring && n >= phase_start && n < phase_end)
        writebacks_measured++;
      if (stall_previous && judging) begin
        stall_writebacks++;
        if (stall_writebacks > STALL_BOUND && !beyond_contract)
          fail($sformatf("bench: more than %0d writebacks after the stall rose", STALL_BOUND));
      end
      if (squashed || tag_state[tag] != TAG_PENDING)
        return;
      seen_wb_valid[n % RING][bus] = 1'b1;
      seen_wb_tag[n % RING][bus] = tag;
    endfunction

    function automatic void writeback_settle(longint n, int bus, bit [8:0] tag, logic [63:0] data, bit squashed);
      if (squashed || tag_state[tag] == TAG_FREE)
        return;
      tag_state[tag] = TAG_LIVE;
      tag_wb_cycle[tag] = n;
      tag_known[tag] = 1'b1;
      tag_value[tag] = data;
      live_add(tag);
    endfunction

    function automatic void free_now(longint n, int lane, bit [8:0] tag, bit breach);
      drive_free_valid[lane] = 1'b1;
      drive_free_tag[9*lane +: 9] = tag;
      frees_sent++;
      if (!breach && (tag_outstanding[tag] != 0 || tag_last_source[tag] > n - 5))
        fail($sformatf("bench: tag %0d freed with a source in flight", tag));
      tag_state[tag] = TAG_FREE;
      tag_known[tag] = 1'b0;
      tag_free_cycle[tag] = n;
      tag_hold[tag] = 1'b0;
      live_remove(tag);
      free_add(tag);
    endfunction

    function automatic void source_now(longint n, int slot, int probe);
      bit [8:0] tag = probe_tag[probe];
      int index = int'((n + 1) % RING);
      drive_src_valid[slot] = 1'b1;
      drive_src_tag[9*slot +: 9] = tag;
      record_valid[index][slot] = 1'b1;
      record_probe[index][slot] = probe;
      record_hit[index][slot] = 1'b0;
      if (probe_first[probe] < 0) begin
        probe_first[probe] = n + 1;
        tag_outstanding[tag]++;
      end
      if (iq_stall === 1'b1)
        probe_stalled_tries[probe]++;
      tag_last_source[tag] = n + 1;
      sources_sent++;
    endfunction

    // Tags whose writeback is in the window of a source registered at n+1
    function automatic void window_collect(longint n, int oldest, int newest);
      int index;
      int tag;
      window_count = 0;
      for (longint when = n + 1 + oldest; when <= n + 1 + newest; when++) begin
        index = int'(when % RING);
        for (int j = 0; j < BUSES; j++) begin
          if (when <= n) begin
            if (!seen_wb_valid[index][j])
              continue;
            tag = seen_wb_tag[index][j];
            if (tag_state[tag] != TAG_LIVE || tag_wb_cycle[tag] != when)
              continue;
          end
          else begin
            if (!plan_wb_valid[index][j] || plan_wb_squashed[index][j])
              continue;
            tag = plan_wb_tag[index][j];
            if (tag_state[tag] != TAG_PENDING || tag_free_cycle[tag] + 2 > n + 1)
              continue;
          end
          if (window_count < 32) begin
            window_tags[window_count] = tag;
            window_count++;
          end
        end
      end
    endfunction

    function automatic void replay_add(int probe, longint due, int slot);
      replay_probe[replay_total] = probe;
      replay_due[replay_total] = due;
      replay_slot[replay_total] = slot;
      replay_total++;
    endfunction

    function automatic bit replay_waiting(int slot, bit [8:0] tag);
      for (int i = 0; i < replay_total; i++)
        if (replay_slot[i] == slot && probe_tag[replay_probe[i]] == tag)
          return 1'b1;
      return 1'b0;
    endfunction

    // Replays that are due go oldest first, each to its own slot when that is
    // free, else to another free slot. iq_stall holds new sources only, so a
    // replay keeps its three-cycle schedule through a stall, while a planned
    // source that fell due in a stall waits in this list until the stall
    // falls. Several of one slot may then fall due together, and keeping them
    // in that slot would delay the replays behind them.
    function automatic void issue_replays(longint n, bit stalled, ref bit slot_busy [SLOTS]);
      int earliest;
      int slot;
      int probe;
      for (int issued = 0; issued < SLOTS; issued++) begin
        earliest = -1;
        for (int i = 0; i < replay_total; i++)
          if (replay_due[i] <= n && !(stalled && probe_first[replay_probe[i]] < 0)
              && (earliest < 0 || replay_due[i] < replay_due[earliest]))
            earliest = i;
        if (earliest < 0)
          return;
        probe = replay_probe[earliest];
        slot = slot_busy[replay_slot[earliest]] ? -1 : replay_slot[earliest];
        for (int k = 0; k < SLOTS && slot < 0; k++)
          if (!slot_busy[k] && !replay_waiting(k, probe_tag[probe]))
            slot = k;
        if (slot < 0)
          return;
        if (replay_due[earliest] < n)
          probe_postponed[probe] = 1'b1;
        replay_total--;
        replay_probe[earliest] = replay_probe[replay_total];
        replay_due[earliest] = replay_due[replay_total];
        replay_slot[earliest] = replay_slot[replay_total];
        source_now(n, slot, probe);
        slot_busy[slot] = 1'b1;
      end
    endfunction

    function automatic void random_source(longint n, int slot);
      int pick = random_below(100);
      int tag = -1;
      int expect_answer = 0;
      bit late = 1'b0;
      int probe;
      if (pick < window_percent) begin
        if (window_count > 0) begin
          tag = window_tags[random_below(window_count)];
          expect_answer = 1;
        end
      end
      else if (pick < window_percent + late_percent) begin
        tag = late_pick(n);
        if (tag >= 0) begin
          expect_answer = 1;
          late = 1'b1;
        end
      end
      else if (pick < window_percent + late_percent + reset_tag_percent) begin
        tag = random_below(64);
        if (tag_state[tag] != TAG_LIVE)
          tag = -1;
      end
      else if (pick < window_percent + late_percent + reset_tag_percent + recent_bank_percent)
        tag = recent_bank_pick(n);
      else if (live_size > 0)
        tag = live_members[random_below(live_size)];
      if (tag < 0 || replay_waiting(slot, 9'(tag)))
        return;
      if (!late && tag_state[tag] == TAG_LIVE && tag_wb_cycle[tag] >= n - 2)
        expect_answer = 1;
      probe = probe_new(9'(tag), expect_answer, late, 1'b0);
      source_now(n, slot, probe);
    endfunction

    // A value of the hot bank written 6 to 40 cycles ago, likely evicted with
    // its backing write still waiting in the bank
    function automatic int recent_bank_pick(longint n);
      longint start = n - 6 - random_below(35);
      int index;
      int tag;
      for (longint when = start; when > start - 8 && when > n - RING; when--) begin
        index = int'(when % RING);
        for (int j = 0; j < BUSES; j++)
          if (seen_wb_valid[index][j]) begin
            tag = seen_wb_tag[index][j];
            if (tag_state[tag] == TAG_LIVE && tag_wb_cycle[tag] == when && tag % 8 == hot_bank)
              return tag;
          end
      end
      return -1;
    endfunction

    // A source whose producer comes one cycle after the wake-up bound
    function automatic int late_pick(longint n);
      int index = int'((n + 4) % RING);
      int tag;
      for (int j = 0; j < BUSES; j++)
        if (plan_wb_valid[index][j] && !plan_wb_squashed[index][j]) begin
          tag = plan_wb_tag[index][j];
          if (tag_state[tag] == TAG_PENDING && tag_free_cycle[tag] + 2 <= n + 1)
            return tag;
        end
      return -1;
    endfunction

    function automatic void free_randomly(longint n);
      int candidates [LANES];
      int found = 0;
      int tag;
      int start;
      int lane = 0;
      if (live_size == 0)
        return;
      start = random_below(live_size);
      for (int i = 0; i < live_size && found < LANES; i++) begin
        tag = live_members[(start + i) % live_size];
        if (tag_hold[tag] || tag_state[tag] != TAG_LIVE || tag_outstanding[tag] != 0 || tag_last_source[tag] > n - 5
            || tag_wb_cycle[tag] > n - 2 || n < tag_free_after[tag])
          continue;
        if (tag_long[tag] ? !chance(2) : !chance(free_percent))
          continue;
        candidates[found] = tag;
        found++;
      end
      for (int i = 0; i < found; i++) begin
        while (lane < LANES && drive_free_valid[lane])
          lane++;
        if (lane >= LANES)
          break;
        free_now(n, lane, 9'(candidates[i]), 1'b0);
      end
    endfunction

    function automatic void random_producers(longint n);
      longint when;
      int bank;
      int tag;
      int lead;
      for (int j = 0; j < BUSES; j++) begin
        if (!chance(writeback_percent))
          continue;
        lead = random_range(writeback_lead_min, writeback_lead_max);
        when = n + lead;
        if (plan_wb_valid[when % RING][j])
          continue;
        bank = hot_bank >= 0 && hot_bus_mask[j] && chance(hot_bank_percent) ? hot_bank : -1;
        tag = allocate(when, bank);
        if (tag < 0)
          continue;
        take_tag(tag, when);
        tag_free_after[tag] = when + random_range(lifetime_min, lifetime_max);
        if (chance(long_lived_percent))
          tag_long[tag] = 1'b1;
        if (chance(squash_percent))
          squash(when, j, tag);
        else begin
          plan_writeback(when, j, 9'(tag), unique_data(9'(tag)), 1'b0);
          if (j > 0 && chance(duplicate_percent) && !plan_wb_valid[when % RING][j - 1])
            plan_writeback(when, j - 1, 9'(tag), unique_data(9'(tag)), 1'b0);
        end
      end
    endfunction

    // Squashed producer: its tag is freed one cycle before, with, or one cycle
    // after its writeback, which the block then ignores.
    function automatic void squash(longint when, int bus, int tag);
      longint free_cycle = when + random_range(-1, 1);
      int lane = -1;
      if (free_cycle <= cycle)
        free_cycle = when;
      for (int i = 0; i < LANES; i++)
        if (lane < 0 && !plan_free_valid[free_cycle % RING][i])
          lane = i;
      if (lane < 0) begin
        plan_writeback(when, bus, 9'(tag), unique_data(9'(tag)), 1'b0);
        return;
      end
      tag_hold[tag] = 1'b1;
      plan_writeback(when, bus, 9'(tag), unique_data(9'(tag)), 1'b1);
      plan_free(free_cycle, lane, 9'(tag));
    endfunction

    function automatic void drive_cycle(longint n);
      int index = int'(n % RING);
      bit stalled = iq_stall === 1'b1 && judging;
      bit slot_busy [SLOTS];
      int probe;

      // Idle lanes carry junk, which the block must ignore
      drive_src_valid = 6'd0;
      drive_src_tag = {random_word(), random_word()};
      drive_free_valid = 4'd0;
      drive_free_tag = {random_word(), random_word()};
      drive_wb_valid = 4'd0;
      drive_wb_tag = {random_word(), random_word()};
      for (int j = 0; j < BUSES; j++)
        drive_wb_data[64*j +: 64] = {random_word(), random_word()};
      for (int k = 0; k < SLOTS; k++) begin
        record_valid[(n + 1) % RING][k] = 1'b0;
        slot_busy[k] = 1'b0;
      end
      for (int j = 0; j < BUSES; j++)
        seen_wb_valid[index][j] = 1'b0;

      // Frees, then writebacks
      for (int lane = 0; lane < LANES; lane++)
        if (plan_free_valid[index][lane]) begin
          free_now(n, lane, plan_free_tag[index][lane], plan_free_breach[index][lane]);
          plan_free_breach[index][lane] = 1'b0;
          plan_free_valid[index][lane] = 1'b0;
        end
      if (random_frees_enabled(n))
        free_randomly(n);
      for (int j = 0; j < BUSES; j++)
        if (plan_wb_valid[index][j])
          writeback_now(n, j, plan_wb_tag[index][j], plan_wb_data[index][j], plan_wb_squashed[index][j]);
      for (int j = 0; j < BUSES; j++)
        if (plan_wb_valid[index][j]) begin
          writeback_settle(n, j, plan_wb_tag[index][j], plan_wb_data[index][j], plan_wb_squashed[index][j]);
          plan_wb_valid[index][j] = 1'b0;
          plan_wb_squashed[index][j] = 1'b0;
        end

      // A source in the first cycle after a reset, when iq_stall has just fallen
      if (arm_first_source && stall_fell_now && !reset_active && !plan_source_valid[index][0]) begin
        first_source_probe = probe_new(9'(random_below(64)), 2, 1'b0, 1'b0);
        first_source_cycle = n;
        plan_source_valid[index][0] = 1'b1;
        plan_source_probe[index][0] = first_source_probe;
        arm_first_source = 1'b0;
      end

      // Planned sources, then replays, then random sources
      for (int k = 0; k < SLOTS; k++)
        if (plan_source_valid[index][k]) begin
          probe = plan_source_probe[index][k];
          if (stalled) begin
            replay_add(probe, n, k);
            probe_postponed[probe] = 1'b1;
          end
          else begin
            source_now(n, k, probe);
            slot_busy[k] = 1'b1;
          end
          plan_source_valid[index][k] = 1'b0;
        end
      issue_replays(n, stalled, slot_busy);
      if (random_sources && !stalled && !reset_active) begin
        window_collect(n, window_oldest, window_newest);
        for (int k = 0; k < SLOTS; k++)
          if (!slot_busy[k] && chance(source_percent))
            random_source(n, k);
      end

      // New producers, none while the stall is high
      if (random_writebacks && (!stalled || beyond_contract) && !reset_active && n >= exec_resume_cycle)
        random_producers(n);

      next_mode_apply = n == mode_apply_cycle || apply_plan[index];
      apply_plan[index] = 1'b0;
    endfunction

    function automatic bit random_frees_enabled(longint n);
      return random_frees && !reset_active && n >= exec_resume_cycle;
    endfunction

    function automatic void engine_step();
      current = cycle;
      counter_history[cycle % RING] = model_counter;
      sticky_history[cycle % RING] = model_sticky;
      if (counting && !reset_active) begin
        seen_hits += popcount6(iq_hit);
        seen_misses += popcount6(iq_miss);
      end
      if (measuring && model_reads_issued > 4'(peak_reads))
        peak_reads = int'(model_reads_issued);
      for (int j = 0; j < BUSES; j++)
        if (int'(model.overflow_count[j]) > queue_peak)
          queue_peak = int'(model.overflow_count[j]);
      compare_model(cycle);
      check_reset_outputs(cycle);
      judge_answers(cycle);
      backlog_step(cycle);
      judge_operands(cycle);
      track_stall(cycle);
      drive_cycle(cycle);
    endfunction

    // The sequencer runs just after the engine's step at each falling clk edge.
    // It polls instead of waiting on events that class code triggers, since
    // the simulator does not always clear those before the next wait.
    task automatic wait_cycles(int count);
      repeat (count) begin
        @(negedge clk);
        #0.01;
      end
    endtask

    task automatic wait_bus();
      @(negedge hclk);
      #(2 * BUS_SETTLE_NS);
    endtask

    function automatic void ahb_finish(bit aborted, logic [31:0] rdata, logic [31:0] model_rdata, bit error);
      int id = data_transfer.id;
      if (!data_transfer.ours)
        return;
      ahb_rdata[id] = rdata;
      ahb_model_rdata[id] = model_rdata;
      ahb_error[id] = error;
      ahb_aborted[id] = aborted;
      ahb_waits[id] = data_waits;
      ahb_end_time[id] = $realtime - BUS_SETTLE_NS + HCLK_HALF_NS;
      ahb_done[id] = 1'b1;
    endfunction

    // Bus lines for the coming rising edge of hclk
    function automatic void bus_drive();
      bus_in_reset = fabric_reset_left > 0;
      if (bus_in_reset) begin
        fabric_reset_left--;
        if (hresetn === 1'b0) begin
          fabric_reset_edges++;
          if (fabric_reset_edges >= 2)
            expect_true(hreadyout === 1'b1, "hreadyout is low while hresetn is low");
        end
        else
          fabric_reset_edges = 0;
        next_hresetn = 1'b0;
        if (data_active)
          ahb_finish(1'b1, 32'd0, 32'd0, 1'b0);
        if (address_active && address_transfer.ours) begin
          data_transfer = address_transfer;
          ahb_finish(1'b1, 32'd0, 32'd0, 1'b0);
        end
        address_active = 1'b0;
        data_active = 1'b0;
        accept_previous = 1'b0;
        next_hsel = 1'b0;
        next_htrans = 2'b00;
        bus_data_ours = 1'b0;
        bus_other_ready = 1'b1;
        return;
      end
      next_hresetn = 1'b1;

      // Phases move on at the rising edge that saw hready high
      if (accept_previous) begin
        data_active = address_active;
        data_transfer = address_transfer;
        data_waits = 0;
        error_first_seen = 1'b0;
        other_wait_left = address_active && !address_transfer.ours ? address_transfer.wait_states : 0;
        address_active = 1'b0;
      end
      if (!address_active && ahb_queue.size() > 0) begin
        address_transfer = ahb_queue.pop_front();
        address_active = 1'b1;
      end

      // Address and data lines
      next_hsel = address_active && address_transfer.ours;
      next_htrans = address_active ? address_transfer.trans : 2'b00;
      next_haddr = address_active ? address_transfer.address : 12'(random_word());
      next_hwrite = address_active ? address_transfer.write : 1'(random_word());
      next_hsize = address_active ? address_transfer.size : 3'(random_word());
      next_hwdata = data_active && data_transfer.write ? data_transfer.wdata : random_word();
      bus_data_ours = data_active && data_transfer.ours;
      bus_other_ready = !(data_active && !data_transfer.ours && other_wait_left > 0);
      if (data_active && !data_transfer.ours && other_wait_left > 0)
        other_wait_left--;
    endfunction

    // hready and the response, just before the rising edge
    function automatic void bus_sample();
      if (bus_in_reset)
        return;
      accept_previous = hready === 1'b1;
      if (bus_data_ours) begin
        if (hready === 1'b1) begin
          if (hresp === 1'b1 && !error_first_seen)
            fail($sformatf("AHB ERROR at 0x%h without its first cycle (hreadyout low)", data_transfer.address));
          if (hresp !== 1'b1 && error_first_seen)
            fail($sformatf("AHB ERROR at 0x%h not completed as ERROR", data_transfer.address));
          ahb_finish(1'b0, hrdata, model_hrdata, hresp === 1'b1);
          data_active = 1'b0;
        end
        else begin
          data_waits++;
          if (hresp === 1'b1)
            error_first_seen = 1'b1;
          else if (error_first_seen)
            fail("AHB hresp fell between the two ERROR cycles");
          if (data_waits == AHB_WAIT_LIMIT) begin
            fail($sformatf("AHB transfer at 0x%h held for %0d hclk cycles", data_transfer.address, AHB_WAIT_LIMIT));
            ahb_finish(1'b1, 32'd0, 32'd0, 1'b0);
            data_active = 1'b0;
            bus_data_ours = 1'b0;
          end
        end
      end
      else if (data_active && accept_previous)
        data_active = 1'b0;
      if (address_active && accept_previous && address_transfer.ours) begin
        ahb_accepted_count++;
        ahb_address_time[address_transfer.id] = $realtime - BUS_SETTLE_NS + HCLK_HALF_NS;
      end
    endfunction

    // Transfers of the other subordinate, with wait states
    function automatic void background_step();
      transfer_t other;
      if (!background_traffic || fabric_reset_left != 0 || ahb_queue.size() != 0 || !chance(30))
        return;
      other.id = -1;
      other.ours = 1'b0;
      other.write = chance(50);
      other.address = 12'(random_below(4096)) & 12'hFFC;
      other.size = 3'b010;
      other.wdata = random_word();
      other.wait_states = random_range(0, 3);
      other.trans = 2'b10;
      ahb_queue.push_back(other);
    endfunction

    task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] wdata, logic [2:0] size,
                                output logic [31:0] rdata, output bit error, output bit aborted);
      transfer_t transfer;
      int id = ahb_next_id % AHB_IDS;
      ahb_next_id++;
      transfer.id = id;
      transfer.ours = 1'b1;
      transfer.write = write;
      transfer.address = address;
      transfer.size = size;
      transfer.wdata = wdata;
      transfer.wait_states = 0;
      transfer.trans = ahb_trans;
      ahb_done[id] = 1'b0;
      ahb_aborted[id] = 1'b0;
      ahb_queue.push_back(transfer);
      while (!ahb_done[id])
        wait_bus();
      rdata = ahb_rdata[id];
      error = ahb_error[id];
      aborted = ahb_aborted[id];
      ahb_transfers++;
      if (error)
        ahb_errors_seen++;
    endtask

    task automatic ahb_write(logic [11:0] address, logic [31:0] value);
      logic [31:0] rdata;
      bit error;
      bit aborted;
      ahb_transfer(1'b1, address, value, 3'b010, rdata, error, aborted);
      expect_true(!error && !aborted, $sformatf("AHB write of 0x%h to 0x%h: error %0d aborted %0d", value, address, error, aborted));
    endtask

    task automatic ahb_read(logic [11:0] address, output logic [31:0] value);
      bit error;
      bit aborted;
      ahb_transfer(1'b0, address, 32'd0, 3'b010, value, error, aborted);
      expect_true(!error && !aborted, $sformatf("AHB read of 0x%h: error %0d aborted %0d", address, error, aborted));
    endtask

    task automatic ahb_expect_error(bit write, logic [11:0] address, logic [2:0] size);
      logic [31:0] rdata;
      bit error;
      bit aborted;
      ahb_transfer(write, address, 32'hFFFF_FFFF, size, rdata, error, aborted);
      expect_true(error && !aborted, $sformatf("AHB %s at 0x%h size %0d gave no ERROR", write ? "write" : "read", address, size));
      expect_waits((ahb_next_id - 1) % AHB_IDS, 1, 1, "ERROR response");
    endtask

    // A register at a quiet point, from the model's counters and sticky bits
    function automatic logic [31:0] register_expected(logic [11:0] address);
      if (address >= COUNTER_ADDRESS)
        return model_counter[32 * ((address - COUNTER_ADDRESS) / 4) +: 32];
      case (address)
        ID_ADDRESS: return {ID_CODE, 8'(model.CACHE_ENTRIES), ID_REVISION};
        CONTROL_ADDRESS: return control_value;
        STATUS_ADDRESS: return {30'd0, model_sticky};
        default: return 32'd0;
      endcase
    endfunction

    // CONTROL as read back: reserved bits read zero, STALL_LEVEL clamped to 1 or 2
    function automatic logic [31:0] control_expected(logic [31:0] written);
      logic [1:0] level = written[9:8] == 2'd0 ? 2'd1 : written[9:8] == 2'd3 ? 2'd2 : written[9:8];
      return {22'd0, level, 6'd0, written[1:0]};
    endfunction

    function automatic bit plans_pending();
      for (int index = 0; index < RING; index++) begin
        for (int j = 0; j < BUSES; j++)
          if (plan_wb_valid[index][j] || plan_free_valid[index][j])
            return 1'b1;
        for (int k = 0; k < SLOTS; k++)
          if (plan_source_valid[index][k])
            return 1'b1;
      end
      return replay_total != 0;
    endfunction

    task automatic traffic_off();
      random_sources = 1'b0;
      random_writebacks = 1'b0;
      random_frees = 1'b0;
    endtask

    // No traffic in flight, and the model's counters still for settle cycles
    task automatic quiesce(int settle);
      logic [191:0] last;
      int still = 0;
      int waited = 0;
      traffic_off();
      while (plans_pending() && waited < 2000) begin
        wait_cycles(1);
        waited++;
      end
      wait_cycles(8);
      last = model_counter;
      while (still < settle && waited < 4000) begin
        wait_cycles(1);
        waited++;
        if (model_counter == last && model_reads_issued == 4'd0)
          still++;
        else
          still = 0;
        last = model_counter;
      end
      expect_true(waited < 4000, "bench: traffic did not settle");
    endtask

    // The core loads its copy of CONTROL on the third clk edge after the end
    // of the write's data phase. An edge at the same instant as that end does
    // not count, since its synchronizer flop still takes the old toggle.
    function automatic longint core_load_edge(realtime end_time);
      longint end_ps = longint'(end_time * 1000.0 + 0.5);
      longint n = cycle;
      longint last_ps = longint'(edge_time[n % RING] * 1000.0 + 0.5);
      longint period_ps = last_ps - longint'(edge_time[(n - 1) % RING] * 1000.0 + 0.5);
      if (last_ps > end_ps) begin
        while (longint'(edge_time[(n - 1) % RING] * 1000.0 + 0.5) > end_ps)
          n--;
        return n + 2;
      end
      return n + (end_ps - last_ps) / period_ps + 1 + 2;
    endfunction

    function automatic void plan_mode_apply(realtime end_time);
      longint load = core_load_edge(end_time);
      if (load - 1 <= cycle)
        fail("bench: the core load of CONTROL was planned too late");
      apply_plan[(load - 1) % RING] = 1'b1;
      last_apply_cycle = load - 1;
    endfunction

    // CONTROL write; the model takes the bits on the edge that the core does
    task automatic write_control(logic [31:0] value, int waits);
      int id;
      ahb_write(CONTROL_ADDRESS, value);
      id = (ahb_next_id - 1) % AHB_IDS;
      expect_waits(id, waits, waits, "CONTROL write");
      control_value = control_expected(value);
      plan_mode_apply(ahb_end_time[id]);
      while (current <= last_apply_cycle)
        wait_cycles(1);
      counting = control_value[0];
    endtask

    task automatic set_mode(bit count_enable, bit hold_enable, int stall_level);
      write_control({22'd0, 2'(stall_level), 6'd0, hold_enable, count_enable}, 0);
    endtask

    function automatic void expect_waits(int id, int low, int high, string what);
      max_counter_waits = ahb_waits[id] > max_counter_waits ? ahb_waits[id] : max_counter_waits;
      expect_true(ahb_waits[id] >= low && ahb_waits[id] <= high,
                  $sformatf("%s took %0d wait states, not %0d to %0d", what, ahb_waits[id], low, high));
    endfunction

    // Sources in flight when the core enters reset are no longer judged
    function automatic void abandon_in_flight();
      for (int index = 0; index < RING; index++)
        for (int k = 0; k < SLOTS; k++)
          if (record_valid[index][k])
            probe_judged[record_probe[index][k]] = 1'b0;
      for (int i = 0; i < replay_total; i++)
        probe_judged[replay_probe[i]] = 1'b0;
    endfunction

    // Core reset of length cycles; traffic runs on for traffic_cycles after rst_n falls
    task automatic core_reset(int length, int traffic_cycles);
      bit sources_were = random_sources;
      bit writebacks_were = random_writebacks;
      bit frees_were = random_frees;
      wait_cycles(1);
      next_rst_n = 1'b0;
      reset_fall_cycle = current;
      reset_rise_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
      abandon_in_flight();
      if (traffic_cycles > 0)
        wait_cycles(traffic_cycles);
      reset_active = 1'b1;
      traffic_off();
      abandon_in_flight();
      plans_clear();
      rename_reset();
      last_writeback_cycle = -1000;
      last_stall_cycle = -1000;
      wait_cycles(length - traffic_cycles);
      next_rst_n = 1'b1;
      reset_rise_cycle = current;
      reset_active = 1'b0;
      seen_hits = 0;
      seen_misses = 0;
      seen_late = 0;
      counting = CONTROL_RESET[0];
      exec_resume_cycle = current + 4;

      // The core reloads CONTROL after its reset; the model is told once it has
      if (control_value != CONTROL_RESET) begin
        stall_mask_until = current + 3 + RELOAD_SETTLE + 3;
        mode_apply_cycle = current + 3 + RELOAD_SETTLE;
        exec_resume_cycle = mode_apply_cycle + 2;
        counting = control_value[0];
      end
      random_sources = sources_were;
      random_writebacks = writebacks_were;
      random_frees = frees_were;
    endtask

    task automatic wait_stall_low(int limit);
      int waited = 0;
      while (iq_stall !== 1'b0 && waited < limit) begin
        wait_cycles(1);
        waited++;
      end
      expect_true(iq_stall === 1'b0, "iq_stall did not fall");
    endtask

    // Fresh core with the current CONTROL, ready for a directed case
    task automatic fresh_core();
      traffic_off();
      core_reset(16, 0);
      wait_stall_low(10);
      while (current < exec_resume_cycle)
        wait_cycles(1);
      wait_cycles(1);
    endtask

    // Fabric reset of hclk_cycles; the core keeps its mode bits
    task automatic fabric_reset(int hclk_cycles);
      fabric_reset_left = hclk_cycles;
      control_value = CONTROL_RESET;
      @(negedge hclk);
      while (fabric_reset_left > 0)
        @(negedge hclk);
    endtask

    task automatic clear_counters();
      ahb_write(COMMAND_ADDRESS, 32'h0000_0001);
      wait_cycles(MODE_SETTLE);
      seen_hits = 0;
      seen_misses = 0;
      seen_late = 0;
    endtask

    // Counters and sticky bits at a quiet point, against the model and the bench's own counts
    task automatic check_counters(string where);
      logic [31:0] value;
      logic [31:0] expected;
      quiesce(16);
      for (int counter = 0; counter < 6; counter++) begin
        ahb_read(COUNTER_ADDRESS + 12'(4 * counter), value);
        expect_waits((ahb_next_id - 1) % AHB_IDS, 4, 6, "counter read");
        expected = model_counter[32*counter +: 32];
        expect_true(value === expected, $sformatf("%s: counter %s reads %0d, model %0d", where, counter_name(counter), value, expected));
        if (counter == HIT)
          expect_true(longint'(value) == seen_hits, $sformatf("%s: HIT reads %0d, bench saw %0d", where, value, seen_hits));
        if (counter == MISS)
          expect_true(longint'(value) == seen_misses, $sformatf("%s: MISS reads %0d, bench saw %0d", where, value, seen_misses));
        if (counter == LATE)
          expect_true(longint'(value) == seen_late, $sformatf("%s: LATE reads %0d, bench saw %0d", where, value, seen_late));
      end
      ahb_read(STATUS_ADDRESS, value);
      expect_true(value === {29'd0, 1'b0, model_sticky}, $sformatf("%s: STATUS reads 0x%h, model sticky %b", where, value, model_sticky));
    endtask

    function automatic string counter_name(int counter);
      case (counter)
        HIT: return "HIT";
        MISS: return "MISS";
        DEAD_WRITE: return "DEAD_WRITE";
        CONFLICT: return "CONFLICT";
        OVERFLOW: return "OVERFLOW";
        default: return "LATE";
      endcase
    endfunction

    task automatic read_counter(int counter, output logic [31:0] value);
      ahb_read(COUNTER_ADDRESS + 12'(4 * counter), value);
    endtask

    // Traffic profile
    task automatic profile_default();
      source_percent = 70;
      window_percent = 50;
      reset_tag_percent = 10;
      recent_bank_percent = 0;
      late_percent = 0;
      writeback_percent = 60;
      writeback_lead_min = 3;
      writeback_lead_max = 6;
      hot_bank = -1;
      hot_bank_percent = 0;
      hot_bus_mask = 4'b1111;
      window_oldest = -3;
      window_newest = 2;
      lifetime_min = 6;
      lifetime_max = 30;
      long_lived_percent = 5;
      squash_percent = 0;
      duplicate_percent = 0;
      free_percent = 50;
    endtask

    task automatic traffic_on();
      random_sources = 1'b1;
      random_writebacks = 1'b1;
      random_frees = 1'b1;
    endtask

    // Reads of live tags, six a cycle, so that every value is checked
    task automatic read_back(int tags [$]);
      longint when = current + 2;
      int slot = 0;
      int probe;
      foreach (tags[i]) begin
        if (tag_state[tags[i]] != TAG_LIVE)
          continue;
        probe = plan_source(when, slot, 9'(tags[i]), 0, 1'b0, 1'b0);
        slot++;
        if (slot == SLOTS) begin
          slot = 0;
          when = when + 4;
        end
      end
      wait_cycles(int'(when - current) + 40);
    endtask

    function automatic int free_lane(longint when);
      for (int lane = 0; lane < LANES; lane++)
        if (!plan_free_valid[when % RING][lane])
          return lane;
      return -1;
    endfunction

    // Inserts away from the given bank that live long enough to fill the cache,
    // so that every entry that nobody reads is evicted
    task automatic churn(int cycles, int avoid_bank);
      int tag;
      int lane;
      longint when;
      longint free_cycle;
      for (int i = 0; i < cycles; i++) begin
        when = current + 3;
        if (iq_stall !== 1'b1)
          for (int j = 0; j < BUSES; j++) begin
            tag = allocate(when, -1);
            if (tag < 64 || tag % 8 == avoid_bank)
              continue;
            free_cycle = when + random_range(20, 26);
            lane = free_lane(free_cycle);
            if (lane < 0)
              continue;
            take_tag(tag, when);
            tag_hold[tag] = 1'b1;
            plan_writeback(when, j, 9'(tag), unique_data(9'(tag)), 1'b0);
            plan_free(free_cycle, lane, 9'(tag));
          end
        wait_cycles(1);
      end
      while (plans_pending())
        wait_cycles(1);
      wait_cycles(4);
    endtask

    // Start: both resets at their lengths from time zero
    task automatic start_up();
      engine_on = 1'b1;
      next_rst_n = 1'b0;
      fabric_reset_left = 6;
      reset_fall_cycle = 0;
      reset_rise_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
      reset_active = 1'b1;
      wait_cycles(4);
      compare_on = 1'b1;
      wait_cycles(16);
      next_rst_n = 1'b1;
      reset_rise_cycle = current;
      reset_active = 1'b0;
      rename_reset();
      plans_clear();
      wait_stall_low(10);
      judging = 1'b1;
      counting = 1'b1;
      while (fabric_reset_left > 0)
        wait_cycles(1);
      wait_cycles(4);
    endtask

    // victim_old_tag: sources on a victim's old tag registered at W, W+1 and
    // W+2 of the insert that overwrites it. The victim is found by running the
    // same fill twice from reset, without and with the insert, and comparing
    // which tags still hit.
    task automatic victim_experiment(int mode, int bus, int victim, output bit hit [64]);
      longint base;
      longint insert_cycle;
      int probes [64];
      int tag;
      int x_tag = 300 + bus;
      int p [3];
      fresh_core();
      base = current + 4;
      for (int i = 0; i < 16; i++)
        for (int j = 0; j < BUSES; j++) begin
          tag = 64 + 4 * i + j;
          take_tag(tag, base + i);
          tag_hold[tag] = 1'b1;
          plan_writeback(base + i, j, 9'(tag), unique_data(9'(tag)), 1'b0);
        end
      insert_cycle = base + 24;
      if (mode > 0) begin
        take_tag(x_tag, insert_cycle);
        tag_hold[x_tag] = 1'b1;
        plan_writeback(insert_cycle, bus, 9'(x_tag), unique_data(9'(x_tag)), 1'b0);
      end
      if (mode < 2) begin
        for (int i = 0; i < 64; i++)
          probes[i] = plan_source(insert_cycle + 8 + i / SLOTS, i % SLOTS, 9'(64 + i), 0, 1'b0, 1'b0);
        wait_cycles(int'(insert_cycle - current) + 120);
        for (int i = 0; i < 64; i++) begin
          hit[i] = probe_first_answer[probes[i]] == 1;
          expect_true(probe_result[probes[i]] == DELIVERED, $sformatf("victim_old_tag: probe of tag %0d got no operand", 64 + i));
        end
      end
      else begin
        p[0] = plan_source(insert_cycle - 1, 0, 9'(victim), 1, 1'b0, 1'b0);
        p[1] = plan_source(insert_cycle, 1, 9'(victim), 1, 1'b0, 1'b0);
        p[2] = plan_source(insert_cycle + 1, 2, 9'(victim), 2, 1'b0, 1'b0);
        wait_cycles(int'(insert_cycle - current) + 30);
        for (int i = 0; i < 3; i++)
          expect_true(probe_result[p[i]] == DELIVERED, $sformatf("victim_old_tag: source at W+%0d on the old tag got no operand", i));
      end
    endtask

    task automatic case_victim_old_tag();
      int errors = error_count;
      bit hit_alone [64];
      bit hit_inserted [64];
      bit unused [64];
      int victim;
      int found;
      for (int bus = 0; bus < BUSES; bus += 3) begin
        victim_experiment(0, bus, 0, hit_alone);
        victim_experiment(1, bus, 0, hit_inserted);
        found = 0;
        victim = -1;
        for (int i = 0; i < 64; i++)
          if (hit_alone[i] && !hit_inserted[i]) begin
            found++;
            victim = 64 + i;
          end
        expect_true(found == 1, $sformatf("victim_old_tag: the insert on bus %0d evicted %0d probed tags, not one", bus, found));
        if (victim >= 0)
          victim_experiment(2, bus, victim, unused);
      end
      case_passed("victim_old_tag", errors);
    endtask

    // writeback_sweep: writeback bus cycle from T0-4 to T0+3 for every slot and
    // bus. W = T0+3 breaks the wake-up contract: hit without an operand.
    task automatic case_writeback_sweep();
      int errors = error_count;
      longint base;
      longint t;
      longint w;
      int tag;
      fresh_core();
      base = current + 12;
      for (int offset = -4; offset <= 3; offset++)
        for (int slot = 0; slot < SLOTS; slot++)
          for (int bus = 0; bus < BUSES; bus++) begin
            t = base + 24 * (offset + 4) + 4 * slot + bus;
            w = t + offset;
            tag = allocate(w < t ? w : t, -1);
            if (tag < 0) begin
              fail("bench: no free tag for the writeback sweep");
              continue;
            end
            take_tag(tag, w);
            tag_hold[tag] = 1'b1;
            plan_writeback(w, bus, 9'(tag), unique_data(9'(tag)), 1'b0);
            void'(plan_source(t - 1, slot, 9'(tag), offset >= -3 ? 1 : 0, offset == 3, 1'b0));
            plan_free(t + 6, 0, 9'(tag));
          end
      wait_cycles(int'(base - current) + 24 * 8 + 20);
      case_passed("writeback_sweep", errors);
    endtask

    // fill_readers: readers of one read registered at a-1 through a+3
    task automatic case_fill_readers();
      int errors = error_count;
      longint d;
      int tag;
      int first;
      int reader [5];
      int expect_answer;
      fresh_core();
      for (int variant = 0; variant < 4; variant++) begin
        tag = 8 * (variant + 1) + variant;
        d = current + 2;
        first = plan_source(d, 0, 9'(tag), 2, 1'b0, 1'b0);
        for (int i = -1; i <= 3; i++) begin
          reader[i + 1] = -1;
          if (i == -1 && variant % 2 == 0)
            continue;
          expect_answer = i == -1 ? 2 : i <= 2 ? 1 : variant % 2 == 0 ? 2 : 0;
          reader[i + 1] = plan_source(d + 3 + i, i + 2, 9'(tag), expect_answer, 1'b0, 1'b0);
        end
        wait_cycles(30);
        expect_true(probe_result[first] == DELIVERED && probe_done[first] - probe_first[first] == 7,
                    $sformatf("fill_readers: the first miss of tag %0d took %0d cycles", tag, probe_done[first] - probe_first[first]));
        for (int i = 0; i < 5; i++)
          if (reader[i] >= 0)
            expect_true(probe_result[reader[i]] == DELIVERED, $sformatf("fill_readers: reader %0d of tag %0d got no operand", i - 1, tag));
      end
      case_passed("fill_readers", errors);
    endtask

    // miss_stream: six conflict-free misses a cycle, three cycles of misses
    // and three of their replays, for many cycles
    task automatic miss_stream(int blocks, bit long_lived);
      longint d;
      int step;
      int bank;
      int tag;
      int bank_tags [8][$];
      if (long_lived)
        for (int i = 0; i < live_size; i++) begin
          tag = live_members[i];
          if (tag_long[tag] && tag >= 64 && tag_state[tag] == TAG_LIVE)
            bank_tags[tag % 8].push_back(tag);
        end
      for (int block = 0; block < blocks; block++) begin
        d = current + 2;
        for (int c = 0; c < 3; c++) begin
          step = block * 3 + c;
          for (int slot = 0; slot < SLOTS; slot++) begin
            bank = (3 * step + slot) % 8;
            if (long_lived) begin
              if (bank_tags[bank].size() == 0)
                continue;
              tag = bank_tags[bank][step % bank_tags[bank].size()];
            end
            else
              tag = 8 * (step % 8) + bank;
            void'(plan_source(d + c, slot, 9'(tag), 0, 1'b0, 1'b0));
          end
        end
        wait_cycles(6);
      end
      wait_cycles(20);
    endtask

    task automatic case_miss_stream();
      int errors = error_count;
      longint earlier = conflict_free_misses;
      fresh_core();
      miss_stream(20, 1'b0);
      expect_true(conflict_free_misses - earlier == 20 * 18,
                  $sformatf("miss_stream: %0d of %0d misses were conflict-free", conflict_free_misses - earlier, 20 * 18));
      expect_true(max_miss_latency <= 7, $sformatf("miss_stream: a conflict-free miss took %0d cycles", max_miss_latency));
      case_passed("miss_stream", errors);
    endtask

    task automatic peak_burst();
      int banks [3][6] = '{'{0, 0, 1, 1, 2, 2}, '{3, 3, 4, 4, 5, 5}, '{6, 6, 7, 0, 1, 2}};
      int row [8] = '{0, 0, 0, 0, 0, 0, 0, 0};
      int probes [18];
      longint d = current + 2;
      for (int c = 0; c < 3; c++)
        for (int slot = 0; slot < SLOTS; slot++) begin
          probes[6 * c + slot] = plan_source(d + c, slot, 9'(8 * row[banks[c][slot]] + banks[c][slot]), 2, 1'b0, 1'b0);
          row[banks[c][slot]]++;
        end
      case_peak = 0;
      for (int i = 0; i < 40; i++) begin
        wait_cycles(1);
        if (int'(model_reads_issued) > case_peak)
          case_peak = int'(model_reads_issued);
      end
      for (int i = 0; i < 18; i++)
        expect_true(probe_result[probes[i]] == DELIVERED, $sformatf("peak_reads: source %0d got no operand", i));
    endtask

    task automatic case_peak_reads();
      int errors = error_count;
      fresh_core();
      peak_burst();
      expect_true(case_peak == 8, $sformatf("peak_reads: at most %0d reads on one edge", case_peak));
      case_passed("peak_reads", errors);
    endtask

    // conflict_replay: two misses in one bank; the second one's replay misses
    // again and takes the fill on its next replay
    task automatic case_conflict_replay();
      int errors = error_count;
      int first;
      int second;
      longint d;
      fresh_core();
      d = current + 2;
      first = plan_source(d, 0, 9'(11), 2, 1'b0, 1'b0);
      second = plan_source(d, 1, 9'(19), 2, 1'b0, 1'b0);
      wait_cycles(24);
      expect_true(probe_result[first] == DELIVERED && probe_tries[first] == 2 && probe_done[first] - probe_first[first] == 7,
                  "conflict_replay: the first miss was not served by its first replay");
      expect_true(probe_result[second] == DELIVERED && probe_tries[second] == 3 && probe_hit_try[second] == 2
                  && probe_done[second] - probe_first[second] == 10,
                  $sformatf("conflict_replay: the second miss took %0d tries and %0d cycles", probe_tries[second],
                            probe_done[second] - probe_first[second]));
      case_passed("conflict_replay", errors);
    endtask

    // unwritten_reset_tag: a mapped tag never written since reset misses, and
    // its replay hits with whatever the bank holds
    task automatic case_unwritten_reset_tag();
      int errors = error_count;
      int probe;
      fresh_core();
      probe = plan_source(current + 2, 3, 9'(45), 2, 1'b0, 1'b0);
      wait_cycles(14);
      expect_true(probe_result[probe] == DELIVERED && probe_tries[probe] == 2, "unwritten_reset_tag: no operand after the replay");
      case_passed("unwritten_reset_tag", errors);
    endtask

    // two_source_replay: an instruction whose two sources read three cycles
    // apart; only the missed source is replayed, so both operands arrive
    task automatic case_two_source_replay();
      int errors = error_count;
      int first;
      int second;
      longint d;
      fresh_core();
      d = current + 2;
      first = plan_source(d, 0, 9'(8), 2, 1'b0, 1'b0);
      void'(plan_source(d, 2, 9'(9), 2, 1'b0, 1'b0));
      void'(plan_source(d, 3, 9'(17), 2, 1'b0, 1'b0));
      void'(plan_source(d, 4, 9'(25), 2, 1'b0, 1'b0));
      second = plan_source(d, 5, 9'(33), 2, 1'b0, 1'b0);
      wait_cycles(30);
      expect_true(probe_result[first] == DELIVERED && probe_result[second] == DELIVERED,
                  "two_source_replay: an operand of the instruction never arrived");
      expect_true(probe_done[second] - probe_done[first] >= 3, "two_source_replay: the reads were not three cycles apart");
      case_passed("two_source_replay", errors);
    endtask

    // free_while_cached: the freed value's backing write never happens
    task automatic case_free_while_cached();
      int errors = error_count;
      int x = 13;
      logic [63:0] bank_value;
      logic [31:0] dead_before;
      logic [31:0] dead_after;
      longint c;
      longint w;
      int probe;
      fresh_core();

      // The bank's value of X
      probe = plan_source(current + 2, 0, 9'(x), 2, 1'b0, 1'b0);
      wait_cycles(14);
      bank_value = tag_value[x];
      expect_true(probe_result[probe] == DELIVERED, "free_while_cached: no operand from the bank");
      quiesce(8);
      read_counter(DEAD_WRITE, dead_before);

      // Free, reallocate, read, free while cached
      c = current + 2;
      plan_free(c, 0, 9'(x));
      wait_cycles(3);
      w = c + 3;
      take_tag(x, w);
      tag_hold[x] = 1'b1;
      plan_writeback(w, 1, 9'(x), unique_data(9'(x)), 1'b0);
      void'(plan_source(w + 2, 2, 9'(x), 1, 1'b0, 1'b0));
      plan_free(w + 8, 1, 9'(x));
      wait_cycles(int'(w + 8 - current) + 2);
      quiesce(8);
      read_counter(DEAD_WRITE, dead_after);
      expect_true(dead_after == dead_before + 1, $sformatf("free_while_cached: DEAD_WRITE went from %0d to %0d", dead_before, dead_after));

      // After a core reset the bank still holds the old value
      fresh_core();
      tag_known[x] = 1'b1;
      tag_value[x] = bank_value;
      probe = plan_source(current + 2, 0, 9'(x), 2, 1'b0, 1'b0);
      wait_cycles(14);
      expect_true(probe_result[probe] == DELIVERED, "free_while_cached: no operand after the reset");

      // Free, reallocate, evict: the miss returns the new value
      c = current + 2;
      plan_free(c, 0, 9'(x));
      wait_cycles(3);
      w = c + 3;
      take_tag(x, w);
      tag_hold[x] = 1'b1;
      plan_writeback(w, 3, 9'(x), unique_data(9'(x)), 1'b0);
      wait_cycles(6);
      churn(60, x % 8);
      probe = plan_source(current + 2, 4, 9'(x), 2, 1'b0, 1'b0);
      wait_cycles(14);
      expect_true(probe_result[probe] == DELIVERED, "free_while_cached: no operand for the reallocated tag");
      case_passed("free_while_cached", errors);
    endtask

    // free_vs_writeback: a free in the same cycle as, one cycle before, and one
    // to three cycles after a writeback of its tag; after reallocation the tag
    // must read its new value from the window, the cache and the bank
    task automatic case_free_vs_writeback();
      int errors = error_count;
      int tags [$];
      int tag;
      longint w;
      longint c;
      longint w2;
      fresh_core();
      for (int bus = 0; bus < BUSES; bus++)
        for (int delta = -1; delta <= 3; delta++) begin
          w = current + 4;
          c = w + delta;
          tag = allocate(w, -1);
          take_tag(tag, w);
          tag_hold[tag] = 1'b1;
          plan_writeback(w, bus, 9'(tag), unique_data(9'(tag)), delta <= 1);
          plan_free(c, bus, 9'(tag));
          while (current < c || current < w)
            wait_cycles(1);
          w2 = current + 3 + (bus + delta + 1) % 3;
          take_tag(tag, w2);
          tag_hold[tag] = 1'b1;
          plan_writeback(w2, (bus + 1) % BUSES, 9'(tag), unique_data(9'(tag)), 1'b0);
          void'(plan_source(w2 - 1, bus, 9'(tag), 1, 1'b0, 1'b0));
          void'(plan_source(w2 + 2, 5, 9'(tag), 1, 1'b0, 1'b0));
          tags.push_back(tag);
          wait_cycles(int'(w2 - current) + 8);
        end
      churn(60, -1);
      read_back(tags);
      case_passed("free_vs_writeback", errors);
    endtask

    // wrong_path_miss: a squashed source misses on p behind other reads of its
    // bank; p is freed and reallocated, and a new consumer must get the new value
    task automatic case_wrong_path_miss();
      int errors = error_count;
      int bank;
      int p;
      int probe;
      longint d;
      longint c;
      longint w2;
      int tags [$];
      fresh_core();
      for (int round = 0; round < 6; round++) begin
        bank = 2 + round;
        bank = bank % 8;
        p = 8 * 4 + bank;
        d = current + 2;
        void'(plan_source(d, 0, 9'(8 * 1 + bank), 2, 1'b0, 1'b0));
        void'(plan_source(d, 1, 9'(8 * 2 + bank), 2, 1'b0, 1'b0));
        void'(plan_source(d, 2, 9'(8 * 3 + bank), 2, 1'b0, 1'b0));
        void'(plan_source(d, 3, 9'(p), 2, 1'b0, 1'b1));
        c = d + 6 + round % 3;
        plan_free(c, 0, 9'(p));
        while (current < c)
          wait_cycles(1);
        w2 = c + 2 + (round / 3) * 2;
        if (w2 <= current + 1)
          w2 = current + 2;
        take_tag(p, w2);
        tag_hold[p] = 1'b1;
        plan_writeback(w2, 2, 9'(p), unique_data(9'(p)), 1'b0);
        probe = plan_source(w2 - 1 - round / 3, 4, 9'(p), 1, 1'b0, 1'b0);
        void'(plan_source(w2 + 2, 5, 9'(p), 1, 1'b0, 1'b0));
        tags.push_back(p);
        wait_cycles(int'(w2 - current) + 12);
        expect_true(probe_result[probe] == DELIVERED, "wrong_path_miss: the new consumer got no operand");
      end
      churn(60, -1);
      read_back(tags);
      case_passed("wrong_path_miss", errors);
    endtask

    // Pressure on one bank through the write buffers
    task automatic bank_pressure(int cycles, int bank, logic [3:0] buses, bit ignore_stall);
      int tags [$];
      profile_default();
      source_percent = 40;
      window_percent = 90;
      reset_tag_percent = 0;
      writeback_percent = 100;
      writeback_lead_min = 3;
      writeback_lead_max = 5;
      hot_bank = bank;
      hot_bank_percent = 100;
      hot_bus_mask = buses;
      lifetime_min = 12;
      lifetime_max = 40;
      long_lived_percent = 0;
      free_percent = 30;
      beyond_contract = ignore_stall;
      traffic_on();
      wait_cycles(cycles);
      traffic_off();
      while (plans_pending())
        wait_cycles(1);
      wait_cycles(8);
      beyond_contract = 1'b0;
      if (ignore_stall)
        return;

      // Every live value of the bank must come back from the bank
      for (int i = 0; i < live_size; i++)
        if (live_members[i] % 8 == bank && live_members[i] >= 64)
          tags.push_back(live_members[i]);
      quiesce(8);
      churn(60, bank);
      read_back(tags);
    endtask

    task automatic case_one_bank_burst();
      int errors = error_count;
      int episodes = stall_episodes;
      set_mode(1'b1, 1'b0, 2);
      fresh_core();
      bank_pressure(160, 0, 4'b1111, 1'b0);
      expect_true(stall_episodes > episodes, "one_bank_burst: the burst never raised iq_stall");
      set_mode(1'b1, 1'b0, 1);
      bank_pressure(120, 5, 4'b1111, 1'b0);
      check_counters("one_bank_burst");
      expect_true(model_counter[32*OVERFLOW +: 32] == 0 && model_sticky[0] == 1'b0, "one_bank_burst: an overflow within the contract");
      case_passed("one_bank_burst", errors);
    endtask

    // Bank reads and drains as the reference model registers them, for the
    // cases that must meet one edge of the bank's pipeline
    function automatic bit model_read(int bank, int row);
      return model.read_valid[3 * bank] && model.read_row[3 * bank] == 6'(row);
    endfunction

    function automatic int model_drain(int bank);
      return model.write_valid[bank] ? int'(model.write_row[bank]) : -1;
    endfunction

    // Four bank-0 writebacks a cycle, planned three cycles ahead, until
    // iq_stall is seen. rise counts the cycles from the start to the first
    // one with the stall high, and read_edge is the first edge that registers
    // a read of row 0.
    task automatic bank_zero_burst(output longint rise, output longint read_edge);
      longint start = current;
      int row = 8;
      int tag;
      rise = -1;
      read_edge = -1;
      while (rise < 0 && current < start + 40) begin
        if (iq_stall === 1'b1)
          rise = current - start;
        else
          for (int j = 0; j < BUSES && row < 64; j++) begin
            tag = 8 * row;
            take_tag(tag, current + 3);
            tag_hold[tag] = 1'b1;
            plan_writeback(current + 3, j, 9'(tag), unique_data(9'(tag)), 1'b0);
            row++;
          end
        if (read_edge < 0 && model_read(0, 0))
          read_edge = current;
        wait_cycles(1);
      end
    endtask

    // replay_during_stall: a bank-0 burst raises iq_stall while the miss of
    // tag 0 (bank 0, row 0) in slots 0 and 1 is one cycle old. The replays
    // keep their three-cycle schedule through the stall, and the replay that
    // follows the bank's read takes the fill. A first burst without the
    // sources finds the cycle of the rise.
    task automatic case_replay_during_stall();
      int errors = error_count;
      longint rise;
      longint again;
      longint start;
      longint read_edge;
      int probes [2];
      int probe;
      set_mode(1'b1, 1'b0, 2);
      fresh_core();
      bank_zero_burst(rise, read_edge);
      expect_true(rise > 3, $sformatf("replay_during_stall: the burst raised iq_stall in cycle %0d", rise));
      quiesce(8);

      fresh_core();
      start = current;
      for (int slot = 0; slot < 2; slot++)
        probes[slot] = plan_source(start + rise - 3, slot, 9'd0, 2, 1'b0, 1'b0);
      bank_zero_burst(again, read_edge);
      expect_true(again == rise, $sformatf("replay_during_stall: the second burst raised iq_stall in cycle %0d, not %0d", again, rise));
      while (current < start + rise + STALL_LIMIT
             && (probe_result[probes[0]] == WAITING || probe_result[probes[1]] == WAITING)) begin
        if (read_edge < 0 && model_read(0, 0))
          read_edge = current;
        wait_cycles(1);
      end
      expect_true(read_edge > start + rise, $sformatf("replay_during_stall: the read of tag 0 was registered at %0d, stall from %0d",
                                                      read_edge, start + rise));
      for (int slot = 0; slot < 2; slot++) begin
        probe = probes[slot];
        expect_true(probe_first[probe] == start + rise - 2 && probe_first_answer[probe] == 2,
                    $sformatf("replay_during_stall: slot %0d did not miss one cycle before the stall", slot));
        expect_true(!probe_postponed[probe] && probe_stalled_tries[probe] > 0,
                    $sformatf("replay_during_stall: slot %0d was held in the stall (%0d tries sent in it)", slot, probe_stalled_tries[probe]));
        expect_true(probe_result[probe] == DELIVERED, $sformatf("replay_during_stall: slot %0d never got its operand", slot));
        if (probe_result[probe] == DELIVERED)
          expect_true(probe_done[probe] == probe_first[probe] + 3 * probe_hit_try[probe] + 4
                      && probe_done[probe] >= read_edge + 4 && probe_done[probe] <= read_edge + 6,
                      $sformatf("replay_during_stall: slot %0d got its operand at %0d on try %0d, read registered at %0d",
                                slot, probe_done[probe], probe_hit_try[probe], read_edge));
      end
      quiesce(8);
      case_passed("replay_during_stall", errors);
    endtask

    task automatic case_two_per_bank();
      int errors = error_count;
      set_mode(1'b1, 1'b0, 2);
      fresh_core();
      bank_pressure(160, 3, 4'b0011, 1'b0);
      set_mode(1'b1, 1'b0, 1);
      bank_pressure(160, 6, 4'b1010, 1'b0);
      check_counters("two_per_bank");
      expect_true(model_counter[32*OVERFLOW +: 32] == 0 && model_sticky[0] == 1'b0, "two_per_bank: an overflow within the contract");
      case_passed("two_per_bank", errors);
    endtask

    // slow_load_dependents: 16 dependents of one slow load, all with bank-0
    // destinations, issued four a cycle
    task automatic case_slow_load_dependents();
      int errors = error_count;
      int load;
      int tag;
      int tags [$];
      longint w;
      longint t;
      set_mode(1'b1, 1'b0, 1);
      fresh_core();
      for (int round = 0; round < 2; round++) begin
        w = current + 6;
        load = allocate(w - 2, 1 + round);
        take_tag(load, w);
        tag_hold[load] = 1'b1;
        plan_writeback(w, 0, 9'(load), unique_data(9'(load)), 1'b0);
        for (int i = 0; i < 16; i++) begin
          t = w - 2 + i / 4;
          void'(plan_source(t - 1, i % 4, 9'(load), 1, 1'b0, 1'b0));
          tag = allocate(t + 3, 0);
          take_tag(tag, t + 3);
          tag_hold[tag] = 1'b1;
          plan_writeback(t + 3, i % 4, 9'(tag), unique_data(9'(tag)), 1'b0);
          tags.push_back(tag);
        end
        wait_cycles(40);
        if (round == 0)
          set_mode(1'b1, 1'b1, 1);
      end
      quiesce(8);
      churn(60, 0);
      read_back(tags);
      check_counters("slow_load_dependents");
      expect_true(model_counter[32*OVERFLOW +: 32] == 0, "slow_load_dependents: a write was lost");
      case_passed("slow_load_dependents", errors);
    endtask

    // mode_change_stall: STALL_LEVEL and HOLD_ENABLE toggled while the stall
    // comes and goes; every stall must end
    task automatic case_mode_change_stall();
      int errors = error_count;
      int tags [$];
      set_mode(1'b1, 1'b0, 1);
      fresh_core();
      profile_default();
      source_percent = 50;
      window_percent = 80;
      writeback_percent = 100;
      hot_bank = 2;
      hot_bank_percent = 70;
      lifetime_min = 10;
      lifetime_max = 40;
      traffic_on();
      for (int step = 0; step < 8; step++) begin
        wait_cycles(random_range(20, 50));
        set_mode(1'b1, step % 4 >= 2 ? 1'b0 : 1'b1, 1 + step % 2);
      end
      traffic_off();
      while (plans_pending())
        wait_cycles(1);
      for (int i = 0; i < live_size; i++)
        if (live_members[i] >= 64)
          tags.push_back(live_members[i]);
      quiesce(8);
      churn(60, -1);
      read_back(tags);
      check_counters("mode_change_stall");
      expect_true(model_counter[32*OVERFLOW +: 32] == 0, "mode_change_stall: a write was lost");
      case_passed("mode_change_stall", errors);
    endtask

    // Four writebacks a cycle through the stall, each bus alternating
    // between banks 4 and 5, until a write is lost. The bank-5 writes wait
    // behind bank-4 heads, so the queues fill without running out of tags,
    // and each value is freed once it has reached its bank.
    task automatic overflow_burst();
      int written [$];
      int tag;
      int lane;
      longint when;
      beyond_contract = 1'b1;
      for (int i = 0; i < 120 && !model.sticky[0]; i++) begin
        when = current + 1;
        for (int j = 0; j < BUSES; j++) begin
          tag = produce(when, j, 4 + (i + j) % 2, 1'b1);
          if (tag >= 0)
            written.push_back(tag);
        end
        lane = 0;
        for (int k = 0; k < written.size() && lane < LANES; k++) begin
          tag = written[k];
          if (tag_state[tag] == TAG_LIVE && model.store_known[tag] && model.store_data[tag] === tag_value[tag]) begin
            plan_free(when, lane, 9'(tag));
            written.delete(k);
            k--;
            lane++;
          end
        end
        wait_cycles(1);
      end
      while (plans_pending())
        wait_cycles(1);
    endtask

    // beyond_contract: writebacks go on through the stall until an overflow
    // queue is full; the lost writes show in OVERFLOW and the sticky bit
    task automatic case_beyond_contract();
      int errors = error_count;
      logic [31:0] value;
      set_mode(1'b1, 1'b0, 1);
      fresh_core();
      // Cleared here and not at the end of overflow_burst, where Verilator
      // let the clear act before the burst had run
      overflow_burst();
      beyond_contract = 1'b0;
      quiesce(16);
      read_counter(OVERFLOW, value);
      expect_true(value != 0 && value == model_counter[32*OVERFLOW +: 32],
                  $sformatf("beyond_contract: OVERFLOW reads %0d, model %0d", value, model_counter[32*OVERFLOW +: 32]));
      ahb_read(STATUS_ADDRESS, value);
      expect_true(value[0] === 1'b1 && model_sticky[0] === 1'b1, $sformatf("beyond_contract: STATUS reads 0x%h", value));
      check_counters("beyond_contract");

      // COMMAND clears the sticky bits and the counters
      ahb_write(COMMAND_ADDRESS, 32'h0000_0002);
      wait_cycles(MODE_SETTLE);
      ahb_read(STATUS_ADDRESS, value);
      expect_true(value[1:0] == 2'b00 && model_sticky == 2'b00, $sformatf("beyond_contract: STATUS reads 0x%h after the clear", value));
      clear_counters();
      check_counters("beyond_contract cleared");
      fresh_core();
      case_passed("beyond_contract", errors);
    endtask

    // reset_gates_closed: the design runs from its own start state, sits idle
    // so that its clock gates close, and then takes both resets at their
    // minimum lengths. Nothing may be stale afterwards.
    task automatic case_reset_gates_closed();
      int errors = error_count;
      int written [$];
      longint base;
      int tag;
      int probes [$];
      engine_on = 1'b1;
      next_model_held = 1'b1;
      next_rst_n = 1'b1;
      compare_on = 1'b0;
      judging = 1'b0;
      counting = 1'b0;
      rename_reset();
      plans_clear();
      profile_default();
      traffic_on();
      wait_cycles(40);
      traffic_off();
      for (int i = 0; i < live_size; i++)
        if (live_members[i] >= 64 && written.size() < 24)
          written.push_back(live_members[i]);
      wait_cycles(12);

      fabric_reset_left = 4;
      fork
        core_reset(16, 0);
        begin
          wait_cycles(5);
          next_model_held = 1'b0;
          compare_on = 1'b1;
        end
      join
      wait_stall_low(10);
      judging = 1'b1;
      counting = 1'b1;
      while (fabric_reset_left > 0)
        wait_cycles(1);

      // Tags written before the reset are not ready now: a new producer and a
      // window read must give the new value; mapped tags miss
      base = current + 4;
      foreach (written[i]) begin
        tag = written[i];
        take_tag(tag, base + i);
        tag_hold[tag] = 1'b1;
        plan_writeback(base + i, i % BUSES, 9'(tag), unique_data(9'(tag)), 1'b0);
        probes.push_back(plan_source(base + i - 1, i % 3, 9'(tag), 1, 1'b0, 1'b0));
        probes.push_back(plan_source(base + i + 2, 3 + i % 3, 9'(tag), 1, 1'b0, 1'b0));
      end
      wait_cycles(written.size() + 12);
      for (int i = 0; i < 12; i++)
        probes.push_back(plan_source(current + 2 + i / 6 * 4, i % 6, 9'(5 * i + 1), 2, 1'b0, 1'b0));
      wait_cycles(24);
      foreach (probes[i])
        expect_true(probe_result[probes[i]] == DELIVERED,
                    $sformatf("reset_gates_closed: source of tag %0d got no operand", probe_tag[probes[i]]));
      expect_true(written.size() > 0, "reset_gates_closed: no value was written before the reset");
      case_passed("reset_gates_closed", errors);
    endtask

    // first_inserts: writebacks on all four buses from the first cycle in
    // which iq_stall is low after a core reset, until the cache evicts, and
    // every value read back
    task automatic case_first_inserts();
      int errors = error_count;
      int written [$];
      int tag;
      longint first;
      traffic_off();
      core_reset(16, 0);
      first = reset_rise_cycle + 1 + reset_delay;
      for (int i = 0; i < 10; i++)
        for (int bus = 0; bus < BUSES; bus++) begin
          tag = 64 + 4 * i + bus;
          take_tag(tag, first + i);
          tag_hold[tag] = 1'b1;
          plan_writeback(first + i, bus, 9'(tag), unique_data(9'(tag)), 1'b0);
          written.push_back(tag);
        end
      wait_cycles(int'(first - current) + 12);
      read_back(written);
      case_passed("first_inserts", errors);
    endtask

    // core_reset_alone: rst_n alone in mid-traffic, at its minimum length
    // and once longer, with reads and writes over AHB while the fabric sees
    // the core in reset; a source goes in the first cycle in which iq_stall is low
    task automatic case_core_reset_alone(int round);
      int errors = error_count;
      logic [31:0] value;
      int length = round == 1 ? 96 : 16;
      profile_default();
      traffic_on();
      wait_cycles(50 + 7 * round);
      arm_first_source = 1'b1;
      first_source_probe = -1;
      fork
        core_reset(length, round % 3);
        if (round == 1) begin
          wait_cycles(24);
          ahb_read(STATUS_ADDRESS, value);
          expect_true(value == 32'h0000_0004, $sformatf("core_reset_alone: STATUS reads 0x%h in core reset", value));
          expect_waits((ahb_next_id - 1) % AHB_IDS, 0, 0, "STATUS read in core reset");
          for (int counter = 0; counter < 6; counter++) begin
            read_counter(counter, value);
            expect_true(value == 32'd0, $sformatf("core_reset_alone: counter %s reads %0d in core reset", counter_name(counter), value));
            expect_waits((ahb_next_id - 1) % AHB_IDS, 0, 0, "counter read in core reset");
          end

          // COMMAND is dropped, and CONTROL reaches the core with the reload
          ahb_write(COMMAND_ADDRESS, 32'h0000_0003);
          ahb_write(CONTROL_ADDRESS, 32'h0000_0203);
          control_value = control_expected(32'h0000_0203);
        end
      join
      wait_stall_low(10);
      wait_cycles(30);
      expect_true(first_source_probe >= 0 && probe_result[first_source_probe] == DELIVERED
                  && probe_first[first_source_probe] == first_source_cycle + 1,
                  "core_reset_alone: the source in the first cycle after the reset was not served");
      wait_cycles(40);
      check_counters("core_reset_alone");
      ahb_read(CONTROL_ADDRESS, value);
      expect_true(value == control_value, $sformatf("core_reset_alone: CONTROL reads 0x%h", value));
      case_passed($sformatf("core_reset_alone round %0d", round), errors);
    endtask

    // fabric_reset_alone and ahb_after_reset: hresetn alone in mid-traffic; the
    // core runs on with its mode bits, and a write in the first hclk cycle after
    // hresetn rises, with hready from the other subordinate, takes effect
    task automatic case_fabric_reset_alone(int round);
      int errors = error_count;
      logic [31:0] value;
      logic [31:0] written = round % 2 == 0 ? 32'h0000_0203 : 32'h0000_0103;
      profile_default();
      traffic_on();
      wait_cycles(40);
      fork
        fabric_reset(4);
        begin
          @(negedge hclk);
          write_control(written, 1);
        end
      join
      ahb_read(CONTROL_ADDRESS, value);
      expect_true(value == control_expected(written),
                  $sformatf("ahb_after_reset: CONTROL reads 0x%h after the first write 0x%h", value, written));
      case_passed($sformatf("ahb_after_reset round %0d", round), errors);
      wait_cycles(40);
      check_counters("fabric_reset_alone");
      case_passed($sformatf("fabric_reset_alone round %0d", round), errors);
    endtask

    task automatic case_both_resets();
      int errors = error_count;
      profile_default();
      traffic_on();
      wait_cycles(50);
      fabric_reset_left = 4;
      control_value = CONTROL_RESET;
      core_reset(16, 1);
      wait_stall_low(10);
      while (fabric_reset_left > 0)
        wait_cycles(1);
      wait_cycles(60);
      check_counters("both_resets");
      case_passed("both_resets", errors);
    endtask

    // counter_read_resets: a reset asserted in each cycle of a counter read
    // while it crosses between the clocks
    task automatic counter_before_read(output logic [31:0] expected);
      profile_default();
      traffic_on();
      wait_cycles(20);
      quiesce(8);
      expected = model_counter[32*HIT +: 32];
      expect_true(expected != 0, "counter_read_resets: no hits were counted");
    endtask

    task automatic case_counter_read_resets();
      int errors = error_count;
      logic [31:0] expected;
      logic [31:0] value;
      bit error;
      bit aborted;
      longint start;
      int clk_span;
      int hclk_span;
      int accepted;

      // Length of an undisturbed counter read
      counter_before_read(expected);
      start = current;
      hclk_span = 0;
      ahb_transfer(1'b0, COUNTER_ADDRESS, 32'd0, 3'b010, value, error, aborted);
      clk_span = int'(current - start);
      hclk_span = ahb_waits[(ahb_next_id - 1) % AHB_IDS] + 2;
      expect_true(value == expected && !error, "counter_read_resets: undisturbed read wrong");

      for (int k = 0; k <= clk_span + 2; k++) begin
        counter_before_read(expected);
        accepted = ahb_accepted_count;
        fork
          ahb_transfer(1'b0, COUNTER_ADDRESS, 32'd0, 3'b010, value, error, aborted);
          begin
            while (ahb_accepted_count == accepted)
              wait_bus();
            wait_cycles(k);
            core_reset(16, 0);
          end
        join
        expect_true(!error && !aborted && (value == expected || value == 0),
                    $sformatf("counter_read_resets: rst_n %0d cycles into the read gave %0d (error %0d), expected %0d or 0",
                              k, value, error, expected));
        fabric_registers("counter_read_resets after rst_n");
        wait_stall_low(10);
        quiesce(8);
        ahb_read(COUNTER_ADDRESS, value);
        expect_true(value == model_counter[32*HIT +: 32],
                    $sformatf("counter_read_resets: read after rst_n gave %0d, model %0d", value, model_counter[32*HIT +: 32]));
      end

      for (int k = 0; k <= hclk_span + 1; k++) begin
        counter_before_read(expected);
        accepted = ahb_accepted_count;
        fork
          ahb_transfer(1'b0, COUNTER_ADDRESS, 32'd0, 3'b010, value, error, aborted);
          begin
            while (ahb_accepted_count == accepted)
              wait_bus();
            repeat (k) @(negedge hclk);
            fabric_reset(4);
          end
        join
        expect_true(aborted || (!error && value == expected),
                    $sformatf("counter_read_resets: hresetn %0d cycles into the read gave %0d, expected %0d", k, value, expected));
        fabric_registers("counter_read_resets after hresetn");
        ahb_read(COUNTER_ADDRESS, value);
        expect_true(value == model_counter[32*HIT +: 32],
                    $sformatf("counter_read_resets: read after hresetn gave %0d, model %0d", value, model_counter[32*HIT +: 32]));
      end
      case_passed("counter_read_resets", errors);
    endtask

    // Registers answered in the fabric domain, whatever a snapshot left behind
    task automatic fabric_registers(string where);
      logic [31:0] value;
      ahb_read(COMMAND_ADDRESS, value);
      expect_true(value == 32'd0, $sformatf("%s: COMMAND reads 0x%h", where, value));
      ahb_read(CONTROL_ADDRESS, value);
      expect_true(value == control_value, $sformatf("%s: CONTROL reads 0x%h", where, value));
      ahb_read(ID_ADDRESS, value);
      expect_true(value == register_expected(ID_ADDRESS), $sformatf("%s: ID reads 0x%h", where, value));
    endtask

    // A word transfer queued behind the others, without waiting for it
    function automatic int ahb_queue_word(bit write, logic [11:0] address, logic [31:0] wdata);
      transfer_t transfer;
      transfer.id = ahb_next_id % AHB_IDS;
      ahb_next_id++;
      transfer.ours = 1'b1;
      transfer.write = write;
      transfer.address = address;
      transfer.size = 3'b010;
      transfer.wdata = wdata;
      transfer.wait_states = 0;
      transfer.trans = 2'b10;
      ahb_done[transfer.id] = 1'b0;
      ahb_queue.push_back(transfer);
      return transfer.id;
    endfunction

    // Register map over AHB
    task automatic ahb_pipelined(logic [11:0] addresses [$], output logic [31:0] values [$]);
      int ids [$];
      foreach (addresses[i])
        ids.push_back(ahb_queue_word(1'b0, addresses[i], 32'd0));
      values = {};
      foreach (ids[i]) begin
        while (!ahb_done[ids[i]])
          wait_bus();
        expect_true(!ahb_error[ids[i]] && !ahb_aborted[ids[i]], $sformatf("AHB pipelined read of 0x%h failed", addresses[i]));
        values.push_back(ahb_rdata[ids[i]]);
      end
    endtask

    task automatic case_registers();
      int errors = error_count;
      logic [31:0] value;
      logic [31:0] id_value;
      logic [31:0] values [$];
      logic [11:0] addresses [$];
      logic [31:0] writes [8] = '{32'h0, 32'h1, 32'h2, 32'h100, 32'h200, 32'h300, 32'hFFFF_FFFF, 32'h103};
      logic [11:0] outside [5] = '{12'h028, 12'h02C, 12'h100, 12'h800, 12'hFFC};
      bit error;
      bit aborted;

      // Reset values and wait states
      ahb_read(ID_ADDRESS, id_value);
      expect_waits((ahb_next_id - 1) % AHB_IDS, 0, 0, "ID read");
      expect_true(id_value[31:16] == ID_CODE && id_value[7:0] == ID_REVISION && id_value[15:8] >= 24 && id_value[15:8] <= 48,
                  $sformatf("ID reads 0x%h", id_value));
      expect_true(id_value == ahb_model_rdata[(ahb_next_id - 1) % AHB_IDS], $sformatf("ID 0x%h differs from the model", id_value));
      ahb_read(CONTROL_ADDRESS, value);
      expect_waits((ahb_next_id - 1) % AHB_IDS, 0, 0, "CONTROL read");
      expect_true(value == CONTROL_RESET, $sformatf("CONTROL reads 0x%h after reset", value));
      ahb_read(COMMAND_ADDRESS, value);
      expect_waits((ahb_next_id - 1) % AHB_IDS, 0, 0, "COMMAND read");
      expect_true(value == 32'd0, $sformatf("COMMAND reads 0x%h", value));
      ahb_read(STATUS_ADDRESS, value);
      expect_waits((ahb_next_id - 1) % AHB_IDS, 4, 6, "STATUS read");
      expect_true(value == 32'd0, $sformatf("STATUS reads 0x%h after reset", value));
      for (int counter = 0; counter < 6; counter++) begin
        read_counter(counter, value);
        expect_true(value == 32'd0, $sformatf("counter %s reads %0d after reset", counter_name(counter), value));
      end

      // CONTROL, with STALL_LEVEL clamped and the other bits zero
      foreach (writes[i]) begin
        write_control(writes[i], 0);
        ahb_read(CONTROL_ADDRESS, value);
        expect_true(value == control_expected(writes[i]), $sformatf("CONTROL reads 0x%h after writing 0x%h", value, writes[i]));
      end

      // haddr[1:0] are ignored
      write_control(32'h0000_0201, 0);
      ahb_read(CONTROL_ADDRESS + 12'd3, value);
      expect_true(value == 32'h0000_0201, $sformatf("CONTROL at offset 0x007 reads 0x%h", value));
      ahb_transfer(1'b1, CONTROL_ADDRESS + 12'd2, 32'h0000_0103, 3'b010, value, error, aborted);
      expect_true(!error && !aborted, "write to offset 0x006 was not answered OKAY");
      plan_mode_apply(ahb_end_time[(ahb_next_id - 1) % AHB_IDS]);
      control_value = CONTROL_RESET;
      wait_cycles(6);
      ahb_read(CONTROL_ADDRESS + 12'd1, value);
      expect_true(value == CONTROL_RESET, $sformatf("CONTROL at offset 0x005 reads 0x%h after a write to 0x006", value));

      // SEQ is taken as NONSEQ, and BUSY has no effect
      ahb_trans = 2'b11;
      write_control(32'h0000_0201, 0);
      ahb_trans = 2'b01;
      ahb_write(CONTROL_ADDRESS, 32'h0000_0103);
      expect_waits((ahb_next_id - 1) % AHB_IDS, 0, 0, "BUSY transfer");
      ahb_trans = 2'b10;
      ahb_read(CONTROL_ADDRESS, value);
      expect_true(value == 32'h0000_0201, $sformatf("CONTROL reads 0x%h after a SEQ and a BUSY write", value));
      write_control(CONTROL_RESET, 0);

      // Read-only registers ignore writes, with no wait state
      ahb_write(ID_ADDRESS, 32'hFFFF_FFFF);
      expect_waits((ahb_next_id - 1) % AHB_IDS, 0, 0, "write to ID");
      ahb_read(ID_ADDRESS, value);
      expect_true(value == id_value, "ID changed on a write");
      ahb_write(STATUS_ADDRESS, 32'hFFFF_FFFF);
      expect_waits((ahb_next_id - 1) % AHB_IDS, 0, 0, "write to STATUS");
      ahb_read(STATUS_ADDRESS, value);
      expect_true(value == 32'd0, "STATUS changed on a write");
      ahb_write(COUNTER_ADDRESS + 12'd4, 32'hFFFF_FFFF);
      expect_waits((ahb_next_id - 1) % AHB_IDS, 0, 0, "write to MISS_COUNT");
      read_counter(MISS, value);
      expect_true(value == 32'd0, "MISS_COUNT changed on a write");

      // ERROR above 0x024 and for every size but a word, with no effect
      foreach (outside[i]) begin
        ahb_expect_error(1'b0, outside[i], 3'b010);
        ahb_expect_error(1'b1, outside[i], 3'b010);
      end
      for (int size = 0; size < 8; size++)
        if (size != 2) begin
          ahb_expect_error(1'b0, CONTROL_ADDRESS, 3'(size));
          ahb_expect_error(1'b1, CONTROL_ADDRESS, 3'(size));
          ahb_expect_error(1'b1, COMMAND_ADDRESS, 3'(size));
          ahb_expect_error(1'b0, COUNTER_ADDRESS, 3'(size));
        end
      ahb_read(CONTROL_ADDRESS, value);
      expect_true(value == CONTROL_RESET, $sformatf("CONTROL reads 0x%h after writes that gave ERROR", value));

      // Two CONTROL writes back to back: the second waits for the first's acknowledge
      back_to_back_control();

      // Back-to-back reads of every register
      for (logic [11:0] address = 12'h000; address <= LAST_ADDRESS; address += 12'd4)
        addresses.push_back(address);
      ahb_pipelined(addresses, values);
      foreach (values[i])
        expect_true(values[i] == (addresses[i] == CONTROL_ADDRESS ? control_value : addresses[i] == ID_ADDRESS ? id_value : 32'd0),
                    $sformatf("pipelined read of 0x%h gave 0x%h", addresses[i], values[i]));
      case_passed("registers", errors);
    endtask

    task automatic back_to_back_control();
      int ids [2];
      logic [31:0] value;
      logic [31:0] written [2] = '{32'h0000_0201, 32'h0000_0103};
      for (int i = 0; i < 2; i++)
        ids[i] = ahb_queue_word(1'b1, CONTROL_ADDRESS, written[i]);
      while (!ahb_done[ids[0]])
        wait_bus();
      plan_mode_apply(ahb_end_time[ids[0]]);
      expect_waits(ids[0], 0, 0, "first of two CONTROL writes");
      while (!ahb_done[ids[1]])
        wait_bus();
      expect_waits(ids[1], 2, 4, "CONTROL write behind another");
      plan_mode_apply(ahb_end_time[ids[1]]);
      control_value = control_expected(written[1]);
      while (current <= last_apply_cycle)
        wait_cycles(1);
      ahb_read(CONTROL_ADDRESS, value);
      expect_true(value == control_value, $sformatf("CONTROL reads 0x%h after two writes", value));
    endtask

    // register_sequences: a CONTROL write of each of four values, followed at
    // once by reads of every register, with ID, CONTROL and COMMAND right
    // behind STATUS or counter reads, which wait for the core
    task automatic case_register_sequences();
      int errors = error_count;
      int write_id;
      int ids [$];
      logic [31:0] expected;
      logic [31:0] written [4] = '{32'h0000_0201, 32'h0000_0102, 32'h0000_0300, 32'h0000_0103};
      logic [11:0] order [16] = '{COUNTER_ADDRESS, COMMAND_ADDRESS, STATUS_ADDRESS, ID_ADDRESS,
                                  COUNTER_ADDRESS + 12'd4, CONTROL_ADDRESS, COUNTER_ADDRESS + 12'd8, COMMAND_ADDRESS,
                                  STATUS_ADDRESS, CONTROL_ADDRESS, COUNTER_ADDRESS + 12'd12, ID_ADDRESS,
                                  COUNTER_ADDRESS + 12'd16, COMMAND_ADDRESS, LAST_ADDRESS, STATUS_ADDRESS};
      profile_default();
      traffic_on();
      wait_cycles(150);
      quiesce(16);
      foreach (written[i]) begin
        ids = {};
        write_id = ahb_queue_word(1'b1, CONTROL_ADDRESS, written[i]);
        foreach (order[k])
          ids.push_back(ahb_queue_word(1'b0, order[(k + 5 * i) % 16], 32'd0));
        while (!ahb_done[write_id])
          wait_bus();
        expect_waits(write_id, 0, 0, "CONTROL write before the reads");
        control_value = control_expected(written[i]);
        plan_mode_apply(ahb_end_time[write_id]);
        foreach (ids[k]) begin
          while (!ahb_done[ids[k]])
            wait_bus();
          expected = register_expected(order[(k + 5 * i) % 16]);
          expect_true(!ahb_error[ids[k]] && !ahb_aborted[ids[k]] && ahb_rdata[ids[k]] === expected,
                      $sformatf("register_sequences: read %0d of 0x%h after CONTROL 0x%h gave 0x%h, expected 0x%h",
                                k, order[(k + 5 * i) % 16], written[i], ahb_rdata[ids[k]], expected));
        end
        while (current <= last_apply_cycle)
          wait_cycles(1);
        counting = control_value[0];
      end
      case_passed("register_sequences", errors);
    endtask

    // Counters: enable, clear, sticky bits, against the model
    task automatic case_counters();
      int errors = error_count;
      logic [31:0] value;
      logic [31:0] values [$];
      logic [11:0] addresses [$];
      logic [31:0] frozen [6];
      profile_default();
      late_percent = 3;
      traffic_on();
      wait_cycles(200);
      check_counters("counters");
      ahb_read(STATUS_ADDRESS, value);
      expect_true(value[1] === 1'b1, "counters: the late sources did not set the LATE sticky bit");

      // Counting off: the counters hold, and the sticky bits still take events
      ahb_write(COMMAND_ADDRESS, 32'h0000_0002);
      wait_cycles(MODE_SETTLE);
      set_mode(1'b0, 1'b1, 1);
      for (int counter = 0; counter < 6; counter++)
        read_counter(counter, frozen[counter]);
      traffic_on();
      wait_cycles(150);
      quiesce(8);
      for (int counter = 0; counter < 6; counter++) begin
        read_counter(counter, value);
        expect_true(value == frozen[counter],
                    $sformatf("counters: %s moved from %0d to %0d with counting off", counter_name(counter), frozen[counter], value));
      end
      ahb_read(STATUS_ADDRESS, value);
      expect_true(value[1] === 1'b1 && value[1:0] == model_sticky, $sformatf("counters: STATUS reads 0x%h with counting off", value));
      set_mode(1'b1, 1'b1, 1);

      // COMMAND clears
      ahb_write(COMMAND_ADDRESS, 32'h0000_0002);
      wait_cycles(MODE_SETTLE);
      ahb_read(STATUS_ADDRESS, value);
      expect_true(value == 32'd0 && model_sticky == 2'b00, $sformatf("counters: STATUS reads 0x%h after clearing the sticky bits", value));
      clear_counters();
      for (int counter = 0; counter < 6; counter++) begin
        read_counter(counter, value);
        expect_true(value == 32'd0, $sformatf("counters: %s reads %0d after the clear", counter_name(counter), value));
      end
      check_counters("counters cleared");

      // A snapshot read followed at once by a read of a fabric register
      profile_default();
      late_percent = 3;
      traffic_on();
      wait_cycles(100);
      quiesce(16);
      addresses = {COUNTER_ADDRESS, COMMAND_ADDRESS, COUNTER_ADDRESS + 12'd4, ID_ADDRESS, COUNTER_ADDRESS + 12'd20,
                   CONTROL_ADDRESS, STATUS_ADDRESS, COMMAND_ADDRESS, COUNTER_ADDRESS + 12'd8, CONTROL_ADDRESS};
      ahb_pipelined(addresses, values);
      foreach (values[i])
        expect_true(values[i] == register_expected(addresses[i]), $sformatf("counters: pipelined read of 0x%h gave 0x%h, not 0x%h",
                                                                             addresses[i], values[i], register_expected(addresses[i])));
      case_passed("counters", errors);
    endtask

    // mode_changes: HOLD_ENABLE and STALL_LEVEL changed in mid-traffic
    task automatic case_mode_changes();
      int errors = error_count;
      profile_default();
      hot_bank = 1;
      hot_bank_percent = 40;
      traffic_on();
      for (int step = 0; step < 10; step++) begin
        wait_cycles(random_range(20, 60));
        set_mode(1'b1, 1'(random_below(2)), random_range(1, 2));
      end
      check_counters("mode_changes");
      case_passed("mode_changes", errors);
    endtask

    // freed_in_flight: the tag of a read is freed while the read is queued or
    // in flight, in each stage, bank and free lane. A source that hit on the
    // read may then go without an operand (a rename breach that the block
    // must survive); the model says which. Between passes the freed tags are
    // written again and evicted, so that they miss once more.
    task automatic case_freed_in_flight();
      int errors = error_count;
      int probe;
      int tag;
      int tags [$];
      longint d;
      longint w;
      fresh_core();
      for (int pass = 0; pass < LANES; pass++) begin
        tags = {};
        for (int bank = 0; bank < 8; bank++)
          for (int delay = 1; delay <= 7; delay++) begin
            tag = 8 * delay + bank;
            d = current + 2;
            probe = plan_source(d, bank % SLOTS, 9'(tag), 2, 1'b0, 1'b0);
            probe_loose[probe] = 1'b1;
            plan_free_breaching(d + delay, (delay + pass) % LANES, 9'(tag), 1'b1);
            wait_cycles(14);
            tags.push_back(tag);
          end
        foreach (tags[i]) begin
          w = current + 3;
          take_tag(tags[i], w);
          tag_hold[tags[i]] = 1'b1;
          plan_writeback(w, i % BUSES, 9'(tags[i]), unique_data(9'(tags[i])), 1'b0);
          void'(plan_source(w - 1, i % SLOTS, 9'(tags[i]), 1, 1'b0, 1'b0));
          wait_cycles(1);
        end
        wait_cycles(8);
        churn(60, -1);
      end
      read_back(tags);
      case_passed("freed_in_flight", errors);
    endtask

    // miss_queue_full: six misses in one bank in one cycle; four are queued
    // and two are queued again on their replays. Two rounds use complementary
    // rows, so that every row bit is seen both ways in every queue position.
    task automatic case_miss_queue_full();
      int errors = error_count;
      int rows [6] = '{9, 22, 13, 26, 19, 28};
      int tags [$];
      int probes [$];
      longint d;
      int tag;
      int row;
      fresh_core();
      for (int round = 0; round < 2; round++)
        for (int bank = 0; bank < 8; bank++)
          for (int i = 0; i < 6; i++) begin
            row = round == 0 ? rows[(i + bank) % 6] : 63 - rows[(i + bank) % 6];
            tag = 8 * row + bank;
            take_tag(tag, current + 3 + tags.size() / BUSES);
            tag_hold[tag] = 1'b1;
            plan_writeback(current + 3 + tags.size() / BUSES, tags.size() % BUSES, 9'(tag), unique_data(9'(tag)), 1'b0);
            tags.push_back(tag);
          end
      wait_cycles(30);
      churn(60, -1);
      for (int group = 0; group < 16; group++) begin
        d = current + 2;
        for (int i = 0; i < 6; i++)
          probes.push_back(plan_source(d, i, 9'(tags[6 * group + i]), 2, 1'b0, 1'b0));
        wait_cycles(24);
      end
      wait_cycles(20);
      foreach (probes[i])
        expect_true(probe_result[probes[i]] == DELIVERED, $sformatf("miss_queue_full: tag %0d got no operand", probe_tag[probes[i]]));

      // A wrong-path source in the middle of a full queue is freed while the
      // queue moves on, so that the entries behind it close up by two
      for (int group = 0; group < 16; group++) begin
        d = current + 2;
        for (int i = 0; i < 4; i++) begin
          tag = tags[6 * group + (i + group) % 6];
          if (i == 1 + group % 3) begin
            void'(plan_source(d, i, 9'(tag), 2, 1'b0, 1'b1));
            plan_free_breaching(d + 2 + (group / 3) % 3, i % LANES, 9'(tag), 1'b1);
          end
          else
            void'(plan_source(d, i, 9'(tag), 2, 1'b0, 1'b0));
        end
        wait_cycles(24);
      end
      case_passed("miss_queue_full", errors);
    endtask

    function automatic bit replay_due_at(int slot, longint when);
      for (int i = 0; i < replay_total; i++)
        if (replay_slot[i] == slot && replay_due[i] == when)
          return 1'b1;
      return 1'b0;
    endfunction

    // miss_queue_starvation: slots 0 to 4 send new bank-0 misses in every
    // free cycle, so that bank 0's miss queue stays full, while slot 5
    // replays another bank-0 tag. Six such tags go one after another, each
    // from another phase of the append order.
    task automatic case_miss_queue_starvation();
      int errors = error_count;
      int pool [$];
      int victims [6];
      int probes [$];
      int victim = 0;
      int victim_probe = -1;
      int position = 0;
      int most_tries = 0;
      int tag;
      longint base;
      longint when;
      longint next_start;
      longint read_edge = -1;
      fresh_core();

      // Bank-0 values written, then evicted by inserts of other banks
      base = current + 3;
      for (int row = 8; row < 54; row++) begin
        tag = 8 * row;
        take_tag(tag, base + (row - 8) / BUSES);
        tag_hold[tag] = 1'b1;
        plan_writeback(base + (row - 8) / BUSES, row % BUSES, 9'(tag), unique_data(9'(tag)), 1'b0);
        if (row < 48)
          pool.push_back(tag);
        else
          victims[row - 48] = tag;
      end
      for (int row = 0; row < 8; row++)
        pool.push_back(8 * row);
      wait_cycles(20);
      churn(60, 0);
      quiesce(8);

      // From a first try at t0, slot 5 leads the append order by t0+15, is read by t0+21 behind at most three entries, and has its operand by t0+25
      next_start = current + 12;
      while (victim < 6) begin
        when = current + 1;
        for (int slot = 0; slot < SLOTS - 1; slot++) begin
          if (replay_due_at(slot, when))
            continue;
          tag = -1;
          for (int i = 0; i < pool.size() && tag < 0; i++) begin
            if (tag_outstanding[pool[position]] == 0)
              tag = pool[position];
            position = (position + 1) % pool.size();
          end
          if (tag >= 0)
            probes.push_back(plan_source(when, slot, 9'(tag), 0, 1'b0, 1'b0));
        end
        if (victim_probe >= 0 && read_edge < 0 && model_read(0, victims[victim] / 8))
          read_edge = current;
        if (victim_probe < 0 && current >= next_start) begin
          victim_probe = plan_source(when, SLOTS - 1, 9'(victims[victim]), 2, 1'b0, 1'b0);
          read_edge = -1;
        end
        else if (victim_probe >= 0 && probe_result[victim_probe] != WAITING) begin
          expect_true(probe_result[victim_probe] == DELIVERED && probe_done[victim_probe] - probe_first[victim_probe] <= 25,
                      $sformatf("miss_queue_starvation: slot 5 tag %0d got its operand %0d edges after its first try", victims[victim],
                                probe_done[victim_probe] - probe_first[victim_probe]));
          expect_true(read_edge >= probe_first[victim_probe] && read_edge <= probe_first[victim_probe] + 21,
                      $sformatf("miss_queue_starvation: the read of slot 5 tag %0d was registered at %0d, first try at %0d",
                                victims[victim], read_edge, probe_first[victim_probe]));
          if (probe_tries[victim_probe] > most_tries)
            most_tries = probe_tries[victim_probe];
          victim++;
          victim_probe = -1;
          next_start = current + 2 + victim;
        end
        else if (victim_probe >= 0 && probe_first[victim_probe] >= 0 && current > probe_first[victim_probe] + 40) begin
          most_tries = probe_tries[victim_probe];
          fail($sformatf("miss_queue_starvation: slot 5 tag %0d still waits %0d edges after its first try", victims[victim],
                         current - probe_first[victim_probe]));
          break;
        end
        wait_cycles(1);
      end

      // A first try that is queued is read within six edges and delivered
      // by its second replay, so four tries or more mean a refusal
      expect_true(most_tries >= 4, $sformatf("miss_queue_starvation: slot 5 was never refused (at most %0d tries)", most_tries));
      wait_cycles(60);
      foreach (probes[i])
        expect_true(probe_result[probes[i]] == DELIVERED,
                    $sformatf("miss_queue_starvation: tag %0d from slot %0d got no operand", probe_tag[probes[i]], i % 5));
      case_passed("miss_queue_starvation", errors);
    endtask

    // free_lane_reuse: a tag freed alone on each lane is given at once to a
    // new producer, whose backing write then waits behind others in its bank;
    // the stale tag left in that lane's free stages must not drop it
    task automatic case_free_lane_reuse();
      int errors = error_count;
      int tags [$];
      int tag;
      int other;
      longint w;
      longint c;
      set_mode(1'b1, 1'b0, 2);
      fresh_core();
      for (int lane = 0; lane < LANES; lane++)
        for (int bank = 0; bank < 8; bank++) begin
          w = current + 3;
          tag = allocate(w, bank);
          take_tag(tag, w);
          tag_hold[tag] = 1'b1;
          plan_writeback(w, lane, 9'(tag), unique_data(9'(tag)), 1'b0);
          c = w + 2;
          plan_free(c, lane, 9'(tag));
          while (current < c)
            wait_cycles(1);
          for (int i = 0; i < 3; i++) begin
            other = allocate(c + 1 + i / 2, bank);
            take_tag(other, c + 1 + i / 2);
            tag_hold[other] = 1'b1;
            plan_writeback(c + 1 + i / 2, (lane + 2 + i % 2) % BUSES, 9'(other), unique_data(9'(other)), 1'b0);
            tags.push_back(other);
          end
          take_tag(tag, c + 2);
          tag_hold[tag] = 1'b1;
          plan_writeback(c + 2, (lane + 1) % BUSES, 9'(tag), unique_data(9'(tag)), 1'b0);
          tags.push_back(tag);
          wait_cycles(6);
        end
      wait_cycles(8);
      set_mode(1'b1, 1'b1, 2);
      churn(60, -1);
      read_back(tags);
      case_passed("free_lane_reuse", errors);
    endtask

    // merge_readback: one bank's values are evicted faster than the bank
    // writes them, and are read back at once, so that reads meet their own
    // backing writes in the slots and write registers
    task automatic case_merge_readback();
      int errors = error_count;
      int tags [$];
      int tag;
      longint base;
      set_mode(1'b1, 1'b1, 2);
      for (int bank = 0; bank < 8; bank++) begin
        fresh_core();
        tags = {};
        base = current + 3;
        for (int row = 8; row < 64; row++) begin
          tag = 8 * row + bank;
          take_tag(tag, base + (row - 8) / BUSES);
          tag_hold[tag] = 1'b1;
          plan_writeback(base + (row - 8) / BUSES, row % BUSES, 9'(tag), unique_data(9'(tag)), 1'b0);
          tags.push_back(tag);
        end
        while (current < base + 14)
          wait_cycles(1);
        for (int i = 0; i < tags.size(); i++)
          void'(plan_source(current + 1 + i / SLOTS, i % SLOTS, 9'(tags[tags.size() - 1 - i]), 0, 1'b0, 1'b0));
        wait_cycles(80);
      end
      case_passed("merge_readback", errors);
    endtask

    // The cache is filled with dirty values of one bank, and four writebacks
    // of another bank then evict four of them on one edge. Edges count from
    // the start of the pass. A row marked for reading has its source
    // registered four edges before the drain that the first pass saw, so
    // that its read is registered one edge before the drain.
    task automatic eviction_burst(int bank, longint drains [64], bit reading [64], output longint insert,
                                  output longint seen_drains [64], output longint seen_reads [64], output int probes [$]);
      int entries = model.CACHE_ENTRIES;
      int tag;
      int slot = 0;
      int row;
      longint start;
      fresh_core();
      start = current;
      for (int i = 0; i < 64; i++) begin
        seen_drains[i] = -1;
        seen_reads[i] = -1;
      end
      for (int i = 0; i < entries; i++) begin
        tag = 8 * (8 + i) + bank;
        take_tag(tag, start + 3 + i / BUSES);
        tag_hold[tag] = 1'b1;
        plan_writeback(start + 3 + i / BUSES, i % BUSES, 9'(tag), unique_data(9'(tag)), 1'b0);
      end
      insert = 3 + entries / BUSES + 8;
      for (int j = 0; j < BUSES; j++) begin
        tag = 8 * (8 + j) + (bank + 4) % 8;
        take_tag(tag, start + insert);
        tag_hold[tag] = 1'b1;
        plan_writeback(start + insert, j, 9'(tag), unique_data(9'(tag)), 1'b0);
      end
      for (int i = 0; i < 64; i++)
        if (reading[i]) begin
          probes.push_back(plan_source(start + drains[i] - 5, slot, 9'(8 * i + bank), 2, 1'b0, 1'b0));
          slot++;
        end
      while (current < start + insert + 24) begin
        row = model_drain(bank);
        if (row >= 0)
          seen_drains[row] = current - start;
        for (int i = 0; i < 64; i++)
          if (model_read(bank, i))
            seen_reads[i] = current - start;
        wait_cycles(1);
      end
    endtask

    // merge_write_registers: reads whose SRAM access meets their own backing
    // write in the write registers, drained on the same edge, with no slot of
    // the row left. A first pass in each bank finds the drain edges, and the
    // second reads every row that has left the cache four edges before its drain.
    task automatic case_merge_write_registers();
      int errors = error_count;
      longint drains [64];
      longint seen_drains [64];
      longint seen_reads [64];
      longint insert;
      bit reading [64];
      int probes [$];
      int met;
      set_mode(1'b1, 1'b1, 2);
      for (int bank = 0; bank < 8; bank++) begin
        for (int i = 0; i < 64; i++)
          reading[i] = 1'b0;
        eviction_burst(bank, drains, reading, insert, seen_drains, seen_reads, probes);
        drains = seen_drains;
        for (int i = 0; i < 64; i++)
          reading[i] = drains[i] >= 0 && drains[i] - 4 >= insert + 2;
        eviction_burst(bank, drains, reading, insert, seen_drains, seen_reads, probes);
        met = 0;
        for (int i = 0; i < 64; i++)
          if (reading[i]) begin
            expect_true(seen_drains[i] == drains[i] && seen_reads[i] == drains[i] - 1,
                        $sformatf("merge_write_registers: bank %0d row %0d drained at %0d (first pass %0d) and was read at %0d",
                                  bank, i, seen_drains[i], drains[i], seen_reads[i]));
            met++;
          end
        expect_true(met > 0, $sformatf("merge_write_registers: no row of bank %0d left the cache early enough", bank));
        foreach (probes[i])
          expect_true(probe_result[probes[i]] == DELIVERED,
                      $sformatf("merge_write_registers: bank %0d tag %0d got no operand", bank, probe_tag[probes[i]]));
      end
      case_passed("merge_write_registers", errors);
    endtask

    // merge_pressure: write-back traffic crowded onto one bank, with reads of
    // its recently evicted values while their backing writes still wait
    task automatic case_merge_pressure();
      int errors = error_count;
      int tags [$];
      set_mode(1'b1, 1'b1, 2);
      fresh_core();
      for (int round = 0; round < 2; round++) begin
        profile_default();
        source_percent = 80;
        window_percent = 20;
        reset_tag_percent = 0;
        recent_bank_percent = 60;
        writeback_percent = 100;
        hot_bank = 3 + 2 * round;
        hot_bank_percent = 85;
        lifetime_min = 30;
        lifetime_max = 90;
        long_lived_percent = 0;
        free_percent = 40;
        traffic_on();
        wait_cycles(250);
        traffic_off();
        while (plans_pending())
          wait_cycles(1);
      end
      for (int i = 0; i < live_size; i++)
        if (live_members[i] >= 64)
          tags.push_back(live_members[i]);
      quiesce(8);
      churn(60, -1);
      read_back(tags);
      check_counters("merge_pressure");
      case_passed("merge_pressure", errors);
    endtask

    // test_mode: both resets bypass their synchronizers
    task automatic case_test_mode();
      int errors = error_count;
      quiesce(8);
      next_test_mode = 1'b1;
      reset_delay = 0;
      wait_cycles(2);
      profile_default();
      traffic_on();
      wait_cycles(40);
      core_reset(16, 1);
      wait_stall_low(10);
      wait_cycles(40);
      fabric_reset(4);
      wait_cycles(40);
      check_counters("test_mode");
      next_test_mode = 1'b0;
      wait_cycles(2);
      reset_delay = 2;
      case_passed("test_mode", errors);
    endtask

    // counter_snapshot: counter and STATUS reads in mid-traffic. The request
    // toggle leaves at the end of the read's first data-phase cycle, and the
    // word is the value before the third clk edge after it.
    task automatic case_counter_snapshot();
      int errors = error_count;
      logic [31:0] value;
      logic [31:0] expected;
      int id;
      int counter;
      longint load;
      profile_default();
      late_percent = 2;
      traffic_on();
      wait_cycles(30);
      for (int i = 0; i < 40; i++) begin
        counter = random_below(7);
        ahb_read(counter == 6 ? STATUS_ADDRESS : COUNTER_ADDRESS + 12'(4 * counter), value);
        id = (ahb_next_id - 1) % AHB_IDS;
        expect_waits(id, 4, 6, "read in mid-traffic");
        load = core_load_edge(ahb_address_time[id] + 2 * HCLK_HALF_NS);
        expected = counter == 6 ? {30'd0, sticky_history[(load - 1) % RING]} : counter_history[(load - 1) % RING][32*counter +: 32];
        expect_true(value == expected,
                    $sformatf("counter_snapshot: %s reads %0d, the model had %0d before edge %0d",
                              counter == 6 ? "STATUS" : counter_name(counter), value, expected, load));
        wait_cycles(random_range(1, 12));
      end
      check_counters("counter_snapshot");
      case_passed("counter_snapshot", errors);
    endtask

    // Whether iq_stall will be high in the next cycle, from the model's state
    function automatic bit stall_ahead();
      return model.core_reset || model.stall_condition();
    endfunction

    // stall_split: four writebacks a cycle to one bank until iq_stall rises,
    // then exactly the 32 writebacks that the stall bound allows, on all four
    // buses for the first spread cycles of the stall and then one a cycle on
    // each bus of tail_buses. No backing write may be lost, and every value
    // must come back from the bank once the cache has dropped it.
    task automatic stall_split(int level, int bank, int spread, logic [3:0] tail_buses);
      int errors = error_count;
      string name = $sformatf("stall_split level %0d bank %0d spread %0d tail %b", level, bank, spread, tail_buses);
      int written [$];
      int tag;
      int left = STALL_BOUND;
      longint start;
      longint rise = -1;
      longint when;
      logic [31:0] value;
      set_mode(1'b1, 1'b0, level);
      fresh_core();

      // The bank's mapped tags are freed as well, since the longer bursts
      // before a stall at STALL_LEVEL 2 need more than its 56 other tags
      for (int row = 0; row < 8; row++)
        plan_free(current + 1 + row / LANES, row % LANES, 9'(8 * row + bank));
      wait_cycles(6);

      start = current;
      queue_peak = 0;
      while (left > 0 && current < start + 200) begin
        when = current + 1;
        if (rise < 0 && stall_ahead())
          rise = when;
        for (int j = 0; j < BUSES && left > 0; j++) begin
          if (rise >= 0 && when - rise >= spread && !tail_buses[j])
            continue;
          tag = produce(when, j, bank, 1'b1);
          if (tag < 0) begin
            fail($sformatf("%s: bench: no free tag in bank %0d", name, bank));
            left = 0;
          end
          else begin
            written.push_back(tag);
            if (rise >= 0)
              left--;
          end
        end
        wait_cycles(1);
      end
      expect_true(rise >= 0 && left == 0, $sformatf("%s: the burst did not raise iq_stall", name));
      wait_cycles(4);
      wait_stall_low(STALL_LIMIT);
      quiesce(8);
      $display("%s: %0d writes, iq_stall from cycle %0d, longest queue %0d", name, written.size(), rise - start, queue_peak);

      read_counter(OVERFLOW, value);
      expect_true(value == 0, $sformatf("%s: OVERFLOW_COUNT reads %0d after %0d writes, %0d of them in the stall",
                                        name, value, written.size(), STALL_BOUND));
      ahb_read(STATUS_ADDRESS, value);
      expect_true(value[0] == 1'b0, $sformatf("%s: STATUS reads 0x%h", name, value));
      churn(60, bank);
      read_back_batches(written);
      check_counters(name);
      case_passed(name, errors);
    endtask

    // Reads of live tags, six at a time, each batch once the one before has
    // its operands, so that no slot has two replays waiting
    task automatic read_back_batches(int tags [$]);
      int probes [$];
      int waited;
      bit pending;
      int slot = 0;
      foreach (tags[i]) begin
        if (tag_state[tags[i]] == TAG_LIVE) begin
          probes.push_back(plan_source(current + 2, slot, 9'(tags[i]), 0, 1'b0, 1'b0));
          slot++;
        end
        if (slot == SLOTS || (i == tags.size() - 1 && slot > 0)) begin
          waited = 0;
          do begin
            wait_cycles(1);
            waited++;
            pending = 1'b0;
            foreach (probes[k])
              if (probe_result[probes[k]] == WAITING)
                pending = 1'b1;
          end while (pending && waited < 100);
          expect_true(!pending, "bench: a read-back source got no operand in 100 cycles");
          probes.delete();
          slot = 0;
        end
      end
    endtask

    // Whether bus 1's overflow queue holds a write for bank 0, in the model
    function automatic bit bank_zero_queued();
      for (int position = 0; position < int'(model.overflow_count[1]); position++)
        if (model.overflow_valid[model.OVERFLOW_DEPTH + position] && model.overflow_tag[model.OVERFLOW_DEPTH + position][2:0] == 3'd0)
          return 1'b1;
      return 1'b0;
    endfunction

    // blocked_read: at STALL_LEVEL 2, writes through on bus 1 to bank 0, one a
    // cycle, with two more on bus 0 at the start. The bus-0 writes take two of
    // the bank's drains, which leaves bus 1 with both slots of its pair and
    // one write in its overflow queue. From then on bus 1 alone is drained and
    // its queue stays at one write, below the level. Tag 320 of bank 0, in its
    // bank only, then misses and is queued behind that write. Its read is
    // held, so iq_stall must rise, the stream pauses while it is high, the
    // queue empties, and the read goes out. Each value is freed once it has
    // reached its bank.
    task automatic case_blocked_read();
      int errors = error_count;
      int written [$];
      int tag;
      int lane;
      int probe = -1;
      int steady = 0;
      int stall_length = 0;
      int paused = 0;
      int replays;
      bit early_stall = 1'b0;
      bit held = 1'b0;
      bit delivered;
      string outcome;
      longint start;
      longint queued = -1;
      longint when;
      set_mode(1'b1, 1'b0, 2);
      fresh_core();

      // Tag 320 written through, then dropped from the cache by other banks
      take_tag(320, current + 3);
      tag_hold[320] = 1'b1;
      plan_writeback(current + 3, 2, 9'd320, unique_data(9'd320), 1'b0);
      wait_cycles(8);
      churn(60, 0);
      quiesce(8);
      expect_true(model.store_known[320] && model.store_data[320] === tag_value[320] && !model.cached[320],
                  "blocked_read: tag 320 is not in its bank alone");

      start = current + 1;
      while (current < start + 3 * REPLAY_BOUND + 60 && (probe < 0 || probe_result[probe] == WAITING)) begin
        when = current + 1;

        // The source goes once bus 1's queue has held one write for eight cycles
        if (probe < 0) begin
          if (model.overflow_count[0] == 0 && model.overflow_count[1] == 1 && model.overflow_count[2] == 0
              && model.overflow_count[3] == 0 && bank_zero_queued())
            steady++;
          else
            steady = 0;
          if (steady == 8)
            probe = plan_source(when, 0, 9'd320, 2, 1'b0, 1'b0);
        end
        else if (queued < 0 && probe_first[probe] >= 0)
          queued = probe_first[probe] + 2;

        // iq_stall is registered from the state of the cycle before
        if (iq_stall === 1'b1) begin
          if (queued < 0 || current <= queued)
            early_stall = 1'b1;
          else
            stall_length++;
        end
        if (current == queued)
          held = model.miss_count[0] != 3'd0 && bank_zero_queued();

        // Stream, paused while iq_stall is high
        if (when < start + 2)
          written.push_back(produce(when, 0, 0, 1'b1));
        if (iq_stall !== 1'b1)
          written.push_back(produce(when, 1, 0, 1'b1));
        else if (probe >= 0)
          paused++;

        // Values that have reached the bank are freed
        lane = 0;
        for (int i = 0; i < written.size() && lane < LANES; i++) begin
          tag = written[i];
          if (tag >= 0 && tag_state[tag] == TAG_LIVE && model.store_known[tag] && model.store_data[tag] === tag_value[tag]) begin
            plan_free(when, lane, 9'(tag));
            written.delete(i);
            i--;
            lane++;
          end
        end
        wait_cycles(1);
      end

      delivered = probe >= 0 && probe_result[probe] == DELIVERED;
      replays = probe < 0 ? 0 : delivered ? probe_hit_try[probe] : probe_tries[probe] - 1;
      outcome = delivered ? "delivered" : "not delivered";
      $display("blocked_read: tag 320 %s after %0d replays, %0d cycles after its miss was queued, iq_stall high for %0d cycles, %0d writes held back",
               outcome, replays, current - queued, stall_length, paused);
      expect_true(probe >= 0, "blocked_read: bus 1's overflow queue never settled at one bank-0 write");
      expect_true(!early_stall, "blocked_read: iq_stall rose before the miss was queued");
      expect_true(held, "blocked_read: no bank-0 write in bus 1's overflow queue when the miss was queued");
      expect_true(stall_length > 0, "blocked_read: iq_stall stayed low while the queued read was held");
      expect_true(delivered && replays <= REPLAY_BOUND,
                  $sformatf("blocked_read: tag 320 not delivered within %0d replays", REPLAY_BOUND));
      expect_true(!delivered || replays > 1, "blocked_read: tag 320 delivered on its first replay, so its read was not held");
      quiesce(8);
      check_counters("blocked_read");
      case_passed("blocked_read", errors);
    endtask

    // Time of clk edge n, from the last edge and the period as simulated
    function automatic realtime clk_edge_at(longint n);
      realtime period = edge_time[cycle % RING] - edge_time[(cycle - 1) % RING];
      return edge_time[cycle % RING] + real'(n - cycle) * period;
    endfunction

    // Power cycle: hresetn sampled low by exactly four hclk edges and
    // released fabric_phase after the last of them, and rst_n sampled low by
    // exactly sixteen clk edges and released core_offset after hresetn. Both
    // pins move at exact times, away from the bench's drive edges, and the
    // bench keeps its books as for any core reset.
    task automatic power_cycle(realtime fabric_phase, realtime core_offset, realtime clk_phase);
      realtime fabric_release;
      realtime core_release;
      realtime hclk_edge;
      realtime best;
      realtime phase;
      longint last_low;
      longint edges_ahead;
      longint n;

      // Of the next eight hclk edges, the one whose next clk edge comes
      // nearest to clk_phase after it
      edges_ahead = longint'($ceil(($realtime + 40.0 - hclk_first_ns) / (2.0 * HCLK_HALF_NS)));
      best = 100.0;
      for (longint k = edges_ahead; k < edges_ahead + 8; k++) begin
        n = cycle;
        while (clk_edge_at(n) <= hclk_first_ns + real'(k) * 2.0 * HCLK_HALF_NS)
          n++;
        phase = clk_edge_at(n) - (hclk_first_ns + real'(k) * 2.0 * HCLK_HALF_NS);
        if ((phase > clk_phase ? phase - clk_phase : clk_phase - phase) < best) begin
          best = phase > clk_phase ? phase - clk_phase : clk_phase - phase;
          hclk_edge = hclk_first_ns + real'(k) * 2.0 * HCLK_HALF_NS;
        end
      end
      fabric_release = hclk_edge + fabric_phase;
      core_release = fabric_release + core_offset;
      for (longint n = cycle; n < cycle + 64; n++)
        if (clk_edge_at(n) > core_release - 0.1 && clk_edge_at(n) < core_release + 0.1)
          core_release = core_release + 0.2;
      last_low = cycle;
      while (clk_edge_at(last_low + 1) < core_release)
        last_low++;
      power_at[0] = clk_edge_at(last_low - 16) + 0.3;
      power_at[1] = fabric_release - fabric_phase - 12.0 - 0.5;
      power_at[2] = core_release;
      power_at[3] = fabric_release;
      if (power_at[0] < $realtime + 2.0 || power_at[1] < $realtime + 2.0)
        fail("bench: power cycle planned too late");
      power_hold = 1'b1;
      for (int i = 0; i < 4; i++)
        power_due[i] = 1'b1;

      // Core side as core_reset keeps it
      while (current < last_low - 16)
        wait_cycles(1);
      reset_fall_cycle = current;
      reset_rise_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
      reset_active = 1'b1;
      fabric_reset_left = 1000;
      traffic_off();
      abandon_in_flight();
      plans_clear();
      rename_reset();
      last_writeback_cycle = -1000;
      last_stall_cycle = -1000;
      control_value = CONTROL_RESET;
      while (current < last_low)
        wait_cycles(1);
      reset_rise_cycle = current;
      reset_active = 1'b0;
      seen_hits = 0;
      seen_misses = 0;
      seen_late = 0;
      counting = CONTROL_RESET[0];
      exec_resume_cycle = current + 4;
      while (power_due[2] || power_due[3])
        wait_cycles(1);
      next_rst_n = 1'b1;
      fabric_reset_left = 0;
      power_hold = 1'b0;
    endtask

    // After a power-up: sources alone from the first cycle in which iq_stall
    // is low, which must stay low; then mixed traffic, and the counters
    // against the answers the bench saw
    task automatic after_power_up(string name);
      int errors = error_count;
      longint fall = reset_rise_cycle + 1 + reset_delay;
      profile_default();
      window_percent = 0;
      reset_tag_percent = 100;
      source_percent = 60;
      random_sources = 1'b1;
      while (current < fall + 40) begin
        if (current >= fall)
          expect_true(iq_stall === 1'b0, $sformatf("%s: iq_stall is high %0d edges after it fell, with every queue empty",
                                                   name, current - fall));
        wait_cycles(1);
      end
      profile_default();
      traffic_on();
      wait_cycles(120);
      check_counters(name);
      expect_true(first_source_probe >= 0 && probe_first[first_source_probe] == first_source_cycle + 1
                  && probe_first[first_source_probe] == fall + 1,
                  $sformatf("%s: no source in the first cycle after iq_stall fell", name));
      case_passed(name, errors);
    endtask

    // power_up: both resets low from time zero, from the random start that
    // the run's plusargs ask the simulator for, with the clocks starting as
    // the plusargs say. Each reset is released at its minimum length, rst_n
    // 18.5 ns after clk starts (between its 16th and 17th edges) and hresetn
    // 0.5 ns after its 4th hclk edge, so with clk from time zero and hclk
    // from 6 ns both rise at 18.5 ns. Then power cycles in other orders of
    // release, from states that the bench sets up. Before each, CONTROL is
    // written once or twice, so that the request toggle towards the core is
    // set for one of the two. The value written differs from CONTROL's reset
    // value only in STALL_LEVEL, which nothing shows while the queues are
    // empty, because the core may take a value that CONTROL held ahead of its
    // reload.
    task automatic run_power_up();
      realtime phases [7] = '{0.5, 3.5, 0.5, 0.5, 0.5, 0.5, 2.0};
      realtime offsets [7] = '{0.0, 0.0, -1.0, 2.3, 4.0, -4.0, -12.0};
      engine_on = 1'b1;
      reset_fall_cycle = 0;
      reset_rise_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
      reset_active = 1'b1;
      fabric_reset_left = 1000;
      power_hold = 1'b1;
      power_at[2] = clk_start_ns + 18.5;
      power_at[3] = hclk_first_ns + 12.5;
      power_due[2] = 1'b1;
      power_due[3] = 1'b1;
      arm_first_source = 1'b1;
      wait_cycles(4);
      compare_on = 1'b1;
      while (power_due[2] || power_due[3])
        wait_cycles(1);
      reset_rise_cycle = 16;
      reset_active = 1'b0;
      next_rst_n = 1'b1;
      fabric_reset_left = 0;
      power_hold = 1'b0;
      rename_reset();
      plans_clear();
      judging = 1'b1;
      counting = 1'b1;
      exec_resume_cycle = reset_rise_cycle + 4;
      after_power_up($sformatf("power_up from a random start, clk from %0.1f ns, hclk from %0.1f ns", clk_start_ns, hclk_first_ns));

      for (int order = 0; order < 7; order++)
        for (int run = 0; run < 4; run++) begin
          int sends = 1 + run % 2;
          realtime clk_phase = run < 2 ? 0.86 : 0.29;
          for (int i = 0; i < sends; i++) begin
            write_control(32'h0000_0203, 0);
            wait_cycles(20);
          end
          arm_first_source = 1'b1;
          first_source_probe = -1;
          power_cycle(phases[order], offsets[order], clk_phase);
          after_power_up($sformatf("power_up clk %0.2f ns after hclk, hresetn %0.1f ns after an hclk edge, rst_n %0.1f ns after it, %0d sends before",
                                   clk_phase, phases[order], offsets[order], sends));
        end
    endtask

    // Runs
    task automatic run_workload();
      int errors;
      logic [31:0] dead;
      longint stalls_before;
      start_up();
      measuring = 1'b1;

      // Eight reads on one edge
      peak_burst();

      // Long-lived values, written through so that their eviction costs nothing
      set_mode(1'b1, 1'b0, 2);
      for (int i = 0; i < 40; i++) begin
        if (iq_stall !== 1'b1)
          for (int j = 0; j < BUSES; j++) begin
            int tag = produce(current + 3, j, -1, 1'b1);
            if (tag >= 0)
              tag_long[tag] = 1'b1;
          end
        wait_cycles(1);
      end
      quiesce(8);

      // Sustained phase: six sources that hit and four writebacks every cycle.
      // Consumers come one and two cycles before their producer, and each
      // value is freed as soon as rename may, still cached.
      errors = error_count;
      set_mode(1'b1, 1'b1, 2);
      profile_default();
      source_percent = 100;
      window_percent = 100;
      window_oldest = 1;
      window_newest = 2;
      writeback_percent = 100;
      writeback_lead_min = 3;
      writeback_lead_max = 3;
      lifetime_min = 4;
      lifetime_max = 4;
      long_lived_percent = 0;
      free_percent = 100;
      stalls_before = stall_cycles;
      traffic_on();
      wait_cycles(10);
      phase_start = current;
      phase_end = 64'h7FFF_FFFF_FFFF_FFFF;
      wait_cycles(1500);
      phase_end = current;
      traffic_off();
      quiesce(8);
      expect_true(hit_operands == 6 * (phase_end - phase_start),
                  $sformatf("workload: %0d hit operands in %0d cycles", hit_operands, phase_end - phase_start));
      expect_true(writebacks_measured == 4 * (phase_end - phase_start),
                  $sformatf("workload: %0d writebacks in %0d cycles", writebacks_measured, phase_end - phase_start));
      expect_true(stall_cycles == stalls_before,
                  $sformatf("workload: iq_stall was high for %0d cycles of the sustained phase", stall_cycles - stalls_before));
      case_passed("sustained", errors);

      // Misses of the long-lived values, evicted by now
      errors = error_count;
      wait_cycles(70);
      miss_stream(12, 1'b1);
      case_passed("workload misses", errors);

      // Mixed traffic
      errors = error_count;
      profile_default();
      late_percent = 1;
      squash_percent = 5;
      duplicate_percent = 3;
      traffic_on();
      wait_cycles(600);
      check_counters("workload");
      read_counter(DEAD_WRITE, dead);
      expect_true(dead != 0, "workload: no dead writes were counted");
      case_passed("workload mixed", errors);
      measuring = 1'b0;

      $display("FIGURE hit_operands_per_cycle %0.3f", real'(hit_operands) / real'(phase_end - phase_start));
      $display("FIGURE writebacks_per_cycle %0.3f", real'(writebacks_measured) / real'(phase_end - phase_start));
      $display("FIGURE peak_backing_reads_per_cycle %0d", peak_reads);
      $display("FIGURE max_hitmiss_latency_cycles %0d", max_hitmiss_latency);
      $display("FIGURE max_hit_latency_cycles %0d", max_hit_latency);
      $display("FIGURE max_miss_latency_cycles %0d", max_miss_latency);
      $display("FIGURE dead_writes %0d", dead);
      $display("FIGURE sustained_start_ns %0.1f", real'(phase_start) * period_ns);
      $display("FIGURE sustained_end_ns %0.1f", real'(phase_end) * period_ns);
    endtask

    task automatic run_directed();
      start_up();
      case_victim_old_tag();
      case_writeback_sweep();
      case_fill_readers();
      case_miss_stream();
      case_peak_reads();
      case_conflict_replay();
      case_unwritten_reset_tag();
      case_two_source_replay();
      case_free_while_cached();
      case_free_vs_writeback();
      case_wrong_path_miss();
      case_freed_in_flight();
      case_miss_queue_full();
      case_miss_queue_starvation();
      check_counters("directed");
    endtask

    task automatic run_overflow();
      start_up();
      case_one_bank_burst();
      case_replay_during_stall();
      case_two_per_bank();
      case_slow_load_dependents();
      case_mode_change_stall();
      case_free_lane_reuse();
      case_merge_readback();
      case_merge_write_registers();
      case_merge_pressure();
      case_beyond_contract();
    endtask

    task automatic run_resets();
      case_reset_gates_closed();
      case_first_inserts();
      for (int round = 0; round < 3; round++)
        case_core_reset_alone(round);
      for (int round = 0; round < 2; round++)
        case_fabric_reset_alone(round);
      case_both_resets();
      case_test_mode();
      case_counter_read_resets();
    endtask

    task automatic run_stall_split();
      start_up();
      stall_split(1, 6, 0, 4'b0001);
      stall_split(1, 6, 0, 4'b1000);
      stall_split(1, 2, 2, 4'b0010);
      stall_split(1, 5, 5, 4'b0100);
      stall_split(1, 1, 0, 4'b0011);
      stall_split(2, 6, 0, 4'b0001);
      stall_split(2, 0, 1, 4'b0100);
      stall_split(2, 3, 3, 4'b1000);
      stall_split(2, 7, 0, 4'b0110);
      stall_split(2, 4, 8, 4'b0000);
    endtask

    task automatic run_blocked_read();
      start_up();
      case_blocked_read();
    endtask

    task automatic run_ahb();
      start_up();
      background_traffic = 1'b1;
      case_registers();
      case_register_sequences();
      case_counters();
      case_counter_snapshot();
      case_mode_changes();
    endtask

    // Random traffic in rounds, with mode changes and resets between them
    task automatic run_random();
      int errors = error_count;
      start_up();
      background_traffic = 1'b1;
      for (int round = 0; round < 14; round++) begin
        profile_default();
        source_percent = random_range(30, 100);
        window_percent = random_range(20, 80);
        reset_tag_percent = random_range(0, 20);
        writeback_percent = random_range(30, 100);
        writeback_lead_max = random_range(3, 8);
        lifetime_min = random_range(5, 10);
        lifetime_max = lifetime_min + random_range(0, 60);
        long_lived_percent = random_range(0, 20);
        squash_percent = random_range(0, 8);
        duplicate_percent = random_range(0, 5);
        late_percent = random_range(0, 2);
        free_percent = random_range(20, 100);
        if (chance(40)) begin
          hot_bank = random_below(8);
          hot_bank_percent = random_range(20, 80);
          recent_bank_percent = random_range(0, 30);
        end
        set_mode(1'b1, 1'(random_below(2)), random_range(1, 2));
        traffic_on();
        wait_cycles(random_range(150, 300));
        case (random_below(5))
          0: core_reset(16 + random_below(8), random_below(3));
          1: fabric_reset(4 + random_below(3));
          2: set_mode(1'b1, 1'(random_below(2)), random_range(1, 2));
          default: ;
        endcase
        wait_cycles(random_range(100, 200));
        check_counters($sformatf("random round %0d", round));
      end
      case_passed("random", errors);
    endtask

    // Summary and verdict
    task automatic finish_run();
      $display("SUMMARY test %s seed %0d: %0d cycles, %0d sources, %0d writebacks, %0d frees, %0d AHB transfers (%0d ERROR)",
               test_name, seed, cycle, sources_sent, writebacks_sent, frees_sent, ahb_transfers, ahb_errors_seen);
      $display("SUMMARY %0d stall episodes, %0d stall cycles, longest %0d; %0d conflict-free misses; longest miss %0d cycles",
               stall_episodes, stall_cycles, longest_stall, conflict_free_misses, max_any_miss_latency);
      $display("SUMMARY %0d checks, %0d model mismatches, %0d cases passed, %0d errors; longest AHB wait %0d cycles",
               check_count, mismatch_count, passed_cases, error_count, max_counter_waits);
      $display("FIGURE cycles %0d", cycle);
      if (error_count == 0 && passed_cases > 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask

    task automatic watchdog();
      fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog_cycles));
      finish_run();
    endtask

    task automatic main();
      engine_on = 1'b0;
      compare_on = 1'b0;
      judging = 1'b0;
      counting = 1'b0;
      measuring = 1'b0;
      next_model_held = 1'b0;
      next_rst_n = 1'b0;
      next_mode_apply = 1'b0;
      next_test_mode = 1'b0;
      reset_delay = 2;
      next_hresetn = 1'b0;
      next_hsel = 1'b0;
      next_htrans = 2'b00;
      next_haddr = 12'd0;
      next_hwrite = 1'b0;
      next_hsize = 3'b010;
      next_hwdata = 32'd0;
      // Idle lanes carry junk, which the block must ignore
      drive_src_valid = 6'd0;
      drive_src_tag = {random_word(), random_word()};
      drive_free_valid = 4'd0;
      drive_free_tag = {random_word(), random_word()};
      drive_wb_valid = 4'd0;
      drive_wb_tag = {random_word(), random_word()};
      for (int j = 0; j < BUSES; j++)
        drive_wb_data[64*j +: 64] = {random_word(), random_word()};
      error_count = 0;
      check_count = 0;
      mismatch_count = 0;
      passed_cases = 0;
      probe_count = 1;
      data_serial = 0;
      stall_mask_until = -1;
      mode_apply_cycle = -1;
      reset_fall_cycle = -1;
      reset_rise_cycle = -1;
      reset_active = 1'b0;
      exec_resume_cycle = 0;
      beyond_contract = 1'b0;
      last_writeback_cycle = -1000;
      last_stall_cycle = -1000;
      stall_previous = 1'b0;
      stall_fell_now = 1'b0;
      arm_first_source = 1'b0;
      first_source_probe = -1;
      first_source_cycle = -1;
      stall_episodes = 0;
      longest_stall = 0;
      stall_cycles = 0;
      hit_operands = 0;
      writebacks_measured = 0;
      peak_reads = 0;
      max_hitmiss_latency = 0;
      max_hit_latency = 0;
      max_miss_latency = 0;
      max_any_miss_latency = 0;
      conflict_free_misses = 0;
      sources_sent = 0;
      writebacks_sent = 0;
      frees_sent = 0;
      seen_hits = 0;
      seen_misses = 0;
      seen_late = 0;
      phase_start = 0;
      phase_end = 1;
      address_active = 1'b0;
      data_active = 1'b0;
      accept_previous = 1'b0;
      bus_data_ours = 1'b0;
      bus_other_ready = 1'b1;
      other_wait_left = 0;
      fabric_reset_left = 0;
      background_traffic = 1'b0;
      ahb_next_id = 0;
      ahb_accepted_count = 0;
      ahb_trans = 2'b10;
      ahb_transfers = 0;
      ahb_errors_seen = 0;
      control_value = CONTROL_RESET;
      profile_default();
      traffic_off();
      rename_reset();
      plans_clear();
      for (int index = 0; index < RING; index++) begin
        apply_plan[index] = 1'b0;
        edge_time[index] = 0.0;
        for (int k = 0; k < SLOTS; k++) begin
          record_valid[index][k] = 1'b0;
          record_hit[index][k] = 1'b0;
        end
      end
      for (int id = 0; id < AHB_IDS; id++) begin
        ahb_done[id] = 1'b0;
        ahb_waits[id] = 0;
      end
      last_apply_cycle = -1;
      fabric_reset_edges = 0;
      bus_in_reset = 1'b0;
      data_waits = 0;
      error_first_seen = 1'b0;
      stall_start = 0;
      stall_writebacks = 0;
      max_counter_waits = 0;
      window_count = 0;
      current = 0;
      queue_peak = 0;

      test_name = "workload";
      void'($value$plusargs("test=%s", test_name));
      seed = 1;
      void'($value$plusargs("seed=%d", seed));
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
      watchdog_cycles = 40000;

      case (test_name)
        "workload": run_workload();
        "directed": run_directed();
        "overflow": run_overflow();
        "resets": run_resets();
        "ahb": run_ahb();
        "random": run_random();
        "stall_split": run_stall_split();
        "blocked_read": run_blocked_read();
        "power_up": run_power_up();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
      finish_run();
    endtask

  endclass

  Bench bench;

  // Ports are driven from module code only: the simulator does not follow
  // the nets that a class method writes into combinational logic.
  always @(negedge clk) begin
    if (engine_on)
      bench.engine_step();
    #0.05;
    if (!power_hold)
      rst_n = next_rst_n;
    model_held = next_model_held;
    model_mode_apply = next_mode_apply;
    test_mode = next_test_mode;
    iq_src_valid = drive_src_valid;
    iq_src_tag = drive_src_tag;
    rn_free_valid = drive_free_valid;
    rn_free_tag = drive_free_tag;
    wb_valid = drive_wb_valid;
    wb_tag = drive_wb_tag;
    wb_data = drive_wb_data;
  end

  always @(negedge hclk) begin
    bench.bus_drive();
    if (!power_hold)
      hresetn = next_hresetn;
    hsel = next_hsel;
    htrans = next_htrans;
    haddr = next_haddr;
    hwrite = next_hwrite;
    hsize = next_hsize;
    hwdata = next_hwdata;
    hready_from_this = bus_data_ours;
    hready_from_other = bus_other_ready;
    #(BUS_SETTLE_NS);
    bench.bus_sample();
    bench.background_step();
  end

  always @(posedge clk)
    if (cycle == watchdog_cycles)
      bench.watchdog();

  // The resets run starts the design from its own state, without a reset
  initial begin
    rst_n = $test$plusargs("test=resets");
    hresetn = $test$plusargs("test=resets");
    model_held = $test$plusargs("test=resets");
    model_mode_apply = 1'b0;
    iq_src_valid = 6'd0;
    iq_src_tag = 54'd0;
    rn_free_valid = 4'd0;
    rn_free_tag = 36'd0;
    wb_valid = 4'd0;
    wb_tag = 36'd0;
    wb_data = 256'd0;
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 12'd0;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = 32'd0;
    hready_from_this = 1'b0;
    hready_from_other = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'd0;
    bench = new;
    bench.main();
  end

endmodule
