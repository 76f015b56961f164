// =============================================================================
// scu_dma_count.sv - moved-word counters of one channel group
// =============================================================================

module scu_dma_count #(
  parameter int N = 12
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // Move start and words moved, at most one channel adding a cycle
  input  logic [N-1:0]       clear,
  input  logic [N-1:0][1:0]  add,

  // Counter of each channel, valid while its live bit is set
  output logic [N-1:0][31:0] words,
  output logic [N-1:0]       live
);

  // ===========================================================================
  // Shared increment
  // ===========================================================================

  // Words are counted a cycle after they move, from registered inputs, so
  // that the multiplexer and the increment fit one cycle.
  //
  // A start clears only the live bit, so that it never competes with another
  // channel's increment for the shared sum. The first increment after a
  // start counts from zero. The counter of an adding channel that is live is
  // selected by a registered copy for each half, so that no select bit fans
  // out to all 32 multiplexer inputs. The attribute keeps the copies from
  // being merged.
  logic [N-1:0][1:0] add_q;
  logic [1:0][N-1:0] count_select;
  logic [N-1:0]      adding;
  logic [N-1:0]      low_full;
  logic [31:0]       selected;
  logic              selected_full;
  logic [1:0]        amount;
  logic              low_carry;
  logic [31:0]       sum;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_q        <= '0;
      count_select <= '0;
    end else begin
      add_q <= add;
      for (int c = 0; c < N; c++) begin
        count_select[0][c] <= |add[c] && (live[c] || adding[c]) && !clear[c];
        count_select[1][c] <= |add[c] && (live[c] || adding[c]) && !clear[c];
      end
    end
  end

  always_comb begin
    selected      = '0;
    selected_full = 1'b0;
    amount        = '0;
    for (int c = 0; c < N; c++) begin
      adding[c]       = |add_q[c];
      selected        = selected | ({{16{count_select[1][c]}}, {16{count_select[0][c]}}} & words[c]);
      selected_full   = selected_full | (count_select[0][c] && low_full[c]);
      amount          = amount | add_q[c];
    end
  end

  // Each counter keeps a flag that bits 15 to 1 are all ones, so the carry
  // into the high half is known without waiting for the low half. A 32-bit
  // carry chain does not fit the cycle.
  assign low_carry  = selected_full && (amount[1] || selected[0]) && |amount;
  assign sum[15:0]  = selected[15:0] + {14'd0, amount};
  assign sum[31:16] = selected[31:16] + {15'd0, low_carry};

  // The next flag is taken from the counter rather than from the sum, to
  // keep it off the carry chain. An increment of at most three ends at
  // 0xFFFE or 0xFFFF only from above 0xFFF7.
  logic [3:0] low_end;
  logic       next_low_full;

  assign low_end       = {1'b0, selected[2:0]} + {2'd0, amount};
  assign next_low_full = &selected[15:3] && low_end[3:1] == 3'b011;

  // ===========================================================================
  // Counters
  // ===========================================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= '0;
    end else begin
      live <= (live | adding) & ~clear;
    end
  end

  for (genvar c = 0; c < N; c++) begin : g_channel
    logic words_clock;

    scu_clock_gate u_words_gate (
      .clk         (clk),
      .enable      (adding[c]),
      .test_enable (test_mode),
      .gclk        (words_clock)
    );

    logic [31:0] words_q;
    logic        low_full_q;

    always_ff @(posedge words_clock) begin
      words_q    <= sum;
      low_full_q <= next_low_full;
    end

    assign words[c]    = words_q;
    assign low_full[c] = low_full_q;
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) (adding & (adding - 1'b1)) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) !(|adding) || next_low_full == &sum[15:1]);

  // Both select copies stand for an adding channel that is live
  for (genvar h = 0; h < 2; h++) begin : g_select_check
    assert property (@(posedge clk) disable iff (!rst_n) count_select[h] == (adding & live));
  end

endmodule
