// Jellyfish-TDEC top-level testbench

`timescale 1ns / 1ps

module tdec_tb;

  // Register map and reset values
  localparam logic [7:0] ID_VALUE          = 8'h71;
  localparam logic [7:0] DEFAULT_ITERS     = 8'h33;
  localparam logic [7:0] DEFAULT_ERASE_THR = 8'h0C;
  localparam logic [7:0] DEFAULT_EST_GAIN  = 8'h80;
  localparam logic [7:0] ITERS_MASK        = 8'h77;
  localparam int ADDRESS_ID        = 0;
  localparam int ADDRESS_ITERS     = 1;
  localparam int ADDRESS_ERASE_THR = 2;
  localparam int ADDRESS_EST_GAIN  = 3;
  localparam int ADDRESS_STATUS    = 4;
  localparam int ADDRESS_BLOCKS    = 5;
  localparam logic [7:0] RESPONSE_DONE  = 8'h01;
  localparam logic [7:0] RESPONSE_ERROR = 8'h02;

  // Block and bench sizes
  localparam int BEATS          = 1536;
  localparam int ESTIMATE_BEATS = 512;
  localparam int WORDS          = 64;
  localparam int LIBRARY_SIZE   = 48;
  localparam int FRAME_SLOTS    = 256;
  localparam real RING_PERIOD   = 40.0;
  localparam int IDLE_LIMIT     = 40000;
  localparam int FAILURE_LIMIT  = 5000;
  localparam int REPEAT_LIMIT   = 3;
  localparam int CYCLE_LIMIT    = 11000;

  // Frame states and the core's reset as the ring node sees it
  localparam int FRAME_OPEN     = 0;
  localparam int FRAME_COMPLETE = 1;
  localparam int FRAME_CUT      = 2;
  localparam int CORE_RUNNING   = 0;
  localparam int CORE_IN_RESET  = 1;
  localparam int CORE_EITHER    = 2;

  string test_name = "workload";
  int    seed = 1;
  int    cores = 2;
  string words_kind = "words";
  real   clk_period = 8.333;
  real   ring_phase = 1.0;
  int    failures = 0;
  real   deadline_ns = 0.0;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  // Ports
  logic        fft_valid = 1'b0;
  logic        fft_ready;
  logic [63:0] fft_data = '0;
  logic        mac_valid;
  logic        mac_ready;
  logic [31:0] mac_data;
  logic        mac_last;
  logic [7:0]  mac_status;
  logic [7:0]  ring_in = '0;
  logic        ring_in_start = 1'b0;
  logic [7:0]  ring_out;
  logic        ring_out_start;
  logic [7:0]  scan_out;

  tdec dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .fft_valid      (fft_valid),
    .fft_ready      (fft_ready),
    .fft_data       (fft_data),
    .mac_valid      (mac_valid),
    .mac_ready      (mac_ready),
    .mac_data       (mac_data),
    .mac_last       (mac_last),
    .mac_status     (mac_status),
    .ring_in        (ring_in),
    .ring_in_start  (ring_in_start),
    .ring_out       (ring_out),
    .ring_out_start (ring_out_start),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------
  // Plusargs, clocks, random numbers, reporting

  initial begin
    string text;
    if ($value$plusargs("test=%s", text)) test_name = text;
    if ($value$plusargs("seed=%d", seed)) begin end
    if ($value$plusargs("period_ns=%s", text)) clk_period = text.atoreal();

    // Expected words of a one-core build come from blockN_cores1.hex
    if ($value$plusargs("cores=%d", cores)) begin end
    if (cores == 1) words_kind = "cores1";
    ring_phase = 1.0 + real'((seed * 7919 + 17) % 38000) / 1000.0;
  end

  initial begin
    #0.001;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // Start the ring clock at a phase that depends on the seed
  initial begin
    #0.001;
    #(ring_phase);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  longint cycle = 0;
  longint last_activity = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic int unsigned next_random(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  int unsigned director_random = 32'h1234_5678;
  int unsigned source_random   = 32'h2468_ace1;
  int unsigned sink_random     = 32'h1357_9bdf;

  function void seed_random(int value);
    director_random = next_random(32'h9e37_79b9 ^ value);
    source_random = next_random(32'h85eb_ca6b ^ (value * 3));
    sink_random = next_random(32'hc2b2_ae35 ^ (value * 5));
  endfunction

  function int pick(int low, int high);
    director_random = next_random(director_random);
    return low + int'(director_random % (high - low + 1));
  endfunction

  // A fraction from 0.1 to 0.9, so that an asynchronous change keeps clear of the clock edge
  function real pick_fraction();
    director_random = next_random(director_random);
    return 0.1 + real'(director_random % 800) / 1000.0;
  endfunction

  // Failures are queued and printed by one process, each kind only a few times
  string failure_log [$];
  int    failure_kinds [string];

  // Key a message by its text without numbers
  function automatic string failure_kind(string message);
    string kind;
    bit in_number;
    kind = "";
    in_number = 1'b0;
    for (int i = 0; i < message.len(); i++) begin
      if (message[i] inside {["0":"9"]}) in_number = 1'b1;
      else if (in_number && !(message[i] inside {["a":"f"], "x"})) in_number = 1'b0;
      if (!in_number) kind = {kind, string'(message[i])};
    end
    return kind;
  endfunction

  function void print_failure(string message);
    string kind;
    kind = failure_kind(message);
    if (!failure_kinds.exists(kind)) failure_kinds[kind] = 0;
    failure_kinds[kind]++;
    if (failure_kinds[kind] <= REPEAT_LIMIT) $display("BENCH FAIL %s", message);
    else if (failure_kinds[kind] == REPEAT_LIMIT + 1) $display("BENCH FAIL (the failure above repeats, further ones are counted only)");
  endfunction

  function void finish_run();
    if (sent_checks > 0) note($sformatf("%0d blocks compared with their sent bits", sent_checks));
    if (cost_checks > 0)
      note($sformatf("%0d data phases within their beat cost, the closest %s, the widest %s",
                     cost_checks, cost_closest_text, cost_widest_text));
    while (failure_log.size() > 0) print_failure(failure_log.pop_front());
    if (failures == 0) begin
      $display("[%0.3f us] %s: every check passed", $realtime / 1000.0, test_name);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failed checks in %s", failures, test_name);
    end
    $finish;
  endfunction

  function void fail(string message);
    failures++;
    failure_log.push_back($sformatf("at %0.3f us (cycle %0d): %s", $realtime / 1000.0, cycle, message));
  endfunction

  initial begin
    forever begin
      wait (failure_log.size() > 0);
      print_failure(failure_log.pop_front());
      if (failures >= FAILURE_LIMIT) finish_run();
    end
  end

  function void note(string message);
    $display("[%0.3f us] %s: %s", $realtime / 1000.0, test_name, message);
  endfunction

  // Stop a run that hangs or runs too long
  always @(posedge clk) begin
    if (cycle - last_activity > IDLE_LIMIT) begin
      fail($sformatf("watchdog: no beat, word or ring frame for %0d cycles", IDLE_LIMIT));
      finish_run();
    end
  end

  // Runs that are joined may add to deadline_ns after it is armed
  initial begin
    realtime armed;
    wait (deadline_ns > 0.0);
    armed = $realtime;
    while ($realtime < armed + deadline_ns) #(armed + deadline_ns - $realtime);
    fail($sformatf("watchdog: the run took longer than %0.1f us of simulated time", deadline_ns / 1000.0));
    finish_run();
  end

  // ---------------------------------------------------------------------
  // Vector library

  logic [63:0] library_beats  [LIBRARY_SIZE][BEATS];
  logic [40:0] library_words  [LIBRARY_SIZE][WORDS];
  logic [7:0]  library_config [LIBRARY_SIZE][3];
  string       library_name   [LIBRARY_SIZE];
  logic [31:0] library_sent   [LIBRARY_SIZE][WORDS];
  bit          library_has_sent [LIBRARY_SIZE];
  int          library_count = 0;
  int          case_first  [string];
  int          case_blocks [string];

  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0) return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  // Read every block of a case; a case that is missing or malformed fails the run
  task automatic load_case(string name);
    string directory;
    logic [7:0]  config_file [0:2];
    logic [63:0] beats_file [0:BEATS-1];
    logic [40:0] words_file [0:WORDS-1];
    logic [31:0] sent_file [0:WORDS-1];
    string sent_path;
    int blocks;
    if (case_first.exists(name)) return;
    directory = {"tests/cases/", name, "/"};
    if (!file_exists({directory, "config.hex"})) begin
      fail($sformatf("case %s is missing (%sconfig.hex)", name, directory));
      finish_run();
    end
    config_file[0] = 8'hxx;
    $readmemh({directory, "config.hex"}, config_file);
    blocks = 0;
    case_first[name] = library_count;
    while (file_exists($sformatf("%sblock%0d_beats.hex", directory, blocks))) begin
      if (library_count >= LIBRARY_SIZE) begin
        fail("vector library full");
        finish_run();
      end
      for (int i = 0; i < BEATS; i++) beats_file[i] = '0;
      for (int i = 0; i < WORDS; i++) words_file[i] = '0;
      if (!file_exists($sformatf("%sblock%0d_%s.hex", directory, blocks, words_kind))) begin
        fail($sformatf("case %s has no block%0d_%s.hex for CORES = %0d", name, blocks, words_kind, cores));
        finish_run();
      end
      $readmemh($sformatf("%sblock%0d_beats.hex", directory, blocks), beats_file);
      $readmemh($sformatf("%sblock%0d_%s.hex", directory, blocks, words_kind), words_file);
      if (beats_file[0][63] || !beats_file[0][57] || !beats_file[BEATS-1][63] || !beats_file[BEATS-1][55])
        fail($sformatf("%sblock%0d_beats.hex does not hold a whole block", directory, blocks));
      for (int i = 0; i < WORDS; i++) begin
        if (words_file[i][40] != (i == WORDS - 1) || (i < WORDS - 1 && words_file[i][39:32] != 8'h00))
          fail($sformatf("%sblock%0d_%s.hex line %0d has a wrong last bit or status", directory, blocks, words_kind, i));
      end
      for (int i = 0; i < BEATS; i++) library_beats[library_count][i] = beats_file[i];
      for (int i = 0; i < WORDS; i++) library_words[library_count][i] = words_file[i];
      for (int i = 0; i < 3; i++) library_config[library_count][i] = config_file[i];
      library_name[library_count] = $sformatf("%s/block%0d", name, blocks);

      // Sent bits, where the block must decode without a bit error
      sent_path = $sformatf("tests/cases/sent_bits/%s_block%0d.hex", name, blocks);
      library_has_sent[library_count] = file_exists(sent_path);
      if (library_has_sent[library_count]) begin
        for (int i = 0; i < WORDS; i++) sent_file[i] = 'x;
        $readmemh(sent_path, sent_file);
        for (int i = 0; i < WORDS; i++) library_sent[library_count][i] = sent_file[i];
      end
      library_count++;
      blocks++;
    end
    if (blocks == 0) begin
      fail($sformatf("case %s has no block files", name));
      finish_run();
    end
    case_blocks[name] = blocks;
    $display("[%0.3f us] %s: loaded case %s, %0d blocks, ITERS 0x%02h ERASE_THR 0x%02h EST_GAIN 0x%02h",
             $realtime / 1000.0, test_name, name, blocks, config_file[0], config_file[1], config_file[2]);
  endtask

  function automatic int block_of(string name, int index);
    return case_first[name] + index;
  endfunction

  task automatic require_sent(string name);
    load_case(name);
    for (int k = 0; k < case_blocks[name]; k++)
      if (!library_has_sent[block_of(name, k)]) begin
        fail($sformatf("%s has no sent bits in tests/cases/sent_bits", library_name[block_of(name, k)]));
        finish_run();
      end
  endtask

  function automatic bit same_config(int first, int second);
    return (library_config[first][0] & ITERS_MASK) == (library_config[second][0] & ITERS_MASK)
        && library_config[first][1] == library_config[second][1]
        && library_config[first][2] == library_config[second][2];
  endfunction

  function automatic bit default_config(int id);
    return (library_config[id][0] & ITERS_MASK) == DEFAULT_ITERS
        && library_config[id][1] == DEFAULT_ERASE_THR
        && library_config[id][2] == DEFAULT_EST_GAIN;
  endfunction

  // ---------------------------------------------------------------------
  // FFT source

  logic [63:0] beat_queue [$];
  bit     fft_hold = 1'b0;
  int     fft_gap_percent = 0;
  int     fft_burst_permille = 0;
  int     fft_gap_left = 0;
  int     blocks_started = 0;
  int     data_ends = 0;
  int     beats_in_block = 0;
  longint start_cycle = 0;
  longint end_marker_cycle = 0;
  bit     ready_watch = 1'b0;
  bit     first_ready_seen = 1'b0;
  bit     first_ready_valid = 1'b0;
  longint first_ready_cycle = 0;

  function bit source_gap();
    if (fft_gap_left > 0) begin
      fft_gap_left--;
      return 1'b1;
    end
    if (fft_gap_percent == 0) return 1'b0;
    source_random = next_random(source_random);
    if (source_random % 1000 < fft_burst_permille) begin
      fft_gap_left = 10 + int'((source_random >> 10) % 190);
      return 1'b1;
    end
    return (source_random >> 20) % 100 < fft_gap_percent;
  endfunction

  // Block phase at the port, after the framing rules of the interface document, section FFT beats
  localparam int PORT_HUNT     = 0;
  localparam int PORT_ESTIMATE = 1;
  localparam int PORT_DATA     = 2;
  localparam int PORT_CLOSED   = 3;

  int     port_phase = PORT_HUNT;
  bit     estimate_from_hunt = 1'b0;
  bit     ready_steady = 1'b0;
  bit     data_uncosted = 1'b0;
  longint data_first_cycle = 0;
  int     data_cost = 0;
  int     data_last_cost = 0;
  int     cost_checks = 0;
  int     cost_closest = 0;
  int     cost_widest = 0;
  string  cost_closest_text = "";
  string  cost_widest_text = "";

  // Cycles of a data beat: the larger of one and its coded bits over 8, rounded up
  function automatic int beat_cost(logic [63:0] beat);
    int bits;
    bits = (beat[48:45] > 4'd10 ? 10 : int'(beat[48:45])) + (beat[52:49] > 4'd10 ? 10 : int'(beat[52:49]));
    return bits <= 8 ? 1 : (bits + 7) / 8;
  endfunction

  function void track_port_phase(logic [63:0] beat);
    if (port_phase == PORT_DATA && !beat[63]) data_uncosted = 1'b1;
    if (!beat[63] && beat[57]) begin
      // A restart inside the data phase may wait for the beats of the cut block
      estimate_from_hunt = port_phase == PORT_HUNT;
      if (!estimate_from_hunt) ready_steady = 1'b0;
      port_phase = PORT_ESTIMATE;
    end else if (beat[63] && (port_phase == PORT_ESTIMATE || port_phase == PORT_DATA)) begin
      if (port_phase == PORT_ESTIMATE) begin
        data_first_cycle = cycle;
        data_cost = 0;
        data_uncosted = 1'b0;
      end
      data_last_cost = beat_cost(beat);
      data_cost += data_last_cost;
      ready_steady = 1'b0;
      port_phase = beat[55] ? PORT_CLOSED : PORT_DATA;
      if (beat[55]) check_data_phase();
    end
  endfunction

  // The data beats of a block offered without gaps take no longer than their cost. The RTL takes
  // them faster than that on dense maps, so the cost is checked as a bound only. An estimate beat
  // among the data beats has no cost in the interface document, so such a block is left out.
  function void check_data_phase();
    int expected;
    int measured;
    if (data_uncosted) return;
    expected = data_cost - data_last_cost;
    measured = int'(cycle - data_first_cycle);
    cost_checks++;
    if (expected - measured < cost_closest || cost_checks == 1) begin
      cost_closest = expected - measured;
      cost_closest_text = $sformatf("%0d cycles against a cost of %0d", measured, expected);
    end
    if (expected - measured > cost_widest || cost_checks == 1) begin
      cost_widest = expected - measured;
      cost_widest_text = $sformatf("%0d cycles against %0d", measured, expected);
    end
    if (measured > expected)
      fail($sformatf("the data beats took %0d cycles, more than their cost of %0d", measured, expected));
  endfunction

  function void source_accept(logic [63:0] beat);
    last_activity = cycle;
    if (!beat[63] && beat[57]) begin
      blocks_started++;
      start_cycle = cycle;
      beats_in_block = 1;
    end else begin
      beats_in_block++;
    end
    if (beat[63] && beat[55]) begin
      data_ends++;
      end_marker_cycle = cycle;
    end
    track_port_phase(beat);
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_valid <= 1'b0;
      port_phase = PORT_HUNT;
      ready_steady = 1'b0;
    end else begin
      // The interface document, section FFT beats: no beat is taken from the block-end beat until
      // the last word is taken, and fft_ready stays high between blocks and through the estimate beats
      if (port_phase == PORT_CLOSED && fft_ready)
        fail("fft_ready high after the block-end beat, before the last word was taken");
      if (ready_steady && !fft_ready)
        fail(port_phase == PORT_HUNT ? "fft_ready fell between blocks" : "fft_ready fell during the estimate beats");
      if (port_phase == PORT_DATA && !fft_valid) data_uncosted = 1'b1;
      if (fft_valid && fft_ready) begin
        source_accept(fft_data);
        void'(beat_queue.pop_front());
      end
      if (fft_ready && (port_phase == PORT_HUNT || (port_phase == PORT_ESTIMATE && estimate_from_hunt))) ready_steady = 1'b1;
      if (ready_watch && fft_ready) begin
        ready_watch = 1'b0;
        first_ready_seen = 1'b1;
        first_ready_valid = fft_valid;
        first_ready_cycle = cycle;
      end
      if (fft_valid && !fft_ready) begin
        // keep offering the same beat
      end else if (beat_queue.size() > 0 && !fft_hold && !source_gap()) begin
        fft_valid <= 1'b1;
        fft_data <= beat_queue[0];
      end else begin
        fft_valid <= 1'b0;
        if (fft_gap_percent > 0) begin
          source_random = next_random(source_random);
          fft_data <= {source_random, ~source_random};
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // MAC sink and scoreboard

  int          expect_primary [$];
  int          expect_alternative [$];
  logic [40:0] block_words [WORDS];
  int          word_count = 0;
  bit          word_reported = 1'b0;
  bit          word63_seen = 1'b0;
  bit          first_word_seen = 1'b0;
  longint      first_word_cycle = 0;
  int          blocks_done = 0;
  int          core_blocks = 0;
  int          last_match = -1;
  logic [7:0]  last_status = 8'h00;
  int          last_block_cycles = 0;
  int          measured_cycles = 0;
  int          decode_cycles_of [LIBRARY_SIZE];
  int          block_cycles_of [LIBRARY_SIZE];
  realtime     last_done_time = 0.0;
  bit          mac_ready_q = 1'b0;
  bit          mac_release = 1'b0;
  bit          mac_hold_last = 1'b0;
  int          mac_gap_percent = 0;
  int          mac_burst_permille = 0;
  int          mac_gap_left = 0;
  bit          mac_waiting = 1'b0;
  logic [40:0] mac_waiting_word;
  int          mac_stall_word = -1;
  int          mac_stall_cycles = 0;
  int          mac_stall_left = 0;

  assign mac_ready = mac_ready_q | mac_release;

  function automatic string word_text(logic [40:0] word);
    return $sformatf("last %0d status 0x%02h data 0x%08h", word[40], word[39:32], word[31:0]);
  endfunction

  int sent_checks = 0;

  function void finish_block();
    int primary;
    int alternative;
    bit primary_match;
    bit alternative_match;
    int first_bad;
    string matched;
    primary = expect_primary.pop_front();
    alternative = expect_alternative.pop_front();
    primary_match = 1'b1;
    alternative_match = alternative >= 0;
    first_bad = -1;
    for (int i = 0; i < WORDS; i++) begin
      if (block_words[i] != library_words[primary][i]) begin
        primary_match = 1'b0;
        if (first_bad < 0) first_bad = i;
      end
      if (alternative >= 0 && block_words[i] != library_words[alternative][i]) alternative_match = 1'b0;
    end
    last_match = primary_match ? 0 : (alternative_match ? 1 : -1);
    if (library_has_sent[primary] && alternative < 0) begin
      int errors;
      errors = 0;
      for (int i = 0; i < WORDS; i++) errors += $countones(block_words[i][31:0] ^ library_sent[primary][i]);
      if (errors != 0) fail($sformatf("block %0d (%s): %0d bit errors against the sent bits", blocks_done + 1,
                                      library_name[primary], errors));
      sent_checks++;
    end
    if (alternative >= 0 && last_match < 0)
      fail($sformatf("block %0d matches neither %s nor %s; first difference in word %0d: got %s, expected %s or %s",
                     blocks_done + 1, library_name[primary], library_name[alternative], first_bad,
                     word_text(block_words[first_bad]), word_text(library_words[primary][first_bad]),
                     word_text(library_words[alternative][first_bad])));
    last_status = block_words[WORDS - 1][39:32];
    decode_cycles_of[primary] = int'(first_word_cycle - end_marker_cycle);
    block_cycles_of[primary] = last_block_cycles;
    last_done_time = $realtime;
    blocks_done++;
    core_blocks++;
    measured_cycles = last_block_cycles;
    matched = last_match == 1 ? library_name[alternative] : library_name[primary];
    if (last_match < 0) matched = {matched, " (wrong)"};
    note($sformatf("block %0d done as %s, status 0x%02h, %0d cycles (beats %0d, decoding %0d, output %0d)",
                   blocks_done, matched, last_status, last_block_cycles, end_marker_cycle - start_cycle,
                   first_word_cycle - end_marker_cycle, start_cycle + last_block_cycles - first_word_cycle));
  endfunction

  function void sink_take_word();
    logic [40:0] word;
    word = {mac_last, mac_status, mac_data};
    last_activity = cycle;
    if (expect_primary.size() == 0) begin
      if (!word_reported) fail($sformatf("word %0d sent while no block was expected: %s", word_count, word_text(word)));
      word_reported = 1'b1;
    end else if (expect_alternative[0] < 0 && word != library_words[expect_primary[0]][word_count] && !word_reported) begin
      fail($sformatf("block %0d (%s) word %0d: got %s, expected %s", blocks_done + 1, library_name[expect_primary[0]],
                     word_count, word_text(word), word_text(library_words[expect_primary[0]][word_count])));
      word_reported = 1'b1;
    end
    if (!mac_last && mac_status != 8'h00) fail($sformatf("mac_status 0x%02h on word %0d, which is not the last", mac_status, word_count));
    if (mac_last && word_count != WORDS - 1) fail($sformatf("mac_last on word %0d", word_count));
    if (mac_last && port_phase == PORT_CLOSED) port_phase = PORT_HUNT;
    block_words[word_count] = word;
    word_count++;
    if (word_count == WORDS) begin
      if (expect_primary.size() > 0) finish_block();
      mac_stall_left = mac_stall_cycles;
      word_count = 0;
      word_reported = 1'b0;
      word63_seen = 1'b0;
      first_word_seen = 1'b0;
      mac_release = 1'b0;
    end
  endfunction

  function bit sink_ready_next();
    if (mac_hold_last && word_count == WORDS - 1) return 1'b0;
    if (word_count == mac_stall_word && mac_stall_left > 0) begin
      mac_stall_left--;
      return 1'b0;
    end
    if (mac_gap_left > 0) begin
      mac_gap_left--;
      return 1'b0;
    end
    if (mac_gap_percent == 0) return 1'b1;
    sink_random = next_random(sink_random);
    if (sink_random % 1000 < mac_burst_permille) begin
      mac_gap_left = 20 + int'((sink_random >> 10) % 180);
      return 1'b0;
    end
    return (sink_random >> 20) % 100 >= mac_gap_percent;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_ready_q <= 1'b0;
      mac_waiting = 1'b0;
      word_count = 0;
      word_reported = 1'b0;
      word63_seen = 1'b0;
      first_word_seen = 1'b0;
    end else begin
      // A word offered and not taken must stay exactly as it was
      if (mac_waiting) begin
        if (!mac_valid) fail($sformatf("mac_valid fell before word %0d was taken", word_count));
        else if ({mac_last, mac_status, mac_data} != mac_waiting_word)
          fail($sformatf("word %0d changed while mac_ready was low: %s, then %s", word_count,
                         word_text(mac_waiting_word), word_text({mac_last, mac_status, mac_data})));
      end
      if (mac_valid && word_count == 0 && !first_word_seen) begin
        first_word_seen = 1'b1;
        first_word_cycle = cycle;
      end
      if (mac_valid && word_count == WORDS - 1 && !word63_seen) begin
        word63_seen = 1'b1;
        last_block_cycles = int'(cycle - start_cycle);
      end
      if (mac_valid && mac_ready) sink_take_word();
      mac_waiting = mac_valid && !mac_ready;
      mac_waiting_word = {mac_last, mac_status, mac_data};
      mac_ready_q <= sink_ready_next();
    end
  end

  // ---------------------------------------------------------------------
  // Reset behaviour at the core ports

  realtime core_reset_fall = -1.0e9;
  realtime core_reset_rise = 0.0;
  bit      reset_applied = 1'b0;

  always @(negedge rst_n) begin
    core_reset_fall = $realtime;
    reset_applied = 1'b1;
    #0.001;
    if (fft_ready !== 1'b0 || mac_valid !== 1'b0)
      fail($sformatf("fft_ready %b, mac_valid %b just after rst_n fell", fft_ready, mac_valid));
  end

  always @(posedge rst_n) core_reset_rise = $realtime;

  always @(posedge clk) begin
    if (!rst_n && reset_applied && (fft_ready !== 1'b0 || mac_valid !== 1'b0))
      fail($sformatf("fft_ready %b, mac_valid %b while rst_n is low", fft_ready, mac_valid));
    if (!ring_rst_n && (ring_out_start !== 1'b0 || ring_out !== 8'h00))
      fail($sformatf("ring_out_start %b, ring_out 0x%02h while ring_rst_n is low", ring_out_start, ring_out));
  end

  // Assert the core reset and drop what the FFT block and the MAC had in flight
  function void assert_core_reset();
    rst_n = 1'b0;
    beat_queue.delete();
    expect_primary.delete();
    expect_alternative.delete();
    mac_release = 1'b0;
    core_blocks = 0;
    ready_watch = 1'b1;
    first_ready_seen = 1'b0;
  endfunction

  task automatic core_reset_pulse(real low_time);
    assert_core_reset();
    #(low_time);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(real low_time);
    ring_rst_n = 1'b0;
    #(low_time);
    ring_rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------
  // Ring monitor: checks every byte that the node passes on

  logic [7:0] register_iters = DEFAULT_ITERS;
  logic [7:0] register_erase_thr = DEFAULT_ERASE_THR;
  logic [7:0] register_est_gain = DEFAULT_EST_GAIN;

  int         ring_sequence = 0;
  int         ring_position = -1;
  bit         ring_previous_valid = 1'b0;
  logic [7:0] ring_previous_byte = '0;
  realtime    frame_time         [FRAME_SLOTS];
  logic [7:0] frame_hop          [FRAME_SLOTS];
  logic [7:0] frame_command      [FRAME_SLOTS];
  logic [7:0] frame_data_in      [FRAME_SLOTS];
  logic [7:0] frame_data_out     [FRAME_SLOTS];
  logic [7:0] frame_response_in  [FRAME_SLOTS];
  logic [7:0] frame_response_out [FRAME_SLOTS];
  int         frame_state        [FRAME_SLOTS];
  int         frame_core         [FRAME_SLOTS];
  realtime    last_config_write = 0.0;

  function int core_view(realtime frame_start);
    if (!rst_n && core_reset_fall <= frame_start - RING_PERIOD) return CORE_IN_RESET;
    if (rst_n && core_reset_rise <= frame_start - 16.0 * RING_PERIOD) return CORE_RUNNING;
    return CORE_EITHER;
  endfunction

  function void expect_ring(logic start, logic [7:0] value, string what);
    if (ring_out_start !== start || ring_out !== value)
      fail($sformatf("ring %s: got start %b byte 0x%02h, expected start %b byte 0x%02h",
                     what, ring_out_start, ring_out, start, value));
  endfunction

  function automatic logic [7:0] register_value(int address);
    case (address)
      ADDRESS_ID:        return ID_VALUE;
      ADDRESS_ITERS:     return register_iters & ITERS_MASK;
      ADDRESS_ERASE_THR: return register_erase_thr;
      default:           return register_est_gain;
    endcase
  endfunction

  function void check_ring_byte(int position, logic [7:0] byte_in);
    int slot;
    bit taken;
    bit write;
    int address;
    bit core_register;
    logic [7:0] response;
    slot = ring_sequence % FRAME_SLOTS;
    if (position < 0) begin
      expect_ring(1'b0, byte_in, "byte outside a frame");
      return;
    end
    taken = frame_hop[slot] == 8'h00;
    write = frame_command[slot][7];
    address = int'(frame_command[slot][6:0]);
    core_register = address == ADDRESS_STATUS || address == ADDRESS_BLOCKS;
    case (position)
      0: expect_ring(1'b1, byte_in - 8'd1, "hop count");
      1: expect_ring(1'b0, byte_in, "command byte");
      2: begin
        frame_data_out[slot] = ring_out;
        frame_core[slot] = core_view(frame_time[slot]);
        if (!taken || write) expect_ring(1'b0, byte_in, "data byte");
        else if (address <= ADDRESS_EST_GAIN) expect_ring(1'b0, register_value(address), $sformatf("read of register %0d", address));
        else if (core_register && frame_core[slot] == CORE_IN_RESET) expect_ring(1'b0, byte_in, "core register read while the core is in reset");
        else if (ring_out_start !== 1'b0) fail("ring start marker on byte 2");
      end
      3: begin
        frame_response_out[slot] = ring_out;

        // The interface document, section Ring: a write takes effect only when its response byte passes
        if (taken && write) begin
          case (address)
            ADDRESS_ITERS:     register_iters = frame_data_in[slot];
            ADDRESS_ERASE_THR: register_erase_thr = frame_data_in[slot];
            ADDRESS_EST_GAIN:  register_est_gain = frame_data_in[slot];
            default: ;
          endcase
          if (address >= ADDRESS_ITERS && address <= ADDRESS_EST_GAIN) last_config_write = $realtime;
        end
        if (!taken) begin
          expect_ring(1'b0, byte_in, "response byte of a passing frame");
        end else begin
          if (address >= ADDRESS_ITERS && address <= ADDRESS_EST_GAIN) response = RESPONSE_DONE;
          else if (address == ADDRESS_ID || core_register) response = write ? RESPONSE_ERROR : RESPONSE_DONE;
          else response = RESPONSE_ERROR;
          if (!core_register || frame_core[slot] == CORE_RUNNING) expect_ring(1'b0, response, $sformatf("response to address 0x%02h", address));
          else if (frame_core[slot] == CORE_IN_RESET) expect_ring(1'b0, byte_in, "response to a core register while the core is in reset");
          else if (ring_out_start !== 1'b0 || (ring_out !== byte_in && ring_out !== response))
            fail($sformatf("ring response 0x%02h to a core register at a core reset edge", ring_out));
        end
        frame_state[slot] = FRAME_COMPLETE;
        last_activity = cycle;
      end
      default: ;
    endcase
  endfunction

  // Forget the frame in progress and return the registers to their reset values
  function void ring_model_reset();
    if (ring_position >= 0 && frame_state[ring_sequence % FRAME_SLOTS] == FRAME_OPEN)
      frame_state[ring_sequence % FRAME_SLOTS] = FRAME_CUT;
    ring_position = -1;
    ring_previous_valid = 1'b0;
    register_iters = DEFAULT_ITERS;
    register_erase_thr = DEFAULT_ERASE_THR;
    register_est_gain = DEFAULT_EST_GAIN;
  endfunction

  // Count the ring clocks since release; the node leaves reset on the second edge, through its synchronizer
  int ring_release_edges = 0;

  always @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_model_reset();
      ring_release_edges = 0;
    end else if (ring_release_edges < 2) begin
      // The interface document, section Resets: ring outputs stay low until the second edge after release
      if (ring_out_start !== 1'b0 || ring_out !== 8'h00)
        fail($sformatf("ring_out_start %b, ring_out 0x%02h at ring clock edge %0d after ring_rst_n rose",
                       ring_out_start, ring_out, ring_release_edges + 1));
      ring_model_reset();
      ring_release_edges++;
    end else begin
      if (ring_previous_valid) check_ring_byte(ring_position, ring_previous_byte);
      if (ring_in_start) begin
        if (ring_position >= 0 && frame_state[ring_sequence % FRAME_SLOTS] == FRAME_OPEN)
          frame_state[ring_sequence % FRAME_SLOTS] = FRAME_CUT;
        ring_sequence++;
        frame_time[ring_sequence % FRAME_SLOTS] = $realtime;
        frame_state[ring_sequence % FRAME_SLOTS] = FRAME_OPEN;
        frame_hop[ring_sequence % FRAME_SLOTS] = ring_in;
        frame_command[ring_sequence % FRAME_SLOTS] = 8'h00;
        ring_position = 0;
      end else if (ring_position >= 0 && ring_position < 3) begin
        ring_position++;
        case (ring_position)
          1: frame_command[ring_sequence % FRAME_SLOTS] = ring_in;
          2: frame_data_in[ring_sequence % FRAME_SLOTS] = ring_in;
          default: frame_response_in[ring_sequence % FRAME_SLOTS] = ring_in;
        endcase
      end else begin
        ring_position = -1;
      end
      ring_previous_byte = ring_in;
      ring_previous_valid = 1'b1;
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n && (ring_out_start !== 1'b0 || ring_out !== 8'h00))
      fail($sformatf("ring_out_start %b, ring_out 0x%02h while ring_rst_n is low", ring_out_start, ring_out));
  end

  always @(negedge ring_rst_n) begin
    #0.001;
    if (ring_out_start !== 1'b0 || ring_out !== 8'h00)
      fail($sformatf("ring_out_start %b, ring_out 0x%02h just after ring_rst_n fell", ring_out_start, ring_out));
  end

  // The interface document, section Resets: after a core reset fft_ready waits for the ring node to send
  // the configuration, so it stays low while the ring node is still in its own reset
  bit config_blocked = 1'b0;

  always @(posedge rst_n) begin
    if (!ring_rst_n || ring_release_edges < 2) config_blocked = 1'b1;
  end

  always @(posedge clk) begin
    if (config_blocked && ring_rst_n && ring_release_edges >= 2) config_blocked = 1'b0;
    if (config_blocked && fft_ready !== 1'b0)
      fail("fft_ready rose after a core reset while the ring node was still in reset");
  end

  // ---------------------------------------------------------------------
  // Ring master

  // Drive on the falling edge, half a ring clock ahead of the edge that samples the byte
  task automatic ring_drive(input bit start, input logic [7:0] value);
    @(negedge ring_clk);
    ring_in_start = start;
    ring_in = value;
  endtask

  // Find the record of the frame whose first byte was driven at a given time
  task automatic ring_result(input realtime drive_time, output bit complete,
                             output logic [7:0] data_out, output logic [7:0] response_out);
    complete = 1'b0;
    data_out = 8'h00;
    response_out = 8'h00;
    for (int back = 0; back < 16; back++) begin
      int slot;
      slot = (ring_sequence - back + FRAME_SLOTS) % FRAME_SLOTS;
      if (frame_time[slot] > drive_time && frame_time[slot] < drive_time + RING_PERIOD) begin
        complete = frame_state[slot] == FRAME_COMPLETE;
        data_out = frame_data_out[slot];
        response_out = frame_response_out[slot];
        return;
      end
    end
  endtask

  task automatic ring_access(input logic [7:0] hop, input logic [7:0] command, input logic [7:0] data,
                             input logic [7:0] response_in, output bit complete,
                             output logic [7:0] data_out, output logic [7:0] response_out);
    realtime drive_time;
    ring_drive(1'b1, hop);
    drive_time = $realtime;
    ring_drive(1'b0, command);
    ring_drive(1'b0, data);
    ring_drive(1'b0, response_in);
    repeat (2) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_result(drive_time, complete, data_out, response_out);
  endtask

  task automatic register_read(input int address, output logic [7:0] value, output bit answered);
    bit complete;
    logic [7:0] response;
    logic [7:0] data;
    data = 8'(pick(0, 255));
    ring_access(8'h00, {1'b0, 7'(address)}, data, 8'h00, complete, value, response);
    answered = complete && response == RESPONSE_DONE;
  endtask

  task automatic register_write(input int address, input logic [7:0] value);
    bit complete;
    logic [7:0] data_out;
    logic [7:0] response;
    ring_access(8'h00, {1'b1, 7'(address)}, value, 8'h00, complete, data_out, response);
    if (!complete || response != RESPONSE_DONE)
      fail($sformatf("write of 0x%02h to register %0d not done (frame complete %0b, response 0x%02h)",
                     value, address, complete, response));
  endtask

  task automatic expect_register(input int address, input logic [7:0] expected, input string where);
    logic [7:0] value;
    bit answered;
    register_read(address, value, answered);
    if (!answered || value != expected)
      fail($sformatf("%s: register %0d read 0x%02h (answered %0b), expected 0x%02h", where, address, value, answered, expected));
  endtask

  // Wait for a configuration write to cross to the core, with a wide margin
  task automatic wait_config_transfer();
    repeat (24) @(posedge ring_clk);
  endtask

  // Write the registers of a block's case where the ring holds other values
  task automatic set_config(input int id);
    bit wrote;
    wrote = 1'b0;
    if ((register_iters & ITERS_MASK) != (library_config[id][0] & ITERS_MASK)) begin
      register_write(ADDRESS_ITERS, library_config[id][0]);
      wrote = 1'b1;
    end
    if (register_erase_thr != library_config[id][1]) begin
      register_write(ADDRESS_ERASE_THR, library_config[id][1]);
      wrote = 1'b1;
    end
    if (register_est_gain != library_config[id][2]) begin
      register_write(ADDRESS_EST_GAIN, library_config[id][2]);
      wrote = 1'b1;
    end
    if (wrote) wait_config_transfer();
  endtask

  task automatic check_status_registers(input logic [7:0] status, input logic [7:0] blocks, input string where);
    expect_register(ADDRESS_STATUS, status, where);
    expect_register(ADDRESS_BLOCKS, blocks, where);
  endtask

  task automatic check_config_registers(input logic [7:0] iters, input logic [7:0] erase_thr,
                                        input logic [7:0] est_gain, input string where);
    expect_register(ADDRESS_ID, ID_VALUE, where);
    expect_register(ADDRESS_ITERS, iters & ITERS_MASK, where);
    expect_register(ADDRESS_ERASE_THR, erase_thr, where);
    expect_register(ADDRESS_EST_GAIN, est_gain, where);
  endtask

  // ---------------------------------------------------------------------
  // Streams

  task automatic push_beats(input int id, input int first, input int last);
    for (int i = first; i <= last; i++) beat_queue.push_back(library_beats[id][i]);
  endtask

  task automatic push_block(input int id, input int alternative = -1);
    push_beats(id, 0, BEATS - 1);
    expect_primary.push_back(id);
    expect_alternative.push_back(alternative);
  endtask

  task automatic wait_started(input int count);
    wait (blocks_started >= count);
  endtask

  task automatic wait_done(input int count);
    wait (blocks_done >= count);
  endtask

  task automatic settle_status();
    repeat (16) @(posedge ring_clk);
  endtask

  int status_reads_checked = 0;

  // Read STATUS and BLOCKS until a block is done. The interface document, section Ring: the status
  // reaches the ring only after the last word is taken, so until then they hold the previous block's values.
  task automatic watch_status_registers(input int done_count, input logic [7:0] status, input logic [7:0] blocks);
    logic [7:0] value;
    bit answered;
    int address;
    int reads;
    int checked;
    reads = 0;
    checked = 0;
    while (blocks_done < done_count) begin
      address = reads % 2 == 0 ? ADDRESS_STATUS : ADDRESS_BLOCKS;
      register_read(address, value, answered);
      if (answered && blocks_done < done_count) begin
        checked++;
        if (value != (address == ADDRESS_STATUS ? status : blocks))
          fail($sformatf("%s read 0x%02h before the last word of block %0d, expected the previous 0x%02h",
                         address == ADDRESS_STATUS ? "STATUS" : "BLOCKS", value, done_count,
                         address == ADDRESS_STATUS ? status : blocks));
      end
      reads++;
    end
    status_reads_checked += checked;
  endtask

  // Decode blocks back to back, changing the configuration where the case changes
  task automatic run_blocks(input int ids [$], output int most_cycles);
    int started;
    int done;
    logic [7:0] previous_status;
    logic [7:0] previous_blocks;
    started = blocks_started;
    done = blocks_done;
    most_cycles = 0;
    previous_status = core_blocks == 0 ? 8'h00 : last_status;
    previous_blocks = 8'(core_blocks);
    set_config(ids[0]);
    push_block(ids[0]);
    for (int k = 0; k < ids.size(); k++) begin
      wait_started(started + k + 1);
      if (k + 1 < ids.size()) begin
        set_config(ids[k + 1]);
        push_block(ids[k + 1]);
      end
      watch_status_registers(done + k + 1, previous_status, previous_blocks);
      if (measured_cycles > most_cycles) most_cycles = measured_cycles;
      settle_status();
      check_status_registers(last_status, 8'(core_blocks), $sformatf("after %s", library_name[ids[k]]));
      previous_status = last_status;
      previous_blocks = 8'(core_blocks);
    end
    note($sformatf("%0d reads of STATUS and BLOCKS during the blocks checked", status_reads_checked));
  endtask

  // Blocks of the default configuration and the pair of configurations
  int pair_old = -1;
  int pair_new = -1;
  int pair_register = -1;
  int default_block = -1;
  int other_block = -1;

  task automatic find_pair();
    int differences;
    load_case("config_a");
    load_case("config_b");
    pair_old = block_of("config_a", 0);
    pair_new = block_of("config_b", 0);
    for (int i = 0; i < BEATS; i++)
      if (library_beats[pair_old][i] != library_beats[pair_new][i]) begin
        fail("config_a and config_b do not carry the same beats");
        finish_run();
      end
    differences = 0;
    for (int r = 2; r >= 0; r--) begin
      bit differ;
      differ = r == 0 ? (library_config[pair_old][0] & ITERS_MASK) != (library_config[pair_new][0] & ITERS_MASK)
                      : library_config[pair_old][r] != library_config[pair_new][r];
      if (differ) begin
        differences++;
        pair_register = r;
      end
    end
    if (differences == 0) begin
      fail("config_a and config_b have the same configuration");
      finish_run();
    end
    // other_block is a block with a configuration that differs from the default
    other_block = default_config(pair_new) ? pair_old : pair_new;
  endtask

  task automatic find_default();
    string names [3] = '{"reset", "config_a", "config_b"};
    default_block = -1;
    for (int n = 0; n < 3 && default_block < 0; n++)
      if (case_first.exists(names[n]) && default_config(block_of(names[n], 0))) default_block = block_of(names[n], 0);
    if (default_block < 0) begin
      fail("no case among reset, config_a and config_b uses the default configuration");
      finish_run();
    end
  endtask

  // ---------------------------------------------------------------------
  // Runs

  task automatic run_workload();
    int ids [$];
    int most;
    load_case("workload");
    for (int k = 0; k < case_blocks["workload"]; k++) ids.push_back(block_of("workload", k));
    deadline_ns = 200000.0 * ids.size() + 100000.0;
    run_blocks(ids, most);
    $display("FIGURE block_cycles %0d", most);
    if (most > CYCLE_LIMIT) fail($sformatf("block_cycles %0d is above the bound of %0d", most, CYCLE_LIMIT));
  endtask

  task automatic run_cases(input string names [$]);
    int ids [$];
    int most;
    foreach (names[n]) begin
      load_case(names[n]);
      for (int k = 0; k < case_blocks[names[n]]; k++) ids.push_back(block_of(names[n], k));
    end
    deadline_ns = 200000.0 * ids.size() + 100000.0;
    run_blocks(ids, most);
    note($sformatf("largest block count %0d cycles", most));
  endtask

  task automatic start_gaps();
    fft_gap_percent = pick(15, 50);
    fft_burst_permille = pick(2, 10);
    mac_gap_percent = pick(15, 60);
    mac_burst_permille = pick(5, 20);

    // Stall on word 62 long enough for word 63 to wait in the output unit behind it
    mac_stall_word = WORDS - 2;
    mac_stall_cycles = pick(40, 120);
    mac_stall_left = mac_stall_cycles;
    note($sformatf("fft_valid low in %0d%% of beats with bursts of 10 to 200, mac_ready low in %0d%% of cycles with bursts of 20 to 200",
                   fft_gap_percent, mac_gap_percent));
    note($sformatf("mac_ready low for %0d cycles at word %0d of each block", mac_stall_cycles, mac_stall_word));
  endtask

  function void stop_gaps();
    fft_gap_percent = 0;
    fft_burst_permille = 0;
    fft_gap_left = 0;
    mac_gap_percent = 0;
    mac_burst_permille = 0;
    mac_gap_left = 0;
    mac_stall_word = -1;
    mac_stall_left = 0;
  endfunction

  task automatic run_gaps();
    int ids [$];
    int most;
    load_case("mixed");
    load_case("qam1024");
    ids.push_back(block_of("qam1024", 0));
    ids.push_back(block_of("mixed", 0));
    start_gaps();
    deadline_ns = 600000.0 * ids.size();
    run_blocks(ids, most);
  endtask

  // Wait for a random point of one phase of the block in flight
  task automatic wait_phase(input int phase, input int decode_cycles);
    case (phase)
      0: begin
        int beat;
        beat = pick(1, ESTIMATE_BEATS - 1);
        wait (beats_in_block >= beat);
        note($sformatf("estimate phase, after beat %0d", beat));
      end
      1: begin
        int beat;
        beat = pick(ESTIMATE_BEATS + 1, BEATS - 1);
        wait (beats_in_block >= beat);
        note($sformatf("data phase, after beat %0d", beat));
      end
      2: begin
        int ends;
        int delay;
        ends = data_ends;
        wait (data_ends > ends || beats_in_block >= BEATS);
        delay = pick(2, decode_cycles - 20);
        repeat (delay) @(posedge clk);
        note($sformatf("decoding, %0d cycles after the last beat", delay));
      end
      default: begin
        int word;
        word = pick(1, WORDS - 2);
        wait (word_count >= word);
        note($sformatf("output, after word %0d", word));
      end
    endcase
  endtask

  task automatic run_core_reset();
    int reset_blocks;
    int most;
    int ids [$];
    string phase_names [4] = '{"estimate", "data", "decoding", "output"};
    load_case("reset");
    find_pair();
    reset_blocks = case_blocks["reset"];
    deadline_ns = 2500000.0;

    // Measure the decoding time of both configurations on whole blocks
    ids.push_back(block_of("reset", 0));
    ids.push_back(other_block);
    run_blocks(ids, most);
    for (int k = 0; k < ids.size(); k++)
      note($sformatf("%s decodes in %0d cycles after its last beat", library_name[ids[k]], decode_cycles_of[ids[k]]));

    for (int trial = 0; trial < 8; trial++) begin
      int phase;
      bit longer;
      int checked;
      int victim;
      real low_time;
      phase = trial % 4;
      longer = trial >= 4;
      checked = trial % 2 == 0 ? other_block : block_of("reset", (trial / 2) % reset_blocks);
      victim = trial % 2 == 0 ? other_block : block_of("reset", (trial / 2 + 1) % reset_blocks);
      set_config(checked);
      push_block(victim);
      wait_started(blocks_started + 1);
      wait_phase(phase, decode_cycles_of[ids[trial % 2 == 0 ? 1 : 0]]);
      #(pick_fraction() * clk_period);
      low_time = longer ? (pick(5, 60) + pick_fraction()) * clk_period : 4.0 * clk_period;
      note($sformatf("rst_n low for %0.2f ns in the %s phase, then %s", low_time, phase_names[phase], library_name[checked]));
      assert_core_reset();
      push_block(checked);
      #(low_time);
      rst_n = 1'b1;
      wait (first_ready_seen);
      if (!first_ready_valid) fail("no beat was offered in the first cycle with fft_ready high");
      @(posedge clk);
      if (start_cycle != first_ready_cycle)
        fail("the beat offered in the first cycle with fft_ready high was not taken as the block start");
      wait_done(blocks_done + 1);
      settle_status();
      check_status_registers(last_status, 8'(core_blocks), "after the block that followed a core reset");
    end
  endtask

  // Reset the ring node while a write frame is on the ring, then read in the first ring clock it is out of reset
  task automatic ring_reset_in_frame(input int low_periods, input bit expect_zero_status);
    logic [7:0] frame [5];
    int sent;
    bit complete;
    logic [7:0] data_out;
    logic [7:0] response;
    realtime drive_time;
    logic [7:0] value;
    bit answered;
    frame = '{8'h00, {1'b1, 7'(ADDRESS_ERASE_THR)}, 8'(pick(0, 255)), 8'h00, 8'h00};
    sent = pick(1, 4);
    for (int i = 0; i < sent; i++) ring_drive(i == 0, frame[i]);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_in_start = 1'b0;
    ring_in = frame[sent];
    note($sformatf("ring_rst_n low for %0d ring clocks, %0d bytes into a write frame", low_periods, sent));

    // Start a read of ITERS in the first ring clock after the node leaves reset, two edges after release
    repeat (low_periods) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(negedge ring_clk);
    ring_in_start = 1'b1;
    ring_in = 8'h00;
    drive_time = $realtime;
    ring_drive(1'b0, {1'b0, 7'(ADDRESS_ITERS)});
    ring_drive(1'b0, 8'(pick(0, 255)));
    ring_drive(1'b0, 8'h00);
    repeat (2) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_result(drive_time, complete, data_out, response);
    if (!complete || response != RESPONSE_DONE || data_out != DEFAULT_ITERS)
      fail($sformatf("frame in the first ring clock out of reset: complete %0b, ITERS 0x%02h, response 0x%02h",
                     complete, data_out, response));
    check_config_registers(DEFAULT_ITERS, DEFAULT_ERASE_THR, DEFAULT_EST_GAIN, "after a ring reset");
    if (expect_zero_status) begin
      register_read(ADDRESS_STATUS, value, answered);
      if (!answered || value != 8'h00) fail($sformatf("STATUS read 0x%02h (answered %0b) after a ring reset", value, answered));
      register_read(ADDRESS_BLOCKS, value, answered);
      if (!answered || value != 8'h00) fail($sformatf("BLOCKS read 0x%02h (answered %0b) after a ring reset", value, answered));
    end
  endtask

  task automatic run_ring_reset();
    int delay;
    int word;
    int beat;
    load_case("reset");
    find_pair();
    find_default();
    deadline_ns = 1000000.0;

    // Reset while decoding, then a block of the default configuration
    set_config(other_block);
    push_block(other_block);
    wait_started(1);
    wait (data_ends > 0);
    delay = pick(200, 3000);
    repeat (delay) @(posedge clk);
    note("ring reset while the core decodes");
    ring_reset_in_frame(4, 1'b1);
    wait_done(1);
    settle_status();
    check_status_registers(last_status, 8'(core_blocks), "after the block decoded across a ring reset");

    // Reset during the output of a block
    push_block(default_block);
    wait_started(2);
    word = pick(1, 30);
    wait (word_count >= word);
    note("ring reset during the output");
    ring_reset_in_frame(pick(5, 20), 1'b0);
    wait_done(2);
    settle_status();
    check_status_registers(last_status, 8'(core_blocks), "after the block sent across a ring reset");

    // Reset during the data beats
    set_config(other_block);
    push_block(other_block);
    wait_started(3);
    beat = pick(ESTIMATE_BEATS + 1, BEATS - 200);
    wait (beats_in_block >= beat);
    note("ring reset during the data beats");
    ring_reset_in_frame(4, 1'b1);
    push_block(default_block);
    wait_done(3);
    wait_done(4);
    settle_status();
    check_status_registers(last_status, 8'(core_blocks), "after the block that followed a ring reset");
  endtask

  task automatic run_both_resets();
    int candidates [$];
    load_case("reset");
    find_pair();
    find_default();
    for (int k = 0; k < case_blocks["reset"]; k++) candidates.push_back(block_of("reset", k));
    candidates.push_back(other_block);
    foreach (candidates[k]) block_cycles_of[candidates[k]] = 5300;
    deadline_ns = 1500000.0;
    for (int trial = 0; trial < 3; trial++) begin
      int victim;
      int delay;
      real offset;
      string first;
      victim = candidates[pick(0, candidates.size() - 1)];
      set_config(victim);
      push_block(victim);
      wait_started(blocks_started + 1);
      delay = pick(1, block_cycles_of[victim] + 40);
      repeat (delay) @(posedge clk);
      #(pick_fraction() * clk_period);
      offset = real'(pick(-60, 200)) + pick_fraction();
      first = offset + 4.0 * clk_period < 4.0 * RING_PERIOD ? "rst_n" : "ring_rst_n";
      note($sformatf("%s, %0d cycles after its start: ring_rst_n and rst_n low %0.2f ns apart, %s released first",
                     library_name[victim], delay, offset < 0.0 ? -offset : offset,
                     first));
      if (offset >= 0.0) begin
        fork
          ring_reset_pulse(4.0 * RING_PERIOD);
          begin
            #(offset);
            core_reset_pulse(4.0 * clk_period);
          end
        join
      end else begin
        fork
          core_reset_pulse(4.0 * clk_period);
          begin
            #(-offset);
            ring_reset_pulse(4.0 * RING_PERIOD);
          end
        join
      end
      push_block(default_block);
      wait_done(blocks_done + 1);
      settle_status();
      check_status_registers(last_status, 8'h01, "after both resets and one block");
      check_config_registers(DEFAULT_ITERS, DEFAULT_ERASE_THR, DEFAULT_EST_GAIN, "after both resets");
    end
  endtask

  // Write the configuration of a block in back-to-back frames; the held last word is released
  // in the ring clock edge that samples the last byte of the last frame
  task automatic write_config_releasing(input int id, output realtime last_byte_time);
    realtime drive_time [3];
    logic [7:0] values [3];
    bit complete;
    logic [7:0] data_out;
    logic [7:0] response;
    values = '{library_config[id][0], library_config[id][1], library_config[id][2]};
    for (int r = 0; r < 3; r++) begin
      ring_drive(1'b1, 8'h00);
      drive_time[r] = $realtime;
      ring_drive(1'b0, {1'b1, 7'(ADDRESS_ITERS + r)});
      ring_drive(1'b0, values[r]);
      ring_drive(1'b0, 8'h00);
    end
    @(posedge ring_clk);
    last_byte_time = $realtime;
    #0.001;
    mac_release = 1'b1;
    @(posedge ring_clk);
    @(negedge ring_clk);
    for (int r = 0; r < 3; r++) begin
      ring_result(drive_time[r], complete, data_out, response);
      if (!complete || response != RESPONSE_DONE) fail($sformatf("write frame %0d not done (response 0x%02h)", r, response));
    end
  endtask

  // Release the held last word at a ring clock edge and hold ring_rst_n low from that edge
  task automatic ring_reset_releasing(output realtime release_time);
    @(posedge ring_clk);
    #0.001;
    ring_rst_n = 1'b0;
    mac_release = 1'b1;
    #(4.0 * RING_PERIOD);
    ring_rst_n = 1'b1;
    release_time = $realtime;
  endtask

  // One trial of the transfer sweep. The block in flight holds its last word until the transfer starts,
  // so the status transfer and the configuration transfer share the window, and a reset starts a given
  // number of core cycles after that word is taken.
  realtime sweep_reset_time = 0.0;
  realtime sweep_release_time = 0.0;
  realtime sweep_done_time = 0.0;
  bit      sweep_reset_done = 1'b0;
  bit      sweep_ring = 1'b0;
  int      sweep_delay = 0;
  int      sweep_done = 0;
  int      sweep_must_be_new = 0;
  logic [7:0] sweep_new_status = 8'h00;
  logic [7:0] sweep_new_blocks = 8'h00;
  int      sweep_old_count = 0;
  int      sweep_new_count = 0;

  task automatic transfer_trial(input bit ring_part, input int delay, output int must_be_new);
    logic [7:0] old_status;
    logic [7:0] old_blocks;
    logic [7:0] value;
    bit answered;
    realtime start_time;
    int address;
    int reads;
    sweep_done = blocks_done;
    sweep_ring = ring_part;
    sweep_delay = delay;

    // The next block waits until the reset ends; its output tells which configuration the core held
    if (ring_part) begin
      wait (beat_queue.size() == 0);
      fft_hold = 1'b1;
      push_block(pair_new, pair_old);
    end
    wait (word63_seen);
    register_read(ADDRESS_STATUS, old_status, answered);
    if (!answered) fail("STATUS not answered before the trial");
    register_read(ADDRESS_BLOCKS, old_blocks, answered);
    if (!answered) fail("BLOCKS not answered before the trial");
    sweep_reset_done = 1'b0;
    fork
      begin
        wait (blocks_done > sweep_done);
        sweep_done_time = $realtime;
        sweep_new_status = last_status;
        sweep_new_blocks = 8'(core_blocks);
        #(sweep_delay * clk_period + clk_period / 2.0);
        sweep_reset_time = $realtime;
        if (sweep_ring) begin
          ring_rst_n = 1'b0;
          #(4.0 * RING_PERIOD);
          ring_rst_n = 1'b1;
          fft_hold = 1'b0;
        end else begin
          assert_core_reset();
          push_block(pair_new, pair_old);
          #(4.0 * clk_period);
          rst_n = 1'b1;
        end
        sweep_release_time = $realtime;
        sweep_reset_done = 1'b1;
      end
    join_none

    // Ring part: a first ring reset returns the registers to config_a's values and starts their transfer.
    // Core part: config_b's three registers are written back to back.
    if (ring_part) ring_reset_releasing(start_time);
    else write_config_releasing(pair_new, start_time);

    // Read STATUS and BLOCKS through the window: each answer is an old, new or reset value
    reads = 0;
    while (!sweep_reset_done || $realtime < sweep_release_time + 24.0 * RING_PERIOD) begin
      address = reads % 2 == 0 ? ADDRESS_STATUS : ADDRESS_BLOCKS;
      register_read(address, value, answered);
      if (answered && value != 8'h00 && value != (address == ADDRESS_STATUS ? old_status : old_blocks)
          && value != (address == ADDRESS_STATUS ? sweep_new_status : sweep_new_blocks))
        fail($sformatf("%s read 0x%02h in the window, neither old 0x%02h nor new 0x%02h",
                       address == ADDRESS_STATUS ? "STATUS" : "BLOCKS", value,
                       address == ADDRESS_STATUS ? old_status : old_blocks,
                       address == ADDRESS_STATUS ? sweep_new_status : sweep_new_blocks));
      reads++;
    end

    // A status transfer cut by a ring reset is sent again; a core reset clears the status
    if (ring_part) begin
      for (int r = 0; r < 2; r++) begin
        logic [7:0] expected;
        address = r == 0 ? ADDRESS_STATUS : ADDRESS_BLOCKS;
        expected = r == 0 ? sweep_new_status : sweep_new_blocks;
        register_read(address, value, answered);
        if (!answered || (value != expected && (value != 8'h00 || sweep_reset_time - sweep_done_time < RING_PERIOD)))
          fail($sformatf("ring reset %0d cycles after the last word: register %0d reads 0x%02h, expected 0x%02h%s",
                         delay, address, value, expected,
                         sweep_reset_time - sweep_done_time < RING_PERIOD ? "" : " or 0x00"));
      end
      check_config_registers(DEFAULT_ITERS, DEFAULT_ERASE_THR, DEFAULT_EST_GAIN, "after a ring reset in the sweep");
    end else begin
      check_status_registers(8'h00, 8'h00, $sformatf("core reset %0d cycles after the last word", delay));
    end

    // Return the ring to the configuration that the next trial starts from
    set_config(ring_part ? pair_new : pair_old);

    // A reset that starts long after the transfer began must leave the new value in the core
    must_be_new = sweep_reset_time - start_time > 18.0 * RING_PERIOD + 6.0 * clk_period ? 1 : 0;
  endtask

  function void report_sweep_outcome(bit ring_part, int delay);
    string outcome;
    // last_match is 0 for config_b's output and 1 for config_a's
    if (ring_part) begin
      if (last_match == 0) sweep_old_count++;
      if (last_match == 1) sweep_new_count++;
      outcome = last_match == 0 ? "old" : "wrong";
      if (last_match == 1) outcome = "new";
      note($sformatf("ring reset %0d cycles into the transfer: the next block used the %s configuration", delay, outcome));
      if (last_match == 0 && sweep_must_be_new == 1)
        fail($sformatf("ring reset %0d cycles into the transfer, long after it began: the old configuration was used", delay));
    end else begin
      outcome = last_match == 0 ? "new" : "wrong";
      if (last_match == 1) outcome = "old";
      note($sformatf("core reset %0d cycles after the last write: the next block used the %s configuration", delay, outcome));
      if (last_match != 0) fail($sformatf("core reset %0d cycles after the last write: the block did not use the configuration written last", delay));
    end
  endfunction

  task automatic run_transfer_resets();
    int windows [2];
    int must_be_new;
    int previous_delay;
    bit previous_ring;
    find_pair();
    if (!default_config(pair_old)) begin
      fail("the sweep needs config_a to hold the default configuration");
      finish_run();
    end
    if (!$value$plusargs("ring_window=%d", windows[0])) windows[0] = 100;
    if (!$value$plusargs("core_window=%d", windows[1])) windows[1] = 80;
    deadline_ns = (windows[0] + windows[1]) * 120000.0 + 200000.0;
    note($sformatf("%0d trials with ring_rst_n, %0d with rst_n", windows[0], windows[1]));
    mac_hold_last = 1'b1;
    set_config(pair_new);
    push_block(pair_new);
    wait_started(1);
    previous_delay = -1;
    previous_ring = 1'b1;
    for (int part = 0; part < 2; part++) begin
      for (int delay = 0; delay < windows[part]; delay++) begin
        transfer_trial(part == 0, delay, must_be_new);
        if (previous_delay >= 0) report_sweep_outcome(previous_ring, previous_delay);
        previous_delay = delay;
        previous_ring = part == 0;
        sweep_must_be_new = must_be_new;
      end
    end
    wait (word63_seen);
    mac_hold_last = 1'b0;
    mac_release = 1'b1;
    wait_done(blocks_done + 1);
    report_sweep_outcome(previous_ring, previous_delay);
    note($sformatf("ring reset sweep: old configuration in %0d trials, new in %0d", sweep_old_count, sweep_new_count));
  endtask

  task automatic run_cut_preamble();
    int first;
    int second;
    int cut;
    int cut_block;
    int cut_length;
    load_case("reset");
    if (case_blocks["reset"] < 3) begin
      fail("the reset case needs three blocks");
      finish_run();
    end
    first = block_of("reset", 0);
    second = block_of("reset", 1);
    cut = block_of("reset", 2);
    deadline_ns = 500000.0;
    set_config(first);

    // Stray beats before any block
    push_beats(cut, ESTIMATE_BEATS + 100, ESTIMATE_BEATS + 104);
    push_beats(cut, 5, 7);

    // Cut preambles, then a whole block
    cut_length = pick(2, ESTIMATE_BEATS - 1);
    note($sformatf("three cut preambles of %0d, 1 and %0d estimate beats, then %s", cut_length, ESTIMATE_BEATS, library_name[first]));
    push_beats(cut, 0, cut_length - 1);
    push_beats(second, 0, 0);
    push_beats(cut, 0, ESTIMATE_BEATS - 1);
    push_block(first);
    wait_done(1);
    settle_status();
    check_status_registers(last_status, 8'h01, "after the block that followed cut preambles");

    // A new block start inside the data beats
    cut_length = pick(1, BEATS - ESTIMATE_BEATS - 2);
    note($sformatf("a block cut after %0d data beats, then %s", cut_length, library_name[second]));
    push_beats(cut, 0, ESTIMATE_BEATS + cut_length - 1);
    push_block(second);
    wait_done(2);

    // Stray data beats after the block are discarded without output
    push_beats(cut, ESTIMATE_BEATS, ESTIMATE_BEATS + 9);
    repeat (3000) @(posedge clk);
    if (beat_queue.size() != 0) fail($sformatf("%0d stray beats after the block were not taken", beat_queue.size()));
    settle_status();
    check_status_registers(last_status, 8'h02, "after stray beats");
  endtask

  task automatic run_ring_access();
    logic [7:0] value;
    logic [7:0] data_out;
    logic [7:0] response;
    bit complete;
    bit answered;
    int status_block;
    int idle;
    load_case("config_a");
    find_pair();
    deadline_ns = 600000.0;

    // Reset values
    settle_status();
    check_config_registers(DEFAULT_ITERS, DEFAULT_ERASE_THR, DEFAULT_EST_GAIN, "after reset");
    check_status_registers(8'h00, 8'h00, "after reset");

    // Writes and read-back, ITERS with its unused bits set
    for (int k = 0; k < 4; k++) begin
      logic [7:0] iters;
      logic [7:0] erase_thr;
      logic [7:0] est_gain;
      iters = 8'(pick(0, 255)) | (k == 0 ? 8'h88 : 8'h00);
      erase_thr = 8'(pick(0, 255));
      est_gain = 8'(pick(0, 255));
      register_write(ADDRESS_ITERS, iters);
      register_write(ADDRESS_ERASE_THR, erase_thr);
      register_write(ADDRESS_EST_GAIN, est_gain);
      check_config_registers(iters, erase_thr, est_gain, "after writes");
    end
    note("registers written and read back");

    // Frames for other nodes pass with the hop count less one and change nothing
    for (int k = 0; k < 12; k++) begin
      logic [7:0] hop;
      hop = k == 0 ? 8'h01 : k == 1 ? 8'hFF : k == 2 ? 8'h80 : 8'(pick(1, 255));
      ring_access(hop, {k[0], 7'(pick(0, 7))}, 8'(pick(0, 255)), 8'(pick(0, 255)), complete, data_out, response);
      if (!complete) fail($sformatf("frame with hop count %0d not passed whole", hop));
      idle = pick(0, 3);
      repeat (idle) ring_drive(1'b0, 8'(pick(0, 255)));
    end
    check_config_registers(register_iters, register_erase_thr, register_est_gain, "after frames for other nodes");
    note("frames for other nodes passed on");

    // Error responses
    ring_access(8'h00, {1'b1, 7'(ADDRESS_ID)}, 8'h00, 8'h00, complete, data_out, response);
    if (!complete || response != RESPONSE_ERROR) fail($sformatf("write to ID answered 0x%02h", response));
    ring_access(8'h00, {1'b1, 7'(ADDRESS_STATUS)}, 8'h5A, 8'h00, complete, data_out, response);
    if (!complete || response != RESPONSE_ERROR) fail($sformatf("write to STATUS answered 0x%02h", response));
    ring_access(8'h00, {1'b1, 7'(ADDRESS_BLOCKS)}, 8'hA5, 8'h00, complete, data_out, response);
    if (!complete || response != RESPONSE_ERROR) fail($sformatf("write to BLOCKS answered 0x%02h", response));
    for (int k = 0; k < 6; k++) begin
      int address;
      address = k == 0 ? 6 : k == 1 ? 127 : pick(6, 127);
      ring_access(8'h00, {k[0], 7'(address)}, 8'(pick(0, 255)), 8'h00, complete, data_out, response);
      if (!complete || response != RESPONSE_ERROR) fail($sformatf("access to unknown address 0x%02h answered 0x%02h", address, response));
    end
    check_config_registers(register_iters, register_erase_thr, register_est_gain, "after error responses");
    check_status_registers(8'h00, 8'h00, "after error responses");
    note("error responses checked");

    // A start marker inside a frame begins a new frame, so the cut write changes nothing
    value = register_erase_thr;
    ring_drive(1'b1, 8'h00);
    ring_drive(1'b0, {1'b1, 7'(ADDRESS_ERASE_THR)});
    ring_access(8'h00, {1'b0, 7'(ADDRESS_ID)}, 8'h00, 8'h00, complete, data_out, response);
    if (!complete || data_out != ID_VALUE || response != RESPONSE_DONE)
      fail($sformatf("frame started inside another: ID 0x%02h, response 0x%02h", data_out, response));
    expect_register(ADDRESS_ERASE_THR, value, "after a cut write frame");

    // A write cut in place of its response byte changes nothing either (the interface document, section Ring)
    value = register_est_gain;
    ring_drive(1'b1, 8'h00);
    ring_drive(1'b0, {1'b1, 7'(ADDRESS_EST_GAIN)});
    ring_drive(1'b0, ~value);
    ring_access(8'h00, {1'b0, 7'(ADDRESS_ID)}, 8'h00, 8'h00, complete, data_out, response);
    if (!complete || data_out != ID_VALUE || response != RESPONSE_DONE)
      fail($sformatf("frame started in place of a response byte: ID 0x%02h, response 0x%02h", data_out, response));
    expect_register(ADDRESS_EST_GAIN, value, "after a write frame cut before its response byte");
    note("frames cut by a start marker after bytes 1 and 2 checked");

    // Two writes in quick succession: the later one reaches the core
    set_config(pair_new);
    register_write(ADDRESS_ITERS + pair_register, library_config[pair_old][pair_register]);
    register_write(ADDRESS_ITERS + pair_register, library_config[pair_new][pair_register]);
    wait_config_transfer();
    note($sformatf("register %0d written twice in quick succession, then %s", pair_register, library_name[pair_new]));
    push_block(pair_new);
    wait_done(1);
    status_block = last_status;
    settle_status();
    check_status_registers(last_status, 8'h01, "after one block");

    // No answer for the core's registers while rst_n is low; configuration registers still answer
    #(pick_fraction() * clk_period);
    assert_core_reset();
    repeat (4) @(posedge ring_clk);
    for (int k = 0; k < 2; k++) begin
      logic [7:0] data;
      data = 8'(pick(0, 255));
      ring_access(8'h00, {1'b0, 7'(k == 0 ? ADDRESS_STATUS : ADDRESS_BLOCKS)}, data, 8'h00, complete, data_out, response);
      if (!complete || data_out != data || response != 8'h00)
        fail($sformatf("core register %0d answered while rst_n is low: data 0x%02h, response 0x%02h", k + ADDRESS_STATUS, data_out, response));
    end
    ring_access(8'h00, {1'b1, 7'(ADDRESS_BLOCKS)}, 8'h33, 8'h00, complete, data_out, response);
    if (!complete || response != 8'h00) fail($sformatf("write to BLOCKS answered 0x%02h while rst_n is low", response));
    check_config_registers(register_iters, register_erase_thr, register_est_gain, "while rst_n is low");
    rst_n = 1'b1;
    note($sformatf("no answer for STATUS and BLOCKS while rst_n was low (STATUS had been 0x%02h)", status_block));
    repeat (8) @(posedge ring_clk);
    settle_status();
    check_status_registers(8'h00, 8'h00, "after a core reset");
  endtask

  task automatic run_fill_iters();
    string names [$] = '{"underfill", "overfill", "iters_zero", "iters_odd", "symbol0_overfill",
                          "symbol0_notch", "framing"};
    run_cases(names);
  endtask

  // ---------------------------------------------------------------------
  // Blocks after a cut block or an early sweep end

  localparam int PLAN_SIZE   = 64;
  localparam int READY_LIMIT = 32;
  localparam int EARLY_END_SEEDS [3] = '{4, 6, 8};

  // Data beats of A and estimate beats of B, per trial
  logic [15:0] cut_plan [PLAN_SIZE];

  // Cycles that one trial may take. Two of them for a pair with gaps stay below the idle watchdog's
  // limit after a hang in the pair's second block, so that the decoder is cleared and the run goes on.
  function automatic int trial_limit();
    return cores == 1 ? 28000 : 24000;
  endfunction

  task automatic wait_done_within(input int count, input int limit, output bit done);
    int waited;
    waited = 0;
    while (blocks_done < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    done = blocks_done >= count;
  endtask

  // The interface document, section FFT beats: fft_ready returns once the last word is taken
  task automatic expect_ready(input string after);
    int waited;
    waited = 0;
    while (fft_ready !== 1'b1 && waited < READY_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (fft_ready !== 1'b1) fail($sformatf("fft_ready still low %0d cycles after %s", READY_LIMIT, after));
  endtask

  // Clear a hung decoder with a core reset, so that the trials after it still run
  task automatic recover_core(input string what, input int limit);
    fail($sformatf("%s: not decoded within %0d cycles, %0d beats not taken, %0d words of the block sent, fft_ready %b",
                   what, limit, beat_queue.size(), word_count, fft_ready));
    #(pick_fraction() * clk_period);
    assert_core_reset();
    #(4.0 * clk_period);
    rst_n = 1'b1;
    wait (first_ready_seen);
    note($sformatf("%s: decoder cleared by a core reset", what));
  endtask

  // Check that the second block of each trial holds the first block's estimates past its own
  function automatic int read_cut_plan();
    int trials;
    trials = (case_blocks["cut_block"] - 1) / 2;
    if (case_blocks["cut_block"] % 2 != 1 || trials > PLAN_SIZE / 2) begin
      fail($sformatf("cut_block holds %0d blocks, expected pairs and one whole block", case_blocks["cut_block"]));
      return 0;
    end
    for (int i = 0; i < PLAN_SIZE; i++) cut_plan[i] = 16'h0000;
    $readmemh("tests/cases/cut_block/plan.hex", cut_plan);
    for (int t = 0; t < trials; t++) begin
      int first;
      int second;
      int estimates;
      first = block_of("cut_block", 2 * t);
      second = block_of("cut_block", 2 * t + 1);
      estimates = int'(cut_plan[2 * t + 1]);
      if (cut_plan[2 * t] < 1 || cut_plan[2 * t] > BEATS - ESTIMATE_BEATS - 1 || estimates < 1 || estimates >= ESTIMATE_BEATS) begin
        fail($sformatf("cut_block plan.hex trial %0d: %0d data beats and %0d estimate beats are out of range",
                       t, cut_plan[2 * t], estimates));
        return 0;
      end
      for (int i = estimates; i < ESTIMATE_BEATS; i++)
        if (library_beats[second][i] != library_beats[first][int'(library_beats[second][i][56:48])]) begin
          fail($sformatf("%s beat %0d is not an estimate beat of %s", library_name[second], i, library_name[first]));
          return 0;
        end
    end
    return trials;
  endfunction

  task automatic run_cut_block();
    int trials;
    int hung;
    bit done;
    string what;
    load_case("cut_block");
    load_case("early_end");
    trials = read_cut_plan();
    if (trials == 0) finish_run();
    deadline_ns += (trials + 12) * trial_limit() * clk_period;
    note($sformatf("%0d trials of a block cut in its data phase, for CORES = %0d", trials, cores));
    set_config(block_of("cut_block", 0));
    hung = 0;

    // Send A's estimate beats and first data beats, then B's first estimate beats and all its data beats
    for (int t = 0; t < trials; t++) begin
      int first;
      int second;
      int cut;
      int estimates;
      first = block_of("cut_block", 2 * t);
      second = block_of("cut_block", 2 * t + 1);
      cut = int'(cut_plan[2 * t]);
      estimates = int'(cut_plan[2 * t + 1]);
      what = $sformatf("trial %0d (%s cut after %0d data beats, %s with %0d estimate beats)",
                       t, library_name[first], cut, library_name[second], estimates);
      note(what);
      push_beats(first, 0, ESTIMATE_BEATS + cut - 1);
      push_beats(second, 0, estimates - 1);
      push_beats(second, ESTIMATE_BEATS, BEATS - 1);
      expect_primary.push_back(second);
      expect_alternative.push_back(-1);
      wait_done_within(blocks_done + 1, trial_limit(), done);
      if (!done) begin
        hung++;
        recover_core(what, trial_limit());
        continue;
      end
      if (!last_status[3]) fail($sformatf("%s: status 0x%02h without the framing bit", what, last_status));
      expect_ready($sformatf("the last word of %s", what));
    end

    // The notched block ends its re-estimation sweep early, and the block after it has its first data
    // beat right behind its marked estimate beat. Whether the late carriers meet that data sweep depends
    // on the gaps, so the pair runs with the gaps of three seeds of the gaps run.
    foreach (EARLY_END_SEEDS[k]) begin
      what = $sformatf("early-end pair with the gaps of seed %0d", EARLY_END_SEEDS[k]);
      note(what);
      seed_random(EARLY_END_SEEDS[k]);
      start_gaps();
      push_block(block_of("early_end", 0));
      push_block(block_of("early_end", 1));
      wait_done_within(blocks_done + 2, 2 * trial_limit(), done);
      stop_gaps();
      if (!done) begin
        hung++;
        recover_core(what, 2 * trial_limit());
      end else begin
        expect_ready($sformatf("the last word of the %s", what));
      end
    end

    // A whole block must decode after every trial
    what = $sformatf("whole block %s", library_name[block_of("cut_block", 2 * trials)]);
    note(what);
    push_block(block_of("cut_block", 2 * trials));
    wait_done_within(blocks_done + 1, trial_limit(), done);
    if (!done) begin
      hung++;
      recover_core(what, trial_limit());
    end
    settle_status();
    check_status_registers(last_status, 8'(core_blocks), "after the cut trials");
    note($sformatf("%0d hangs in %0d trials, %0d early-end pairs and the whole block", hung, trials, $size(EARLY_END_SEEDS)));
  endtask

  // ---------------------------------------------------------------------
  // Start-up and dispatch

  initial begin
    seed_random(seed);
    #0.002;
    note($sformatf("seed %0d, clk period %0.3f ns, ring_clk phase %0.3f ns", seed, clk_period, ring_phase));

    // Reset both domains
    #2.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ready_watch = 1'b1;
    #(6.0 * RING_PERIOD);
    ring_rst_n = 1'b1;
    #(3.0 * clk_period);
    rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    if (cores != 1 && cores != 2) begin
      fail($sformatf("+cores=%0d: the bench has vectors for CORES = 1 and 2 only", cores));
      finish_run();
    end
    case (test_name)
      "workload":        run_workload();
      "maps": begin
        string names [$] = '{"mixed", "qam1024", "reestimate", "reestimate_dense", "strong_channel",
                             "fractional_256qam", "fractional_1024qam"};
        require_sent("fractional_256qam");
        require_sent("fractional_1024qam");
        run_cases(names);
      end
      "impulse":         begin string names [$] = '{"impulse"}; run_cases(names); end
      "gaps":            run_gaps();
      "core_reset":      run_core_reset();
      "ring_reset":      run_ring_reset();
      "both_resets":     run_both_resets();
      "transfer_resets": run_transfer_resets();
      "cut_preamble":    run_cut_preamble();
      "cut_block":       run_cut_block();
      "cuts":            begin run_cut_preamble(); run_cut_block(); end
      "fill_iters":      run_fill_iters();
      "ring":            run_ring_access();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
    if (expect_primary.size() != 0) fail($sformatf("%0d expected blocks never came out", expect_primary.size()));
    finish_run();
  end

endmodule
