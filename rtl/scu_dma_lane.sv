// =============================================================================
// scu_dma_lane.sv - write FIFO lane and receive credits of a partition
// =============================================================================

module scu_dma_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // Receive transfer at the partition pins
  input  logic         rx_valid,
  input  logic [1:0]   rx_link,
  input  logic [1:0]   rx_mask,
  input  logic [127:0] rx_data,

  input  logic [2:0]   link_up,

  // Credits
  input  logic [2:0]   credit_want,
  output logic [2:0]   credit_grant,
  output logic [5:0]   outstanding,

  // Takers of each link, a route or the receive channel
  input  logic [2:0]   take_ready,
  input  logic [2:0]   take_lone,

  // Head transfer
  output logic         head_valid,
  output logic [2:0]   head_on_link,
  output logic         head_second,
  output logic [63:0]  head_word0,
  output logic [63:0]  head_word1,
  output logic [63:0]  head_hold_word,
  input  logic         keep_second,
  input  logic         take_first,
  input  logic         pop
);

  // One credit and one entry per link. A credit stays out for about 6 core
  // cycles of the receive loop against the 14 in which a link fills a
  // transfer, so one keeps pace. A link can hold no more than its own entry,
  // so a link whose far end is silent parks one credit at most and never
  // takes the room of another link.
  localparam int DEPTH        = 3;
  localparam int LINK_CREDITS = 1;

  // ===========================================================================
  // Credits in flight, per link
  // ===========================================================================

  logic [1:0]       in_flight [3];
  logic [2:0]       link_total [3];
  logic [2:0]       eligible;
  logic [2:0]       arrive;
  logic [DEPTH-1:0] filled;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      link_total[i] = {1'b0, in_flight[i]} + {2'b00, filled[i]};
      eligible[i]   = credit_want[i] && link_up[i] && link_total[i] < 3'(LINK_CREDITS);
      arrive[i]     = rx_valid && rx_link == 2'(i);
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_outstanding
    assign outstanding[2*i +: 2] = in_flight[i] + {1'b0, filled[i]};
  end

  scu_top_arbiter #(.N(3)) u_credit_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (eligible),
    .advance (1'b1),
    .grant   (credit_grant)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        in_flight[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        // The partition drops its credits for a link that is down
        if (!link_up[i]) begin
          in_flight[i] <= '0;
        end else if (credit_grant[i] && !arrive[i]) begin
          in_flight[i] <= in_flight[i] + 2'd1;
        end else if (arrive[i] && !credit_grant[i] && in_flight[i] != 2'd0) begin
          in_flight[i] <= in_flight[i] - 2'd1;
        end
      end
    end
  end

  // ===========================================================================
  // Entries, one per link
  // ===========================================================================

  // Each link owns its entry, so a transfer whose taker cannot take it yet
  // waits there while the entries of the other links leave. An entry whose
  // link goes down is dropped in place, so that no word from before a
  // restart reaches the next move.
  logic [DEPTH-1:0] pair;
  logic [DEPTH-1:0] skip;
  logic [DEPTH-1:0] stale;
  logic [DEPTH-1:0] leave;
  logic [DEPTH-1:0] live_next;
  logic [DEPTH-1:0] pair_next;
  logic [DEPTH-1:0] skip_next;
  logic [128:0]     entry [DEPTH];
  logic [2:0]       head_at;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         entry_clock;
    logic [128:0] value;
    logic         was_down;

    scu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (arrive[e]),
      .test_enable (test_mode),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= {rx_mask[1], rx_data};
    end

    assign entry[e] = value;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        filled[e]   <= 1'b0;
        pair[e]     <= 1'b0;
        skip[e]     <= 1'b0;
        was_down    <= 1'b0;
      end else begin
        filled[e] <= live_next[e];
        pair[e]   <= pair_next[e];

        if (arrive[e]) begin
          was_down <= !link_up[e];
        end else if (!link_up[e]) begin
          was_down <= 1'b1;
        end

        skip[e] <= skip_next[e];
      end
    end

    assign stale[e]     = was_down || !link_up[e];
    assign leave[e]     = filled[e] && ((pop && head_at[e]) || stale[e]);
    assign live_next[e] = arrive[e] || (filled[e] && !leave[e]);
    assign pair_next[e] = arrive[e] ? rx_mask[1] : pair[e];
    assign skip_next[e] = !(arrive[e] || leave[e]) && (skip[e] || (take_first && head_at[e]));
  end

  // ===========================================================================
  // Head
  // ===========================================================================

  // The head stays on its entry while the entry's taker is ready for it, or
  // while no taker is ready. Otherwise it moves, in turn, to an entry whose
  // taker is ready, or to any held entry when its own has left. The choice
  // is registered and kept one-hot, so the takers decode nothing.
  logic [DEPTH-1:0] lone;
  logic [DEPTH-1:0] ready;
  logic [DEPTH-1:0] candidates;
  logic [DEPTH-1:0] after_head;
  logic [DEPTH-1:0] turn;
  logic [DEPTH-1:0] choice;
  logic [DEPTH-1:0] next_head;
  logic             keep;
  logic             head_present;
  logic             head_pair;

  assign lone       = ~pair_next | skip_next;
  assign ready      = take_ready | (take_lone & lone);
  assign candidates = (|(live_next & ready)) ? live_next & ready : live_next;
  assign after_head = ~(head_at | (head_at - DEPTH'(1)));
  assign turn       = (|(candidates & after_head)) ? candidates & after_head : candidates;
  assign choice     = turn & ~(turn - DEPTH'(1));
  assign keep       = |(head_at & live_next & (ready | {DEPTH{~|(live_next & ready)}}));
  assign next_head  = keep ? head_at : choice;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_present <= 1'b0;
      head_on_link <= '0;
      head_pair    <= 1'b0;
    end else begin
      head_present <= |next_head;
      head_on_link <= next_head;
      head_pair    <= |(next_head & pair_next);
    end
  end

  // Each word has its own copy of the head select, which the attribute keeps
  // from being merged, so that no select fans out to all 128 bits.
  localparam int COPIES = 2;
  localparam int SLICE  = 128 / COPIES;

  logic [COPIES-1:0][DEPTH-1:0] head_select;
  logic [127:0]                 head;

  for (genvar k = 0; k < COPIES; k++) begin : g_head_select
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_select[k] <= '0;
      end else begin
        head_select[k] <= next_head;
      end
    end
  end

  assign head_at = head_on_link;

  for (genvar k = 0; k < COPIES; k++) begin : g_head
    always_comb begin
      head[SLICE*k +: SLICE] = '0;
      for (int e = 0; e < DEPTH; e++) begin
        head[SLICE*k +: SLICE] = head[SLICE*k +: SLICE]
                               | ({SLICE{head_select[k][e]}} & entry[e][SLICE*k +: SLICE]);
      end
    end
  end

  logic head_skip;

  assign head_skip   = |(head_at & skip);
  assign head_valid  = head_present && !(|(head_at & stale));
  assign head_second = head_pair && !head_skip;
  assign head_word1  = head[127:64];
  assign head_word0  = head_skip ? head_word1 : head[63:0];

  // Word taken into the holding register of the head's channel
  assign head_hold_word = keep_second ? head_word1 : head_word0;

  // ===========================================================================
  // Checks
  // ===========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) !(rx_valid && rx_link == 2'd3));
  assert property (@(posedge clk) disable iff (!rst_n) !((pop || take_first) && !head_valid));
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(head_on_link));

  // A link never has a second transfer while its entry holds one
  for (genvar i = 0; i < 3; i++) begin : g_share
    assert property (@(posedge clk) disable iff (!rst_n) !(arrive[i] && filled[i] && !leave[i]));
    assert property (@(posedge clk) disable iff (!rst_n) link_total[i] <= 3'(LINK_CREDITS));
  end

  // Every copy of the head select follows the head
  for (genvar k = 0; k < COPIES; k++) begin : g_select_check
    assert property (@(posedge clk) disable iff (!rst_n) head_select[k] == head_on_link);
  end

endmodule
