// Karst-SDE slice testbench

module sde_slice_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sde_pkg::*;

  localparam int MAX_BEATS = 4096;
  localparam int MAX_SOURCE_BLOCKS = 4;
  localparam int MAX_BINS = MAX_SOURCE_BLOCKS * ANGLES * WINDOWS * FFT_POINTS;
  localparam int MAX_SENDS = 16;
  localparam int LINKS = 2;
  localparam int LINK_ANGLES = ANGLES / LINKS;
  localparam int ANGLE_GAP = PIXELS * FFT_POINTS;
  localparam int ERROR_LIMIT = 20;

  // The slice's reset ends two edges after the pin rises, or as it rises in
  // test_mode, and the first of its two credits leaves eight cycles later.
  localparam int SETS_PER_SLICE = 2;
  localparam int SYNC_EDGES = 2;
  localparam int FREE_CYCLES = 8;
  localparam int SECOND_FREE_LIMIT = 4;

  // A discarded block's credit must follow its last beat within this many cycles.
  localparam int DISCARD_DEADLINE = 8;

  // sts_busy may take this many cycles after a good block's last beat to rise
  localparam int BUSY_LAG = 4;

  // Within one rise of pipe_hold, spectra of at most this many windows may still begin.
  localparam int HOLD_WINDOWS = 2;

  // clock and reset
  real period_ns;
  logic clk;
  logic rst_n;

  // loader link
  logic [LD_DATA_BITS-1:0] ld_data;
  logic [REGION_BITS-1:0] ld_region;
  logic ld_gen;
  logic ld_last;
  logic ld_valid;
  logic ld_free;
  logic pipe_hold;

  // spectrum links
  logic [POWER_BITS-1:0] sp0_power;
  logic [BIN_BITS-1:0] sp0_bin;
  logic [1:0] sp0_angle;
  logic [WINDOW_BITS-1:0] sp0_window;
  logic [REGION_BITS-1:0] sp0_region;
  logic sp0_gen;
  logic sp0_valid;
  logic [POWER_BITS-1:0] sp1_power;
  logic [BIN_BITS-1:0] sp1_bin;
  logic [1:0] sp1_angle;
  logic [WINDOW_BITS-1:0] sp1_window;
  logic [REGION_BITS-1:0] sp1_region;
  logic sp1_gen;
  logic sp1_valid;
  logic sts_busy;

  // scan, held off
  logic scan_en;
  logic test_mode;
  logic [SLICE_SCAN_CHAINS-1:0] scan_in;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;

  sde_slice dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .ld_data    (ld_data),
    .ld_region  (ld_region),
    .ld_gen     (ld_gen),
    .ld_last    (ld_last),
    .ld_valid   (ld_valid),
    .ld_free    (ld_free),
    .pipe_hold  (pipe_hold),
    .sp0_power  (sp0_power),
    .sp0_bin    (sp0_bin),
    .sp0_angle  (sp0_angle),
    .sp0_window (sp0_window),
    .sp0_region (sp0_region),
    .sp0_gen    (sp0_gen),
    .sp0_valid  (sp0_valid),
    .sp1_power  (sp1_power),
    .sp1_bin    (sp1_bin),
    .sp1_angle  (sp1_angle),
    .sp1_window (sp1_window),
    .sp1_region (sp1_region),
    .sp1_gen    (sp1_gen),
    .sp1_valid  (sp1_valid),
    .sts_busy   (sts_busy),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run state
  string test_name = "";
  string case_root = "tests/cases/";
  int seed = 1;
  int cycle = 0;
  int errors = 0;
  int watchdog_cycles = 200000;
  bit finishing = 0;

  // case files
  logic [31:0] counts [2];
  logic [147:0] stream [MAX_BEATS];
  logic [POWER_BITS-1:0] spectra [MAX_BINS];
  int beat_count = 0;
  int source_count = 0;
  int source_start [MAX_SOURCE_BLOCKS];

  // blocks to send: source block, beats, region, generation
  int send_source [MAX_SENDS];
  int send_beats [MAX_SENDS];
  int send_region [MAX_SENDS];
  bit send_gen [MAX_SENDS];
  int send_last_cycle [MAX_SENDS];
  int send_total = 0;
  int send_next = 0;
  int send_beat = -1;
  int gap_percent = 0;

  // good blocks in the order the pipes take them
  int good_send [MAX_SENDS];
  bit good_released [MAX_SENDS];
  bit good_last_window [MAX_SENDS];
  int good_total = 0;
  int good_head = 0;
  int good_freed = 0;
  int blocks_done = 0;

  // spectrum position of each link
  int link_good [LINKS];
  int link_window [LINKS];
  int link_angle [LINKS];
  int link_bin [LINKS];
  int link_start [LINKS];
  bit link_was_valid [LINKS];
  int bins_checked = 0;
  int spectra_checked = 0;

  // credits
  int credits = 0;
  int free_pulses = 0;
  bit free_seen = 1'b0;
  int reset_free_due = 0;
  int reset_first_free = -1;
  int discard_due = 0;
  int discard_deadline = 0;

  // resets
  bit reset_request = 1;
  bit test_mode_request = 0;
  int reset_free_cycles = 0;
  int reset_high_cycle = -1;
  int reset_low_negedges = 0;
  bit in_reset = 1;

  // pipe_hold
  bit hold_request = 0;
  int hold_since = -1;
  int hold_windows = 0;
  int hold_window_ids [HOLD_WINDOWS];
  int holds_seen = 0;

  // outputs seen at the falling edge
  logic [2*(POWER_BITS + BIN_BITS + 2 + WINDOW_BITS + REGION_BITS + 2) + 1:0] outputs_seen;

  // --------------------------------------------------------------------------
  // Reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("[%0d] ERROR %s", cycle, message);
  endfunction

  task automatic end_run();
    if (finishing)
      return;
    finishing = 1;
    $display("[%0d] run %s: %0d blocks done, %0d spectra and %0d bins checked, %0d credits, %0d errors",
             cycle, test_name, blocks_done, spectra_checked, bins_checked, free_pulses, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("run %s failed with %0d errors", test_name, errors);
    end
    $finish;
  endtask

  function automatic logic [5:0] bit_reverse(int index);
    logic [5:0] value;
    value = 6'(index);
    return {value[0], value[1], value[2], value[3], value[4], value[5]};
  endfunction

  function automatic logic [47:0] expected_power(int good, int angle, int window, int bin);
    int source;
    source = send_source[good_send[good]];
    return spectra[((source * ANGLES + angle) * WINDOWS + window) * FFT_POINTS + bin];
  endfunction

  // --------------------------------------------------------------------------
  // Clock and fixed inputs

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.714;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    ld_valid = 1'b0;
    ld_last = 1'b0;
    ld_data = '0;
    ld_region = '0;
    ld_gen = 1'b0;
    pipe_hold = 1'b0;
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n && in_reset) begin
      in_reset = 0;
      reset_high_cycle = cycle;
      reset_free_due = 2;
      reset_first_free = -1;
      reset_free_cycles = test_mode ? FREE_CYCLES - 1 : SYNC_EDGES + FREE_CYCLES - 1;
    end
    if (pipe_hold && hold_since < 0) begin
      hold_since = cycle;
      hold_windows = 0;
      holds_seen++;
    end else if (!pipe_hold) begin
      hold_since = -1;
    end
  end

  // --------------------------------------------------------------------------
  // Case files

  task automatic load_case(string name);
    string folder;
    int position;
    folder = {case_root, name, "/"};
    counts[0] = '0;
    counts[1] = '0;
    $readmemh({folder, "counts.hex"}, counts);
    beat_count = int'(counts[0]);
    source_count = int'(counts[1]);
    if (beat_count == 0 || beat_count > MAX_BEATS || source_count == 0 || source_count > MAX_SOURCE_BLOCKS) begin
      fail($sformatf("case %s: missing or oversized counts.hex (%0d beats, %0d blocks)", name, beat_count,
                     source_count));
      end_run();
    end
    $readmemh({folder, "stream.hex"}, stream, 0, beat_count - 1);
    $readmemh({folder, "spectra.hex"}, spectra, 0, source_count * ANGLES * WINDOWS * FFT_POINTS - 1);

    // find the blocks at tlast
    position = 0;
    for (int block = 0; block < source_count; block++) begin
      source_start[block] = position;
      while (position < beat_count && !stream[position][128])
        position++;
      position++;
      if (position - source_start[block] != BLOCK_BEATS)
        fail($sformatf("case %s: block %0d has %0d beats", name, block, position - source_start[block]));
    end
    if (position != beat_count)
      fail($sformatf("case %s: %0d blocks end at beat %0d of %0d", name, source_count, position, beat_count));
    $display("[%0d] case %s: %0d blocks, %0d expected bins", cycle, name, source_count,
             source_count * ANGLES * WINDOWS * FFT_POINTS);
  endtask

  // --------------------------------------------------------------------------
  // Credits

  function automatic void take_credit();
    int good;

    // reset credits come at a fixed time after the reset
    if (reset_free_due > 0) begin
      if (reset_free_due == 2) begin
        if (cycle - reset_high_cycle != reset_free_cycles)
          fail($sformatf("first ld_free after the reset came %0d cycles after rst_n rose, expected %0d",
                         cycle - reset_high_cycle, reset_free_cycles));
        reset_first_free = cycle;
      end else if (cycle - reset_first_free > SECOND_FREE_LIMIT) begin
        fail($sformatf("second ld_free after the reset came %0d cycles after the first", cycle - reset_first_free));
      end
      reset_free_due--;
    end else if (discard_due > 0) begin
      discard_due--;
    end else begin
      good = good_freed;
      if (good >= good_total || !good_last_window[good]) begin
        fail("ld_free pulse with no set to free");
      end else begin
        good_released[good] = 1;
        good_freed++;
      end
    end
    credits++;
    free_pulses++;
    if (credits > SETS_PER_SLICE)
      fail($sformatf("%0d credits held, more than the %0d sets", credits, SETS_PER_SLICE));
  endfunction

  function automatic void check_credits();
    if (ld_free === 1'b1 && free_seen)
      fail("ld_free high for more than one cycle");
    if (ld_free === 1'b1 && !free_seen)
      take_credit();
    free_seen = ld_free === 1'b1;

    if (reset_free_due == 2 && !in_reset && cycle - reset_high_cycle > reset_free_cycles) begin
      fail("no ld_free after the reset");
      reset_free_due = 0;
    end
    if (reset_free_due == 1 && cycle - reset_first_free > SECOND_FREE_LIMIT) begin
      fail("only one ld_free after the reset");
      reset_free_due = 0;
    end
    if (discard_due > 0 && cycle > discard_deadline) begin
      fail($sformatf("no ld_free within %0d cycles of a malformed block's last beat", DISCARD_DEADLINE));
      discard_due = 0;
    end
  endfunction

  // A set is held from a good block's last beat until its credit; sts_busy may
  // fall early only for the last held block once its final window is out.
  function automatic void check_busy();
    int held;
    bit settling;
    bit releasing;
    held = 0;
    settling = 0;
    releasing = 0;
    for (int good = good_freed; good < good_total; good++) begin
      held++;
      if (cycle - send_last_cycle[good_send[good]] < BUSY_LAG)
        settling = 1;
      if (good_last_window[good])
        releasing = 1;
    end
    if ($isunknown(sts_busy))
      fail("sts_busy is unknown");
    else if (settling || (held == 1 && releasing))
      return;
    else if (held == 0 && sts_busy)
      fail("sts_busy high with no set full or being read");
    else if (held > 0 && !sts_busy)
      fail($sformatf("sts_busy low with %0d sets full or being read", held));
  endfunction

  // --------------------------------------------------------------------------
  // Spectrum links

  function automatic void link_reset();
    for (int link = 0; link < LINKS; link++) begin
      link_good[link] = good_head;
      link_window[link] = 0;
      link_angle[link] = 0;
      link_bin[link] = 0;
      link_start[link] = -1;
      link_was_valid[link] = 0;
    end
  endfunction

  function automatic void note_hold_window(int good, int window);
    int id;
    if (hold_since < 0 || link_start[0] <= hold_since)
      return;
    id = good * WINDOWS + window;
    for (int index = 0; index < hold_windows; index++)
      if (hold_window_ids[index] == id)
        return;
    if (hold_windows == HOLD_WINDOWS) begin
      fail($sformatf("window %0d of block %0d began %0d cycles after pipe_hold rose, the third since then",
                     window, good_send[good], link_start[0] - hold_since));
      return;
    end
    hold_window_ids[hold_windows] = id;
    hold_windows++;
  endfunction

  function automatic void check_bin(int link, logic [47:0] power, logic [5:0] bin, logic [1:0] angle,
                                    logic [5:0] window, logic [12:0] region, logic gen);
    int good;
    int send;
    int want_angle;
    logic [5:0] want_bin;
    logic [47:0] want_power;

    good = link_good[link];
    if (good >= good_total) begin
      fail($sformatf("link %0d: bin with no block loaded (window %0d, region %0d)", link, window, region));
      return;
    end
    send = good_send[good];

    // a spectrum is 64 valid cycles, and a window's two angles start 256 cycles apart
    if (link_bin[link] == 0) begin
      if (link_angle[link] == 1 && cycle - link_start[link] != ANGLE_GAP)
        fail($sformatf("link %0d: angle %0d of window %0d began %0d cycles after the first angle", link,
                       link * LINK_ANGLES + 1, link_window[link], cycle - link_start[link]));
      link_start[link] = cycle;
      if (link == 0)
        note_hold_window(good, link_window[link]);
      if (link == 0 && link_window[link] == WINDOWS - 1 && link_angle[link] == 0)
        good_last_window[good] = 1;
    end else if (!link_was_valid[link]) begin
      fail($sformatf("link %0d: valid fell after %0d bins of a spectrum", link, link_bin[link]));
    end

    want_angle = link * LINK_ANGLES + link_angle[link];
    want_bin = bit_reverse(link_bin[link]);
    want_power = expected_power(good, want_angle, link_window[link], int'(want_bin));
    if (window != 6'(link_window[link]) || angle != 2'(want_angle) || region != 13'(send_region[send]) ||
        gen != send_gen[send] || bin != want_bin) begin
      fail($sformatf("link %0d: bin %0d angle %0d window %0d region %0d gen %0b, expected bin %0d angle %0d window %0d region %0d gen %0b",
                     link, bin, angle, window, region, gen, want_bin, want_angle, link_window[link],
                     send_region[send], send_gen[send]));
    end else if (power !== want_power) begin
      fail($sformatf("link %0d: block %0d angle %0d window %0d bin %0d power %012h, the model gives %012h", link,
                     send, want_angle, link_window[link], want_bin, power, want_power));
    end
    bins_checked++;

    // step to the next bin, angle, window and block
    link_bin[link]++;
    if (link_bin[link] == FFT_POINTS) begin
      link_bin[link] = 0;
      spectra_checked++;
      link_angle[link]++;
      if (link_angle[link] == LINK_ANGLES) begin
        link_angle[link] = 0;
        link_window[link]++;
        if (link_window[link] == WINDOWS) begin
          link_window[link] = 0;
          link_good[link]++;
          if (link == LINKS - 1)
            block_finished(good);
        end
      end
    end
  endfunction

  function automatic void block_finished(int good);
    blocks_done++;
    $display("[%0d] block %0d (source %0d, region %0d, gen %0b) done", cycle, good_send[good],
             send_source[good_send[good]], send_region[good_send[good]], send_gen[good_send[good]]);
    if (!good_released[good])
      fail($sformatf("block %0d: no ld_free by its last bin", good_send[good]));
  endfunction

  function automatic void check_links();
    logic [47:0] power [LINKS];
    logic [5:0] bin [LINKS];
    logic [1:0] angle [LINKS];
    logic [5:0] window [LINKS];
    logic [12:0] region [LINKS];
    logic gen [LINKS];
    logic valid [LINKS];

    power = '{sp0_power, sp1_power};
    bin = '{sp0_bin, sp1_bin};
    angle = '{sp0_angle, sp1_angle};
    window = '{sp0_window, sp1_window};
    region = '{sp0_region, sp1_region};
    gen = '{sp0_gen, sp1_gen};
    valid = '{sp0_valid, sp1_valid};

    if ($isunknown(sp0_valid) || $isunknown(sp1_valid)) begin
      fail("sp0_valid or sp1_valid is unknown");
      return;
    end
    if (sp0_valid != sp1_valid)
      fail($sformatf("sp0_valid %0b and sp1_valid %0b differ", sp0_valid, sp1_valid));
    for (int link = 0; link < LINKS; link++) begin
      if (valid[link]) begin
        if ($isunknown({power[link], bin[link], angle[link], window[link], region[link], gen[link]}))
          fail($sformatf("link %0d: unknown bits in a valid bin", link));
        else
          check_bin(link, power[link], bin[link], angle[link], window[link], region[link], gen[link]);
      end else if (link_bin[link] != 0) begin
        fail($sformatf("link %0d: valid fell after %0d bins of a spectrum", link, link_bin[link]));
        link_bin[link] = 0;
      end
      link_was_valid[link] = valid[link];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Loader link driver

  function automatic void drive_idle(bit keep_tags);
    ld_valid = 1'b0;
    ld_last = 1'($urandom);
    ld_data = {$urandom, $urandom, $urandom, $urandom};
    if (!keep_tags) begin
      ld_region = 13'($urandom);
      ld_gen = 1'($urandom);
    end
  endfunction

  function automatic void drive_link();
    int send;
    int source;
    bit last;

    // start the next block only with a credit
    if (send_beat < 0) begin
      if (reset_request || send_next >= send_total || credits == 0) begin
        drive_idle(0);
        return;
      end
      credits--;
      send_beat = 0;
      send = send_next;
      ld_region = 13'(send_region[send]);
      ld_gen = send_gen[send];
      $display("[%0d] block %0d entering: source %0d, %0d beats, region %0d, gen %0b", cycle, send,
               send_source[send], send_beats[send], send_region[send], send_gen[send]);
    end else if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
      drive_idle(1);
      return;
    end

    // one beat, a long block repeating the block from its start
    send = send_next;
    source = send_source[send];
    last = send_beat == send_beats[send] - 1;
    ld_valid = 1'b1;
    ld_last = last;
    ld_data = stream[source_start[source] + send_beat % BLOCK_BEATS][127:0];
    send_beat++;
    if (last) begin
      send_last_cycle[send] = cycle + 1;
      send_beat = -1;
      send_next++;
      if (send_beats[send] == BLOCK_BEATS) begin
        good_send[good_total] = send;
        good_released[good_total] = 0;
        good_last_window[good_total] = 0;
        good_total++;
      end else begin
        discard_due++;
        discard_deadline = cycle + DISCARD_DEADLINE;
      end
    end
  endfunction

  function automatic void queue_block(int source, int beats, int region, bit gen);
    if (send_total == MAX_SENDS) begin
      fail("too many blocks queued");
      return;
    end
    send_source[send_total] = source;
    send_beats[send_total] = beats;
    send_region[send_total] = region;
    send_gen[send_total] = gen;
    send_last_cycle[send_total] = -1;
    send_total++;
  endfunction

  function automatic void queue_random(int source, int beats);
    queue_block(source, beats, $urandom_range(REGIONS - 1), 1'($urandom));
  endfunction

  // --------------------------------------------------------------------------
  // Checks and drivers on the falling edge

  always @(negedge clk) begin
    if (!finishing) begin
      // sample the outputs for the register check
      outputs_seen = {sp0_power, sp0_bin, sp0_angle, sp0_window, sp0_region, sp0_gen, sp0_valid,
                      sp1_power, sp1_bin, sp1_angle, sp1_window, sp1_region, sp1_gen, sp1_valid,
                      ld_free, sts_busy};

      // reset: outputs low from the second falling edge in reset
      if (!rst_n)
        reset_low_negedges++;
      if (!rst_n && reset_low_negedges > 1) begin
        if (ld_free !== 1'b0 || sts_busy !== 1'b0 || sp0_valid !== 1'b0 || sp1_valid !== 1'b0)
          fail($sformatf("outputs not low in reset: ld_free %b sts_busy %b sp0_valid %b sp1_valid %b", ld_free,
                         sts_busy, sp0_valid, sp1_valid));
      end else if (rst_n && !in_reset) begin
        check_credits();
        check_busy();
        check_links();
      end

      // drive the inputs
      if (reset_request && rst_n) begin
        $display("[%0d] reset asserted", cycle);
        credits = 0;
        send_beat = -1;
        send_next = send_total;
        good_total = good_freed;
        good_head = good_total;
        discard_due = 0;
        reset_free_due = 0;
        in_reset = 1;
        link_reset();
      end
      rst_n = !reset_request;
      test_mode = test_mode_request;
      if (rst_n)
        reset_low_negedges = 0;
      pipe_hold = hold_request;
      if (rst_n)
        drive_link();
      else
        drive_idle(0);

      if (cycle >= watchdog_cycles) begin
        fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, cycle));
        end_run();
      end
      if (errors > ERROR_LIMIT) begin
        $display("[%0d] stopping after %0d errors", cycle, errors);
        end_run();
      end
    end
  end

  // Every slice output comes from a register, so it must not follow the inputs
  always @(negedge clk) begin
    #(period_ns / 4.0);
    if (!finishing && outputs_seen !== {sp0_power, sp0_bin, sp0_angle, sp0_window, sp0_region, sp0_gen, sp0_valid,
                                        sp1_power, sp1_bin, sp1_angle, sp1_window, sp1_region, sp1_gen, sp1_valid,
                                        ld_free, sts_busy})
      fail("a slice output changed between clock edges (not a register output)");
  end

  // --------------------------------------------------------------------------
  // Run steps

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic release_reset();
    @(posedge clk);
    reset_request = 0;
    while (in_reset)
      @(posedge clk);
    $display("[%0d] reset released", cycle);
  endtask

  task automatic assert_reset(input int length);
    @(posedge clk);
    reset_request = 1;
    clk_cycles(length);
    release_reset();
  endtask

  // Wait until every queued block is sent and every good one is out and freed
  task automatic wait_done(input int limit_cycles);
    int start;
    start = cycle;
    while ((send_next < send_total || link_good[LINKS - 1] < good_total || good_freed < good_total ||
            discard_due > 0) && cycle - start <= limit_cycles)
      @(posedge clk);
    if (send_next < send_total || link_good[LINKS - 1] < good_total)
      fail($sformatf("%0d of %0d blocks sent, %0d good blocks of %0d done after %0d cycles", send_next, send_total,
                     link_good[LINKS - 1] - good_head, good_total - good_head, cycle - start));
    clk_cycles(16);
    if (credits != SETS_PER_SLICE)
      fail($sformatf("%0d credits held once every block is done, expected %0d", credits, SETS_PER_SLICE));
    if (sts_busy !== 1'b0)
      fail("sts_busy high once every block is done");
  endtask

  task automatic wait_good(input int good, input int limit_cycles);
    int start;
    start = cycle;
    while (good_total <= good && cycle - start <= limit_cycles)
      @(posedge clk);
    if (good_total <= good)
      fail($sformatf("good block %0d not loaded after %0d cycles", good, limit_cycles));
  endtask

  task automatic wait_window(input int good, input int window, input int limit_cycles);
    int start;
    start = cycle;
    while ((link_good[0] < good || (link_good[0] == good && link_window[0] < window)) && cycle - start <= limit_cycles)
      @(posedge clk);
    if (link_good[0] < good || (link_good[0] == good && link_window[0] < window))
      fail($sformatf("window %0d of good block %0d not reached after %0d cycles", window, good, limit_cycles));
  endtask

  // --------------------------------------------------------------------------
  // Runs

  // Four blocks back to back, each first beat as soon as a credit allows
  task automatic test_stream();
    watchdog_cycles = 130000;
    queue_random(0, BLOCK_BEATS);
    queue_random(1, BLOCK_BEATS);
    queue_random(2, BLOCK_BEATS);
    queue_random(1, BLOCK_BEATS);
    release_reset();
    wait_done(120000);
  endtask

  // Gaps on the link and pipe_hold pulses of many lengths
  task automatic test_hold();
    int length;
    watchdog_cycles = 130000;
    gap_percent = 30;

    // a hold from before the first block keeps the pipes idle
    hold_request = 1;
    queue_random(2, BLOCK_BEATS);
    queue_random(0, BLOCK_BEATS);
    queue_random(1, BLOCK_BEATS);
    release_reset();
    wait_good(0, 5000);
    clk_cycles(3000);
    if (spectra_checked != 0)
      fail($sformatf("%0d spectra left while pipe_hold was high from before the first block", spectra_checked));
    $display("[%0d] pipe_hold released after holding a full set for 3000 cycles", cycle);
    hold_request = 0;

    // short pulses stop the pipes for one to four window starts, long ones for many
    while (blocks_done < 3 && cycle < 120000) begin
      clk_cycles($urandom_range(200, 900));
      case ($urandom_range(3))
        0: length = $urandom_range(1, 8);
        1: length = $urandom_range(40, 130);
        2: length = $urandom_range(130, 260);
        default: length = $urandom_range(600, 2500);
      endcase
      hold_request = 1;
      clk_cycles(length);
      hold_request = 0;
    end
    $display("[%0d] %0d pipe_hold pulses", cycle, holds_seen);
    wait_done(20000);
  endtask

  // Short and long blocks between good ones
  task automatic test_malformed();
    watchdog_cycles = 110000;
    queue_random(0, BLOCK_BEATS);
    queue_random(1, BLOCK_BEATS - 1);
    queue_random(2, BLOCK_BEATS + 1);
    queue_random(1, BLOCK_BEATS);
    queue_random(0, 1);
    queue_random(2, 1100);
    queue_random(0, 600);
    queue_random(2, BLOCK_BEATS);
    release_reset();
    wait_done(100000);
  endtask

  // Resets while a block loads and while the pipes are in mid-window
  task automatic test_reset();
    watchdog_cycles = 130000;
    queue_random(0, BLOCK_BEATS);
    queue_random(1, BLOCK_BEATS);
    release_reset();

    // block 0 is read while block 1 loads
    wait_good(0, 5000);
    while (send_beat < BLOCK_BEATS / 2)
      @(posedge clk);
    $display("[%0d] reset with block 1 at beat %0d and block 0 in its pipes", cycle, send_beat);
    assert_reset(20);
    if (spectra_checked == 0)
      fail("no spectrum left before the first reset");

    // the first beat follows the first credit at once
    queue_random(2, BLOCK_BEATS);
    queue_random(0, BLOCK_BEATS);
    wait_window(good_head + 1, 9, 60000);
    clk_cycles($urandom_range(100, 400));
    $display("[%0d] one-cycle reset in window %0d of the second block", cycle, link_window[0]);
    assert_reset(1);

    queue_random(1, BLOCK_BEATS);
    queue_random(2, BLOCK_BEATS);
    wait_done(60000);

    // test_mode bypasses the reset synchroniser, so the credits come two cycles sooner
    @(posedge clk);
    test_mode_request = 1;
    $display("[%0d] reset in test_mode", cycle);
    assert_reset(4);
    wait_done(100);
    test_mode_request = 0;
  endtask

  // --------------------------------------------------------------------------
  // Sequencer

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    void'($urandom(seed));
    $display("[0] run %s, seed %0d", test_name, seed);
    link_reset();
    load_case("slice");
    clk_cycles(8);

    case (test_name)
      "stream": test_stream();
      "hold": test_hold();
      "malformed": test_malformed();
      "reset": test_reset();
      default: fail($sformatf("unknown run '%s'", test_name));
    endcase
    end_run();
  end

endmodule
