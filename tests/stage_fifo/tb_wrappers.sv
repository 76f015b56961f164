// =============================================================================
// tb_wrappers.sv - synchronizer, clock gate and SRAM wrapper testbench
// =============================================================================

`timescale 1ns / 1ps

module tb_wrappers;

  localparam real SETTLE = 0.1;

  int errors;
  int state = 7;

  task automatic fail(input string message);
    $display("BENCH FAIL: %s (time %0.3f ns)", message, $realtime);
    errors++;
  endtask

  function automatic int pick(input int low, input int high);
    return low + (($random(state) & 32'h7fff_ffff) % (high - low + 1));
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  logic clk      = 1'b0;
  logic fast_clk = 1'b0;
  logic rst_n    = 1'b0;

  always #5.0 clk = ~clk;
  always #3.571 fast_clk = ~fast_clk;

  // ---------------------------------------------------------------------------
  // Instances
  // ---------------------------------------------------------------------------

  // Synchronizer
  logic [3:0] sync_d = '0;
  logic [3:0] sync_q;

  scu_sync #(.WIDTH(4)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sync_d),
    .q     (sync_q)
  );

  // Reset synchronizer
  logic reset_in_n = 1'b0;
  logic reset_test = 1'b0;
  logic reset_out_n;

  scu_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (reset_in_n),
    .test_mode (reset_test),
    .rst_out_n (reset_out_n)
  );

  // Pulse synchronizers, fast to slow and slow to fast
  logic down_src = 1'b0;
  logic down_dst;
  logic up_src   = 1'b0;
  logic up_dst;

  scu_pulse_sync u_pulse_down (
    .src_clk   (fast_clk),
    .src_rst_n (rst_n),
    .src_pulse (down_src),
    .dst_clk   (clk),
    .dst_rst_n (rst_n),
    .dst_pulse (down_dst)
  );

  scu_pulse_sync u_pulse_up (
    .src_clk   (clk),
    .src_rst_n (rst_n),
    .src_pulse (up_src),
    .dst_clk   (fast_clk),
    .dst_rst_n (rst_n),
    .dst_pulse (up_dst)
  );

  // Clock gate
  logic gate_enable = 1'b0;
  logic gate_test   = 1'b0;
  logic gclk;

  scu_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (gate_test),
    .gclk        (gclk)
  );

  // Two-port SRAM
  logic        two_write_enable = 1'b0;
  logic [7:0]  two_write_addr   = '0;
  logic [63:0] two_write_data   = '0;
  logic        two_read_enable  = 1'b0;
  logic [7:0]  two_read_addr    = '0;
  logic [63:0] two_read_data;

  scu_sram_2p_256x64 u_two_port (
    .clk          (clk),
    .write_enable (two_write_enable),
    .write_addr   (two_write_addr),
    .write_data   (two_write_data),
    .read_enable  (two_read_enable),
    .read_addr    (two_read_addr),
    .read_data    (two_read_data)
  );

  // Single-port SRAM
  logic        one_enable     = 1'b0;
  logic        one_write      = 1'b0;
  logic [7:0]  one_addr       = '0;
  logic [63:0] one_write_data = '0;
  logic [63:0] one_write_mask = '0;
  logic [63:0] one_read_data;

  scu_sram_1p_256x64 u_one_port (
    .clk        (clk),
    .enable     (one_enable),
    .write      (one_write),
    .addr       (one_addr),
    .write_data (one_write_data),
    .write_mask (one_write_mask),
    .read_data  (one_read_data)
  );

  // ---------------------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------------------

  int      down_count;
  int      up_count;
  int      gclk_count;
  realtime clk_rise;

  always @(posedge clk) begin
    clk_rise = $realtime;
  end

  always @(posedge clk) begin
    if (down_dst) begin
      down_count++;
    end
  end

  always @(posedge fast_clk) begin
    if (up_dst) begin
      up_count++;
    end
  end

  // The gated clock may only rise together with clk
  always @(posedge gclk) begin
    gclk_count++;
    if ($realtime != clk_rise) begin
      fail("gated clock rose away from a clock edge");
    end
  end

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  task automatic cycle();
    @(posedge clk);
    #(SETTLE);
  endtask

  task automatic test_sync();
    logic [3:0] previous;

    previous = sync_q;
    for (int i = 0; i < 20; i++) begin
      sync_d = 4'(pick(0, 15));
      cycle();
      if (sync_q !== previous) begin
        fail("scu_sync passed data after one edge");
      end
      cycle();
      if (sync_q !== sync_d) begin
        fail($sformatf("scu_sync gave %h two edges after %h", sync_q, sync_d));
      end
      previous = sync_d;
    end
  endtask

  task automatic test_reset_sync();
    reset_in_n = 1'b1;
    cycle();
    if (reset_out_n) begin
      fail("reset released on the first edge");
    end
    cycle();
    if (!reset_out_n) begin
      fail("reset not released on the second edge");
    end

    // Asynchronous assertion
    #(2.0);
    reset_in_n = 1'b0;
    #(0.01);
    if (reset_out_n) begin
      fail("reset not asserted at once");
    end
    cycle();
    reset_in_n = 1'b1;
    cycle();
    cycle();

    // Scan bypass
    reset_test = 1'b1;
    #(1.0);
    reset_in_n = 1'b0;
    #(0.01);
    if (reset_out_n) begin
      fail("bypassed reset not asserted");
    end
    #(1.0);
    reset_in_n = 1'b1;
    #(0.01);
    if (!reset_out_n) begin
      fail("bypassed reset not released at once");
    end
    reset_test = 1'b0;
  endtask

  task automatic test_pulse_sync();
    int sent_down = 0;
    int sent_up   = 0;

    down_count = 0;
    up_count = 0;

    // Fast to slow, at least six fast cycles (42.9 ns) between pulses
    for (int i = 0; i < 50; i++) begin
      @(posedge fast_clk);
      #(SETTLE);
      down_src = 1'b1;
      sent_down++;
      @(posedge fast_clk);
      #(SETTLE);
      down_src = 1'b0;
      repeat (pick(4, 12)) @(posedge fast_clk);
    end

    // Slow to fast, at least three slow cycles between pulses
    for (int i = 0; i < 50; i++) begin
      cycle();
      up_src = 1'b1;
      sent_up++;
      cycle();
      up_src = 1'b0;
      repeat (pick(1, 4)) cycle();
    end

    repeat (6) cycle();
    if (down_count != sent_down) begin
      fail($sformatf("fast to slow: %0d pulses for %0d", down_count, sent_down));
    end
    if (up_count != sent_up) begin
      fail($sformatf("slow to fast: %0d pulses for %0d", up_count, sent_up));
    end
  endtask

  task automatic test_clock_gate();
    int expected_count = 0;

    gclk_count = 0;
    for (int i = 0; i < 100; i++) begin
      gate_enable = pick(0, 1) == 1;
      gate_test = pick(0, 4) == 0;
      if (gate_enable || gate_test) begin
        expected_count++;
      end
      cycle();
    end
    gate_enable = 1'b0;
    gate_test = 1'b0;
    cycle();
    if (gclk_count != expected_count) begin
      fail($sformatf("clock gate: %0d gated edges, expected %0d", gclk_count, expected_count));
    end
  endtask

  task automatic test_two_port();
    logic [63:0] memory [256];
    logic [63:0] held;

    // Fill, with reads of already written addresses in the same cycles
    for (int a = 0; a < 256; a++) begin
      memory[a] = {$random(state), $random(state)};
      two_write_enable = 1'b1;
      two_write_addr = 8'(a);
      two_write_data = memory[a];
      two_read_enable = a > 0;
      two_read_addr = 8'(pick(0, a > 0 ? a - 1 : 0));
      cycle();
      if (two_read_enable && two_read_data !== memory[two_read_addr]) begin
        fail($sformatf("two-port read at %0d during fill", two_read_addr));
      end
    end
    two_write_enable = 1'b0;

    // Random reads, with idle cycles that must hold the data
    for (int i = 0; i < 400; i++) begin
      two_read_enable = pick(0, 2) != 0;
      two_read_addr = 8'(pick(0, 255));
      held = two_read_data;
      cycle();
      if (two_read_enable && two_read_data !== memory[two_read_addr]) begin
        fail($sformatf("two-port read at %0d", two_read_addr));
      end
      if (!two_read_enable && two_read_data !== held) begin
        fail("two-port read data changed without a read");
      end
    end
    two_read_enable = 1'b0;
  endtask

  task automatic test_one_port();
    logic [63:0] memory [256];
    logic [63:0] held;

    for (int a = 0; a < 256; a++) begin
      memory[a] = '0;
    end

    // Write the whole array once, then masked writes and reads at random
    for (int i = 0; i < 1000; i++) begin
      one_enable = i < 256 || pick(0, 5) != 0;
      one_write = i < 256 || pick(0, 1) == 1;
      one_addr = i < 256 ? 8'(i) : 8'(pick(0, 255));
      one_write_data = {$random(state), $random(state)};
      one_write_mask = i < 256 ? '1 : {$random(state), $random(state)};
      held = one_read_data;
      cycle();
      if (one_enable && one_write) begin
        memory[one_addr] = (memory[one_addr] & ~one_write_mask) | (one_write_data & one_write_mask);
        if (one_read_data !== held) begin
          fail("single-port read data changed on a write");
        end
      end else if (one_enable) begin
        if (one_read_data !== memory[one_addr]) begin
          fail($sformatf("single-port read at %0d", one_addr));
        end
      end else if (one_read_data !== held) begin
        fail("single-port read data changed while disabled");
      end
    end
    one_enable = 1'b0;
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #(SETTLE);
    rst_n = 1'b1;
    cycle();

    test_sync();
    test_reset_sync();
    test_pulse_sync();
    test_clock_gate();
    test_two_port();
    test_one_port();

    $display("pulses %0d fast to slow and %0d slow to fast, %0d gated clock edges", down_count, up_count, gclk_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(200_000.0);
    fail("watchdog expired");
    $finish;
  end

endmodule
