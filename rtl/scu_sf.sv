// =============================================================================
// scu_sf.sv - store-and-forward routes with the shared FP64 adder
// =============================================================================

module scu_sf
  import scu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  // Write FIFO lane heads and receive credits
  input  logic [PARTITIONS-1:0]         head_valid,
  input  logic [PARTITIONS-1:0][2:0]    head_on_link,
  input  logic [PARTITIONS-1:0]         head_second,
  input  logic [PARTITIONS-1:0][63:0]   head_word0,
  input  logic [PARTITIONS-1:0][63:0]   head_word1,
  input  logic [PARTITIONS-1:0][5:0]    outstanding,
  output logic [PARTITIONS-1:0]         head_pop,
  output logic [LINKS-1:0]              route_open,
  output logic [LINKS-1:0]              credit_want,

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

  // Read data towards the partition ports
  input  logic [PARTITIONS-1:0]         read_valid,
  input  logic [1:0]                    read_link,
  input  logic [1:0]                    read_mask,
  input  logic [127:0]                  read_data,

  // Partition port bus, read data or a forwarded transfer
  output logic                          read_hold,
  output logic [PARTITIONS-1:0]         forward_valid,
  output logic [1:0]                    port_link,
  output logic [1:0]                    port_mask,
  output logic [127:0]                  port_data
);

  localparam int ROUTES  = 4;
  localparam int ROOM    = 2;
  localparam int LATENCY = 5;

  // ===========================================================================
  // Receive links of the routes
  // ===========================================================================

  logic [ROUTES-1:0][LINKS-1:0]      rx_select;
  logic [ROUTES-1:0][PARTITIONS-1:0] rx_part;
  logic [ROUTES-1:0]                 active;
  logic [ROUTES-1:0][1:0]            expected;
  logic [ROUTES-1:0]                 head_second_r;
  logic [ROUTES-1:0][127:0]          head_data;
  logic [LINKS-1:0][1:0]             link_outstanding;
  logic [LINKS-1:0]                  link_head;

  for (genvar l = 0; l < LINKS; l++) begin : g_link
    assign link_outstanding[l] = outstanding[l / LINKS_PER_PART][2*(l % LINKS_PER_PART) +: 2];
    assign link_head[l]        = head_valid[l / LINKS_PER_PART] && head_on_link[l / LINKS_PER_PART][l % LINKS_PER_PART];
  end

  for (genvar r = 0; r < ROUTES; r++) begin : g_rx
    for (genvar l = 0; l < LINKS; l++) begin : g_select
      assign rx_select[r][l] = route_hit[l] && route_index[l] == 2'(r);
    end

    for (genvar p = 0; p < PARTITIONS; p++) begin : g_part
      assign rx_part[r][p] = |rx_select[r][LINKS_PER_PART*p +: LINKS_PER_PART];
    end

    assign active[r] = |rx_select[r];

    always_comb begin
      expected[r]     = '0;
      head_second_r[r] = 1'b0;
      head_data[r]     = '0;
      for (int l = 0; l < LINKS; l++) begin
        expected[r] = expected[r] | ({2{rx_select[r][l]}} & link_outstanding[l]);
      end
      for (int p = 0; p < PARTITIONS; p++) begin
        head_second_r[r] = head_second_r[r] | (rx_part[r][p] & head_second[p]);
        head_data[r]     = head_data[r] | ({128{rx_part[r][p]}} & {head_word1[p], head_word0[p]});
      end
    end
  end

  // ===========================================================================
  // Route state
  // ===========================================================================

  logic [ROUTES-1:0][3:0]        tx_link;
  logic [ROUTES-1:0][LINKS-1:0]  tx_select;
  logic [ROUTES-1:0][1:0]        held;
  logic [ROUTES-1:0]             first;
  logic [ROUTES-1:0]             next;
  logic [ROUTES-1:0][ROOM-1:0]   valid;
  logic [ROUTES-1:0][ROOM-1:0]   second;
  logic [ROUTES-1:0][ROOM-1:0]   low_wait;
  logic [ROUTES-1:0][ROOM-1:0]   high_wait;
  logic [ROUTES-1:0][ROOM-1:0]   low_due;
  logic [ROUTES-1:0][ROOM-1:0]   high_due;
  logic [ROUTES-1:0][ROOM-1:0]   complete;
  logic [ROUTES-1:0][1:0]        filled;
  logic [ROUTES-1:0]             steady;
  logic [ROUTES-1:0]             empty;
  logic [ROUTES-1:0]             take;
  logic [ROUTES-1:0][ROOM-1:0]   valid_next;
  logic [ROUTES-1:0]             free_next;
  logic [LINKS-1:0]              open_q;
  logic [LINKS-1:0][1:0]         open_index;
  logic [LINKS-1:0]              link_open;
  logic [ROUTES-1:0]             tx_loaded;
  logic [ROUTES-1:0]             tx_open;
  logic [ROUTES-1:0]             want_credit;
  logic [ROUTES-1:0]             take_credit;
  logic [ROUTES-1:0]             rx_want;
  logic [ROUTES-1:0]             ready;
  logic [ROUTES-1:0]             send;

  for (genvar r = 0; r < ROUTES; r++) begin : g_state
    for (genvar e = 0; e < ROOM; e++) begin : g_complete
      assign complete[r][e] = valid[r][e] && !(low_wait[r][e] || high_wait[r][e] || low_due[r][e] || high_due[r][e]);
    end

    assign tx_select[r] = (tx_link[r] < 4'(LINKS)) ? LINKS'(1) << tx_link[r] : '0;
    assign tx_loaded[r] = |(tx_select[r] & credit_loaded);
    assign tx_open[r]   = |(tx_select[r] & credit_loaded & link_up);
    assign filled[r]    = {1'b0, valid[r][0]} + {1'b0, valid[r][1]};
    assign empty[r]     = held[r] == '0 && valid[r] == '0;
    assign steady[r]    = active[r] && tx_link[r] == route_tx_link[r];

    assign take[r] = |(rx_select[r] & link_head & link_open);

    for (genvar e = 0; e < ROOM; e++) begin : g_next
      assign valid_next[r][e] = (take[r] && next[r] == 1'(e)) || (valid[r][e] && !(send[r] && first[r] == 1'(e)));
    end
    assign free_next[r] = !valid_next[r][next[r] ^ take[r]];

    // An rx_credit only for a free entry, and a send credit only for a
    // transfer in an entry, taken in the cycle after the take. A route with
    // nothing to forward then holds none of its send link's credits, which
    // that link's send channel needs at long read latencies.
    assign want_credit[r] = tx_loaded[r] && held[r] < filled[r];
    assign rx_want[r]     = steady[r] && tx_loaded[r] && expected[r] == '0 && filled[r] < 2'(ROOM);
    assign ready[r]       = complete[r][first[r]] && held[r] != '0 && tx_open[r];
  end

  // The head of a lane leaves for its route on a registered flag of the
  // route's free entry, so that the lane's pop does not wait on the route's
  // state across the strip. The flag holds only for the route that it was
  // made for, so a change of the link's route closes it for one cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q     <= '0;
      open_index <= '0;
    end else begin
      for (int l = 0; l < LINKS; l++) begin
        open_q[l]     <= free_next[route_index[l]];
        open_index[l] <= route_index[l];
      end
    end
  end

  for (genvar l = 0; l < LINKS; l++) begin : g_open
    assign link_open[l] = open_q[l] && open_index[l] == route_index[l];
  end

  assign route_open = link_open;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_pop
    assign head_pop[p] = |(route_hit[LINKS_PER_PART*p +: LINKS_PER_PART]
                           & link_head[LINKS_PER_PART*p +: LINKS_PER_PART]
                           & link_open[LINKS_PER_PART*p +: LINKS_PER_PART]);
  end

  // A route with the lowest number takes a credit of a send link that
  // another route shares in the same cycle
  always_comb begin
    for (int r = 0; r < ROUTES; r++) begin
      take_credit[r] = want_credit[r] && |(tx_select[r] & credit_spare);
      for (int s = 0; s < ROUTES; s++) begin
        if (s < r && tx_link[s] == tx_link[r]) begin
          take_credit[r] = take_credit[r] && !want_credit[s];
        end
      end
    end
  end

  always_comb begin
    route_take  = '0;
    credit_want = '0;
    for (int r = 0; r < ROUTES; r++) begin
      route_take  = route_take | ({LINKS{take_credit[r]}} & tx_select[r]);
      credit_want = credit_want | ({LINKS{rx_want[r]}} & rx_select[r]);
    end
  end

  // Words counted a cycle after the take, so that the count does not wait
  // on the lane heads across the strip
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      route_words <= '0;
    end else begin
      for (int r = 0; r < ROUTES; r++) begin
        route_words[r] <= take[r] ? {head_second_r[r], !head_second_r[r]} : 2'd0;
      end
    end
  end

  // The send link is kept while the route holds a credit or a word, so
  // that each credit is spent on the link it came from
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_link <= '0;
      held    <= '0;
    end else begin
      for (int r = 0; r < ROUTES; r++) begin
        if (empty[r]) begin
          tx_link[r] <= route_tx_link[r];
        end

        if (!tx_loaded[r]) begin
          held[r] <= '0;
        end else begin
          held[r] <= held[r] + 2'(take_credit[r]) - 2'(send[r]);
        end
      end
    end
  end

  // ===========================================================================
  // Adder issue, one word a cycle, oldest word of a route first
  // ===========================================================================

  logic [ROUTES-1:0]           add_request;
  logic [ROUTES-1:0]           add_grant;
  logic [ROUTES-1:0]           add_entry;
  logic [ROUTES-1:0]           add_high;
  logic [ROUTES-1:0][ROOM-1:0] waiting;

  for (genvar r = 0; r < ROUTES; r++) begin : g_wait
    assign waiting[r]     = low_wait[r] | high_wait[r];
    assign add_request[r] = |waiting[r];
    assign add_entry[r]   = waiting[r][first[r]] ? first[r] : !first[r];
    assign add_high[r]    = !low_wait[r][add_entry[r]];
  end

  scu_top_arbiter #(.N(ROUTES)) u_add_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (add_request),
    .advance (1'b1),
    .grant   (add_grant)
  );

  logic                               issue_valid;
  logic [ROUTES-1:0]                  issue_route;
  logic [ROUTES-1:0][ROOM-1:0][1:0]   issue_select;
  logic [3:0]                         issue_tag;
  logic [LATENCY-1:0][3:0]            pipe_tag;

  logic [3:0] issue_terms [ROUTES*ROOM];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_route <= '0;
    end else begin
      issue_valid <= |add_request;
      issue_route <= add_grant;
    end
  end

  // Per-entry terms are built in generate loops, so that every index into
  // the multi-dimensional selects is constant
  for (genvar r = 0; r < ROUTES; r++) begin : g_issue
    for (genvar e = 0; e < ROOM; e++) begin : g_entry
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          issue_select[r][e] <= 2'b00;
        end else begin
          issue_select[r][e][0] <= add_grant[r] && add_entry[r] == 1'(e) && !add_high[r];
          issue_select[r][e][1] <= add_grant[r] && add_entry[r] == 1'(e) && add_high[r];
        end
      end

      assign issue_terms[r*ROOM + e] = ({4{issue_select[r][e][0]}} & 4'({2'(r), 1'(e), 1'b0}))
                                     | ({4{issue_select[r][e][1]}} & 4'({2'(r), 1'(e), 1'b1}));
    end
  end

  always_comb begin
    issue_tag = '0;
    for (int i = 0; i < ROUTES*ROOM; i++) begin
      issue_tag = issue_tag | issue_terms[i];
    end
  end

  // The adder's latency is fixed, so each sum finds its half by a tag that
  // travels beside it
  always_ff @(posedge clk) begin
    pipe_tag <= {pipe_tag[LATENCY-2:0], issue_tag};
  end

  // ===========================================================================
  // Entries, two per route
  // ===========================================================================

  logic [ROUTES-1:0][ROOM-1:0][63:0] low;
  logic [ROUTES-1:0][ROOM-1:0][63:0] high;
  logic [63:0]                       adder_a;
  logic [63:0]                       adder_b;
  logic [63:0]                       sum;
  logic                              sum_valid;
  logic [ROUTES-1:0][ROOM-1:0][1:0]  sum_load;

  for (genvar r = 0; r < ROUTES; r++) begin : g_route
    for (genvar e = 0; e < ROOM; e++) begin : g_entry
      logic fill;
      logic low_load;
      logic high_load;
      logic low_clock;
      logic high_clock;

      assign fill           = take[r] && next[r] == 1'(e);
      assign sum_load[r][e] = {2{sum_valid}} & {pipe_tag[LATENCY-1] == 4'({2'(r), 1'(e), 1'b1}),
                                                pipe_tag[LATENCY-1] == 4'({2'(r), 1'(e), 1'b0})};
      assign low_load       = fill || sum_load[r][e][0];
      assign high_load      = fill || sum_load[r][e][1];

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

      logic [63:0] low_word;
      logic [63:0] high_word;

      always_ff @(posedge low_clock) begin
        low_word <= sum_load[r][e][0] ? sum : head_data[r][63:0];
      end

      always_ff @(posedge high_clock) begin
        high_word <= sum_load[r][e][1] ? sum : head_data[r][127:64];
      end

      assign low[r][e]  = low_word;
      assign high[r][e] = high_word;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          valid[r][e]     <= 1'b0;
          second[r][e]    <= 1'b0;
          low_wait[r][e]  <= 1'b0;
          high_wait[r][e] <= 1'b0;
          low_due[r][e]   <= 1'b0;
          high_due[r][e]  <= 1'b0;
        end else begin
          if (fill) begin
            valid[r][e]     <= 1'b1;
            second[r][e]    <= head_second_r[r];
            low_wait[r][e]  <= route_add[r];
            high_wait[r][e] <= route_add[r] && head_second_r[r];
          end else if (send[r] && first[r] == 1'(e)) begin
            valid[r][e] <= 1'b0;
          end

          if (add_grant[r] && add_entry[r] == 1'(e)) begin
            if (add_high[r]) begin
              high_wait[r][e] <= 1'b0;
              high_due[r][e]  <= 1'b1;
            end else begin
              low_wait[r][e] <= 1'b0;
              low_due[r][e]  <= 1'b1;
            end
          end

          if (sum_load[r][e][0]) begin
            low_due[r][e] <= 1'b0;
          end
          if (sum_load[r][e][1]) begin
            high_due[r][e] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first[r] <= 1'b0;
        next[r]  <= 1'b0;
      end else begin
        if (take[r]) begin
          next[r] <= !next[r];
        end
        if (send[r]) begin
          first[r] <= !first[r];
        end
      end
    end
  end

  // Operands from registered selects, so that no arbiter sits in front of
  // the adder's first stage
  logic [63:0] operand_terms [ROUTES*ROOM];

  for (genvar r = 0; r < ROUTES; r++) begin : g_operand
    for (genvar e = 0; e < ROOM; e++) begin : g_entry
      assign operand_terms[r*ROOM + e] = ({64{issue_select[r][e][0]}} & low[r][e])
                                       | ({64{issue_select[r][e][1]}} & high[r][e]);
    end
  end

  always_comb begin
    adder_a = '0;
    adder_b = '0;
    for (int r = 0; r < ROUTES; r++) begin
      adder_b = adder_b | ({64{issue_route[r]}} & route_operand[r]);
    end
    for (int i = 0; i < ROUTES*ROOM; i++) begin
      adder_a = adder_a | operand_terms[i];
    end
  end

  scu_fp64_add u_adder (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (issue_valid),
    .in_a      (adder_a),
    .in_b      (adder_b),
    .out_valid (sum_valid),
    .out_sum   (sum)
  );

  // ===========================================================================
  // Forwarded transfers
  // ===========================================================================

  // The route to send next is chosen a cycle ahead and kept while read data
  // holds the bus, which keeps the arbiter off the data select. A transfer
  // kept by read data lowers RREADY for one cycle, which frees the bus two
  // cycles later, so read data that streams in every cycle cannot starve
  // a route.
  logic [ROUTES-1:0] pick;
  logic [ROUTES-1:0] pick_grant;
  logic              pick_keep;
  logic              bus_free;
  logic              sending;

  assign bus_free  = !(|read_valid);
  assign send      = pick & ready & {ROUTES{bus_free}};
  assign sending   = |send;
  assign pick_keep = |(pick & ready) && !bus_free;
  assign read_hold = pick_keep;

  scu_top_arbiter #(.N(ROUTES)) u_send_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (ready & ~send),
    .advance (!pick_keep),
    .grant   (pick_grant)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick <= '0;
    end else if (!pick_keep) begin
      pick <= pick_grant;
    end
  end

  logic [3:0]   send_tx;
  logic         send_second;
  logic [127:0] send_data;

  logic         send_picked [ROUTES*ROOM];
  logic         send_seconds [ROUTES*ROOM];
  logic [127:0] send_terms [ROUTES*ROOM];

  for (genvar r = 0; r < ROUTES; r++) begin : g_send
    for (genvar e = 0; e < ROOM; e++) begin : g_entry
      assign send_picked[r*ROOM + e]  = pick[r] && first[r] == 1'(e);
      assign send_seconds[r*ROOM + e] = send_picked[r*ROOM + e] && second[r][e];
      assign send_terms[r*ROOM + e]   = {128{send_picked[r*ROOM + e]}} & {high[r][e], low[r][e]};
    end
  end

  always_comb begin
    send_tx     = '0;
    send_second = 1'b0;
    send_data   = '0;
    for (int r = 0; r < ROUTES; r++) begin
      send_tx = send_tx | ({4{pick[r]}} & tx_link[r]);
    end
    for (int i = 0; i < ROUTES*ROOM; i++) begin
      send_second = send_second | send_seconds[i];
      send_data   = send_data | send_terms[i];
    end
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_forward
    assign forward_valid[p] = sending && send_tx / 4'(LINKS_PER_PART) == 4'(p);
  end

  // A forwarded transfer waits for a cycle without read data, so that the
  // four port registers share one bus instead of each selecting its source.
  assign port_link = bus_free ? 2'(send_tx % 4'(LINKS_PER_PART)) : read_link;
  assign port_mask = bus_free ? {send_second, 1'b1} : read_mask;
  assign port_data = bus_free ? send_data : read_data;

  // ===========================================================================
  // Checks
  // ===========================================================================

  for (genvar r = 0; r < ROUTES; r++) begin : g_check
    assert property (@(posedge clk) disable iff (!rst_n) held[r] <= filled[r]);
    assert property (@(posedge clk) disable iff (!rst_n) !(take[r] && valid[r][next[r]]));
    assert property (@(posedge clk) disable iff (!rst_n) !(send[r] && held[r] == '0));

    // A sum lands only in a half that waits for it
    for (genvar e = 0; e < ROOM; e++) begin : g_sum
      assert property (@(posedge clk) disable iff (!rst_n) !(sum_load[r][e][0] && !low_due[r][e]));
      assert property (@(posedge clk) disable iff (!rst_n) !(sum_load[r][e][1] && !high_due[r][e]));
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(send));

  // A kept transfer reaches the bus within two cycles
  assert property (@(posedge clk) disable iff (!rst_n)
    !(pick_keep && $past(pick_keep) && $past(pick_keep, 2)));

endmodule
