// =============================================================================
// scu_link_regs.sv - link control, status and counter registers
// =============================================================================

module scu_link_regs (
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        clk_link,
  input  logic        link_rst_n,
  input  logic        test_mode,

  // Register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [5:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Core-side status
  input  logic [2:0]  link_active,
  input  logic [2:0]  link_normal,

  // Link side
  input  logic [6:0]  link_events [3],
  output logic        resync_start [3],
  output logic [11:0] timeout [3]
);

  localparam int COUNTERS  = 7;
  localparam int REGISTERS = COUNTERS + 2;

  localparam logic [3:0] CONTROL = 4'd0;
  localparam logic [3:0] STATUS  = 4'd1;

  logic        req_q;
  logic        write_q;
  logic [5:0]  addr_q;
  logic        wdata_resync_q;
  logic [11:0] wdata_timeout_q;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic [31:0] rdata;
  logic [1:0]  link;
  logic [3:0]  offset;
  logic        wdata_clk;
  logic [11:0] timeout_q [3];
  logic        resync_q [3];
  logic [31:0] count_value [3][COUNTERS];
  logic [31:0] register_value [3][REGISTERS];
  logic        hit [3][REGISTERS];
  logic        count_event [3][COUNTERS];
  logic        core_either_rst_n;
  logic        link_either_rst_n;
  logic        core_pending;
  logic        link_pending;

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      req_q   <= 1'b0;
      write_q <= 1'b0;
      addr_q  <= 6'd0;
    end else begin
      req_q   <= reg_req;
      write_q <= reg_write;
      addr_q  <= reg_addr;
    end
  end

  scu_clock_gate u_wdata_gate (
    .clk         (clk_core),
    .enable      (reg_req),
    .test_enable (test_mode),
    .gclk        (wdata_clk)
  );

  // Only the CONTROL fields are kept
  always_ff @(posedge wdata_clk) begin
    wdata_resync_q  <= reg_wdata[16];
    wdata_timeout_q <= reg_wdata[11:0];
  end

  assign link   = addr_q[5:4];
  assign offset = addr_q[3:0];

  // ---------------------------------------------------------------------------
  // Crossing resets
  // ---------------------------------------------------------------------------

  // Either domain's reset clears both sides of every pulse crossing, so that
  // a reset of one side is never taken for an event
  scu_reset_either u_core_either (
    .clk           (clk_core),
    .own_rst_n     (core_rst_n),
    .other_rst_n   (link_rst_n),
    .other_reset_n (link_either_rst_n),
    .other_pending (link_pending),
    .test_mode     (test_mode),
    .rst_out_n     (core_either_rst_n),
    .clear         (),
    .pending       (core_pending)
  );

  scu_reset_either u_link_either (
    .clk           (clk_link),
    .own_rst_n     (link_rst_n),
    .other_rst_n   (core_rst_n),
    .other_reset_n (core_either_rst_n),
    .other_pending (core_pending),
    .test_mode     (test_mode),
    .rst_out_n     (link_either_rst_n),
    .clear         (),
    .pending       (link_pending)
  );

  // ---------------------------------------------------------------------------
  // Per link
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < 3; i++) begin : g_link
    logic selected;
    logic write_here;

    assign selected   = req_q & (link == 2'(i));
    assign write_here = selected & write_q;

    // Control
    always_ff @(posedge clk_core or negedge core_rst_n) begin
      if (!core_rst_n) begin
        timeout_q[i] <= 12'd200;
        resync_q[i]  <= 1'b0;
      end else begin
        if (write_here && offset == CONTROL) begin
          timeout_q[i] <= wdata_timeout_q;
        end
        resync_q[i] <= write_here & (offset == CONTROL) & wdata_resync_q;
      end
    end

    scu_pulse_sync u_resync_sync (
      .src_clk   (clk_core),
      .src_rst_n (core_either_rst_n),
      .src_pulse (resync_q[i]),
      .dst_clk   (clk_link),
      .dst_rst_n (link_either_rst_n),
      .dst_pulse (resync_start[i])
    );

    // The timeout is static while the link is idle, so its bits cross alone.
    scu_sync #(.WIDTH(12)) u_timeout_sync (
      .clk   (clk_link),
      .rst_n (link_rst_n),
      .d     (timeout_q[i]),
      .q     (timeout[i])
    );

    // Counters, clocked only on an event or a clear
    for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
      logic        clear;
      logic        count_clk;
      logic [31:0] count_q;
      logic        low_full_q;

      scu_pulse_sync u_event_sync (
        .src_clk   (clk_link),
        .src_rst_n (link_either_rst_n),
        .src_pulse (link_events[i][k]),
        .dst_clk   (clk_core),
        .dst_rst_n (core_either_rst_n),
        .dst_pulse (count_event[i][k])
      );

      assign clear = write_here & (offset == 4'(k + 2));

      scu_clock_gate u_count_gate (
        .clk         (clk_core),
        .enable      (clear | count_event[i][k]),
        .test_enable (test_mode),
        .gclk        (count_clk)
      );

      // The count is kept in two halves. A low half that holds all ones is
      // flagged a cycle ahead, so the carry into the high half comes from a
      // flop instead of rippling through the low half.
      always_ff @(posedge count_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
          count_q    <= 32'd0;
          low_full_q <= 1'b0;
        end else if (clear) begin
          count_q    <= 32'd0;
          low_full_q <= 1'b0;
        end else begin
          count_q[15:0]  <= count_q[15:0] + 16'd1;
          count_q[31:16] <= count_q[31:16] + {15'd0, low_full_q};
          low_full_q     <= (count_q[15:0] == 16'hFFFE);
        end
      end

      assign count_value[i][k] = count_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------

  // One-hot read select
  for (genvar i = 0; i < 3; i++) begin : g_read
    assign register_value[i][CONTROL] = {20'd0, timeout_q[i]};
    assign register_value[i][STATUS]  = {30'd0, ~link_normal[i], link_active[i]};

    for (genvar k = 0; k < COUNTERS; k++) begin : g_count
      assign register_value[i][k + 2] = count_value[i][k];
    end

    for (genvar k = 0; k < REGISTERS; k++) begin : g_hit
      assign hit[i][k] = (addr_q == {2'(i), 4'(k)});
    end
  end

  always_comb begin
    rdata = 32'd0;
    for (int i = 0; i < 3; i++) begin
      for (int k = 0; k < REGISTERS; k++) begin
        rdata = rdata | (register_value[i][k] & {32{hit[i][k]}});
      end
    end
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ack_q   <= 1'b0;
      rdata_q <= 32'd0;
    end else begin
      ack_q   <= req_q;
      rdata_q <= (req_q && !write_q) ? rdata : 32'd0;
    end
  end

  assign reg_ack   = ack_q;
  assign reg_rdata = rdata_q;

endmodule
