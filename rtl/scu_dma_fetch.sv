// =============================================================================
// scu_dma_fetch.sv - descriptor memory and its port arbitration
// =============================================================================

module scu_dma_fetch
  import scu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Channel fetches
  input  logic [CHANNELS-1:0]          fetch_request,
  input  logic [CHANNELS-1:0][7:0]     fetch_entry,
  output logic [CHANNELS-1:0]          fetch_grant,
  output logic [CHANNELS-1:0]          fetch_valid,
  output logic [CHANNELS-1:0]          fetch_next,
  output logic [63:0]                  fetch_data,

  // Register access, served in a cycle with no fetch
  input  logic                         ring_request,
  input  logic                         ring_write,
  input  logic [7:0]                   ring_entry,
  input  logic                         ring_high,
  input  logic [31:0]                  ring_wdata,
  output logic                         ring_grant,
  output logic                         ring_valid
);

  // ===========================================================================
  // Arbitration
  // ===========================================================================

  // A ring access that finds the port busy holds off new fetch grants until
  // it has been served. Channels that fetch back to back would otherwise
  // keep the port busy and starve the ring.
  logic                ring_waiting;
  logic [CHANNELS-1:0] fetch_open;

  assign fetch_open = fetch_request & {CHANNELS{!ring_waiting}};

  // Send and receive channels are arbitrated in two groups that take turns,
  // because one round-robin over 24 requests is too deep for the cycle.
  logic [7:0] grant_entry;
  logic       send_request;
  logic       receive_request;
  logic       send_first;
  logic       send_turn;

  assign send_request    = |fetch_open[LINKS-1:0];
  assign receive_request = |fetch_open[CHANNELS-1:LINKS];
  assign send_turn       = send_request && (send_first || !receive_request);

  scu_top_arbiter #(.N(LINKS)) u_send_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (fetch_open[LINKS-1:0] & {LINKS{send_turn}}),
    .advance (1'b1),
    .grant   (fetch_grant[LINKS-1:0])
  );

  scu_top_arbiter #(.N(LINKS)) u_receive_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (fetch_open[CHANNELS-1:LINKS] & {LINKS{!send_turn}}),
    .advance (1'b1),
    .grant   (fetch_grant[CHANNELS-1:LINKS])
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_first <= 1'b1;
    end else if (send_request && receive_request) begin
      send_first <= !send_turn;
    end
  end

  // The granted entry is selected from the registered grant, one cycle after
  // the arbitration, because request, arbitration and the 24-way entry select
  // do not fit one cycle. The granted channel holds its entry meanwhile.
  logic [CHANNELS-1:0] granted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted <= '0;
    end else begin
      granted <= fetch_grant;
    end
  end

  always_comb begin
    grant_entry = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      grant_entry = grant_entry | ({8{granted[c]}} & fetch_entry[c]);
    end
  end

  // A ring access takes a cycle with neither a request nor a selected grant
  assign ring_grant = ring_request && !(|fetch_open) && !(|granted);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_waiting <= 1'b0;
    end else begin
      ring_waiting <= ring_request && !ring_grant;
    end
  end

  // A waiting ring access is served within three cycles
  assert property (@(posedge clk) disable iff (!rst_n)
    !(ring_request && !ring_grant && ring_waiting && $past(ring_waiting)));

  // ===========================================================================
  // Memory port registers
  // ===========================================================================

  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [31:0] memory_wdata;
  logic        memory_high;
  logic [63:0] memory_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write  <= 1'b0;
    end else begin
      memory_enable <= |granted || ring_grant;
      memory_write  <= ring_grant && ring_write;
    end
  end

  always_ff @(posedge clk) begin
    memory_address <= ring_grant ? ring_entry : grant_entry;
    memory_wdata   <= ring_wdata;
    memory_high    <= ring_high;
  end

  scu_sram_1p_256x64 u_desc_memory (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .addr       (memory_address),
    .write_data ({memory_wdata, memory_wdata}),
    .write_mask ({{32{memory_high}}, {32{!memory_high}}}),
    .read_data  (memory_rdata)
  );

  // ===========================================================================
  // Read data to its requester
  // ===========================================================================

  logic [CHANNELS-1:0] fetch_issued;
  logic [CHANNELS-1:0] fetch_read;
  logic                ring_issued;
  logic                ring_read;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_issued <= '0;
      fetch_read   <= '0;
      fetch_valid  <= '0;
      ring_issued  <= 1'b0;
      ring_read    <= 1'b0;
      ring_valid   <= 1'b0;
    end else begin
      fetch_issued <= granted;
      fetch_read   <= fetch_issued;
      fetch_valid  <= fetch_read;
      ring_issued  <= ring_grant && !ring_write;
      ring_read    <= ring_issued;
      ring_valid   <= ring_read;
    end
  end

  always_ff @(posedge clk) begin
    fetch_data <= memory_rdata;
  end

  assign fetch_next = fetch_issued | fetch_read;

endmodule
