// Karst-SDE top testbench

module sde_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sde_tb_pkg::*;

  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real PCLK_PHASE_NS = 3.1;
  localparam int MAX_BEATS = 20480;
  localparam int MAX_RECORDS = 1024;
  localparam int MAX_BLOCKS = 32;
  localparam int MAX_SLOTS = 32;
  localparam int MAX_CANDIDATES = 8;
  localparam int MAX_OPS = 4;
  localparam int MAX_ALLOWED = 16;
  localparam int REGION_SPACE = 8192;
  localparam int APB_TIMEOUT = 1000;
  localparam int ERROR_LIMIT = 20;

  // A record leaves at most this many cycles after its tracker update while the sink is ready.
  localparam int UPDATE_TO_OUTPUT = 40;

  // A block of a region may enter at most this many cycles before the window-47 record of the block of that
  // region before it leaves, which covers the station and egress registers between the port and the retire point.
  localparam int HOLD_TOLERANCE = 64;

  // A set is certainly still owned while its block's window-47 record is this far away, which covers the
  // pipes, the spine and the egress FIFO between the last bank read and the record leaving.
  localparam int SET_DRAIN_CYCLES = 1024;

  // Blocks whose first beat is taken this long after the bench saw COMMIT_BUSY fall must use the new bundle.
  localparam int COMMIT_MARGIN = 16;

  // After a core reset s_axis_tready rises at most this many cycles after the clearing pass can have ended,
  // and each later first beat waits at most this long after the last beat before it while a slice has a credit.
  localparam int READY_MARGIN = 16;
  localparam int FIRST_BEAT_WAIT = 8;

  // A slice is certainly reading a set from its block's window-0 record until its window-30 record leaves.
  // The egress FIFO holds 16 records and pipe_hold stops the slices before it fills, so the slice cannot
  // have read window 47 while 17 of its records are still on their way.
  localparam int BUSY_LAST_WINDOW = 30;

  // STATUS and ERRORS follow the core through synchronisers, so they are read this long after an event.
  localparam int FLAG_SETTLE_CYCLES = 300;
  localparam int STATUS_SETTLE_PCLK = 8;
  localparam int STATUS_POLL_CYCLES = 4096;

  typedef enum int {SINK_READY, SINK_STALL, SINK_DUTY} sink_mode_t;

  // clocks and resets
  real period_ns;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  // input stream
  logic [127:0] s_axis_tdata;
  logic [15:0] s_axis_tuser;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  logic s_axis_tready;

  // output stream
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready;

  // APB
  logic [11:0] apb_paddr;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // frame bus and scan
  logic [sde_pkg::FBUS_BITS-1:0] fbus_in;
  logic [sde_pkg::FBUS_BITS-1:0] fbus_out;
  int fbus_checked;
  int fbus_mismatches;
  logic scan_en;
  logic test_mode;
  logic [sde_pkg::TOP_SCAN_CHAINS-1:0] scan_in;
  logic [sde_pkg::TOP_SCAN_CHAINS-1:0] scan_out;

  sde_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .fbus_in       (fbus_in),
    .fbus_out      (fbus_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  sde_tb_fbus u_fbus (
    .clk        (clk),
    .fbus_in    (fbus_in),
    .fbus_out   (fbus_out),
    .checked    (fbus_checked),
    .mismatches (fbus_mismatches)
  );

  // run state
  string test_name = "";
  int seed = 1;
  int cycle = 0;
  int errors = 0;
  int watchdog_cycles = 100000;
  bit finishing = 0;
  bit checks_armed = 0;

  // case files
  string case_root = "tests/cases/";
  logic [31:0] meta [4];
  logic [147:0] stream [MAX_BEATS];
  logic [147:0] stream_copy [MAX_BEATS];
  int block_order [MAX_BLOCKS];
  logic [31:0] settings_a [7];
  logic [31:0] settings_b [7];
  logic [63:0] expect_a [MAX_RECORDS];
  logic [63:0] expect_b [MAX_RECORDS];
  logic [51:0] tracker_a [MAX_SLOTS];
  logic [51:0] tracker_b [MAX_SLOTS];
  int beat_count = 0;
  int record_count = 0;
  int tracker_count = 0;
  int block_count = 0;
  bit two_bundles = 0;

  // stream blocks and the expected block of each good one
  int block_start [MAX_BLOCKS + 1];
  int block_region [MAX_BLOCKS];
  bit block_good [MAX_BLOCKS];
  int block_expect [MAX_BLOCKS];
  int block_first_cycle [MAX_BLOCKS];
  int good_count = 0;

  // scoreboard, one entry per good block
  bit exp_armed [MAX_BLOCKS];
  int exp_stream_block [MAX_BLOCKS];
  int exp_region [MAX_BLOCKS];
  int exp_next [MAX_BLOCKS];
  int exp_window [MAX_BLOCKS];
  logic [1:0] exp_bundles [MAX_BLOCKS];
  int exp_slice [MAX_BLOCKS];
  int exp_first_cycle [MAX_BLOCKS];
  int exp_done_cycle [MAX_BLOCKS];
  int region_head [REGION_SPACE];
  int region_tail [REGION_SPACE];
  int records_expected = 0;
  int records_taken = 0;
  int records_matched = 0;
  int blocks_done = 0;
  int saturated_records = 0;
  int noflow_records = 0;

  // tracker model: candidate words of each region the case touches
  int slot_count = 0;
  int slot_region [MAX_SLOTS];
  int region_slot [REGION_SPACE];
  logic [38:0] candidate [MAX_SLOTS][MAX_CANDIDATES];
  bit candidate_cleared [MAX_SLOTS][MAX_CANDIDATES];
  int candidate_count [MAX_SLOTS];
  bit clear_pending [MAX_SLOTS];
  bit slot_cleared [MAX_SLOTS];
  bit awaiting_peak [MAX_SLOTS];
  int slot_last_record [MAX_SLOTS];
  int peaks_after_clear = 0;
  logic [38:0] work_words [2][MAX_CANDIDATES];
  bit work_flags [2][MAX_CANDIDATES];
  int work_count [2];

  // tracker requests over APB still open to records
  bit op_active [MAX_OPS];
  int op_slot [MAX_OPS];
  bit op_clear [MAX_OPS];
  int op_start [MAX_OPS];
  int op_done [MAX_OPS];
  logic [38:0] op_word [MAX_OPS];
  logic [38:0] op_allowed [MAX_OPS][MAX_ALLOWED];
  int op_allowed_count [MAX_OPS];
  bit op_overlap [MAX_OPS];
  bit op_valid_update [MAX_OPS];
  int ops_finished = 0;
  int ops_overlapping = 0;

  // source and sink controls, written on rising clk edges and used on falling ones
  bit source_enable = 0;
  int source_next = 0;
  int source_stop = 0;
  int source_block = 0;
  logic source_ready_seen = 1'b0;
  bit core_reset_request = 1;
  sink_mode_t sink_mode = SINK_READY;
  int sink_duty = 100;
  bit sink_held = 0;
  logic [63:0] sink_held_data = '0;
  logic sink_held_last = 1'b0;
  logic sink_valid_seen = 1'b0;
  logic [63:0] sink_data_seen = '0;
  logic sink_last_seen = 1'b0;

  // reset bookkeeping
  bit core_in_reset_at_edge = 1;
  int core_reset_edges = 0;
  int reset_beats_lost = 0;
  int core_release_cycle = -1;
  bit apb_in_reset_at_edge = 1;

  // APB bookkeeping
  int apb_done_cycle = 0;
  int commit_start_cycle = 0;
  int commit_seen_cycle = 0;
  bit commit_busy_seen = 0;
  int pclk_count = 0;
  int apb_release_pclk = 0;
  bit busy_tracking = 0;
  bit commit_open = 0;
  int status_busy_checks = 0;

  // --------------------------------------------------------------------------
  // Reporting

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT)
      $display("[%0d] ERROR %s", cycle, message);
  endfunction

  function automatic string describe(logic [63:0] record);
    return $sformatf("%016h (region %0d window %0d slice %0d vx %0d vz %0d noflow %04b sat %0b peak %0b)",
                     record, record[44:32], record[50:45], record[52:51], $signed(record[15:0]),
                     $signed(record[31:16]), record[56:53], record[57], record[58]);
  endfunction

  task automatic end_run();
    if (finishing)
      return;
    finishing = 1;
    errors += fbus_mismatches;
    $display("[%0d] run %s: %0d records taken, %0d matched, %0d frame bus words checked, %0d errors",
             cycle, test_name, records_taken, records_matched, fbus_checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("run %s failed with %0d errors", test_name, errors);
    end
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Clocks, resets and fixed inputs

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.714;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_PHASE_NS);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  always @(negedge clk)
    rst_n <= !core_reset_request;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n && core_in_reset_at_edge)
      core_release_cycle = cycle;
    core_in_reset_at_edge = !rst_n;
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
  end

  // Count the coming edge within the core reset, or give 0 when rst_n will be high at it
  function automatic int coming_reset_edge();
    return core_reset_request ? core_reset_edges + 1 : 0;
  endfunction

  always @(posedge pclk) begin
    pclk_count++;
    if (!presetn)
      apb_release_pclk = pclk_count;
    apb_in_reset_at_edge = !presetn;
  end

  // --------------------------------------------------------------------------
  // Case files

  task automatic load_case(string name, bit with_bundle_b);
    string folder;
    int position;
    int good;

    folder = {case_root, name, "/"};
    for (int index = 0; index < 4; index++)
      meta[index] = '0;
    for (int index = 0; index < MAX_SLOTS; index++) begin
      tracker_a[index] = '0;
      tracker_b[index] = '0;
    end
    $readmemh({folder, "meta.hex"}, meta);
    beat_count = int'(meta[0]);
    record_count = int'(meta[1]);
    tracker_count = int'(meta[2]);
    block_count = int'(meta[3]);
    if (beat_count == 0 || beat_count > MAX_BEATS || record_count > MAX_RECORDS ||
        tracker_count > MAX_SLOTS || block_count > MAX_BLOCKS) begin
      fail($sformatf("case %s: missing or oversized meta.hex (%0d beats, %0d records, %0d tracker lines, %0d blocks)",
                     name, beat_count, record_count, tracker_count, block_count));
      end_run();
    end
    $readmemh({folder, "stream.hex"}, stream, 0, beat_count - 1);
    $readmemh({folder, "settings.hex"}, settings_a);
    if (record_count > 0)
      $readmemh({folder, "expect.hex"}, expect_a, 0, record_count - 1);
    $readmemh({folder, "tracker.hex"}, tracker_a, 0, tracker_count - 1);
    two_bundles = with_bundle_b;
    if (with_bundle_b) begin
      $readmemh({folder, "settings_b.hex"}, settings_b);
      $readmemh({folder, "expect_b.hex"}, expect_b, 0, record_count - 1);
      $readmemh({folder, "tracker_b.hex"}, tracker_b, 0, tracker_count - 1);
    end

    // split the stream into blocks at tlast
    position = 0;
    good = 0;
    for (int block = 0; block < block_count; block++) begin
      block_start[block] = position;
      block_region[block] = int'(stream[position][141:129]);
      while (position < beat_count && !stream[position][128])
        position++;
      position++;
      block_good[block] = (position - block_start[block] == BLOCK_BEATS) && block_region[block] < REGIONS;
      block_expect[block] = block_good[block] ? good : -1;
      block_first_cycle[block] = -1;
      if (block_good[block]) begin
        exp_stream_block[good] = block;
        exp_region[good] = block_region[block];
        good++;
      end
    end
    block_start[block_count] = position;
    good_count = good;
    if (position != beat_count || good * WINDOWS != record_count)
      fail($sformatf("case %s: %0d blocks end at beat %0d of %0d and give %0d good blocks for %0d records",
                     name, block_count, position, beat_count, good, record_count));
    for (int block = 0; block < good; block++)
      if (int'(expect_a[block * WINDOWS][44:32]) != exp_region[block])
        fail($sformatf("case %s: expected block %0d is of region %0d, stream block %0d of region %0d",
                       name, block, expect_a[block * WINDOWS][44:32], exp_stream_block[block], exp_region[block]));

    // tracker model slots
    for (int region = 0; region < REGION_SPACE; region++)
      region_slot[region] = -1;
    slot_count = tracker_count;
    for (int slot = 0; slot < tracker_count; slot++) begin
      slot_region[slot] = int'(tracker_a[slot][51:39]);
      region_slot[slot_region[slot]] = slot;
      slot_cleared[slot] = 0;
      awaiting_peak[slot] = 0;
      slot_last_record[slot] = -1;
      if (with_bundle_b && tracker_b[slot][51:39] != tracker_a[slot][51:39])
        fail($sformatf("case %s: tracker line %0d names another region in tracker_b.hex", name, slot));
    end
    for (int op = 0; op < MAX_OPS; op++)
      op_active[op] = 0;
    model_reset();

    $display("[%0d] case %s: %0d beats in %0d blocks (%0d good), %0d records, %0d regions",
             cycle, name, beat_count, block_count, good, record_count, tracker_count);
  endtask

  // Send the stream's blocks in block_order. Blocks of one region must keep their order, so that records,
  // peak flags and tracker words stay those of the case.
  function automatic void reorder_blocks();
    int start [MAX_BLOCKS + 1];
    int region [MAX_BLOCKS];
    bit good [MAX_BLOCKS];
    int expected [MAX_BLOCKS];
    bit used [MAX_BLOCKS];
    int position;
    int block;

    for (int index = 0; index <= block_count; index++)
      start[index] = block_start[index];
    for (int index = 0; index < block_count; index++) begin
      region[index] = block_region[index];
      good[index] = block_good[index];
      expected[index] = block_expect[index];
      used[index] = 0;
    end
    for (int beat = 0; beat < beat_count; beat++)
      stream_copy[beat] = stream[beat];

    position = 0;
    for (int index = 0; index < block_count; index++) begin
      block = block_order[index];
      if (block < 0 || block >= block_count || used[block]) begin
        fail($sformatf("block order names block %0d twice or out of range", block));
        return;
      end
      used[block] = 1;
      for (int earlier = 0; earlier < index; earlier++)
        if (region[block_order[earlier]] == region[block] && block_order[earlier] > block)
          fail($sformatf("block order sends block %0d after a later block of region %0d", block, region[block]));
      block_start[index] = position;
      block_region[index] = region[block];
      block_good[index] = good[block];
      block_expect[index] = expected[block];
      if (good[block])
        exp_stream_block[expected[block]] = index;
      for (int beat = start[block]; beat < start[block + 1]; beat++) begin
        stream[position] = stream_copy[beat];
        position++;
      end
    end
    block_start[block_count] = position;
  endfunction

  // --------------------------------------------------------------------------
  // Scoreboard

  function automatic void scoreboard_clear();
    for (int region = 0; region < REGION_SPACE; region++) begin
      region_head[region] = -1;
      region_tail[region] = -1;
    end
    for (int block = 0; block < MAX_BLOCKS; block++)
      exp_armed[block] = 0;
    records_expected = 0;
    blocks_done = 0;
  endfunction

  // Expect the records of the good blocks among stream blocks first to last - 1
  function automatic void scoreboard_arm(int first, int last);
    int good;
    int region;
    busy_tracking = 1;
    for (int block = first; block < last; block++) begin
      good = block_expect[block];
      if (good >= 0) begin
        region = exp_region[good];
        exp_armed[good] = 1;
        exp_next[good] = -1;
        exp_window[good] = 0;
        exp_bundles[good] = two_bundles ? 2'b11 : 2'b01;
        exp_slice[good] = -1;
        exp_first_cycle[good] = -1;
        exp_done_cycle[good] = -1;
        if (region_head[region] < 0)
          region_head[region] = good;
        else
          exp_next[region_tail[region]] = good;
        region_tail[region] = good;
        records_expected += WINDOWS;
      end
    end
  endfunction

  function automatic void take_record(logic [63:0] record, logic last);
    int region;
    int window;
    int slice;
    int good;
    int index;
    logic [63:0] mask;
    logic [1:0] agree;

    records_taken++;
    if ($isunknown(record) || $isunknown(last)) begin
      fail($sformatf("record with unknown bits: %h, tlast %b", record, last));
      return;
    end
    region = record_region(record);
    window = record_window(record);
    slice = record_slice(record);
    if (last != (window == WINDOWS - 1))
      fail($sformatf("tlast %0b on record %s", last, describe(record)));

    good = region_head[region];
    if (good < 0) begin
      fail($sformatf("unexpected record %s", describe(record)));
      return;
    end
    if (window != exp_window[good]) begin
      fail($sformatf("record %s arrived where window %0d of stream block %0d was due",
                     describe(record), exp_window[good], exp_stream_block[good]));
      return;
    end

    index = good * WINDOWS + window;
    mask = ~SLICE_FIELD;
    if (region_slot[region] >= 0 && slot_cleared[region_slot[region]])
      mask = mask & ~PEAK_FIELD;
    agree[0] = ((record ^ expect_a[index]) & mask) == 0;
    agree[1] = two_bundles && (((record ^ expect_b[index]) & mask) == 0);
    if ((agree & exp_bundles[good]) == 2'b00) begin
      if (two_bundles && exp_bundles[good] == 2'b11)
        fail($sformatf("record %s agree neither bundle: A %s, B %s", describe(record),
                       describe(expect_a[index]), describe(expect_b[index])));
      else if (exp_bundles[good][1])
        fail($sformatf("record %s, expected under bundle B %s", describe(record), describe(expect_b[index])));
      else
        fail($sformatf("record %s, expected %s", describe(record), describe(expect_a[index])));
    end else begin
      exp_bundles[good] = agree & exp_bundles[good];
      records_matched++;
    end

    if (window == 0) begin
      exp_slice[good] = slice;
      exp_first_cycle[good] = cycle;
    end else if (slice != exp_slice[good]) begin
      fail($sformatf("record %s from slice %0d, window 0 of the block came from slice %0d",
                     describe(record), slice, exp_slice[good]));
    end
    if (record[57])
      saturated_records++;
    if (record[56:53] != 4'b0000)
      noflow_records++;

    model_record(region, record);

    exp_window[good] = window + 1;
    if (window == WINDOWS - 1) begin
      exp_done_cycle[good] = cycle;
      for (int block = exp_stream_block[good] + 1; block < block_count; block++)
        if (block_region[block] == region && block_first_cycle[block] >= 0 &&
            block_first_cycle[block] < cycle - HOLD_TOLERANCE)
          fail($sformatf("block %0d of region %0d entered at cycle %0d while block %0d of that region was in flight",
                         block, region, block_first_cycle[block], exp_stream_block[good]));
      region_head[region] = exp_next[good];
      blocks_done++;
      $display("[%0d] block %0d (region %0d) done on slice %0d, %0d of %0d blocks",
               cycle, exp_stream_block[good], region, slice, blocks_done, records_expected / WINDOWS);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Tracker model

  function automatic void model_reset();
    for (int slot = 0; slot < MAX_SLOTS; slot++) begin
      candidate[slot][0] = '0;
      candidate_cleared[slot][0] = 1;
      candidate_count[slot] = 1;
      clear_pending[slot] = 0;
    end
  endfunction

  function automatic void work_add(int list, int slot, logic [38:0] word, bit cleared);
    for (int index = 0; index < work_count[list]; index++)
      if (work_words[list][index] == word && work_flags[list][index] == cleared)
        return;
    if (work_count[list] == MAX_CANDIDATES) begin
      fail($sformatf("tracker model of region %0d holds too many candidates", slot_region[slot]));
      return;
    end
    work_words[list][work_count[list]] = word;
    work_flags[list][work_count[list]] = cleared;
    work_count[list]++;
  endfunction

  function automatic void work_store(int list, int slot);
    for (int index = 0; index < work_count[list]; index++) begin
      candidate[slot][index] = work_words[list][index];
      candidate_cleared[slot][index] = work_flags[list][index];
    end
    candidate_count[slot] = work_count[list];
  endfunction

  function automatic void allow_word(int op, logic [38:0] word);
    for (int index = 0; index < op_allowed_count[op]; index++)
      if (op_allowed[op][index] == word)
        return;
    if (op_allowed_count[op] < MAX_ALLOWED) begin
      op_allowed[op][op_allowed_count[op]] = word;
      op_allowed_count[op]++;
    end
  endfunction

  function automatic void model_record(int region, logic [63:0] record);
    int slot;
    logic raised;
    bit valid_update;

    slot = region_slot[region];
    if (slot < 0) begin
      fail($sformatf("record of region %0d, which tracker.hex does not list", region));
      return;
    end
    slot_last_record[slot] = cycle;
    valid_update = record[56:53] == 4'b0000;

    // a pending clear may have been applied before this update
    work_count[0] = 0;
    for (int index = 0; index < candidate_count[slot]; index++) begin
      work_add(0, slot, candidate[slot][index], candidate_cleared[slot][index]);
      if (clear_pending[slot] && !candidate_cleared[slot][index])
        work_add(0, slot, '0, 1);
    end

    // keep the histories that explain the peak flag
    work_count[1] = 0;
    for (int index = 0; index < work_count[0]; index++) begin
      raised = tracker_raises(work_words[0][index], record);
      if (raised == record[58])
        work_add(1, slot, tracker_next(work_words[0][index], record), work_flags[0][index]);
    end
    if (work_count[1] == 0) begin
      fail($sformatf("peak flag of record %s does not follow the tracker rule from word %010h",
                     describe(record), work_words[0][0]));
      for (int index = 0; index < work_count[0]; index++)
        work_add(1, slot, tracker_next(work_words[0][index], record), work_flags[0][index]);
    end
    work_store(1, slot);

    // after a clear has settled, the next valid update must raise the peak
    if (awaiting_peak[slot] && valid_update) begin
      awaiting_peak[slot] = 0;
      if (record[58])
        peaks_after_clear++;
      else
        fail($sformatf("record %s is the first valid update after a clear but has no peak flag", describe(record)));
    end

    // words that an open request of this region may return
    for (int op = 0; op < MAX_OPS; op++)
      if (op_active[op] && op_slot[op] == slot) begin
        op_overlap[op] = 1;
        if (valid_update)
          op_valid_update[op] = 1;
        for (int index = 0; index < work_count[1]; index++)
          allow_word(op, work_words[1][index]);
      end
  endfunction

  function automatic int op_begin(int slot, bit clear);
    int op;
    op = -1;
    for (int index = MAX_OPS - 1; index >= 0; index--)
      if (!op_active[index])
        op = index;
    if (op < 0) begin
      fail("too many open tracker requests in the model");
      return 0;
    end
    op_active[op] = 1;
    op_slot[op] = slot;
    op_clear[op] = clear;
    op_start[op] = cycle;
    op_done[op] = -1;
    op_overlap[op] = 0;
    op_valid_update[op] = 0;
    op_allowed_count[op] = 0;
    for (int index = 0; index < candidate_count[slot]; index++)
      allow_word(op, candidate[slot][index]);
    if (clear) begin
      clear_pending[slot] = 1;
      slot_cleared[slot] = 1;
      awaiting_peak[slot] = 0;
      for (int index = 0; index < candidate_count[slot]; index++)
        candidate_cleared[slot][index] = 0;
    end
    return op;
  endfunction

  // Close requests once no record can still carry an update from before their end
  function automatic void ops_settle();
    int slot;
    bit allowed;

    for (int op = 0; op < MAX_OPS; op++)
      if (op_active[op] && op_done[op] >= 0 && cycle > op_done[op] + UPDATE_TO_OUTPUT) begin
        slot = op_slot[op];
        op_active[op] = 0;
        ops_finished++;
        if (op_overlap[op])
          ops_overlapping++;
        if (op_clear[op]) begin
          work_count[0] = 0;
          for (int index = 0; index < candidate_count[slot]; index++)
            work_add(0, slot, candidate_cleared[slot][index] ? candidate[slot][index] : '0, 1);
          work_store(0, slot);
          clear_pending[slot] = 0;
          awaiting_peak[slot] = !op_valid_update[op];
        end else begin
          allowed = 0;
          for (int index = 0; index < op_allowed_count[op]; index++)
            if (op_allowed[op][index] == op_word[op])
              allowed = 1;
          if (!allowed)
            fail($sformatf("TRK_READ of region %0d (cycles %0d to %0d) returned %010h, the model allows %0d words from %010h",
                           slot_region[slot], op_start[op], op_done[op], op_word[op], op_allowed_count[op],
                           op_allowed[op][0]));
        end
      end
  endfunction

  function automatic bit ops_open();
    for (int op = 0; op < MAX_OPS; op++)
      if (op_active[op])
        return 1;
    return 0;
  endfunction

  // --------------------------------------------------------------------------
  // Input stream source

  always @(negedge clk) begin
    logic offer;
    offer = source_enable && source_next < source_stop;
    s_axis_tvalid = offer;
    if (offer) begin
      s_axis_tuser = stream[source_next][144:129];
      s_axis_tlast = stream[source_next][128];
      s_axis_tdata = stream[source_next][127:0];
    end else begin
      s_axis_tuser = 16'($urandom);
      s_axis_tlast = 1'($urandom);
      s_axis_tdata = {$urandom, $urandom, $urandom, $urandom};
    end
    source_ready_seen = s_axis_tready;
    if (offer)
      while (block_start[source_block + 1] <= source_next)
        source_block++;

    // only a block's first beat may wait
    if (offer && source_next != block_start[source_block] && s_axis_tready !== 1'b1 &&
        !core_reset_request && !core_in_reset_at_edge)
      fail($sformatf("s_axis_tready low at beat %0d of block %0d", source_next - block_start[source_block],
                     source_block));

    // s_axis_tready is a register output, so the beat is taken at the next rising edge. A beat taken at
    // the first two edges of a core reset is lost with its block, so it does not count as sent.
    if (offer && s_axis_tready === 1'b1) begin
      if (core_reset_request) begin
        reset_beats_lost++;
      end else begin
        if (source_next == block_start[source_block]) begin
          block_first_cycle[source_block] = cycle;
          $display("[%0d] block %0d (region %0d) entering", cycle, source_block, block_region[source_block]);
        end
        source_next++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output stream sink

  always @(negedge clk) begin
    logic ready;

    // a record offered and not taken must stay until it is taken
    if (sink_held && !core_in_reset_at_edge && !core_reset_request)
      if (m_axis_tvalid !== 1'b1 || m_axis_tdata !== sink_held_data || m_axis_tlast !== sink_held_last)
        fail($sformatf("m_axis record changed before it was taken: %s became valid %b %s",
                       describe(sink_held_data), m_axis_tvalid, describe(m_axis_tdata)));

    case (sink_mode)
      SINK_STALL: ready = 1'b0;
      SINK_DUTY: ready = $urandom_range(99) < sink_duty;
      default: ready = 1'b1;
    endcase
    m_axis_tready = ready;
    sink_valid_seen = m_axis_tvalid;
    sink_data_seen = m_axis_tdata;
    sink_last_seen = m_axis_tlast;

    // A record handed over at the first two edges of a core reset is taken and must be right. From the
    // third edge m_axis_tvalid must be low, which the port checks report. Before the core has left its
    // first reset the port register holds its power-up contents, which are no record.
    if (m_axis_tvalid === 1'b1 && ready && core_release_cycle >= 0 && coming_reset_edge() <= 2)
      take_record(m_axis_tdata, m_axis_tlast);
    sink_held = m_axis_tvalid === 1'b1 && !ready;
    sink_held_data = m_axis_tdata;
    sink_held_last = m_axis_tlast;

    ops_settle();
  end

  // --------------------------------------------------------------------------
  // Port checks

  // The bench samples stream outputs on the falling edge, so they must not move with its inputs
  always @(negedge clk) begin
    #(period_ns / 4.0);
    if (checks_armed) begin
      if (s_axis_tready !== source_ready_seen)
        fail("s_axis_tready changed between clock edges (not a register output)");
      if (m_axis_tvalid !== sink_valid_seen || (sink_valid_seen === 1'b1 &&
          (m_axis_tdata !== sink_data_seen || m_axis_tlast !== sink_last_seen)))
        fail("m_axis_tvalid, tdata or tlast changed between clock edges (not register outputs)");
    end
  end

  always @(negedge clk) begin
    if (checks_armed) begin
      // Allow both port registers one edge, because each takes the core reset from a register stage
      // behind the synchroniser.
      if (core_in_reset_at_edge) begin
        if (core_reset_edges >= 2 && s_axis_tready !== 1'b0)
          fail($sformatf("s_axis_tready is not low at edge %0d of the core reset", core_reset_edges));
        if (core_reset_edges >= 2 && m_axis_tvalid !== 1'b0)
          fail($sformatf("m_axis_tvalid is not low at edge %0d of the core reset", core_reset_edges));
      end else if (core_release_cycle >= 0 && cycle - core_release_cycle < CLEARING_CYCLES &&
                   s_axis_tready !== 1'b0) begin
        fail($sformatf("s_axis_tready high %0d cycles after the core reset, before the clearing pass can have ended",
                       cycle - core_release_cycle));
      end
      if ($isunknown(s_axis_tready))
        fail("s_axis_tready is unknown");
      if ($isunknown(m_axis_tvalid))
        fail("m_axis_tvalid is unknown");
      else if (m_axis_tvalid && ($isunknown(m_axis_tdata) || $isunknown(m_axis_tlast)))
        fail("m_axis_tdata or m_axis_tlast is unknown while m_axis_tvalid is high");
    end

    if (!finishing && cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, cycle));
      end_run();
    end
    if (!finishing && errors + fbus_mismatches > ERROR_LIMIT) begin
      $display("[%0d] stopping after %0d errors", cycle, errors + fbus_mismatches);
      end_run();
    end
  end

  always @(negedge pclk) begin
    if (checks_armed) begin
      if (apb_in_reset_at_edge && apb_pready !== 1'b0)
        fail("apb_pready is not low during the APB reset");
      if ($isunknown(apb_pready))
        fail("apb_pready is unknown");
    end
  end

  // --------------------------------------------------------------------------
  // APB master

  initial begin
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  end

  // One transfer, from a falling pclk edge: setup phase, then access phase until pready
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, output int waits);
    logic ready;

    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : $urandom;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    read_data = '0;
    error = 1'b0;
    forever begin
      #(PCLK_PERIOD_NS / 4.0);
      ready = apb_pready;
      read_data = apb_prdata;
      error = apb_pslverr;
      @(negedge pclk);
      if (ready === 1'b1)
        break;
      if (ready !== 1'b0)
        fail($sformatf("apb_pready unknown during an access to %03h", address));
      waits++;
      if (waits >= APB_TIMEOUT) begin
        fail($sformatf("APB access to %03h still waiting after %0d pclk cycles", address, waits));
        break;
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_done_cycle = cycle;
    if ($isunknown(error))
      fail($sformatf("apb_pslverr unknown at the end of an access to %03h", address));
    if (!write && $isunknown(read_data))
      fail($sformatf("apb_prdata unknown in a read of %03h: %h", address, read_data));
  endtask

  // Only tracker requests may wait once the APB side is out of reset
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input logic expect_error);
    logic [31:0] read_data;
    logic error;
    int waits;
    @(negedge pclk);
    apb_access(1'b1, address, data, read_data, error, waits);
    if (error !== expect_error)
      fail($sformatf("write of %08h to %03h ended with pslverr %b, expected %b", data, address, error, expect_error));
    if (waits != 0 && address != REG_TRK_READ && address != REG_TRK_CLEAR)
      fail($sformatf("write to %03h took %0d wait states", address, waits));
  endtask

  // Slices that are reading a set for certain, or none while the model of them does not hold
  function automatic logic [3:0] busy_slices();
    logic [3:0] busy;
    busy = '0;
    if (!busy_tracking || core_reset_request || core_in_reset_at_edge || !presetn ||
        pclk_count - apb_release_pclk < STATUS_SETTLE_PCLK)
      return '0;
    for (int good = 0; good < good_count; good++)
      if (exp_armed[good] && exp_slice[good] >= 0 && exp_window[good] <= BUSY_LAST_WINDOW)
        busy[exp_slice[good]] = 1'b1;
    return busy;
  endfunction

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input logic expect_error);
    logic error;
    int waits;
    logic [3:0] busy;
    @(negedge pclk);
    busy = busy_slices();
    apb_access(1'b0, address, '0, data, error, waits);
    busy = busy & busy_slices();
    if (error !== expect_error)
      fail($sformatf("read of %03h ended with pslverr %b, expected %b", address, error, expect_error));
    if (waits != 0)
      fail($sformatf("read of %03h took %0d wait states", address, waits));

    // unused bits, COMMIT_BUSY only for a COMMIT written, and SLICE_BUSY of every slice in mid-block
    if (address == REG_STATUS && !error) begin
      if ((data & ~STATUS_USED) != 0)
        fail($sformatf("STATUS %08h has unused bits set", data));
      if (data[STATUS_COMMIT_BUSY] && !commit_open)
        fail($sformatf("STATUS %08h shows COMMIT_BUSY with no COMMIT written", data));
      if ((data[STATUS_SLICE_BUSY +: 4] & busy) != busy)
        fail($sformatf("STATUS %08h: SLICE_BUSY misses slices %04b, which are in mid-block", data, busy));
      if (busy != '0)
        status_busy_checks++;
    end
    if (address == REG_ERRORS && !error && (data & ~ERRORS_USED) != 0)
      fail($sformatf("ERRORS %08h has unused bits set", data));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input string name);
    logic [31:0] data;
    apb_read(address, data, 1'b0);
    if (data !== value)
      fail($sformatf("%s reads %08h, expected %08h", name, data, value));
  endtask

  // Poll STATUS until the masked bits hold the value
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit_cycles,
                             input string what, output logic [31:0] status);
    int start;
    start = cycle;
    forever begin
      apb_read(REG_STATUS, status, 1'b0);
      if ((status & mask) == value)
        break;
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%s: STATUS still %08h after %0d cycles", what, status, cycle - start));
        break;
      end
    end
  endtask

  task automatic write_settings(input bit bundle_b);
    for (int index = 0; index < 7; index++)
      apb_write(SETTINGS_ADDR[index], bundle_b ? settings_b[index] : settings_a[index], 1'b0);
  endtask

  task automatic check_settings(input bit bundle_b);
    for (int index = 0; index < 7; index++)
      apb_expect(SETTINGS_ADDR[index], (bundle_b ? settings_b[index] : settings_a[index]) & SETTINGS_MASK[index],
                 $sformatf("settings register %03h", SETTINGS_ADDR[index]));
  endtask

  // Every acknowledged COMMIT starts a new generation
  task automatic commit_settings(input int limit_cycles);
    logic [31:0] status;
    logic generation;
    wait_status((32'(1) << STATUS_COMMIT_BUSY) | (32'(1) << STATUS_SETTINGS_VALID), 32'(1) << STATUS_SETTINGS_VALID,
                1000, "bundle before the COMMIT", status);
    generation = status[STATUS_GENERATION];
    @(negedge pclk);
    commit_start_cycle = cycle;
    commit_open = 1;
    apb_write(REG_CTRL, 32'(1) << CTRL_COMMIT, 1'b0);
    apb_read(REG_STATUS, status, 1'b0);
    commit_busy_seen = status[STATUS_COMMIT_BUSY];
    wait_status((32'(1) << STATUS_COMMIT_BUSY) | (32'(1) << STATUS_SETTINGS_VALID), 32'(1) << STATUS_SETTINGS_VALID,
                limit_cycles, "COMMIT", status);
    commit_open = 0;
    commit_seen_cycle = cycle;
    $display("[%0d] settings committed (COMMIT written at cycle %0d), STATUS %08h", cycle, commit_start_cycle, status);
    if (status[STATUS_GENERATION] == generation)
      fail($sformatf("STATUS.GENERATION stayed %0b across the COMMIT", generation));
  endtask

  task automatic program_settings(input bit bundle_b);
    write_settings(bundle_b);
    commit_settings(20000);
    check_settings(bundle_b);
  endtask

  // Copy a tracker word into the snapshot and read it back
  task automatic tracker_read(input int region, output logic [38:0] word);
    logic [31:0] low;
    logic [31:0] high;
    apb_write(REG_TRK_READ, 32'(region), 1'b0);
    apb_read(REG_TRK_DATA_LO, low, 1'b0);
    apb_read(REG_TRK_DATA_HI, high, 1'b0);
    if ((high & ~32'h0000_013F) != 0)
      fail($sformatf("TRK_DATA_HI %08h has unused bits set", high));
    word = {high[8], high[5:0], low};
  endtask

  // --------------------------------------------------------------------------
  // Run steps

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // The APB side sends its default bundle once both resets have ended
  task automatic release_resets();
    logic [31:0] status;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    while (cycle < 64)
      @(posedge clk);
    core_reset_request = 0;
    @(posedge clk);
    $display("[%0d] resets released", cycle);
    repeat (4) @(negedge pclk);
    wait_status(32'(1) << STATUS_SETTINGS_VALID, 32'(1) << STATUS_SETTINGS_VALID, 1000, "default bundle", status);
    $display("[%0d] default bundle taken, STATUS %08h", cycle, status);
  endtask

  task automatic wait_held_record(input int limit_cycles);
    int start;
    start = cycle;
    while (!sink_held && cycle - start <= limit_cycles)
      @(posedge clk);
    if (sink_held)
      $display("[%0d] record %s held on the port", cycle, describe(sink_held_data));
    else
      fail($sformatf("no record waiting on the stalled port after %0d cycles", limit_cycles));
  endtask

  task automatic send_blocks(input int last);
    @(posedge clk);
    source_stop = block_start[last];
    source_enable = 1;
  endtask

  task automatic wait_source(input int beat, input int limit_cycles);
    int start;
    start = cycle;
    while (source_next < beat && cycle - start <= limit_cycles)
      @(posedge clk);
    if (source_next < beat)
      fail($sformatf("input stream stuck at beat %0d of %0d for %0d cycles", source_next, beat, limit_cycles));
  endtask

  // Read STATUS now and then while the records arrive, which checks SLICE_BUSY in mid-block
  task automatic wait_records(input int limit_cycles);
    int start;
    int polled;
    logic [31:0] status;
    start = cycle;
    polled = cycle;
    while (blocks_done * WINDOWS < records_expected && cycle - start <= limit_cycles) begin
      if (cycle - polled >= STATUS_POLL_CYCLES) begin
        apb_read(REG_STATUS, status, 1'b0);
        polled = cycle;
      end
      @(posedge clk);
    end
    if (blocks_done * WINDOWS < records_expected) begin
      fail($sformatf("%0d of %0d blocks complete after %0d cycles", blocks_done, records_expected / WINDOWS,
                     cycle - start));
      for (int good = 0; good < good_count; good++)
        if (exp_armed[good] && exp_window[good] < WINDOWS)
          $display("  block %0d (region %0d) has %0d of %0d records", exp_stream_block[good], exp_region[good],
                   exp_window[good], WINDOWS);
    end
    check_sets();
    clk_cycles(UPDATE_TO_OUTPUT + 8);
  endtask

  // With every slice free, the first blocks go to slices 0 to 3 in turn
  function automatic void check_slice_order(int count);
    for (int good = 0; good < count && good < good_count; good++)
      if (exp_armed[good] && exp_slice[good] != good % 4)
        fail($sformatf("block %0d was processed by slice %0d, expected slice %0d", exp_stream_block[good],
                       exp_slice[good], good % 4));
  endfunction

  // A block may enter only while one of its slice's two sets is free
  function automatic void check_sets();
    int owned;
    for (int good = 0; good < good_count; good++) begin
      if (!exp_armed[good] || exp_slice[good] < 0)
        continue;
      owned = 0;
      for (int other = 0; other < good_count; other++)
        if (other != good && exp_armed[other] && exp_slice[other] == exp_slice[good] &&
            block_first_cycle[exp_stream_block[other]] < block_first_cycle[exp_stream_block[good]] &&
            exp_done_cycle[other] > block_first_cycle[exp_stream_block[good]] + SET_DRAIN_CYCLES)
          owned++;
      if (owned > 1)
        fail($sformatf("block %0d entered slice %0d at cycle %0d while both its sets held earlier blocks",
                       exp_stream_block[good], exp_slice[good], block_first_cycle[exp_stream_block[good]]));
    end
  endfunction

  // Read every region of tracker.hex and compare with the model and the case
  task automatic check_tracker();
    logic [38:0] word;
    logic [38:0] expected;
    int good;
    bit known;
    while (ops_open())
      @(posedge clk);
    for (int slot = 0; slot < slot_count; slot++) begin
      expected = tracker_a[slot][38:0];
      if (two_bundles)
        for (good = 0; good < good_count; good++)
          if (exp_region[good] == slot_region[slot] && exp_bundles[good] == 2'b10)
            expected = tracker_b[slot][38:0];
      tracker_read(slot_region[slot], word);
      apb_expect(REG_TRK_READ, 32'(slot_region[slot]), "TRK_READ after a read");
      known = 0;
      for (int index = 0; index < candidate_count[slot]; index++)
        if (word === candidate[slot][index])
          known = 1;
      if (!known)
        fail($sformatf("tracker word of region %0d reads %010h, the model from the records gives %010h",
                       slot_region[slot], word, candidate[slot][0]));
      if (!slot_cleared[slot] && word !== expected)
        fail($sformatf("tracker word of region %0d reads %010h, the case expects %010h",
                       slot_region[slot], word, expected));
    end
    $display("[%0d] %0d tracker words read", cycle, slot_count);
  endtask

  task automatic check_errors_clear();
    apb_expect(REG_ERRORS, 32'h0, "ERRORS");
  endtask

  // Once every record has left, no slice is busy and the settings are steady
  task automatic check_status_idle();
    logic [31:0] status;
    logic [31:0] mask;
    mask = (32'hF << STATUS_SLICE_BUSY) | (32'(1) << STATUS_CLEARING) | (32'(1) << STATUS_CORE_RESET) |
           (32'(1) << STATUS_COMMIT_BUSY) | (32'(1) << STATUS_SETTINGS_VALID);
    apb_read(REG_STATUS, status, 1'b0);
    if ((status & mask) != (32'(1) << STATUS_SETTINGS_VALID))
      fail($sformatf("STATUS %08h once every record has left, expected SETTINGS_VALID alone and no slice busy", status));
    $display("[%0d] STATUS %08h at the end, SLICE_BUSY checked in mid-block %0d times", cycle, status,
             status_busy_checks);
  endtask

  // With the source always valid, tready rises when the clearing pass ends, and while a slice holds a credit
  // each block's first beat follows the last beat before it within a few cycles
  function automatic void check_entry_timing(int first, int last);
    bit repeated;
    if (block_first_cycle[first] > core_release_cycle + CLEARING_CYCLES + READY_MARGIN)
      fail($sformatf("block %0d entered %0d cycles after the core reset, later than the clearing pass allows",
                     first, block_first_cycle[first] - core_release_cycle));
    for (int block = first + 1; block < last; block++) begin
      repeated = 0;
      for (int earlier = first; earlier < block; earlier++)
        if (block_region[earlier] == block_region[block])
          repeated = 1;
      if (!repeated && block_first_cycle[block] - block_first_cycle[block - 1] >
          block_start[block] - block_start[block - 1] + FIRST_BEAT_WAIT)
        fail($sformatf("block %0d entered %0d cycles after block %0d, with credits that the reset must have returned",
                       block, block_first_cycle[block] - block_first_cycle[block - 1], block - 1));
    end
  endfunction

  // Program, send every block and check every record and tracker word
  task automatic run_case(input string name, input bit first_after_reset);
    load_case(name, 1'b0);
    scoreboard_clear();
    scoreboard_arm(0, block_count);
    program_settings(1'b0);
    @(posedge clk);
    source_next = 0;
    source_block = 0;
    send_blocks(block_count);
    wait_source(beat_count, 200000);
    wait_records(200000);
    if (first_after_reset)
      check_slice_order(4);
    check_tracker();
  endtask

  // Keep offering beats over the first two edges of the reset, which the ingest may still take and must lose
  task automatic core_reset_enter();
    @(posedge clk);
    core_reset_request = 1;
    busy_tracking = 0;
    reset_beats_lost = 0;
    clk_cycles(2);
    source_enable = 0;
    clk_cycles(2);
    model_reset();
    $display("[%0d] core reset asserted, %0d beats taken at its first edges and lost", cycle, reset_beats_lost);
  endtask

  task automatic core_reset_leave();
    @(posedge clk);
    core_reset_request = 0;
    @(posedge clk);
    $display("[%0d] core reset released", cycle);
  endtask

  // --------------------------------------------------------------------------
  // Runs

  task automatic test_workload();
    int busy_from;
    int first [4];
    int times [MAX_BLOCKS];
    int count;
    int value;
    int worst;

    watchdog_cycles = 160000;
    load_case("workload", 1'b0);
    scoreboard_clear();
    scoreboard_arm(0, block_count);

    // the source offers the first beat from the start
    source_next = 0;
    source_block = 0;
    source_stop = beat_count;
    source_enable = 1;
    release_resets();
    program_settings(1'b0);
    if (block_first_cycle[0] >= 0 && block_first_cycle[0] < commit_seen_cycle)
      fail($sformatf("block 0 entered at cycle %0d, before the settings were acknowledged at %0d",
                     block_first_cycle[0], commit_seen_cycle));
    wait_source(beat_count, 150000);
    wait_records(150000);
    check_slice_order(8);
    check_entry_timing(0, 8);
    check_tracker();
    check_errors_clear();

    // steady state begins when the last slice starts its first block
    busy_from = 0;
    for (int slice = 0; slice < 4; slice++) begin
      first[slice] = -1;
      for (int good = 0; good < good_count; good++)
        if (exp_slice[good] == slice && (first[slice] < 0 || exp_first_cycle[good] < first[slice]))
          first[slice] = exp_first_cycle[good];
      if (first[slice] < 0)
        fail($sformatf("slice %0d processed no block", slice));
      if (first[slice] > busy_from)
        busy_from = first[slice];
    end
    worst = 0;
    for (int slice = 0; slice < 4; slice++) begin
      count = 0;
      for (int good = 0; good < good_count; good++)
        if (exp_slice[good] == slice && exp_first_cycle[good] >= busy_from) begin
          times[count] = exp_first_cycle[good];
          count++;
        end
      for (int outer = 1; outer < count; outer++)
        for (int inner = outer; inner > 0 && times[inner] < times[inner - 1]; inner--) begin
          value = times[inner];
          times[inner] = times[inner - 1];
          times[inner - 1] = value;
        end
      if (count < 2) begin
        fail($sformatf("slice %0d started %0d blocks after all slices were busy, too few to measure", slice, count));
      end else begin
        value = (times[count - 1] - times[0] + count - 2) / (count - 1);
        $display("[%0d] slice %0d: %0d blocks from cycle %0d, %0d cycles per block", cycle, slice, count,
                 times[0], value);
        if (value > worst)
          worst = value;
      end
    end
    $display("FIGURE region_cycles %0d", worst);
    if (worst > REGION_CYCLES_LIMIT)
      fail($sformatf("%0d cycles per region block, above the limit of %0d", worst, REGION_CYCLES_LIMIT));
  endtask

  task automatic test_core_reset();
    logic [38:0] word;
    logic [31:0] data;
    logic [31:0] status;
    logic error;
    int waits;

    watchdog_cycles = 80000;
    load_case("basic", 1'b0);
    scoreboard_clear();
    scoreboard_arm(0, block_count);
    release_resets();
    program_settings(1'b0);
    source_next = 0;
    source_block = 0;
    send_blocks(block_count);

    // reset in the middle of block 3's beats, with records of blocks 0 and 1 leaving
    wait_source(block_start[3] + 512, 20000);
    $display("[%0d] %0d records taken before the core reset", cycle, records_taken);
    if (records_taken == 0)
      fail("no record left before the core reset");

    // stall the sink until a record waits on the port, so that the reset must drop m_axis_tvalid
    sink_mode = SINK_STALL;
    wait_held_record(2000);

    // a TRK_READ whose setup phase starts one cycle before the reset must end with pslverr
    @(negedge pclk);
    fork
      apb_access(1'b1, REG_TRK_READ, 32'(slot_region[0]), data, error, waits);
      core_reset_enter();
    join
    if (error !== 1'b1)
      fail($sformatf("TRK_READ open as the core entered reset ended with pslverr %b after %0d waits", error, waits));

    // APB answers while the core is in reset
    wait_status(32'(1) << STATUS_CORE_RESET, 32'(1) << STATUS_CORE_RESET, 1000, "core reset", status);
    if (status[STATUS_SETTINGS_VALID])
      fail($sformatf("STATUS %08h shows SETTINGS_VALID during the core reset", status));
    wait_status(32'hF << STATUS_SLICE_BUSY, 32'h0, 200, "slices emptied by the core reset", status);
    apb_expect(REG_ID, ID_VALUE, "ID during the core reset");
    apb_write(REG_TRK_READ, 32'(slot_region[1]), 1'b1);
    apb_write(REG_TRK_CLEAR, 32'(slot_region[1]), 1'b1);
    apb_read(REG_TRK_READ, data, 1'b1);
    check_settings(1'b0);
    clk_cycles(100);
    sink_mode = SINK_READY;

    // restart at a block boundary: the first beat is offered in the first cycle after rst_n rises
    scoreboard_clear();
    scoreboard_arm(0, block_count);
    @(posedge clk);
    source_next = 0;
    source_block = 0;
    for (int block = 0; block < block_count; block++)
      block_first_cycle[block] = -1;
    source_stop = beat_count;
    core_reset_request = 0;
    source_enable = 1;
    @(posedge clk);
    $display("[%0d] core reset released with block 0 offered", cycle);

    // the settings come back without any APB write, while the tracker is still being cleared
    wait_status((32'(1) << STATUS_SETTINGS_VALID) | (32'(1) << STATUS_CORE_RESET), 32'(1) << STATUS_SETTINGS_VALID,
                1000, "settings after the core reset", status);
    if (!status[STATUS_CLEARING])
      fail($sformatf("STATUS %08h does not show CLEARING %0d cycles after the core reset", status,
                     cycle - core_release_cycle));

    // a tracker read waits for the clearing pass and finds the word cleared
    tracker_read(slot_region[0], word);
    if (apb_done_cycle - core_release_cycle < CLEARING_CYCLES)
      fail($sformatf("TRK_READ ended %0d cycles after the core reset, before the clearing pass could end",
                     apb_done_cycle - core_release_cycle));
    if (word !== '0)
      fail($sformatf("tracker word of region %0d reads %010h after the clearing pass", slot_region[0], word));
    $display("[%0d] TRK_READ during the clearing pass ended %0d cycles after the core reset", cycle,
             apb_done_cycle - core_release_cycle);
    check_settings(1'b0);
    wait_source(beat_count, 20000);
    if (block_first_cycle[0] < 0 || block_first_cycle[0] < core_release_cycle + CLEARING_CYCLES - 1)
      fail($sformatf("block 0 taken at cycle %0d after the core reset released at %0d", block_first_cycle[0],
                     core_release_cycle));
    check_entry_timing(0, block_count);
    wait_records(60000);
    check_tracker();
    check_errors_clear();
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    logic error;
    int waits;
    int first_register;
    logic [31:0] value;
    logic [31:0] status;
    logic generation;
    logic [38:0] word;

    watchdog_cycles = 100000;
    load_case("basic", 1'b0);
    scoreboard_clear();
    scoreboard_arm(0, 3);
    release_resets();
    program_settings(1'b0);
    source_next = 0;
    source_block = 0;
    send_blocks(3);

    // APB reset while block 2 is entering and records of block 0 leave
    wait_source(block_start[2] + 512, 20000);
    apb_read(REG_STATUS, status, 1'b0);
    generation = status[STATUS_GENERATION];
    tracker_read(slot_region[0], word);
    $display("[%0d] tracker word of region %0d before the APB reset: %010h", cycle, slot_region[0], word);

    // the reset cuts a TRK_READ of the next region on its way to the core
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = REG_TRK_READ;
    apb_pwdata = 32'(slot_region[1]);
    @(negedge pclk);
    apb_penable = 1'b1;
    repeat (2) @(negedge pclk);
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    $display("[%0d] APB reset asserted in a TRK_READ, with %0d records taken", cycle, records_taken);
    repeat (4) @(negedge pclk);

    // a write in the first pclk cycle after presetn rises must take effect
    first_register = 0;
    while (first_register < 6 && settings_a[first_register] == 0)
      first_register++;
    value = settings_a[first_register] & SETTINGS_MASK[first_register];
    presetn = 1'b1;
    apb_access(1'b1, SETTINGS_ADDR[first_register], value, data, error, waits);
    $display("[%0d] APB reset released, first write took %0d wait states", cycle, waits);
    if (error !== 1'b0)
      fail($sformatf("write in the first cycle after the APB reset ended with pslverr %b", error));

    // the default bundle is on its way now, which COMMIT_BUSY must not show
    apb_read(REG_STATUS, status, 1'b0);

    // defaults
    apb_expect(REG_ID, ID_VALUE, "ID");
    apb_expect(REG_CTRL, 32'h0, "CTRL");
    for (int index = 0; index < 7; index++)
      apb_expect(SETTINGS_ADDR[index], index == first_register ? value : 32'h0,
                 $sformatf("settings register %03h after the APB reset", SETTINGS_ADDR[index]));
    apb_expect(REG_TRK_READ, 32'h0, "TRK_READ");
    apb_expect(REG_TRK_DATA_LO, 32'h0, "TRK_DATA_LO");
    apb_expect(REG_TRK_DATA_HI, 32'h0, "TRK_DATA_HI");
    check_errors_clear();

    // the next request gets its own word, not the one of the abandoned request
    tracker_read(slot_region[3], word);
    if (word !== '0)
      fail($sformatf("tracker word of region %0d, which no block has reached yet, reads %010h after the APB reset",
                     slot_region[3], word));
    apb_expect(REG_TRK_READ, 32'(slot_region[3]), "TRK_READ after the first read since the APB reset");

    // the default bundle goes out as a new generation
    wait_status((32'(1) << STATUS_SETTINGS_VALID) | (32'(1) << STATUS_GENERATION),
                (32'(1) << STATUS_SETTINGS_VALID) | (32'(!generation) << STATUS_GENERATION), 2000,
                "default bundle after the APB reset", status);

    // accesses that end with pslverr
    apb_read(12'h01C, data, 1'b1);
    if (data !== 32'h0)
      fail($sformatf("unlisted address 01C reads %08h", data));
    apb_write(12'h050, 32'hFFFF_FFFF, 1'b1);

    // SHIFT writes above 8 clamp
    apb_write(REG_SHIFT, 32'd9, 1'b0);
    apb_expect(REG_SHIFT, SHIFT_LIMIT, "SHIFT after a write of 9");
    apb_write(REG_SHIFT, 32'h0000_0010, 1'b0);
    apb_expect(REG_SHIFT, SHIFT_LIMIT, "SHIFT after a write of 0x10");

    // writes to read-only registers are ignored
    apb_write(REG_ID, 32'h0, 1'b0);
    apb_write(REG_STATUS, 32'hFFFF_FFFF, 1'b0);
    apb_write(REG_TRK_DATA_LO, 32'hFFFF_FFFF, 1'b0);
    apb_expect(REG_ID, ID_VALUE, "ID after a write");
    apb_expect(REG_TRK_DATA_LO, 32'h0, "TRK_DATA_LO after a write");
    @(negedge pclk);
    apb_access(1'b1, REG_TRK_READ, 32'(REGIONS), data, error, waits);
    if (error !== 1'b1 || waits != 0)
      fail($sformatf("TRK_READ of region 6144 ended with pslverr %b after %0d waits", error, waits));
    @(negedge pclk);
    apb_access(1'b1, REG_TRK_CLEAR, 32'd6200, data, error, waits);
    if (error !== 1'b1 || waits != 0)
      fail($sformatf("TRK_CLEAR of region 6200 ended with pslverr %b after %0d waits", error, waits));

    // blocks in flight keep bundle A, so the new COMMIT waits until they have all retired
    write_settings(1'b0);
    commit_settings(60000);
    if (!commit_busy_seen)
      fail("STATUS.COMMIT_BUSY was not seen while the new bundle waited for older blocks");
    if (blocks_done < 3)
      fail($sformatf("COMMIT acknowledged with %0d of 3 blocks of the older bundle still in flight", 3 - blocks_done));
    check_settings(1'b0);

    // one more block under the restored bundle
    scoreboard_arm(3, block_count);
    send_blocks(block_count);
    wait_source(beat_count, 20000);
    wait_records(60000);
    check_tracker();
  endtask

  // The workload's blocks go in an order that fills both sets of every slice with eight regions and then
  // offers a ninth, which must wait for a credit while the sink stalls. The sixth block sits in slice 1's
  // second set, and a later block of its region must wait for it to retire.
  task automatic test_backpressure();
    localparam int SEND_ORDER [16] = '{0, 1, 3, 5, 6, 2, 8, 9, 11, 7, 4, 10, 12, 13, 14, 15};
    logic [31:0] status;

    watchdog_cycles = 200000;
    load_case("workload", 1'b0);
    for (int index = 0; index < block_count; index++)
      block_order[index] = SEND_ORDER[index];
    reorder_blocks();
    scoreboard_clear();
    scoreboard_arm(0, block_count);
    release_resets();
    program_settings(1'b0);
    source_next = 0;
    source_block = 0;
    send_blocks(block_count);
    wait_source(block_start[8], 20000);

    $display("[%0d] m_axis_tready low for 50000 cycles, %0d records taken", cycle, records_taken);
    sink_mode = SINK_STALL;
    clk_cycles(20000);
    apb_read(REG_STATUS, status, 1'b0);
    if (status[STATUS_SLICE_BUSY +: 4] != 4'hF)
      fail($sformatf("STATUS %08h while the sink stalls, expected every slice busy", status));
    clk_cycles(30000);
    if (source_next != block_start[8])
      fail($sformatf("block 8 entered at cycle %0d while both sets of every slice held a block", block_first_cycle[8]));
    $display("[%0d] m_axis_tready at 10%% duty, %0d records taken, block 8 still waiting", cycle, records_taken);
    sink_duty = 10;
    sink_mode = SINK_DUTY;
    clk_cycles(8000);
    $display("[%0d] m_axis_tready at 50%% duty, %0d records taken", cycle, records_taken);
    sink_duty = 50;
    wait_source(beat_count, 120000);
    wait_records(60000);
    sink_mode = SINK_READY;
    check_tracker();
    check_errors_clear();
  endtask

  task automatic test_settings();
    logic [31:0] status;
    logic [31:0] status_before;
    int stream_block;

    watchdog_cycles = 100000;
    load_case("settings", 1'b1);
    scoreboard_clear();
    scoreboard_arm(0, block_count);
    release_resets();
    program_settings(1'b0);

    // blocks 0 to 5: one in each slice and two waiting in a second set
    source_next = 0;
    source_block = 0;
    send_blocks(6);
    wait_source(block_start[6], 20000);
    while (cycle < block_first_cycle[3] + 8000)
      @(posedge clk);
    apb_read(REG_STATUS, status_before, 1'b0);
    if (status_before[11:8] != 4'hF)
      fail($sformatf("STATUS %08h: not all slices busy before the bundle change", status_before));

    // bundle B while every slice is in the middle of a block
    write_settings(1'b1);
    commit_settings(20000);
    apb_read(REG_STATUS, status, 1'b0);
    if (status[4] == status_before[4])
      fail($sformatf("STATUS.GENERATION stayed %0b across the COMMIT", status[4]));
    check_settings(1'b1);

    send_blocks(block_count);
    wait_source(beat_count, 40000);
    wait_records(80000);
    check_slice_order(6);

    // which bundle each block used
    for (int good = 0; good < good_count; good++) begin
      stream_block = exp_stream_block[good];
      $display("[%0d] block %0d (region %0d): first beat at cycle %0d, bundle %0s", cycle, stream_block,
               exp_region[good], block_first_cycle[stream_block],
               exp_bundles[good] == 2'b01 ? "A" : exp_bundles[good] == 2'b10 ? "B" : "unclear");
      if (exp_bundles[good] == 2'b11)
        fail($sformatf("block %0d gives the same records under both bundles", stream_block));
      if (block_first_cycle[stream_block] < commit_start_cycle && exp_bundles[good] != 2'b01)
        fail($sformatf("block %0d entered before the COMMIT write (cycle %0d) but did not use bundle A",
                       stream_block, commit_start_cycle));
      if (block_first_cycle[stream_block] > commit_seen_cycle + COMMIT_MARGIN && exp_bundles[good] != 2'b10)
        fail($sformatf("block %0d entered after the COMMIT was acknowledged (cycle %0d) but did not use bundle B",
                       stream_block, commit_seen_cycle));
    end
    check_tracker();
    check_errors_clear();
  endtask

  task automatic test_tracker();
    logic [38:0] word;
    int offset;
    int request;
    int slot;
    int target;
    int op;
    int done;
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    logic error;
    int waits;

    watchdog_cycles = 80000;
    load_case("basic", 1'b0);
    scoreboard_clear();
    scoreboard_arm(0, block_count);
    release_resets();
    program_settings(1'b0);
    source_next = 0;
    source_block = 0;
    send_blocks(block_count);
    while (records_taken < 8)
      @(posedge clk);

    // sweep reads and clears across the expected arrival of each region's next record
    offset = -60;
    request = 0;
    while (records_taken < records_expected - 2 * slot_count && cycle < 70000) begin
      slot = request % slot_count;
      if (slot_last_record[slot] < 0) begin
        request++;
        clk_cycles(64);
        continue;
      end
      target = slot_last_record[slot] + WINDOW_CYCLES + offset;
      while (target < cycle + 16)
        target += WINDOW_CYCLES;
      while (cycle < target || ops_open())
        @(posedge clk);
      @(negedge pclk);
      op = op_begin(slot, request % 3 == 2);
      apb_access(1'b1, request % 3 == 2 ? REG_TRK_CLEAR : REG_TRK_READ, 32'(slot_region[slot]), data, error, waits);
      done = apb_done_cycle;
      if (error !== 1'b0)
        fail($sformatf("tracker request %0d ended with pslverr", request));
      if (request % 3 != 2) begin
        apb_read(REG_TRK_DATA_LO, low, 1'b0);
        apb_read(REG_TRK_DATA_HI, high, 1'b0);
        op_word[op] = {high[8], high[5:0], low};
      end
      op_done[op] = done;
      apb_read(REG_STATUS, data, 1'b0);
      request++;
      offset += 7;
      if (offset > 60)
        offset -= 120;
    end
    $display("[%0d] %0d tracker requests issued", cycle, request);

    wait_records(40000);
    check_tracker();
    $display("[%0d] %0d tracker requests checked, %0d met a record of their region, %0d peaks after a clear",
             cycle, ops_finished, ops_overlapping, peaks_after_clear);
    if (ops_overlapping == 0)
      fail("no tracker request met a record of its region");
    if (peaks_after_clear == 0)
      fail("no valid update followed a clear");

    // a read, a clear and a read of one region back to back, with nothing else in flight
    slot = 0;
    apb_write(REG_TRK_READ, 32'(slot_region[slot]), 1'b0);
    apb_write(REG_TRK_CLEAR, 32'(slot_region[slot]), 1'b0);
    tracker_read(slot_region[slot], word);
    if (word !== '0)
      fail($sformatf("tracker word of region %0d reads %010h after a TRK_CLEAR that followed a TRK_READ at once",
                     slot_region[slot], word));
    $display("[%0d] back-to-back TRK_READ, TRK_CLEAR and TRK_READ of region %0d", cycle, slot_region[slot]);
  endtask

  task automatic test_malformed();
    logic [31:0] status;

    watchdog_cycles = 90000;
    load_case("malformed", 1'b0);
    scoreboard_clear();
    scoreboard_arm(0, block_count);
    release_resets();
    program_settings(1'b0);
    source_next = 0;
    source_block = 0;

    // each flag as its block passes: short, then long, then region out of range
    send_blocks(2);
    wait_source(block_start[2], 20000);
    clk_cycles(FLAG_SETTLE_CYCLES);
    apb_expect(REG_ERRORS, 32'(1) << ERROR_SHORT_BLOCK, "ERRORS after the short block");
    send_blocks(4);
    wait_source(block_start[4], 60000);
    clk_cycles(FLAG_SETTLE_CYCLES);
    apb_expect(REG_ERRORS, (32'(1) << ERROR_SHORT_BLOCK) | (32'(1) << ERROR_LONG_BLOCK), "ERRORS after the long block");
    send_blocks(block_count);
    wait_source(beat_count, 40000);
    clk_cycles(FLAG_SETTLE_CYCLES);

    apb_expect(REG_ERRORS, (32'(1) << ERROR_SHORT_BLOCK) | (32'(1) << ERROR_LONG_BLOCK) | (32'(1) << ERROR_REGION_RANGE),
               "ERRORS after the malformed blocks");
    apb_write(REG_CTRL, 32'(1) << CTRL_CLEAR_ERRORS, 1'b0);
    apb_expect(REG_ERRORS, 32'h0, "ERRORS just after CLEAR_ERRORS");
    repeat (20) @(negedge pclk);
    apb_expect(REG_ERRORS, 32'h0, "ERRORS 20 pclk cycles after CLEAR_ERRORS");

    wait_records(60000);
    check_tracker();

    // the one-beat block again, then a core reset, which clears the flag
    @(posedge clk);
    source_next = block_start[block_count - 1];
    source_block = block_count - 1;
    send_blocks(block_count);
    wait_source(beat_count, 2000);
    clk_cycles(FLAG_SETTLE_CYCLES);
    apb_expect(REG_ERRORS, 32'(1) << ERROR_SHORT_BLOCK, "ERRORS after the one-beat block sent again");
    core_reset_enter();
    wait_status(32'(1) << STATUS_CORE_RESET, 32'(1) << STATUS_CORE_RESET, 1000, "core reset", status);
    clk_cycles(FLAG_SETTLE_CYCLES);
    apb_expect(REG_ERRORS, 32'h0, "ERRORS during the core reset");
    core_reset_leave();
    wait_status((32'(1) << STATUS_SETTINGS_VALID) | (32'(1) << STATUS_CLEARING) | (32'(1) << STATUS_CORE_RESET),
                32'(1) << STATUS_SETTINGS_VALID, 5000, "clearing pass after the core reset", status);
    apb_expect(REG_ERRORS, 32'h0, "ERRORS after the core reset");
  endtask

  task automatic test_flags();
    watchdog_cycles = 120000;
    release_resets();
    run_case("noflow", 1'b1);
    $display("[%0d] %0d records with a no-flow flag", cycle, noflow_records);
    if (noflow_records == 0)
      fail("case noflow gave no record with a no-flow flag");
    check_errors_clear();

    core_reset_enter();
    clk_cycles(50);
    core_reset_leave();
    run_case("ties", 1'b0);
    check_errors_clear();
  endtask

  // A SHIFT write that must end without pslverr or wait states and leave the given value
  task automatic shift_write(input logic [31:0] value, input logic [31:0] expected);
    logic [31:0] data;
    logic error;
    int waits;
    @(negedge pclk);
    apb_access(1'b1, REG_SHIFT, value, data, error, waits);
    if (error !== 1'b0 || waits != 0)
      fail($sformatf("SHIFT write of %08h ended with pslverr %b after %0d waits", value, error, waits));
    if (value > SHIFT_LIMIT && data !== 32'h0)
      fail($sformatf("SHIFT write of %08h returned read data %08h", value, data));
    apb_expect(REG_SHIFT, expected, $sformatf("SHIFT after a write of %08h", value));
  endtask

  // Each write above 8 follows a value that neither a refused nor a truncated write would turn into 8
  task automatic test_shift_clamp();
    localparam int WRITES = 10;
    localparam logic [31:0] WRITTEN [WRITES] = '{
      32'd0, 32'd9, 32'd3, 32'h0000_0010, 32'd0, 32'hFFFF_FFFF, 32'd5, 32'h8000_0000, 32'd0, 32'd8
    };
    localparam logic [31:0] READ_BACK [WRITES] = '{
      32'd0, 32'd8, 32'd3, 32'd8, 32'd0, 32'd8, 32'd5, 32'd8, 32'd0, 32'd8
    };

    watchdog_cycles = 80000;
    release_resets();
    apb_expect(REG_ID, ID_VALUE, "ID");

    // write legal and clamped values in turn
    for (int index = 0; index < WRITES; index++)
      shift_write(WRITTEN[index], READ_BACK[index]);
    $display("[%0d] %0d SHIFT writes read back", cycle, WRITES);

    // load the case, which the model solved at shift 8
    load_case("shift_clamp", 1'b0);
    if ((settings_a[SETTINGS_SHIFT] & SETTINGS_MASK[SETTINGS_SHIFT]) != SHIFT_LIMIT)
      fail($sformatf("case shift_clamp is solved at shift %0d, expected %0d", settings_a[SETTINGS_SHIFT],
                     SHIFT_LIMIT));
    scoreboard_clear();
    scoreboard_arm(0, block_count);

    // Replace the case's shift with 3 before the clamped write, so that only the clamp can leave 8.
    write_settings(1'b0);
    shift_write(32'd3, 32'd3);
    shift_write(32'hFFFF_FFFF, SHIFT_LIMIT);
    commit_settings(20000);
    check_settings(1'b0);

    // send the blocks and compare with the model
    @(posedge clk);
    source_next = 0;
    source_block = 0;
    send_blocks(block_count);
    wait_source(beat_count, 20000);
    wait_records(60000);
    check_slice_order(4);
    check_tracker();
    check_errors_clear();
  endtask

  // --------------------------------------------------------------------------
  // Sequencer

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    void'($urandom(seed));
    for (int region = 0; region < REGION_SPACE; region++) begin
      region_head[region] = -1;
      region_tail[region] = -1;
      region_slot[region] = -1;
    end
    for (int op = 0; op < MAX_OPS; op++)
      op_active[op] = 0;
    $display("[0] run %s, seed %0d", test_name, seed);

    @(posedge clk);
    clk_cycles(3);
    checks_armed = 1;

    case (test_name)
      "workload": test_workload();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "backpressure": test_backpressure();
      "settings": test_settings();
      "tracker": test_tracker();
      "saturation": begin
        watchdog_cycles = 80000;
        release_resets();
        run_case("saturation", 1'b1);
        $display("[%0d] %0d records with the saturation flag", cycle, saturated_records);
        if (saturated_records == 0)
          fail("case saturation gave no saturated record");
        check_errors_clear();
      end
      "malformed": test_malformed();
      "same_region": begin
        watchdog_cycles = 120000;
        release_resets();
        run_case("same_region", 1'b1);
        check_errors_clear();
      end
      "flags": test_flags();
      "weak_flow": begin
        watchdog_cycles = 80000;
        release_resets();
        run_case("weak_flow", 1'b1);
        check_errors_clear();
      end
      "shift_clamp": test_shift_clamp();
      default: fail($sformatf("unknown run '%s'", test_name));
    endcase
    check_status_idle();
    end_run();
  end

endmodule
