// =============================================================================
// top_smoke_tb.sv - end-to-end smoke test of the SCU top
// =============================================================================

module top_smoke_tb;
  import scu_pkg::*;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic clk_core = 1'b0;
  logic clk_link = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_link_n = 1'b0;
  logic rst_ring_n = 1'b0;

  always #3.571 clk_core = ~clk_core;
  always #5.000 clk_link = ~clk_link;
  always #20.000 clk_ring = ~clk_ring;

  // ===========================================================================
  // Design
  // ===========================================================================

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
  logic                   ring_in_valid = 1'b0;
  logic                   ring_in_write = 1'b0;
  logic                   ring_in_ack = 1'b0;
  logic [15:0]            ring_in_addr = '0;
  logic [31:0]            ring_in_data = '0;
  logic                   ring_out_valid;
  logic                   ring_out_write;
  logic                   ring_out_ack;
  logic [15:0]            ring_out_addr;
  logic [31:0]            ring_out_data;
  logic                   irq;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Loopback of each link, cut to silence its far end
  logic [LINKS-1:0]       rx_cut = '0;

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
    .phy_rx_valid   (phy_tx_valid & ~rx_cut),
    .phy_rx_sop     (phy_tx_sop & ~rx_cut),
    .phy_rx_data    (phy_tx_data),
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
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Results
  // ===========================================================================

  int passed = 0;
  int failed = 0;
  int errors = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("PASS  %s", name);
    end else begin
      failed++;
      $display("FAIL  %s", name);
    end
  endtask

  // ===========================================================================
  // Memory, 64 KiB, first read beat 12 core cycles after its address
  // ===========================================================================

  localparam int READ_LATENCY  = 12;
  localparam int WRITE_LATENCY = 3;

  logic [63:0] memory [8192];

  int          core_cycle = 0;
  int          core_live  = 0;
  int          read_due   [$];
  logic [3:0]  read_id    [$];
  logic [39:0] read_addr  [$];
  int          write_due  [$];
  int          words_written [16];
  logic [3:0]  write_id   [$];

  bit write_hold      = 1'b0;
  bit rready_previous = 1'b1;

  assign m_axi_arready = 1'b1;
  assign m_axi_awready = !write_hold;
  assign m_axi_wready  = !write_hold;
  assign m_axi_rlast   = 1'b1;
  assign m_axi_rresp   = 2'b00;
  assign m_axi_bresp   = 2'b00;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    core_live  <= rst_core_n ? core_live + 1 : 0;
    rready_previous <= m_axi_rready;
    m_axi_bvalid <= 1'b0;

    // Read beat held until taken
    if (!rst_core_n || m_axi_rready) begin
      m_axi_rvalid <= 1'b0;
    end

    if (rst_core_n) begin
      if (m_axi_arvalid) begin
        if (m_axi_arlen != 8'd0 || m_axi_arsize != 3'd4 || m_axi_arburst != 2'd1 || m_axi_araddr[3:0] != 4'd0) begin
          errors++;
          $display("ERROR read request shape at %h", m_axi_araddr);
        end
        read_due.push_back(core_cycle + READ_LATENCY);
        read_id.push_back(m_axi_arid);
        read_addr.push_back(m_axi_araddr);
      end

      if (read_due.size() > 0 && read_due[0] <= core_cycle && (!m_axi_rvalid || m_axi_rready)) begin
        logic [39:0] address;
        void'(read_due.pop_front());
        address      = read_addr.pop_front();
        m_axi_rvalid <= 1'b1;
        m_axi_rid    <= read_id.pop_front();
        m_axi_rdata  <= {memory[{address[15:4], 1'b1}], memory[{address[15:4], 1'b0}]};
      end

      if (m_axi_awvalid !== m_axi_wvalid) begin
        errors++;
        $display("ERROR write address and data apart");
      end
      if (m_axi_awvalid && m_axi_wvalid && m_axi_awready) begin
        if (!(m_axi_wstrb inside {16'hffff, 16'h00ff, 16'hff00}) || !m_axi_wlast || m_axi_awlen != 8'd0) begin
          errors++;
          $display("ERROR write shape strobe %h", m_axi_wstrb);
        end
        if (m_axi_wstrb[0]) begin
          memory[{m_axi_awaddr[15:4], 1'b0}] = m_axi_wdata[63:0];
        end
        if (m_axi_wstrb[8]) begin
          memory[{m_axi_awaddr[15:4], 1'b1}] = m_axi_wdata[127:64];
        end
        write_due.push_back(core_cycle + WRITE_LATENCY);
        write_id.push_back(m_axi_awid);
        words_written[m_axi_awid] += (m_axi_wstrb == 16'hffff) ? 2 : 1;
      end

      if (write_due.size() > 0 && write_due[0] <= core_cycle) begin
        void'(write_due.pop_front());
        m_axi_bvalid <= 1'b1;
        m_axi_bid    <= write_id.pop_front();
      end

      if (core_live > 4 && !m_axi_rready && !rready_previous) begin
        errors++;
        $display("ERROR read ready low two cycles running");
      end
      if (core_live > 4 && !m_axi_bready) begin
        errors++;
        $display("ERROR ready low out of reset");
      end
    end
  end

  // ===========================================================================
  // Register ring master
  // ===========================================================================

  int ring_worst = 0;

  task automatic ring_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] answer);
    int waited;
    @(posedge clk_ring);
    #1;
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_ack   = 1'b0;
    ring_in_addr  = address;
    ring_in_data  = data;
    @(posedge clk_ring);
    #1;
    ring_in_valid = 1'b0;
    waited = 1;
    while (!(ring_out_valid && ring_out_ack && ring_out_addr == address) && waited < 40) begin
      @(posedge clk_ring);
      waited++;
    end
    if (waited >= 40) begin
      errors++;
      $display("ERROR ring access to %h not answered", address);
    end
    if (waited > ring_worst) begin
      ring_worst = waited;
    end
    answer = ring_out_data;
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] answer;
    ring_access(1'b1, address, data, answer);
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] data);
    ring_access(1'b0, address, 32'd0, data);
  endtask

  // ===========================================================================
  // Channels, links and routes
  // ===========================================================================

  task automatic start_channel(input int c, input int k);
    ring_write(16'h0100 + 16'(8 * c), 32'h0001_0000 | 32'(k));
  endtask

  task automatic resync(input int l);
    ring_write(16'h1000 + 16'(64 * (l / 3)) + 16'(16 * (l % 3)), 32'h0001_00C8);
  endtask

  task automatic set_route(input int r, input logic [31:0] control, input logic [63:0] operand);
    ring_write(16'h0011 + 16'(4 * r), operand[31:0]);
    ring_write(16'h0012 + 16'(4 * r), operand[63:32]);
    ring_write(16'h0010 + 16'(4 * r), control);
  endtask

  function automatic logic [31:0] route_control(input int rx, input int tx, input bit add);
    return 32'h1 | (32'(add) << 1) | (32'(rx) << 4) | (32'(tx) << 8);
  endfunction

  task automatic wait_irq(input logic [31:0] mask, input int limit, output bit seen);
    logic [31:0] status;
    int          reads;
    status = '0;
    reads  = 0;
    while ((status & mask) != mask && reads < limit) begin
      ring_read(16'h0001, status);
      reads++;
    end
    seen = (status & mask) == mask;
  endtask

  task automatic wait_link(input int l, input bit up, input int limit, output bit seen);
    logic [31:0] status;
    int          reads;
    ring_read(16'h0003, status);
    reads = 0;
    while (status[l] != up && reads < limit) begin
      ring_read(16'h0003, status);
      reads++;
    end
    seen = status[l] == up;
  endtask

  function automatic logic [63:0] word_at(input logic [39:0] address);
    return memory[address[15:3]];
  endfunction

  // Words of a move that differ from their source
  function automatic int wrong_words(input logic [39:0] target, input logic [39:0] source, input int count);
    int wrong;
    wrong = 0;
    for (int w = 0; w < count; w++) begin
      if (word_at(target + 40'(8 * w)) !== word_at(source + 40'(8 * w))) begin
        wrong++;
      end
    end
    return wrong;
  endfunction

  // Words handed to a partition for link 4 by the routes
  int handed_to_4 = 0;

  always @(posedge clk_core) begin
    if (dut.forward_port_valid[1] && dut.port_link == 2'd1) begin
      handed_to_4 <= handed_to_4 + (dut.port_mask[1] ? 2 : 1);
    end
  end

  // ===========================================================================
  // Descriptors and moves
  // ===========================================================================

  typedef struct {
    logic [39:0] base;
    int          block_words;
    int          blocks;
    int          stride;
    int          next;
    bit          chain;
  } descriptor_t;

  descriptor_t descriptors [128];

  task automatic write_descriptor(input int k, input descriptor_t d);
    logic [63:0] entry0;
    logic [63:0] entry1;
    descriptors[k] = d;
    entry0 = {16'd0, d.chain, 7'(d.next), d.base};
    entry1 = {32'(d.stride), 16'(d.blocks), 16'(d.block_words)};
    ring_write(16'h0400 + 16'(4 * k),     entry0[31:0]);
    ring_write(16'h0401 + 16'(4 * k),     entry0[63:32]);
    ring_write(16'h0402 + 16'(4 * k),     entry1[31:0]);
    ring_write(16'h0403 + 16'(4 * k),     entry1[63:32]);
  endtask

  // Word addresses of a move, in order
  function automatic void move_addresses(input int first, ref logic [39:0] list [$]);
    int k;
    k = first;
    list.delete();
    forever begin
      for (int b = 0; b < descriptors[k].blocks; b++) begin
        for (int w = 0; w < descriptors[k].block_words; w++) begin
          list.push_back(descriptors[k].base + 40'(b * descriptors[k].stride) + 40'(8 * w));
        end
      end
      if (!descriptors[k].chain) begin
        break;
      end
      k = descriptors[k].next;
    end
  endfunction

  function automatic descriptor_t shape(input logic [39:0] base, input int block_words, input int blocks,
                                        input int stride, input int next, input bit chain);
    descriptor_t d;
    d.base        = base;
    d.block_words = block_words;
    d.blocks      = blocks;
    d.stride      = stride;
    d.next        = next;
    d.chain       = chain;
    return d;
  endfunction

  // ===========================================================================
  // Sequence
  // ===========================================================================

  logic [31:0] value;
  logic [39:0] send_list    [LINKS][$];
  logic [39:0] receive_list [LINKS][$];

  initial begin
    int timeout;
    int mismatches;
    bit all_done;

    for (int i = 0; i < 8192; i++) begin
      memory[i] = {16'hA5C3, 16'(i), ~16'(i), 16'(i * 7)};
    end

    #200;
    rst_core_n = 1'b1;
    rst_link_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (8) @(posedge clk_ring);

    // Ring: a foreign packet passes unchanged two cycles later
    @(posedge clk_ring);
    #1;
    ring_in_valid = 1'b1;
    ring_in_write = 1'b1;
    ring_in_addr  = 16'h2345;
    ring_in_data  = 32'hCAFE_0001;
    @(posedge clk_ring);
    #1;
    ring_in_valid = 1'b0;
    check(!ring_out_valid, "ring holds a foreign packet for two cycles");
    @(posedge clk_ring);
    #1;
    check(ring_out_valid && !ring_out_ack && ring_out_addr == 16'h2345 && ring_out_data == 32'hCAFE_0001,
          "ring forwards a foreign packet after two cycles");

    ring_read(16'h0000, value);
    check(value == 32'h5343_5501, "ID register");

    // Descriptors: send k = 2l, receive k = 2l + 1, chained extras from 40
    for (int l = 0; l < LINKS; l++) begin
      logic [39:0] source;
      logic [39:0] target;
      source = 40'h1000 + 40'(l * 'h400);
      target = 40'h8000 + 40'(l * 'h400);
      case (l)
        0: begin
          write_descriptor(2 * l,     shape(source, 16, 1, 0, 0, 0));
          write_descriptor(2 * l + 1, shape(target, 16, 1, 0, 0, 0));
        end
        1: begin
          write_descriptor(2 * l,     shape(source + 8, 5, 3, 'h80, 0, 0));
          write_descriptor(2 * l + 1, shape(target + 8, 15, 1, 0, 0, 0));
        end
        2: begin
          write_descriptor(2 * l,     shape(source, 1, 1, 0, 0, 0));
          write_descriptor(2 * l + 1, shape(target + 8, 1, 1, 0, 0, 0));
        end
        3: begin
          write_descriptor(2 * l,     shape(source + 'h300, 2, 4, -'h40, 40, 1));
          write_descriptor(40,        shape(source + 'h10, 7, 1, 0, 0, 0));
          write_descriptor(2 * l + 1, shape(target, 3, 5, 'h20, 0, 0));
        end
        4: begin
          write_descriptor(2 * l,     shape(source, 0, 3, 0, 41, 1));
          write_descriptor(41,        shape(source + 'h40, 9, 1, 0, 0, 0));
          write_descriptor(2 * l + 1, shape(target, 4, 2, 'h40, 42, 1));
          write_descriptor(42,        shape(target + 'h100, 1, 1, 0, 0, 0));
        end
        default: begin
          write_descriptor(2 * l,     shape(source, 8, 2, 'h80, 0, 0));
          write_descriptor(2 * l + 1, shape(target, 16, 1, 0, 0, 0));
        end
      endcase
    end

    ring_read(16'h0403 + 16'(4 * 6), value);
    check(value == 32'hFFFF_FFC0, "descriptor memory reads back");

    // Links up
    timeout = 0;
    value   = '0;
    while (value[11:0] != 12'hFFF && timeout < 400) begin
      ring_read(16'h0003, value);
      timeout++;
    end
    check(value[11:0] == 12'hFFF, "every link up");

    // Receive channels first, then send channels
    ring_write(16'h0002, 32'h00FF_FFFF);
    for (int l = 0; l < LINKS; l++) begin
      ring_write(16'h0100 + 16'(8 * (LINKS + l)), 32'h0001_0000 | 32'(2 * l + 1));
    end
    for (int l = 0; l < LINKS; l++) begin
      ring_write(16'h0100 + 16'(8 * l), 32'h0001_0000 | 32'(2 * l));
    end

    timeout = 0;
    value   = '0;
    while (value[23:0] != 24'hFF_FFFF && timeout < 300) begin
      ring_read(16'h0001, value);
      timeout++;
    end
    check(value[23:0] == 24'hFF_FFFF && irq, "every move ends with an interrupt");

    // Status and words of each channel
    all_done = 1'b1;
    for (int c = 0; c < CHANNELS; c++) begin
      logic [31:0] status;
      logic [31:0] words;
      int          link;
      int          expected;
      link = c % LINKS;
      if (c < LINKS) begin
        move_addresses(2 * link, send_list[link]);
        expected = send_list[link].size();
      end else begin
        move_addresses(2 * link + 1, receive_list[link]);
        expected = receive_list[link].size();
      end
      ring_read(16'h0101 + 16'(8 * c), status);
      ring_read(16'h0102 + 16'(8 * c), words);
      if (status[3:0] != 4'b0010 || words != 32'(expected)) begin
        all_done = 1'b0;
        $display("channel %0d status %h words %0d", c, status, words);
      end
    end
    check(all_done, "every channel DONE with its word count");

    // Memory contents
    mismatches = 0;
    for (int l = 0; l < LINKS; l++) begin
      if (send_list[l].size() != receive_list[l].size()) begin
        mismatches++;
      end
      for (int w = 0; w < send_list[l].size() && w < receive_list[l].size(); w++) begin
        logic [63:0] expected;
        expected = {16'hA5C3, 16'(send_list[l][w][15:3]), ~16'(send_list[l][w][15:3]), 16'(send_list[l][w][15:3] * 7)};
        if (memory[receive_list[l][w][15:3]] !== expected) begin
          mismatches++;
          if (mismatches < 8) begin
            $display("link %0d word %0d at %h: %h, expected %h", l, w, receive_list[l][w],
                     memory[receive_list[l][w][15:3]], expected);
          end
        end
      end
    end
    check(mismatches == 0, "every word written where the receive move puts it");

    ring_write(16'h0001, 32'h00FF_FFFF);
    repeat (4) @(posedge clk_core);
    check(!irq, "interrupt clears");

    // Routes: link 6 to link 7 adding 1.0, link 8 to link 9 unchanged
    begin
      real         operands [4];
      logic [63:0] expected;
      int          wrong;
      operands = '{1.5, -2.25, 1.0e10, -1.0};
      for (int w = 0; w < 4; w++) begin
        memory[(32'h1200 + 6 * 'h400) / 8 + w] = $realtobits(operands[w]);
      end
      write_descriptor(50, shape(40'h1200 + 40'(6 * 'h400), 4, 1, 0, 0, 0));
      write_descriptor(51, shape(40'h8200 + 40'(7 * 'h400), 4, 1, 0, 0, 0));
      write_descriptor(52, shape(40'h1200 + 40'(8 * 'h400), 3, 1, 0, 0, 0));
      write_descriptor(53, shape(40'h8208 + 40'(9 * 'h400), 3, 1, 0, 0, 0));
      ring_write(16'h0011, 32'h0000_0000);
      ring_write(16'h0012, 32'h3FF0_0000);
      ring_write(16'h0010, 32'h0000_0763);
      ring_write(16'h0014, 32'h0000_0981);
      ring_write(16'h0100 + 16'(8 * (LINKS + 7)), 32'h0001_0000 | 32'd51);
      ring_write(16'h0100 + 16'(8 * (LINKS + 9)), 32'h0001_0000 | 32'd53);
      ring_write(16'h0100 + 16'(8 * 6), 32'h0001_0000 | 32'd50);
      ring_write(16'h0100 + 16'(8 * 8), 32'h0001_0000 | 32'd52);

      timeout = 0;
      value   = '0;
      while ((value & 32'h0028_0140) != 32'h0028_0140 && timeout < 200) begin
        ring_read(16'h0001, value);
        timeout++;
      end
      check((value & 32'h0028_0140) == 32'h0028_0140, "routed moves end");

      wrong = 0;
      for (int w = 0; w < 4; w++) begin
        expected = $realtobits(operands[w] + 1.0);
        if (memory[(32'h8200 + 7 * 'h400) / 8 + w] !== expected) begin
          wrong++;
          $display("sum %0d: %h, expected %h", w, memory[(32'h8200 + 7 * 'h400) / 8 + w], expected);
        end
      end
      for (int w = 0; w < 3; w++) begin
        if (memory[(32'h8208 + 9 * 'h400) / 8 + w] !== memory[(32'h1200 + 8 * 'h400) / 8 + w]) begin
          wrong++;
          $display("forwarded %0d: %h", w, memory[(32'h8208 + 9 * 'h400) / 8 + w]);
        end
      end
      check(wrong == 0, "route sums and forwarded words");

      ring_read(16'h0013, value);
      check(value == 32'd4, "SF_COUNT of the adding route");
      ring_read(16'h0017, value);
      check(value == 32'd3, "SF_COUNT of the plain route");
    end

    // Long move on link 10, CH_WORDS read while it runs
    begin
      logic [31:0] sent_before;
      logic [31:0] received_before;
      logic [31:0] sent_now;
      logic [31:0] received_now;
      bit          steady;
      int          reads;
      int          wrong;

      write_descriptor(60, shape(40'h4000, 64, 4, 'h200, 0, 0));
      write_descriptor(61, shape(40'hC008, 64, 4, 'h200, 0, 0));
      ring_write(16'h0001, 32'h00FF_FFFF);
      ring_write(16'h0100 + 16'(8 * (LINKS + 10)), 32'h0001_0000 | 32'd61);
      ring_write(16'h0100 + 16'(8 * 10), 32'h0001_0000 | 32'd60);

      sent_before     = '0;
      received_before = '0;
      steady          = 1'b1;
      reads           = 0;
      value           = '0;
      while ((value & 32'h0040_0400) != 32'h0040_0400 && reads < 200) begin
        ring_read(16'h0102 + 16'(8 * 10), sent_now);
        ring_read(16'h0102 + 16'(8 * (LINKS + 10)), received_now);
        if (sent_now < sent_before || sent_now > 256 || received_now < received_before || received_now > sent_now) begin
          steady = 1'b0;
        end
        sent_before     = sent_now;
        received_before = received_now;
        ring_read(16'h0001, value);
        reads++;
      end
      ring_read(16'h0102 + 16'(8 * 10), sent_now);
      ring_read(16'h0102 + 16'(8 * (LINKS + 10)), received_now);
      check(steady && reads > 4 && sent_now == 256 && received_now == 256, "CH_WORDS while a long move runs");

      wrong = 0;
      for (int w = 0; w < 256; w++) begin
        if (memory[('hC008 + 8 * w) / 8] !== memory[('h4000 + 8 * w) / 8]) begin
          wrong++;
        end
      end
      check(wrong == 0, "long move with a shifted receive base");
    end

    // Route onto a link that is down: the words wait in the receive region
    begin
      bit          down;
      bit          seen;
      logic [31:0] count;
      logic [31:0] words;

      ring_write(16'h0001, 32'h00FF_FFFF);
      set_route(0, 32'h0, 64'h0);
      set_route(1, 32'h0, 64'h0);
      rx_cut[4] = 1'b1;
      resync(4);
      wait_link(4, 1'b0, 50, down);
      set_route(0, route_control(0, 4, 1'b0), 64'h0);

      write_descriptor(70, shape(40'h5000, 30, 1, 0, 0, 0));
      write_descriptor(71, shape(40'h9000, 30, 1, 0, 0, 0));
      start_channel(LINKS + 4, 71);
      start_channel(0, 70);
      #30us;
      ring_read(16'h0013, count);
      ring_read(16'h0102 + 16'(8 * (LINKS + 4)), words);
      check(down && count == 0 && words == 0,
            $sformatf("route takes no word while its send link is down (%0d taken)", count));

      rx_cut[4] = 1'b0;
      wait_irq(32'h1 | (32'h1 << (LINKS + 4)), 300, seen);
      ring_read(16'h0013, count);
      check(seen && count == 30 && wrong_words(40'h9000, 40'h5000, 30) == 0,
            $sformatf("words held back leave once the send link is up (%0d forwarded, %0d wrong)",
                      count, wrong_words(40'h9000, 40'h5000, 30)));
    end

    // Send link refusing words, then restarted: the route keeps its words
    begin
      bit          down;
      bit          seen;
      int          handed;
      int          handed_start;
      logic [31:0] words;

      ring_write(16'h0001, 32'h00FF_FFFF);
      rx_cut[4] = 1'b1;
      write_descriptor(72, shape(40'h5400, 100, 1, 0, 0, 0));
      handed_start = handed_to_4;
      start_channel(0, 72);
      #20us;
      resync(4);
      wait_link(4, 1'b0, 50, down);
      handed = handed_to_4 - handed_start;

      write_descriptor(73, shape(40'h9400, 100, 1, 0, 0, 0));
      start_channel(LINKS + 4, 73);
      #10us;
      rx_cut[4] = 1'b0;
      #40us;
      ring_read(16'h0102 + 16'(8 * (LINKS + 4)), words);
      check(down && handed < 100 - 4 && int'(words) == 100 - handed
            && wrong_words(40'h9400, 40'h5400 + 40'(8 * handed), 100 - handed) == 0,
            $sformatf("route keeps its words across a restart of the send link (%0d of 100 lost)", handed));

      // The rest of the move, and the receive buffer of link 4 drained
      write_descriptor(74, shape(40'h5400, handed, 1, 0, 0, 0));
      start_channel(0, 74);
      wait_irq(32'h1 << (LINKS + 4), 300, seen);
      check(seen, "move behind a restarted send link ends");
    end

    // Send link refusing words beside two receive moves of its partition
    begin
      bit  seen;
      bit  late;
      real began;
      real took;

      ring_write(16'h0001, 32'h00FF_FFFF);
      rx_cut[4] = 1'b1;
      write_descriptor(75, shape(40'h5800, 120, 1, 0, 0, 0));
      write_descriptor(76, shape(40'h9800, 120, 1, 0, 0, 0));
      write_descriptor(77, shape(40'h5C00, 40, 1, 0, 0, 0));
      write_descriptor(78, shape(40'h9C00, 40, 1, 0, 0, 0));
      write_descriptor(79, shape(40'h5E00, 40, 1, 0, 0, 0));
      write_descriptor(80, shape(40'h9E00, 40, 1, 0, 0, 0));
      start_channel(LINKS + 4, 76);
      start_channel(0, 75);
      #5us;

      began = $realtime;
      start_channel(LINKS + 1, 78);
      start_channel(LINKS + 2, 80);
      start_channel(1, 77);
      start_channel(2, 79);
      wait_irq(32'h6 << LINKS, 100, seen);
      took = ($realtime - began) / 1000.0;
      check(seen && took < 6.0 && wrong_words(40'h9C00, 40'h5C00, 40) == 0
            && wrong_words(40'h9E00, 40'h5E00, 40) == 0,
            $sformatf("moves beside a waiting route end in %0.1f us", took));

      rx_cut[4] = 1'b0;
      wait_irq(32'h1 << (LINKS + 4), 400, late);
      check(late && wrong_words(40'h9800, 40'h5800, 120) == 0, "waiting route delivers once its link accepts");
    end

    // Four adding routes beside eight receive moves, every link busy
    begin
      int          route_rx [4];
      int          route_tx [4];
      int          sends    [8];
      int          receives [8];
      int          start_words [LINKS];
      real         began;
      real         window;
      real         worst;
      bit          seen;
      int          wrong;
      logic [23:0] mask;

      route_rx = '{0, 3, 6, 9};
      route_tx = '{4, 7, 10, 1};
      sends    = '{0, 2, 3, 5, 6, 8, 9, 11};
      receives = '{1, 2, 4, 5, 7, 8, 10, 11};

      for (int w = 0; w < 400; w++) begin
        memory[(40'h6000 + 40'(8 * w)) / 8] = $realtobits(0.25 * w - 17.5);
      end
      ring_write(16'h0001, 32'h00FF_FFFF);
      for (int r = 0; r < 4; r++) begin
        set_route(r, route_control(route_rx[r], route_tx[r], 1'b1), 64'h3FF0_0000_0000_0000);
      end
      write_descriptor(81, shape(40'h6000, 400, 1, 0, 0, 0));
      mask = '0;
      for (int k = 0; k < 8; k++) begin
        write_descriptor(82 + k, shape(40'h8000 + 40'(k * 'hD00), 400, 1, 0, 0, 0));
        start_channel(LINKS + receives[k], 82 + k);
        mask = mask | (24'h1 << (LINKS + receives[k])) | (24'h1 << sends[k]);
      end
      for (int k = 0; k < 8; k++) begin
        start_channel(sends[k], 81);
      end

      #12us;
      began = $realtime;
      for (int l = 0; l < LINKS; l++) begin
        start_words[l] = words_written[l];
      end
      #6us;
      window = ($realtime - began) / 50.0;

      worst  = 2.0;
      for (int k = 0; k < 8; k++) begin
        real rate;
        rate = (words_written[receives[k]] - start_words[receives[k]]) / window;
        $display("link %0d receives at %0.3f of line rate", receives[k], rate);
        if (rate < worst) begin
          worst = rate;
        end
      end
      check(worst >= 0.98, $sformatf("adding routes and receive moves at line rate (least %0.3f)", worst));

      wait_irq(32'(mask), 300, seen);
      wrong = 0;
      for (int k = 0; k < 8; k++) begin
        bit summed;
        summed = receives[k] % 3 == 1;
        for (int w = 0; w < 400; w++) begin
          logic [63:0] expected;
          expected = summed ? $realtobits($bitstoreal(word_at(40'h6000 + 40'(8 * w))) + 1.0)
                            : word_at(40'h6000 + 40'(8 * w));
          if (word_at(40'h8000 + 40'(k * 'hD00) + 40'(8 * w)) !== expected) begin
            wrong++;
          end
        end
      end
      check(seen && wrong == 0, "sums and copies of the line-rate moves");
      for (int r = 0; r < 4; r++) begin
        set_route(r, 32'h0, 64'h0);
      end
    end

    // Words received before a restart never reach the next move
    begin
      bit          up;
      bit          seen;
      logic [31:0] status;

      for (int w = 0; w < 8; w++) begin
        memory[(40'h7200 + 40'(8 * w)) / 8] = word_at(40'h7100 + 40'(8 * w)) ^ 64'h5A5A_0000_0000_5A5A;
      end
      ring_write(16'h0001, 32'h00FF_FFFF);
      write_descriptor(90, shape(40'h7000, 8, 1, 0, 0, 0));
      write_descriptor(91, shape(40'hF000, 8, 1, 0, 0, 0));
      write_descriptor(92, shape(40'h7100, 8, 1, 0, 0, 0));
      write_descriptor(93, shape(40'hF100, 8, 1, 0, 0, 0));
      write_descriptor(94, shape(40'h7200, 8, 1, 0, 0, 0));
      write_descriptor(95, shape(40'hF200, 8, 1, 0, 0, 0));

      write_hold = 1'b1;
      start_channel(LINKS + 0, 91);
      start_channel(LINKS + 1, 93);
      start_channel(0, 90);
      start_channel(1, 92);
      #3us;
      resync(1);
      wait_link(1, 1'b0, 50, seen);
      wait_link(1, 1'b1, 100, up);
      write_hold = 1'b0;
      wait_irq(32'h3 | (32'h3 << LINKS), 200, seen);

      ring_write(16'h0001, 32'h00FF_FFFF);
      start_channel(LINKS + 1, 95);
      start_channel(1, 94);
      wait_irq(32'h2 | (32'h2 << LINKS), 200, seen);
      ring_read(16'h0101 + 16'(8 * (LINKS + 1)), status);
      check(up && seen && status[3:0] == 4'b0010 && wrong_words(40'hF200, 40'h7200, 8) == 0,
            $sformatf("move after a restart holds only new words (first %h)", word_at(40'hF200)));
    end

    check(ring_worst <= 8, $sformatf("ring answers within 8 cycles (worst %0d)", ring_worst));
    check(errors == 0, "AXI and ring protocol");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #4ms;
    $display("FAIL  watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
