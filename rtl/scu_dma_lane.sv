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
  localparam int POINTER      = $clog2(DEPTH);

  // ===========================================================================
  // Credits in flight and entries held, per link
  // ===========================================================================

  logic [1:0] in_flight [3];
  logic [1:0] in_lane   [3];
  logic [2:0] link_total [3];
  logic [2:0] eligible;
  logic [3:0] lane_total;
  logic [2:0] arrive;
  logic [2:0] leave;
  logic       lane_pop;

  always_comb begin
    lane_total = '0;
    for (int i = 0; i < 3; i++) begin
      link_total[i] = {1'b0, in_flight[i]} + {1'b0, in_lane[i]};
      lane_total    = lane_total + {1'b0, link_total[i]};
      eligible[i]   = credit_want[i] && link_up[i] && link_total[i] < 3'(LINK_CREDITS);
      arrive[i]     = rx_valid && rx_link == 2'(i);
      leave[i]      = lane_pop && head_on_link[i];
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_outstanding
    assign outstanding[2*i +: 2] = in_flight[i] + in_lane[i];
  end

  scu_top_arbiter #(.N(3)) u_credit_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (eligible & {3{lane_total < 4'(DEPTH)}}),
    .advance (1'b1),
    .grant   (credit_grant)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        in_flight[i] <= '0;
        in_lane[i]   <= '0;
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

        if (arrive[i] && !leave[i]) begin
          in_lane[i] <= in_lane[i] + 2'd1;
        end else if (leave[i] && !arrive[i]) begin
          in_lane[i] <= in_lane[i] - 2'd1;
        end
      end
    end
  end

  // ===========================================================================
  // Entries
  // ===========================================================================

  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [1:0]         count;
  logic               skip;
  logic [130:0]       entry [DEPTH];

  logic [DEPTH-1:0] stale;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic         entry_clock;
    logic [130:0] value;
    logic         written;

    assign written = rx_valid && write_pointer == POINTER'(e);

    scu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (written),
      .test_enable (test_mode),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= {rx_link, rx_mask[1], rx_data};
    end

    assign entry[e] = value;

    // An entry whose link goes down stays stale and is dropped at the head,
    // so that no word from before a restart reaches the next move.
    logic was_down;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        was_down <= 1'b0;
      end else if (written) begin
        was_down <= !(|(link_up & (3'b001 << rx_link)));
      end else if (!(|(link_up & (3'b001 << value[130:129])))) begin
        was_down <= 1'b1;
      end
    end

    assign stale[e] = was_down;
  end

  logic [POINTER-1:0] read_after;
  logic [POINTER-1:0] next_read;
  logic [1:0]         next_count;

  assign read_after = (read_pointer == POINTER'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
  assign next_read  = lane_pop ? read_after : read_pointer;
  assign next_count = count + {1'b0, rx_valid} - {1'b0, lane_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      skip          <= 1'b0;
    end else begin
      if (rx_valid) begin
        write_pointer <= (write_pointer == POINTER'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      read_pointer <= next_read;
      count        <= next_count;

      if (lane_pop) begin
        skip <= 1'b0;
      end else if (take_first) begin
        skip <= 1'b1;
      end
    end
  end

  // ===========================================================================
  // Head
  // ===========================================================================

  // Link and mask of the head are prepared for the entry at the read pointer
  // and for the one after it, and the pop picks one of the two at the
  // register. The link is kept one-hot, so the channels and the routes decode
  // nothing. A transfer written into an empty lane is its own next head.
  logic [2:0] stay_tag;
  logic [2:0] after_tag;
  logic [2:0] stay_link;
  logic [2:0] after_link;
  logic       head_pair;
  logic       head_present;
  logic       head_stale;

  assign stay_tag   = (rx_valid && write_pointer == read_pointer) ? {rx_link, rx_mask[1]} : entry[read_pointer][130:128];
  assign after_tag  = (rx_valid && write_pointer == read_after) ? {rx_link, rx_mask[1]} : entry[read_after][130:128];
  assign stay_link  = 3'b001 << stay_tag[2:1];
  assign after_link = 3'b001 << after_tag[2:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_present <= 1'b0;
      head_on_link <= '0;
      head_pair    <= 1'b0;
    end else begin
      head_present <= next_count != 2'd0;
      head_on_link <= lane_pop ? after_link : stay_link;
      head_pair    <= lane_pop ? after_tag[0] : stay_tag[0];
    end
  end

  // The head entry is selected by a one-hot ring that turns with the pop.
  // Each word has its own copy, which the attribute keeps from being merged,
  // so that no select fans out to all 128 bits.
  localparam int COPIES = 2;
  localparam int SLICE  = 128 / COPIES;

  logic [COPIES-1:0][DEPTH-1:0] head_select;
  logic [127:0]                 head;

  for (genvar k = 0; k < COPIES; k++) begin : g_head_select
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_select[k] <= DEPTH'(1);
      end else if (lane_pop) begin
        head_select[k] <= {head_select[k][DEPTH-2:0], head_select[k][DEPTH-1]};
      end
    end
  end

  for (genvar k = 0; k < COPIES; k++) begin : g_head
    always_comb begin
      head[SLICE*k +: SLICE] = '0;
      for (int e = 0; e < DEPTH; e++) begin
        head[SLICE*k +: SLICE] = head[SLICE*k +: SLICE]
                               | ({SLICE{head_select[k][e]}} & entry[e][SLICE*k +: SLICE]);
      end
    end
  end

  // Stale head, dropped by the lane itself
  assign head_stale = |(head_select[0] & stale) || |(head_on_link & ~link_up);
  assign head_valid = head_present && !head_stale;
  assign lane_pop   = pop || (head_present && head_stale);

  assign head_second = head_pair && !skip;
  assign head_word1  = head[127:64];
  assign head_word0  = skip ? head_word1 : head[63:0];

  // Word taken into the holding register of the head's channel
  assign head_hold_word = keep_second ? head_word1 : head_word0;

  // ===========================================================================
  // Checks
  // ===========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) !(rx_valid && count == 2'(DEPTH)));
  assert property (@(posedge clk) disable iff (!rst_n) !((pop || take_first) && !head_valid));
  assert property (@(posedge clk) disable iff (!rst_n) lane_total <= 4'(DEPTH));

  // Entries counted per link match the lane, which holds at most DEPTH
  assert property (@(posedge clk) disable iff (!rst_n)
    4'(in_lane[0]) + 4'(in_lane[1]) + 4'(in_lane[2]) == 4'(count));
  assert property (@(posedge clk) disable iff (!rst_n)
    4'(in_lane[0]) + 4'(in_lane[1]) + 4'(in_lane[2]) <= 4'(DEPTH));

  // Every copy of the head select points at the read pointer's entry
  for (genvar k = 0; k < COPIES; k++) begin : g_select_check
    assert property (@(posedge clk) disable iff (!rst_n) head_select[k] == DEPTH'(1) << read_pointer);
  end

  // Credits and entries of a link stay within its own share
  for (genvar i = 0; i < 3; i++) begin : g_share
    assert property (@(posedge clk) disable iff (!rst_n) link_total[i] <= 3'(LINK_CREDITS));
  end

endmodule
