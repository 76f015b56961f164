// =============================================================================
// scu_tb_pkg.sv - shared bench state, checks and packet functions
// =============================================================================

package scu_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import scu_pkg::*;

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  int          fail_count       = 0;
  int          fail_limit       = 40;
  longint      link_cycle       = 0;
  longint      core_cycle       = 0;
  bit          flip_expectation = 0;
  bit          outputs_valid    = 0;

  function automatic void fail(string reason);
    fail_count++;
    if (fail_count <= fail_limit)
      $display("BENCH FAIL %0.3f us %s", $realtime / 1000.0, reason);
  endfunction

  // Fixed-seed xorshift, independent of $urandom, so runs repeat in every
  // simulator and gate-level starts cannot change the traffic.
  int unsigned random_state = 32'h1234_5678;

  function automatic void random_seed(int unsigned seed);
    random_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (random_state == 0)
      random_state = 32'h1234_5678;
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned n);
    if (n == 0)
      return 0;
    return random32() % n;
  endfunction

  // ---------------------------------------------------------------------------
  // Link packet format
  // ---------------------------------------------------------------------------

  function automatic logic [7:0] crc8(logic [7:0] header, logic [63:0] data);
    logic [71:0] message;
    logic [7:0]  crc;
    message = {header, data};
    crc     = 8'hff;
    for (int i = 71; i >= 0; i--) begin
      if (crc[7] ^ message[i])
        crc = {crc[6:0], 1'b0} ^ 8'h07;
      else
        crc = {crc[6:0], 1'b0};
    end
    return crc;
  endfunction

  function automatic logic [15:0] packet_beat(logic [7:0] header, logic [63:0] data, int beat);
    case (beat)
      0:       return {header, data[63:56]};
      1:       return data[55:40];
      2:       return data[39:24];
      3:       return data[23:8];
      default: return {data[7:0], crc8(header, data)};
    endcase
  endfunction

  // Example packets of the link protocol chapter, as beats 0 to 4
  function automatic void check_packet_examples();
    logic [79:0] beats;
    logic [79:0] examples [4];
    logic [7:0]  headers  [4];
    logic [63:0] data     [4];
    headers  = '{8'h35, 8'hf0, 8'hff, 8'hff};
    data     = '{64'h0123_4567_89ab_cdef, 64'h0, 64'h0, 64'h100};
    examples = '{80'h3501_2345_6789_abcd_ef03, 80'hf000_0000_0000_0000_00a9,
                 80'hff00_0000_0000_0000_0000, 80'hff00_0000_0000_0001_0015};
    for (int i = 0; i < 4; i++) begin
      for (int b = 0; b < 5; b++)
        beats[16 * (4 - b) +: 16] = packet_beat(headers[i], data[i], b);
      if (beats != examples[i])
        fail($sformatf("packet model gives %h for example %0d, not %h", beats, i, examples[i]));
    end
  endfunction

  function automatic logic [3:0] seq_add(logic [3:0] a, int b);
    return 4'((int'(a) + b) % 15);
  endfunction

  function automatic int seq_distance(logic [3:0] from, logic [3:0] to);
    return (int'(to) - int'(from) + 15) % 15;
  endfunction

  // ---------------------------------------------------------------------------
  // Word patterns
  // ---------------------------------------------------------------------------

  function automatic logic [63:0] memory_pattern(logic [39:0] addr);
    logic [31:0] upper;
    upper = 32'(addr[39:3]) * 32'h9E37_79B1 ^ 32'hC3A5_0F1E;
    return {upper, addr[34:3]};
  endfunction

  // Far-end words carry their link and index, so a stray word names its source.
  function automatic logic [63:0] far_word(int link, int index);
    return {8'hFE, 4'(link), 4'h0, 16'(index * 7 + link), 32'(index)};
  endfunction

  // ---------------------------------------------------------------------------
  // Node memory, word granular
  // ---------------------------------------------------------------------------

  logic [63:0]  memory                  [logic [36:0]];

  function automatic logic [63:0] memory_read(logic [39:0] addr);
    if (memory.exists(addr[39:3]))
      return memory[addr[39:3]];
    return memory_pattern(addr);
  endfunction

  function automatic void memory_write(logic [39:0] addr, logic [63:0] word);
    memory[addr[39:3]] = word;
  endfunction

  // ---------------------------------------------------------------------------
  // Scoreboard queues, one per link
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [39:0] addr;
    logic [15:0] strobe;
  } write_slot_t;

  // Queues per link are kept in associative arrays: Verilator 5.046 loses
  // pushes and pops on a fixed array of queues indexed by a variable.

  // Words the SCU must send on a link, from its send channel, its routes, and
  // words left over from before a core reset that may still drain.
  logic [63:0]  expect_channel_words    [int][$];
  logic [63:0]  expect_route_words      [int][$];
  logic [63:0]  expect_stale_words      [int][$];
  bit           stale_gaps              [LINKS] = '{default: 0};

  // Beat addresses each send channel must read, in order
  logic [39:0]  expect_reads            [int][$];
  bit           check_reads             [LINKS] = '{default: 0};

  // Writes each receive channel must make, and the words it must deliver
  write_slot_t  expect_writes           [int][$];
  logic [63:0]  receive_stream          [int][$];

  // ---------------------------------------------------------------------------
  // Far-end commands and error injection
  // ---------------------------------------------------------------------------

  logic [63:0]  far_send_words          [int][$];
  int           far_words_loaded        [LINKS] = '{default: 0};
  bit           far_pause               [LINKS] = '{default: 0};
  bit           far_resync_command      [LINKS] = '{default: 0};
  bit           far_double_request      [LINKS] = '{default: 0};
  bit           far_stale_answer        [LINKS] = '{default: 0};
  bit           far_resync_on_request   [LINKS] = '{default: 0};
  bit           far_request_repeat      [LINKS] = '{default: 0};
  bit           far_silent              [LINKS] = '{default: 0};
  bit           far_refuse              [LINKS] = '{default: 0};
  int           far_gap_percent         = 0;
  int           cable_latency           [LINKS] = '{default: 4};
  longint       far_force_cycle         [LINKS] = '{default: 0};

  // Injections are listed by kind and link. Send kinds name a far-end word
  // by its index at first transmission, or a far-end acknowledge-only packet
  // by its count; receive kinds count packets of that kind from the SCU.
  typedef enum int {
    SEND_CORRUPT,
    SEND_DROP,
    SEND_REPEAT,
    SEND_ACK_CORRUPT,
    RECEIVE_ACK_CORRUPT,
    SEND_ACK15,
    SEND_CUT_GAP,
    SEND_CUT_SOP,
    SEND_NO_SOP,
    RECEIVE_DROP,
    RECEIVE_CORRUPT,
    RECEIVE_IGNORE_REQUEST
  } injection_t;

  int           injections              [int][$];

  function automatic void inject(injection_t kind, int link, int index);
    injections[16 * int'(kind) + link].push_back(index);
  endfunction

  function automatic bit take_injection(injection_t kind, int link, int index);
    int key;
    key = 16 * int'(kind) + link;
    if (!injections.exists(key))
      return 0;
    for (int i = 0; i < injections[key].size(); i++) begin
      if (injections[key][i] == index) begin
        injections[key].delete(i);
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int injections_left(int link);
    int left;
    left = 0;
    for (int kind = 0; kind <= int'(RECEIVE_IGNORE_REQUEST); kind++)
      if (injections.exists(16 * kind + link))
        left += injections[16 * kind + link].size();
    return left;
  endfunction

  // ---------------------------------------------------------------------------
  // Far-end statistics
  // ---------------------------------------------------------------------------

  int           far_accepted            [LINKS] = '{default: 0};
  int           far_first_sends         [LINKS] = '{default: 0};
  int           far_resends             [LINKS] = '{default: 0};
  int           far_bad_crc             [LINKS] = '{default: 0};
  int           far_old_seq             [LINKS] = '{default: 0};
  int           far_refused             [LINKS] = '{default: 0};
  int           far_ack_only_seen       [LINKS] = '{default: 0};
  int           far_requests_seen       [LINKS] = '{default: 0};
  int           far_answers_seen        [LINKS] = '{default: 0};
  int           far_answers_own         [LINKS] = '{default: 0};
  int           far_answers_other       [LINKS] = '{default: 0};
  int           far_requests_sent       [LINKS] = '{default: 0};
  logic [7:0]   far_request_number      [LINKS] = '{default: 0};
  int           far_stale_answers_sent  [LINKS] = '{default: 0};
  int           far_ack_only_raw        [LINKS] = '{default: 0};
  int           far_ack_only_sent       [LINKS] = '{default: 0};
  int           far_resyncs             [LINKS] = '{default: 0};
  int           far_words_freed         [LINKS] = '{default: 0};
  longint       far_accept_cycle        [LINKS] = '{default: 0};
  longint       far_old_cycle           [LINKS] = '{default: 0};
  bit           far_in_sync             [LINKS] = '{default: 0};
  int           ack_latency_worst       [LINKS] = '{default: 0};
  int           ack_latency_count       [LINKS] = '{default: 0};

  // Steady window for line rate, in link cycles
  longint       window_start            = -1;
  longint       window_end              = -1;
  int           window_accepted         [LINKS] = '{default: 0};
  int           window_freed            [LINKS] = '{default: 0};

  function automatic bit in_window();
    return window_start >= 0 && link_cycle >= window_start &&
           (window_end < 0 || link_cycle < window_end);
  endfunction

  // ---------------------------------------------------------------------------
  // Memory model settings
  // ---------------------------------------------------------------------------

  int           axi_read_latency     = 12;
  int           axi_write_latency    = 4;
  int           axi_stall_percent    = 0;
  bit           axi_reorder          = 0;
  logic [39:0]  axi_error_read_addr  = '1;
  logic [39:0]  axi_error_write_addr = '1;
  longint       axi_read_beats       = 0;
  longint       axi_write_beats      = 0;
  bit           axi_split_write      = 0;
  bit           axi_write_hold       = 0;
  bit           axi_read_hold        [16] = '{default: 0};
  int           axi_write_delay      [16] = '{default: 0};
  longint       axi_write_hold_until [16] = '{default: 0};
  int           axi_reads_issued     [16] = '{default: 0};
  int           axi_reads_returned   [16] = '{default: 0};

  function automatic void init_queues();
    for (int l = 0; l < LINKS; l++) begin
      expect_channel_words[l] = {};
      expect_route_words[l]   = {};
      expect_stale_words[l]   = {};
      expect_reads[l]         = {};
      expect_writes[l]        = {};
      receive_stream[l]       = {};
      far_send_words[l]       = {};
    end
  endfunction

  // ---------------------------------------------------------------------------
  // End-of-run checks
  // ---------------------------------------------------------------------------

  function automatic void check_drained(string where);
    for (int l = 0; l < LINKS; l++) begin
      if (expect_channel_words[l].size() != 0)
        fail($sformatf("%s: link %0d still owes %0d channel words", where, l,
                       expect_channel_words[l].size()));
      if (expect_route_words[l].size() != 0)
        fail($sformatf("%s: link %0d still owes %0d routed words", where, l,
                       expect_route_words[l].size()));
      if (expect_reads[l].size() != 0 && check_reads[l])
        fail($sformatf("%s: send channel %0d still owes %0d reads", where, l,
                       expect_reads[l].size()));
      if (expect_writes[l].size() != 0)
        fail($sformatf("%s: receive channel %0d still owes %0d writes", where, l,
                       expect_writes[l].size()));
    end
  endfunction

endpackage
