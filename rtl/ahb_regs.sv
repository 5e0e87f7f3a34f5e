// AHB-Lite register block of the register cache, on the fabric clock
//
// ID, CONTROL, COMMAND and the live STATUS bit are answered here with no wait
// state. A counter or STATUS read asks the core for a snapshot over a toggle
// handshake and holds the bus until it arrives, and CONTROL and COMMAND go to
// the core over a second handshake. A transfer in flight is given up as soon
// as the core's reset is seen, so a core reset never leaves the bus waiting.

module ahb_regs #(
  parameter int CACHE_ENTRIES = 32
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        test_mode,
  input  logic        scan_enable,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  input  logic        core_in_reset,
  output logic        snapshot_request,
  output logic [2:0]  snapshot_select,
  input  logic        snapshot_acknowledge,
  input  logic [31:0] snapshot_data,
  output logic        control_request,
  output logic [3:0]  control_mode,
  output logic [1:0]  control_command,
  input  logic        control_acknowledge
);

  localparam logic [31:0] ID_WORD = {16'h5243, 8'(CACHE_ENTRIES), 8'h01};

  // Resets
  logic reset;
  logic core_reset_seen;

  reset_sync u_reset_sync (
    .clk        (hclk),
    .reset_n_in (hresetn),
    .test_mode  (test_mode),
    .reset_out  (reset)
  );

  sync_2ff u_core_reset_sync (
    .clk      (hclk),
    .data_in  (core_in_reset),
    .data_out (core_reset_seen)
  );

  // Address phase
  logic       transfer_pending;
  logic       transfer_write;
  logic       transfer_word;
  logic [9:0] transfer_index;
  logic       transfer_in_reset;

  // No reset here: the manager holds htrans IDLE while hresetn is low, and a
  // transfer that starts before the synchronized reset ends must survive it.
  always_ff @(posedge hclk)
    if (hready) begin
      transfer_pending  <= hsel && htrans[1];
      transfer_write    <= hwrite;
      transfer_word     <= hsize == 3'd2;
      transfer_index    <= haddr[11:2];
      transfer_in_reset <= reset;
    end

  // Data phase decode
  logic select_id;
  logic select_control;
  logic select_status;
  logic select_command;
  logic select_counter;
  logic access_error;
  logic active;
  logic core_read;
  logic control_write;

  assign select_id      = transfer_index == 10'd0;
  assign select_control = transfer_index == 10'd1;
  assign select_status  = transfer_index == 10'd2;
  assign select_command = transfer_index == 10'd3;
  assign select_counter = transfer_index >= 10'd4 && transfer_index <= 10'd9;
  assign access_error   = transfer_index > 10'd9 || !transfer_word;
  assign active         = transfer_pending && !reset;
  assign core_read      = active && !access_error && !transfer_write && (select_status || select_counter);
  assign control_write  = active && !access_error && transfer_write && (select_control || select_command);

  // Error response, second cycle
  logic error_second;

  always_ff @(posedge hclk)
    error_second <= active && access_error && !error_second;

  // Snapshot handshake
  logic snapshot_busy;
  logic snapshot_send;
  logic snapshot_done;
  logic snapshot_waiting;
  logic snapshot_ready;
  logic core_read_complete;
  logic core_read_open;

  assign snapshot_send      = core_read && !snapshot_waiting && !snapshot_ready && !snapshot_busy && !core_reset_seen;
  assign snapshot_done      = snapshot_waiting && !snapshot_busy;
  assign core_read_complete = core_read && (snapshot_ready || core_reset_seen);
  assign core_read_open     = core_read && !core_read_complete;

  toggle_sender u_snapshot_sender (
    .clk         (hclk),
    .reset       (reset),
    .send        (snapshot_send),
    .acknowledge (snapshot_acknowledge),
    .request     (snapshot_request),
    .busy        (snapshot_busy)
  );

  // Word index 4 to 9 becomes counter 0 to 5, and STATUS (2) becomes 6
  always_ff @(posedge hclk)
    if (snapshot_send)
      snapshot_select <= {!transfer_index[2], transfer_index[1:0]};

  // Both clear with the read, and a reset ends the read. A read given up for
  // a core reset leaves the sender busy until the core answers, and the next
  // snapshot waits for that.
  always_ff @(posedge hclk) begin
    snapshot_waiting <= core_read_open && (snapshot_send || (snapshot_waiting && snapshot_busy));
    snapshot_ready   <= core_read_open && (snapshot_ready || snapshot_done);
  end

  // Snapshot word
  logic        read_clk;
  logic [31:0] read_data;

  clock_gate u_read_gate (
    .clk         (hclk),
    .enable      (snapshot_done),
    .test_enable (scan_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk)
    read_data <= snapshot_data;

  // Control handshake
  logic control_busy;
  logic control_send;
  logic control_pending;
  logic control_clear;

  assign control_send = !reset && !control_busy && !core_reset_seen && (control_pending || control_write);

  // The request toggle is held low while we see the core in reset, never by
  // our own reset. The edge that clears it also loads the copy that crosses,
  // so the core may take that change as a request but only ever gets a value
  // of CONTROL with it, even when its reset has already ended.
  assign control_clear = core_reset_seen && control_request;

  toggle_sender u_control_sender (
    .clk         (hclk),
    .reset       (core_reset_seen),
    .send        (control_send),
    .acknowledge (control_acknowledge),
    .request     (control_request),
    .busy        (control_busy)
  );

  // CONTROL goes to the core again after a core reset, also when a fabric
  // reset comes in between. Both resets are applied at power-up, which
  // settles this flop.
  always_ff @(posedge hclk)
    if (core_reset_seen)
      control_pending <= 1'b1;
    else if (control_send)
      control_pending <= 1'b0;

  // COMMAND bits written while the core is in reset are dropped, since its
  // reset clears the counters and the sticky bits anyway.
  always_ff @(posedge hclk)
    if (core_reset_seen)
      control_command <= 2'd0;
    else if (control_send)
      control_command <= control_write && select_command ? hwdata[1:0] : 2'd0;

  // CONTROL register
  logic       control_clk;
  logic       count_enable;
  logic       hold_enable;
  logic [1:0] stall_level;
  logic [1:0] written_stall_level;
  logic       control_update;

  assign written_stall_level = hwdata[9:8] == 2'd0 ? 2'd1 : hwdata[9:8] == 2'd3 ? 2'd2 : hwdata[9:8];
  assign control_update      = control_write && select_control;

  clock_gate u_control_gate (
    .clk         (hclk),
    .enable      (control_update || reset),
    .test_enable (scan_enable),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk)
    if (reset) begin
      count_enable <= 1'b1;
      hold_enable  <= 1'b1;
      stall_level  <= 2'd1;
    end else begin
      count_enable <= hwdata[0];
      hold_enable  <= hwdata[1];
      stall_level  <= written_stall_level;
    end

  // Copy that crosses, loaded with the value CONTROL takes on the same edge
  logic mode_clk;

  clock_gate u_mode_gate (
    .clk         (hclk),
    .enable      (control_send || control_clear),
    .test_enable (scan_enable),
    .gated_clk   (mode_clk)
  );

  always_ff @(posedge mode_clk)
    if (reset)
      control_mode <= {2'd1, 1'b1, 1'b1};
    else if (control_update)
      control_mode <= {written_stall_level, hwdata[1:0]};
    else
      control_mode <= {stall_level, hold_enable, count_enable};

  // Bus response
  always_comb
    if (!transfer_pending)
      hreadyout = 1'b1;
    else if (reset)
      hreadyout = !transfer_in_reset;
    else if (access_error)
      hreadyout = error_second;
    else if (core_read)
      hreadyout = core_read_complete;
    else if (control_write)
      hreadyout = !control_busy;
    else
      hreadyout = 1'b1;

  assign hresp = active && access_error;

  // A core word reads zero when its read was given up
  always_comb
    if (select_id)
      hrdata = ID_WORD;
    else if (select_control)
      hrdata = {22'd0, stall_level, 6'd0, hold_enable, count_enable};
    else if (select_status || select_counter)
      hrdata = (snapshot_ready ? read_data : 32'd0) | {29'd0, select_status && core_reset_seen, 2'd0};
    else
      hrdata = 32'd0;

endmodule
