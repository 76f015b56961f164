// =============================================================================
// scu_dma_recv.sv - receive DMA channel, link to memory
// =============================================================================

module scu_dma_recv (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        start,
  input  logic [6:0]  start_descriptor,
  input  logic        link_up,

  // Descriptor memory
  output logic        fetch_request,
  output logic [7:0]  fetch_entry,
  input  logic        fetch_grant,
  input  logic        fetch_valid,
  input  logic [63:0] fetch_data,
  input  logic        fetch_empty,

  // Beat walk
  output logic        base_load,
  output logic        size_load,
  output logic        step,
  input  logic [1:0]  beat_mask,
  input  logic        next_pair,
  input  logic [2:0]  words_ahead,
  input  logic        beat_hold,
  input  logic        walk_end,

  // Head transfer of the write FIFO lane, for this link
  input  logic        in_valid,
  input  logic        in_second,
  input  logic [63:0] in_hold_word,
  output logic        in_keep_second,
  output logic        in_take_first,
  output logic        in_pop,
  output logic        take_ready,
  output logic        take_lone,

  // Beat packing
  output logic        pack_request,
  input  logic        pack_grant,
  output logic        held_valid,
  output logic [63:0] held_word,

  // Receive credits
  input  logic [1:0]  outstanding,
  output logic        credit_want,

  // Write responses
  input  logic        write_response,
  input  logic        write_error,

  // Status
  output logic        busy,
  output logic        done,
  output logic        link_reset,
  output logic        axi_error,
  output logic [6:0]  descriptor,
  output logic        words_clear,
  output logic [1:0]  words_add,
  output logic        move_end
);

  // Four responses cover a 16-cycle write latency at line rate
  localparam int RESPONSES = 4;

  logic        begin_move;
  logic        stopping;
  logic        stop_link;
  logic        link_was_up;
  logic        link_fall;
  logic        stop_now;
  logic        walking;
  logic        in_walk;
  logic        beat_ready;
  logic        single;
  logic        emit;
  logic        keep_second;
  logic        absorb;
  logic        drop;
  logic        capture;
  logic [3:0]  claimed;
  logic [2:0]  response_count;
  logic        response_room;

  // ===========================================================================
  // Descriptor sequence
  // ===========================================================================

  scu_dma_desc u_desc (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (begin_move),
    .start_descriptor (start_descriptor),
    .abort            (stop_now),
    .fetch_request    (fetch_request),
    .fetch_entry      (fetch_entry),
    .fetch_grant      (fetch_grant),
    .fetch_valid      (fetch_valid),
    .fetch_data       (fetch_data),
    .fetch_empty      (fetch_empty),
    .base_load        (base_load),
    .size_load        (size_load),
    .walk_end         (walk_end),
    .in_walk          (in_walk),
    .walking          (walking),
    .descriptor       (descriptor)
  );

  assign beat_ready = in_walk && !beat_hold;

  // ===========================================================================
  // Packing decision for a granted cycle
  // ===========================================================================

  // A single beat with a held word is the carried word of the last move and
  // is written without any input.
  assign single       = beat_mask != 2'b11;
  assign emit         = single || held_valid || in_second;
  assign step         = pack_grant && emit;
  assign keep_second  = pack_grant && in_valid && !(single && held_valid)
                     && (held_valid || single) && in_second && next_pair;

  assign response_room = response_count != 3'(RESPONSES);
  assign pack_request  = busy && !stopping && beat_ready && response_room
                      && (in_valid || (single && held_valid));

  // ===========================================================================
  // Words that arrive with nothing to pack them into
  // ===========================================================================

  // An idle or finished channel keeps a lone word for its next move, and a
  // stopping one drops what arrives. Any other transfer stays in the lane's
  // entry of the link until the next move walks, so that it is written whole
  // and in order.
  assign absorb  = in_valid && !(busy && !stopping && walking);
  assign drop    = absorb && busy && stopping;
  assign capture = absorb && !(busy && stopping) && !held_valid && link_up && !in_second;

  assign take_ready = busy && (stopping || (beat_ready && response_room));
  assign take_lone  = !(busy && (stopping || walking)) && !held_valid && link_up;

  always_comb begin
    in_take_first = 1'b0;
    in_pop        = 1'b0;
    if (drop || capture) begin
      in_pop = 1'b1;
    end else if (absorb) begin
      in_pop = 1'b0;
    end else if (pack_grant && in_valid && !(single && held_valid)) begin
      if (!single && !held_valid) begin
        in_pop = 1'b1;
      end else if (in_second && !next_pair) begin
        in_take_first = 1'b1;
      end else begin
        in_pop = 1'b1;
      end
    end
  end

  // ===========================================================================
  // Holding register
  // ===========================================================================

  logic held_load;
  logic held_clock;

  assign in_keep_second = keep_second;
  assign held_load      = capture || keep_second || (pack_grant && !single && !held_valid && !in_second);

  scu_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_load),
    .test_enable (test_mode),
    .gclk        (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_word <= in_hold_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (!link_up || (busy && stopping)) begin
      held_valid <= 1'b0;
    end else if (held_load) begin
      held_valid <= 1'b1;
    end else if (step) begin
      held_valid <= 1'b0;
    end
  end

  // ===========================================================================
  // Receive credits
  // ===========================================================================

  // Every credit may bring two words, so a credit is asked for only while
  // the words of the descriptor exceed the held word and two per credit out.
  assign claimed     = {3'd0, held_valid} + {1'b0, outstanding, 1'b0};
  assign credit_want = busy && !stopping && link_up && beat_ready && ({1'b0, words_ahead} > claimed);

  // ===========================================================================
  // Write responses, oldest first
  // ===========================================================================

  logic [RESPONSES-1:0] response_pair;
  logic                 response_good;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_count <= '0;
      response_pair  <= '0;
    end else begin
      if (step && !write_response) begin
        response_count <= response_count + 3'd1;
      end else if (write_response && !step) begin
        response_count <= response_count - 3'd1;
      end

      for (int i = 0; i < RESPONSES; i++) begin
        if (write_response && step && 3'(i) == response_count - 3'd1) begin
          response_pair[i] <= !single;
        end else if (write_response) begin
          response_pair[i] <= (i == RESPONSES - 1) ? 1'b0 : response_pair[i+1];
        end else if (step && 3'(i) == response_count) begin
          response_pair[i] <= !single;
        end
      end
    end
  end

  assign response_good = write_response && !write_error && busy;
  assign words_clear   = begin_move;
  assign words_add     = response_good ? {response_pair[0], !response_pair[0]} : 2'd0;

  // ===========================================================================
  // Move control
  // ===========================================================================

  assign begin_move = start && !busy;
  assign link_fall  = link_was_up && !link_up;
  assign stop_now   = busy && !stopping && (link_fall || (write_response && write_error));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_was_up <= 1'b0;
      busy        <= 1'b0;
      stopping    <= 1'b0;
      stop_link   <= 1'b0;
      done        <= 1'b0;
      link_reset  <= 1'b0;
      axi_error   <= 1'b0;
      move_end    <= 1'b0;
    end else begin
      link_was_up <= link_up;
      move_end    <= 1'b0;

      if (begin_move) begin
        busy       <= 1'b1;
        done       <= 1'b0;
        link_reset <= 1'b0;
        axi_error  <= 1'b0;
      end else if (stop_now) begin
        stopping  <= 1'b1;
        stop_link <= link_fall;
      end else if (busy && response_count == 3'd0 && (stopping || !walking)) begin
        busy       <= 1'b0;
        stopping   <= 1'b0;
        done       <= !stopping;
        link_reset <= stopping && stop_link;
        axi_error  <= stopping && !stop_link;
        move_end   <= 1'b1;
      end
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) !(write_response && response_count == 3'd0 && !step));
  assert property (@(posedge clk) disable iff (!rst_n) !(in_take_first && in_pop));

endmodule
