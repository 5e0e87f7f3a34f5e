// Integer register cache and bypass scoreboard, top level

module register_cache #(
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
  // The flow stitches the chains after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  localparam int V = $clog2(CACHE_ENTRIES);

  assign scan_out = '0;

  // Core reset
  logic reset;

  reset_sync u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (test_mode),
    .reset_out  (reset)
  );

  // Unit interfaces
  logic [5:0]                 search_valid;
  logic [53:0]                search_tag;
  logic [5:0]                 cam_hit;
  logic [5:0]                 ready_bit;
  logic [5:0]                 read_hit;
  logic [11:0]                read_stage;
  logic [5:0]                 t1_hit;
  logic [5:0]                 t1_miss;
  logic [53:0]                t1_tag;
  logic [5:0]                 t1_cache_hit;
  logic [5:0]                 t1_fill_hit;
  logic [11:0]                t1_fill_stage;
  logic [3:0]                 fr1_valid;
  logic [35:0]                fr1_tag;
  logic [3:0]                 fr2_valid;
  logic [35:0]                fr2_tag;
  logic                       stall_request;

  logic [6*CACHE_ENTRIES-1:0] t1_match;
  logic [CACHE_ENTRIES-1:0]   entry_valid;
  logic [4*V-1:0]             victim;
  logic [3:0]                 insert_valid;
  logic [35:0]                insert_tag;
  logic [255:0]               insert_data;
  logic [3:0]                 insert_dirty;
  logic [3:0]                 evict_valid;
  logic [35:0]                evict_tag;
  logic [383:0]               t2_data;
  logic [255:0]               wb2_data;
  logic [4*CACHE_ENTRIES-1:0] victim_onehot;
  logic [255:0]               victim_data;
  logic [3:0]                 free_cached;

  logic [53:0]                t3_tag;
  logic [5:0]                 t3_fill_hit;
  logic [11:0]                t3_fill_stage;
  logic [5:0]                 fill_hit;
  logic [383:0]               fill_data;

  logic [7:0]                 read_valid;
  logic [47:0]                read_row;
  logic [7:0]                 bank_blocked;
  logic [7:0]                 read_waiting;
  logic [7:0]                 bank_fill_valid;
  logic [47:0]                bank_fill_row;
  logic [511:0]               bank_fill_data;
  logic [31:0]                feed_valid;
  logic [23:0]                feed_row;
  logic [255:0]               feed_data;
  logic [31:0]                pair_free;
  logic [3:0]                 drain_favour;
  logic [31:0]                free_valid;
  logic [23:0]                free_row;
  logic [23:0]                bank_drop_count;
  logic [2:0]                 overflow_drop_count;

  logic [2:0]                 hit_increment;
  logic [2:0]                 miss_increment;
  logic [2:0]                 dead_write_increment;
  logic [3:0]                 conflict_increment;
  logic [2:0]                 overflow_increment;
  logic [2:0]                 late_increment;
  logic                       hold_enable;
  logic [1:0]                 stall_level;

  // West strip
  source_stage u_source_stage (
    .clk           (clk),
    .reset         (reset),
    .iq_src_valid  (iq_src_valid),
    .iq_src_tag    (iq_src_tag),
    .iq_hit        (iq_hit),
    .iq_miss       (iq_miss),
    .iq_stall      (iq_stall),
    .rn_free_valid (rn_free_valid),
    .rn_free_tag   (rn_free_tag),
    .search_valid  (search_valid),
    .search_tag    (search_tag),
    .cam_hit       (cam_hit),
    .ready_bit     (ready_bit),
    .read_hit      (read_hit),
    .read_stage    (read_stage),
    .t1_hit        (t1_hit),
    .t1_miss       (t1_miss),
    .t1_tag        (t1_tag),
    .t1_cache_hit  (t1_cache_hit),
    .t1_fill_hit   (t1_fill_hit),
    .t1_fill_stage (t1_fill_stage),
    .fr1_valid     (fr1_valid),
    .fr1_tag       (fr1_tag),
    .fr2_valid     (fr2_valid),
    .fr2_tag       (fr2_tag),
    .stall_request (stall_request)
  );

  // Cache core
  tag_cam #(
    .CACHE_ENTRIES (CACHE_ENTRIES)
  ) u_tag_cam (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .hold_enable  (hold_enable),
    .search_valid (search_valid),
    .search_tag   (search_tag),
    .cam_hit      (cam_hit),
    .t1_match     (t1_match),
    .insert_valid (insert_valid),
    .insert_tag   (insert_tag),
    .victim       (victim),
    .insert_dirty (insert_dirty),
    .evict_valid  (evict_valid),
    .evict_tag    (evict_tag),
    .entry_valid  (entry_valid),
    .fr1_valid    (fr1_valid),
    .fr1_tag      (fr1_tag)
  );

  cache_array #(
    .CACHE_ENTRIES (CACHE_ENTRIES)
  ) u_cache_array (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .t1_match     (t1_match),
    .t2_data      (t2_data),
    .insert_valid (insert_valid),
    .victim       (victim),
    .victim_onehot (victim_onehot),
    .wb2_data     (wb2_data),
    .victim_data  (victim_data)
  );

  replacement #(
    .CACHE_ENTRIES (CACHE_ENTRIES)
  ) u_replacement (
    .clk          (clk),
    .reset        (reset),
    .entry_valid  (entry_valid),
    .t1_match     (t1_match),
    .insert_valid (insert_valid),
    .victim       (victim),
    .victim_onehot (victim_onehot)
  );

  scoreboard u_scoreboard (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .search_valid (search_valid),
    .search_tag   (search_tag),
    .ready_bit    (ready_bit),
    .insert_valid (insert_valid),
    .insert_tag   (insert_tag),
    .insert_dirty (insert_dirty),
    .evict_valid  (evict_valid),
    .evict_tag    (evict_tag),
    .fr1_valid    (fr1_valid),
    .fr1_tag      (fr1_tag),
    .free_cached  (free_cached)
  );

  // East strip
  bypass_network u_bypass_network (
    .clk            (clk),
    .reset          (reset),
    .wb_valid       (wb_valid),
    .wb_tag         (wb_tag),
    .wb_data        (wb_data),
    .ex_opnd_valid  (ex_opnd_valid),
    .ex_opnd_data   (ex_opnd_data),
    .insert_valid   (insert_valid),
    .insert_tag     (insert_tag),
    .insert_data    (insert_data),
    .wb2_data       (wb2_data),
    .t1_hit         (t1_hit),
    .t1_tag         (t1_tag),
    .t1_cache_hit   (t1_cache_hit),
    .t1_fill_hit    (t1_fill_hit),
    .t1_fill_stage  (t1_fill_stage),
    .t2_data        (t2_data),
    .t3_tag         (t3_tag),
    .t3_fill_hit    (t3_fill_hit),
    .t3_fill_stage  (t3_fill_stage),
    .fill_hit       (fill_hit),
    .fill_data      (fill_data),
    .late_increment (late_increment),
    .fr1_valid      (fr1_valid),
    .fr1_tag        (fr1_tag),
    .fr2_valid      (fr2_valid),
    .fr2_tag        (fr2_tag)
  );

  fill_buffer u_fill_buffer (
    .clk             (clk),
    .reset           (reset),
    .bank_fill_valid (bank_fill_valid),
    .bank_fill_row   (bank_fill_row),
    .bank_fill_data  (bank_fill_data),
    .t3_tag          (t3_tag),
    .t3_fill_hit     (t3_fill_hit),
    .t3_fill_stage   (t3_fill_stage),
    .fill_hit        (fill_hit),
    .fill_data       (fill_data),
    .fr1_valid       (fr1_valid),
    .fr1_tag         (fr1_tag)
  );

  // Misses and backing banks
  miss_replay u_miss_replay (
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

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    backing_bank #(
      .BANK (bank)
    ) u_bank (
      .clk        (clk),
      .reset      (reset),
      .scan_en    (scan_en),
      .feed_valid (feed_valid[4*bank +: 4]),
      .feed_row   (feed_row),
      .feed_data  (feed_data),
      .pair_free  (pair_free[4*bank +: 4]),
      .favour     (drain_favour),
      .read_valid (read_valid[bank]),
      .read_row   (read_row[6*bank +: 6]),
      .fill_valid (bank_fill_valid[bank]),
      .fill_row   (bank_fill_row[6*bank +: 6]),
      .fill_data  (bank_fill_data[64*bank +: 64]),
      .free_valid (free_valid[4*bank +: 4]),
      .free_row   (free_row),
      .drop_count (bank_drop_count[3*bank +: 3])
    );
  end

  write_overflow u_write_overflow (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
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
    .favour             (drain_favour),
    .bank_blocked       (bank_blocked),
    .read_waiting       (read_waiting),
    .stall_request      (stall_request),
    .overflow_increment (overflow_increment),
    .drop_count         (overflow_drop_count),
    .hold_enable        (hold_enable),
    .stall_level        (stall_level),
    .fr1_valid          (fr1_valid),
    .fr1_tag            (fr1_tag)
  );

  dead_write_filter u_dead_write_filter (
    .clk                  (clk),
    .reset                (reset),
    .fr1_valid            (fr1_valid),
    .fr1_tag              (fr1_tag),
    .free_valid           (free_valid),
    .free_row             (free_row),
    .free_cached          (free_cached),
    .bank_drop_count      (bank_drop_count),
    .overflow_drop_count  (overflow_drop_count),
    .dead_write_increment (dead_write_increment)
  );

  // Event counters and the fabric port
  logic        core_in_reset;
  logic        snapshot_request;
  logic [2:0]  snapshot_select;
  logic        snapshot_acknowledge;
  logic [31:0] snapshot_data;
  logic        control_request;
  logic [3:0]  control_mode;
  logic [1:0]  control_command;
  logic        control_acknowledge;

  function automatic logic [2:0] population(input logic [5:0] bits);
    population = '0;
    for (int slot = 0; slot < 6; slot++)
      population = population + 3'(bits[slot]);
  endfunction

  assign hit_increment  = population(t1_hit);
  assign miss_increment = population(t1_miss);

  // COUNT_ENABLE acts inside the counters
  /* verilator lint_off PINCONNECTEMPTY */
  event_counters u_counters (
    .clk                  (clk),
    .reset                (reset),
    .scan_enable          (scan_en),
    .hit_increment        (hit_increment),
    .miss_increment       (miss_increment),
    .dead_write_increment (dead_write_increment),
    .conflict_increment   (conflict_increment),
    .overflow_increment   (overflow_increment),
    .late_increment       (late_increment),
    .count_enable         (),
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
  /* verilator lint_on PINCONNECTEMPTY */

  ahb_regs #(
    .CACHE_ENTRIES (CACHE_ENTRIES)
  ) u_ahb (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .test_mode            (test_mode),
    .scan_enable          (scan_en),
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

  // Checks start after the first reset, since the state is arbitrary before it
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    if (reset)
      reset_seen <= 1'b1;

  // Cached bits mirror the valid dirty CAM entries
  // With no tag held twice, a cached bit for every valid dirty entry and equal
  // counts on both sides make the two views equal. The scoreboard writes its
  // groups one edge after the CAM, so the CAM is held to the value that the
  // groups are about to take.
  always_ff @(posedge clk)
    if (reset_seen && !reset) begin
      for (int entry = 0; entry < CACHE_ENTRIES; entry++)
        assert (!(u_tag_cam.entry_valid[entry] && u_tag_cam.entry_dirty[entry]) || u_scoreboard.cached_next[u_tag_cam.entry_tag[entry]]);
      assert ($countones(u_scoreboard.cached_next) == $countones(u_tag_cam.entry_valid & u_tag_cam.entry_dirty));
    end

endmodule
