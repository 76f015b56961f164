// =============================================================================
// scu_sf.sv - store-and-forward routes with the shared FP64 adder
// =============================================================================

module scu_sf
  import scu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  // Write FIFO lane heads
  input  logic [PARTITIONS-1:0]         head_valid,
  input  logic [PARTITIONS-1:0][2:0]    head_on_link,
  input  logic [PARTITIONS-1:0]         head_second,
  input  logic [PARTITIONS-1:0][63:0]   head_word0,
  input  logic [PARTITIONS-1:0][63:0]   head_word1,
  input  logic [PARTITIONS-1:0]         lane_pop,
  output logic [PARTITIONS-1:0]         head_pop,

  // Routes
  input  logic [LINKS-1:0]              route_hit,
  input  logic [LINKS-1:0][1:0]         route_index,
  input  logic [3:0]                    route_add,
  input  logic [3:0][3:0]               route_tx_link,
  input  logic [3:0][63:0]              route_operand,
  output logic [3:0][1:0]               route_words,

  // Staging credits of the send links
  input  logic [LINKS-1:0]              link_up,
  input  logic [LINKS-1:0]              credit_spare,
  input  logic [LINKS-1:0]              credit_loaded,
  output logic [LINKS-1:0]              route_take,
  output logic                          forward_idle,

  // Read data towards the partition ports
  input  logic [PARTITIONS-1:0]         read_valid,
  input  logic [1:0]                    read_link,
  input  logic [1:0]                    read_mask,
  input  logic [127:0]                  read_data,

  // Partition port bus, read data or a forwarded transfer
  output logic [PARTITIONS-1:0]         forward_valid,
  output logic [1:0]                    port_link,
  output logic [1:0]                    port_mask,
  output logic [127:0]                  port_data
);

  localparam int SLOTS = 2;

  // ===========================================================================
  // Routed heads: take, or drop when the send link is down
  // ===========================================================================

  logic [PARTITIONS-1:0]            lane_hit;
  logic [PARTITIONS-1:0][1:0]       lane_index;
  logic [PARTITIONS-1:0][3:0]       lane_target;
  logic [PARTITIONS-1:0]            settled;
  logic [PARTITIONS-1:0]            routed;
  logic [PARTITIONS-1:0][1:0]       lane_route;
  logic [PARTITIONS-1:0][3:0]       lane_tx;
  logic [PARTITIONS-1:0][LINKS-1:0] lane_send;
  logic [PARTITIONS-1:0]            lane_drop;
  logic [PARTITIONS-1:0]            lane_ready;
  logic [PARTITIONS-1:0]            lane_grant;
  logic                             room;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_lane
    always_comb begin
      lane_hit[p]   = 1'b0;
      lane_index[p] = '0;
      for (int i = 0; i < LINKS_PER_PART; i++) begin
        lane_hit[p]   = lane_hit[p]   | (head_on_link[p][i] & route_hit[LINKS_PER_PART*p + i]);
        lane_index[p] = lane_index[p] | ({2{head_on_link[p][i]}} & route_index[LINKS_PER_PART*p + i]);
      end
      lane_target[p] = route_tx_link[lane_index[p]];
    end
  end

  // The send link of a head is looked up in the cycle after it reaches the
  // head of its lane and used while the head stays, which keeps the lookup
  // off the path through the credits and the lane arbiter. The head is taken
  // only while its route is still enabled, so that no channel pops it as well.
  // The send link is also kept one-hot, and is zero for a link that does not
  // exist.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled    <= '0;
      routed     <= '0;
      lane_route <= '0;
      lane_tx    <= '0;
      lane_send  <= '0;
    end else begin
      settled    <= head_valid & ~lane_pop;
      routed     <= head_valid & lane_hit;
      lane_route <= lane_index;
      lane_tx    <= lane_target;
      for (int p = 0; p < PARTITIONS; p++) begin
        lane_send[p] <= (lane_target[p] < 4'(LINKS)) ? LINKS'(1) << lane_target[p] : '0;
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      lane_drop[p]  = settled[p] && routed[p] && lane_hit[p] && !(|(lane_send[p] & link_up));
      lane_ready[p] = settled[p] && routed[p] && lane_hit[p] && |(lane_send[p] & credit_spare) && room;
    end
  end

  scu_top_arbiter #(.N(PARTITIONS)) u_lane_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (lane_ready),
    .advance (1'b1),
    .grant   (lane_grant)
  );

  assign head_pop = lane_drop | lane_grant;

  // ===========================================================================
  // Taken transfer
  // ===========================================================================

  logic                 take;
  logic [1:0]           take_route;
  logic [3:0]           take_tx;
  logic                 take_second;
  logic [127:0]         take_data;

  always_comb begin
    take_route  = '0;
    take_tx     = '0;
    take_second = 1'b0;
    take_data   = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      take_route  = take_route  | ({2{lane_grant[p]}} & lane_route[p]);
      take_tx     = take_tx     | ({4{lane_grant[p]}} & lane_tx[p]);
      take_second = take_second | (lane_grant[p] & head_second[p]);
      take_data   = take_data   | ({128{lane_grant[p]}} & {head_word1[p], head_word0[p]});
    end
  end

  assign take = |lane_grant;

  always_comb begin
    route_take = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      route_take = route_take | ({LINKS{lane_grant[p]}} & lane_send[p]);
    end
  end

  for (genvar r = 0; r < 4; r++) begin : g_count
    assign route_words[r] = (take && take_route == 2'(r)) ? {take_second, !take_second} : 2'd0;
  end

  // ===========================================================================
  // Issue stage: straight to a slot, or word by word through the adder
  // ===========================================================================

  logic         stage_valid;
  logic         stage_add;
  logic         stage_second;
  logic         stage_phase;
  logic [63:0]  stage_operand;
  logic         stage_slot;
  logic [127:0] stage_data;
  logic         stage_leave;
  logic         allocate_slot;

  assign stage_leave = stage_valid && (!stage_add || !stage_second || stage_phase);

  // Each half of the adder's first operand is selected by its own copy of
  // the phase, which the attribute keeps from being merged.
  logic [1:0] operand_phase;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid   <= 1'b0;
      stage_phase   <= 1'b0;
      operand_phase <= '0;
    end else begin
      if (take) begin
        stage_valid <= 1'b1;
      end else if (stage_leave) begin
        stage_valid <= 1'b0;
      end

      stage_phase   <= stage_valid && !stage_leave;
      operand_phase <= {2{stage_valid && !stage_leave}};
    end
  end

  // The stage loads through a clock gate, which keeps the take off the data
  // inputs of its 200 flops.
  logic stage_clock;

  scu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_mode),
    .gclk        (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_add     <= route_add[take_route];
    stage_second  <= take_second;
    stage_operand <= route_operand[take_route];
    stage_slot    <= allocate_slot;
    stage_data    <= take_data;
  end

  logic        adder_valid;
  logic [63:0] adder_a;
  logic [63:0] sum;
  logic        sum_valid;

  assign adder_valid    = stage_valid && stage_add;
  assign adder_a[31:0]  = operand_phase[0] ? stage_data[95:64] : stage_data[31:0];
  assign adder_a[63:32] = operand_phase[1] ? stage_data[127:96] : stage_data[63:32];

  scu_fp64_add u_adder (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (adder_valid),
    .in_a      (adder_a),
    .in_b      (stage_operand),
    .out_valid (sum_valid),
    .out_sum   (sum)
  );

  // ===========================================================================
  // Slots, filled in order and sent in order
  // ===========================================================================

  logic [SLOTS-1:0]       slot_valid;
  logic [SLOTS-1:0]       slot_ready;
  logic [SLOTS-1:0]       slot_add;
  logic [SLOTS-1:0]       slot_second;
  logic [SLOTS-1:0]       slot_low_done;
  logic [SLOTS-1:0][3:0]  slot_tx;
  logic [SLOTS-1:0][127:0] slot_data;
  logic                   oldest;
  logic                   fill_slot;
  logic [1:0]             slot_count;
  logic                   send;
  logic                   drop;
  logic [3:0]             oldest_tx;
  logic [1:0]             oldest_port;
  logic                   slot_free;

  assign allocate_slot = (slot_count == 2'd0) ? oldest : !oldest;
  assign room          = slot_count != 2'(SLOTS) && (!stage_valid || stage_leave);

  // The oldest slot still waiting for a sum gets the next one
  assign fill_slot = (slot_valid[oldest] && slot_add[oldest] && !slot_ready[oldest]) ? oldest : !oldest;

  assign oldest_tx   = slot_tx[oldest];
  assign oldest_port = 2'(oldest_tx / 4'(LINKS_PER_PART));
  assign drop        = slot_valid[oldest] && slot_ready[oldest] && !credit_loaded[oldest_tx];
  assign send        = slot_valid[oldest] && slot_ready[oldest] && credit_loaded[oldest_tx]
                    && !(|read_valid);
  assign slot_free   = send || drop;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_forward
    assign forward_valid[p] = send && oldest_port == 2'(p);
  end

  // A forwarded transfer waits for a cycle without read data, so that the
  // four port registers share one bus instead of each selecting its source.
  assign port_link = (|read_valid) ? read_link : 2'(oldest_tx % 4'(LINKS_PER_PART));
  assign port_mask = (|read_valid) ? read_mask : {slot_second[oldest], 1'b1};
  assign port_data = (|read_valid) ? read_data : slot_data[oldest];
  assign forward_idle = slot_count == 2'd0 && !stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid    <= '0;
      slot_ready    <= '0;
      slot_low_done <= '0;
      slot_count    <= '0;
      oldest        <= 1'b0;
    end else begin
      if (take && !slot_free) begin
        slot_count <= slot_count + 2'd1;
      end else if (slot_free && !take) begin
        slot_count <= slot_count - 2'd1;
      end
      if (slot_free) begin
        oldest <= !oldest;
      end

      for (int s = 0; s < SLOTS; s++) begin
        if (take && allocate_slot == 1'(s)) begin
          slot_valid[s]    <= 1'b1;
          slot_ready[s]    <= 1'b0;
          slot_low_done[s] <= 1'b0;
        end else if (slot_free && oldest == 1'(s)) begin
          slot_valid[s] <= 1'b0;
        end else if (stage_leave && !stage_add && stage_slot == 1'(s)) begin
          slot_ready[s] <= 1'b1;
        end else if (sum_valid && fill_slot == 1'(s)) begin
          slot_low_done[s] <= 1'b1;
          slot_ready[s]    <= slot_low_done[s] || !slot_second[s];
        end
      end
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic from_stage;
    logic low_load;
    logic high_load;
    logic low_clock;
    logic high_clock;

    assign from_stage = stage_leave && !stage_add && stage_slot == 1'(s);
    assign low_load   = from_stage || (sum_valid && fill_slot == 1'(s) && !slot_low_done[s]);
    assign high_load  = from_stage || (sum_valid && fill_slot == 1'(s) && slot_low_done[s]);

    always_ff @(posedge clk) begin
      if (take && allocate_slot == 1'(s)) begin
        slot_add[s]    <= route_add[take_route];
        slot_second[s] <= take_second;
        slot_tx[s]     <= take_tx;
      end
    end

    scu_clock_gate u_low_gate (
      .clk         (clk),
      .enable      (low_load),
      .test_enable (test_mode),
      .gclk        (low_clock)
    );

    scu_clock_gate u_high_gate (
      .clk         (clk),
      .enable      (high_load),
      .test_enable (test_mode),
      .gclk        (high_clock)
    );

    logic [63:0] low;
    logic [63:0] high;

    always_ff @(posedge low_clock) begin
      low <= from_stage ? stage_data[63:0] : sum;
    end

    always_ff @(posedge high_clock) begin
      high <= from_stage ? stage_data[127:64] : sum;
    end

    assign slot_data[s] = {high, low};
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) !(take && slot_count == 2'(SLOTS) && !slot_free));
  assert property (@(posedge clk) disable iff (!rst_n) !(sum_valid && !(slot_valid[fill_slot] && slot_add[fill_slot])));

endmodule
