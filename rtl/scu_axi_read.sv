// =============================================================================
// scu_axi_read.sv - read scheduler, staging credits and read data
// =============================================================================

module scu_axi_read
  import scu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,

  // Send channels
  input  logic [LINKS-1:0]           read_request,
  input  logic [39:4]                read_address,
  input  logic [1:0]                 read_mask,
  output logic [LINKS-1:0]           read_select,
  output logic [LINKS-1:0]           read_grant,
  output logic [LINKS-1:0][1:0]      words_sent,
  output logic [LINKS-1:0]           read_error,
  output logic [LINKS-1:0]           reads_idle,

  // Staging credits
  input  logic [LINKS-1:0]           link_up,
  input  logic [LINKS-1:0]           tx_credit,
  input  logic [LINKS-1:0]           tx_credit_ahead,
  input  logic [LINKS-1:0]           route_take,
  input  logic                       forward_idle,
  input  logic                       read_hold,
  output logic [LINKS-1:0]           credit_spare,
  output logic [LINKS-1:0]           credit_loaded,

  // Read data towards the partition ports
  output logic [PARTITIONS-1:0]      port_valid,
  output logic [1:0]                 port_link,
  output logic [1:0]                 port_mask,
  output logic [127:0]               port_data,

  // AXI
  output logic                       m_axi_arvalid,
  input  logic                       m_axi_arready,
  output logic [AXI_ID-1:0]          m_axi_arid,
  output logic [AXI_ADDR-1:0]        m_axi_araddr,
  input  logic                       m_axi_rvalid,
  output logic                       m_axi_rready,
  input  logic [AXI_ID-1:0]          m_axi_rid,
  input  logic [AXI_DATA-1:0]        m_axi_rdata,
  input  logic [1:0]                 m_axi_rresp
);

  localparam int CREDIT_BITS = $clog2(STAGE_DEPTH + 1);

  // ===========================================================================
  // Read data register
  // ===========================================================================

  // RREADY falls for one cycle when a forwarded transfer waits for the
  // partition port bus, and never for two in a row.

  logic              data_valid;
  logic [AXI_ID-1:0] data_id;
  logic              data_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_rready <= 1'b0;
      data_valid   <= 1'b0;
    end else begin
      m_axi_rready <= !(read_hold && m_axi_rready);
      data_valid   <= m_axi_rvalid && m_axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    data_id       <= m_axi_rid;
    data_error    <= m_axi_rresp[1];
    port_data     <= m_axi_rdata;
  end

  // ===========================================================================
  // Read masks in flight, per link in issue order
  // ===========================================================================

  logic [LINKS-1:0]      returned;
  logic [LINKS-1:0][1:0] head_mask;
  logic [1:0]            data_mask;

  for (genvar l = 0; l < LINKS; l++) begin : g_mask
    logic [1:0]             entry [STAGE_DEPTH];
    logic [CREDIT_BITS-1:0] count;
    logic [CREDIT_BITS-1:0] write_pointer;
    logic [CREDIT_BITS-1:0] read_pointer;

    assign returned[l]   = data_valid && data_id == AXI_ID'(l);
    assign head_mask[l]  = entry[read_pointer];
    assign reads_idle[l] = count == '0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count         <= '0;
        write_pointer <= '0;
        read_pointer  <= '0;
      end else begin
        if (read_grant[l] && !returned[l]) begin
          count <= count + 1'b1;
        end else if (returned[l] && !read_grant[l]) begin
          count <= count - 1'b1;
        end
        if (read_grant[l]) begin
          write_pointer <= (write_pointer == CREDIT_BITS'(STAGE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
        end
        if (returned[l]) begin
          read_pointer <= (read_pointer == CREDIT_BITS'(STAGE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (read_grant[l]) begin
        entry[write_pointer] <= read_mask;
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n) !(returned[l] && count == '0));
  end

  always_comb begin
    data_mask = '0;
    for (int l = 0; l < LINKS; l++) begin
      data_mask = data_mask | ({2{returned[l]}} & head_mask[l]);
    end
  end

  // ===========================================================================
  // Read data to the partition port, or its credit back on an error
  // ===========================================================================

  logic [LINKS-1:0] forward;
  logic [LINKS-1:0] credit_return;

  for (genvar l = 0; l < LINKS; l++) begin : g_forward
    assign forward[l]       = returned[l] && credit_loaded[l] && !data_error;
    assign credit_return[l] = returned[l] && credit_loaded[l] && data_error;
    assign read_error[l]    = credit_return[l];
    assign words_sent[l]    = forward[l] ? {&data_mask, ^data_mask} : 2'd0;
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_port
    assign port_valid[p] = |forward[LINKS_PER_PART*p +: LINKS_PER_PART];

    // Read data reaches a partition only for a link whose credits are loaded
    assert property (@(posedge clk) disable iff (!rst_n)
      !(port_valid[p] && !credit_loaded[LINKS_PER_PART*p + int'(port_link)]));
  end

  always_comb begin
    port_link = '0;
    for (int l = 0; l < LINKS; l++) begin
      port_link = port_link | ({2{returned[l]}} & 2'(l % LINKS_PER_PART));
    end
  end

  assign port_mask = data_mask;

  // ===========================================================================
  // Staging credits
  // ===========================================================================

  logic [LINKS-1:0][CREDIT_BITS-1:0] credit;
  logic [LINKS-1:0]                  credit_ready;
  logic [LINKS-1:0][CREDIT_BITS:0]   credit_available;

  for (genvar l = 0; l < LINKS; l++) begin : g_credit
    logic signed [CREDIT_BITS+1:0] credit_next;

    // A returning credit is usable in the cycle it arrives
    assign credit_available[l] = {1'b0, credit[l]} + (CREDIT_BITS+1)'(tx_credit[l]);
    assign credit_ready[l]     = credit_loaded[l] && credit_available[l] != '0;
    assign credit_spare[l]     = credit_loaded[l]
                              && (credit_available[l] > (CREDIT_BITS+1)'(1)
                                  || (credit_available[l] != '0 && !read_request[l]));

    assign credit_next = $signed({2'b00, credit[l]})
                       + $signed((CREDIT_BITS+2)'(tx_credit[l]))
                       + $signed((CREDIT_BITS+2)'(credit_return[l]))
                       - $signed((CREDIT_BITS+2)'(read_grant[l]))
                       - $signed((CREDIT_BITS+2)'(route_take[l]));

    // Credits reload only once every read and forward issued before the
    // link went down has drained, so none of them can land in the new FIFO.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credit[l]        <= '0;
        credit_loaded[l] <= 1'b0;
      end else if (!link_up[l]) begin
        credit[l]        <= '0;
        credit_loaded[l] <= 1'b0;
      end else if (!credit_loaded[l]) begin
        if (reads_idle[l] && forward_idle) begin
          credit[l]        <= CREDIT_BITS'(STAGE_DEPTH);
          credit_loaded[l] <= 1'b1;
        end
      end else begin
        credit[l] <= credit_next[CREDIT_BITS-1:0];
      end
    end

    assert property (@(posedge clk) disable iff (!rst_n)
      !credit_loaded[l] || (credit_next >= 0 && credit_next <= (CREDIT_BITS+2)'(STAGE_DEPTH)));
    assert property (@(posedge clk) disable iff (!rst_n) !(read_grant[l] && !credit_ready[l]));
    assert property (@(posedge clk) disable iff (!rst_n) !(route_take[l] && !credit_spare[l]));

    // Credits reload with no read outstanding for the link, and none issued
    assert property (@(posedge clk) disable iff (!rst_n)
      !$rose(credit_loaded[l]) || ($past(reads_idle[l]) && reads_idle[l]));
  end

  // ===========================================================================
  // Read address arbitration
  // ===========================================================================

  // The grant is registered and issues the read in the next cycle, so a
  // channel asks for a credit that it will hold then. A credit it holds now
  // stays, because a route never takes the last credit of a requesting
  // channel. A credit still at the partition pins counts as well, so that
  // the refill loop keeps its length.
  logic               skid_valid;
  logic               out_free;
  logic [39:4]        address;
  logic [AXI_ID-1:0]  id;
  logic               issue;
  logic [39:4]        skid_address;
  logic [AXI_ID-1:0]  skid_id;
  logic [LINKS-1:0]   credit_ahead;
  logic [LINKS-1:0]   arbiter_grant;
  logic [LINKS-1:0]   grant;
  logic [AXI_ID-1:0]  grant_id;

  for (genvar l = 0; l < LINKS; l++) begin : g_ahead
    assign credit_ahead[l] = credit_loaded[l] && link_up[l]
                          && (credit_available[l] != '0 || tx_credit_ahead[l]);
  end

  scu_top_arbiter #(.N(LINKS), .POINTER_STAGE(1'b1)) u_read_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (read_request & credit_ahead & ~grant & {LINKS{!skid_valid}}),
    .advance (1'b1),
    .grant   (arbiter_grant)
  );

  always_comb begin
    grant_id = '0;
    for (int l = 0; l < LINKS; l++) begin
      grant_id = grant_id | ({AXI_ID{arbiter_grant[l]}} & AXI_ID'(l));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant <= '0;
      id    <= '0;
    end else begin
      grant <= arbiter_grant;
      id    <= grant_id;
    end
  end

  // A channel that stopped, or a full skid register, cancels the grant
  assign read_select = grant;
  assign read_grant  = grant & read_request & {LINKS{!skid_valid}};

  assign address = read_address;

  assign issue    = |read_grant;
  assign out_free = !m_axi_arvalid || m_axi_arready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_arvalid <= 1'b0;
      skid_valid    <= 1'b0;
    end else if (out_free) begin
      m_axi_arvalid <= skid_valid || issue;
      skid_valid    <= 1'b0;
    end else begin
      skid_valid    <= skid_valid || issue;
    end
  end

  logic out_load;
  logic skid_load;
  logic out_clock;
  logic skid_clock;

  assign out_load  = out_free && (skid_valid || issue);
  assign skid_load = issue && !out_free;

  scu_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (test_mode),
    .gclk        (out_clock)
  );

  scu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_mode),
    .gclk        (skid_clock)
  );

  always_ff @(posedge out_clock) begin
    m_axi_araddr <= {skid_valid ? skid_address : address, 4'h0};
    m_axi_arid   <= skid_valid ? skid_id : id;
  end

  always_ff @(posedge skid_clock) begin
    skid_address <= address;
    skid_id      <= id;
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(issue && skid_valid));

endmodule
