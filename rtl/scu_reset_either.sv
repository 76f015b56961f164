// =============================================================================
// scu_reset_either.sv - either of two resets, applied on clock edges
// =============================================================================

module scu_reset_either (
  input  logic clk,
  input  logic own_rst_n,
  input  logic other_rst_n,
  input  logic other_reset_n,
  input  logic other_pending,
  input  logic test_mode,
  output logic rst_out_n,
  output logic clear,
  output logic pending
);

  logic caught;
  logic applied;
  logic sees_other_n;
  logic cleared_q;

  // The other domain's reset is caught at once, so that no pulse of it is
  // missed, and reaches this domain's registers only at a clock edge, the
  // second or third after it asserts. The own reset acts at once.
  scu_sync u_catch (
    .clk   (clk),
    .rst_n (own_rst_n & other_rst_n & ~other_pending),
    .d     (1'b1),
    .q     (caught)
  );

  // A side in reset clears its crossing state only once it sees the other
  // side in reset too, so that the other side never samples the jump. It is
  // released only after that clear and while the other side has no clear
  // outstanding, so that neither side runs before both are clear.
  scu_sync u_apply (
    .clk   (clk),
    .rst_n (own_rst_n),
    .d     (caught & (cleared_q | applied)),
    .q     (applied)
  );

  scu_sync u_sees_other (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (other_reset_n),
    .q     (sees_other_n)
  );

  always_ff @(posedge clk) begin
    cleared_q <= ~applied & (cleared_q | ~sees_other_n);
  end

  assign clear   = ~applied & ~sees_other_n;
  assign pending = ~test_mode & ~applied & ~cleared_q;

  // Scan bypass
  assign rst_out_n = test_mode ? (own_rst_n & other_rst_n) : applied;

endmodule
