// =============================================================================
// tb_link_pair.sv - two link partitions back to back
// =============================================================================

`timescale 1ns / 1ps

module tb_link_pair;

  import scu_pkg::*;

  localparam int CABLE = 3;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic clk_core   = 1'b0;
  logic clk_link   = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_link_a = 1'b0;
  logic rst_link_b = 1'b0;

  always #3.571 clk_core = ~clk_core;
  always #5.000 clk_link = ~clk_link;

  longint link_cycle = 0;

  always @(posedge clk_link) begin
    link_cycle++;
  end

  // ---------------------------------------------------------------------------
  // Partitions and their top-side models
  // ---------------------------------------------------------------------------

  logic         tx_valid [2];
  logic [1:0]   tx_link [2];
  logic [1:0]   tx_mask [2];
  logic [127:0] tx_data [2];
  logic [2:0]   tx_credit [2];
  logic         rx_valid [2];
  logic [1:0]   rx_link [2];
  logic [1:0]   rx_mask [2];
  logic [127:0] rx_data [2];
  logic [2:0]   rx_credit [2];
  logic [2:0]   link_up [2];
  logic         reg_req [2];
  logic         reg_write [2];
  logic [5:0]   reg_addr [2];
  logic [31:0]  reg_wdata [2];
  logic         reg_ack [2];
  logic [31:0]  reg_rdata [2];
  logic [2:0]   tx_valid_phy [2];
  logic [2:0]   tx_sop_phy [2];
  logic [47:0]  tx_data_phy [2];
  logic [2:0]   rx_valid_phy [2];
  logic [2:0]   rx_sop_phy [2];
  logic [47:0]  rx_data_phy [2];
  logic [LINK_SCAN_CHAINS-1:0] scan_out [2];

  initial begin
    for (int e = 0; e < 2; e++) begin
      reg_req[e]   = 1'b0;
      reg_write[e] = 1'b0;
      reg_addr[e]  = 6'd0;
      reg_wdata[e] = 32'd0;
    end
  end

  scu_link u_a (
    .clk_core     (clk_core),
    .clk_link     (clk_link),
    .rst_core_n   (rst_core_n),
    .rst_link_n   (rst_link_a),
    .tx_valid     (tx_valid[0]),
    .tx_link      (tx_link[0]),
    .tx_mask      (tx_mask[0]),
    .tx_data      (tx_data[0]),
    .tx_credit    (tx_credit[0]),
    .rx_valid     (rx_valid[0]),
    .rx_link      (rx_link[0]),
    .rx_mask      (rx_mask[0]),
    .rx_data      (rx_data[0]),
    .rx_credit    (rx_credit[0]),
    .link_up      (link_up[0]),
    .reg_req      (reg_req[0]),
    .reg_write    (reg_write[0]),
    .reg_addr     (reg_addr[0]),
    .reg_wdata    (reg_wdata[0]),
    .reg_ack      (reg_ack[0]),
    .reg_rdata    (reg_rdata[0]),
    .phy_tx_valid (tx_valid_phy[0]),
    .phy_tx_sop   (tx_sop_phy[0]),
    .phy_tx_data  (tx_data_phy[0]),
    .phy_rx_valid (rx_valid_phy[0]),
    .phy_rx_sop   (rx_sop_phy[0]),
    .phy_rx_data  (rx_data_phy[0]),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out[0])
  );

  scu_link u_b (
    .clk_core     (clk_core),
    .clk_link     (clk_link),
    .rst_core_n   (rst_core_n),
    .rst_link_n   (rst_link_b),
    .tx_valid     (tx_valid[1]),
    .tx_link      (tx_link[1]),
    .tx_mask      (tx_mask[1]),
    .tx_data      (tx_data[1]),
    .tx_credit    (tx_credit[1]),
    .rx_valid     (rx_valid[1]),
    .rx_link      (rx_link[1]),
    .rx_mask      (rx_mask[1]),
    .rx_data      (rx_data[1]),
    .rx_credit    (rx_credit[1]),
    .link_up      (link_up[1]),
    .reg_req      (reg_req[1]),
    .reg_write    (reg_write[1]),
    .reg_addr     (reg_addr[1]),
    .reg_wdata    (reg_wdata[1]),
    .reg_ack      (reg_ack[1]),
    .reg_rdata    (reg_rdata[1]),
    .phy_tx_valid (tx_valid_phy[1]),
    .phy_tx_sop   (tx_sop_phy[1]),
    .phy_tx_data  (tx_data_phy[1]),
    .phy_rx_valid (rx_valid_phy[1]),
    .phy_rx_sop   (rx_sop_phy[1]),
    .phy_rx_data  (rx_data_phy[1]),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out[1])
  );

  tb_link_end #(.END(0), .PEER(1)) u_end_a (
    .clk       (clk_core),
    .link_up   (link_up[0]),
    .tx_valid  (tx_valid[0]),
    .tx_link   (tx_link[0]),
    .tx_mask   (tx_mask[0]),
    .tx_data   (tx_data[0]),
    .tx_credit (tx_credit[0]),
    .rx_valid  (rx_valid[0]),
    .rx_link   (rx_link[0]),
    .rx_mask   (rx_mask[0]),
    .rx_data   (rx_data[0]),
    .rx_credit (rx_credit[0])
  );

  tb_link_end #(.END(1), .PEER(0)) u_end_b (
    .clk       (clk_core),
    .link_up   (link_up[1]),
    .tx_valid  (tx_valid[1]),
    .tx_link   (tx_link[1]),
    .tx_mask   (tx_mask[1]),
    .tx_data   (tx_data[1]),
    .tx_credit (tx_credit[1]),
    .rx_valid  (rx_valid[1]),
    .rx_link   (rx_link[1]),
    .rx_mask   (rx_mask[1]),
    .rx_data   (rx_data[1]),
    .rx_credit (rx_credit[1])
  );

  // ---------------------------------------------------------------------------
  // Cable with latency and beat corruption
  // ---------------------------------------------------------------------------

  // corrupt_every[e][i]: every Nth packet sent by end e on link i gets one
  // data bit of beat 2 flipped; 0 leaves the link clean.
  int   corrupt_every [2][3];
  int   packets [2][3];
  int   beat_index [2][3];
  logic [17:0] line [2][3][CABLE];

  initial begin
    for (int e = 0; e < 2; e++) begin
      for (int i = 0; i < 3; i++) begin
        corrupt_every[e][i] = 0;
        packets[e][i]       = 0;
        beat_index[e][i]    = 0;
        for (int k = 0; k < CABLE; k++) begin
          line[e][i][k] = '0;
        end
      end
    end
  end

  always @(posedge clk_link) begin
    for (int e = 0; e < 2; e++) begin
      for (int i = 0; i < 3; i++) begin
        logic [17:0] beat;
        beat = {tx_valid_phy[e][i], tx_sop_phy[e][i], tx_data_phy[e][16*i +: 16]};
        if (beat[17] && beat[16]) begin
          packets[e][i]++;
          beat_index[e][i] = 0;
        end else if (beat[17]) begin
          beat_index[e][i]++;
        end
        if (beat[17] && beat_index[e][i] == 2 && corrupt_every[e][i] != 0
            && packets[e][i] % corrupt_every[e][i] == 0) begin
          beat[0] = ~beat[0];
        end
        for (int k = CABLE - 1; k > 0; k--) begin
          line[e][i][k] <= line[e][i][k-1];
        end
        line[e][i][0] <= beat;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_cable
    for (genvar i = 0; i < 3; i++) begin : g_lane
      assign rx_valid_phy[1-e][i]         = line[e][i][CABLE-1][17];
      assign rx_sop_phy[1-e][i]           = line[e][i][CABLE-1][16];
      assign rx_data_phy[1-e][16*i +: 16] = line[e][i][CABLE-1][15:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Acknowledge latency at end B
  // ---------------------------------------------------------------------------

  function automatic logic [7:0] crc_bits(logic [7:0] crc, logic [15:0] data, int width);
    for (int n = width - 1; n >= 0; n--) begin
      logic feedback;
      feedback = crc[7] ^ data[n];
      crc      = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  bit     measure = 0;
  int     worst_latency = 0;
  int     measured = 0;
  int     monitor_beats [3];
  logic [7:0] monitor_crc [3];
  logic [3:0] monitor_seq [3];
  logic [3:0] monitor_ack [3];
  logic [3:0] monitor_expected [3];
  logic [3:0] pending_target [3][16];
  longint     pending_time [3][16];
  int         pending_head [3] = '{0, 0, 0};
  int         pending_count [3] = '{0, 0, 0};

  function automatic int seq_distance(logic [3:0] from, logic [3:0] to);
    return (int'(to) + 15 - int'(from)) % 15;
  endfunction

  always @(posedge clk_link) begin
    for (int i = 0; i < 3; i++) begin
      logic [15:0] in_beat;
      in_beat = rx_data_phy[1][16*i +: 16];

      // Received packets
      if (rx_valid_phy[1][i] && rx_sop_phy[1][i]) begin
        monitor_beats[i] = 1;
        monitor_seq[i]   = in_beat[15:12];
        monitor_ack[i]   = in_beat[11:8];
        monitor_crc[i]   = crc_bits(8'hFF, in_beat, 16);
      end else if (rx_valid_phy[1][i] && monitor_beats[i] >= 1 && monitor_beats[i] <= 3) begin
        monitor_beats[i]++;
        monitor_crc[i] = crc_bits(monitor_crc[i], in_beat, 16);
      end else if (rx_valid_phy[1][i] && monitor_beats[i] == 4) begin
        monitor_beats[i] = 0;
        if (measure && crc_bits(monitor_crc[i], {8'd0, in_beat[15:8]}, 8) == in_beat[7:0]
            && monitor_seq[i] == monitor_expected[i] && monitor_ack[i] != 4'd15) begin
          monitor_expected[i] = (monitor_expected[i] == 4'd14) ? 4'd0 : monitor_expected[i] + 4'd1;
          pending_target[i][(pending_head[i] + pending_count[i]) % 16] = monitor_expected[i];
          pending_time[i][(pending_head[i] + pending_count[i]) % 16]   = link_cycle;
          pending_count[i]++;
        end
      end else begin
        monitor_beats[i] = 0;
      end

      // Headers sent back
      if (tx_valid_phy[1][i] && tx_sop_phy[1][i] && tx_data_phy[1][16*i + 8 +: 4] != 4'd15) begin
        for (int n = 0; n < 16; n++) begin
          int latency;
          if (pending_count[i] == 0
              || seq_distance(pending_target[i][pending_head[i]], tx_data_phy[1][16*i + 8 +: 4]) > 3) begin
            break;
          end
          latency = int'(link_cycle - pending_time[i][pending_head[i]]);
          if (latency > worst_latency) begin
            worst_latency = latency;
          end
          measured++;
          pending_head[i] = (pending_head[i] + 1) % 16;
          pending_count[i]--;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------

  int reg_errors = 0;

  task automatic reg_access(int e, bit write, logic [5:0] addr, logic [31:0] wdata,
                            output logic [31:0] rdata);
    @(negedge clk_core);
    reg_req[e]   = 1'b1;
    reg_write[e] = write;
    reg_addr[e]  = addr;
    reg_wdata[e] = wdata;
    @(negedge clk_core);
    reg_req[e] = 1'b0;
    if (reg_ack[e]) begin
      reg_errors++;
    end
    @(negedge clk_core);
    if (!reg_ack[e]) begin
      $display("BENCH FAIL end %0d: no reg_ack two cycles after reg_req", e);
      reg_errors++;
    end
    rdata = reg_rdata[e];
  endtask

  // ---------------------------------------------------------------------------
  // Phases
  // ---------------------------------------------------------------------------

  int passed = 0;
  int failed = 0;

  task automatic report(string name, bit ok, string detail);
    if (ok) begin
      passed++;
      $display("PASS  %s: %s", name, detail);
    end else begin
      failed++;
      $display("FAIL  %s: %s", name, detail);
    end
  endtask

  task automatic wait_up(int limit, output bit ok);
    ok = 0;
    for (int n = 0; n < limit; n++) begin
      @(posedge clk_link);
      if (link_up[0] == 3'b111 && link_up[1] == 3'b111) begin
        ok = 1;
        break;
      end
    end
  endtask

  task automatic send_all(int words, int limit, output bit ok);
    int goal [2][3];
    for (int i = 0; i < 3; i++) begin
      goal[0][i] = u_end_b.received[i] + words;
      goal[1][i] = u_end_a.received[i] + words;
      u_end_a.target[i] = u_end_a.sent[i] + words;
      u_end_b.target[i] = u_end_b.sent[i] + words;
    end
    ok = 0;
    for (int n = 0; n < limit; n++) begin
      bit done;
      @(posedge clk_link);
      done = 1;
      for (int i = 0; i < 3; i++) begin
        done &= (u_end_b.received[i] >= goal[0][i]) && (u_end_a.received[i] >= goal[1][i]);
      end
      if (done) begin
        ok = 1;
        break;
      end
    end
  endtask

  function automatic int errors();
    return u_end_a.errors + u_end_b.errors + reg_errors;
  endfunction

  initial begin
    bit          ok;
    bit          up_ok;
    logic [31:0] value;
    logic [31:0] crc_errors;
    logic [31:0] resends;
    int          singles_before;
    int          sessions [2][3];
    int          unanswered = 0;
    bit          moved;
    real         rate;
    real         worst_rate;

    repeat (5) @(posedge clk_core);
    rst_core_n = 1'b1;
    rst_link_a = 1'b1;
    rst_link_b = 1'b1;

    // Bring-up
    wait_up(2000, ok);
    report("bring-up", ok && errors() == 0, $sformatf("all links up at cycle %0d", link_cycle));

    // Stream in both directions on all links
    measure = 1;
    for (int i = 0; i < 3; i++) begin
      monitor_expected[i] = 4'd0;
    end
    send_all(400, 20000, ok);
    repeat (400) @(posedge clk_link);
    measure = 0;
    for (int i = 0; i < 3; i++) begin
      unanswered += pending_count[i];
    end
    worst_rate = 100.0;
    for (int e = 0; e < 2; e++) begin
      for (int i = 0; i < 3; i++) begin
        if (e == 0) begin
          rate = 100.0 * 5.0 * real'(u_end_a.received[i] - 1)
                 / (real'(u_end_a.last_time[i] - u_end_a.first_time[i]) * 7.142 / 10.0);
        end else begin
          rate = 100.0 * 5.0 * real'(u_end_b.received[i] - 1)
                 / (real'(u_end_b.last_time[i] - u_end_b.first_time[i]) * 7.142 / 10.0);
        end
        if (rate < worst_rate) begin
          worst_rate = rate;
        end
      end
    end
    report("stream", ok && errors() == 0 && worst_rate >= 97.0,
           $sformatf("2400 words, least line rate %.1f%%", worst_rate));
    report("acknowledge latency", measured > 1000 && unanswered == 0 && worst_latency <= 8,
           $sformatf("worst %0d link cycles over %0d packets, %0d unanswered", worst_latency,
                     measured, unanswered));

    // Corrupted packets in both directions
    corrupt_every[0][0] = 23;
    corrupt_every[1][1] = 17;
    corrupt_every[0][2] = 5;
    send_all(200, 60000, ok);
    for (int i = 0; i < 3; i++) begin
      corrupt_every[0][i] = 0;
      corrupt_every[1][i] = 0;
    end
    reg_access(1, 0, 6'd4, 32'd0, crc_errors);
    reg_access(0, 0, 6'd7, 32'd0, resends);
    report("corruption", ok && errors() == 0 && crc_errors > 0 && resends > 0,
           $sformatf("B link 0 CRC_ERRORS %0d, A link 0 RESENDS %0d", crc_errors, resends));

    // Counter clear and register map
    reg_access(1, 1, 6'd4, 32'd0, value);
    reg_access(1, 0, 6'd4, 32'd0, value);
    ok = (value == 0);
    reg_access(1, 0, 6'd0, 32'd0, value);
    ok &= (value == 32'd200);
    reg_access(1, 0, 6'd17, 32'd0, value);
    ok &= (value == 32'd1);
    reg_access(1, 0, 6'd50, 32'd0, value);
    ok &= (value == 32'd0);
    reg_access(0, 0, 6'd34, 32'd0, value);
    ok &= (value > 32'd600);
    report("registers", ok && reg_errors == 0, $sformatf("A link 2 TX_PACKETS %0d", value));

    // One word alone
    singles_before = u_end_b.singles[2];
    u_end_a.single[2] = 1;
    send_all(1, 2000, ok);
    u_end_a.single[2] = 0;
    report("lone word", ok && errors() == 0 && u_end_b.singles[2] == singles_before + 1,
           "delivered with mask 2'b01");

    // Receive stall on every link of B, long enough to fill the regions. A
    // sends one-word transfers, so that each mover takes an entry while it
    // still writes the word before, up to the last free word of its queue.
    for (int i = 0; i < 3; i++) begin
      u_end_b.rx_enable[i] = 1'b0;
      u_end_a.single[i]    = 1'b1;
    end
    fork
      begin
        repeat (3000) @(posedge clk_link);
        for (int i = 0; i < 3; i++) begin
          u_end_b.rx_enable[i] = 1'b1;
        end
      end
    join_none
    send_all(300, 60000, ok);
    for (int i = 0; i < 3; i++) begin
      u_end_a.single[i] = 1'b0;
    end
    reg_access(1, 0, 6'd6, 32'd0, value);
    report("receive stall", ok && errors() == 0 && value > 0,
           $sformatf("B link 0 FULL_DROPS %0d, words in order", value));

    // Link-domain reset of A in mid-traffic
    for (int i = 0; i < 3; i++) begin
      u_end_a.target[i] = u_end_a.sent[i] + 100000;
      u_end_b.target[i] = u_end_b.sent[i] + 100000;
    end
    repeat (300) @(posedge clk_link);
    for (int i = 0; i < 3; i++) begin
      sessions[0][i] = u_end_a.session[i];
      sessions[1][i] = u_end_b.session[i];
    end
    rst_link_a = 1'b0;
    repeat (20) @(posedge clk_link);
    rst_link_a = 1'b1;
    for (int i = 0; i < 3; i++) begin
      u_end_a.target[i] = 0;
      u_end_b.target[i] = 0;
    end
    repeat (100) @(posedge clk_link);
    wait_up(4000, up_ok);
    send_all(200, 20000, moved);
    ok = up_ok && moved;
    for (int i = 0; i < 3; i++) begin
      ok &= (u_end_a.session[i] == sessions[0][i] + 1) && (u_end_b.session[i] == sessions[1][i] + 1);
    end
    report("link reset", ok && errors() == 0,
           $sformatf("both ends restarted every link once, up again at cycle %0d", link_cycle));

    // Resynchronisation by register write on B link 1
    for (int i = 0; i < 3; i++) begin
      u_end_a.target[i] = u_end_a.sent[i] + 100000;
      u_end_b.target[i] = u_end_b.sent[i] + 100000;
    end
    repeat (200) @(posedge clk_link);
    for (int i = 0; i < 3; i++) begin
      sessions[0][i] = u_end_a.session[i];
      sessions[1][i] = u_end_b.session[i];
    end
    reg_access(1, 1, 6'd16, 32'h0001_00C8, value);
    repeat (100) @(posedge clk_link);
    for (int i = 0; i < 3; i++) begin
      u_end_a.target[i] = 0;
      u_end_b.target[i] = 0;
    end
    wait_up(4000, up_ok);
    send_all(200, 20000, moved);
    ok = up_ok && moved;
    for (int i = 0; i < 3; i++) begin
      ok &= (u_end_a.session[i] == sessions[0][i] + (i == 1))
            && (u_end_b.session[i] == sessions[1][i] + (i == 1));
    end
    report("resync write", ok && errors() == 0, "both ends restarted link 1 once, others untouched");

    // Core-domain reset alone
    for (int i = 0; i < 3; i++) begin
      u_end_a.target[i] = u_end_a.sent[i] + 100000;
      u_end_b.target[i] = u_end_b.sent[i] + 100000;
    end
    repeat (200) @(posedge clk_link);
    rst_core_n = 1'b0;
    repeat (10) @(posedge clk_core);
    rst_core_n = 1'b1;
    for (int i = 0; i < 3; i++) begin
      u_end_a.target[i] = 0;
      u_end_b.target[i] = 0;
    end
    repeat (100) @(posedge clk_link);
    wait_up(4000, up_ok);
    send_all(200, 20000, moved);
    report("core reset", up_ok && moved && errors() == 0, "links restarted, words in order");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
