// =============================================================================
// scu_axi_memory.sv - AXI4 slave memory with latency, stalls and checks
// =============================================================================

module scu_axi_memory
  import scu_pkg::*;
  import scu_tb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  arvalid,
  output logic                  arready,
  input  logic [AXI_ID-1:0]     arid,
  input  logic [AXI_ADDR-1:0]   araddr,
  input  logic [7:0]            arlen,
  input  logic [2:0]            arsize,
  input  logic [1:0]            arburst,

  output logic                  rvalid,
  input  logic                  rready,
  output logic [AXI_ID-1:0]     rid,
  output logic [AXI_DATA-1:0]   rdata,
  output logic [1:0]            rresp,
  output logic                  rlast,

  input  logic                  awvalid,
  output logic                  awready,
  input  logic [AXI_ID-1:0]     awid,
  input  logic [AXI_ADDR-1:0]   awaddr,
  input  logic [7:0]            awlen,
  input  logic [2:0]            awsize,
  input  logic [1:0]            awburst,

  input  logic                  wvalid,
  output logic                  wready,
  input  logic [AXI_DATA-1:0]   wdata,
  input  logic [AXI_DATA/8-1:0] wstrb,
  input  logic                  wlast,

  output logic                  bvalid,
  input  logic                  bready,
  output logic [AXI_ID-1:0]     bid,
  output logic [1:0]            bresp
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    logic [AXI_ID-1:0] id;
    logic [39:0]       addr;
    longint            due;
  } response_t;

  response_t   reads  [$];
  response_t   writes [$];
  longint      cycle          = 0;
  int          since_reset    = 0;
  bit          reset_seen     = 0;
  bit          rready_low     = 0;
  logic        ar_held        = 0;
  logic [AXI_ID-1:0]   ar_held_id;
  logic [AXI_ADDR-1:0] ar_held_addr;

  // Write address and data taken so far for the write in progress
  bit                    aw_taken      = 0;
  bit                    w_taken       = 0;
  logic [AXI_ID-1:0]     aw_id;
  logic [AXI_ADDR-1:0]   aw_addr;
  bit                    aw_shape_ok;
  logic [AXI_DATA-1:0]   w_data;
  logic [AXI_DATA/8-1:0] w_strobe;
  logic                  w_last;
  bit                    aw_waiting    = 0;
  bit                    w_waiting     = 0;
  logic [AXI_ID-1:0]     aw_waiting_id;
  logic [AXI_ADDR-1:0]   aw_waiting_addr;
  logic [AXI_DATA-1:0]   w_waiting_data;
  logic [AXI_DATA/8-1:0] w_waiting_strobe;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Index of the response to return next: the oldest due one, or with
  // reordering a random due one that is the oldest of its ID. A response of
  // a held ID waits, and so does every later response of that ID.
  function automatic int pick(ref response_t queue[$], input bit is_read);
    int candidates[$];
    bit id_seen [16];
    for (int i = 0; i < 16; i++)
      id_seen[i] = 0;
    for (int i = 0; i < queue.size(); i++) begin
      if (!id_seen[queue[i].id] && queue[i].due <= cycle + 1 &&
          !(is_read && axi_read_hold[queue[i].id]) &&
          !(!is_read && cycle < axi_write_hold_until[queue[i].id]))
        candidates.push_back(i);
      id_seen[queue[i].id] = 1;
    end
    if (candidates.size() == 0)
      return -1;
    if (!axi_reorder)
      return candidates[0];
    return candidates[random_below(candidates.size())];
  endfunction

  function automatic bit stall();
    return axi_stall_percent != 0 && random_below(100) < axi_stall_percent;
  endfunction

  // ---------------------------------------------------------------------------
  // Write check against the receive channel's expected slot
  // ---------------------------------------------------------------------------

  function automatic void check_write(int link, logic [39:0] addr, logic [15:0] strobe,
                                      logic [127:0] data);
    write_slot_t slot;
    logic [63:0] word;
    logic [63:0] expected;
    int          lost;
    string       skipped;
    if (expect_writes[link].size() == 0) begin
      fail($sformatf("receive channel %0d wrote %h strobe %h with no write expected",
                     link, addr, strobe));
      return;
    end
    slot = expect_writes[link].pop_front();
    if (slot.addr != addr || slot.strobe != strobe)
      fail($sformatf("receive channel %0d wrote %h strobe %h, expected %h strobe %h",
                     link, addr, strobe, slot.addr, slot.strobe));
    for (int half = 0; half < 2; half++) begin
      if (strobe[8 * half +: 8] == 8'h00)
        continue;
      word = data[64 * half +: 64];
      if (receive_stream[link].size() == 0) begin
        fail($sformatf("receive channel %0d wrote %h at %h, no word was sent", link, word,
                       addr + 40'(8 * half)));
        continue;
      end
      expected = receive_stream[link].pop_front();
      if (flip_expectation)
        expected ^= 64'h1;
      if (word != expected) begin
        lost = 0;
        for (int i = 0; i < receive_stream[link].size() && lost == 0; i++)
          if (receive_stream[link][i] == word)
            lost = i + 1;
        skipped = "";
        if (lost == 1)
          skipped = ", skipping one word of its stream";
        else if (lost > 1)
          skipped = $sformatf(", skipping %0d words of its stream", lost);
        fail($sformatf("receive channel %0d wrote %h at %h, expected %h%s", link, word,
                       addr + 40'(8 * half), expected, skipped));

        // A lost word is reported once, and the check goes on after it
        for (int i = 0; i < lost; i++)
          void'(receive_stream[link].pop_front());
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Slave behaviour and protocol checks
  // ---------------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads.delete();
      writes.delete();
      arready     <= 1'b0;
      awready     <= 1'b0;
      wready      <= 1'b0;
      rvalid      <= 1'b0;
      bvalid      <= 1'b0;
      rid         <= '0;
      rdata       <= '0;
      rresp       <= OKAY;
      rlast       <= 1'b0;
      bid         <= '0;
      bresp       <= OKAY;
      ar_held     <= 1'b0;
      aw_taken    = 0;
      w_taken     = 0;
      aw_waiting  = 0;
      w_waiting   = 0;
      since_reset <= 0;
      reset_seen  <= 1'b1;
      rready_low  <= 1'b0;
    end else begin
      int          index;
      logic [39:0] addr;
      bit          accept;
      cycle++;
      core_cycle  = cycle;
      since_reset <= since_reset + 1;

      // Idle outputs while the master is coming out of reset
      if (reset_seen && since_reset < 3) begin
        if (arvalid || awvalid || wvalid)
          fail("AXI valid asserted while the core is in reset");
      end

      // RREADY may fall for one cycle at a time, BREADY never
      if (reset_seen && since_reset > 6) begin
        if (!rready && rready_low)
          fail("m_axi_rready low for two cycles in a row");
        if (!bready)
          fail("m_axi_bready low out of reset");
      end
      rready_low <= !rready;

      // Read address
      if (ar_held && (!arvalid || arid != ar_held_id || araddr != ar_held_addr))
        fail("AR changed before it was accepted");
      ar_held      <= arvalid && !arready;
      ar_held_id   <= arid;
      ar_held_addr <= araddr;
      if (arvalid && arready) begin
        if (arlen != 8'd0 || arsize != 3'd4 || arburst != 2'd1 || araddr[3:0] != 4'h0)
          fail($sformatf("AR %h len %0d size %0d burst %0d is not a single aligned beat",
                         araddr, arlen, arsize, arburst));
        if (int'(arid) >= LINKS)
          fail($sformatf("ARID %0d is not a link", arid));
        else if (check_reads[arid]) begin
          if (expect_reads[arid].size() == 0)
            fail($sformatf("send channel %0d read %h with no read expected", arid, araddr));
          else begin
            addr = expect_reads[arid].pop_front();
            if (addr != araddr)
              fail($sformatf("send channel %0d read %h, expected %h", arid, araddr, addr));
          end
        end
        reads.push_back('{id: arid, addr: araddr, due: cycle + axi_read_latency});
        axi_reads_issued[arid]++;
      end
      arready <= !stall();

      // Read data, one beat a cycle. A beat that the master refuses stays on
      // the bus unchanged until it is taken.
      if (rvalid && rready)
        axi_read_beats++;
      if (!rvalid || rready) begin
        index = pick(reads, 1);
        if (index >= 0) begin
          addr   = reads[index].addr;
          axi_reads_returned[reads[index].id]++;
          rvalid <= 1'b1;
          rid    <= reads[index].id;
          rdata  <= {memory_read(addr + 40'd8), memory_read(addr)};
          rresp  <= (addr == axi_error_read_addr) ? SLVERR : OKAY;
          rlast  <= 1'b1;
          reads.delete(index);
        end else begin
          rvalid <= 1'b0;
          rlast  <= 1'b0;
        end
      end

      // Write address and data. A write starts with AWVALID and WVALID in
      // one cycle, each stays until it is accepted, and the next write
      // starts only once both halves of this one were accepted.
      if (!aw_taken && !w_taken && !aw_waiting && !w_waiting && awvalid != wvalid)
        fail("AWVALID and WVALID differ at the start of a write");
      if (aw_taken && awvalid)
        fail("AWVALID for the next write before the write data was accepted");
      if (w_taken && wvalid)
        fail("WVALID for the next write before the write address was accepted");
      if (aw_waiting && (!awvalid || awid != aw_waiting_id || awaddr != aw_waiting_addr))
        fail("AW changed before it was accepted");
      if (w_waiting && (!wvalid || wdata != w_waiting_data || wstrb != w_waiting_strobe))
        fail("W changed before it was accepted");
      aw_waiting       = awvalid && !awready;
      w_waiting        = wvalid && !wready;
      aw_waiting_id    = awid;
      aw_waiting_addr  = awaddr;
      w_waiting_data   = wdata;
      w_waiting_strobe = wstrb;
      if (awvalid && awready) begin
        aw_taken    = 1;
        aw_id       = awid;
        aw_addr     = awaddr;
        aw_shape_ok = awlen == 8'd0 && awsize == 3'd4 && awburst == 2'd1 && awaddr[3:0] == 4'h0;
      end
      if (wvalid && wready) begin
        w_taken  = 1;
        w_data   = wdata;
        w_strobe = wstrb;
        w_last   = wlast;
      end
      if (aw_taken && w_taken) begin
        aw_taken = 0;
        w_taken  = 0;
        axi_write_beats++;
        if (!aw_shape_ok || !w_last)
          fail($sformatf("AW %h last %b is not a single aligned beat", aw_addr, w_last));
        if (w_strobe != 16'hffff && w_strobe != 16'h00ff && w_strobe != 16'hff00)
          fail($sformatf("write strobe %h", w_strobe));
        if (int'(aw_id) >= LINKS)
          fail($sformatf("AWID %0d is not a link", aw_id));
        else
          check_write(aw_id, aw_addr, w_strobe, w_data);
        for (int half = 0; half < 2; half++)
          if (w_strobe[8 * half +: 8] == 8'hff)
            memory_write(aw_addr + 40'(8 * half), w_data[64 * half +: 64]);
        writes.push_back('{id: aw_id, addr: aw_addr,
                           due: cycle + axi_write_latency + axi_write_delay[aw_id]});
      end

      // Stalled together, or each on its own in split runs, and both held
      // low on command
      accept  = !stall() && !axi_write_hold;
      awready <= accept;
      wready  <= axi_split_write ? !stall() && !axi_write_hold : accept;

      // Write response
      if (bvalid && !bready)
        fail("write response refused");
      index = pick(writes, 0);
      if (index >= 0) begin
        bvalid <= 1'b1;
        bid    <= writes[index].id;
        bresp  <= (writes[index].addr == axi_error_write_addr) ? SLVERR : OKAY;
        writes.delete(index);
      end else begin
        bvalid <= 1'b0;
      end
    end
  end

  // Every valid and ready low in reset, judged once the reset has acted
  int reset_edges = 0;

  always @(posedge clk) begin
    reset_edges = rst_n ? 0 : reset_edges + 1;
    if (reset_edges > 2 && (arvalid || awvalid || wvalid || rready || bready))
      fail("AXI master not idle while the core is in reset");
  end

endmodule
