// =============================================================================
// scu_pulse_sync.sv - pulse crossing by toggle and edge detect
// =============================================================================

module scu_pulse_sync (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_pulse
);

  logic src_toggle_q;
  logic dst_toggle;
  logic dst_toggle_q;
  logic dst_last_q;

  // Both resets must be the combined reset of the two domains, each taken
  // on its own clock (scu_reset_either), so that a reset of one side also
  // clears the other and no toggle is left odd on one side alone. A reset
  // of one side moves its toggle at once and reaches the other side at its
  // second or third edge, so the destination compares the third and fourth
  // stages and never reports the moved toggle as a pulse.

  // Source toggle
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      src_toggle_q <= 1'b0;
    end else if (src_pulse) begin
      src_toggle_q <= ~src_toggle_q;
    end
  end

  scu_sync u_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (src_toggle_q),
    .q     (dst_toggle)
  );

  // Destination edge detect
  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_toggle_q <= 1'b0;
      dst_last_q   <= 1'b0;
    end else begin
      dst_toggle_q <= dst_toggle;
      dst_last_q   <= dst_toggle_q;
    end
  end

  assign dst_pulse = dst_toggle_q ^ dst_last_q;

  // The previous toggle must have passed all four destination flops before
  // the next pulse, which holds when pulses are at least four destination
  // cycles apart. A closer pulse would be merged with the one before it.
  pulse_spacing: assert property (
    @(posedge src_clk) disable iff (!src_rst_n || !dst_rst_n)
    !src_pulse || dst_last_q == src_toggle_q
  );

endmodule
