// Spine control testbench

module tb_spine_control;
  import sde_pkg::*;

  localparam int CORE_HALF = 357;
  localparam int APB_HALF = 5000;
  localparam int CLEAR_CYCLES = 2048;
  localparam int TRACKER_DELAY = 6;
  localparam int DISCARD_DELAY = 4;
  localparam int RETIRE_DELAY = 120;
  localparam int FREE_AFTER_RESET = 2 + FREE_DELAY;

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_ERRORS      = 12'h00C;
  localparam logic [11:0] REG_FLOOR_LO    = 12'h010;
  localparam logic [11:0] REG_FLOOR_HI    = 12'h014;
  localparam logic [11:0] REG_SHIFT       = 12'h018;
  localparam logic [11:0] REG_P_X01       = 12'h020;
  localparam logic [11:0] REG_P_X23       = 12'h024;
  localparam logic [11:0] REG_P_Z01       = 12'h028;
  localparam logic [11:0] REG_P_Z23       = 12'h02C;
  localparam logic [11:0] REG_TRK_READ    = 12'h040;
  localparam logic [11:0] REG_TRK_CLEAR   = 12'h044;
  localparam logic [11:0] REG_TRK_DATA_LO = 12'h048;
  localparam logic [11:0] REG_TRK_DATA_HI = 12'h04C;

  localparam int ST_VALID = 0;
  localparam int ST_BUSY = 1;
  localparam int ST_CORE_RESET = 2;
  localparam int ST_CLEARING = 3;
  localparam int ST_GEN = 4;

  // clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  always #(CORE_HALF) clk = !clk;
  always #(APB_HALF) pclk = !pclk;

  // ingest stream
  logic [LD_DATA_BITS-1:0] s_axis_tdata = '0;
  logic [REGION_BITS-1:0]  s_axis_region = '0;
  logic                    s_axis_tlast = 1'b0;
  logic                    s_axis_tvalid = 1'b0;
  logic                    s_axis_tready;

  // APB
  logic [11:0] apb_paddr = '0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // spine wiring
  logic core_rst_n;
  logic apb_rst_n;
  logic unit_rst_n;
  logic ingest_rst_n;
  logic                              settings_req;
  logic                              settings_ack;
  logic [FLOOR_BITS-1:0]             bundle_floor;
  logic [1:0][ANGLES-1:0][15:0]      bundle_p;
  logic [SHIFT_BITS-1:0]             bundle_shift;
  logic                              settings_valid;
  logic                              cur_gen;
  logic [1:0]                        gen_busy;
  logic [1:0][FLOOR_BITS-1:0]        cfg_floor;
  logic [1:0][1:0][ANGLES-1:0][15:0] cfg_p;
  logic [1:0][SHIFT_BITS-1:0]        cfg_shift;
  logic                    trk_req;
  logic                    req_clear;
  logic [REGION_BITS-1:0]  req_region;
  logic                    trk_ack;
  logic [TRACKER_BITS-1:0] trk_snapshot;
  logic                    trk_start;
  logic                    trk_clear;
  logic [REGION_BITS-1:0]  trk_region;
  logic                    trk_done = 1'b0;
  logic [TRACKER_BITS-1:0] trk_word = '0;
  logic                    trk_clearing = 1'b1;
  logic       clear_req;
  logic       clear_ack;
  logic       clear_errors;
  logic [2:0] errors;
  logic       reset_report;
  logic       reset_seen;
  logic       retire_valid = 1'b0;
  logic [1:0] retire_slice = '0;
  logic [SLICES-1:0][LD_DATA_BITS-1:0] ld_data;
  logic [SLICES-1:0][REGION_BITS-1:0]  ld_region;
  logic [SLICES-1:0]                   ld_gen;
  logic [SLICES-1:0]                   ld_last;
  logic [SLICES-1:0]                   ld_valid;
  logic [SLICES-1:0]                   ld_free = '0;
  logic [SLICES-1:0]                   sts_busy = '0;

  // frame bus
  logic [FBUS_BITS-1:0] fbus_in = '0;
  logic [FBUS_BITS-1:0] fbus_stage1;
  logic [FBUS_BITS-1:0] fbus_stage2;
  logic [FBUS_BITS-1:0] fbus_out;

  sde_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  sde_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // One register stage of the core reset, as the spine gives each unit, and
  // a second one for the ingest, whose port takes the first. Plain copies keep
  // an unknown reset unknown at the first edge.
  always_ff @(posedge clk) begin
    unit_rst_n <= core_rst_n;
    ingest_rst_n <= unit_rst_n;
  end

  sde_ingest u_ingest (
    .clk            (clk),
    .rst_n          (ingest_rst_n),
    .port_rst_n     (unit_rst_n),
    .core_rst_n     (core_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_region  (s_axis_region),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .settings_valid (settings_valid),
    .cur_gen        (cur_gen),
    .trk_clearing   (trk_clearing),
    .gen_busy       (gen_busy),
    .ld_data        (ld_data),
    .ld_region      (ld_region),
    .ld_gen         (ld_gen),
    .ld_last        (ld_last),
    .ld_valid       (ld_valid),
    .ld_free        (ld_free),
    .retire_valid   (retire_valid),
    .retire_slice   (retire_slice),
    .clear_errors   (clear_errors),
    .errors         (errors)
  );

  sde_settings u_settings (
    .clk            (clk),
    .rst_n          (unit_rst_n),
    .settings_req   (settings_req),
    .settings_ack   (settings_ack),
    .bundle_floor   (bundle_floor),
    .bundle_p       (bundle_p),
    .bundle_shift   (bundle_shift),
    .gen_busy       (gen_busy),
    .settings_valid (settings_valid),
    .cur_gen        (cur_gen),
    .cfg_floor      (cfg_floor),
    .cfg_p          (cfg_p),
    .cfg_shift      (cfg_shift)
  );

  sde_core_bridge u_core_bridge (
    .clk          (clk),
    .rst_n        (unit_rst_n),
    .trk_req      (trk_req),
    .req_clear    (req_clear),
    .req_region   (req_region),
    .trk_ack      (trk_ack),
    .trk_snapshot (trk_snapshot),
    .trk_start    (trk_start),
    .trk_clear    (trk_clear),
    .trk_region   (trk_region),
    .trk_done     (trk_done),
    .trk_word     (trk_word),
    .trk_clearing (trk_clearing),
    .clear_req    (clear_req),
    .clear_ack    (clear_ack),
    .clear_errors (clear_errors),
    .reset_seen   (reset_seen),
    .reset_report (reset_report)
  );

  sde_apb_regs u_apb_regs (
    .clk            (pclk),
    .rst_n          (apb_rst_n),
    .scan_en        (scan_en),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .settings_req   (settings_req),
    .settings_ack   (settings_ack),
    .bundle_floor   (bundle_floor),
    .bundle_p       (bundle_p),
    .bundle_shift   (bundle_shift),
    .trk_req        (trk_req),
    .trk_ack        (trk_ack),
    .trk_clear      (req_clear),
    .trk_region     (req_region),
    .trk_snapshot   (trk_snapshot),
    .clear_req      (clear_req),
    .clear_ack      (clear_ack),
    .reset_report   (reset_report),
    .reset_seen     (reset_seen),
    .settings_valid (settings_valid),
    .cur_gen        (cur_gen),
    .trk_clearing   (trk_clearing),
    .errors         (errors),
    .slice_busy     (sts_busy)
  );

  sde_fbus_station u_fbus_st1 (
    .clk     (clk),
    .bus_in  (fbus_in),
    .bus_out (fbus_stage1)
  );

  sde_fbus_station u_fbus_st2 (
    .clk     (clk),
    .bus_in  (fbus_stage1),
    .bus_out (fbus_stage2)
  );

  sde_fbus_station u_fbus_st3 (
    .clk     (clk),
    .bus_in  (fbus_stage2),
    .bus_out (fbus_out)
  );

  // results
  int passed = 0;
  int failed = 0;
  longint cycle = 0;
  bit wrong_expectation = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL [%0d] %s", cycle, what);
    end
  endtask

  // Beat b of the block with tag t
  function automatic logic [LD_DATA_BITS-1:0] beat_pattern(input int tag, input int index);
    logic [31:0] mixed;
    mixed = 32'(tag) * 32'h9E37_79B9 ^ 32'(index) * 32'h85EB_CA6B;
    return {16'(tag), 16'(index), mixed, ~mixed, 32'hA5A5_0000 | 32'(index)};
  endfunction

  // bundle as the APB side holds it
  typedef struct packed {
    logic [FLOOR_BITS-1:0]        floor;
    logic [1:0][ANGLES-1:0][15:0] p;
    logic [SHIFT_BITS-1:0]        shift;
  } bundle_t;

  function automatic bundle_t core_copy(input logic gen);
    bundle_t copy;
    copy.floor = cfg_floor[gen];
    copy.p = cfg_p[gen];
    copy.shift = cfg_shift[gen];
    return copy;
  endfunction

  function automatic string bundle_text(input bundle_t bundle);
    return $sformatf("floor %012h P %016h %016h shift %0d", bundle.floor, bundle.p[0], bundle.p[1], bundle.shift);
  endfunction

  // Count the bundles that the core takes
  int   bundles_taken = 0;
  logic gen_seen = 1'b0;

  always @(posedge clk) begin
    if (cur_gen !== gen_seen) begin
      bundles_taken++;
    end
    gen_seen <= cur_gen;
  end

  // blocks as the slices see them
  typedef struct {
    int      tag;
    int      region;
    int      beats;
    int      slice;
    longint  first_cycle;
    longint  retire_cycle;
    logic    gen;
    bundle_t settings;
  } block_t;

  block_t expected[$];
  block_t loading[SLICES];
  bit     is_loading[SLICES];
  int     beat_count[SLICES];
  int     free_sets[SLICES];
  longint pipe_free_at[SLICES];
  longint free_at[SLICES][$];
  block_t retire_queue[SLICES][$];
  longint retire_at[SLICES][$];
  block_t in_flight[$];
  block_t started[$];
  block_t retired[$];
  int     process_cycles = 3000;
  int     discard_delay = DISCARD_DELAY;
  int     beats_seen = 0;

  // Model the four slices and the retire pulses of the velocity path
  always @(posedge clk) begin
    if (!rst_n) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        is_loading[slice] = 1'b0;
        free_sets[slice] = 0;
        pipe_free_at[slice] = 0;
        free_at[slice].delete();
        retire_queue[slice].delete();
        retire_at[slice].delete();
      end
      expected.delete();
      in_flight.delete();
      ld_free <= '0;
      retire_valid <= 1'b0;
    end else begin
      logic [SLICES-1:0] free_now;
      bit               retire_now;

      // take the beats on the loader links
      for (int slice = 0; slice < SLICES; slice++) begin
        if (ld_valid[slice]) begin
          beats_seen++;
          if (!is_loading[slice]) begin
            check(free_sets[slice] > 0, $sformatf("slice %0d: block starts with no free set", slice));
            free_sets[slice]--;
            check(expected.size() > 0, $sformatf("slice %0d: beat of a block that was never sent", slice));
            if (expected.size() > 0) begin
              loading[slice] = expected.pop_front();
            end
            loading[slice].slice = slice;
            loading[slice].first_cycle = cycle;
            loading[slice].gen = ld_gen[slice];
            loading[slice].settings = core_copy(ld_gen[slice]);
            check(ld_region[slice] == REGION_BITS'(loading[slice].region),
                  $sformatf("slice %0d: region %0d, expected %0d", slice, ld_region[slice], loading[slice].region));
            foreach (in_flight[index]) begin
              check(in_flight[index].region != loading[slice].region,
                    $sformatf("slice %0d: region %0d starts while block %0d of it is in flight",
                              slice, loading[slice].region, in_flight[index].tag));
            end
            in_flight.push_back(loading[slice]);
            started.push_back(loading[slice]);
            is_loading[slice] = 1'b1;
            beat_count[slice] = 0;
          end
          if (ld_data[slice] != beat_pattern(loading[slice].tag, beat_count[slice])) begin
            check(1'b0, $sformatf("slice %0d: block %0d beat %0d carries the wrong data",
                                  slice, loading[slice].tag, beat_count[slice]));
          end
          beat_count[slice]++;
          if (ld_last[slice]) begin
            is_loading[slice] = 1'b0;
            check(beat_count[slice] == loading[slice].beats,
                  $sformatf("slice %0d: block %0d ended after %0d beats, sent %0d",
                            slice, loading[slice].tag, beat_count[slice], loading[slice].beats));
            if (beat_count[slice] == BLOCK_BEATS) begin
              longint begin_at;
              begin_at = pipe_free_at[slice] > cycle ? pipe_free_at[slice] : cycle;
              pipe_free_at[slice] = begin_at + longint'(process_cycles);
              free_at[slice].push_back(pipe_free_at[slice]);
              retire_queue[slice].push_back(loading[slice]);
              retire_at[slice].push_back(pipe_free_at[slice] + RETIRE_DELAY);
            end else begin
              free_at[slice].push_back(cycle + discard_delay);
              foreach (in_flight[index]) begin
                if (in_flight[index].tag == loading[slice].tag) begin
                  in_flight.delete(index);
                  break;
                end
              end
            end
          end
        end
      end

      // free sets, one pulse a cycle per slice
      free_now = '0;
      for (int slice = 0; slice < SLICES; slice++) begin
        if (free_at[slice].size() > 0 && free_at[slice][0] <= cycle) begin
          void'(free_at[slice].pop_front());
          free_sets[slice]++;
          free_now[slice] = 1'b1;
        end
      end
      ld_free <= free_now;

      // retire one block a cycle, oldest first
      retire_now = 1'b0;
      for (int slice = 0; slice < SLICES; slice++) begin
        if (!retire_now && retire_at[slice].size() > 0 && retire_at[slice][0] <= cycle) begin
          block_t block;
          block = retire_queue[slice].pop_front();
          void'(retire_at[slice].pop_front());
          block.retire_cycle = cycle;
          check(core_copy(block.gen) == block.settings,
                $sformatf("block %0d: settings of generation %0d changed while it was in flight",
                          block.tag, block.gen));
          foreach (in_flight[index]) begin
            if (in_flight[index].tag == block.tag) begin
              in_flight.delete(index);
              break;
            end
          end
          retired.push_back(block);
          retire_now = 1'b1;
          retire_slice <= 2'(slice);
        end
      end
      retire_valid <= retire_now;
    end
  end

  // Each slice returns two credits once its own reset has ended
  initial begin
    forever begin
      @(posedge rst_n);
      fork
        begin
          repeat (FREE_AFTER_RESET) @(posedge clk);
          if (rst_n) begin
            for (int slice = 0; slice < SLICES; slice++) begin
              free_at[slice].push_back(cycle);
              free_at[slice].push_back(cycle);
            end
          end
        end
      join_none
    end
  end

  // Model the clearing pass, reads and clears of the tracker
  logic [TRACKER_BITS-1:0] tracker_words [REGIONS];
  int  clear_count = 0;
  bit  trk_open = 1'b0;
  int  trk_wait = 0;
  int  trk_starts = 0;
  int  trk_delay = TRACKER_DELAY;

  function automatic logic [TRACKER_BITS-1:0] tracker_pattern(input int region);
    return {1'b1, 6'(region % 48), 32'(region) * 32'h0101_0101 + 32'h1234};
  endfunction

  always @(posedge clk) begin
    if (!unit_rst_n) begin
      trk_clearing <= 1'b1;
      clear_count <= 0;
      trk_open <= 1'b0;
      trk_done <= 1'b0;
    end else begin
      trk_done <= 1'b0;
      if (trk_clearing) begin
        clear_count <= clear_count + 1;
        if (clear_count == CLEAR_CYCLES - 1) begin
          trk_clearing <= 1'b0;
        end
      end
      if (trk_start) begin
        check(!trk_clearing, "trk_start during the clearing pass");
        check(!trk_open, "trk_start while a request is open");
        check(trk_region < REGION_BITS'(REGIONS), "trk_start with a region out of range");
        trk_open <= 1'b1;
        trk_wait <= trk_delay;
        trk_starts++;
      end else if (trk_open) begin
        if (trk_wait == 0) begin
          trk_open <= 1'b0;
          trk_done <= 1'b1;
          if (trk_clear) begin
            tracker_words[trk_region] = '0;
            trk_word <= '0;
          end else begin
            trk_word <= tracker_words[trk_region];
          end
        end else begin
          trk_wait <= trk_wait - 1;
        end
      end
    end
  end

  initial begin
    for (int region = 0; region < REGIONS; region++) begin
      tracker_words[region] = tracker_pattern(region);
    end
  end

  // tready must follow the port's reset copy and the core state of the cycle
  // before, and no beat may be taken at an edge where the ingest is in reset
  logic ready_allowed = 1'b0;

  always @(posedge clk) begin
    ready_allowed <= unit_rst_n && settings_valid && !trk_clearing;
    if (s_axis_tready && !ready_allowed) begin
      check(1'b0, "s_axis_tready high while the core is in reset, clearing or without settings");
    end
    if (s_axis_tvalid && s_axis_tready && !ingest_rst_n) begin
      check(1'b0, "a beat was taken while the ingest is in reset");
    end
  end

  // Run one APB access and return its data, pslverr and wait states
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error, output int waits);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready) begin
        break;
      end
      waits++;
      if (waits > 20000) begin
        check(1'b0, $sformatf("APB access to %03h never ends", address));
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, input bit expect_error);
    logic [31:0] rdata;
    logic        error;
    int          waits;
    apb_access(1'b1, address, wdata, rdata, error, waits);
    check(error == expect_error, $sformatf("write %03h: pslverr %0b, expected %0b", address, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, input bit expect_error);
    logic error;
    int   waits;
    apb_access(1'b0, address, '0, rdata, error, waits);
    check(error == expect_error, $sformatf("read %03h: pslverr %0b, expected %0b", address, error, expect_error));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    logic        error;
    int          waits;
    apb_access(1'b0, address, '0, rdata, error, waits);
    check(!error && rdata == value, $sformatf("%s: read %08h pslverr %0b, expected %08h", what, rdata, error, value));
    check(waits == 0, $sformatf("%s: %0d wait states", what, waits));
  endtask

  // Write with the setup phase from the edge just passed. psel stays high, so
  // the caller either starts the next transfer at once or drops it.
  task automatic apb_write_from_edge(input logic [11:0] address, input logic [31:0] wdata,
                                     output logic error, output int waits);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b1;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready) begin
        break;
      end
      waits++;
      if (waits > 20000) begin
        check(1'b0, $sformatf("APB write to %03h never ends", address));
        break;
      end
    end
    error = apb_pslverr;
  endtask

  task automatic wait_status(input int bit_index, input bit value, input string what);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      apb_read(REG_STATUS, status, 1'b0);
      polls++;
    end while (status[bit_index] != value && polls < 2000);
    check(status[bit_index] == value, $sformatf("%s: STATUS %08h", what, status));
  endtask

  // Let core flags cross the synchronisers before a read
  task automatic status_settle();
    repeat (4) @(posedge pclk);
  endtask

  task automatic program_bundle(input bundle_t bundle);
    apb_write(REG_FLOOR_LO, bundle.floor[31:0], 1'b0);
    apb_write(REG_FLOOR_HI, {16'd0, bundle.floor[47:32]}, 1'b0);
    apb_write(REG_SHIFT, {28'd0, bundle.shift}, 1'b0);
    apb_write(REG_P_X01, {bundle.p[0][1], bundle.p[0][0]}, 1'b0);
    apb_write(REG_P_X23, {bundle.p[0][3], bundle.p[0][2]}, 1'b0);
    apb_write(REG_P_Z01, {bundle.p[1][1], bundle.p[1][0]}, 1'b0);
    apb_write(REG_P_Z23, {bundle.p[1][3], bundle.p[1][2]}, 1'b0);
  endtask

  function automatic bundle_t make_bundle(input int seed);
    bundle_t bundle;
    bundle.floor = {16'(seed * 7 + 1), 32'(seed) * 32'h0F0F_1357};
    for (int row = 0; row < 2; row++) begin
      for (int angle = 0; angle < ANGLES; angle++) begin
        bundle.p[row][angle] = 16'(seed * 1000 + row * 100 + angle * 11 - 20000);
      end
    end
    bundle.shift = SHIFT_BITS'(seed % 9);
    return bundle;
  endfunction

  task automatic commit_and_wait(input string what);
    apb_write(REG_CTRL, 32'h1, 1'b0);
    wait_status(ST_BUSY, 1'b0, what);
  endtask

  // Wait until the core has taken count bundles in all, and for its copy to settle
  task automatic wait_bundles(input int count, input string what);
    int cycles;
    cycles = 0;
    while (bundles_taken < count && cycles < 20000) begin
      @(posedge clk);
      cycles++;
    end
    check(bundles_taken >= count, $sformatf("%s: not taken after %0d cycles", what, cycles));
    repeat (2) @(posedge clk);
  endtask

  // Send one block, and give it up at a core reset, which loses it
  int  next_tag = 1;
  bit  stream_stalled = 1'b0;
  int  first_waits = 0;

  task automatic send_block(input int region, input int beats, output int tag);
    block_t block;
    tag = next_tag;
    next_tag++;
    block.tag = tag;
    block.region = region;
    block.beats = beats;
    for (int index = 0; index < beats; index++) begin
      s_axis_tdata <= beat_pattern(tag, index);
      s_axis_region <= index == 0 ? REGION_BITS'(region) : REGION_BITS'(index);
      s_axis_tlast <= index == beats - 1;
      s_axis_tvalid <= 1'b1;
      forever begin
        @(posedge clk);
        if (!rst_n) begin
          s_axis_tvalid <= 1'b0;
          return;
        end
        if (s_axis_tready) begin
          if (index == 0) begin
            foreach (in_flight[other]) begin
              check(in_flight[other].region != region,
                    $sformatf("block %0d of region %0d taken at the port while block %0d of it is in flight",
                              tag, region, in_flight[other].tag));
            end
            foreach (expected[other]) begin
              check(expected[other].region != region,
                    $sformatf("block %0d of region %0d taken at the port behind block %0d of it",
                              tag, region, expected[other].tag));
            end
            if (region < REGIONS) begin
              int unclaimed;
              unclaimed = -expected.size();
              foreach (free_sets[slice]) begin
                unclaimed += free_sets[slice];
              end
              check(unclaimed > 0, $sformatf("block %0d taken at the port with no free set left", tag));
              expected.push_back(block);
            end
          end
          break;
        end
        if (index > 0) begin
          stream_stalled = 1'b1;
        end
        first_waits += index == 0;
      end
    end
    s_axis_tvalid <= 1'b0;
  endtask

  task automatic wait_idle();
    int cycles;
    cycles = 0;
    while ((in_flight.size() > 0 || expected.size() > 0) && cycles < 200000) begin
      @(posedge clk);
      cycles++;
    end
    check(in_flight.size() == 0 && expected.size() == 0, "blocks still in flight");
  endtask

  function automatic int find_started(input int tag);
    foreach (started[index]) begin
      if (started[index].tag == tag) begin
        return index;
      end
    end
    return -1;
  endfunction

  function automatic longint retire_cycle_of(input int tag);
    foreach (retired[index]) begin
      if (retired[index].tag == tag) begin
        return retired[index].retire_cycle;
      end
    end
    return -1;
  endfunction

  // Check that nothing is unknown or ready in reset
  task automatic check_quiet(input string what);
    check(!$isunknown(s_axis_tready) && !s_axis_tready, {what, ": s_axis_tready not low"});
    check(!$isunknown(ld_valid) && ld_valid == '0, {what, ": ld_valid not low"});
  endtask

  // Test phases
  task automatic test_reset_start();
    logic [31:0] data;
    $display("[%0d] reset both domains", cycle);
    repeat (3) @(posedge pclk);
    check_quiet("in reset");
    check(!$isunknown(apb_pready) && !apb_pready, "in reset: apb_pready not low");
    presetn <= 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    check_quiet("after reset");
    check(!$isunknown(apb_pready), "after reset: apb_pready unknown");
    wait_status(ST_VALID, 1'b1, "default bundle after reset");
    check(core_copy(cur_gen) == '0, "default bundle is not zero");
    check(cur_gen == 1'b1, "first bundle after reset is not generation 1");
    wait (!trk_clearing);
    repeat (3) @(posedge clk);
    check(s_axis_tready, "s_axis_tready low after settings and clearing");
    status_settle();
    apb_read(REG_STATUS, data, 1'b0);
    check(data == 32'h0000_0011, $sformatf("STATUS after reset %08h, expected 00000011", data));
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic        error;
    int          waits;
    logic [11:0] unlisted[5];
    unlisted = '{12'h01C, 12'h030, 12'h050, 12'hFFC, 12'h001};
    $display("[%0d] registers", cycle);
    apb_expect(REG_ID, wrong_expectation ? 32'h5344_4501 : 32'h5344_4502, "ID");
    apb_expect(REG_CTRL, 32'h0, "CTRL reads zero");
    apb_expect(REG_ERRORS, 32'h0, "ERRORS after reset");
    apb_expect(REG_FLOOR_LO, 32'h0, "FLOOR_LO default");
    apb_expect(REG_TRK_DATA_HI, 32'h0, "TRK_DATA_HI default");
    apb_write(REG_FLOOR_LO, 32'hDEAD_BEEF, 1'b0);
    apb_write(REG_FLOOR_HI, 32'hFFFF_1234, 1'b0);
    apb_write(REG_P_X01, 32'h8000_7FFF, 1'b0);
    apb_write(REG_P_Z23, 32'h1357_9BDF, 1'b0);
    apb_expect(REG_FLOOR_LO, 32'hDEAD_BEEF, "FLOOR_LO");
    apb_expect(REG_FLOOR_HI, 32'h0000_1234, "FLOOR_HI keeps 16 bits");
    apb_expect(REG_P_X01, 32'h8000_7FFF, "P_X01");
    apb_expect(REG_P_Z23, 32'h1357_9BDF, "P_Z23");
    apb_write(REG_SHIFT, 32'd8, 1'b0);
    apb_expect(REG_SHIFT, 32'd8, "SHIFT 8");

    // clamp writes above 8, each after a value that a refused write would keep
    apb_write(REG_SHIFT, 32'd3, 1'b0);
    apb_write(REG_SHIFT, 32'd9, 1'b0);
    apb_expect(REG_SHIFT, 32'd8, "SHIFT after a write of 9");
    apb_write(REG_SHIFT, 32'd0, 1'b0);
    apb_write(REG_SHIFT, 32'h10, 1'b0);
    apb_expect(REG_SHIFT, 32'd8, "SHIFT after a write of 16");
    apb_write(REG_SHIFT, 32'd5, 1'b0);
    apb_write(REG_SHIFT, 32'hFFFF_FFFF, 1'b0);
    apb_expect(REG_SHIFT, 32'd8, "SHIFT after a write of FFFFFFFF");

    apb_write(REG_ID, 32'h0, 1'b0);
    apb_expect(REG_ID, 32'h5344_4502, "ID after a write");
    foreach (unlisted[index]) begin
      logic [11:0] address;
      address = unlisted[index];
      apb_access(1'b0, address, '0, data, error, waits);
      check(error && data == 0 && waits == 0, $sformatf("read of %03h: pslverr %0b data %08h", address, error, data));
      apb_access(1'b1, address, 32'hFFFF_FFFF, data, error, waits);
      check(error && waits == 0, $sformatf("write of %03h: pslverr %0b", address, error));
    end
    apb_expect(REG_TRK_CLEAR, 32'h0, "TRK_CLEAR reads zero");
    apb_expect(REG_TRK_READ, 32'h0, "TRK_READ default");
    sts_busy <= 4'b1001;
    status_settle();
    apb_expect(REG_STATUS, 32'h0000_0911, "STATUS with slices 0 and 3 busy");
    sts_busy <= 4'b0000;
    status_settle();
  endtask

  task automatic test_settings();
    bundle_t bundle;
    logic    gen_before;
    $display("[%0d] settings commit", cycle);
    bundle = make_bundle(3);
    program_bundle(bundle);
    gen_before = cur_gen;
    commit_and_wait("COMMIT");
    check(cur_gen == !gen_before, "COMMIT did not change the generation");
    check(core_copy(cur_gen) == bundle, "core copy differs from the committed bundle");
    check(core_copy(gen_before) == '0, "COMMIT touched the copy in use");
    wait_status(ST_GEN, cur_gen, "STATUS.GENERATION");
  endtask

  task automatic test_credits();
    int tags[12];
    int order_ok;
    $display("[%0d] credits and round robin", cycle);
    process_cycles = 12000;
    started.delete();
    first_waits = 0;
    for (int block = 0; block < 12; block++) begin
      send_block(100 + block, BLOCK_BEATS, tags[block]);
    end
    wait_idle();
    order_ok = 1;
    for (int block = 0; block < 8; block++) begin
      int index;
      index = find_started(tags[block]);
      if (index < 0 || started[index].slice != block % SLICES) begin
        order_ok = 0;
      end
    end
    check(order_ok == 1, "the first eight blocks did not go to slices 0, 1, 2, 3, 0, 1, 2, 3");
    check(first_waits > 1000, $sformatf("first beats waited only %0d cycles while every set was full", first_waits));
    check(started.size() == 12, $sformatf("%0d of 12 blocks started", started.size()));
    process_cycles = 3000;
    $display("[%0d] 12 blocks through four slices", cycle);
  endtask

  task automatic test_region_hold();
    int first_tag;
    int second_tag;
    int other_tag;
    int index;
    $display("[%0d] same region twice", cycle);
    started.delete();
    send_block(555, BLOCK_BEATS, first_tag);
    send_block(555, BLOCK_BEATS, second_tag);
    send_block(556, BLOCK_BEATS, other_tag);
    wait_idle();
    index = find_started(second_tag);
    check(index >= 0 && started[index].first_cycle > retire_cycle_of(first_tag),
          "second block of region 555 started before the first retired");
    check(started.size() == 3, "not all three blocks started");
    $display("[%0d] second block waited %0d cycles", cycle,
             index >= 0 ? started[index].first_cycle - retire_cycle_of(first_tag) : -1);
  endtask

  task automatic test_malformed();
    int     tag;
    longint begin_cycle;
    $display("[%0d] malformed blocks", cycle);
    begin_cycle = cycle;
    stream_stalled = 1'b0;
    send_block(6144, BLOCK_BEATS, tag);
    send_block(8191, 3, tag);
    check(!stream_stalled, "tready fell inside blocks out of range");
    wait_idle();
    status_settle();
    apb_expect(REG_ERRORS, 32'h4, "ERRORS after regions out of range");
    send_block(700, 100, tag);
    send_block(701, 1, tag);
    wait_idle();
    status_settle();
    apb_expect(REG_ERRORS, 32'h5, "ERRORS after short blocks");
    send_block(702, BLOCK_BEATS + 6, tag);
    wait_idle();
    status_settle();
    apb_expect(REG_ERRORS, 32'h7, "ERRORS after a long block");
    apb_write(REG_CTRL, 32'h2, 1'b0);
    apb_expect(REG_ERRORS, 32'h0, "ERRORS just after CLEAR_ERRORS");
    repeat (20) @(posedge pclk);
    apb_expect(REG_ERRORS, 32'h0, "ERRORS after CLEAR_ERRORS");
    send_block(703, BLOCK_BEATS, tag);
    wait_idle();
    status_settle();
    apb_expect(REG_ERRORS, 32'h0, "ERRORS after a good block");
    $display("[%0d] malformed blocks took %0d cycles", cycle, cycle - begin_cycle);
  endtask

  task automatic test_short_burst();
    int     tags[SLICES * SETS + 1];
    longint waited;
    $display("[%0d] one-beat blocks until the credits run out", cycle);
    discard_delay = 2000;
    started.delete();
    for (int block = 0; block <= SLICES * SETS; block++) begin
      send_block(800 + block, 1, tags[block]);
      if (block == SLICES * SETS - 1) begin
        waited = cycle;
      end
    end
    waited = cycle - waited;
    check(waited > 1500, $sformatf("ninth one-beat block taken after %0d cycles, before a credit came back", waited));
    wait_idle();
    check(started.size() == SLICES * SETS + 1, "not every one-beat block reached a slice");
    discard_delay = DISCARD_DELAY;
    repeat (10) @(posedge clk);
    status_settle();
    apb_write(REG_CTRL, 32'h2, 1'b0);
  endtask

  task automatic test_generations();
    bundle_t first;
    bundle_t second;
    bundle_t third;
    logic    gen_old;
    int      held_tag;
    int      new_tag;
    int      index;
    logic [31:0] status;
    $display("[%0d] generation rule", cycle);
    process_cycles = 6000;
    first = make_bundle(4);
    second = make_bundle(5);
    third = make_bundle(6);
    program_bundle(first);
    commit_and_wait("bundle A");
    gen_old = cur_gen;
    send_block(900, BLOCK_BEATS, held_tag);
    program_bundle(second);
    commit_and_wait("bundle B while a block of A is in flight");
    check(cur_gen == !gen_old && core_copy(!gen_old) == second, "bundle B not taken at once");
    check(core_copy(gen_old) == first, "bundle B overwrote the copy in use");
    send_block(901, BLOCK_BEATS, new_tag);
    program_bundle(third);
    apb_write(REG_CTRL, 32'h1, 1'b0);
    repeat (50) @(posedge pclk);
    apb_read(REG_STATUS, status, 1'b0);
    check(status[ST_BUSY], "bundle C taken while a block of A is in flight");
    check(core_copy(gen_old) == first, "bundle C overwrote the copy of A");
    wait_status(ST_BUSY, 1'b0, "bundle C after the block of A retired");
    check(retire_cycle_of(held_tag) > 0, "bundle C taken before the block of A retired");
    check(cur_gen == gen_old && core_copy(gen_old) == third, "bundle C not in the copy of A");
    index = find_started(held_tag);
    check(index >= 0 && started[index].gen == gen_old, "block sent before B does not use A");
    index = find_started(new_tag);
    check(index >= 0 && started[index].gen == !gen_old && started[index].settings == second,
          "block sent after B does not use B");
    wait_idle();
    process_cycles = 3000;
  endtask

  task automatic test_tracker();
    logic [31:0]             data;
    logic                    error;
    int                      waits;
    logic [TRACKER_BITS-1:0] word;
    $display("[%0d] tracker access", cycle);
    apb_access(1'b1, REG_TRK_READ, 32'd77, data, error, waits);
    check(!error && waits > 0, $sformatf("TRK_READ 77: pslverr %0b after %0d waits", error, waits));
    word = tracker_pattern(77);
    apb_expect(REG_TRK_DATA_LO, word[31:0], "TRK_DATA_LO of 77");
    apb_expect(REG_TRK_DATA_HI, {23'd0, word[38], 2'd0, word[37:32]}, "TRK_DATA_HI of 77");
    apb_expect(REG_TRK_READ, 32'd77, "TRK_READ readback");
    apb_write(REG_TRK_CLEAR, 32'd77, 1'b0);
    check(tracker_words[77] == '0, "TRK_CLEAR did not clear the word");
    apb_expect(REG_TRK_DATA_LO, word[31:0], "TRK_CLEAR left the snapshot");
    apb_write(REG_TRK_READ, 32'd77, 1'b0);
    apb_expect(REG_TRK_DATA_HI, 32'h0, "TRK_DATA_HI after the clear");
    apb_write(REG_TRK_READ, 32'd6143, 1'b0);
    word = tracker_pattern(6143);
    apb_expect(REG_TRK_DATA_LO, word[31:0], "TRK_DATA_LO of 6143");
    apb_access(1'b1, REG_TRK_READ, 32'd6144, data, error, waits);
    check(error && waits == 0, "TRK_READ 6144 did not fail at once");
    apb_access(1'b1, REG_TRK_CLEAR, 32'h1FFF, data, error, waits);
    check(error && waits == 0, "TRK_CLEAR 8191 did not fail at once");
    apb_expect(REG_TRK_READ, 32'd6143, "TRK_READ after a refused write");
  endtask

  task automatic test_core_reset();
    bundle_t     shadow;
    logic [31:0] data;
    logic        error;
    int          waits;
    int          tag;
    longint      release_cycle;
    $display("[%0d] core reset alone in mid-block", cycle);
    shadow = make_bundle(8);
    program_bundle(shadow);
    commit_and_wait("bundle before the core reset");
    fork
      send_block(1000, BLOCK_BEATS, tag);
      begin
        repeat (300) @(posedge clk);
        #(100);
        rst_n = 1'b0;
      end
    join
    // the units take the reset from their own register stage, one edge later,
    // and tready falls with it, an edge before the ingest enters reset
    @(posedge clk);
    @(posedge clk);
    check(!$isunknown(s_axis_tready) && !s_axis_tready, "core reset: s_axis_tready not low at the second edge");
    @(posedge clk);
    check_quiet("core reset");
    check(!settings_valid && errors == '0, "core reset kept settings-valid or errors");
    wait_status(ST_CORE_RESET, 1'b1, "STATUS.CORE_RESET");
    apb_read(REG_STATUS, data, 1'b0);
    check(!data[ST_VALID], "SETTINGS_VALID during the core reset");
    apb_expect(REG_ID, 32'h5344_4502, "ID during the core reset");
    apb_access(1'b1, REG_TRK_READ, 32'd5, data, error, waits);
    check(error && waits == 0, "TRK_READ during the core reset did not fail at once");
    apb_access(1'b0, REG_TRK_CLEAR, 32'd0, data, error, waits);
    check(error, "TRK_CLEAR read during the core reset did not fail");

    // offer a first beat in the first cycle after the reset ends
    $display("[%0d] release the core reset with a beat waiting", cycle);
    @(posedge clk);
    #(CORE_HALF);
    rst_n = 1'b1;
    release_cycle = cycle;
    send_block(1001, BLOCK_BEATS, tag);
    check(cycle - release_cycle > CLEAR_CYCLES, "block taken before the clearing pass ended");
    wait_idle();
    check(find_started(tag) >= 0 && started[find_started(tag)].settings == shadow,
          "block offered at the end of the core reset was lost or missed the bundle sent again");
    check(core_copy(cur_gen) == shadow, "bundle not sent again after the core reset");
    apb_read(REG_STATUS, data, 1'b0);
    check(data[ST_VALID] && !data[ST_CORE_RESET] && !data[ST_CLEARING], $sformatf("STATUS %08h after the core reset", data));
  endtask

  task automatic test_core_reset_tracker();
    logic [31:0]             data;
    logic                    error;
    int                      waits;
    logic [TRACKER_BITS-1:0] word;
    $display("[%0d] tracker read waiting on a core reset", cycle);
    @(posedge clk);
    #(100);
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (200) @(posedge clk);
    fork
      begin
        apb_access(1'b1, REG_TRK_READ, 32'd9, data, error, waits);
      end
      begin
        repeat (600) @(posedge clk);
        #(100);
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        rst_n <= 1'b1;
      end
    join
    check(error, $sformatf("TRK_READ waiting on the clearing pass ended without pslverr at a core reset (%0d waits)", waits));

    // access in the first pclk cycle after the core reset ends
    @(posedge pclk);
    #(100);
    rst_n = 1'b0;
    repeat (30) @(posedge pclk);
    #(2 * APB_HALF - 200);
    rst_n = 1'b1;
    apb_access(1'b1, REG_TRK_READ, 32'd10, data, error, waits);
    if (!error) begin
      word = tracker_pattern(10);
      apb_expect(REG_TRK_DATA_LO, word[31:0], "TRK_READ just after the core reset");
    end
    $display("[%0d] TRK_READ in the first cycle after the core reset: pslverr %0b after %0d waits", cycle, error, waits);
    wait_status(ST_VALID, 1'b1, "settings after a short core reset");
    wait (!trk_clearing);
  endtask

  task automatic test_apb_reset();
    bundle_t     kept;
    logic [31:0] data;
    logic        error;
    int          waits;
    int          tags[4];
    logic        gen_before;
    $display("[%0d] APB reset alone in mid-traffic", cycle);
    kept = make_bundle(9);
    program_bundle(kept);
    commit_and_wait("bundle before the APB reset");
    gen_before = cur_gen;
    process_cycles = 5000;
    started.delete();
    fork
      begin
        for (int block = 0; block < 4; block++) begin
          send_block(1200 + block, BLOCK_BEATS, tags[block]);
        end
      end
      begin
        repeat (1500) @(posedge clk);
        @(posedge pclk);
        presetn <= 1'b0;
        repeat (3) @(posedge pclk);
        check(core_copy(gen_before) == kept, "APB reset changed the core copy");

        // write in the first cycle after presetn rises
        presetn <= 1'b1;
        apb_psel <= 1'b1;
        apb_penable <= 1'b0;
        apb_pwrite <= 1'b1;
        apb_paddr <= REG_FLOOR_LO;
        apb_pwdata <= 32'hCAFE_F00D;
        @(posedge pclk);
        apb_penable <= 1'b1;
        waits = 0;
        forever begin
          @(posedge pclk);
          if (apb_pready) begin
            break;
          end
          waits++;
        end
        error = apb_pslverr;
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        check(!error && waits > 0, $sformatf("write after presetn: pslverr %0b, %0d waits", error, waits));
        apb_expect(REG_FLOOR_LO, 32'hCAFE_F00D, "write in the first cycle after presetn");
        apb_expect(REG_P_X01, 32'h0, "P_X01 back to default");
      end
    join
    wait_idle();
    check(started.size() == 4, "traffic lost across the APB reset");
    check(cur_gen != gen_before || core_copy(cur_gen) != kept, "default bundle not sent after the APB reset");
    check(core_copy(cur_gen) == '0,
          $sformatf("bundle after the APB reset is not the default: %s", bundle_text(core_copy(cur_gen))));
    process_cycles = 3000;
  endtask

  task automatic test_apb_reset_tracker();
    logic [31:0]             data;
    logic                    error;
    int                      waits;
    int                      starts_before;
    logic [TRACKER_BITS-1:0] word;
    $display("[%0d] APB reset under a slow tracker clear", cycle);
    trk_delay = 600;
    tracker_words[300] = tracker_pattern(300);
    tracker_words[301] = tracker_pattern(301);
    starts_before = trk_starts;
    fork
      apb_access(1'b1, REG_TRK_CLEAR, 32'd300, data, error, waits);
      begin
        wait (trk_starts == starts_before + 1);
        @(posedge pclk);
        presetn <= 1'b0;
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        repeat (2) @(posedge pclk);
        presetn <= 1'b1;
      end
    join_any
    disable fork;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    trk_delay = TRACKER_DELAY;
    apb_access(1'b1, REG_TRK_READ, 32'd301, data, error, waits);
    word = tracker_pattern(301);
    check(!error, "TRK_READ after the abandoned clear failed");
    apb_expect(REG_TRK_DATA_LO, word[31:0], "TRK_READ of 301 after the abandoned clear of 300");
    check(tracker_words[301] == word, "the abandoned clear reached region 301");
    wait_status(ST_VALID, 1'b1, "settings after the APB reset");
  endtask

  task automatic test_apb_reset_first_write(input bit early_commit);
    bundle_t     first;
    bundle_t     second;
    bundle_t     written;
    bundle_t     after_reset;
    bundle_t     committed;
    logic [31:0] status;
    logic        error;
    int          waits;
    int          tag;
    int          taken_before;
    int          polls;
    logic        gen_first;
    if (early_commit) begin
      $display("[%0d] COMMIT in the first cycles after presetn rises", cycle);
    end else begin
      $display("[%0d] writes in the first cycles after presetn rises", cycle);
    end

    // hold two programmed bundles, a block of the older one in flight
    first = make_bundle(early_commit ? 12 : 10);
    second = make_bundle(early_commit ? 13 : 11);
    program_bundle(first);
    commit_and_wait("bundle A before the APB reset");
    gen_first = cur_gen;
    send_block(1400 + int'(early_commit), BLOCK_BEATS, tag);
    program_bundle(second);
    commit_and_wait("bundle B before the APB reset");
    check(core_copy(gen_first) == first && core_copy(!gen_first) == second,
          "core does not hold bundles A and B before the APB reset");

    // pulse presetn for three cycles
    @(posedge pclk);
    presetn <= 1'b0;
    repeat (3) @(posedge pclk);
    taken_before = bundles_taken;

    // write P_X01 from the edge at which presetn rises
    presetn <= 1'b1;
    apb_write_from_edge(REG_P_X01, 32'h0300_0200, error, waits);
    check(!error && waits > 0, $sformatf("P_X01 write after presetn: pslverr %0b, %0d waits", error, waits));
    written = '0;
    written.p[0][0] = 16'h0200;
    written.p[0][1] = 16'h0300;

    // follow it at once with P_Z23, or with a COMMIT
    if (early_commit) begin
      apb_write_from_edge(REG_CTRL, 32'h1, error, waits);
      check(!error && waits == 0, $sformatf("COMMIT after presetn: pslverr %0b, %0d waits", error, waits));
      check(bundles_taken == taken_before, "default bundle taken before the COMMIT write ended");
    end else begin
      apb_write_from_edge(REG_P_Z23, 32'hFF00_FE00, error, waits);
      check(!error && waits == 0, $sformatf("P_Z23 write after presetn: pslverr %0b, %0d waits", error, waits));
      written.p[1][2] = 16'hFE00;
      written.p[1][3] = 16'hFF00;
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;

    // take the default bundle and, after it, the COMMIT's
    if (early_commit) begin
      fork
        begin
          wait_bundles(taken_before + 1, "default bundle after presetn");
          after_reset = core_copy(cur_gen);
          wait_bundles(taken_before + 2, "COMMIT bundle after the default one");
          committed = core_copy(cur_gen);
        end
        begin
          polls = 0;
          do begin
            apb_read(REG_STATUS, status, 1'b0);
            polls++;
            if (!status[ST_BUSY]) begin
              check(bundles_taken >= taken_before + 2,
                    $sformatf("STATUS.COMMIT_BUSY read 0 when %0d of the 2 bundles had been taken",
                              bundles_taken - taken_before));
            end
          end while (status[ST_BUSY] && polls < 2000);
          check(!status[ST_BUSY], "STATUS.COMMIT_BUSY stayed 1");
        end
      join
    end else begin
      wait_bundles(taken_before + 1, "default bundle after presetn");
      after_reset = core_copy(cur_gen);
    end
    $display("[%0d] bundle taken after presetn: %s", cycle, bundle_text(after_reset));
    check(after_reset == '0,
          $sformatf("bundle taken after presetn is not the default: %s", bundle_text(after_reset)));
    wait_status(ST_GEN, cur_gen, "STATUS.GENERATION after the default bundle");
    apb_expect(REG_P_X01, 32'h0300_0200, "P_X01 written after presetn");

    // send the writes with a COMMIT of their own
    if (!early_commit) begin
      apb_expect(REG_P_Z23, 32'hFF00_FE00, "P_Z23 written after presetn");
      commit_and_wait("COMMIT of the writes after presetn");
      check(bundles_taken == taken_before + 2,
            $sformatf("%0d bundles taken after presetn, expected 2", bundles_taken - taken_before));
      committed = core_copy(cur_gen);
    end
    $display("[%0d] bundle of the COMMIT after presetn: %s", cycle, bundle_text(committed));
    check(committed == written,
          $sformatf("COMMIT after presetn sent %s, expected %s", bundle_text(committed), bundle_text(written)));
    wait_idle();
  endtask

  task automatic test_both_resets();
    int tag;
    $display("[%0d] both resets", cycle);
    @(posedge clk);
    #(100);
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    check_quiet("both resets");
    presetn <= 1'b1;
    rst_n <= 1'b1;
    wait_status(ST_VALID, 1'b1, "settings after both resets");
    check(core_copy(cur_gen) == '0, "bundle after both resets is not the default");
    send_block(2000, BLOCK_BEATS, tag);
    wait_idle();
  endtask

  task automatic test_frame_bus();
    logic [FBUS_BITS-1:0] history[$];
    int mismatches;
    $display("[%0d] frame-bus stations", cycle);
    mismatches = 0;
    for (int step = 0; step < 64; step++) begin
      logic [FBUS_BITS-1:0] word;
      for (int part = 0; part < FBUS_BITS / 32 + 1; part++) begin
        word[part * 32 +: 32] = $urandom;
      end
      fbus_in <= word;
      history.push_back(word);
      @(posedge clk);
      #1;
      if (history.size() >= 3) begin
        if (fbus_out != history[history.size() - 3]) begin
          mismatches++;
        end
      end
      if (step == 30) begin
        rst_n = 1'b0;
      end
      if (step == 40) begin
        rst_n = 1'b1;
      end
    end
    check(mismatches == 0, $sformatf("fbus_out differs from fbus_in three cycles earlier %0d times", mismatches));
  endtask

  initial begin
    if ($test$plusargs("wrong_expectation")) begin
      wrong_expectation = 1'b1;
    end
    $display("spine_control: start");
    test_reset_start();
    test_registers();
    test_settings();
    test_credits();
    test_region_hold();
    test_malformed();
    test_short_burst();
    test_generations();
    test_tracker();
    test_core_reset();
    test_core_reset_tracker();
    test_apb_reset();
    test_apb_reset_tracker();
    test_apb_reset_first_write(1'b0);
    test_apb_reset_first_write(1'b1);
    test_both_resets();
    test_frame_bus();
    check(trk_starts > 0, "no tracker request reached the core");
    $display("[%0d] %0d beats reached the slices", cycle, beats_seen);
    $display("spine_control: %0d passed, %0d failed", passed, failed);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "spine_control: %0d checks failed", failed);
    end
    $finish;
  end

  // overall time limit
  initial begin
    #(64'd400_000_000);
    $fatal(1, "spine_control: time limit");
  end

endmodule
