// =============================================================================
// scu.sv - SCU top, DMA channels, AXI master and links
// =============================================================================

module scu
  import scu_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   clk_link,
  input  logic                   clk_ring,
  input  logic                   rst_core_n,
  input  logic                   rst_link_n,
  input  logic                   rst_ring_n,

  // AXI4 master, read address
  output logic                   m_axi_arvalid,
  input  logic                   m_axi_arready,
  output logic [AXI_ID-1:0]      m_axi_arid,
  output logic [AXI_ADDR-1:0]    m_axi_araddr,
  output logic [7:0]             m_axi_arlen,
  output logic [2:0]             m_axi_arsize,
  output logic [1:0]             m_axi_arburst,

  // AXI4 master, read data
  input  logic                   m_axi_rvalid,
  output logic                   m_axi_rready,
  input  logic [AXI_ID-1:0]      m_axi_rid,
  input  logic [AXI_DATA-1:0]    m_axi_rdata,
  input  logic [1:0]             m_axi_rresp,
  input  logic                   m_axi_rlast,

  // AXI4 master, write address
  output logic                   m_axi_awvalid,
  input  logic                   m_axi_awready,
  output logic [AXI_ID-1:0]      m_axi_awid,
  output logic [AXI_ADDR-1:0]    m_axi_awaddr,
  output logic [7:0]             m_axi_awlen,
  output logic [2:0]             m_axi_awsize,
  output logic [1:0]             m_axi_awburst,

  // AXI4 master, write data
  output logic                   m_axi_wvalid,
  input  logic                   m_axi_wready,
  output logic [AXI_DATA-1:0]    m_axi_wdata,
  output logic [AXI_DATA/8-1:0]  m_axi_wstrb,
  output logic                   m_axi_wlast,

  // AXI4 master, write response
  input  logic                   m_axi_bvalid,
  output logic                   m_axi_bready,
  input  logic [AXI_ID-1:0]      m_axi_bid,
  input  logic [1:0]             m_axi_bresp,

  // PHY beats, link l in bits 16l+15:16l
  output logic [LINKS-1:0]       phy_tx_valid,
  output logic [LINKS-1:0]       phy_tx_sop,
  output logic [16*LINKS-1:0]    phy_tx_data,
  input  logic [LINKS-1:0]       phy_rx_valid,
  input  logic [LINKS-1:0]       phy_rx_sop,
  input  logic [16*LINKS-1:0]    phy_rx_data,

  // Register ring
  input  logic                   ring_in_valid,
  input  logic                   ring_in_write,
  input  logic                   ring_in_ack,
  input  logic [15:0]            ring_in_addr,
  input  logic [31:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic                   ring_out_write,
  output logic                   ring_out_ack,
  output logic [15:0]            ring_out_addr,
  output logic [31:0]            ring_out_data,

  output logic                   irq,

  // Test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ===========================================================================
  // Resets
  // ===========================================================================

  logic core_rst_n;
  logic ring_rst_n;

  scu_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  scu_reset_sync u_ring_reset (
    .clk       (clk_ring),
    .rst_in_n  (rst_ring_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_n)
  );

  // ===========================================================================
  // Partition port signals
  // ===========================================================================

  logic [PARTITIONS-1:0]         read_port_valid;
  logic [1:0]                    read_port_link;
  logic [1:0]                    read_port_mask;
  logic [127:0]                  read_port_data;
  logic [PARTITIONS-1:0]         forward_port_valid;
  logic                          read_hold;
  logic [1:0]                    port_link;
  logic [1:0]                    port_mask;
  logic [127:0]                  port_data;
  logic [PARTITIONS-1:0][2:0]    rx_credit_grant;
  logic [PARTITIONS-1:0]         part_request;
  logic                          part_write;
  logic [5:0]                    part_address;
  logic [31:0]                   part_wdata;

  logic [PARTITIONS-1:0][2:0]    tx_credit_q;
  logic [PARTITIONS-1:0][2:0]    link_up_q;
  logic [PARTITIONS-1:0]         part_ack;
  logic [PARTITIONS-1:0][31:0]   part_rdata;

  logic [PARTITIONS-1:0]         tx_valid;
  logic [PARTITIONS-1:0][1:0]    tx_link;
  logic [PARTITIONS-1:0][1:0]    tx_mask;
  logic [PARTITIONS-1:0][127:0]  tx_data;
  logic [PARTITIONS-1:0][2:0]    tx_credit;
  logic [PARTITIONS-1:0]         rx_valid;
  logic [PARTITIONS-1:0][1:0]    rx_link;
  logic [PARTITIONS-1:0][1:0]    rx_mask;
  logic [PARTITIONS-1:0][127:0]  rx_data;
  logic [PARTITIONS-1:0][2:0]    rx_credit;
  logic [PARTITIONS-1:0][2:0]    link_up;
  logic [PARTITIONS-1:0]         reg_req;
  logic [PARTITIONS-1:0]         reg_write;
  logic [PARTITIONS-1:0][5:0]    reg_addr;
  logic [PARTITIONS-1:0][31:0]   reg_wdata;
  logic [PARTITIONS-1:0]         reg_ack;
  logic [PARTITIONS-1:0][31:0]   reg_rdata;

  logic [LINKS-1:0]              links_up;
  logic [LINKS-1:0]              tx_credits;
  logic [LINKS-1:0]              tx_credits_ahead;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_port
    scu_top_port u_port (
      .clk                 (clk_core),
      .rst_n               (core_rst_n),
      .test_mode           (test_mode),
      .send_valid          (read_port_valid[p] || forward_port_valid[p]),
      .send_link           (port_link),
      .send_mask           (port_mask),
      .send_data           (port_data),
      .rx_credit_grant     (rx_credit_grant[p]),
      .reg_request         (part_request[p]),
      .reg_request_write   (part_write),
      .reg_request_address (part_address),
      .reg_request_data    (part_wdata),
      .tx_credit_q         (tx_credit_q[p]),
      .link_up_q           (link_up_q[p]),
      .reg_ack_q           (part_ack[p]),
      .reg_rdata_q         (part_rdata[p]),
      .tx_valid            (tx_valid[p]),
      .tx_link             (tx_link[p]),
      .tx_mask             (tx_mask[p]),
      .tx_data             (tx_data[p]),
      .tx_credit           (tx_credit[p]),
      .rx_credit           (rx_credit[p]),
      .link_up             (link_up[p]),
      .reg_req             (reg_req[p]),
      .reg_write           (reg_write[p]),
      .reg_addr            (reg_addr[p]),
      .reg_wdata           (reg_wdata[p]),
      .reg_ack             (reg_ack[p]),
      .reg_rdata           (reg_rdata[p])
    );

    assign links_up[LINKS_PER_PART*p +: LINKS_PER_PART]   = link_up_q[p];
    assign tx_credits[LINKS_PER_PART*p +: LINKS_PER_PART] = tx_credit_q[p];

    // Credit pulses at the partition pins, a cycle ahead of tx_credit_q
    assign tx_credits_ahead[LINKS_PER_PART*p +: LINKS_PER_PART] = tx_credit[p];
  end

  // ===========================================================================
  // Link partitions
  // ===========================================================================

  scu_link u_link0 (
    .clk_core     (clk_core),
    .clk_link     (clk_link),
    .rst_core_n   (rst_core_n),
    .rst_link_n   (rst_link_n),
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
    .phy_tx_valid (phy_tx_valid[2:0]),
    .phy_tx_sop   (phy_tx_sop[2:0]),
    .phy_tx_data  (phy_tx_data[47:0]),
    .phy_rx_valid (phy_rx_valid[2:0]),
    .phy_rx_sop   (phy_rx_sop[2:0]),
    .phy_rx_data  (phy_rx_data[47:0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[TOP_SCAN_CHAINS + 0 * LINK_SCAN_CHAINS +: LINK_SCAN_CHAINS]),
    .scan_out     (scan_out[TOP_SCAN_CHAINS + 0 * LINK_SCAN_CHAINS +: LINK_SCAN_CHAINS])
  );

  scu_link u_link1 (
    .clk_core     (clk_core),
    .clk_link     (clk_link),
    .rst_core_n   (rst_core_n),
    .rst_link_n   (rst_link_n),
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
    .phy_tx_valid (phy_tx_valid[5:3]),
    .phy_tx_sop   (phy_tx_sop[5:3]),
    .phy_tx_data  (phy_tx_data[95:48]),
    .phy_rx_valid (phy_rx_valid[5:3]),
    .phy_rx_sop   (phy_rx_sop[5:3]),
    .phy_rx_data  (phy_rx_data[95:48]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[TOP_SCAN_CHAINS + 1 * LINK_SCAN_CHAINS +: LINK_SCAN_CHAINS]),
    .scan_out     (scan_out[TOP_SCAN_CHAINS + 1 * LINK_SCAN_CHAINS +: LINK_SCAN_CHAINS])
  );

  scu_link u_link2 (
    .clk_core     (clk_core),
    .clk_link     (clk_link),
    .rst_core_n   (rst_core_n),
    .rst_link_n   (rst_link_n),
    .tx_valid     (tx_valid[2]),
    .tx_link      (tx_link[2]),
    .tx_mask      (tx_mask[2]),
    .tx_data      (tx_data[2]),
    .tx_credit    (tx_credit[2]),
    .rx_valid     (rx_valid[2]),
    .rx_link      (rx_link[2]),
    .rx_mask      (rx_mask[2]),
    .rx_data      (rx_data[2]),
    .rx_credit    (rx_credit[2]),
    .link_up      (link_up[2]),
    .reg_req      (reg_req[2]),
    .reg_write    (reg_write[2]),
    .reg_addr     (reg_addr[2]),
    .reg_wdata    (reg_wdata[2]),
    .reg_ack      (reg_ack[2]),
    .reg_rdata    (reg_rdata[2]),
    .phy_tx_valid (phy_tx_valid[8:6]),
    .phy_tx_sop   (phy_tx_sop[8:6]),
    .phy_tx_data  (phy_tx_data[143:96]),
    .phy_rx_valid (phy_rx_valid[8:6]),
    .phy_rx_sop   (phy_rx_sop[8:6]),
    .phy_rx_data  (phy_rx_data[143:96]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[TOP_SCAN_CHAINS + 2 * LINK_SCAN_CHAINS +: LINK_SCAN_CHAINS]),
    .scan_out     (scan_out[TOP_SCAN_CHAINS + 2 * LINK_SCAN_CHAINS +: LINK_SCAN_CHAINS])
  );

  scu_link u_link3 (
    .clk_core     (clk_core),
    .clk_link     (clk_link),
    .rst_core_n   (rst_core_n),
    .rst_link_n   (rst_link_n),
    .tx_valid     (tx_valid[3]),
    .tx_link      (tx_link[3]),
    .tx_mask      (tx_mask[3]),
    .tx_data      (tx_data[3]),
    .tx_credit    (tx_credit[3]),
    .rx_valid     (rx_valid[3]),
    .rx_link      (rx_link[3]),
    .rx_mask      (rx_mask[3]),
    .rx_data      (rx_data[3]),
    .rx_credit    (rx_credit[3]),
    .link_up      (link_up[3]),
    .reg_req      (reg_req[3]),
    .reg_write    (reg_write[3]),
    .reg_addr     (reg_addr[3]),
    .reg_wdata    (reg_wdata[3]),
    .reg_ack      (reg_ack[3]),
    .reg_rdata    (reg_rdata[3]),
    .phy_tx_valid (phy_tx_valid[11:9]),
    .phy_tx_sop   (phy_tx_sop[11:9]),
    .phy_tx_data  (phy_tx_data[191:144]),
    .phy_rx_valid (phy_rx_valid[11:9]),
    .phy_rx_sop   (phy_rx_sop[11:9]),
    .phy_rx_data  (phy_rx_data[191:144]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[TOP_SCAN_CHAINS + 3 * LINK_SCAN_CHAINS +: LINK_SCAN_CHAINS]),
    .scan_out     (scan_out[TOP_SCAN_CHAINS + 3 * LINK_SCAN_CHAINS +: LINK_SCAN_CHAINS])
  );
  // ===========================================================================
  // Register ring
  // ===========================================================================

  logic        ring_request;
  logic        ring_request_write;
  logic [12:0] ring_request_address;
  logic [31:0] ring_request_data;
  logic        ring_answer;
  logic [31:0] ring_answer_data;
  logic        core_ready;

  scu_ring_node u_ring_node (
    .clk             (clk_ring),
    .rst_n           (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_write   (ring_in_write),
    .ring_in_ack     (ring_in_ack),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_write  (ring_out_write),
    .ring_out_ack    (ring_out_ack),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data),
    .core_ready      (core_ready),
    .request         (ring_request),
    .request_write   (ring_request_write),
    .request_address (ring_request_address),
    .request_data    (ring_request_data),
    .answer          (ring_answer),
    .answer_data     (ring_answer_data)
  );

  // ===========================================================================
  // Register block
  // ===========================================================================

  logic [CHANNELS-1:0]       start;
  logic [6:0]                start_descriptor;
  logic [CHANNELS-1:0]       busy;
  logic [CHANNELS-1:0]       done;
  logic [CHANNELS-1:0]       link_reset;
  logic [CHANNELS-1:0]       axi_error;
  logic [CHANNELS-1:0][6:0]  descriptor;
  logic [CHANNELS-1:0][31:0] words;
  logic [CHANNELS-1:0]       words_live;
  logic [CHANNELS-1:0]       words_clear;
  logic [CHANNELS-1:0][1:0]  words_add;
  logic [CHANNELS-1:0]       move_end;

  logic [LINKS-1:0]          route_hit;
  logic [LINKS-1:0][1:0]     route_index;
  logic [3:0]                route_add;
  logic [3:0][3:0]           route_tx_link;
  logic [3:0][63:0]          route_operand;
  logic [3:0][1:0]           route_words;

  logic                      memory_request;
  logic                      memory_write;
  logic [7:0]                memory_entry;
  logic                      memory_high;
  logic [31:0]               memory_wdata;
  logic                      memory_grant;
  logic                      memory_valid;
  logic [63:0]               fetch_data;

  scu_regs u_regs (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .request          (ring_request),
    .request_write    (ring_request_write),
    .request_address  (ring_request_address),
    .request_data     (ring_request_data),
    .answer           (ring_answer),
    .answer_data      (ring_answer_data),
    .core_ready       (core_ready),
    .link_up          (links_up),
    .irq              (irq),
    .start            (start),
    .start_descriptor (start_descriptor),
    .busy             (busy),
    .done             (done),
    .link_reset       (link_reset),
    .axi_error        (axi_error),
    .descriptor       (descriptor),
    .words            (words),
    .words_live       (words_live),
    .move_end         (move_end),
    .route_hit        (route_hit),
    .route_index      (route_index),
    .route_add        (route_add),
    .route_tx_link    (route_tx_link),
    .route_operand    (route_operand),
    .route_words      (route_words),
    .memory_request   (memory_request),
    .memory_write     (memory_write),
    .memory_entry     (memory_entry),
    .memory_high      (memory_high),
    .memory_wdata     (memory_wdata),
    .memory_grant     (memory_grant),
    .memory_valid     (memory_valid),
    .memory_rdata     (fetch_data),
    .part_request     (part_request),
    .part_write       (part_write),
    .part_address     (part_address),
    .part_wdata       (part_wdata),
    .part_ack         (part_ack),
    .part_rdata       (part_rdata)
  );

  // ===========================================================================
  // Descriptor memory
  // ===========================================================================

  logic [CHANNELS-1:0]      fetch_request;
  logic [CHANNELS-1:0][7:0] fetch_entry;
  logic [CHANNELS-1:0]      fetch_grant;
  logic [CHANNELS-1:0]      fetch_valid;
  logic [CHANNELS-1:0]      fetch_next;
  logic                     fetch_empty;

  scu_dma_fetch u_fetch (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .fetch_request (fetch_request),
    .fetch_entry   (fetch_entry),
    .fetch_grant   (fetch_grant),
    .fetch_valid   (fetch_valid),
    .fetch_next    (fetch_next),
    .fetch_data    (fetch_data),
    .ring_request  (memory_request),
    .ring_write    (memory_write),
    .ring_entry    (memory_entry),
    .ring_high     (memory_high),
    .ring_wdata    (memory_wdata),
    .ring_grant    (memory_grant),
    .ring_valid    (memory_valid)
  );

  assign fetch_empty = ~|fetch_data[15:0] || ~|fetch_data[31:16];

  // ===========================================================================
  // Send channels and read path
  // ===========================================================================

  logic [LINKS-1:0]          read_request;
  logic [39:4]               read_address;
  logic [1:0]                read_mask;
  logic [LINKS-1:0]          read_select;
  logic [LINKS-1:0]          read_grant;
  logic [LINKS-1:0][1:0]     words_sent;
  logic [LINKS-1:0]          read_error;
  logic [LINKS-1:0]          reads_idle;
  logic [LINKS-1:0]          route_take;
  logic [LINKS-1:0]          credit_spare;
  logic [LINKS-1:0]          credit_loaded;
  logic [LINKS-1:0]          send_base_load;
  logic [LINKS-1:0]          send_size_load;
  logic [LINKS-1:0]          send_holding;
  logic [LINKS-1:0]          send_walk_end;
  logic [LINKS-1:0]          send_hold;

  // Beats of the send channels
  scu_dma_walk #(.N(LINKS)) u_send_walk (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .fetch_data       (fetch_data),
    .base_load        (send_base_load),
    .size_load        (send_size_load),
    .select           (read_select),
    .step             (read_grant),
    .selected_address (read_address),
    .selected_mask    (read_mask),
    .beat_mask        (),
    .next_pair        (),
    .words_ahead      (),
    .holding          (send_holding),
    .walk_end         (send_walk_end)
  );

  assign send_hold = send_holding | {LINKS{|fetch_next[LINKS-1:0]}};

  for (genvar l = 0; l < LINKS; l++) begin : g_send
    scu_dma_send u_channel (
      .clk              (clk_core),
      .rst_n            (core_rst_n),
      .start            (start[l]),
      .start_descriptor (start_descriptor),
      .link_up          (links_up[l]),
      .fetch_request    (fetch_request[l]),
      .fetch_entry      (fetch_entry[l]),
      .fetch_grant      (fetch_grant[l]),
      .fetch_valid      (fetch_valid[l]),
      .fetch_data       (fetch_data),
      .fetch_empty      (fetch_empty),
      .base_load        (send_base_load[l]),
      .size_load        (send_size_load[l]),
      .beat_hold        (send_hold[l]),
      .walk_end         (send_walk_end[l]),
      .read_request     (read_request[l]),
      .words_sent       (words_sent[l]),
      .read_error       (read_error[l]),
      .reads_idle       (reads_idle[l]),
      .busy             (busy[l]),
      .done             (done[l]),
      .link_reset       (link_reset[l]),
      .axi_error        (axi_error[l]),
      .descriptor       (descriptor[l]),
      .words_clear      (words_clear[l]),
      .words_add        (words_add[l]),
      .move_end         (move_end[l])
    );
  end

  // A route keeps its words across a restart of its send link and takes new
  // credits for them, so the reload of a link's credits waits for no forward.
  // Credits that a route gives back arrive as pulses in cycles that hold none
  // from the partition.
  scu_axi_read u_axi_read (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .read_request    (read_request),
    .read_address    (read_address),
    .read_mask       (read_mask),
    .read_select     (read_select),
    .read_grant      (read_grant),
    .words_sent      (words_sent),
    .read_error      (read_error),
    .reads_idle      (reads_idle),
    .link_up         (links_up),
    .tx_credit       (tx_credits),
    .tx_credit_ahead (tx_credits_ahead),
    .route_take      (route_take),
    .forward_idle    (1'b1),
    .read_hold       (read_hold),
    .credit_spare    (credit_spare),
    .credit_loaded   (credit_loaded),
    .port_valid      (read_port_valid),
    .port_link       (read_port_link),
    .port_mask       (read_port_mask),
    .port_data       (read_port_data),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp)
  );

  assign m_axi_arlen   = 8'd0;
  assign m_axi_arsize  = 3'd4;
  assign m_axi_arburst = 2'd1;

  // ===========================================================================
  // Write FIFO lanes and receive credits
  // ===========================================================================

  logic [PARTITIONS-1:0]       head_valid;
  logic [PARTITIONS-1:0][2:0]  head_on_link;
  logic [PARTITIONS-1:0]       head_second;
  logic [PARTITIONS-1:0][63:0] head_word0;
  logic [PARTITIONS-1:0][63:0] head_word1;
  logic [PARTITIONS-1:0][63:0] head_hold_word;
  logic [PARTITIONS-1:0]       head_keep_second;
  logic [PARTITIONS-1:0]       head_take_first;
  logic [PARTITIONS-1:0]       head_pop;
  logic [PARTITIONS-1:0]       forward_pop;
  logic [PARTITIONS-1:0][5:0]  outstanding;
  logic [LINKS-1:0]            channel_credit_want;
  logic [LINKS-1:0]            route_credit_want;
  logic [LINKS-1:0]            in_keep_second;
  logic [LINKS-1:0]            in_take_first;
  logic [LINKS-1:0]            in_pop;
  logic [LINKS-1:0]            route_open;
  logic [LINKS-1:0]            channel_take;
  logic [LINKS-1:0]            channel_lone;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_lane
    logic [2:0] credit_want;
    logic [2:0] take_ready;
    logic [2:0] take_lone;

    for (genvar i = 0; i < LINKS_PER_PART; i++) begin : g_want
      localparam int L = LINKS_PER_PART*p + i;

      assign credit_want[i] = route_hit[L] ? route_credit_want[L] : channel_credit_want[L];
      assign take_ready[i]  = route_hit[L] ? route_open[L] : channel_take[L];
      assign take_lone[i]   = !route_hit[L] && channel_lone[L];
    end

    assign head_keep_second[p] = |in_keep_second[LINKS_PER_PART*p +: LINKS_PER_PART];
    assign head_take_first[p]  = |in_take_first[LINKS_PER_PART*p +: LINKS_PER_PART];
    assign head_pop[p]         = |in_pop[LINKS_PER_PART*p +: LINKS_PER_PART] || forward_pop[p];

    scu_dma_lane u_lane (
      .clk            (clk_core),
      .rst_n          (core_rst_n),
      .test_mode      (test_mode),
      .rx_valid       (rx_valid[p]),
      .rx_link        (rx_link[p]),
      .rx_mask        (rx_mask[p]),
      .rx_data        (rx_data[p]),
      .link_up        (link_up_q[p]),
      .credit_want    (credit_want),
      .credit_grant   (rx_credit_grant[p]),
      .outstanding    (outstanding[p]),
      .take_ready     (take_ready),
      .take_lone      (take_lone),
      .head_valid     (head_valid[p]),
      .head_on_link   (head_on_link[p]),
      .head_second    (head_second[p]),
      .head_word0     (head_word0[p]),
      .head_word1     (head_word1[p]),
      .head_hold_word (head_hold_word[p]),
      .keep_second    (head_keep_second[p]),
      .take_first     (head_take_first[p]),
      .pop            (head_pop[p])
    );
  end

  // ===========================================================================
  // Receive channels and write path
  // ===========================================================================

  logic [LINKS-1:0]          pack_request;
  logic [LINKS-1:0]          pack_select;
  logic [LINKS-1:0]          pack_grant;
  logic [LINKS-1:0][1:0]     beat_mask;
  logic [39:4]               beat_address;
  logic [1:0]                pack_mask;
  logic [LINKS-1:0]          held_valid;
  logic [LINKS-1:0][63:0]    held_word;
  logic [LINKS-1:0]          write_response;
  logic                      write_error;
  logic [LINKS-1:0]          receive_base_load;
  logic [LINKS-1:0]          receive_size_load;
  logic [LINKS-1:0]          receive_step;
  logic [LINKS-1:0]          next_pair;
  logic [LINKS-1:0][2:0]     words_ahead;
  logic [LINKS-1:0]          receive_holding;
  logic [LINKS-1:0]          receive_walk_end;
  logic [LINKS-1:0]          receive_hold;

  // Beats of the receive channels
  scu_dma_walk #(.N(LINKS), .SHAPE_STAGE(1'b1)) u_receive_walk (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .fetch_data       (fetch_data),
    .base_load        (receive_base_load),
    .size_load        (receive_size_load),
    .select           (pack_select),
    .step             (receive_step),
    .selected_address (beat_address),
    .selected_mask    (pack_mask),
    .beat_mask        (beat_mask),
    .next_pair        (next_pair),
    .words_ahead      (words_ahead),
    .holding          (receive_holding),
    .walk_end         (receive_walk_end)
  );

  assign receive_hold = receive_holding | {LINKS{|fetch_next[CHANNELS-1:LINKS]}};

  for (genvar l = 0; l < LINKS; l++) begin : g_receive
    localparam int P = l / LINKS_PER_PART;
    localparam int I = l % LINKS_PER_PART;

    logic in_valid;

    assign in_valid = head_valid[P] && head_on_link[P][I] && !route_hit[l];

    scu_dma_recv u_channel (
      .clk              (clk_core),
      .rst_n            (core_rst_n),
      .test_mode        (test_mode),
      .start            (start[LINKS+l]),
      .start_descriptor (start_descriptor),
      .link_up          (links_up[l]),
      .fetch_request    (fetch_request[LINKS+l]),
      .fetch_entry      (fetch_entry[LINKS+l]),
      .fetch_grant      (fetch_grant[LINKS+l]),
      .fetch_valid      (fetch_valid[LINKS+l]),
      .fetch_data       (fetch_data),
      .fetch_empty      (fetch_empty),
      .base_load        (receive_base_load[l]),
      .size_load        (receive_size_load[l]),
      .step             (receive_step[l]),
      .beat_mask        (beat_mask[l]),
      .next_pair        (next_pair[l]),
      .words_ahead      (words_ahead[l]),
      .beat_hold        (receive_hold[l]),
      .walk_end         (receive_walk_end[l]),
      .in_valid         (in_valid),
      .in_second        (head_second[P]),
      .in_hold_word     (head_hold_word[P]),
      .in_keep_second   (in_keep_second[l]),
      .in_take_first    (in_take_first[l]),
      .in_pop           (in_pop[l]),
      .take_ready       (channel_take[l]),
      .take_lone        (channel_lone[l]),
      .pack_request     (pack_request[l]),
      .pack_grant       (pack_grant[l]),
      .held_valid       (held_valid[l]),
      .held_word        (held_word[l]),
      .outstanding      (outstanding[P][2*I +: 2]),
      .credit_want      (channel_credit_want[l]),
      .write_response   (write_response[l]),
      .write_error      (write_error),
      .busy             (busy[LINKS+l]),
      .done             (done[LINKS+l]),
      .link_reset       (link_reset[LINKS+l]),
      .axi_error        (axi_error[LINKS+l]),
      .descriptor       (descriptor[LINKS+l]),
      .words_clear      (words_clear[LINKS+l]),
      .words_add        (words_add[LINKS+l]),
      .move_end         (move_end[LINKS+l])
    );
  end

  scu_axi_write u_axi_write (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .pack_request   (pack_request),
    .pack_select    (pack_select),
    .pack_grant     (pack_grant),
    .beat_mask      (pack_mask),
    .beat_address   (beat_address),
    .held_valid     (held_valid),
    .held_word      (held_word),
    .write_response (write_response),
    .write_error    (write_error),
    .head_second    (head_second),
    .head_word0     (head_word0),
    .head_word1     (head_word1),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp)
  );

  assign m_axi_awlen   = 8'd0;
  assign m_axi_awsize  = 3'd4;
  assign m_axi_awburst = 2'd1;
  assign m_axi_wlast   = 1'b1;

  // ===========================================================================
  // Moved-word counters
  // ===========================================================================

  scu_dma_count #(.N(LINKS)) u_send_count (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .clear     (words_clear[LINKS-1:0]),
    .add       (words_add[LINKS-1:0]),
    .words     (words[LINKS-1:0]),
    .live      (words_live[LINKS-1:0])
  );

  scu_dma_count #(.N(LINKS)) u_receive_count (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .clear     (words_clear[CHANNELS-1:LINKS]),
    .add       (words_add[CHANNELS-1:LINKS]),
    .words     (words[CHANNELS-1:LINKS]),
    .live      (words_live[CHANNELS-1:LINKS])
  );

  // ===========================================================================
  // Store-and-forward
  // ===========================================================================

  scu_sf u_sf (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .head_valid    (head_valid),
    .head_on_link  (head_on_link),
    .head_second   (head_second),
    .head_word0    (head_word0),
    .head_word1    (head_word1),
    .outstanding   (outstanding),
    .head_pop      (forward_pop),
    .route_open    (route_open),
    .credit_want   (route_credit_want),
    .route_hit     (route_hit),
    .route_index   (route_index),
    .route_add     (route_add),
    .route_tx_link (route_tx_link),
    .route_operand (route_operand),
    .route_words   (route_words),
    .link_up       (links_up),
    .credit_spare  (credit_spare),
    .credit_loaded (credit_loaded),
    .route_take    (route_take),
    .read_valid    (read_port_valid),
    .read_link     (read_port_link),
    .read_mask     (read_port_mask),
    .read_data     (read_port_data),
    .read_hold     (read_hold),
    .forward_valid (forward_port_valid),
    .port_link     (port_link),
    .port_mask     (port_mask),
    .port_data     (port_data)
  );

  // The top's own scan chains are stitched after synthesis
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

endmodule
