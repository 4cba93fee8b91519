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

  // A pipe clock runs from this many cycles before a spectrum's first bin
  // until this many cycles after its last one.
  localparam int GATE_LEAD = 275;
  localparam int GATE_LAG = 1;

  // Gated clocks run for this many edges after rst_n rises, the synchroniser's
  // release, so no clock or write is judged that close to a reset.
  localparam int RELEASE_EDGES = 2;

  // Pixel 3's sum of a bin leaves the link 64 (3 - k) - 1 cycles after pixel
  // k's sum of that bin is written, so writes are judged this late.
  localparam int WRITE_LEAD = (PIXELS - 1) * FFT_POINTS - 1;

  // cycles of history, more than GATE_LEAD and WRITE_LEAD
  localparam int HISTORY = 512;

  // probe units: one per pipe, then the loader's write path
  localparam int UNITS = PIPES_PER_SLICE + 1;
  localparam int LOADER_UNIT = PIPES_PER_SLICE;

  // banks, numbered set * 16 + bank, each with a clock gate of its own
  localparam int BANKS = SETS * BANKS_PER_SET;

  // Bank clocks are judged from this edge on. The first two edges of the
  // first reset may still see a register that only the reset clears.
  localparam int BANK_FIRST_EDGE = 3;

  // A beat reaches its banks two edges after the pins take it, through the
  // input register and the bank's own access register.
  localparam int WRITE_LAG = 2;

  // scan shift with rst_n high, then with rst_n low
  localparam int SCAN_CYCLES = 300;
  localparam int SCAN_RESET_CYCLES = 100;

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
  int stop_errors = ERROR_LIMIT;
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
  bit scan_request = 0;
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

  // counts kept by the probes bound into the slice
  int gate_probes [UNITS] = '{default: 0};
  int write_probes [UNITS] = '{default: 0};
  int stray_probes = 0;
  int gate_edges [UNITS] = '{default: 0};
  int ram_writes [UNITS] = '{default: 0};

  // gated edges, writes and inputs of each cycle
  bit history_edge [UNITS][HISTORY];
  bit history_write [PIPES_PER_SLICE][HISTORY];
  bit history_bin [PIPES_PER_SLICE][HISTORY];
  bit history_load [HISTORY];
  int edges_counted [UNITS] = '{default: 0};
  int writes_counted [UNITS] = '{default: 0};
  int recorded_cycle = 0;
  int last_reset_cycle = 0;
  int last_bin_cycle [PIPES_PER_SLICE] = '{default: -HISTORY};
  bit probes_checked = 0;

  // judged cycles, for the summary
  int stopped_checked = 0;
  int running_checked = 0;
  int loader_checked = 0;
  int writes_checked = 0;
  int reset_checked = 0;
  int scan_checked = 0;
  int scan_missed = 0;

  // scan and the slice's own reset at the last edge
  bit [2:0] pin_low_edges = 3'b111;
  bit edge_reset = 1;
  bit edge_scan = 0;
  bit bank_shut = 1;
  bit scan_dirty = 0;
  bit edge_dirty = 0;
  bit history_dirty [HISTORY];

  // bank probes and their counts
  int bank_probes [BANKS] = '{default: 0};
  int bank_gate_probes [BANKS] = '{default: 0};
  int bank_stray_probes = 0;
  int bank_macro_edges [BANKS] = '{default: 0};
  int bank_gate_edges [BANKS] = '{default: 0};
  int bank_judged [BANKS] = '{default: 0};
  int bank_edges = 0;
  int bank_writes = 0;
  int bank_reads = 0;
  int bank_scan_edges = 0;
  int bank_reset_checked = 0;
  int bank_mismatches = 0;
  int bank_extra_edges = 0;
  int bank_missing_edges = 0;
  int bank_reset_faults = 0;
  int bank_scan_faults = 0;
  int bank_glitches = 0;
  int bank_probe_faults = 0;

  // bank accesses at the first edge of the last reset, and the first write after it
  int reset_reads = 0;
  int reset_writes = 0;
  int first_beat_cycle = -1;
  int first_write_cycle = -1;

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
    check_bank_totals();
    if (errors == 0)
      flush_gating();
    $display("[%0d] clocks: %0d stopped and %0d running pipe clock cycles, %0d loader clock cycles, %0d reset cycles checked",
             cycle, stopped_checked, running_checked, loader_checked, reset_checked);
    $display("[%0d] accumulators: %0d pipe cycles checked for writes", cycle, writes_checked);
    $display("[%0d] scan: %0d cycles with every gated clock checked, %0d edges missed", cycle, scan_checked, scan_missed);
    $display("[%0d] banks: %0d probed with %0d clock gates, %0d clock edges, %0d accesses (%0d writes, %0d reads), %0d scan edges, %0d later reset edges checked, %0d mismatches",
             cycle, banks_probed(bank_probes), banks_probed(bank_gate_probes), bank_edges, bank_writes + bank_reads,
             bank_writes, bank_reads, bank_scan_edges, bank_reset_checked, bank_mismatches);
    $display("[%0d] bank mismatches: %0d extra edges, %0d missing edges, %0d in reset, %0d in scan, %0d glitches, %0d probe faults",
             cycle, bank_extra_edges, bank_missing_edges, bank_reset_faults, bank_scan_faults, bank_glitches,
             bank_probe_faults);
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

    // note scan and the slice's reset at this edge; a scan edge leaves any state
    bank_shut = edge_reset && !edge_scan;
    pin_low_edges = {pin_low_edges[1:0], rst_n !== 1'b1};
    edge_scan = scan_en === 1'b1;
    edge_reset = pin_low_edges[0] || (test_mode !== 1'b1 && pin_low_edges[2:1] != 2'b00);
    edge_dirty = scan_dirty || edge_scan;
    if (edge_scan)
      scan_dirty = 1;
    else if (edge_reset)
      scan_dirty = 0;
    if (edge_reset && !bank_shut) begin
      reset_reads = 0;
      reset_writes = 0;
      first_beat_cycle = -1;
      first_write_cycle = -1;
    end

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
  // Clock gates and accumulator writes

  function automatic string unit_name(int unit);
    return unit == LOADER_UNIT ? "loader write path" : $sformatf("pipe %0d", unit);
  endfunction

  function automatic void check_probes();
    for (int unit = 0; unit < UNITS; unit++) begin
      if (gate_probes[unit] != 1)
        fail($sformatf("%s: %0d clock gates found, expected one", unit_name(unit), gate_probes[unit]));
      if (unit != LOADER_UNIT && write_probes[unit] != 1)
        fail($sformatf("%s: %0d accumulator register files found, expected one", unit_name(unit),
                       write_probes[unit]));
    end
    if (write_probes[LOADER_UNIT] != 0 || stray_probes != 0)
      fail($sformatf("%0d probes outside a pipe or the loader", write_probes[LOADER_UNIT] + stray_probes));
    $display("[%0d] probes: %0d clock gates and %0d register files", cycle, UNITS, PIPES_PER_SLICE);
    check_bank_probes();
    probes_checked = 1;
  endfunction

  // --------------------------------------------------------------------------
  // Bank clocks

  function automatic int find_text(string text, string word);
    for (int index = 0; index + word.len() <= text.len(); index++)
      if (text.substr(index, index + word.len() - 1) == word)
        return index;
    return -1;
  endfunction

  // Map an instance path, hierarchical or flattened, to its bank
  function automatic int bank_index(string path);
    for (int set = 0; set < SETS; set++)
      for (int bank = 0; bank < BANKS_PER_SET; bank++)
        if (find_text(path, $sformatf("u_set[%0d].u_bank[%0d].u_ram.", set, bank)) >= 0)
          return set * BANKS_PER_SET + bank;
    return -1;
  endfunction

  function automatic string bank_name(int bank);
    return $sformatf("set %0d bank %0d", bank / BANKS_PER_SET, bank % BANKS_PER_SET);
  endfunction

  function automatic int banks_probed(int probes [BANKS]);
    int found;
    found = 0;
    for (int bank = 0; bank < BANKS; bank++)
      if (probes[bank] == 1)
        found++;
    return found;
  endfunction

  function automatic void bank_fail(int bank, string message);
    bank_mismatches++;
    fail($sformatf("%s clock: %s", bank_name(bank), message));
  endfunction

  // Every bank has one macro and one clock gate, and nothing else is probed as a bank
  function automatic void check_bank_probes();
    if (banks_probed(bank_probes) != BANKS || banks_probed(bank_gate_probes) != BANKS || bank_stray_probes != 0) begin
      bank_mismatches++;
      bank_probe_faults++;
      fail($sformatf("banks: %0d macros and %0d bank clock gates found, %0d bank probes elsewhere, expected %0d banks",
                     banks_probed(bank_probes), banks_probed(bank_gate_probes), bank_stray_probes, BANKS));
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_probes[bank] != 1 || bank_gate_probes[bank] != 1) begin
        bank_mismatches++;
        bank_probe_faults++;
        fail($sformatf("%s: %0d macros and %0d clock gates found, expected one of each", bank_name(bank),
                       bank_probes[bank], bank_gate_probes[bank]));
      end
    end
    $display("[%0d] probes: %0d bank macros and %0d bank clock gates", cycle, banks_probed(bank_probes),
             banks_probed(bank_gate_probes));
  endfunction

  // A macro clock rises only at a rising edge of clk
  function automatic void bank_glitch(int bank, realtime since_fall);
    if (clk !== 1'b1 || since_fall < period_ns / 2.0 - 0.001 || since_fall > period_ns / 2.0 + 0.001)
      bank_glitches++;
    if (clk !== 1'b1)
      bank_fail(bank, $sformatf("rose while clk was low, in cycle %0d", cycle));
    else if (since_fall < period_ns / 2.0 - 0.001 || since_fall > period_ns / 2.0 + 0.001)
      bank_fail(bank, $sformatf("rose %0.3f ns after clk fell, away from its rising edge, in cycle %0d", since_fall,
                                cycle));
  endfunction

  // Judge one bank at the last edge of clk from its macro's edges since the
  // edge before and the ce_in and we_in that the edge met. Each probe calls
  // this a quarter period after clk falls.
  function automatic void judge_bank(int bank, int edges, logic ce, logic write);
    if (cycle < BANK_FIRST_EDGE || finishing)
      return;
    bank_judged[bank]++;
    bank_edges += edges;

    // scan_en opens every gate
    if (edge_scan) begin
      bank_scan_edges += edges;
      if (edges != 1)
        bank_scan_faults++;
      if (edges != 1)
        bank_fail(bank, $sformatf("%0d edges in scan cycle %0d, expected one", edges, cycle));
      return;
    end

    if ($isunknown(ce)) begin
      bank_fail(bank, $sformatf("ce_in unknown at the edge of cycle %0d", cycle));
      return;
    end
    if (ce) begin
      if (write === 1'b1)
        bank_writes++;
      else
        bank_reads++;
      if (edge_reset && !bank_shut) begin
        if (write === 1'b1)
          reset_writes++;
        else
          reset_reads++;
      end
      if (write === 1'b1 && !edge_reset && first_write_cycle < 0)
        first_write_cycle = cycle;
    end

    // Only the first edge of a reset may still complete an access
    if (edge_reset && bank_shut) begin
      bank_reset_checked++;
      if (edges != 0 || ce)
        bank_reset_faults++;
      if (edges != 0)
        bank_fail(bank, $sformatf("edge in cycle %0d, a later edge of a reset", cycle));
      else if (ce)
        bank_fail(bank, $sformatf("ce_in high in cycle %0d, a later edge of a reset", cycle));
      return;
    end

    if (edges > 1 || (edges == 1 && !ce))
      bank_extra_edges++;
    else if (edges == 0 && ce)
      bank_missing_edges++;
    if (edges > 1)
      bank_fail(bank, $sformatf("%0d edges in cycle %0d", edges, cycle));
    else if (edges == 1 && !ce)
      bank_fail(bank, $sformatf("edge in cycle %0d with ce_in low", cycle));
    else if (edges == 0 && ce)
      bank_fail(bank, $sformatf("no edge in cycle %0d with ce_in high", cycle));
  endfunction

  // Every bank was judged at every edge, and its gate and macro saw the same edges
  function automatic void check_bank_totals();
    if (!probes_checked || cycle < BANK_FIRST_EDGE + 4)
      return;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_probes[bank] != 1 || bank_gate_probes[bank] != 1)
        continue;
      if (bank_judged[bank] < cycle - BANK_FIRST_EDGE - 1 || bank_gate_edges[bank] != bank_macro_edges[bank])
        bank_probe_faults++;
      if (bank_judged[bank] < cycle - BANK_FIRST_EDGE - 1)
        bank_fail(bank, $sformatf("judged at %0d edges of %0d", bank_judged[bank], cycle - BANK_FIRST_EDGE));
      if (bank_gate_edges[bank] != bank_macro_edges[bank])
        bank_fail(bank, $sformatf("%0d edges at its gate but %0d at its macro", bank_gate_edges[bank],
                                  bank_macro_edges[bank]));
    end
  endfunction

  function automatic bit bin_at(int pipe, int at);
    if (at < 1 || at > recorded_cycle)
      return 0;
    return history_bin[pipe][at % HISTORY];
  endfunction

  // A pipe clock has an edge in cycle n exactly when its link carries a bin
  // from n - GATE_LAG to n + GATE_LEAD. Bins after the last recorded cycle
  // count as absent, which holds once every block is done.
  function automatic void judge_pipe_clocks(int at);
    bit edge_seen;
    bit expected;
    if (at < 1 || last_reset_cycle >= at - RELEASE_EDGES || history_dirty[at % HISTORY])
      return;
    for (int pipe = 0; pipe < PIPES_PER_SLICE; pipe++) begin
      edge_seen = history_edge[pipe][at % HISTORY];
      expected = last_bin_cycle[pipe] >= at - GATE_LAG;
      if (edge_seen && !expected)
        fail($sformatf("pipe %0d clock: edge in cycle %0d with no bin on its link from %0d cycles before to %0d after",
                       pipe, at, GATE_LAG, GATE_LEAD));
      else if (!edge_seen && expected)
        fail($sformatf("pipe %0d clock: no edge in cycle %0d with a bin on its link from %0d cycles before to %0d after",
                       pipe, at, GATE_LAG, GATE_LEAD));
      if (expected)
        running_checked++;
      else
        stopped_checked++;
    end
  endfunction

  // Pixels 0 to 2 write in cycle n exactly when pixel 3's sum leaves the link
  // 63, 127 or 191 cycles later.
  function automatic void judge_writes(int at);
    bit write_seen;
    bit expected;
    if (at < 1 || last_reset_cycle >= at || history_dirty[at % HISTORY])
      return;
    for (int pipe = 0; pipe < PIPES_PER_SLICE; pipe++) begin
      write_seen = history_write[pipe][at % HISTORY];
      expected = 0;
      for (int later = 1; later < PIXELS; later++)
        expected |= bin_at(pipe, at + later * FFT_POINTS - 1);
      if (write_seen && !expected)
        fail($sformatf("pipe %0d accumulator: write in cycle %0d with no bin on its link 63, 127 or 191 cycles later",
                       pipe, at));
      else if (!write_seen && expected)
        fail($sformatf("pipe %0d accumulator: no write in cycle %0d, though its link carries a bin 63, 127 or 191 cycles later",
                       pipe, at));
      writes_checked++;
    end
  endfunction

  // Record this cycle's gated edges, writes, link bins and loader beats, then
  // judge what is known. Called at the falling edge before the inputs change.
  function automatic void check_gating();
    int slot;
    bit reset_low;
    bit reset_before;

    if (cycle < 1)
      return;
    if (!probes_checked)
      check_probes();
    reset_before = cycle > 1 && last_reset_cycle == cycle - 1;
    reset_low = rst_n !== 1'b1;
    recorded_cycle = cycle;
    slot = cycle % HISTORY;
    if (reset_low)
      last_reset_cycle = cycle;

    // count the edges and writes of this cycle
    for (int unit = 0; unit < UNITS; unit++) begin
      history_edge[unit][slot] = gate_edges[unit] != edges_counted[unit];
      edges_counted[unit] = gate_edges[unit];
    end
    for (int pipe = 0; pipe < PIPES_PER_SLICE; pipe++) begin
      history_write[pipe][slot] = ram_writes[pipe] != writes_counted[pipe];
      writes_counted[pipe] = ram_writes[pipe];
      history_bin[pipe][slot] = (pipe == 0 ? sp0_valid : sp1_valid) === 1'b1;
      if (history_bin[pipe][slot])
        last_bin_cycle[pipe] = cycle;
    end
    history_load[slot] = ld_valid === 1'b1;
    history_dirty[slot] = edge_dirty;

    // scan_en runs every gated clock
    if (edge_scan) begin
      for (int unit = 0; unit < UNITS; unit++) begin
        if (!history_edge[unit][slot]) begin
          scan_missed++;
          fail($sformatf("%s clock: no edge in scan cycle %0d", unit_name(unit), cycle));
        end
      end
      scan_checked++;
    end

    // Every gated clock runs through a reset and no accumulator is written.
    // The first edge of a reset is not judged, because a register file may
    // still take the write set up before it, and nothing is known before the
    // first reset.
    if (reset_low && reset_before) begin
      for (int unit = 0; unit < UNITS; unit++)
        if (!history_edge[unit][slot])
          fail($sformatf("%s clock: no edge in cycle %0d of a reset", unit_name(unit), cycle));
      for (int pipe = 0; pipe < PIPES_PER_SLICE; pipe++)
        if (history_write[pipe][slot] && !edge_dirty)
          fail($sformatf("pipe %0d accumulator: write in cycle %0d of a reset", pipe, cycle));
      reset_checked++;
    end

    // the write path's clock follows ld_valid by one cycle
    if (cycle > 1 && last_reset_cycle < cycle - RELEASE_EDGES && !edge_dirty) begin
      if (history_edge[LOADER_UNIT][slot] != history_load[(cycle - 1) % HISTORY])
        fail($sformatf("loader write path clock: edge %0b in cycle %0d after ld_valid %0b", history_edge[LOADER_UNIT][slot],
                       cycle, history_load[(cycle - 1) % HISTORY]));
      loader_checked++;
    end

    judge_pipe_clocks(cycle - GATE_LEAD);
    judge_writes(cycle - WRITE_LEAD);
  endfunction

  // judge the cycles still waiting for later bins, once no more will come
  function automatic void flush_gating();
    for (int at = recorded_cycle - GATE_LEAD + 1; at <= recorded_cycle; at++)
      judge_pipe_clocks(at);
    for (int at = recorded_cycle - WRITE_LEAD + 1; at <= recorded_cycle; at++)
      judge_writes(at);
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
      if (first_beat_cycle < 0)
        first_beat_cycle = cycle + 1;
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
      check_gating();

      // reset: outputs low from the second falling edge in reset
      if (!rst_n)
        reset_low_negedges++;
      if (!rst_n && reset_low_negedges > 1 && !edge_dirty) begin
        if (ld_free !== 1'b0 || sts_busy !== 1'b0 || sp0_valid !== 1'b0 || sp1_valid !== 1'b0)
          fail($sformatf("outputs not low in reset: ld_free %b sts_busy %b sp0_valid %b sp1_valid %b", ld_free,
                         sts_busy, sp0_valid, sp1_valid));
      end else if (rst_n && !in_reset && !scan_dirty) begin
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
      scan_en = scan_request;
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
      if (errors > stop_errors) begin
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

  // Check that the first block after a reset began at the first credit and
  // reached its banks on time
  task automatic check_release_access(input string label);
    int start;
    start = cycle;
    while (first_write_cycle < 0 && cycle - start <= 100)
      @(posedge clk);
    if (reset_first_free < 0 || first_beat_cycle != reset_first_free + 1)
      fail($sformatf("%s: first beat in cycle %0d, not in the cycle after the first ld_free (%0d)", label,
                     first_beat_cycle, reset_first_free));
    else if (first_write_cycle != first_beat_cycle + WRITE_LAG)
      fail($sformatf("%s: first bank write in cycle %0d, expected %0d edges after the first beat in cycle %0d", label,
                     first_write_cycle, WRITE_LAG, first_beat_cycle));
    else
      $display("[%0d] %s: first beat %0d cycles after rst_n rose, at the first credit, and its bank write %0d cycles later",
               cycle, label, first_beat_cycle - reset_high_cycle, WRITE_LAG);
  endtask

  // Resets that meet bank reads and writes in flight
  task automatic test_reset_access();
    watchdog_cycles = 45000;
    queue_random(0, BLOCK_BEATS);
    queue_random(1, BLOCK_BEATS);
    release_reset();

    // block 0 is read while block 1 loads
    wait_good(0, 5000);
    while (send_beat < BLOCK_BEATS / 4)
      @(posedge clk);
    $display("[%0d] reset with block 1 at beat %0d and block 0 in its pipes", cycle, send_beat);
    assert_reset(6);
    if (reset_reads == 0 || reset_writes == 0)
      fail($sformatf("the first reset edge completed %0d bank reads and %0d writes, expected some of each", reset_reads,
                     reset_writes));
    else
      $display("[%0d] first reset edge: %0d bank reads and %0d bank writes completed, none after it",
               cycle, reset_reads, reset_writes);

    queue_random(2, BLOCK_BEATS);
    wait_done(30000);
  endtask

  // Blocks whose first beat comes at the first credit after a reset
  task automatic test_release_access();
    watchdog_cycles = 70000;
    queue_random(0, BLOCK_BEATS);
    queue_random(2, BLOCK_BEATS);
    release_reset();
    check_release_access("first release");

    // a reset while the banks are read and written
    wait_good(0, 5000);
    while (send_beat < BLOCK_BEATS / 2)
      @(posedge clk);
    $display("[%0d] reset with block 1 at beat %0d and block 0 in its pipes", cycle, send_beat);
    assert_reset(3);
    queue_random(1, BLOCK_BEATS);
    check_release_access("release in mid-traffic");
    wait_done(30000);

    // test_mode bypasses the synchroniser, so the first credit comes two cycles sooner
    @(posedge clk);
    test_mode_request = 1;
    $display("[%0d] reset in test_mode", cycle);
    assert_reset(2);
    queue_random(2, BLOCK_BEATS);
    check_release_access("release in test_mode");
    wait_done(30000);
    test_mode_request = 0;
  endtask

  // Scan shift with the slice idle, then under reset, then a block
  task automatic test_scan();
    watchdog_cycles = 40000;
    release_reset();
    clk_cycles(20);

    // shift with rst_n high opens every gate by scan_en alone
    @(posedge clk);
    scan_request = 1;
    test_mode_request = 1;
    $display("[%0d] scan_en and test_mode high with the slice idle", cycle);
    clk_cycles(SCAN_CYCLES);
    reset_request = 1;
    $display("[%0d] reset asserted with scan_en high", cycle);
    clk_cycles(SCAN_RESET_CYCLES);

    // leave scan under reset, then back to function
    scan_request = 0;
    $display("[%0d] scan_en low", cycle);
    clk_cycles(4);
    test_mode_request = 0;
    clk_cycles(4);
    release_reset();
    queue_random(1, BLOCK_BEATS);
    wait_done(30000);
    if (scan_checked < SCAN_CYCLES + SCAN_RESET_CYCLES)
      fail($sformatf("%0d scan cycles checked, expected %0d", scan_checked, SCAN_CYCLES + SCAN_RESET_CYCLES));
  endtask

  // --------------------------------------------------------------------------
  // Sequencer

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("stop_errors=%d", stop_errors));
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
      "reset_access": test_reset_access();
      "release_access": test_release_access();
      "scan": test_scan();
      default: fail($sformatf("unknown run '%s'", test_name));
    endcase
    end_run();
  end

endmodule

// Probe of one clock gate or accumulator register file. It counts the rising
// edges of clk on which enable is not low, and takes its pipe from its own
// instance path.

module sde_slice_tb_probe
  import sde_pkg::*;
#(
  parameter bit WRITES = 1'b0
) (
  input logic clk,
  input logic enable
);

  int unit = -1;
  int bank = -1;

  function automatic int find(string text, string word);
    for (int index = 0; index + word.len() <= text.len(); index++)
      if (text.substr(index, index + word.len() - 1) == word)
        return index;
    return -1;
  endfunction

  // Find the unit and report to the testbench
  initial begin
    string path;
    string rest;
    int place;
    path = $sformatf("%m");
    if (!WRITES)
      bank = sde_slice_tb.bank_index(path);
    place = find(path, ".u_pipe[");
    if (place >= 0) begin
      rest = path.substr(place + 8, path.len() - 1);
      if (find(rest, "]") > 0)
        unit = rest.substr(0, find(rest, "]") - 1).atoi();
      if (unit >= PIPES_PER_SLICE)
        unit = -1;
    end else if (find(path, ".u_loader.") >= 0) begin
      unit = PIPES_PER_SLICE;
    end
    if (bank >= 0) begin
      sde_slice_tb.bank_gate_probes[bank]++;
    end else if (unit < 0) begin
      $display("probe outside a pipe or the loader: %s", path);
      sde_slice_tb.stray_probes++;
    end else if (WRITES) begin
      sde_slice_tb.write_probes[unit]++;
    end else begin
      sde_slice_tb.gate_probes[unit]++;
    end
  end

  always @(posedge clk) begin
    if (bank >= 0)
      sde_slice_tb.bank_gate_edges[bank]++;
    if (unit >= 0 && enable !== 1'b0) begin
      if (WRITES)
        sde_slice_tb.ram_writes[unit]++;
      else
        sde_slice_tb.gate_edges[unit]++;
    end
  end

endmodule

// Probe of one bank macro. It counts the edges of the macro's clock and hands
// them to the testbench with the ce_in and we_in that each edge of clk met.

module sde_slice_tb_bank_probe (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  timeunit 1ns;
  timeprecision 1ps;

  int bank = -1;
  int edges = 0;
  logic ce_due = 1'b0;
  logic write_due = 1'b0;
  realtime fall_time = 0.0;

  // Find the bank and report to the testbench
  initial begin
    bank = sde_slice_tb.bank_index($sformatf("%m"));
    if (bank < 0) begin
      $display("bank probe outside a bank: %m");
      sde_slice_tb.bank_stray_probes++;
    end else begin
      sde_slice_tb.bank_probes[bank]++;
    end
  end

  // Count the macro's edges
  always @(posedge clk) begin
    if (bank >= 0) begin
      edges++;
      sde_slice_tb.bank_macro_edges[bank]++;
      sde_slice_tb.bank_glitch(bank, $realtime - fall_time);
    end
  end

  // Judge the last edge of clk a quarter period before the next one, when the
  // controls that the next edge will meet have settled, then take them.
  always @(negedge sde_slice_tb.clk) begin
    fall_time = $realtime;
    #(sde_slice_tb.period_ns / 4.0);
    if (bank >= 0)
      sde_slice_tb.judge_bank(bank, edges, ce_due, write_due);
    edges = 0;
    ce_due = ce_in;
    write_due = we_in;
  end

endmodule

// Bind the probes by cell type and not by instance path, because a flattened
// slice keeps instances only of its cells and macros.
bind ICGx1_ASAP7_75t_R sde_slice_tb_probe #(.WRITES(1'b0)) u_gate_probe (.clk(GCLK), .enable(1'b1));
bind fakeregfile_64x64 sde_slice_tb_probe #(.WRITES(1'b1)) u_write_probe (.clk(wclk), .enable(wen_in));
bind fakeram7_256x32 sde_slice_tb_bank_probe u_bank_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in));
