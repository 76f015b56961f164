// =============================================================================
// scu_tb.sv - self-checking top-level testbench of the SCU
// =============================================================================

module scu_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import scu_pkg::*;
  import scu_tb_pkg::*;
  import scu_ref_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  real  core_period = 7.142;
  real  link_period = 10.0;
  real  ring_period = 40.0;

  logic clk_core   = 1'b0;
  logic clk_link   = 1'b0;
  logic clk_ring   = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_link_n = 1'b1;
  logic rst_ring_n = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  // The link and ring clocks start out of phase with the core clock
  initial begin
    #1.3;
    forever begin
      #(link_period / 2.0);
      clk_link = ~clk_link;
    end
  end

  initial begin
    #2.9;
    forever begin
      #(ring_period / 2.0);
      clk_ring = ~clk_ring;
    end
  end

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------

  logic                   m_axi_arvalid;
  logic                   m_axi_arready;
  logic [AXI_ID-1:0]      m_axi_arid;
  logic [AXI_ADDR-1:0]    m_axi_araddr;
  logic [7:0]             m_axi_arlen;
  logic [2:0]             m_axi_arsize;
  logic [1:0]             m_axi_arburst;
  logic                   m_axi_rvalid;
  logic                   m_axi_rready;
  logic [AXI_ID-1:0]      m_axi_rid;
  logic [AXI_DATA-1:0]    m_axi_rdata;
  logic [1:0]             m_axi_rresp;
  logic                   m_axi_rlast;
  logic                   m_axi_awvalid;
  logic                   m_axi_awready;
  logic [AXI_ID-1:0]      m_axi_awid;
  logic [AXI_ADDR-1:0]    m_axi_awaddr;
  logic [7:0]             m_axi_awlen;
  logic [2:0]             m_axi_awsize;
  logic [1:0]             m_axi_awburst;
  logic                   m_axi_wvalid;
  logic                   m_axi_wready;
  logic [AXI_DATA-1:0]    m_axi_wdata;
  logic [AXI_DATA/8-1:0]  m_axi_wstrb;
  logic                   m_axi_wlast;
  logic                   m_axi_bvalid;
  logic                   m_axi_bready;
  logic [AXI_ID-1:0]      m_axi_bid;
  logic [1:0]             m_axi_bresp;

  logic [LINKS-1:0]       phy_tx_valid;
  logic [LINKS-1:0]       phy_tx_sop;
  logic [16*LINKS-1:0]    phy_tx_data;
  logic [LINKS-1:0]       phy_rx_valid;
  logic [LINKS-1:0]       phy_rx_sop;
  logic [16*LINKS-1:0]    phy_rx_data;

  logic                   ring_in_valid;
  logic                   ring_in_write;
  logic                   ring_in_ack;
  logic [15:0]            ring_in_addr;
  logic [31:0]            ring_in_data;
  logic                   ring_out_valid;
  logic                   ring_out_write;
  logic                   ring_out_ack;
  logic [15:0]            ring_out_addr;
  logic [31:0]            ring_out_data;

  logic                   irq;
  logic [SCAN_CHAINS-1:0] scan_out;

  scu dut (
    .clk_core       (clk_core),
    .clk_link       (clk_link),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_link_n     (rst_link_n),
    .rst_ring_n     (rst_ring_n),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .phy_tx_valid   (phy_tx_valid),
    .phy_tx_sop     (phy_tx_sop),
    .phy_tx_data    (phy_tx_data),
    .phy_rx_valid   (phy_rx_valid),
    .phy_rx_sop     (phy_rx_sop),
    .phy_rx_data    (phy_rx_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_ack    (ring_in_ack),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_ack   (ring_out_ack),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .irq            (irq),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ({SCAN_CHAINS{1'b0}}),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Memory, ring master and far ends
  // ---------------------------------------------------------------------------

  scu_axi_memory u_memory (
    .clk     (clk_core),
    .rst_n   (rst_core_n),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awsize  (m_axi_awsize),
    .awburst (m_axi_awburst),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .bid     (m_axi_bid),
    .bresp   (m_axi_bresp)
  );

  scu_ring_master u_ring (
    .clk       (clk_ring),
    .in_valid  (ring_in_valid),
    .in_write  (ring_in_write),
    .in_ack    (ring_in_ack),
    .in_addr   (ring_in_addr),
    .in_data   (ring_in_data),
    .out_valid (ring_out_valid),
    .out_write (ring_out_write),
    .out_ack   (ring_out_ack),
    .out_addr  (ring_out_addr),
    .out_data  (ring_out_data)
  );

  for (genvar l = 0; l < LINKS; l++) begin : g_far
    scu_far_end #(
      .LINK (l)
    ) u_far (
      .clk            (clk_link),
      .from_scu_valid (phy_tx_valid[l]),
      .from_scu_sop   (phy_tx_sop[l]),
      .from_scu_data  (phy_tx_data[16 * l +: 16]),
      .to_scu_valid   (phy_rx_valid[l]),
      .to_scu_sop     (phy_rx_sop[l]),
      .to_scu_data    (phy_rx_data[16 * l +: 16])
    );
  end

  // Link cycle of the last data header on each link's output pins
  longint data_header_cycle [LINKS];

  always @(negedge clk_link)
    for (int l = 0; l < LINKS; l++)
      if (phy_tx_valid[l] && phy_tx_sop[l] && phy_tx_data[16 * l + 12 +: 4] != SEQ_NONE)
        data_header_cycle[l] = link_cycle;

  // No beats leave a link side in reset
  always @(posedge clk_link) begin
    if (outputs_valid && !rst_link_n && phy_tx_valid != '0)
      fail($sformatf("phy_tx_valid %h while the link sides are in reset", phy_tx_valid));
  end

  // ---------------------------------------------------------------------------
  // Reference model and bench tasks
  // ---------------------------------------------------------------------------

  scu_ref_model ref_model;
  int           far_word_count [LINKS];
  string        test_name   = "workload";
  int           seed        = 1;
  real          watchdog_us = 300.0;

  localparam logic [23:0] ALL_CHANNELS = 24'hff_ffff;
  localparam logic [11:0] ALL_LINKS    = 12'hfff;

  function automatic logic [23:0] channel_bit(int channel);
    return 24'(1) << channel;
  endfunction

  task automatic core_cycles(int n);
    repeat (n)
      @(posedge clk_core);
  endtask

  task automatic link_cycles(int n);
    repeat (n)
      @(posedge clk_link);
  endtask

  task automatic wait_us(real us);
    #(us * 1000.0);
  endtask

  // Descriptors
  task automatic put_descriptor(int k);
    logic [63:0] low;
    logic [63:0] high;
    low  = ref_model.entry_low(k);
    high = ref_model.entry_high(k);
    u_ring.write(descriptor_addr(2 * k, 0), low[31:0]);
    u_ring.write(descriptor_addr(2 * k, 1), low[63:32]);
    u_ring.write(descriptor_addr(2 * k + 1, 0), high[31:0]);
    u_ring.write(descriptor_addr(2 * k + 1, 1), high[63:32]);
  endtask

  task automatic write_descriptor(int k, logic [39:0] base, int block_words, int blocks,
                                  int stride, bit chain = 0, int next = 0);
    ref_model.set_descriptor(k, base, block_words, blocks, stride, chain, next);
    put_descriptor(k);
  endtask

  // Channels
  task automatic start_send(int link, int desc);
    check_reads[link] = 1;
    void'(ref_model.start_send(link, desc));
    u_ring.write(channel_addr(link, 0), 32'h0001_0000 | 32'(desc));
  endtask

  task automatic start_receive(int link, int desc);
    void'(ref_model.start_receive(link, desc));
    u_ring.write(channel_addr(LINKS + link, 0), 32'h0001_0000 | 32'(desc));
  endtask

  // Words from a far end
  function automatic void far_send(int link, int count);
    logic [63:0] word;
    for (int i = 0; i < count; i++) begin
      word = far_word(link, far_word_count[link]);
      far_word_count[link]++;
      far_send_words[link].push_back(word);
      ref_model.far_word_sent(link, word);
    end
  endfunction

  function automatic void far_send_value(int link, logic [63:0] word);
    far_send_words[link].push_back(word);
    ref_model.far_word_sent(link, word);
  endfunction

  // Poll IRQ_STATUS until every channel of the set has ended its move
  task automatic wait_moves(logic [23:0] channels, real limit_us, string what);
    logic [31:0] status;
    realtime     limit;
    limit = $realtime + limit_us * 1000.0;
    forever begin
      u_ring.read(REG_IRQ_STATUS, status);
      if ((status[23:0] & channels) == channels)
        break;
      if ($realtime > limit) begin
        fail($sformatf("%s: moves %h not ended, IRQ_STATUS %h", what, channels, status));
        break;
      end
      wait_us(0.5);
    end
  endtask

  // Poll IRQ_STATUS as wait_moves does, but leave the verdict to the caller
  task automatic time_moves(logic [23:0] channels, real limit_us, output bit ended,
                            output real taken_us);
    logic [31:0] status;
    realtime     start;
    start = $realtime;
    ended = 0;
    while (!ended && $realtime < start + limit_us * 1000.0) begin
      u_ring.read(REG_IRQ_STATUS, status);
      ended = (status[23:0] & channels) == channels;
      if (!ended)
        wait_us(0.2);
    end
    taken_us = ($realtime - start) / 1000.0;
  endtask

  // Status and word count of an ended move
  task automatic check_move(int channel, int outcome, bit check_words = 1);
    logic [31:0] mask;
    ref_model.end_move(channel, outcome);
    mask = (outcome == STATUS_DONE) ? 32'h0000_7f0f : 32'h0000_000f;
    u_ring.read_check(channel_addr(channel, 1), ref_model.channel_status(channel), mask,
                      $sformatf("CH_STATUS of channel %0d", channel));
    if (check_words)
      u_ring.read_check(channel_addr(channel, 2), 32'(ref_model.move_words[channel]), '1,
                        $sformatf("CH_WORDS of channel %0d", channel));
  endtask

  task automatic clear_irq(logic [23:0] channels);
    u_ring.write(REG_IRQ_STATUS, {8'h0, channels});
    ref_model.irq_status &= ~channels;
  endtask

  task automatic wait_link_up(logic [11:0] links, real limit_us, string what);
    logic [31:0] up;
    realtime     limit;
    limit = $realtime + limit_us * 1000.0;
    forever begin
      u_ring.read(REG_LINK_UP, up);
      if ((up[11:0] & links) == links)
        break;
      if ($realtime > limit) begin
        fail($sformatf("%s: LINK_UP %h, expected %h", what, up, links));
        break;
      end
      wait_us(0.3);
    end
  endtask

  task automatic read_counter(int link, int offset, output int value);
    logic [31:0] data;
    u_ring.read(link_addr(link, offset), data);
    value = int'(data);
  endtask

  task automatic check_counter(int link, int offset, int expected, string name);
    u_ring.read_check(link_addr(link, offset), 32'(expected), '1,
                      $sformatf("%s of link %0d", name, link));
  endtask

  task automatic check_counter_at_least(int link, int offset, int least, string name);
    int value;
    read_counter(link, offset, value);
    if (value < least || flip_expectation)
      fail($sformatf("%s of link %0d is %0d, expected at least %0d", name, link, value, least));
  endtask

  // With no error injected a far end never times out
  function automatic void check_resends(string what);
    for (int l = 0; l < LINKS; l++)
      if (far_resends[l] != (flip_expectation ? 1 : 0))
        fail($sformatf("%s: far end %0d resent %0d times with no error injected", what, l,
                       far_resends[l]));
  endfunction

  // Acknowledge latency of every receiving link
  task automatic check_ack_latency(string what);
    for (int l = 0; l < LINKS; l++)
      if (ack_latency_count[l] != 0 && ack_latency_worst[l] > 10)
        fail($sformatf("%s: link %0d acknowledged after %0d link cycles, over the specification's 10",
                       what, l, ack_latency_worst[l]));
  endtask

  // Wait until every far end has taken and delivered what it was given
  task automatic wait_far_idle(logic [11:0] links, real limit_us, string what);
    realtime limit;
    bit      busy;
    limit = $realtime + limit_us * 1000.0;
    forever begin
      busy = 0;
      for (int l = 0; l < LINKS; l++)
        if (links[l] && (far_send_words[l].size() != 0 ||
                         far_words_freed[l] != far_words_loaded[l]))
          busy = 1;
      if (!busy)
        break;
      if ($realtime > limit) begin
        for (int l = 0; l < LINKS; l++)
          if (links[l] && far_words_freed[l] != far_words_loaded[l] + far_send_words[l].size())
            fail($sformatf("%s: far end %0d has %0d of %0d words acknowledged", what, l,
                           far_words_freed[l], far_words_loaded[l] + far_send_words[l].size()));
        break;
      end
      link_cycles(20);
    end
  endtask

  // Wait until the SCU has sent every word the far ends expect
  task automatic wait_delivered(real limit_us, string what);
    realtime limit;
    bit      busy;
    limit = $realtime + limit_us * 1000.0;
    forever begin
      busy = 0;
      for (int l = 0; l < LINKS; l++)
        if (expect_channel_words[l].size() != 0 || expect_route_words[l].size() != 0)
          busy = 1;
      if (!busy)
        break;
      if ($realtime > limit) begin
        for (int l = 0; l < LINKS; l++)
          if (expect_channel_words[l].size() != 0 || expect_route_words[l].size() != 0)
            fail($sformatf("%s: link %0d still owes %0d channel and %0d routed words", what, l,
                           expect_channel_words[l].size(), expect_route_words[l].size()));
        break;
      end
      link_cycles(20);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Bring-up
  // ---------------------------------------------------------------------------

  // Release each reset port until its synchronizers have risen, and assert it
  // again before their next clock edge. A synchronizer that powers up low in
  // simulation never shows its flops a falling edge, so a flop behind a closed
  // clock gate would keep its power-on state.
  task automatic power_on();
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_cycles(2);
    #0.5;
    rst_core_n = 1'b0;

    @(negedge clk_link);
    rst_link_n = 1'b1;
    link_cycles(2);
    #0.5;
    rst_link_n = 1'b0;

    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    repeat (2)
      @(posedge clk_ring);
    #0.5;
    rst_ring_n = 1'b0;
  endtask

  // The resets fall after time zero so that they show an edge. Assertions stay
  // off until every reset has acted, because a staging FIFO's synchronizer can
  // power up high under a combined reset that is low from time zero, and it
  // then clears only at its first clock edge.
  task automatic bring_up();
    $assertoff;
    #0.5;
    rst_core_n = 1'b0;
    rst_link_n = 1'b0;
    rst_ring_n = 1'b0;
    power_on();
    $asserton;
    wait_us(0.2);
    outputs_valid = 1;
    rst_link_n    = 1'b1;
    #7.0;
    rst_core_n    = 1'b1;
    #11.0;
    rst_ring_n    = 1'b1;
    u_ring.idle(4);
    u_ring.read_check(REG_ID, ID_VALUE, '1, "ID");
    wait_link_up(ALL_LINKS, 20.0, "bring-up");
  endtask

  // ---------------------------------------------------------------------------
  // Workload: every channel at line rate, and the same at the slowest memory
  // ---------------------------------------------------------------------------

  localparam int WORKLOAD_WORDS = 1024;
  localparam int WINDOW_CYCLES  = 1000;
  localparam int SILENT_WINDOW  = 600;

  longint steady_start_ns = 0;
  longint steady_end_ns   = 0;

  function automatic logic [39:0] send_region(int link);
    return 40'h80_0000_0000 + (40'(link) << 20);
  endfunction

  function automatic logic [39:0] receive_region(int link);
    return 40'h40_0000_0000 + (40'(link) << 20);
  endfunction

  // Least delivered rate over a set of links in percent, both directions
  // except for the links measured only on their send or receive side
  function automatic real window_rate(logic [11:0] links, logic [11:0] send_only = '0,
                                      logic [11:0] receive_only = '0);
    real least;
    real rate;
    least = 1000.0;
    for (int l = 0; l < LINKS; l++) begin
      if (links[l]) begin
        if (!receive_only[l]) begin
          rate  = 100.0 * 5.0 * real'(window_accepted[l]) / real'(window_end - window_start);
          least = (rate < least) ? rate : least;
        end
        if (!send_only[l]) begin
          rate  = 100.0 * 5.0 * real'(window_freed[l]) / real'(window_end - window_start);
          least = (rate < least) ? rate : least;
        end
      end
    end
    return least;
  endfunction

  task automatic measure_window(int cycles, output longint read_beats, output longint write_beats,
                                output longint core_span);
    longint reads_start;
    longint writes_start;
    longint core_start;
    for (int l = 0; l < LINKS; l++) begin
      window_accepted[l] = 0;
      window_freed[l]    = 0;
    end
    @(negedge clk_link);
    window_start    = link_cycle + 1;
    window_end      = window_start + cycles;
    steady_start_ns = longint'($realtime);
    @(posedge clk_core);
    reads_start  = axi_read_beats;
    writes_start = axi_write_beats;
    core_start   = core_cycle;
    while (link_cycle < window_end)
      @(negedge clk_link);
    steady_end_ns = longint'($realtime);
    @(posedge clk_core);
    read_beats  = axi_read_beats - reads_start;
    write_beats = axi_write_beats - writes_start;
    core_span   = core_cycle - core_start;
  endtask

  // Each route is enabled on one send link, moved to a second and disabled,
  // and must keep no staging credit of either. At the slow memory's latency a
  // link short of one credit falls to about two thirds of line rate.
  task automatic lend_send_credits();
    for (int step = 0; step < 3; step++)
      for (int r = 0; r < 4; r++) begin
        ref_model.set_route(r, step < 2, 0, r, (step == 0) ? 4 + r : 8 + r, 64'h0);
        u_ring.write(route_addr(r, 0), ref_model.route_control(r));
      end
  endtask

  task automatic test_workload(int latency, bit slow);
    longint read_beats;
    longint write_beats;
    longint core_span;
    real    line_rate;
    int     worst_ack;

    axi_read_latency  = latency;
    axi_write_latency = slow ? 16 : 4;
    void'($value$plusargs("read_latency=%d", axi_read_latency));
    bring_up();
    if (slow)
      lend_send_credits();

    for (int l = 0; l < LINKS; l++)
      write_descriptor(l, send_region(l), 64, WORKLOAD_WORDS / 64, 1024);
    for (int l = 0; l < LINKS; l++)
      write_descriptor(LINKS + l, receive_region(l), 64, WORKLOAD_WORDS / 64, 1024);

    for (int l = 0; l < LINKS; l++) begin
      start_receive(l, LINKS + l);
      far_send(l, WORKLOAD_WORDS);
    end
    for (int l = 0; l < LINKS; l++)
      start_send(l, l);

    // Steady window once the send queues have filled: reads run ahead of the
    // links by up to a 64-word queue and the staging entries on each link.
    wait_us(25.0);
    measure_window(WINDOW_CYCLES, read_beats, write_beats, core_span);

    // Gaps after the window sweep the acknowledge phase
    far_gap_percent = 25;

    wait_moves(ALL_CHANNELS, 60.0, test_name);
    for (int c = 0; c < CHANNELS; c++)
      check_move(c, STATUS_DONE);
    wait_far_idle(ALL_LINKS, 5.0, test_name);

    for (int l = 0; l < LINKS; l += slow ? 1 : 4) begin
      check_counter(l, LINK_TX_PACKETS, WORKLOAD_WORDS, "TX_PACKETS");
      check_counter(l, LINK_RX_PACKETS, WORKLOAD_WORDS, "RX_PACKETS");
      check_counter(l, LINK_CRC_ERRORS, 0, "CRC_ERRORS");
      check_counter(l, LINK_SEQ_DROPS, 0, "SEQ_DROPS");
      check_counter(l, LINK_FULL_DROPS, 0, "FULL_DROPS");
      check_counter(l, LINK_RESENDS, 0, "RESENDS");
      check_counter(l, LINK_ACK_ONLY, far_ack_only_raw[l], "ACK_ONLY");
    end

    // Counters cleared one at a time, the others of the link kept
    if (slow)
      for (int l = 0; l < LINKS; l++) begin
        u_ring.write(link_addr(l, LINK_CONTROL), 32'd200);
        check_counter(l, LINK_TX_PACKETS, WORKLOAD_WORDS, "TX_PACKETS after a CONTROL write");
        u_ring.write(link_addr(l, LINK_TX_PACKETS), 32'h0);
        check_counter(l, LINK_TX_PACKETS, 0, "TX_PACKETS after a write");
        check_counter(l, LINK_RX_PACKETS, WORKLOAD_WORDS, "RX_PACKETS after a TX_PACKETS write");
        u_ring.write(link_addr(l, LINK_RX_PACKETS), 32'h0);
        check_counter(l, LINK_RX_PACKETS, 0, "RX_PACKETS after a write");
        check_counter_at_least(l, LINK_ACK_ONLY, 1, "ACK_ONLY before a write");
        u_ring.write(link_addr(l, LINK_ACK_ONLY), 32'h0);
        check_counter(l, LINK_ACK_ONLY, 0, "ACK_ONLY after a write");
      end

    check_resends(test_name);

    // Figures
    line_rate = window_rate(ALL_LINKS);
    worst_ack = 0;
    for (int l = 0; l < LINKS; l++) begin
      if (ack_latency_count[l] == 0)
        fail($sformatf("link %0d: no acknowledge latency measured", l));
      if (ack_latency_worst[l] > worst_ack)
        worst_ack = ack_latency_worst[l];
    end
    if (!slow) begin
      $display("FIGURE line_rate_pct %0.1f", line_rate);
      $display("FIGURE steady_start_ns %0d", steady_start_ns);
      $display("FIGURE steady_end_ns %0d", steady_end_ns);
      $display("FIGURE ack_latency_cycles %0d", worst_ack);
      $display("FIGURE axi_read_slot_pct %0.1f", 100.0 * real'(read_beats) / real'(core_span));
      $display("FIGURE axi_write_slot_pct %0.1f", 100.0 * real'(write_beats) / real'(core_span));
    end else begin
      $display("FIGURE slow_memory_line_rate_pct %0.1f", line_rate);
      if (line_rate < 99.0)
        fail($sformatf("line rate %0.1f%% with a %0d-cycle read latency", line_rate,
                       axi_read_latency));
    end
  endtask

  localparam int IDLE_ROUTE_WORDS = 500;
  localparam int IDLE_ROUTE_SKIP  = 24;
  localparam int IDLE_ROUTE_DESC  = 100;

  function automatic int idle_route_rx(int p);
    return LINKS_PER_PART * p;
  endfunction

  function automatic int idle_route_tx(int p);
    return LINKS_PER_PART * p + 1;
  endfunction

  // A route in each partition whose receive link gets no words, beside a send
  // move on the route's send link. Every read carries two words, and each
  // send link must keep line rate from its 25th data packet to its last. At
  // a 29-cycle read latency that takes all three staging credits of the link.
  task automatic idle_routes_beside_sends();
    longint      first_cycle [PARTITIONS];
    longint      last_cycle  [PARTITIONS];
    int          packets     [PARTITIONS];
    int          resends     [LINKS];
    logic [23:0] sends;
    longint      limit;
    bit          counted;
    int          tx;
    int          gap_percent;
    real         rate;
    real         least;
    string       slow;
    string       resent;

    // Far ends without gaps while the rate is measured
    gap_percent     = far_gap_percent;
    far_gap_percent = 0;
    clear_irq(ALL_CHANNELS);
    write_descriptor(IDLE_ROUTE_DESC, send_region(0) + 40'h4_0000, IDLE_ROUTE_WORDS, 1, 0);
    sends = '0;
    for (int p = 0; p < PARTITIONS; p++)
      sends |= channel_bit(idle_route_tx(p));
    for (int l = 0; l < LINKS; l++)
      resends[l] = far_resends[l];

    // Routes, plain on even partitions and ADD on odd ones
    for (int p = 0; p < PARTITIONS; p++) begin
      set_route(p, 1, p % 2, idle_route_rx(p), idle_route_tx(p), 64'h4000_0000_0000_0000);
      clear_route_count(p);
    end
    core_cycles(300);

    // Data headers on the send links while the moves start
    for (int p = 0; p < PARTITIONS; p++) begin
      packets[p]     = 0;
      first_cycle[p] = 0;
      last_cycle[p]  = 0;
    end
    limit = link_cycle + 10 * IDLE_ROUTE_WORDS + 2000;
    fork
      for (int p = 0; p < PARTITIONS; p++)
        start_send(idle_route_tx(p), IDLE_ROUTE_DESC);
      while (link_cycle < limit) begin
        @(negedge clk_link);
        counted = 1;
        for (int p = 0; p < PARTITIONS; p++) begin
          tx = idle_route_tx(p);
          if (phy_tx_valid[tx] && phy_tx_sop[tx] &&
              phy_tx_data[16 * tx + 12 +: 4] != SEQ_NONE) begin
            packets[p]++;
            if (packets[p] == IDLE_ROUTE_SKIP + 1)
              first_cycle[p] = link_cycle;
            last_cycle[p] = link_cycle;
          end
          counted &= (packets[p] >= IDLE_ROUTE_WORDS);
        end
        if (counted)
          break;
      end
    join

    // Share of line rate on each send link
    least = 1000.0;
    slow  = "";
    for (int p = 0; p < PARTITIONS; p++) begin
      tx = idle_route_tx(p);
      if (packets[p] != IDLE_ROUTE_WORDS) begin
        fail($sformatf("link %0d sent %0d data packets beside an idle route, %0d expected", tx,
                       packets[p], IDLE_ROUTE_WORDS));
        rate = 0.0;
      end else begin
        rate = 100.0 * 5.0 * real'(IDLE_ROUTE_WORDS - IDLE_ROUTE_SKIP - 1) /
               real'(last_cycle[p] - first_cycle[p]);
      end
      if (rate < 99.0)
        slow = {slow, $sformatf(" send %0d at %0.1f%%", tx, rate)};
      least = (rate < least) ? rate : least;
    end
    $display("FIGURE idle_route_send_rate_pct %0.1f", least);
    if (least < 99.0)
      fail($sformatf("send links at %0.1f%% of line rate beside a route with a silent %s:%s",
                     least, "receive link in each partition", slow));

    // Moves, routes and far ends afterwards
    wait_moves(sends, 10.0, "send moves beside idle routes");
    for (int p = 0; p < PARTITIONS; p++)
      check_move(idle_route_tx(p), STATUS_DONE);
    clear_irq(sends);
    wait_delivered(5.0, "send moves beside idle routes");
    for (int p = 0; p < PARTITIONS; p++) begin
      check_route_count(p, "with a silent receive link");
      set_route(p, 0, p % 2, idle_route_rx(p), idle_route_tx(p), 64'h0);
    end
    resent = "";
    for (int l = 0; l < LINKS; l++)
      if (far_resends[l] != resends[l])
        resent = {resent, $sformatf(" %0d (%0d times)", l, far_resends[l] - resends[l])};
    if (resent != "")
      fail($sformatf("far ends resent beside idle routes, with no error injected:%s", resent));
    far_gap_percent = gap_percent;
  endtask

  // ---------------------------------------------------------------------------
  // Errors: bad CRC, lost and repeated packets, damaged acknowledge-only packets
  // ---------------------------------------------------------------------------

  localparam int CLEAR_LINKS        [3] = '{0, 4, 5};
  localparam int RESEND_LINKS       [2] = '{5, 6};
  localparam int RESEND_DESCRIPTORS [2] = '{30, 33};

  // The SCU resends once the far end has missed its acknowledge
  task automatic wait_resent(int link, int old, real limit_us);
    realtime limit;
    limit = $realtime + limit_us * 1000.0;
    while (far_old_seq[link] == old && $realtime < limit)
      link_cycles(10);
    if (far_old_seq[link] == old)
      fail($sformatf("link %0d: no resend after a lost acknowledge", link));
  endtask

  // One word whose acknowledge is lost, sent again after RESEND_TIMEOUT:
  // link cycles from its first arrival at the far end to the second
  task automatic resend_interval(int link, int desc, int timeout, output longint interval);
    int old;
    u_ring.write(link_addr(link, LINK_CONTROL), 32'(timeout));
    inject(SEND_ACK_CORRUPT, link, far_ack_only_sent[link]);
    old = far_old_seq[link];
    start_send(link, desc);
    wait_moves(channel_bit(link), 10.0, "single word with a lost acknowledge");
    check_move(link, STATUS_DONE);
    clear_irq(channel_bit(link));
    wait_resent(link, old, 8.0);
    interval = far_old_cycle[link] - far_accept_cycle[link];
  endtask

  task automatic test_errors();
    int     link;
    int     drops;
    longint slow_resend;
    longint fast_resend;
    axi_stall_percent = 20;
    axi_reorder       = 1;
    bring_up();

    for (int l = 0; l < 6; l++) begin
      write_descriptor(l, send_region(l), 8, 5, 128);
      write_descriptor(LINKS + l, receive_region(l), 8, 5, 128);
    end
    write_descriptor(30, send_region(5) + 40'h8000, 1, 1, 0);
    write_descriptor(31, receive_region(4), 6, 1, 0);
    write_descriptor(33, send_region(6) + 40'h8000, 1, 1, 0);

    // Damage towards the SCU on links 0 to 2, from the SCU on link 3
    inject(SEND_CORRUPT, 0, 5);
    inject(SEND_CORRUPT, 0, 17);
    inject(SEND_DROP, 1, 8);
    inject(SEND_REPEAT, 2, 3);
    inject(SEND_REPEAT, 2, 10);
    inject(RECEIVE_DROP, 3, 6);
    inject(RECEIVE_CORRUPT, 3, 12);
    inject(RECEIVE_DROP, 1, 15);

    // Five beats without a sop are no packet
    inject(SEND_NO_SOP, 1, 30);

    // A repeated packet on a receive-only link, for the counter checks
    write_descriptor(LINKS + 9, receive_region(9), 8, 5, 128);
    inject(SEND_REPEAT, 9, 3);

    // Partial packets cut by a gap and by a new sop, each followed by the
    // whole packet
    inject(SEND_CUT_GAP, 1, 20);
    inject(SEND_CUT_SOP, 2, 25);

    for (int l = 0; l < 4; l++) begin
      start_receive(l, LINKS + l);
      far_send(l, 40);
      start_send(l, l);
    end
    start_receive(9, LINKS + 9);
    far_send(9, 40);

    // A lost final acknowledge from the far end, on links 5 and 6, at two
    // values of RESEND_TIMEOUT: the resend comes later by exactly their
    // difference
    foreach (RESEND_LINKS[i]) begin
      link = RESEND_LINKS[i];
      resend_interval(link, RESEND_DESCRIPTORS[i], 200, slow_resend);
      resend_interval(link, RESEND_DESCRIPTORS[i], 100, fast_resend);
      if ($test$plusargs("verbose"))
        $display("link %0d resent after %0d and %0d link cycles", link, slow_resend, fast_resend);
      if (slow_resend - fast_resend != (flip_expectation ? 99 : 100))
        fail($sformatf("link %0d resent after %0d link cycles at RESEND_TIMEOUT 200, %0d at 100",
                       link, slow_resend, fast_resend));
      u_ring.write(link_addr(link, LINK_CONTROL), 32'd200);
    end
    start_send(5, 5);

    // A lost acknowledge-only packet from the SCU and a data packet with
    // acknowledge 15, link 4, one word at a time
    start_receive(4, 31);
    inject(RECEIVE_ACK_CORRUPT, 4, far_ack_only_raw[4] + 2);
    inject(SEND_ACK15, 4, far_words_loaded[4] + 4);
    for (int i = 0; i < 6; i++) begin
      far_send(4, 1);
      wait_far_idle(12'h010, 8.0, "word by word on link 4");
    end

    wait_moves(24'h21_f02f, 60.0, test_name);
    for (int l = 0; l < 5; l++)
      check_move(LINKS + l, STATUS_DONE);
    check_move(LINKS + 9, STATUS_DONE);
    for (int l = 0; l < 6; l++)
      if (l != 4)
        check_move(l, STATUS_DONE);
    wait_delivered(5.0, test_name);

    check_counter(0, LINK_CRC_ERRORS, 2, "CRC_ERRORS");
    check_counter_at_least(1, LINK_SEQ_DROPS, 1, "SEQ_DROPS");
    check_counter_at_least(2, LINK_SEQ_DROPS, 2, "SEQ_DROPS");
    check_counter_at_least(3, LINK_RESENDS, 1, "RESENDS");
    // TX_PACKETS counts resends too, so a loss on link 3 lifts it above the 40 words
    check_counter_at_least(3, LINK_TX_PACKETS, 41, "TX_PACKETS with resends");
    check_counter(4, LINK_SEQ_DROPS, 1, "SEQ_DROPS");
    check_counter(4, LINK_RX_PACKETS, 6, "RX_PACKETS");
    check_counter_at_least(4, LINK_ACK_ONLY, 7, "ACK_ONLY");
    check_counter_at_least(5, LINK_RESENDS, 1, "RESENDS");
    check_counter(6, LINK_RESENDS, 2, "RESENDS");
    for (int l = 1; l < 5; l++)
      check_counter(l, LINK_CRC_ERRORS, 0, "CRC_ERRORS");
    check_counter(5, LINK_CRC_ERRORS, 2, "CRC_ERRORS");
    check_counter_at_least(1, LINK_RESENDS, 1, "RESENDS");

    // Counters cleared by their own write, on a local link of each number
    foreach (CLEAR_LINKS[i]) begin
      u_ring.write(link_addr(CLEAR_LINKS[i], LINK_CRC_ERRORS), 32'h0);
      check_counter(CLEAR_LINKS[i], LINK_CRC_ERRORS, 0, "CRC_ERRORS after a write");
    end

    // Writes to other registers of the link leave its counters alone
    read_counter(9, LINK_SEQ_DROPS, drops);
    if (drops < 1)
      fail("link 9 counted no SEQ_DROPS for a repeated packet");
    u_ring.write(link_addr(9, LINK_CONTROL), 32'd200);
    u_ring.write(link_addr(9, LINK_RX_PACKETS), 32'h0);
    check_counter(9, LINK_SEQ_DROPS, drops, "SEQ_DROPS after other writes");
    check_counter(9, LINK_RX_PACKETS, 0, "RX_PACKETS after a write");
    u_ring.write(link_addr(9, LINK_SEQ_DROPS), 32'h0);
    check_counter(9, LINK_SEQ_DROPS, 0, "SEQ_DROPS after a write");

    if (far_old_seq[3] < 1)
      fail("link 3: no repeated packet reached the far end after a loss");
    if (far_old_seq[4] != 0 || far_resends[4] != 2)
      fail($sformatf("link 4: far end resent %0d times, saw %0d old packets", far_resends[4],
                     far_old_seq[4]));
    for (int l = 0; l < LINKS; l++)
      if (injections_left(l) != 0)
        fail($sformatf("link %0d: an injected error was never applied", l));
  endtask

  // ---------------------------------------------------------------------------
  // Resets of one domain alone, in mid-traffic
  // ---------------------------------------------------------------------------

  localparam int RESET_WORDS = 200;
  localparam int LONG_WORDS  = 400;

  task automatic start_every_channel(int words);
    for (int l = 0; l < LINKS; l++) begin
      start_receive(l, LINKS + l);
      far_send(l, words);
      start_send(l, l);
    end
  endtask

  task automatic start_all_moves(int words);
    for (int l = 0; l < LINKS; l++) begin
      write_descriptor(l, send_region(l), words / 5, 5, 8 * words);
      write_descriptor(LINKS + l, receive_region(l), words / 5, 5, 8 * words);
    end
    start_every_channel(words);
  endtask

  // Drop what the ended moves still owed
  function automatic void forget_link(int l);
    expect_reads[l].delete();
    expect_writes[l].delete();
    receive_stream[l].delete();
    expect_channel_words[l].delete();
    expect_stale_words[l].delete();
  endfunction

  function automatic void forget_moves();
    for (int l = 0; l < LINKS; l++)
      forget_link(l);
  endfunction

  task automatic check_words_at_most(int channel, int most);
    logic [31:0] words;
    u_ring.read(channel_addr(channel, 2), words);
    if (int'(words) > most)
      fail($sformatf("CH_WORDS of channel %0d is %0d after a reset, move had %0d", channel,
                     words, most));
  endtask

  // First beat after a link reset, in link cycles from the release
  longint quiet_from = -1;
  longint quiet_cycles [LINKS];

  always @(posedge clk_link) begin
    if (quiet_from >= 0)
      for (int l = 0; l < LINKS; l++)
        if (quiet_cycles[l] < 0 && phy_tx_valid[l])
          quiet_cycles[l] = link_cycle - quiet_from;
  end

  localparam logic [31:0] RESYNC_WRITE = 32'h0001_0000 | 32'd200;
  localparam int          RESTART_LINKS [4] = '{4, 9, 10, 11};

  task automatic test_reset_link();
    longint      release_cycle;
    int          sent_before;
    int          resyncs [LINKS];
    int          requests;
    logic [31:0] status;
    axi_stall_percent = 10;
    axi_reorder       = 1;

    // Partition 3 at the longest PHY latency of the specification
    for (int l = 9; l < LINKS; l++)
      cable_latency[l] = 24;
    bring_up();
    start_all_moves(LONG_WORDS);
    wait_us(3.0);

    // Release so that a far-end packet starts on the first cycle after it
    @(negedge clk_link);
    release_cycle = link_cycle + 12;
    sent_before   = far_accepted[0];
    requests      = far_requests_seen[0];
    inject(RECEIVE_IGNORE_REQUEST, 0, requests);
    for (int l = 0; l < LINKS; l++) begin
      far_force_cycle[l] = release_cycle;
      quiet_cycles[l]    = -1;
    end
    rst_link_n = 1'b0;
    while (link_cycle < release_cycle - 1)
      @(negedge clk_link);
    rst_link_n = 1'b1;
    quiet_from = release_cycle;

    wait_link_up(ALL_LINKS, 20.0, "after link reset");
    wait_moves(ALL_CHANNELS, 20.0, "moves ended by the link reset");
    for (int c = 0; c < CHANNELS; c++) begin
      check_move(c, STATUS_LINK_RESET, 0);
      check_words_at_most(c, LONG_WORDS);
    end
    for (int l = 0; l < LINKS; l++) begin
      if (far_resyncs[l] < 1)
        fail($sformatf("far end %0d was never asked to resynchronize", l));
      if (quiet_cycles[l] < 64)
        fail($sformatf("link %0d sent after %0d cycles of its quiet period", l, quiet_cycles[l]));
      if (far_request_number[l] != 8'd0)
        fail($sformatf("link %0d resynchronized with request number %0d after a reset", l,
                       far_request_number[l]));
    end
    check_counter_at_least(0, LINK_TX_PACKETS, sent_before, "TX_PACKETS kept through link reset");
    forget_moves();
    clear_irq(ALL_CHANNELS);

    // RESYNC written in mid-traffic, answered first with a stale number
    write_descriptor(40, send_region(7) + 40'h4_0000, 20, 5, 256);
    write_descriptor(60, receive_region(7) + 40'h4_0000, 20, 5, 256);
    start_receive(7, 60);
    far_send(7, 100);
    start_send(7, 40);
    wait_us(1.0);
    far_stale_answer[7] = 1;
    u_ring.write(link_addr(7, LINK_CONTROL), RESYNC_WRITE);
    while (far_stale_answers_sent[7] == 0 && far_requests_seen[7] < 40)
      link_cycles(1);
    u_ring.read_check(link_addr(7, LINK_STATUS), 32'h2, 32'h3, "STATUS after a stale answer");
    u_ring.read_check(REG_LINK_UP, 32'h0000_0f7f, '1, "LINK_UP after a stale answer");
    wait_link_up(ALL_LINKS, 20.0, "after RESYNC");
    wait_moves(channel_bit(7) | channel_bit(19), 20.0, "moves ended by RESYNC");
    check_move(7, STATUS_LINK_RESET, 0);
    check_move(19, STATUS_LINK_RESET, 0);
    if (far_request_number[7] != 8'd1)
      fail($sformatf("RESYNC sent request number %0d, not 1", far_request_number[7]));
    forget_moves();
    clear_irq(ALL_CHANNELS);

    // Both ends resynchronize together on link 5, and on link 6 the far end
    // asks twice before its first packet
    for (int l = 0; l < LINKS; l++)
      resyncs[l] = far_resyncs[l];
    far_resync_on_request[5] = 1;
    u_ring.write(link_addr(5, LINK_CONTROL), RESYNC_WRITE);
    far_double_request[6] = 1;
    far_resync_command[6] = 1;

    // On link 8 the far end is answered but stays silent, so the SCU must
    // answer again from WAIT
    far_pause[8]          = 1;
    far_resync_command[8] = 1;
    link_cycles(300);
    far_pause[8] = 0;
    wait_link_up(ALL_LINKS, 20.0, "after both ends resynchronized");
    if (far_answers_seen[8] < 2)
      fail("link 8 was not answered again while waiting for the far end");
    if (far_requests_seen[0] < requests + 2)
      fail("link 0 did not repeat its unanswered request");
    if (far_resyncs[5] != resyncs[5] + 1 || far_resyncs[6] != resyncs[6] + 1)
      fail($sformatf("far ends 5 and 6 restarted %0d and %0d times, once each expected",
                     far_resyncs[5] - resyncs[5], far_resyncs[6] - resyncs[6]));
    if (far_double_request[6])
      fail("far end 6 never sent its second request");
    u_ring.read(link_addr(6, LINK_STATUS), status);
    if (status[1:0] != 2'b01)
      fail($sformatf("link 6 STATUS %h after the second request", status));

    // Traffic resumes on every link
    for (int l = 0; l < LINKS; l++) begin
      write_descriptor(40 + l, send_region(l) + 40'h8_0000, 10, 3, 256);
      write_descriptor(60 + l, receive_region(l) + 40'h8_0000, 10, 3, 256);
    end
    for (int l = 0; l < LINKS; l++) begin
      start_receive(l, 60 + l);
      far_send(l, 30);
      start_send(l, 40 + l);
    end
    wait_moves(ALL_CHANNELS, 30.0, "moves after the resynchronizations");
    for (int c = 0; c < CHANNELS; c++)
      check_move(c, STATUS_DONE);
    if (far_resyncs[5] != resyncs[5] + 1 || far_resyncs[6] != resyncs[6] + 1)
      fail("a far end restarted again once traffic began");
    clear_irq(ALL_CHANNELS);

    restart_far_ends();
    reset_with_reads_held(2);
  endtask

  // ---------------------------------------------------------------------------
  // Restarts against far ends at 24 link cycles, in mid-block and with reads
  // held in memory
  // ---------------------------------------------------------------------------

  // Poll LINK_UP and count the falls of one link
  task automatic count_link_falls(int link, real span_us, output int falls, output bit up_at_end);
    logic [31:0] up;
    realtime     limit;
    limit      = $realtime + span_us * 1000.0;
    up_at_end  = 1;
    falls      = 0;
    while ($realtime < limit) begin
      u_ring.read(REG_LINK_UP, up);
      if (up_at_end && !up[link])
        falls++;
      up_at_end = up[link];
    end
  endtask

  // A restart as the ports show it: both moves end with LINK_RESET, which
  // only a fall of link_up causes, the far end restarts exactly once, and
  // LINK_UP ends high. Without a RESYNC write the SCU restarts only to answer
  // the far end, so it sends no request of its own. A fall can be shorter
  // than one ring read, so polling only checks that no second fall is seen.
  task automatic check_restart(int link, int resyncs, int requests, bit asked, string what);
    int falls;
    bit up;
    int own;
    count_link_falls(link, 2.0, falls, up);
    if (falls > (flip_expectation ? -1 : 1) || !up)
      fail($sformatf("%s: LINK_UP of link %0d fell %0d times and ended %0d", what, link, falls,
                     up));
    wait_moves(channel_bit(link) | channel_bit(LINKS + link), 5.0, what);
    check_move(link, STATUS_LINK_RESET, 0);
    check_move(LINKS + link, STATUS_LINK_RESET, 0);
    if (far_resyncs[link] - resyncs != (flip_expectation ? 2 : 1))
      fail($sformatf("%s: far end %0d restarted %0d times, once expected", what, link,
                     far_resyncs[link] - resyncs));
    own = far_requests_seen[link] - requests;
    if (asked ? (own < (flip_expectation ? 1000 : 1)) : (own != (flip_expectation ? 1 : 0)))
      fail($sformatf("%s: link %0d sent %0d requests of its own", what, link, own));
    forget_link(link);
    clear_irq(channel_bit(link) | channel_bit(LINKS + link));
  endtask

  // Answers to a far end that asks in every slot: one per request, each with
  // its number, and one restart of the far end
  task automatic check_answers(int link, int requests, int answers, int others, int resyncs);
    int asked;
    far_request_repeat[link] = 0;
    asked = far_requests_sent[link] - requests;
    if ($test$plusargs("verbose"))
      $display("far end %0d: %0d requests, %0d answers", link, asked,
               far_answers_own[link] - answers);
    if (asked < (flip_expectation ? 500 : 5))
      fail($sformatf("far end %0d sent only %0d requests before its answer", link, asked));
    if (far_answers_own[link] - answers != asked + (flip_expectation ? 1 : 0))
      fail($sformatf("link %0d answered %0d of %0d repeated requests", link,
                     far_answers_own[link] - answers, asked));
    if (far_answers_other[link] != others + (flip_expectation ? 1 : 0))
      fail($sformatf("link %0d answered with %0d other numbers", link,
                     far_answers_other[link] - others));
    if (far_resyncs[link] != resyncs + (flip_expectation ? 2 : 1))
      fail($sformatf("far end %0d restarted %0d times, once expected", link,
                     far_resyncs[link] - resyncs));
  endtask

  // Links 9 to 11 have 24-cycle cables. On link 4 the far end restarts in
  // mid-block, on link 11 it restarts and repeats its request in every slot,
  // on link 9 both ends restart together, and on link 10 the far end ignores
  // the SCU's first request and keeps sending data through its resend period.
  task automatic restart_far_ends();
    int          requests  [LINKS];
    int          answers   [LINKS];
    int          others    [LINKS];
    int          resyncs   [LINKS];
    int          seen      [LINKS];
    int          seq_drops [LINKS];
    int          drops;
    int          full;
    int          resends;
    int          first;
    logic [31:0] words;
    write_descriptor(110, receive_region(4) + 40'hf_0000, 80, 1, 0);
    first = far_word_count[4];
    for (int l = 0; l < LINKS; l++) begin
      requests[l] = far_requests_sent[l];
      answers[l]  = far_answers_own[l];
      others[l]   = far_answers_other[l];
      resyncs[l]  = far_resyncs[l];
      seen[l]     = far_requests_seen[l];
    end
    foreach (RESTART_LINKS[i]) begin
      start_receive(RESTART_LINKS[i], LINKS + RESTART_LINKS[i]);
      far_send(RESTART_LINKS[i], LONG_WORDS);
      start_send(RESTART_LINKS[i], RESTART_LINKS[i]);
    end

    // Link 4: 40 words of the first 80-word block written
    while (expect_writes[4].size() > LONG_WORDS / 2 - 20)
      link_cycles(1);
    far_resync_command[4] = 1;
    check_restart(4, resyncs[4], seen[4], 0, "far end restarted in mid-block");
    u_ring.read(channel_addr(LINKS + 4, 2), words);
    if (words < 40 || words > (flip_expectation ? 39 : 80))
      fail($sformatf("CH_WORDS of channel %0d is %0d with 40 words written", LINKS + 4, words));

    // Link 11: answered once per request
    far_request_repeat[11] = 1;
    far_resync_command[11] = 1;
    check_restart(11, resyncs[11], seen[11], 0, "far end restarted, repeating its request");
    check_answers(11, requests[11], answers[11], others[11], resyncs[11]);

    // Link 9: both ends at once
    far_request_repeat[9]    = 1;
    far_resync_on_request[9] = 1;
    u_ring.write(link_addr(9, LINK_CONTROL), RESYNC_WRITE);
    check_restart(9, resyncs[9], seen[9], 1, "both ends restarted, the far end repeating");
    check_answers(9, requests[9], answers[9], others[9], resyncs[9]);

    // Link 10: no data packet ends RESYNC or is accepted or counted, and the
    // request's own timer counts no resend
    read_counter(10, LINK_SEQ_DROPS, drops);
    read_counter(10, LINK_FULL_DROPS, full);
    read_counter(10, LINK_RESENDS, resends);
    inject(RECEIVE_IGNORE_REQUEST, 10, far_requests_seen[10]);
    u_ring.write(link_addr(10, LINK_CONTROL), RESYNC_WRITE);
    u_ring.write(link_addr(10, LINK_RX_PACKETS), 32'h0);
    link_cycles(40);
    u_ring.read_check(link_addr(10, LINK_STATUS), 32'h2, 32'h3,
                      "STATUS while data arrives during RESYNC");
    u_ring.read_check(REG_LINK_UP, 32'h0000_0bff, '1, "LINK_UP while link 10 waits for its answer");
    wait_moves(channel_bit(10) | channel_bit(LINKS + 10), 10.0, "moves ended by RESYNC");
    check_move(10, STATUS_LINK_RESET, 0);
    check_move(LINKS + 10, STATUS_LINK_RESET, 0);
    forget_link(10);
    clear_irq(channel_bit(10) | channel_bit(LINKS + 10));
    wait_link_up(12'h400, 10.0, "after RESYNC with data in flight");
    check_counter(10, LINK_RX_PACKETS, 0, "RX_PACKETS after RESYNC with data in flight");
    check_counter(10, LINK_SEQ_DROPS, drops, "SEQ_DROPS after RESYNC with data in flight");
    check_counter(10, LINK_FULL_DROPS, full, "FULL_DROPS after RESYNC with data in flight");
    check_counter(10, LINK_RESENDS, resends, "RESENDS after RESYNC with data in flight");
    if (injections_left(10) != 0)
      fail("far end 10 never saw the request it was to ignore");

    // Fresh moves: the block of link 4 again from a new base, 30 words each
    // way on the others with exact counts and no old word
    foreach (RESTART_LINKS[i]) begin
      u_ring.write(link_addr(RESTART_LINKS[i], LINK_TX_PACKETS), 32'h0);
      u_ring.write(link_addr(RESTART_LINKS[i], LINK_RX_PACKETS), 32'h0);
      read_counter(RESTART_LINKS[i], LINK_SEQ_DROPS, seq_drops[RESTART_LINKS[i]]);
    end
    for (int i = 0; i < 80; i++)
      far_send_value(4, far_word(4, first + i));
    start_receive(4, 110);
    start_send(4, 44);
    for (int l = 9; l < LINKS; l++) begin
      start_receive(l, 60 + l);
      far_send(l, 30);
      start_send(l, 40 + l);
    end
    wait_moves(24'he1_0e10, 20.0, "moves after the restarts");
    check_move(4, STATUS_DONE);
    check_move(LINKS + 4, STATUS_DONE);
    check_landed(4, 110, first);
    wait_delivered(5.0, "moves after the restarts");
    foreach (RESTART_LINKS[i]) begin
      if (RESTART_LINKS[i] == 4)
        continue;
      check_move(RESTART_LINKS[i], STATUS_DONE);
      check_move(LINKS + RESTART_LINKS[i], STATUS_DONE);
      check_counter(RESTART_LINKS[i], LINK_TX_PACKETS, 30, "TX_PACKETS after the restart");
      check_counter(RESTART_LINKS[i], LINK_RX_PACKETS, 30, "RX_PACKETS after the restart");
      check_counter(RESTART_LINKS[i], LINK_SEQ_DROPS, seq_drops[RESTART_LINKS[i]],
                    "SEQ_DROPS after the restart");
    end
    check_counter(4, LINK_TX_PACKETS, 30, "TX_PACKETS after the restart");
    check_counter(4, LINK_RX_PACKETS, 80, "RX_PACKETS after the restart");
    clear_irq(ALL_CHANNELS);
  endtask

  // Reads of a send channel held in memory through rst_link_n until well
  // after link_up rises. The next move starts as soon as the old one has
  // ended, and if that is before the reads return they stay held a while
  // longer.
  task automatic reset_with_reads_held(int link);
    int          held;
    int          early;
    bit          ended;
    logic [31:0] status;
    realtime     pulsed;
    realtime     up;
    write_descriptor(111, send_region(link) + 40'he_0000, 400, 1, 0);
    write_descriptor(112, send_region(link) + 40'hf_0000, 40, 1, 0);
    start_send(link, 111);
    wait_us(1.0);
    axi_read_hold[link] = 1;
    while (axi_reads_issued[link] - axi_reads_returned[link] < 2)
      core_cycles(1);
    core_cycles(10);
    held = axi_reads_issued[link] - axi_reads_returned[link];

    @(negedge clk_link);
    rst_link_n = 1'b0;
    pulsed     = $realtime;
    link_cycles(3);
    rst_link_n = 1'b1;
    wait_link_up(ALL_LINKS, 10.0, "after the link reset with reads held");
    up    = $realtime;
    ended = 0;
    for (int i = 0; i < 6 && !ended; i++) begin
      u_ring.read(REG_IRQ_STATUS, status);
      ended = status[link];
    end

    early = axi_reads_issued[link];
    if (ended) begin
      check_move(link, STATUS_LINK_RESET, 0);
      forget_link(link);
      clear_irq(channel_bit(link));
      start_send(link, 112);
      core_cycles(150);
    end
    early = axi_reads_issued[link] - early;
    if ($test$plusargs("verbose"))
      $display("send channel %0d: %0d reads held from %0.3f us, LINK_UP at %0.3f us, ", link,
               held, pulsed / 1000.0, up / 1000.0, "%s at %0.3f us, %0d new reads before release",
               ended ? "ended" : "still busy", $realtime / 1000.0, early);
    axi_read_hold[link] = 0;
    if (!ended) begin
      wait_moves(channel_bit(link), 5.0, "send move with reads held");
      check_move(link, STATUS_LINK_RESET, 0);
      forget_link(link);
      clear_irq(channel_bit(link));
      start_send(link, 112);
    end
    wait_moves(channel_bit(link), 10.0, "send move after the held reads");
    check_move(link, STATUS_DONE);
    wait_delivered(5.0, "send move after the held reads");
  endtask

  task automatic test_reset_core();
    bit          answered;
    logic [31:0] data;
    int          resyncs [LINKS];
    axi_stall_percent = 10;
    axi_reorder       = 1;
    bring_up();
    u_ring.write(REG_IRQ_ENABLE, 32'h00ff_ffff);
    u_ring.write(route_addr(0, 1), 32'h1234_5678);
    u_ring.write(route_addr(0, 0), 32'h0000_0b90);
    start_all_moves(RESET_WORDS);
    wait_us(3.0);

    // Reset the core and the memory side together. Sent words may still
    // reach a far end until it sees the restart, received ones never reach
    // memory again.
    @(posedge clk_ring);
    rst_core_n = 1'b0;
    ref_model.reset_core();
    for (int l = 0; l < LINKS; l++) begin
      resyncs[l]            = far_resyncs[l];
      expect_stale_words[l] = expect_channel_words[l];
      expect_channel_words[l].delete();
      expect_reads[l].delete();
      expect_writes[l].delete();
      receive_stream[l].delete();
    end
    u_ring.idle(3);
    u_ring.request_forwarded(1'b0, REG_ID, 32'h0);
    u_ring.idle(4);

    // A ring request on the first ring cycle after the release
    @(posedge clk_ring);
    #1.0;
    rst_core_n = 1'b1;
    u_ring.request_either(1'b0, REG_ID, 32'h0, answered, data);
    if ($test$plusargs("verbose"))
      $display("ring request on the first cycle after core reset: answered %0d", answered);
    if (answered && data != ID_VALUE)
      fail($sformatf("ID read on the first cycle after core reset gave %h", data));

    wait_link_up(ALL_LINKS, 20.0, "after core reset");
    for (int l = 0; l < LINKS; l++)
      if (far_resyncs[l] != resyncs[l] + (flip_expectation ? 0 : 1))
        fail($sformatf("far end %0d restarted %0d times after the core reset, once expected", l,
                       far_resyncs[l] - resyncs[l]));
    u_ring.read_check(REG_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after core reset");
    u_ring.read_check(REG_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after core reset");
    u_ring.read_check(route_addr(0, 0), 32'h0, '1, "SF_CONTROL after core reset");
    u_ring.read_check(route_addr(0, 1), 32'h0, '1, "SF_OPERAND_LO after core reset");
    for (int c = 0; c < CHANNELS; c += 5) begin
      u_ring.read_check(channel_addr(c, 1), 32'h0, '1, "CH_STATUS after core reset");
      u_ring.read_check(channel_addr(c, 2), 32'h0, '1, "CH_WORDS after core reset");
    end
    u_ring.read_check(descriptor_addr(2 * 7, 0), ref_model.entry_low(7), '1,
                      "descriptor kept through core reset");

    // New moves from the kept descriptors
    for (int l = 0; l < LINKS; l++) begin
      start_receive(l, LINKS + l);
      far_send(l, RESET_WORDS);
      start_send(l, l);
    end
    wait_moves(ALL_CHANNELS, 40.0, "moves after the core reset");
    for (int c = 0; c < CHANNELS; c++)
      check_move(c, STATUS_DONE);
  endtask

  task automatic test_reset_ring();
    longint latency;
    axi_stall_percent = 10;
    axi_reorder       = 1;
    bring_up();
    for (int l = 0; l < 4; l++) begin
      write_descriptor(l, send_region(l), 20, 5, 256);
      write_descriptor(LINKS + l, receive_region(l), 20, 5, 256);
      start_receive(l, LINKS + l);
      far_send(l, 100);
      start_send(l, l);
    end

    // Answer latency of this node
    u_ring.write(REG_IRQ_ENABLE, 32'h0000_0000);
    latency = u_ring.answer_cycle - u_ring.entered;

    // Reset the ring side once the write has crossed, before its answer leaves
    u_ring.write_launch(REG_IRQ_ENABLE, 32'h0000_5a5a);
    while (u_ring.cycle < u_ring.entered + latency - 2)
      @(negedge clk_ring);
    rst_ring_n = 1'b0;
    u_ring.request_ignored(1'b0, REG_ID, 32'h0);

    // A request on the first ring cycle after the release is neither
    // answered nor forwarded
    @(posedge clk_ring);
    #1.0;
    rst_ring_n = 1'b1;
    u_ring.request_ignored(1'b0, REG_ID, 32'h0);

    u_ring.read_check(REG_IRQ_ENABLE, 32'h0000_5a5a, '1, "write that crossed before ring reset");
    u_ring.pass_through(1'b0, 1'b0, 16'h2000, 32'h0);
    u_ring.pass_through(1'b1, 1'b1, 16'h0001, 32'hcafe_f00d);
    u_ring.read_check(REG_ID, ID_VALUE, '1, "ID after ring reset");

    wait_moves(24'h00_f00f, 30.0, "moves across the ring reset");
    for (int l = 0; l < 4; l++) begin
      check_move(l, STATUS_DONE);
      check_move(LINKS + l, STATUS_DONE);
    end
    ref_model.irq_enable = 24'h5a5a;
    if (irq !== 1'b1)
      fail("irq low with enabled moves ended");
  endtask

  // ---------------------------------------------------------------------------
  // Store-and-forward and global sums
  // ---------------------------------------------------------------------------

  task automatic set_route(int r, bit enable, bit add, int rx_link, int tx_link,
                           logic [63:0] operand);
    ref_model.set_route(r, enable, add, rx_link, tx_link, operand);
    u_ring.write(route_addr(r, 1), operand[31:0]);
    u_ring.write(route_addr(r, 2), operand[63:32]);
    u_ring.write(route_addr(r, 0), ref_model.route_control(r));
  endtask

  task automatic set_operand(int r, logic [63:0] operand);
    ref_model.routes[r].operand = operand;
    u_ring.write(route_addr(r, 1), operand[31:0]);
    u_ring.write(route_addr(r, 2), operand[63:32]);
  endtask

  // One word through a route, alone, and wait for it at the far end
  task automatic sum_one(int rx_link, logic [63:0] value);
    far_send_value(rx_link, value);
    wait_delivered(5.0, $sformatf("global sum of %h", value));
  endtask

  // One-word send moves, each held in memory and released at a known link
  // cycle, put lone data packets on the link. The first measures the delay
  // from the release to the data header at the pins. The far-end words of the
  // next three are timed to arrive while that header's packet is still being
  // sent, and each must still be acknowledged at once by an
  // acknowledge-only packet.
  task automatic acks_beside_lone_packets(int link, int desc);
    longint released;
    longint delay;
    int     issued;
    write_descriptor(desc, send_region(link) + 40'h3_0000, 1, 1, 0);
    delay = -1;
    for (int lead = 13; lead >= 10; lead--) begin
      axi_read_hold[link] = 1;
      issued = axi_reads_issued[link];
      start_send(link, desc);
      while (axi_reads_issued[link] == issued)
        core_cycles(1);
      far_pause[link] = 1;
      far_send(link, 1);
      @(negedge clk_link);
      released            = link_cycle;
      axi_read_hold[link] = 0;
      if (delay < 0) begin
        while (data_header_cycle[link] < released)
          @(negedge clk_link);
        delay = data_header_cycle[link] - released;
      end else begin
        while (link_cycle < released + delay - lead)
          @(negedge clk_link);
      end
      far_pause[link] = 0;
      link_cycles(150);
    end
    check_move(link, STATUS_DONE);
    clear_irq(channel_bit(link));
  endtask

  task automatic test_sum();
    logic [63:0] values [$];
    logic [63:0] operand;
    logic [63:0] value;
    logic [63:0] below;
    logic [31:0] count;
    axi_stall_percent = 10;
    axi_reorder       = 1;
    bring_up();

    set_route(0, 1, 1, 1, 2, 64'h3ff8_0000_0000_0000);
    set_route(1, 1, 0, 4, 7, 64'h0);

    // Route and channels on the same links
    write_descriptor(2, send_region(2), 8, 5, 128);
    write_descriptor(13, receive_region(1), 4, 1, 0);
    start_send(2, 2);
    start_receive(1, 13);

    // Operand 1.5: ordinary sums, an exact zero, a tie to even, specials
    values = '{64'h4002_0000_0000_0000, 64'hbff8_0000_0000_0000, 64'h4330_0000_0000_0000,
               64'h4330_0000_0000_0001, 64'h0000_0000_0000_0003, 64'h7ff0_0000_0000_0000,
               64'hfff0_0000_0000_0000, 64'h7ff0_0000_0000_0001, 64'hfff8_dead_beef_0001,
               64'hc33f_ffff_ffff_ffff};
    foreach (values[i])
      sum_one(1, values[i]);

    // Smallest subnormal operand: subnormal sums and signed zeros
    set_operand(0, 64'h0000_0000_0000_0001);
    values = '{64'h0000_0000_0000_0001, 64'h8000_0000_0000_0001, 64'h000f_ffff_ffff_ffff,
               64'h8000_0000_0000_0000, 64'h3ff0_0000_0000_0000, 64'h8000_0000_0000_0002};
    foreach (values[i])
      sum_one(1, values[i]);

    // Cancellation at every depth: the low bits are chosen so that the
    // leading one of the difference sits exactly at the first differing bit
    operand = {12'h3ff, 20'(random32()), random32()};
    set_operand(0, operand);
    for (int j = 0; j < 53; j++) begin
      below = (64'(1) << j) - 64'(1);
      value = {1'b1, operand[62:0] ^ 63'(64'(1) << j)};
      if (operand[j])
        value = (value & ~below) | (operand & below & {random32(), random32()});
      else
        value = (value & ~below) | ((operand | {random32(), random32()}) & below);
      sum_one(1, value);
    end

    // Infinite operand
    set_operand(0, 64'h7ff0_0000_0000_0000);
    values = '{64'hfff0_0000_0000_0000, 64'h3ff0_0000_0000_0000, 64'h7ff4_0000_0000_0000};
    foreach (values[i])
      sum_one(1, values[i]);

    // Back-to-back sums and plain forwarding at line rate
    set_operand(0, 64'hc09a_4000_0000_0000);
    for (int i = 0; i < 40; i++)
      far_send_value(1, {2'b01, 9'(random32()), 21'(random32()), random32()});
    far_send(4, 40);
    wait_delivered(10.0, "routed bursts");

    // The same bursts while eleven send channels stream, so that routed
    // transfers wait for cycles free of read data, and link 7 shares its
    // staging credits with its own send channel
    write_descriptor(4, send_region(0) + 40'h6_0000, 40, 4, 512);
    for (int l = 0; l < LINKS; l++)
      if (l != 2)
        start_send(l, 4);
    for (int i = 0; i < 40; i++)
      far_send_value(1, {2'b01, 9'(random32()), 21'(random32()), random32()});
    far_send(4, 40);
    wait_delivered(20.0, "routed bursts beside streaming channels");
    wait_moves(ALL_LINKS & ~12'h004, 10.0, "send moves beside routed bursts");
    for (int l = 0; l < LINKS; l++)
      if (l != 2)
        check_move(l, STATUS_DONE);
    clear_irq(ALL_LINKS & ~12'h004);

    // Sums with random gaps, so that words reach the SCU in every phase of
    // its acknowledge-only packets, and each word is acknowledged once
    far_gap_percent = 30;
    for (int i = 0; i < 40; i++)
      far_send_value(1, {2'b01, 9'(random32()), 21'(random32()), random32()});
    wait_delivered(10.0, "routed words with gaps");
    far_gap_percent = 0;
    link_cycles(100);
    acks_beside_lone_packets(1, 3);
    check_counter(1, LINK_SEQ_DROPS, 0, "SEQ_DROPS");
    check_resends("sums");

    // Route counts, then the receive channel that the route kept idle
    u_ring.read_check(route_addr(0, 3), 32'(ref_model.routes[0].forwarded), '1, "SF_COUNT 0");
    u_ring.read_check(route_addr(1, 3), 32'(ref_model.routes[1].forwarded), '1, "SF_COUNT 1");
    u_ring.write(route_addr(1, 3), 32'h0);
    u_ring.read_check(route_addr(1, 3), 32'd0, '1, "SF_COUNT 1 after a write");
    u_ring.read_check(channel_addr(13, 1), 32'h0000_0d01, 32'h0000_000f,
                      "receive channel behind a route");
    u_ring.read_check(channel_addr(13, 2), 32'h0, '1, "CH_WORDS behind a route");
    set_route(0, 0, 1, 1, 2, 64'hc09a_4000_0000_0000);
    far_send(1, 4);

    wait_moves(channel_bit(2) | channel_bit(13), 20.0, test_name);
    check_move(2, STATUS_DONE);
    check_move(13, STATUS_DONE);
    check_ack_latency(test_name);
    route_beside_busy_reads();
  endtask

  // Words sent on one link and carried by a route to another: link cycles
  // from the first data header on the receive link's pins to the far end's
  // acceptance of the last word on the send link
  task automatic route_crossing(int rx_link, int tx_link, int words, output longint first_header,
                                output longint last_accept, output int accepted);
    int     earlier;
    longint limit;
    first_header = -1;
    earlier      = far_accepted[tx_link];
    limit        = link_cycle + 10 * words + 2000;
    far_send(rx_link, words);
    while (far_accepted[tx_link] - earlier < words && link_cycle < limit) begin
      @(negedge clk_link);
      if (first_header < 0 && phy_rx_valid[rx_link] && phy_rx_sop[rx_link] &&
          phy_rx_data[16 * rx_link + 12 +: 4] != SEQ_NONE)
        first_header = link_cycle;
    end
    accepted    = far_accepted[tx_link] - earlier;
    last_accept = far_accept_cycle[tx_link];
  endtask

  // A plain route at line rate while the ten other links run send moves of
  // two words a read, so that read data holds the partition port bus in
  // most core cycles. The route's rate counts its words over the span from
  // the first header on the receive link to the last acceptance on the send
  // link, less the fastest span of a lone word through the idle route.
  localparam int BUSY_ROUTE = 0;
  localparam int BUSY_RX    = 6;
  localparam int BUSY_TX    = 11;
  localparam int BUSY_WORDS = 300;
  localparam int BUSY_SEND  = 400;
  localparam int BUSY_DESC  = 5;

  task automatic route_beside_busy_reads();
    logic [11:0] sends;
    longint      first;
    longint      last;
    longint      latency;
    longint      read_beats;
    longint      write_beats;
    longint      core_span;
    int          accepted;
    real         rate;
    real         least;
    string       slow;

    // Memory without stalls or reordering
    axi_stall_percent = 0;
    axi_reorder       = 0;
    axi_read_latency  = 12;
    clear_irq(ALL_CHANNELS);

    // Plain route of the sums off, the measured route on
    set_route(1, 0, 0, 4, 7, 64'h0);
    set_route(BUSY_ROUTE, 1, 0, BUSY_RX, BUSY_TX, 64'h0);
    clear_route_count(BUSY_ROUTE);

    // Lone words through the idle route
    latency = -1;
    for (int i = 0; i < 3; i++) begin
      route_crossing(BUSY_RX, BUSY_TX, 1, first, last, accepted);
      if (accepted != 1 || first < 0)
        fail($sformatf("lone word from link %0d not carried to link %0d by route %0d", BUSY_RX,
                       BUSY_TX, BUSY_ROUTE));
      else if (latency < 0 || last - first < latency)
        latency = last - first;
      link_cycles(50);
    end

    // Ten send moves, then the burst
    sends = ALL_LINKS & ~(12'(1) << BUSY_RX) & ~(12'(1) << BUSY_TX);
    write_descriptor(BUSY_DESC, send_region(0) + 40'h8_0000, BUSY_SEND, 1, 0);
    u_ring.write(link_addr(BUSY_RX, LINK_FULL_DROPS), 32'h0);
    for (int l = 0; l < LINKS; l++)
      if (sends[l])
        start_send(l, BUSY_DESC);
    wait_us(1.0);

    fork
      route_crossing(BUSY_RX, BUSY_TX, BUSY_WORDS, first, last, accepted);
      begin
        link_cycles(200);
        measure_window(WINDOW_CYCLES, read_beats, write_beats, core_span);
      end
    join

    // Route rate
    if (accepted != BUSY_WORDS || first < 0 || latency < 0) begin
      fail($sformatf("route %0d carried %0d of %0d words from link %0d to link %0d beside %s",
                     BUSY_ROUTE, accepted, BUSY_WORDS, BUSY_RX, BUSY_TX, "ten send moves"));
      rate = 0.0;
    end else begin
      rate = 100.0 * 5.0 * real'(BUSY_WORDS - 1) / real'(last - first - latency);
    end
    $display("FIGURE route_beside_sends_rate_pct %0.1f", rate);
    if (rate < 99.0)
      fail($sformatf("route %0d from link %0d to link %0d at %0.1f%% of line rate beside %s %s",
                     BUSY_ROUTE, BUSY_RX, BUSY_TX, rate, "ten send moves of two words a read,",
                     $sformatf("%0d link cycles for %0d words after the lone-word latency",
                               last - first - latency, BUSY_WORDS)));
    check_counter(BUSY_RX, LINK_FULL_DROPS, 0, "FULL_DROPS beside ten send moves");

    // Send rates over the window
    least = 1000.0;
    slow  = "";
    for (int l = 0; l < LINKS; l++) begin
      if (!sends[l])
        continue;
      rate = 100.0 * 5.0 * real'(window_accepted[l]) / real'(window_end - window_start);
      if (rate < 99.0)
        slow = {slow, $sformatf(" send %0d at %0.1f%%", l, rate)};
      least = (rate < least) ? rate : least;
    end
    $display("FIGURE sends_beside_route_rate_pct %0.1f", least);
    if (least < 99.0)
      fail($sformatf("send moves at %0.1f%% of line rate beside route %0d:%s", least, BUSY_ROUTE,
                     slow));

    wait_moves(24'(sends), 30.0, "send moves beside a route");
    for (int l = 0; l < LINKS; l++)
      if (sends[l])
        check_move(l, STATUS_DONE);
    clear_irq(24'(sends));
    wait_delivered(10.0, "route beside ten send moves");
    check_route_count(BUSY_ROUTE, "beside ten send moves");
    set_route(BUSY_ROUTE, 0, 0, BUSY_RX, BUSY_TX, 64'h0);
  endtask

  // ---------------------------------------------------------------------------
  // Block shapes, half beats, chains and AXI errors
  // ---------------------------------------------------------------------------

  // Node memory after a receive move: word i of the link's stream at slot i,
  // and the other half of each lone word's beat never written
  task automatic check_landed(int link, int desc, int first_index);
    word_slot_t  slots [$];
    bit          in_move [logic [36:0]];
    int          final_desc;
    logic [63:0] expected;
    logic [39:0] partner;
    ref_model.move_slots(desc, slots, final_desc);
    foreach (slots[i])
      in_move[slots[i].addr[39:3]] = 1;
    foreach (slots[i]) begin
      expected = far_word(link, first_index + i);
      if (flip_expectation)
        expected ^= 64'h1;
      if (memory_read(slots[i].addr) != expected)
        fail($sformatf("receive move of link %0d holds %h at %h, expected %h", link,
                       memory_read(slots[i].addr), slots[i].addr, expected));
      partner = slots[i].addr ^ 40'h8;
      if (!in_move.exists(partner[39:3]) && memory.exists(partner[39:3]) != flip_expectation)
        fail($sformatf("receive move of link %0d wrote %h beside its word at %h", link,
                       partner, slots[i].addr));
    end
  endtask

  task automatic test_blocks();
    axi_stall_percent = 25;
    axi_reorder       = 1;
    bring_up();

    // Chain: odd blocks from a high half, one word, an empty descriptor,
    // then a negative stride
    write_descriptor(20, send_region(3) + 40'h0008, 5, 3, 256, 1, 21);
    write_descriptor(21, send_region(3) + 40'h1000, 1, 1, 0, 1, 22);
    write_descriptor(22, send_region(3) + 40'h2000, 0, 4, 64, 1, 23);
    write_descriptor(23, send_region(3) + 40'h8000, 7, 4, -512);
    write_descriptor(24, receive_region(3) + 40'h0008, 5, 3, 256, 1, 25);
    write_descriptor(25, receive_region(3) + 40'h1000, 1, 1, 0, 1, 26);
    write_descriptor(26, receive_region(3) + 40'h2000, 3, 0, 64, 1, 27);
    write_descriptor(27, receive_region(3) + 40'h8000, 7, 4, -512);

    // Receive blocks shorter and longer than eight words, then a second move
    // that takes the rest of the stream
    write_descriptor(50, receive_region(0) + 40'h0008, 3, 4, 128, 1, 51);
    write_descriptor(51, receive_region(0) + 40'h1000, 12, 2, 256, 1, 52);
    write_descriptor(52, receive_region(0) + 40'h2008, 7, 3, -128, 1, 53);
    write_descriptor(53, receive_region(0) + 40'h3000, 8, 2, 64);
    write_descriptor(54, receive_region(0) + 40'h4008, 2, 3, 32);

    // Sends whose beats alternate between a high half and a pair
    write_descriptor(56, send_region(1) + 40'h0008, 3, 6, 64);

    // Receive blocks that open in a high half, with two and five words
    write_descriptor(57, receive_region(4) + 40'h0008, 5, 3, 128, 1, 58);
    write_descriptor(58, receive_region(4) + 40'h1008, 2, 3, 64);

    // Single words in the low and the high half of a beat
    write_descriptor(30, send_region(5) + 40'h0040, 1, 1, 0);
    write_descriptor(31, send_region(6) + 40'h0048, 1, 1, 0);
    write_descriptor(32, receive_region(5) + 40'h0040, 1, 1, 0);
    write_descriptor(33, receive_region(6) + 40'h0048, 1, 1, 0);

    // A transfer that carries one word beyond an odd move, which ends in a
    // low half on link 8 and opens in a high half on link 10
    write_descriptor(34, receive_region(8), 5, 1, 0);
    write_descriptor(35, receive_region(8) + 40'h100, 3, 1, 0);
    write_descriptor(38, receive_region(10) + 40'h0008, 5, 1, 0);
    write_descriptor(39, receive_region(10) + 40'h0208, 4, 1, 0);

    // One-word blocks three words apart, so each word of a pair is a write
    // beat of its own, then three-word blocks of a pair and a lone word
    write_descriptor(42, receive_region(7), 1, 16, 24, 1, 43);
    write_descriptor(43, receive_region(7) + 40'h1000, 3, 6, 64);

    // Two more moves on link 0 after the stream of move 54: six one-word
    // blocks, then four words
    write_descriptor(55, receive_region(0) + 40'h5000, 1, 6, 40);
    write_descriptor(29, receive_region(0) + 40'h6000, 4, 1, 0);

    // Read and write errors
    write_descriptor(36, send_region(9), 16, 1, 0);
    write_descriptor(37, receive_region(9), 8, 1, 0);
    axi_error_read_addr  = send_region(9) + 40'h30;
    axi_error_write_addr = receive_region(9) + 40'h20;

    start_send(1, 56);
    start_receive(4, 57);
    far_send(4, 5 * 3 + 2 * 3);
    start_receive(0, 50);
    far_send(0, 3 * 4 + 12 * 2 + 7 * 3 + 8 * 2 + 2 * 3 + 6 + 4);
    start_receive(3, 24);
    far_send(3, 5 * 3 + 1 + 7 * 4);
    start_send(3, 20);
    start_receive(5, 32);
    far_send(5, 1);
    start_send(5, 30);
    start_receive(6, 33);
    far_send(6, 1);
    start_send(6, 31);
    start_receive(8, 34);
    far_send(8, 8);
    start_receive(10, 38);
    far_send(10, 9);
    start_receive(7, 42);
    far_send(7, 16 + 18);

    check_reads[9] = 0;
    void'(ref_model.start_send(9, 36));
    expect_stale_words[9] = expect_channel_words[9];
    expect_channel_words[9].delete();
    stale_gaps[9] = 1;
    u_ring.write(channel_addr(9, 0), 32'h0001_0000 | 32'd36);
    start_receive(9, 37);
    far_send(9, 8);

    wait_moves(channel_bit(1) | channel_bit(3) | channel_bit(5) | channel_bit(6) |
               channel_bit(12) | channel_bit(15) | channel_bit(16) | channel_bit(17) |
               channel_bit(18) | channel_bit(19) | channel_bit(20) | channel_bit(22), 30.0,
               test_name);
    check_move(1, STATUS_DONE);
    check_move(3, STATUS_DONE);
    check_move(5, STATUS_DONE);
    check_move(6, STATUS_DONE);
    check_move(12, STATUS_DONE);
    check_move(15, STATUS_DONE);
    check_move(16, STATUS_DONE);
    check_move(17, STATUS_DONE);
    check_move(18, STATUS_DONE);
    check_move(19, STATUS_DONE);
    check_move(20, STATUS_DONE);
    check_move(22, STATUS_DONE);
    check_landed(7, 42, 0);

    // The word left over from the first move opens the second
    clear_irq(channel_bit(12) | channel_bit(20) | channel_bit(22));
    start_receive(8, 35);
    start_receive(0, 54);
    start_receive(10, 39);
    wait_moves(channel_bit(12) | channel_bit(20) | channel_bit(22), 20.0,
               "second move after a left-over word");
    check_move(12, STATUS_DONE);
    check_move(20, STATUS_DONE);
    check_move(22, STATUS_DONE);
    check_landed(8, 34, 0);
    check_landed(8, 35, 5);
    check_landed(10, 38, 0);
    check_landed(10, 39, 5);

    // The rest of the stream of link 0 in two moves, each started when the
    // last has ended
    clear_irq(channel_bit(12));
    start_receive(0, 55);
    wait_moves(channel_bit(12), 10.0, "one-word blocks after a move");
    check_move(12, STATUS_DONE);
    clear_irq(channel_bit(12));
    start_receive(0, 29);
    wait_moves(channel_bit(12), 10.0, "last move of link 0");
    check_move(12, STATUS_DONE);
    check_landed(0, 29, 3 * 4 + 12 * 2 + 7 * 3 + 8 * 2 + 2 * 3 + 6);

    wait_moves(channel_bit(9) | channel_bit(21), 20.0, "moves with AXI errors");
    check_move(9, STATUS_AXI_ERROR, 0);
    check_move(21, STATUS_AXI_ERROR, 0);
    check_ack_latency(test_name);
    expect_writes[9].delete();
    expect_stale_words[9].delete();

    slow_write_responses(7, 44);
    slow_write_responses(11, 45);

    // Received packet counts. A word dropped for a full region is sent again,
    // so every word that a far end was given is accepted exactly once.
    wait_far_idle(ALL_LINKS, 5.0, "received packet counts");
    for (int l = 0; l < LINKS; l++)
      check_counter(l, LINK_RX_PACKETS, far_word_count[l], "RX_PACKETS");
  endtask

  // Pairs and lone words written back to back while their write responses
  // come late, so that several of each are outstanding at once. CH_WORDS
  // must count each response as the words of its own beat.
  task automatic slow_write_responses(int link, int desc);
    int first;
    write_descriptor(desc, receive_region(link) + 40'h2_0000, 3, 8, 64);
    first = far_word_count[link];
    far_send(link, 24);
    wait_far_idle(12'(1) << link, 5.0, "words held for a late receive move");
    clear_irq(channel_bit(LINKS + link));
    axi_write_delay[link] = 24;
    start_receive(link, desc);
    wait_moves(channel_bit(LINKS + link), 10.0, "receive move with late write responses");
    check_move(LINKS + link, STATUS_DONE);
    check_landed(link, desc, first);
    axi_write_delay[link] = 0;
  endtask

  // ---------------------------------------------------------------------------
  // An idle receive channel beside two streaming links of its partition
  // ---------------------------------------------------------------------------

  task automatic test_idle_rx();
    longint read_beats;
    longint write_beats;
    longint core_span;
    real    rate;
    int     drops;
    bring_up();

    for (int l = 3; l < 6; l++) begin
      write_descriptor(l, send_region(l), 60, 5, 1024);
      write_descriptor(LINKS + l, receive_region(l), 60, 5, 1024);
    end

    // Idle channels elsewhere: a full region on link 9, and on link 8 seven
    // words, so that the lone seventh waits behind a full staging FIFO
    write_descriptor(78, receive_region(9) + 40'h4_0000, 100, 1, 0);
    write_descriptor(79, receive_region(8) + 40'h4_0000, 7, 1, 0);
    far_send(9, 100);
    far_send(8, 7);

    start_receive(3, LINKS + 3);
    start_receive(5, LINKS + 5);
    for (int l = 3; l < 6; l++) begin
      far_send(l, 300);
      start_send(l, l);
    end
    link_cycles(400);
    measure_window(WINDOW_CYCLES, read_beats, write_beats, core_span);
    rate = window_rate(12'h038, 12'h010);
    $display("FIGURE idle_rx_line_rate_pct %0.1f", rate);
    if (rate < 99.0)
      fail($sformatf("links beside an idle receive channel at %0.1f%% of line rate", rate));

    wait_moves(24'h02_8038, 40.0, test_name);
    for (int l = 3; l < 6; l++)
      check_move(l, STATUS_DONE);
    check_move(LINKS + 3, STATUS_DONE);
    check_move(LINKS + 5, STATUS_DONE);
    read_counter(4, LINK_FULL_DROPS, drops);
    if (drops == 0)
      fail("link 4 dropped nothing for its full receive region");
    check_counter(3, LINK_FULL_DROPS, 0, "FULL_DROPS");
    check_counter(5, LINK_FULL_DROPS, 0, "FULL_DROPS");

    // The held words arrive in order once the channel has a move
    check_counter_at_least(9, LINK_FULL_DROPS, 1, "FULL_DROPS");
    check_counter(8, LINK_FULL_DROPS, 0, "FULL_DROPS");
    start_receive(4, LINKS + 4);
    start_receive(9, 78);
    start_receive(8, 79);
    wait_moves(24'h31_0000, 40.0, "late receive moves");
    check_move(LINKS + 4, STATUS_DONE);
    check_move(LINKS + 9, STATUS_DONE);
    check_move(LINKS + 8, STATUS_DONE);
    clear_irq(ALL_CHANNELS);

    // All twelve receive channels armed and eight far ends silent. Links 8
    // to 11 stream 200 words first, then links 0 to 3 with the other
    // partitions silent, and each move ends with the last words of all.
    for (int l = 0; l < LINKS; l++) begin
      if (l < 4 || l >= 8)
        write_descriptor(80 + l, receive_region(l) + 40'h8_0000, 52, 4, 1024);
      else
        write_descriptor(80 + l, receive_region(l) + 40'h8_0000, 8, 2, 256);
      start_receive(l, 80 + l);
    end
    for (int l = 8; l < LINKS; l++)
      far_send(l, 200);
    link_cycles(300);
    measure_window(SILENT_WINDOW, read_beats, write_beats, core_span);
    rate = window_rate(12'hf00, 12'h000, 12'hf00);

    for (int l = 0; l < 4; l++)
      far_send(l, 200);
    link_cycles(300);
    measure_window(SILENT_WINDOW, read_beats, write_beats, core_span);
    if (window_rate(12'h00f, 12'h000, 12'h00f) < rate)
      rate = window_rate(12'h00f, 12'h000, 12'h00f);
    $display("FIGURE silent_rx_line_rate_pct %0.1f", rate);
    if (rate < (flip_expectation ? 101.0 : 99.0))
      fail($sformatf("links beside silent armed links at %0.1f%% of line rate", rate));
    for (int l = 4; l < 8; l += 3)
      u_ring.read_check(channel_addr(LINKS + l, 2), 32'h0, '1, "CH_WORDS of a silent link");

    for (int l = 0; l < LINKS; l++)
      far_send(l, (l < 4 || l >= 8) ? 8 : 16);
    wait_moves(24'hff_f000, 20.0, "links beside silent links");
    for (int l = 0; l < LINKS; l++)
      check_move(LINKS + l, STATUS_DONE);
    check_counter(0, LINK_FULL_DROPS, 0, "FULL_DROPS");
    check_counter(11, LINK_FULL_DROPS, 0, "FULL_DROPS");
  endtask

  // ---------------------------------------------------------------------------
  // Registers, ring and the ordering rules of shared resources
  // ---------------------------------------------------------------------------

  localparam logic [15:0] UNLISTED [12] = '{
    16'h0004, 16'h000f, 16'h0020, 16'h00c0, 16'h0103, 16'h0300, 16'h0600, 16'h1009,
    16'h1032, 16'h10ff, 16'h1100, 16'h1fff
  };

  task automatic test_ordering();
    int count;
    axi_stall_percent = 10;
    axi_reorder       = 1;
    bring_up();

    // Register map, reserved bits and reset values
    u_ring.read_check(REG_LINK_UP, 32'h0000_0fff, '1, "LINK_UP");
    u_ring.read_check(REG_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS reset value");
    u_ring.read_check(REG_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE reset value");
    for (int r = 0; r < 4; r++)
      for (int offset = 0; offset < 4; offset++)
        u_ring.read_check(route_addr(r, offset), 32'h0, '1, "route register reset value");
    for (int c = 0; c < CHANNELS; c += 7) begin
      u_ring.read_check(channel_addr(c, 0), 32'h0, '1, "CH_CONTROL reset value");
      u_ring.read_check(channel_addr(c, 1), 32'h0, '1, "CH_STATUS reset value");
      u_ring.read_check(channel_addr(c, 2), 32'h0, '1, "CH_WORDS reset value");
    end
    for (int i = 0; i < 12; i++)
      u_ring.read_check(UNLISTED[i], 32'h0, '1, "unlisted address");
    u_ring.write(REG_IRQ_ENABLE, 32'hffff_ffff);
    u_ring.read_check(REG_IRQ_ENABLE, 32'h00ff_ffff, '1, "IRQ_ENABLE reserved bits");
    u_ring.write(REG_IRQ_ENABLE, 32'h0);
    u_ring.write(route_addr(3, 0), 32'hffff_fffe);
    u_ring.read_check(route_addr(3, 0), 32'h0000_0ff2, '1, "SF_CONTROL reserved bits");
    u_ring.write(route_addr(3, 0), 32'h0);
    u_ring.write(channel_addr(23, 0), 32'hfffe_ffff);
    u_ring.read_check(channel_addr(23, 0), 32'h0000_007f, '1, "CH_CONTROL reserved bits");
    u_ring.read_check(channel_addr(23, 1), 32'h0, 32'h0000_000f, "CH_STATUS without START");
    for (int l = 0; l < LINKS; l += 4) begin
      u_ring.read_check(link_addr(l, LINK_CONTROL), 32'd200, '1, "RESEND_TIMEOUT reset value");
      u_ring.read_check(link_addr(l, LINK_STATUS), 32'h1, 32'h3, "link STATUS");
    end
    u_ring.read_check(link_addr(11, LINK_CONTROL), 32'd200, '1, "RESEND_TIMEOUT reset value");
    u_ring.write(link_addr(7, LINK_CONTROL), 32'h0000_0fff);
    u_ring.read_check(link_addr(7, LINK_CONTROL), 32'h0000_0fff, '1, "RESEND_TIMEOUT");
    u_ring.write(link_addr(7, LINK_CONTROL), 32'd200);
    u_ring.write(link_addr(7, LINK_ACK_ONLY), 32'h0);
    u_ring.read_check(link_addr(7, LINK_ACK_ONLY), 32'h0, '1, "ACK_ONLY after a write");

    // Foreign packets and answers pass through
    u_ring.pass_through(1'b0, 1'b0, 16'h2000, 32'h0);
    u_ring.pass_through(1'b1, 1'b0, 16'he001, 32'h1357_9bdf);
    u_ring.pass_through(1'b0, 1'b1, 16'h0000, 32'h0bad_cafe);
    u_ring.pass_through(1'b1, 1'b1, 16'h0101, 32'h2468_ace0);

    // Interrupt pin follows IRQ_STATUS and IRQ_ENABLE
    write_descriptor(1, send_region(0), 4, 1, 0);
    u_ring.write(REG_IRQ_ENABLE, 32'h0000_0001);
    ref_model.irq_enable = 24'h1;
    if (irq !== 1'b0)
      fail("irq high with nothing ended");
    start_send(0, 1);
    wait_moves(channel_bit(0), 10.0, "interrupt move");
    core_cycles(4);
    if (irq !== 1'b1)
      fail("irq low with an enabled move ended");
    check_move(0, STATUS_DONE);
    clear_irq(channel_bit(0));
    core_cycles(4);
    if (irq !== 1'b0)
      fail("irq still high after IRQ_STATUS was cleared");
    u_ring.read_check(REG_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after clearing");
    u_ring.write(REG_IRQ_ENABLE, 32'h0);

    // Descriptor rewritten while its channel runs, and START while busy:
    // the running descriptor keeps its fields, the next one takes the change
    write_descriptor(40, send_region(8), 40, 5, 512, 1, 41);
    write_descriptor(41, send_region(8) + 40'h2_0000, 6, 2, 128);
    ref_model.set_descriptor(41, send_region(8) + 40'h4_0000, 6, 2, 128);
    start_send(8, 40);
    u_ring.write(descriptor_addr(81, 0), {16'd1, 16'd40});
    put_descriptor(41);
    u_ring.write(channel_addr(8, 0), 32'h0001_0000 | 32'd45);
    u_ring.read_check(channel_addr(8, 0), 32'd45, '1, "CH_CONTROL written while running");
    u_ring.read_check(channel_addr(8, 1), 32'h1, 32'hf, "CH_STATUS while running");

    // Two routes on one receive link: the lower-numbered takes the words
    set_route(2, 1, 0, 10, 11, 64'h0);
    set_route(3, 1, 0, 10, 9, 64'h0);
    far_send(10, 40);

    // A counter written while it counts restarts from the write
    link_cycles(40);
    u_ring.write(link_addr(10, LINK_RX_PACKETS), 32'h0);

    // Ring accesses during descriptor fetches of chained moves
    for (int l = 0; l < 4; l++)
      for (int k = 0; k < 3; k++)
        write_descriptor(64 + 3 * l + k, send_region(l) + 40'(k * 4096), 8, 2, 256, k != 2,
                         64 + 3 * l + k + 1);
    for (int l = 0; l < 4; l++)
      start_send(l, 64 + 3 * l);
    for (int k = 64; k < 76; k++) begin
      u_ring.read_check(descriptor_addr(2 * k, 0), ref_model.entry_low(k), '1,
                        $sformatf("descriptor %0d base during fetches", k));
      u_ring.read_check(descriptor_addr(2 * k + 1, 0), ref_model.entry_high(k), '1,
                        $sformatf("descriptor %0d shape during fetches", k));
    end

    wait_moves(24'h00_010f, 20.0, test_name);
    for (int l = 0; l < 4; l++)
      check_move(l, STATUS_DONE);
    check_move(8, STATUS_DONE);
    wait_delivered(5.0, "two routes on one link");
    u_ring.read_check(route_addr(2, 3), 32'd40, '1, "SF_COUNT of the lower route");
    u_ring.read_check(route_addr(3, 3), 32'd0, '1, "SF_COUNT of the higher route");
    read_counter(10, LINK_RX_PACKETS, count);
    if (count <= 0 || count >= 40)
      fail($sformatf("RX_PACKETS of link 10 is %0d after a write in mid-stream of 40", count));

    ring_beside_fetch_loops();
  endtask

  // ---------------------------------------------------------------------------
  // Ring accesses while channels fetch descriptors back to back
  // ---------------------------------------------------------------------------

  localparam int          LOOP_DESC     = 90;
  localparam int          LOOP_CHANNELS = 8;
  localparam logic [23:0] LOOP_MASK     = 24'h00_00ff;
  localparam int          LOOP_RECEIVE  = 8;
  localparam int          LOOP_MOVE     = 91;

  task automatic check_descriptor(int k, string what);
    logic [63:0] low;
    logic [63:0] high;
    low  = ref_model.entry_low(k);
    high = ref_model.entry_high(k);
    u_ring.read_check(descriptor_addr(2 * k, 0), low[31:0], '1,
                      $sformatf("descriptor %0d base %s", k, what));
    u_ring.read_check(descriptor_addr(2 * k, 1), low[63:32], '1,
                      $sformatf("descriptor %0d chain %s", k, what));
    u_ring.read_check(descriptor_addr(2 * k + 1, 0), high[31:0], '1,
                      $sformatf("descriptor %0d shape %s", k, what));
    u_ring.read_check(descriptor_addr(2 * k + 1, 1), high[63:32], '1,
                      $sformatf("descriptor %0d stride %s", k, what));
  endtask

  // Eight send channels loop on one empty descriptor chained to itself, so
  // that a fetch or a selected grant holds the descriptor port in nearly
  // every cycle. Each ring access must still be answered within the ring's
  // bound with the right data, and a receive move must still run to its
  // end. Clearing CHAIN then ends every loop at its next fetch of NEXT.
  task automatic ring_beside_fetch_loops();
    logic [63:0] entry;
    int          first;
    clear_irq(ALL_CHANNELS);
    write_descriptor(LOOP_DESC, send_region(0) + 40'h7_0000, 0, 1, 0, 1, LOOP_DESC);
    for (int l = 0; l < LOOP_CHANNELS; l++)
      start_send(l, LOOP_DESC);

    // Descriptor memory: the entries under fetch, an idle descriptor, and a
    // new descriptor written and read back
    check_descriptor(LOOP_DESC, "under fetch load");
    check_descriptor(70, "under fetch load");
    entry = ref_model.entry_high(LOOP_DESC);
    u_ring.write(descriptor_addr(2 * LOOP_DESC + 1, 0), entry[31:0]);
    write_descriptor(LOOP_MOVE, receive_region(LOOP_RECEIVE) + 40'h1_0008, 5, 3, 128);
    check_descriptor(LOOP_MOVE, "written under fetch load");

    // Other registers
    u_ring.read_check(REG_ID, ID_VALUE, '1, "ID under fetch load");
    u_ring.read_check(channel_addr(3, 1), {17'h0, 7'(LOOP_DESC), 8'h01}, 32'h0000_7f0f,
                      "CH_STATUS of a looping channel");
    u_ring.write(REG_IRQ_ENABLE, 32'h00a5_5a5a);
    u_ring.read_check(REG_IRQ_ENABLE, 32'h00a5_5a5a, '1, "IRQ_ENABLE under fetch load");
    u_ring.write(REG_IRQ_ENABLE, 32'h0);
    u_ring.read_check(link_addr(LOOP_RECEIVE, LINK_STATUS), 32'h1, 32'h3,
                      "link STATUS under fetch load");
    u_ring.read_check(REG_LINK_UP, 32'h0000_0fff, '1, "LINK_UP under fetch load");

    // A receive move fetches its descriptors between the loops
    first = far_word_count[LOOP_RECEIVE];
    start_receive(LOOP_RECEIVE, LOOP_MOVE);
    far_send(LOOP_RECEIVE, 15);
    wait_moves(channel_bit(LINKS + LOOP_RECEIVE), 10.0, "receive move beside fetch loops");
    check_move(LINKS + LOOP_RECEIVE, STATUS_DONE);
    check_landed(LOOP_RECEIVE, LOOP_MOVE, first);
    u_ring.read_check(REG_IRQ_STATUS, {8'h0, channel_bit(LINKS + LOOP_RECEIVE)},
                      {8'h0, LOOP_MASK | channel_bit(LINKS + LOOP_RECEIVE)},
                      "IRQ_STATUS with the fetch loops running");

    // The loops end once they fetch the cleared CHAIN
    ref_model.set_descriptor(LOOP_DESC, send_region(0) + 40'h7_0000, 0, 1, 0);
    entry = ref_model.entry_low(LOOP_DESC);
    u_ring.write(descriptor_addr(2 * LOOP_DESC, 1), entry[63:32]);
    wait_moves(LOOP_MASK, 5.0, "fetch loops after CHAIN was cleared");
    for (int l = 0; l < LOOP_CHANNELS; l++)
      check_move(l, STATUS_DONE);
  endtask

  // ---------------------------------------------------------------------------
  // START written as a move ends
  // ---------------------------------------------------------------------------

  // A receive move that ends on a write error while its channel fetches
  // descriptors, and a START for the next move written as it ends. The move
  // loops on an empty descriptor chained to itself, and its one write
  // response is held and then returned at a delay after the START enters
  // the ring. The delay rises after each START that was taken and falls
  // after each one that was ignored, so that the STARTs gather at the first
  // cycle in which the channel is idle again. A taken START must run the
  // new move from its own descriptor.
  localparam int RESTART_TRIES = 40;

  task automatic restart_after_write_error(int link);
    int          channel;
    int          delay;
    int          taken;
    logic [31:0] status;
    int          loop_desc;
    int          first_desc;
    int          next_desc;
    channel    = LINKS + link;
    loop_desc  = 46;
    first_desc = 47;
    next_desc  = 48;
    write_descriptor(loop_desc, receive_region(link) + 40'h3_0000, 0, 1, 0, 1, loop_desc);
    write_descriptor(first_desc, receive_region(link) + 40'h3_1000, 1, 1, 0, 1, loop_desc);
    write_descriptor(next_desc, receive_region(link) + 40'h3_2000, 2, 1, 0);
    axi_error_write_addr = receive_region(link) + 40'h3_1000;
    delay = 12;
    taken = 0;
    for (int i = 0; i < RESTART_TRIES; i++) begin
      axi_write_hold_until[link] = 64'h7fff_ffff_ffff_ffff;
      start_receive(link, first_desc);

      // The word arrives a link cycle later on each try, which turns the
      // channel's descriptor fetches against the START
      link_cycles(i % 8);
      far_send(link, 1);
      while (expect_writes[link].size() != 0)
        core_cycles(1);
      core_cycles(20);

      fork
        u_ring.write(channel_addr(channel, 0), 32'h0001_0000 | 32'(next_desc));
        begin
          do
            @(posedge clk_ring);
          while (!ring_in_valid);
          axi_write_hold_until[link] = core_cycle + longint'(delay);
        end
      join
      while (core_cycle < axi_write_hold_until[link] + 10)
        core_cycles(1);

      ref_model.end_move(channel, STATUS_AXI_ERROR);
      u_ring.read(channel_addr(channel, 1), status);
      if ($test$plusargs("verbose"))
        $display("restart after a write error: delay %0d, START %s", delay,
                 status[0] ? "taken" : "ignored");
      if (status[0] && status[14:8] == 7'(next_desc)) begin
        taken++;
        delay++;
        void'(ref_model.start_receive(link, next_desc));
        far_send(link, 2);
        wait_moves(channel_bit(channel), 5.0, "move started as a write error ended a move");
        check_move(channel, STATUS_DONE);
      end else begin
        delay = (delay > 0) ? delay - 1 : 0;
        check_move(channel, STATUS_AXI_ERROR, 0);
      end
      clear_irq(channel_bit(channel));
    end
    axi_write_hold_until[link] = 0;
    axi_error_write_addr       = '1;
    if (taken == 0 || taken == RESTART_TRIES)
      fail($sformatf("STARTs after a write error: %0d of %0d taken, none at the move's end",
                     taken, RESTART_TRIES));
  endtask

  // A route enabled on a silent link and disabled again, after which the
  // link's words wait in its receive buffer for a move of their own. The
  // move must take exactly those words, and the route's send link must stay
  // quiet.
  localparam int DISABLED_ROUTE = 1;
  localparam int DISABLED_RX    = 7;
  localparam int DISABLED_TX    = 10;
  localparam int DISABLED_WORDS = 30;
  localparam int DISABLED_DESC  = 49;

  task automatic receive_after_route_disabled();
    int          channel;
    int          first;
    int          sent;
    bit          ended;
    real         taken;
    logic [31:0] words;
    channel = LINKS + DISABLED_RX;
    clear_irq(ALL_CHANNELS);
    write_descriptor(DISABLED_DESC, receive_region(DISABLED_RX) + 40'h5_0000, DISABLED_WORDS, 1,
                     0);

    set_route(DISABLED_ROUTE, 1, 0, DISABLED_RX, DISABLED_TX, 64'h0);
    wait_us(2.0);
    set_route(DISABLED_ROUTE, 0, 0, DISABLED_RX, DISABLED_TX, 64'h0);
    wait_us(1.5);

    // Words with no route and no move
    sent  = far_accepted[DISABLED_TX];
    first = far_word_count[DISABLED_RX];
    far_send(DISABLED_RX, DISABLED_WORDS);
    wait_us(10.0);
    wait_far_idle(12'(1) << DISABLED_RX, 1.0, "words of a link whose route was disabled");

    start_receive(DISABLED_RX, DISABLED_DESC);
    time_moves(channel_bit(channel), 5.0, ended, taken);
    if (ended) begin
      check_move(channel, STATUS_DONE);
      check_landed(DISABLED_RX, DISABLED_DESC, first);
    end else begin
      u_ring.read(channel_addr(channel, 2), words);
      fail($sformatf("%0d-word receive move of link %0d, whose route %0d was disabled %s %0d",
                     DISABLED_WORDS, DISABLED_RX, DISABLED_ROUTE,
                     "before its words came, not ended after 5 us with CH_WORDS", words));

      // RESYNC ends the move and clears the held words
      u_ring.write(link_addr(DISABLED_RX, LINK_CONTROL), RESYNC_WRITE);
      wait_moves(channel_bit(channel), 5.0, "receive move ended by RESYNC");
      check_move(channel, STATUS_LINK_RESET, 0);
      forget_link(DISABLED_RX);
      wait_link_up(ALL_LINKS, 10.0, "after RESYNC of a link whose route was disabled");
    end
    clear_irq(channel_bit(channel));
    if (far_accepted[DISABLED_TX] != sent)
      fail($sformatf("link %0d sent %0d words after route %0d to it was disabled", DISABLED_TX,
                     far_accepted[DISABLED_TX] - sent, DISABLED_ROUTE));
  endtask

  task automatic test_restart();
    bring_up();
    restart_after_write_error(9);
    receive_after_route_disabled();
  endtask

  // ---------------------------------------------------------------------------
  // Recovery: resets of one side, routes that wait, words kept over a restart
  // ---------------------------------------------------------------------------

  localparam int          COUNT_LINK    = 0;
  localparam int          RENUMBER_LINK = 5;
  localparam int          ROUTE_RX      = 6;
  localparam int          ROUTE_TX      = 9;
  localparam logic [11:0] ROUTE_BESIDE  = 12'h180;
  localparam int          REFUSED_WORDS = 120;
  localparam int          BESIDE_WORDS  = 160;
  localparam int          RATE_WORDS    = 300;
  localparam logic [11:0] RATE_TX_LINKS = 12'h924;
  localparam int          HELD_LINK     = 3;
  localparam int          STALE_LINK    = 4;
  localparam real         SHORT_RESET   = 14.0;
  localparam real         LONG_RESET    = 400.0;
  localparam real         STREAM_RESETS [4] = '{7.0, 200.0, 215.0, 230.0};

  // Three words each way on one link, then idle
  task automatic three_each_way(int link, int desc, logic [39:0] offset, string what);
    write_descriptor(desc, send_region(link) + offset, 3, 1, 0);
    write_descriptor(desc + 1, receive_region(link) + offset, 3, 1, 0);
    start_receive(link, desc + 1);
    far_send(link, 3);
    start_send(link, desc);
    wait_moves(channel_bit(link) | channel_bit(LINKS + link), 5.0, what);
    check_move(link, STATUS_DONE);
    check_move(LINKS + link, STATUS_DONE);
    clear_irq(channel_bit(link) | channel_bit(LINKS + link));
    wait_delivered(2.0, what);
    wait_far_idle(12'(1) << link, 2.0, what);
  endtask

  task automatic pulse_link_reset(string what);
    @(negedge clk_link);
    rst_link_n = 1'b0;
    link_cycles(3);
    rst_link_n = 1'b1;
    wait_link_up(ALL_LINKS, 20.0, what);
  endtask

  // Core and memory side together. What the moves still owed is dropped as
  // in the core reset run, and the links get time for a second restart
  // before LINK_UP is polled.
  task automatic pulse_core_reset(real width, string what);
    @(negedge clk_core);
    #1.1;
    rst_core_n = 1'b0;
    ref_model.reset_core();
    for (int l = 0; l < LINKS; l++) begin
      expect_stale_words[l] = expect_channel_words[l];
      expect_channel_words[l].delete();
      expect_reads[l].delete();
      expect_writes[l].delete();
      receive_stream[l].delete();
    end
    #(width);
    rst_core_n = 1'b1;
    link_cycles(300);
    wait_link_up(ALL_LINKS, 20.0, what);
  endtask

  // Packet counters and resynchronization numbers across resets of one side.
  // Each counter event and each RESYNC write crosses between the domains, and
  // a reset of either side must clear both ends of that crossing.
  task automatic reset_pulses();
    int         requests;
    int         resyncs;
    logic [7:0] number;

    // One RESYNC write on one link, three data packets each way on another
    u_ring.write(link_addr(RENUMBER_LINK, LINK_CONTROL), RESYNC_WRITE);
    wait_link_up(ALL_LINKS, 10.0, "after one RESYNC write");
    three_each_way(COUNT_LINK, 96, 40'h5_0000, "three words each way");
    check_counter(COUNT_LINK, LINK_TX_PACKETS, 3, "TX_PACKETS after three words");
    check_counter(COUNT_LINK, LINK_RX_PACKETS, 3, "RX_PACKETS after three words");

    // Link side reset alone
    requests = far_requests_seen[RENUMBER_LINK];
    pulse_link_reset("after a link reset");
    if (far_requests_seen[RENUMBER_LINK] == requests)
      fail($sformatf("link %0d sent no request after a link reset", RENUMBER_LINK));
    if (far_request_number[RENUMBER_LINK] != 8'd0)
      fail($sformatf("link %0d resynchronized with request number %0d after a link reset, not 0",
                     RENUMBER_LINK, far_request_number[RENUMBER_LINK]));
    check_counter(COUNT_LINK, LINK_TX_PACKETS, 3, "TX_PACKETS kept through a link reset");
    check_counter(COUNT_LINK, LINK_RX_PACKETS, 3, "RX_PACKETS kept through a link reset");

    // Every acknowledge-only packet since bring-up is counted once, restart
    // confirmations included
    link_cycles(50);
    for (int l = 0; l < LINKS; l++)
      check_counter(l, LINK_ACK_ONLY, far_ack_only_raw[l], "ACK_ONLY kept through a link reset");

    // Core side reset alone
    three_each_way(COUNT_LINK, 98, 40'h6_0000, "three more words each way");
    pulse_core_reset(LONG_RESET, "after a core reset");
    check_counter(COUNT_LINK, LINK_TX_PACKETS, 0, "TX_PACKETS after a core reset");
    check_counter(COUNT_LINK, LINK_RX_PACKETS, 0, "RX_PACKETS after a core reset");

    // A core reset of two core cycles after one RESYNC write
    u_ring.write(link_addr(RENUMBER_LINK, LINK_CONTROL), RESYNC_WRITE);
    wait_link_up(ALL_LINKS, 10.0, "after one RESYNC write");
    number  = far_request_number[RENUMBER_LINK];
    resyncs = far_resyncs[RENUMBER_LINK];
    pulse_core_reset(SHORT_RESET, "after a short core reset");
    if (far_request_number[RENUMBER_LINK] != number + 8'd1)
      fail($sformatf("link %0d resynchronized with request number %0d after a short core reset, %s",
                     RENUMBER_LINK, far_request_number[RENUMBER_LINK],
                     $sformatf("not %0d: one restart expected", number + 8'd1)));
    if (far_resyncs[RENUMBER_LINK] != resyncs + 1)
      fail($sformatf("far end %0d restarted %0d times after a short core reset, once expected",
                     RENUMBER_LINK, far_resyncs[RENUMBER_LINK] - resyncs));
  endtask

  // RESYNC written to a link whose far end has gone silent, so the link
  // stays down until the far end speaks again
  task automatic silence_and_restart(int link, string what);
    int requests;
    far_silent[link] = 1;
    requests = far_requests_seen[link];
    u_ring.write(link_addr(link, LINK_CONTROL), RESYNC_WRITE);
    while (far_requests_seen[link] == requests)
      link_cycles(1);
    u_ring.read_check(REG_LINK_UP, 32'(ALL_LINKS & ~(12'(1) << link)), '1, what);
  endtask

  task automatic clear_route_count(int r);
    u_ring.write(route_addr(r, 3), 32'h0);
    ref_model.routes[r].forwarded = 0;
  endtask

  task automatic check_route_count(int r, string what);
    u_ring.read_check(route_addr(r, 3), 32'(ref_model.routes[r].forwarded), '1,
                      $sformatf("SF_COUNT of route %0d %s", r, what));
  endtask

  // Words that reach a route while its send link is down wait for the link
  task automatic route_waits();
    string what;

    // Send link down before the route is enabled
    silence_and_restart(ROUTE_TX, "LINK_UP with a far end silent");
    set_route(1, 1, 0, ROUTE_RX, ROUTE_TX, 64'h0);
    far_send(ROUTE_RX, 30);
    wait_far_idle(12'(1) << ROUTE_RX, 5.0, "words for a route whose send link is down");
    link_cycles(1000);
    far_silent[ROUTE_TX] = 0;
    wait_link_up(ALL_LINKS, 10.0, "send link of a route answered");
    what = $sformatf("route from link %0d to link %0d, enabled while link %0d was down", ROUTE_RX,
                     ROUTE_TX, ROUTE_TX);
    wait_delivered(5.0, what);
    check_route_count(1, "enabled while its send link was down");
    expect_route_words[ROUTE_TX].delete();

    // Send link restarted while the route runs
    clear_route_count(1);
    far_send(ROUTE_RX, 20);
    wait_delivered(5.0, "route before its send link restarts");
    silence_and_restart(ROUTE_TX, "LINK_UP with the send link restarted");
    link_cycles(50);
    far_send(ROUTE_RX, 40);
    wait_far_idle(12'(1) << ROUTE_RX, 5.0, "words for a route whose send link restarted");
    link_cycles(1000);
    far_silent[ROUTE_TX] = 0;
    wait_link_up(ALL_LINKS, 10.0, "restarted send link of a route answered");
    what = $sformatf("route from link %0d to link %0d, words received after link %0d restarted",
                     ROUTE_RX, ROUTE_TX, ROUTE_TX);
    wait_delivered(5.0, what);
    check_route_count(1, "across a restart of its send link");
    expect_route_words[ROUTE_TX].delete();
  endtask

  // Per-link rates of the last window below 99% of line rate
  function automatic string slow_links(logic [11:0] links, logic [11:0] receive_only);
    string text;
    real   rate;
    text = "";
    for (int l = 0; l < LINKS; l++) begin
      if (!links[l])
        continue;
      rate = 100.0 * 5.0 * real'(window_freed[l]) / real'(window_end - window_start);
      if (rate < 99.0)
        text = {text, $sformatf(" receive %0d at %0.1f%%", l, rate)};
      rate = 100.0 * 5.0 * real'(window_accepted[l]) / real'(window_end - window_start);
      if (!receive_only[l] && rate < 99.0)
        text = {text, $sformatf(" send %0d at %0.1f%%", l, rate)};
    end
    return text;
  endfunction

  // A route whose send link refuses every word for a while holds its words
  // back, and the other links of its partition keep line rate
  task automatic route_beside_refusal();
    longint      read_beats;
    longint      write_beats;
    longint      core_span;
    real         rate;
    logic [23:0] beside;
    int          desc;
    beside = '0;
    desc   = 100;
    clear_route_count(1);
    far_refuse[ROUTE_TX] = 1;
    far_send(ROUTE_RX, REFUSED_WORDS);
    link_cycles(800);

    // Both far ends start together once both moves are armed
    for (int l = 0; l < LINKS; l++) begin
      if (ROUTE_BESIDE[l]) begin
        beside |= channel_bit(LINKS + l);
        write_descriptor(desc, receive_region(l) + 40'h6_0000, BESIDE_WORDS / 5, 5, 512);
        start_receive(l, desc);
        desc++;
      end
    end
    for (int l = 0; l < LINKS; l++)
      if (ROUTE_BESIDE[l])
        far_send(l, BESIDE_WORDS);
    link_cycles(100);
    measure_window(SILENT_WINDOW, read_beats, write_beats, core_span);
    rate = window_rate(ROUTE_BESIDE, 12'h000, ROUTE_BESIDE);
    if (rate < 99.0)
      fail($sformatf("receive links at %0.1f%% of line rate beside a route to link %0d, %s:%s",
                     rate, ROUTE_TX, "whose far end refuses words",
                     slow_links(ROUTE_BESIDE, ROUTE_BESIDE)));
    wait_moves(beside, 3.0, "receive moves beside a route to a refusing link");

    far_refuse[ROUTE_TX] = 0;
    wait_moves(beside, 40.0, "receive moves after the refusal");
    for (int l = 0; l < LINKS; l++)
      if (ROUTE_BESIDE[l])
        check_move(LINKS + l, STATUS_DONE);
    clear_irq(beside);
    wait_delivered(20.0, "route after its send link accepts again");
    check_route_count(1, "after its send link accepted again");
    set_route(1, 0, 0, ROUTE_RX, ROUTE_TX, 64'h0);
    if (far_refused[ROUTE_TX] == 0)
      fail($sformatf("far end %0d refused no word", ROUTE_TX));
  endtask

  // An ADD route in each partition to a link of the next, and receive moves
  // on the other eight links, with every far end sending back to back
  task automatic routes_at_line_rate();
    longint      read_beats;
    longint      write_beats;
    longint      core_span;
    real         rate;
    int          resends [LINKS];
    logic [23:0] moves;
    string       resent;
    moves = '0;
    for (int p = 0; p < PARTITIONS; p++)
      set_route(p, 1, 1, LINKS_PER_PART * p, LINKS_PER_PART * ((p + 1) % PARTITIONS) + 2,
                64'h3ff0_0000_0000_0000);
    for (int l = 0; l < LINKS; l++) begin
      if (l % LINKS_PER_PART != 0) begin
        moves |= channel_bit(LINKS + l);
        write_descriptor(112 + l, receive_region(l) + 40'h7_0000, RATE_WORDS / 5, 5, 4096);
        start_receive(l, 112 + l);
      end
    end

    // Every far end starts in the same link cycle
    for (int l = 0; l < LINKS; l++) begin
      resends[l] = far_resends[l];
      if (l % LINKS_PER_PART == 0)
        for (int i = 0; i < RATE_WORDS; i++)
          far_send_value(l, {2'b01, 9'(random32()), 21'(random32()), random32()});
      else
        far_send(l, RATE_WORDS);
    end

    link_cycles(300);
    measure_window(WINDOW_CYCLES, read_beats, write_beats, core_span);
    rate = window_rate(ALL_LINKS, 12'h000, ~RATE_TX_LINKS);
    if (rate < 99.0)
      fail($sformatf("links at %0.1f%% of line rate beside an ADD route in each partition:%s", rate,
                     slow_links(ALL_LINKS, ~RATE_TX_LINKS)));

    wait_moves(moves, 40.0, "receive moves beside four ADD routes");
    for (int l = 0; l < LINKS; l++)
      if (moves[LINKS + l])
        check_move(LINKS + l, STATUS_DONE);
    clear_irq(moves);
    wait_delivered(20.0, "four ADD routes");
    for (int p = 0; p < PARTITIONS; p++) begin
      check_route_count(p, "beside three other ADD routes");
      set_route(p, 0, 1, LINKS_PER_PART * p, LINKS_PER_PART * ((p + 1) % PARTITIONS) + 2, 64'h0);
    end
    resent = "";
    for (int l = 0; l < LINKS; l++)
      if (far_resends[l] != resends[l])
        resent = {resent, $sformatf(" %0d (%0d times)", l, far_resends[l] - resends[l])};
    if (resent != "")
      fail($sformatf("far ends resent beside four ADD routes, with no error injected:%s", resent));
  endtask

  // A route whose entries are full is moved from its receive link to a link
  // where another route, since disabled, had left a receive credit. Words
  // on the new link must wait in its receive buffer, and the two other links
  // of its partition must still reach memory.
  localparam int          MOVED_ROUTE  = 1;
  localparam int          LEFT_ROUTE   = 0;
  localparam int          MOVED_FROM   = ROUTE_RX;
  localparam int          MOVED_TO     = 0;
  localparam int          LEFT_TX      = 3;
  localparam logic [11:0] MOVED_BESIDE = 12'h006;
  localparam int          MOVED_WORDS  = 10;
  localparam int          MOVED_MOVE   = 40;
  localparam real         MOVED_LIMIT  = 5.0;

  task automatic route_moved_over_left_credit();
    logic [23:0] beside;
    logic [31:0] count;
    logic [63:0] routed [$];
    int          taken;
    int          desc;
    bit          ended;
    real         elapsed;
    string       names;

    // Entries of the route filled while its send link refuses
    far_refuse[ROUTE_TX] = 1;
    set_route(MOVED_ROUTE, 1, 0, MOVED_FROM, ROUTE_TX, 64'h0);
    clear_route_count(MOVED_ROUTE);
    far_send(MOVED_FROM, REFUSED_WORDS);
    link_cycles(800);

    // Credit left on the silent link by a route enabled there for a while
    set_route(LEFT_ROUTE, 1, 0, MOVED_TO, LEFT_TX, 64'h0);
    wait_us(2.0);
    set_route(LEFT_ROUTE, 0, 0, MOVED_TO, LEFT_TX, 64'h0);

    // Only the words that the route took stay routed; the rest of the burst
    // now belongs to the receive channel of the old link
    u_ring.read(route_addr(MOVED_ROUTE, 3), count);
    taken = int'(count);
    if (taken == 0 || taken >= REFUSED_WORDS)
      fail($sformatf("route %0d took %0d of %0d words while its send link refused, %s",
                     MOVED_ROUTE, taken, REFUSED_WORDS, "so its entries were not full"));
    routed = expect_route_words[ROUTE_TX];
    expect_route_words[ROUTE_TX].delete();
    foreach (routed[i])
      if (i < taken)
        expect_route_words[ROUTE_TX].push_back(routed[i]);
      else
        receive_stream[MOVED_FROM].push_back(routed[i]);

    set_route(MOVED_ROUTE, 0, 0, MOVED_FROM, ROUTE_TX, 64'h0);
    set_route(MOVED_ROUTE, 1, 0, MOVED_TO, ROUTE_TX, 64'h0);
    clear_route_count(MOVED_ROUTE);
    wait_us(2.0);
    far_send(MOVED_TO, MOVED_WORDS);
    wait_us(2.0);

    // Receive moves on the other links of the partition
    beside = '0;
    desc   = 105;
    names  = "";
    for (int l = 0; l < LINKS; l++) begin
      if (MOVED_BESIDE[l]) begin
        beside |= channel_bit(LINKS + l);
        names   = {names, (names == "") ? "" : " and ", $sformatf("%0d", l)};
        write_descriptor(desc, receive_region(l) + 40'ha_0000, MOVED_MOVE, 1, 0);
        start_receive(l, desc);
        desc++;
      end
    end
    for (int l = 0; l < LINKS; l++)
      if (MOVED_BESIDE[l])
        far_send(l, MOVED_MOVE);
    time_moves(beside, 30.0, ended, elapsed);
    if (!ended || elapsed > MOVED_LIMIT)
      fail($sformatf("%0d-word receive moves on links %s, %s %0d %s, %s %0.1f us (limit %0.1f us)",
                     MOVED_MOVE, names, "beside a full route moved to link", MOVED_TO,
                     "while its send link refuses", ended ? "ended after" : "not ended within",
                     elapsed, MOVED_LIMIT));

    // Everything routed leaves in order once the send link accepts
    far_refuse[ROUTE_TX] = 0;
    wait_moves(beside, 20.0, "receive moves beside a moved route");
    for (int l = 0; l < LINKS; l++)
      if (MOVED_BESIDE[l])
        check_move(LINKS + l, STATUS_DONE);
    clear_irq(beside);
    wait_delivered(20.0, "route moved onto a link with a left receive credit");
    check_route_count(MOVED_ROUTE, "after it was moved to a link with a left receive credit");
    set_route(MOVED_ROUTE, 0, 0, MOVED_TO, ROUTE_TX, 64'h0);

    // The rest of the burst through the old link's receive channel
    write_descriptor(desc, receive_region(MOVED_FROM) + 40'ha_0000, REFUSED_WORDS - taken, 1, 0);
    start_receive(MOVED_FROM, desc);
    wait_moves(channel_bit(LINKS + MOVED_FROM), 20.0, "words left behind by a moved route");
    check_move(LINKS + MOVED_FROM, STATUS_DONE);
    clear_irq(channel_bit(LINKS + MOVED_FROM));
    wait_far_idle(ALL_LINKS, 5.0, "after a route was moved");
  endtask

  // Link x restarts while its transfer waits in the write FIFO lane behind a
  // write of link a that memory holds back. The next move of x must start
  // with the first word received after the restart.
  task automatic stale_word_after_restart();
    int          held_first;
    int          stale_first;
    int          first;
    int          final_desc;
    bit          stale;
    logic [63:0] word;
    word_slot_t  slots [$];
    write_descriptor(102, receive_region(HELD_LINK) + 40'h8_0000, 8, 1, 0);
    write_descriptor(103, receive_region(STALE_LINK) + 40'h8_0000, 8, 1, 0);
    write_descriptor(104, receive_region(STALE_LINK) + 40'h9_0000, 8, 1, 0);

    axi_write_hold = 1;
    held_first     = far_word_count[HELD_LINK];
    start_receive(HELD_LINK, 102);
    start_receive(STALE_LINK, 103);
    far_send(HELD_LINK, 8);
    wait_far_idle(12'(1) << HELD_LINK, 2.0, "words behind a held write");
    stale_first = far_word_count[STALE_LINK];
    far_send(STALE_LINK, 2);
    wait_far_idle(12'(1) << STALE_LINK, 2.0, "words behind a held write");
    link_cycles(60);

    // Far-end restart while the write is held
    far_resync_command[STALE_LINK] = 1;
    wait_moves(channel_bit(LINKS + STALE_LINK), 5.0, "receive move ended by a far-end restart");
    check_move(LINKS + STALE_LINK, STATUS_LINK_RESET, 0);
    forget_link(STALE_LINK);
    clear_irq(channel_bit(LINKS + STALE_LINK));
    wait_link_up(ALL_LINKS, 5.0, "after a far-end restart with a write held");
    axi_write_hold = 0;
    wait_moves(channel_bit(LINKS + HELD_LINK), 5.0, "receive move behind a held write");
    check_move(LINKS + HELD_LINK, STATUS_DONE);
    check_landed(HELD_LINK, 102, held_first);
    clear_irq(channel_bit(LINKS + HELD_LINK));

    // Next move of the restarted link
    first = far_word_count[STALE_LINK];
    start_receive(STALE_LINK, 104);
    far_send(STALE_LINK, 8);
    wait_moves(channel_bit(LINKS + STALE_LINK), 5.0, "receive move after a far-end restart");
    check_move(LINKS + STALE_LINK, STATUS_DONE);
    clear_irq(channel_bit(LINKS + STALE_LINK));
    ref_model.move_slots(104, slots, final_desc);
    foreach (slots[i]) begin
      word  = memory_read(slots[i].addr);
      stale = 0;
      for (int k = stale_first; k < first; k++)
        stale |= (word == far_word(STALE_LINK, k));
      if (stale) begin
        fail($sformatf("receive move of link %0d holds %h at %h, a word received before %s",
                       STALE_LINK, word, slots[i].addr, "the link restarted"));
        break;
      end
    end

    // A restart discards any word left in the holding register
    u_ring.write(link_addr(STALE_LINK, LINK_CONTROL), RESYNC_WRITE);
    wait_link_up(ALL_LINKS, 5.0, "after RESYNC of a link with no move");
  endtask

  // Core resets of 7 to 230 ns with every link streaming. Each width
  // releases the reset while counter events of the restart still cross, and
  // the assertion of the pulse crossings checks them. The start moves by a
  // fraction of a core cycle from one pulse to the next, so that each release
  // meets another clock phase. Descriptors are kept through a core reset, so
  // only the channels are started again.
  task automatic short_core_resets_in_traffic();
    int resyncs [LINKS];
    foreach (STREAM_RESETS[k]) begin
      if (k == 0)
        start_all_moves(RESET_WORDS);
      else
        start_every_channel(RESET_WORDS);
      wait_us(1.5 + 0.0113 * k);
      for (int l = 0; l < LINKS; l++)
        resyncs[l] = far_resyncs[l];
      $display("scu_tb: %0.1f ns core reset with every link streaming", STREAM_RESETS[k]);
      pulse_core_reset(STREAM_RESETS[k], "after a short core reset in mid-traffic");
      for (int l = 0; l < LINKS; l++)
        if (far_resyncs[l] != resyncs[l] + 1)
          fail($sformatf("far end %0d restarted %0d times after a %0.1f ns core reset, once expected",
                         l, far_resyncs[l] - resyncs[l], STREAM_RESETS[k]));
    end
  endtask

  task automatic test_recovery();
    if (!$test$plusargs("watchdog_us"))
      watchdog_us = 500.0;
    bring_up();
    reset_pulses();
    route_waits();
    route_beside_refusal();
    route_moved_over_left_credit();
    routes_at_line_rate();
    stale_word_after_restart();
    short_core_resets_in_traffic();
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    init_queues();
    check_packet_examples();
    ref_model = new();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    flip_expectation = $test$plusargs("flip_expectation");
    void'($value$plusargs("fail_limit=%d", fail_limit));
    axi_split_write  = $test$plusargs("split_write");
    random_seed(seed);
    for (int l = 0; l < LINKS; l++)
      far_word_count[l] = 0;
    $display("scu_tb: test %s seed %0d core period %0.3f ns", test_name, seed, core_period);

    case (test_name)
      "workload":    test_workload(12, 0);
      "slow_memory": begin
        test_workload(29, 1);
        idle_routes_beside_sends();
      end
      "errors":      test_errors();
      "reset_link":  test_reset_link();
      "reset_core":  test_reset_core();
      "reset_ring":  test_reset_ring();
      "sum":         test_sum();
      "blocks":      test_blocks();
      "idle_rx":     test_idle_rx();
      "ordering":    test_ordering();
      "restart":     test_restart();
      "recovery":    test_recovery();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    check_drained(test_name);
    if ($test$plusargs("verbose"))
      for (int l = 0; l < LINKS; l++)
        $display("far end %0d: accepted %0d first sends %0d resends %0d freed %0d old %0d",
                 l, far_accepted[l], far_first_sends[l], far_resends[l], far_words_freed[l],
                 far_old_seq[l], " resyncs %0d worst ack %0d window %0d %0d", far_resyncs[l],
                 ack_latency_worst[l], window_accepted[l], window_freed[l]);
    $display("FIGURE cycles %0d", core_cycle);
    $display("FIGURE ring_answer_cycles %0d", u_ring.answer_worst);
    if (fail_count > fail_limit)
      $display("BENCH FAIL %0d failures, %0d not shown", fail_count, fail_count - fail_limit);
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures in %s", fail_count, test_name);
    $finish;
  end

  // Watchdog, whose limit a long test can raise
  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    while ($realtime < watchdog_us * 1000.0)
      wait_us(1.0);
    $display("BENCH FAIL watchdog: %s still running after %0.1f us", test_name, watchdog_us);
    $finish;
  end

endmodule
