// =============================================================================
// scu_far_end.sv - far end of one torus link
// =============================================================================

module scu_far_end
  import scu_pkg::*;
  import scu_tb_pkg::*;
#(
  parameter int LINK        = 0,
  parameter bit STARTS_LINK = 0
)(
  input  logic        clk,

  // Beats from the SCU (its phy_tx) and to the SCU (its phy_rx)
  input  logic        from_scu_valid,
  input  logic        from_scu_sop,
  input  logic [15:0] from_scu_data,
  output logic        to_scu_valid,
  output logic        to_scu_sop,
  output logic [15:0] to_scu_data
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESEND_TIMEOUT = 96;
  localparam int MODE_REPEAT    = 48;
  localparam int STALE_DELAY    = 120;
  localparam int BUFFER_WORDS   = 48;
  localparam int CABLE_MAX      = 32;

  typedef enum logic [1:0] {RESYNC, WAIT, NORMAL} mode_t;

  typedef struct packed {
    logic        valid;
    logic        sop;
    logic [15:0] data;
    logic        measure;
  } beat_t;

  typedef struct {
    logic [63:0] word;
    int          index;
    bit          sent_before;
  } entry_t;

  longint      cycle = 0;

  // ---------------------------------------------------------------------------
  // Protocol state
  // ---------------------------------------------------------------------------

  // The far end powers up in WAIT and answers the SCU's first request, so the
  // SCU alone starts the link after its reset.
  mode_t       mode            = STARTS_LINK ? RESYNC : WAIT;
  logic [7:0]  own_number      = 8'd0;
  bit          request_pending = STARTS_LINK;
  bit          extra_request   = 0;
  bit          answer_pending  = 0;
  logic [7:0]  answer_number   = 8'd0;
  bit          answered        = 0;
  bit          heard_request   = 0;
  int          mode_timer      = 0;
  longint      delayed_answer  = -1;

  entry_t      queue [$];
  logic [3:0]  base_seq        = 4'd0;
  int          next            = 0;
  int          sent            = 0;
  int          resend_timer    = 0;
  int          hold_cycles     = 0;

  logic [3:0]  expected        = 4'd0;
  bit          ack_pending     = 0;

  // ---------------------------------------------------------------------------
  // Framer and the cables
  // ---------------------------------------------------------------------------

  logic [7:0]  frame_header    = 8'h00;
  logic [63:0] frame_data      = 64'h0;
  int          frame_beat      = 0;
  bit          frame_active    = 0;
  bit          frame_drop      = 0;
  int          frame_corrupt   = -1;
  int          frame_cut       = 0;
  bit          frame_measure   = 0;
  bit          frame_repeat    = 0;
  bit          frame_no_sop    = 0;

  // Cables of cable_latency[LINK] cycles, set before bring-up
  beat_t       tx_line [CABLE_MAX];
  beat_t       rx_line [CABLE_MAX];
  int          latency         = 4;

  logic [15:0] rx_beats [BEATS];
  int          rx_count        = 0;
  int          data_received   = 0;

  initial begin
    to_scu_valid = 1'b0;
    to_scu_sop   = 1'b0;
    to_scu_data  = '0;
    for (int i = 0; i < CABLE_MAX; i++) begin
      tx_line[i] = '0;
      rx_line[i] = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Pin monitors for the acknowledge latency
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [3:0] seq;
    longint     last_beat;
  } awaiting_t;

  awaiting_t   awaiting [$];
  logic [3:0]  pin_header_seq  = 4'd0;

  // ---------------------------------------------------------------------------
  // Protocol actions
  // ---------------------------------------------------------------------------

  // Entry to RESYNC or WAIT: the far end ends its send move, and every word
  // the SCU still owed on this link is void once both ends restart at 0.
  function automatic void restart(mode_t new_mode);
    mode            = new_mode;
    base_seq        = 4'd0;
    next            = 0;
    sent            = 0;
    expected        = 4'd0;
    ack_pending     = 0;
    resend_timer    = 0;
    mode_timer      = 0;
    answered        = 0;
    request_pending = (new_mode == RESYNC);
    if (new_mode == RESYNC)
      own_number++;
    awaiting.delete();
    for (int i = 0; i < CABLE_MAX; i++)
      tx_line[i].measure = 1'b0;
    queue.delete();
    far_send_words[LINK].delete();
    expect_channel_words[LINK].delete();
    expect_route_words[LINK].delete();
    expect_stale_words[LINK].delete();
    far_resyncs[LINK]++;
    far_in_sync[LINK] = 0;
  endfunction

  function automatic void enter_normal();
    mode              = NORMAL;
    ack_pending       = 1;
    far_in_sync[LINK] = 1;
  endfunction

  function automatic void check_word(logic [63:0] word);
    logic [63:0] expected_word;

    // Words of an abandoned move arrive in order, as a prefix of the move or,
    // after an AXI error, with gaps
    for (int i = 0; i < expect_stale_words[LINK].size() && (i == 0 || stale_gaps[LINK]); i++) begin
      if (expect_stale_words[LINK][i] == word) begin
        for (int k = 0; k <= i; k++)
          void'(expect_stale_words[LINK].pop_front());
        return;
      end
    end
    expect_stale_words[LINK].delete();

    expected_word = 64'h0;
    if (expect_channel_words[LINK].size() != 0) begin
      expected_word = expect_channel_words[LINK][0];
      if (flip_expectation)
        expected_word ^= 64'h1;
      if (expected_word == word) begin
        void'(expect_channel_words[LINK].pop_front());
        return;
      end
    end
    if (expect_route_words[LINK].size() != 0 && expect_route_words[LINK][0] == word) begin
      void'(expect_route_words[LINK].pop_front());
      return;
    end
    if (expect_channel_words[LINK].size() != 0)
      fail($sformatf("link %0d delivered %h, expected channel word %h", LINK, word,
                     expected_word));
    else if (expect_route_words[LINK].size() != 0)
      fail($sformatf("link %0d delivered %h, expected routed word %h", LINK, word,
                     expect_route_words[LINK][0]));
    else
      fail($sformatf("link %0d delivered %h with no word expected", LINK, word));
  endfunction

  function automatic void take_ack(logic [3:0] ack);
    int freed;
    freed = seq_distance(base_seq, ack);
    if (freed > sent) begin
      fail($sformatf("link %0d acknowledge %0d frees %0d words, only %0d sent (oldest %0d)",
                     LINK, ack, freed, sent, base_seq));
      return;
    end
    if (freed == 0)
      return;
    for (int i = 0; i < freed; i++)
      void'(queue.pop_front());
    base_seq      = ack;
    sent         -= freed;
    next          = (next > freed) ? next - freed : 0;
    resend_timer  = 0;
    far_words_freed[LINK] += freed;
    if (in_window())
      window_freed[LINK] += freed;
  endfunction

  function automatic void take_resync(logic [63:0] word);
    logic [7:0] number;
    number = word[7:0];

    // Request: answered in every state, and a restart in NORMAL
    if (!word[8]) begin
      if (take_injection(RECEIVE_IGNORE_REQUEST, LINK, far_requests_seen[LINK])) begin
        far_requests_seen[LINK]++;
        return;
      end
      far_requests_seen[LINK]++;
      far_request_number[LINK] = number;

      // A far end told to resynchronize as the request arrives starts its
      // own request at once, so both ends are in RESYNC together.
      if (mode == NORMAL && far_resync_on_request[LINK]) begin
        far_resync_on_request[LINK] = 0;
        restart(RESYNC);
      end
      if (mode == NORMAL)
        restart(WAIT);
      else if (mode == RESYNC)
        answered = 1;
      heard_request  = 1;
      answer_pending = 1;
      answer_number  = number;
      if (far_stale_answer[LINK]) begin
        far_stale_answer[LINK] = 0;
        answer_number  = number - 8'd1;
        delayed_answer = cycle + STALE_DELAY;
        far_stale_answers_sent[LINK]++;
      end
      return;
    end

    // Answer: only one to this end's own request ends RESYNC
    far_answers_seen[LINK]++;
    if (number == own_number)
      far_answers_own[LINK]++;
    else
      far_answers_other[LINK]++;
    case (mode)
      RESYNC: begin
        if (number == own_number) begin
          request_pending = 0;
          if (answered) begin
            mode        = WAIT;
            ack_pending = 1;
          end else begin
            enter_normal();
          end
          if (far_double_request[LINK]) begin
            far_double_request[LINK] = 0;
            extra_request = 1;
          end
        end
      end
      NORMAL:
        ack_pending = 1;
      default: ;
    endcase
  endfunction

  function automatic void take_packet(logic [7:0] header, logic [63:0] word);
    logic [3:0] seq;
    logic [3:0] ack;
    seq = header[7:4];
    ack = header[3:0];
    if (seq == SEQ_NONE && ack == SEQ_NONE) begin
      take_resync(word);
      return;
    end
    if (mode == RESYNC)
      return;
    if (ack == SEQ_NONE) begin
      fail($sformatf("link %0d packet with sequence %0d carries acknowledge 15", LINK, seq));
      return;
    end
    if (mode == WAIT)
      enter_normal();

    take_ack(ack);
    if (seq == SEQ_NONE)
      return;
    // A refusing far end drops each new word as if its buffer were full
    if (seq == expected && far_refuse[LINK]) begin
      far_refused[LINK]++;
    end else if (seq == expected) begin
      expected    = seq_add(expected, 1);
      ack_pending = 1;
      far_accepted[LINK]++;
      far_accept_cycle[LINK] = cycle;
      if (in_window())
        window_accepted[LINK]++;
      check_word(word);
    end else begin
      far_old_seq[LINK]++;
      far_old_cycle[LINK] = cycle;
      ack_pending = 1;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Link cycle
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    beat_t       line_out;
    beat_t       line_in;
    logic [7:0]  header;
    logic [63:0] word;
    bit          corrupt;
    cycle++;
    if (LINK == 0)
      link_cycle = cycle;
    latency = (cable_latency[LINK] < 1) ? 1 :
              (cable_latency[LINK] > CABLE_MAX) ? CABLE_MAX : cable_latency[LINK];

    // Pin monitor of the SCU's output, sampled one cycle after it was driven
    if (outputs_valid && from_scu_valid && from_scu_sop) begin
      header = from_scu_data[15:8];
      if (header != 8'hff && awaiting.size() != 0) begin
        int covered;
        covered = seq_distance(awaiting[0].seq, header[3:0]);
        if (covered <= awaiting.size()) begin
          for (int i = 0; i < covered; i++) begin
            int latency;
            latency = int'(cycle - 1 - awaiting[0].last_beat);
            ack_latency_count[LINK]++;
            if (latency > ack_latency_worst[LINK])
              ack_latency_worst[LINK] = latency;
            void'(awaiting.pop_front());
          end
        end
      end
    end

    // Cable from the SCU
    line_in = rx_line[latency - 1];
    for (int i = CABLE_MAX - 1; i > 0; i--)
      rx_line[i] = rx_line[i - 1];
    rx_line[0] = '{valid: from_scu_valid && outputs_valid, sop: from_scu_sop, data: from_scu_data,
                   measure: 1'b0};

    // Packet assembly
    if (line_in.valid) begin
      if (line_in.sop)
        rx_count = 0;
      if (line_in.sop || rx_count != 0) begin
        rx_beats[rx_count] = line_in.data;
        rx_count++;
      end
      if (rx_count == BEATS) begin
        rx_count = 0;
        header   = rx_beats[0][15:8];
        word     = {rx_beats[0][7:0], rx_beats[1], rx_beats[2], rx_beats[3], rx_beats[4][15:8]};
        corrupt  = 0;
        if (header[7:4] == SEQ_NONE && header[3:0] != SEQ_NONE) begin
          corrupt = take_injection(RECEIVE_ACK_CORRUPT, LINK, far_ack_only_raw[LINK]);
          far_ack_only_raw[LINK]++;
          if (!corrupt)
            far_ack_only_seen[LINK]++;
        end else if (header[7:4] != SEQ_NONE) begin
          corrupt = take_injection(RECEIVE_CORRUPT, LINK, data_received);
          if (take_injection(RECEIVE_DROP, LINK, data_received))
            corrupt = 1;
          data_received++;
        end
        if (!corrupt && rx_beats[4][7:0] != crc8(header, word)) begin
          far_bad_crc[LINK]++;
          fail($sformatf("link %0d packet %h %h with a bad CRC from the SCU", LINK, header, word));
        end else if (!corrupt) begin
          take_packet(header, word);
        end
      end
    end else begin
      rx_count = 0;
    end

    // Commands from the bench
    if (far_resync_command[LINK]) begin
      far_resync_command[LINK] = 0;
      restart(RESYNC);
    end
    if (delayed_answer == cycle) begin
      answer_pending = 1;
      answer_number  = far_request_number[LINK];
    end

    // Words to send
    while (queue.size() < BUFFER_WORDS && far_send_words[LINK].size() != 0 && mode == NORMAL) begin
      queue.push_back('{word: far_send_words[LINK].pop_front(), index: far_words_loaded[LINK],
                        sent_before: 0});
      far_words_loaded[LINK]++;
    end

    // Timers
    if (mode == NORMAL && sent > 0) begin
      resend_timer++;
      if (resend_timer >= RESEND_TIMEOUT) begin
        resend_timer = 0;
        next         = 0;
        far_resends[LINK]++;
      end
    end
    if (mode != NORMAL && (mode == RESYNC || heard_request)) begin
      mode_timer++;
      if (mode_timer >= MODE_REPEAT) begin
        mode_timer = 0;
        if (mode == RESYNC) begin
          request_pending = 1;
        end else begin
          answer_pending = 1;
          ack_pending    = 1;
        end
      end
    end

    // A packet forced onto the pins at a chosen cycle, outside the sequence
    if (far_force_cycle[LINK] == cycle + latency) begin
      frame_header  = {seq_add(base_seq, next), expected};
      frame_data    = {32'hF0F0_DEAD, 28'h0, 4'(LINK)};
      frame_active  = 1;
      frame_beat    = 0;
      frame_drop    = 0;
      frame_corrupt = -1;
      frame_cut     = 0;
      frame_measure = 0;
      frame_repeat  = 0;
      frame_no_sop  = 0;
    end

    // An idle framer of the SCU takes the phase of the packets it receives,
    // so random gaps between data packets move the received packets across
    // its header slots.
    if (hold_cycles > 0)
      hold_cycles--;
    else if (!frame_active && far_gap_percent != 0 && random_below(100) < far_gap_percent)
      hold_cycles = 1 + random_below(BEATS - 1);

    // Framer: request, answer, word, acknowledge-only. A silent far end
    // still takes what arrives but starts no packet.
    if (!frame_active && hold_cycles == 0 && !far_silent[LINK]) begin
      frame_drop    = 0;
      frame_corrupt = -1;
      frame_cut     = 0;
      frame_measure = 0;
      frame_no_sop  = 0;
      if (frame_repeat) begin
        frame_header = {frame_header[7:4], expected};
        frame_active = 1;
        frame_repeat = 0;
      end else if ((mode == RESYNC && request_pending) || extra_request) begin
        frame_header    = 8'hff;
        frame_data      = {55'h0, 1'b0, own_number};
        frame_active    = 1;
        request_pending = 0;
        extra_request   = 0;
        far_requests_sent[LINK]++;
      end else if (answer_pending) begin
        frame_header   = 8'hff;
        frame_data     = {55'h0, 1'b1, answer_number};
        frame_active   = 1;
        answer_pending = 0;

      // A far end told to repeat asks in every free slot until it is answered
      end else if (mode == RESYNC && far_request_repeat[LINK]) begin
        frame_header = 8'hff;
        frame_data   = {55'h0, 1'b0, own_number};
        frame_active = 1;
        far_requests_sent[LINK]++;
      end else if (mode == NORMAL && next < queue.size() && next < WINDOW && !far_pause[LINK]) begin
        frame_header = {seq_add(base_seq, next), expected};
        frame_data   = queue[next].word;
        frame_active = 1;
        if (!queue[next].sent_before) begin
          queue[next].sent_before = 1;
          far_first_sends[LINK]++;
          frame_measure = 1;
          if (take_injection(SEND_CORRUPT, LINK, queue[next].index)) begin
            frame_corrupt = 2;
            frame_measure = 0;
          end
          if (take_injection(SEND_DROP, LINK, queue[next].index)) begin
            frame_drop    = 1;
            frame_measure = 0;
          end
          if (take_injection(SEND_ACK15, LINK, queue[next].index)) begin
            frame_header[3:0] = SEQ_NONE;
            frame_measure     = 0;
          end
          if (take_injection(SEND_CUT_GAP, LINK, queue[next].index))
            frame_cut = 1;
          if (take_injection(SEND_CUT_SOP, LINK, queue[next].index))
            frame_cut = 2;
          if (take_injection(SEND_NO_SOP, LINK, queue[next].index)) begin
            frame_no_sop  = 1;
            frame_measure = 0;
          end
          if (take_injection(SEND_REPEAT, LINK, queue[next].index))
            frame_repeat = 1;
        end
        next++;
        if (next > sent)
          sent = next;
        ack_pending = 0;
      end else if ((mode == NORMAL || (mode == WAIT && heard_request)) && ack_pending &&
                   !far_pause[LINK]) begin
        frame_header = {SEQ_NONE, expected};
        frame_data   = 64'h0;
        frame_active = 1;
        ack_pending  = 0;
        if (take_injection(SEND_ACK_CORRUPT, LINK, far_ack_only_sent[LINK]))
          frame_corrupt = 4;
        far_ack_only_sent[LINK]++;
      end
      frame_beat = 0;
    end

    // Beats, with a packet cut short after three beats by a gap or a new sop,
    // or sent without its sop
    line_out = '0;
    if (frame_active && frame_cut == 1 && frame_beat == 3) begin
      frame_cut  = 0;
      frame_beat = 0;
    end else if (frame_active) begin
      if (frame_cut == 2 && frame_beat == 3) begin
        frame_cut  = 0;
        frame_beat = 0;
      end
      line_out.valid   = !frame_drop;
      line_out.sop     = (frame_beat == 0) && !frame_drop && !frame_no_sop;
      line_out.data    = packet_beat(frame_header, frame_data, frame_beat);
      line_out.measure = frame_measure && frame_beat == BEATS - 1;
      if (frame_beat == frame_corrupt)
        line_out.data[5] = ~line_out.data[5];
      frame_beat++;
      if (frame_beat == BEATS)
        frame_active = 0;
    end

    // Cable to the SCU
    for (int i = CABLE_MAX - 1; i > 0; i--)
      tx_line[i] = tx_line[i - 1];
    tx_line[0] = line_out;
    to_scu_valid <= tx_line[latency - 1].valid;
    to_scu_sop   <= tx_line[latency - 1].sop;
    to_scu_data  <= tx_line[latency - 1].valid ? tx_line[latency - 1].data : 16'h0;

    // Pin monitor of the SCU's input: the beat is on the pins in this cycle
    if (tx_line[latency - 1].valid) begin
      if (tx_line[latency - 1].sop)
        pin_header_seq = tx_line[latency - 1].data[15:12];
      if (tx_line[latency - 1].measure)
        awaiting.push_back('{seq: pin_header_seq, last_beat: cycle});
    end
  end

endmodule
