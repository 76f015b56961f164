// =============================================================================
// tb_stage_fifo.sv - staging FIFO testbench at one depth
// =============================================================================

`timescale 1ns / 1ps

module tb_stage_fifo #(
  parameter int DEPTH = 3
);

  localparam int  WIDTH  = 130;
  localparam real SETTLE = 0.1;

  // Run settings
  real wr_period = 7.142;
  real rd_period = 10.0;
  real jitter    = 0.0;
  int  segments  = 12;
  int  resets    = 8;
  int  seed      = 1;

  // DUT
  logic             test_mode = 1'b0;
  logic             wr_clk    = 1'b0;
  logic             wr_rst_n  = 1'b0;
  logic             wr_push   = 1'b0;
  logic [WIDTH-1:0] wr_data   = '0;
  logic             rd_clk    = 1'b0;
  logic             rd_rst_n  = 1'b0;
  logic             rd_pop    = 1'b0;
  logic             wr_ready;
  logic             wr_full;
  logic             wr_freed;
  logic             rd_ready;
  logic             rd_valid;
  logic [WIDTH-1:0] rd_data;

  scu_stage_fifo #(
    .DEPTH (DEPTH),
    .WIDTH (WIDTH)
  ) dut (
    .test_mode (test_mode),
    .wr_clk    (wr_clk),
    .wr_rst_n  (wr_rst_n),
    .wr_ready  (wr_ready),
    .wr_push   (wr_push),
    .wr_data   (wr_data),
    .wr_full   (wr_full),
    .wr_freed  (wr_freed),
    .rd_clk    (rd_clk),
    .rd_rst_n  (rd_rst_n),
    .rd_ready  (rd_ready),
    .rd_valid  (rd_valid),
    .rd_data   (rd_data),
    .rd_pop    (rd_pop)
  );

  // Scoreboard
  logic [WIDTH-1:0] expected [$];
  bit               in_reset;
  bit               wr_first_cycle;
  bit               rd_first_cycle;
  bit               pop_first_valid;
  int               push_percent;
  int               pop_percent;
  int               push_budget;
  int               popped;
  int               freed;
  int               words_passed;
  int               resets_done;
  int               resets_busy;
  int               first_pushes;
  int               first_pops;
  int               ready_cycles;
  int               first_pop_latest;
  int               max_occupancy;
  int               pop_stall;
  int               errors;
  int               sequence_number;
  bit               other_taken;
  bit               rd_cleared;
  real              wr_edge;
  real              rd_edge;

  int               random_state;

  task automatic fail(input string message);
    $display("BENCH FAIL: %s (time %0.3f ns)", message, $realtime);
    errors++;
    if (errors >= 10) begin
      $finish;
    end
  endtask

  function automatic bit chance(input int percent);
    return (($random(random_state) & 32'h7fff_ffff) % 100) < percent;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + (($random(random_state) & 32'h7fff_ffff) % (high - low + 1));
  endfunction

  function automatic real half_period(input real period);
    return period / 2.0 * (1.0 + jitter * (($random(random_state) % 1000) / 1000.0));
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  always begin
    #(half_period(wr_period));
    wr_clk = ~wr_clk;
  end

  always begin
    #(half_period(rd_period));
    rd_clk = ~rd_clk;
  end

  // ---------------------------------------------------------------------------
  // Producer
  // ---------------------------------------------------------------------------

  // Inputs change and outputs are sampled SETTLE after each rising edge, so
  // that nothing the bench drives races the gated entry clocks.
  always begin
    @(posedge wr_clk);
    #(SETTLE);
    wr_push = 1'b0;

    if ((^{wr_ready, wr_full, wr_freed}) === 1'bx) begin
      fail("unknown write-side status");
    end
    if (wr_freed && !wr_ready) begin
      fail("wr_freed while the write side is in reset");
    end

    if (!in_reset && wr_ready) begin
      if (wr_freed) begin
        freed++;
      end
      if (freed > popped) begin
        fail($sformatf("%0d entries freed for %0d pops", freed, popped));
      end

      if (wr_first_cycle) begin
        if (wr_full || wr_freed) begin
          fail("write side not empty in its first cycle after reset");
        end
      end

      if (!wr_full && push_budget > 0 && (wr_first_cycle || chance(push_percent))) begin
        wr_data = {$random(random_state), $random(random_state), $random(random_state), $random(random_state)};
        wr_data = (wr_data << 32) | WIDTH'(sequence_number);
        wr_push = 1'b1;
        if (wr_first_cycle) begin
          first_pushes++;
        end
        expected.push_back(wr_data);
        sequence_number++;
        push_budget--;
        if (expected.size() > max_occupancy) begin
          max_occupancy = expected.size();
        end
        if (expected.size() > DEPTH) begin
          fail($sformatf("%0d entries pushed into a FIFO of %0d", expected.size(), DEPTH));
        end
      end

      wr_first_cycle = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Consumer
  // ---------------------------------------------------------------------------

  always begin
    @(posedge rd_clk);
    #(SETTLE);
    rd_pop = 1'b0;

    if ((^{rd_ready, rd_valid}) === 1'bx) begin
      fail("unknown read-side status");
    end
    if (!rd_ready && rd_valid) begin
      fail("rd_valid while the read side is in reset");
    end
    if (in_reset && !rd_ready) begin
      rd_cleared = 1'b1;
    end
    if (in_reset && rd_cleared && rd_ready && rd_valid) begin
      fail("rd_valid after the read side was cleared, with nothing pushed since");
    end
    if (!in_reset && rd_ready) begin
      if (rd_first_cycle && rd_valid) begin
        fail("read side not empty in its first cycle after reset");
      end
      rd_first_cycle = 1'b0;
      ready_cycles++;

      if (rd_valid) begin
        if (expected.size() == 0) begin
          fail("rd_valid with no entry outstanding");
        end else if (rd_data !== expected[0]) begin
          fail($sformatf("head entry %h, expected %h", rd_data, expected[0]));
        end else if (pop_first_valid || chance(pop_percent)) begin
          rd_pop = 1'b1;
          if (pop_first_valid) begin
            first_pops++;
            first_pop_latest = ready_cycles > first_pop_latest ? ready_cycles : first_pop_latest;
          end
          pop_first_valid = 1'b0;
          void'(expected.pop_front());
          popped++;
          words_passed++;
        end
      end

      if (rd_pop || expected.size() == 0 || pop_percent == 0) begin
        pop_stall = 0;
      end else begin
        pop_stall++;
      end
      if (pop_stall > 1000) begin
        fail("no pop for 1000 read cycles with entries outstanding");
        pop_stall = 0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs change only at their own clock edges
  // ---------------------------------------------------------------------------

  // Each side's status, and the head entry while valid, must change only at an edge of its
  // own clock or when its own reset asserts. A change between edges would
  // reach the side's registers inside their setup window.
  always @(posedge wr_clk) wr_edge = $realtime;
  always @(posedge rd_clk) rd_edge = $realtime;

  always @(wr_ready, wr_full, wr_freed) begin
    #(0.001);
    if (wr_rst_n && $realtime - 0.001 > wr_edge + 1e-6) begin
      fail("write-side status changed between write clock edges");
    end
  end

  always @(rd_ready, rd_valid) begin
    #(0.001);
    if (rd_rst_n && $realtime - 0.001 > rd_edge + 1e-6) begin
      fail("read-side status changed between read clock edges");
    end
  end

  // Between read edges only an entry write can move the head's bits
  logic [WIDTH-1:0] rd_head;
  bit               rd_head_valid;

  always @(posedge rd_clk) begin
    #(0.001);
    rd_head       = rd_data;
    rd_head_valid = rd_valid;
  end

  always @(posedge wr_clk) begin
    #(0.002);
    if (rd_rst_n && rd_head_valid && rd_valid && rd_data !== rd_head && $realtime - 0.002 > rd_edge + 1e-6) begin
      fail("head entry changed between read clock edges while valid");
    end
  end

  // ---------------------------------------------------------------------------
  // Sequences
  // ---------------------------------------------------------------------------

  task automatic settle_both();
    repeat (6) @(posedge wr_clk);
    repeat (6) @(posedge rd_clk);
  endtask

  task automatic push_words(input int count);
    push_budget = count;
    while (push_budget > 0) begin
      @(posedge wr_clk);
    end
  endtask

  // Empty the FIFO and check that both sides agree it is empty
  task automatic drain_and_check(input string where);
    push_budget = 0;
    pop_percent = 100;
    while (expected.size() > 0) begin
      @(posedge rd_clk);
    end
    settle_both();
    #(SETTLE);
    if (rd_valid) begin
      fail($sformatf("%s: rd_valid after the FIFO was drained", where));
    end
    if (wr_full) begin
      fail($sformatf("%s: wr_full after the FIFO was drained", where));
    end
    if (freed != popped) begin
      fail($sformatf("%s: %0d entries freed for %0d pops", where, freed, popped));
    end
  endtask

  // Exactly DEPTH pushes fill the FIFO, and draining it frees DEPTH entries
  task automatic fill_check();
    int freed_before;

    drain_and_check("before fill");
    freed_before = freed;
    pop_percent = 0;
    push_percent = 100;
    push_budget = DEPTH + 2;
    settle_both();
    repeat (DEPTH + 2) @(posedge wr_clk);
    #(SETTLE);
    if (expected.size() != DEPTH || !wr_full) begin
      fail($sformatf("fill: %0d entries accepted, wr_full %0b", expected.size(), wr_full));
    end
    if (!rd_valid) begin
      fail("fill: rd_valid low with the FIFO full");
    end
    drain_and_check("after fill");
    if (freed - freed_before != DEPTH) begin
      fail($sformatf("fill: %0d entries freed, expected %0d", freed - freed_before, DEPTH));
    end
  endtask

  // Random traffic with one raw reset asserted in the middle
  task automatic reset_one_domain(input bit write_side);
    string side;

    push_percent = pick(50, 100);
    pop_percent = pick(50, 100);
    push_budget = 1_000_000;
    #(pick(20, 400) + pick(0, 999) / 1000.0);

    // Assert
    if (expected.size() > 0) begin
      resets_busy++;
    end
    in_reset = 1'b1;
    rd_cleared = 1'b0;
    expected.delete();
    popped = 0;
    freed = 0;
    wr_first_cycle = 1'b1;
    rd_first_cycle = 1'b1;
    pop_first_valid = 1'b1;
    ready_cycles = 0;
    if (write_side) begin
      side = "write";
      wr_rst_n = 1'b0;
    end else begin
      side = "read";
      rd_rst_n = 1'b0;
    end

    #(0.05);
    if (write_side ? wr_ready : rd_ready) begin
      fail($sformatf("%s reset left its own side ready", side));
    end

    // The other side takes the reset at its own second or third edge, also
    // after a pulse shorter than its clock period
    other_taken = 1'b0;
    fork
      begin
        int edges;
        edges = 0;
        while (write_side ? rd_ready : wr_ready) begin
          if (write_side) begin
            @(posedge rd_clk);
          end else begin
            @(posedge wr_clk);
          end
          #(SETTLE);
          edges++;
          if (edges > 3) begin
            fail($sformatf("%s reset not taken by the other side within three of its edges", side));
            break;
          end
        end
        other_taken = 1'b1;
      end
    join_none
    #(pick(1, 60));

    // Release
    wr_rst_n = 1'b1;
    rd_rst_n = 1'b1;
    wait (other_taken);
    in_reset = 1'b0;
    resets_done++;
    push_words(pick(50, 200));
    drain_and_check({"after ", side, " reset"});
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------

  initial begin
    void'($value$plusargs("wr_ns=%f", wr_period));
    void'($value$plusargs("rd_ns=%f", rd_period));
    void'($value$plusargs("jitter=%f", jitter));
    void'($value$plusargs("segments=%d", segments));
    void'($value$plusargs("resets=%d", resets));
    void'($value$plusargs("seed=%d", seed));
    random_state = seed;
    $display("depth %0d, write %0.3f ns, read %0.3f ns, jitter %0.2f, seed %0d",
             DEPTH, wr_period, rd_period, jitter, seed);

    // Power-on reset
    in_reset = 1'b1;
    #(3.0 * (wr_period + rd_period));
    wr_rst_n = 1'b1;
    rd_rst_n = 1'b1;
    in_reset = 1'b0;
    while (!(wr_ready && rd_ready)) begin
      @(posedge wr_clk);
    end

    fill_check();

    // Random traffic
    for (int s = 0; s < segments; s++) begin
      push_percent = pick(10, 100);
      pop_percent = pick(10, 100);
      push_words(pick(100, 400));
      if (s % 4 == 3) begin
        drain_and_check("traffic");
      end
    end
    drain_and_check("traffic");

    // One domain reset at a time
    for (int r = 0; r < resets; r++) begin
      reset_one_domain(r % 2 == 0);
    end

    fill_check();

    // Every release saw a push in its first cycle and a pop of its first entry
    if (first_pushes != resets_done || first_pops != resets_done) begin
      fail($sformatf("%0d releases, %0d first-cycle pushes, %0d first-entry pops",
                     resets_done, first_pushes, first_pops));
    end

    $display("words %0d, resets %0d (%0d with entries held), max occupancy %0d of %0d, first pop within %0d read cycles of release",
             words_passed, resets_done, resets_busy, max_occupancy, DEPTH, first_pop_latest);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(5_000_000.0);
    fail("watchdog expired");
    $finish;
  end

endmodule
