// =============================================================================
// scu_stage_fifo.sv - dual-clock staging FIFO with Johnson pointers
// =============================================================================

module scu_stage_fifo #(
  parameter int DEPTH = 3,
  parameter int WIDTH = 130
) (
  input  logic             test_mode,

  // Write side
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  output logic             wr_ready,
  input  logic             wr_push,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic             wr_freed,

  // Read side
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_ready,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_pop
);

  // A Johnson pointer of DEPTH bits has 2*DEPTH states and flips one bit
  // per step. Two pointers DEPTH steps apart are bitwise complements.
  function automatic logic [DEPTH-1:0] johnson_next(input logic [DEPTH-1:0] pointer);
    johnson_next = {pointer[DEPTH-2:0], ~pointer[DEPTH-1]};
  endfunction

  // One-hot entry, found at the 0/1 boundary
  function automatic logic [DEPTH-1:0] johnson_entry(input logic [DEPTH-1:0] pointer);
    johnson_entry[0] = pointer[0] ~^ pointer[DEPTH-1];
    for (int i = 1; i < DEPTH; i++) begin
      johnson_entry[i] = pointer[i] ^ pointer[i-1];
    end
  endfunction

  logic             wr_reset_n;
  logic             rd_reset_n;
  logic             wr_pending;
  logic             rd_pending;
  logic             wr_clear;
  logic             rd_clear;
  logic [DEPTH-1:0] wr_pointer_q;
  logic [DEPTH-1:0] wr_pointer_sync;
  logic [DEPTH-1:0] rd_pointer_q;
  logic [DEPTH-1:0] rd_pointer_sync;
  logic [DEPTH-1:0] freed_pointer_q;
  logic [DEPTH-1:0] entry_write;
  logic [DEPTH-1:0] entry_clk;
  logic [DEPTH-1:0] rd_entry;
  logic [WIDTH-1:0] entry_data [DEPTH];

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Either reset clears both sides, so that a reset of one domain never
  // leaves the other side with a stale occupancy. Each side takes the other
  // side's reset on its own clock edges, so its pointers and outputs change
  // only at those edges. A pointer is cleared only once the other side is
  // seen in reset, because the other side would otherwise sample the jump
  // of several bits, and neither side is released before both pointers are
  // clear. The storage is not reset.
  scu_reset_either u_wr_reset (
    .clk           (wr_clk),
    .own_rst_n     (wr_rst_n),
    .other_rst_n   (rd_rst_n),
    .other_reset_n (rd_reset_n),
    .other_pending (rd_pending),
    .test_mode     (test_mode),
    .rst_out_n     (wr_reset_n),
    .clear         (wr_clear),
    .pending       (wr_pending)
  );

  scu_reset_either u_rd_reset (
    .clk           (rd_clk),
    .own_rst_n     (rd_rst_n),
    .other_rst_n   (wr_rst_n),
    .other_reset_n (wr_reset_n),
    .other_pending (wr_pending),
    .test_mode     (test_mode),
    .rst_out_n     (rd_reset_n),
    .clear         (rd_clear),
    .pending       (rd_pending)
  );

  assign wr_ready = wr_reset_n;
  assign rd_ready = rd_reset_n;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  // Read pointer into the write domain
  scu_sync #(.WIDTH(DEPTH)) u_rd_pointer_sync (
    .clk   (wr_clk),
    .rst_n (wr_reset_n),
    .d     (rd_pointer_q),
    .q     (rd_pointer_sync)
  );

  assign wr_full = wr_reset_n & (wr_pointer_q == ~rd_pointer_sync);

  // Write pointer
  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_pointer_q <= '0;
    end else if (wr_reset_n && wr_push) begin
      wr_pointer_q <= johnson_next(wr_pointer_q);
    end
  end

  // The freed pointer follows the synchronized read pointer one step per
  // cycle. This keeps wr_freed exact when the read clock is the faster one
  // and two pops reach the write domain within one write cycle.
  assign wr_freed = (freed_pointer_q != rd_pointer_sync);

  always_ff @(posedge wr_clk or negedge wr_reset_n) begin
    if (!wr_reset_n) begin
      freed_pointer_q <= '0;
    end else if (wr_freed) begin
      freed_pointer_q <= johnson_next(freed_pointer_q);
    end
  end

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  // A push that meets a reset of the write side is dropped. Its pointer then
  // names entry 0, which the read side can still hold as an unread entry
  // until it takes the reset.
  assign entry_write = johnson_entry(wr_pointer_q) & {DEPTH{wr_push & wr_reset_n}};

  // One clock gate per entry
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [WIDTH-1:0] data_q;

    scu_clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (entry_write[e]),
      .test_enable (test_mode),
      .gclk        (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      data_q <= wr_data;
    end

    assign entry_data[e] = data_q;
  end

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  // Write pointer into the read domain
  scu_sync #(.WIDTH(DEPTH)) u_wr_pointer_sync (
    .clk   (rd_clk),
    .rst_n (rd_reset_n),
    .d     (wr_pointer_q),
    .q     (wr_pointer_sync)
  );

  assign rd_valid = rd_reset_n & (rd_pointer_q != wr_pointer_sync);

  // Read pointer
  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_pointer_q <= '0;
    end else if (rd_reset_n && rd_pop) begin
      rd_pointer_q <= johnson_next(rd_pointer_q);
    end
  end

  // Head entry
  assign rd_entry = johnson_entry(rd_pointer_q);

  always_comb begin
    rd_data = '0;
    for (int e = 0; e < DEPTH; e++) begin
      rd_data = rd_data | (entry_data[e] & {WIDTH{rd_entry[e]}});
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  push_while_full: assert property (
    @(posedge wr_clk) disable iff (!wr_reset_n)
    !(wr_push && wr_full)
  );

  pop_while_empty: assert property (
    @(posedge rd_clk) disable iff (!rd_reset_n)
    !(rd_pop && !rd_valid)
  );

endmodule
