// APB registers

module sde_apb_regs
  import sde_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // APB
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // settings handshake
  output logic                         settings_req,
  input  logic                         settings_ack,
  output logic [FLOOR_BITS-1:0]        bundle_floor,
  output logic [1:0][ANGLES-1:0][15:0] bundle_p,
  output logic [SHIFT_BITS-1:0]        bundle_shift,

  // tracker handshake
  output logic                    trk_req,
  input  logic                    trk_ack,
  output logic                    trk_clear,
  output logic [REGION_BITS-1:0]  trk_region,
  input  logic [TRACKER_BITS-1:0] trk_snapshot,

  // error clear handshake
  output logic clear_req,
  input  logic clear_ack,

  // core reset report
  input  logic reset_report,
  output logic reset_seen,

  // core and slice status, not synchronised
  input  logic              settings_valid,
  input  logic              cur_gen,
  input  logic              trk_clearing,
  input  logic [2:0]        errors,
  input  logic [SLICES-1:0] slice_busy
);

  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_ERRORS      = 12'h00C;
  localparam logic [11:0] ADDR_FLOOR_LO    = 12'h010;
  localparam logic [11:0] ADDR_FLOOR_HI    = 12'h014;
  localparam logic [11:0] ADDR_SHIFT       = 12'h018;
  localparam logic [11:0] ADDR_P_X01       = 12'h020;
  localparam logic [11:0] ADDR_P_X23       = 12'h024;
  localparam logic [11:0] ADDR_P_Z01       = 12'h028;
  localparam logic [11:0] ADDR_P_Z23       = 12'h02C;
  localparam logic [11:0] ADDR_TRK_READ    = 12'h040;
  localparam logic [11:0] ADDR_TRK_CLEAR   = 12'h044;
  localparam logic [11:0] ADDR_TRK_DATA_LO = 12'h048;
  localparam logic [11:0] ADDR_TRK_DATA_HI = 12'h04C;

  localparam logic [31:0] ID_VALUE = 32'h5344_4502;
  localparam int SHIFT_MAX = 8;
  localparam int STATUS_BITS = 7 + SLICES;

  // synchronised status
  logic [STATUS_BITS-1:0] status_async;
  logic [STATUS_BITS-1:0] status_sync;
  logic                   core_reset;
  logic                   core_reset_before;
  logic                   reset_ended;
  logic                   valid_seen;
  logic                   gen_seen;
  logic                   clearing_seen;
  logic [2:0]             errors_seen;
  logic [SLICES-1:0]      busy_seen;
  logic [1:0]             settle_count;
  logic                   settled;

  // register file
  logic                         regs_clk;
  logic                         regs_enable;
  logic [FLOOR_BITS-1:0]        shadow_floor;
  logic [1:0][ANGLES-1:0][15:0] shadow_p;
  logic [SHIFT_BITS-1:0]        shadow_shift;
  logic [REGION_BITS-1:0]       read_region;
  logic [TRACKER_BITS-1:0]      snapshot;

  // access decision
  logic        pending;
  logic        known;
  logic        trk_access;
  logic        region_valid;
  logic [31:0] read_value;
  logic        answer;
  logic        error;
  logic        complete;
  logic        write_done;
  logic        trk_launch;
  logic        shift_over;
  logic        shift_clamp;
  logic [SHIFT_BITS-1:0] shift_value;

  // handshakes
  logic settings_ready;
  logic send_start;
  logic commit_write;
  logic commit_pending;
  logic auto_pending;
  logic defaults_pending;
  logic commit_start;
  logic sending_commit;
  logic commit_busy;
  logic trk_ready;
  logic trk_done;
  logic clear_ready;
  logic clear_start;
  logic clear_write;
  logic clear_pending;
  logic [2:0] errors_view;

  // synchronise the core and slice status
  assign status_async = {slice_busy, errors, trk_clearing, cur_gen, settings_valid, reset_report};

  for (genvar index = 0; index < STATUS_BITS; index++) begin : g_status
    sde_sync u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (status_async[index]),
      .q     (status_sync[index])
    );
  end

  assign core_reset = status_sync[0];
  assign valid_seen = status_sync[1];
  assign gen_seen = status_sync[2];
  assign clearing_seen = status_sync[3];
  assign errors_seen = status_sync[6:4];
  assign busy_seen = status_sync[STATUS_BITS-1:7];
  assign reset_seen = core_reset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_before <= 1'b0;
    end else begin
      core_reset_before <= core_reset;
    end
  end

  assign reset_ended = core_reset_before && !core_reset;

  // Wait three edges after reset before trusting the synchronisers, which
  // read zero until then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  assign settled = settle_count == 2'd3;

  // decode the access
  assign pending = apb_psel && !apb_pready;
  assign trk_access = apb_paddr == ADDR_TRK_READ || apb_paddr == ADDR_TRK_CLEAR;
  assign region_valid = apb_pwdata[REGION_BITS-1:0] < REGION_BITS'(REGIONS);

  always_comb begin
    known = 1'b1;
    read_value = '0;
    case (apb_paddr)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_CTRL:        read_value = '0;
      ADDR_STATUS:      read_value = {20'd0, busy_seen, 3'd0, gen_seen, clearing_seen,
                                      core_reset, commit_busy, valid_seen};
      ADDR_ERRORS:      read_value = {29'd0, errors_view};
      ADDR_FLOOR_LO:    read_value = shadow_floor[31:0];
      ADDR_FLOOR_HI:    read_value = {16'd0, shadow_floor[FLOOR_BITS-1:32]};
      ADDR_SHIFT:       read_value = {28'd0, shadow_shift};
      ADDR_P_X01:       read_value = {shadow_p[0][1], shadow_p[0][0]};
      ADDR_P_X23:       read_value = {shadow_p[0][3], shadow_p[0][2]};
      ADDR_P_Z01:       read_value = {shadow_p[1][1], shadow_p[1][0]};
      ADDR_P_Z23:       read_value = {shadow_p[1][3], shadow_p[1][2]};
      ADDR_TRK_READ:    read_value = {19'd0, read_region};
      ADDR_TRK_CLEAR:   read_value = '0;
      ADDR_TRK_DATA_LO: read_value = snapshot[31:0];
      ADDR_TRK_DATA_HI: read_value = {23'd0, snapshot[38], 2'd0, snapshot[37:32]};
      default:          known = 1'b0;
    endcase
  end

  // Answer an access in its setup phase, so that pready rises with the
  // access phase. A tracker write instead waits for the core.
  always_comb begin
    answer = 1'b0;
    error = 1'b0;
    trk_launch = 1'b0;
    if (pending) begin
      if (!known) begin
        answer = 1'b1;
        error = 1'b1;
      end else if (trk_access && core_reset) begin
        answer = 1'b1;
        error = 1'b1;
      end else if (trk_access && apb_pwrite) begin
        if (!region_valid) begin
          answer = 1'b1;
          error = 1'b1;
        end else if (trk_done) begin
          answer = 1'b1;
        end else if (trk_ready) begin
          trk_launch = 1'b1;
        end
      end else begin
        answer = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= answer;
      if (answer) begin
        apb_pslverr <= error;
        apb_prdata <= error || shift_clamp ? 32'd0 : read_value;
      end
    end
  end

  // A SHIFT write above SHIFT_MAX ends without pslverr and writes SHIFT_MAX.
  // Its read data stays zero, as when such a write was refused.
  assign shift_over = apb_pwdata > 32'(SHIFT_MAX);
  assign shift_clamp = apb_pwrite && apb_paddr == ADDR_SHIFT && shift_over;
  assign shift_value = shift_over ? SHIFT_BITS'(SHIFT_MAX) : apb_pwdata[SHIFT_BITS-1:0];

  assign complete = apb_psel && apb_penable && apb_pready;
  assign write_done = complete && apb_pwrite && !apb_pslverr;
  assign commit_write = write_done && apb_paddr == ADDR_CTRL && apb_pwdata[0];
  assign clear_write = write_done && apb_paddr == ADDR_CTRL && apb_pwdata[1];

  // Clock the register file only on writes, bundle copies and reset. Every
  // load below happens inside a write access or at send_start.
  assign regs_enable = (apb_psel && apb_pwrite) || send_start || !rst_n;

  sde_clock_gate u_regs_gate (
    .clk         (clk),
    .enable      (regs_enable),
    .test_enable (scan_en),
    .gated_clk   (regs_clk)
  );

  // shadow registers
  always_ff @(posedge regs_clk) begin
    if (!rst_n) begin
      shadow_floor <= '0;
      shadow_p <= '0;
      shadow_shift <= '0;
      read_region <= '0;
    end else if (write_done) begin
      case (apb_paddr)
        ADDR_FLOOR_LO: shadow_floor[31:0] <= apb_pwdata;
        ADDR_FLOOR_HI: shadow_floor[FLOOR_BITS-1:32] <= apb_pwdata[15:0];
        ADDR_SHIFT:    shadow_shift <= shift_value;
        ADDR_P_X01:    shadow_p[0][1:0] <= apb_pwdata;
        ADDR_P_X23:    shadow_p[0][3:2] <= apb_pwdata;
        ADDR_P_Z01:    shadow_p[1][1:0] <= apb_pwdata;
        ADDR_P_Z23:    shadow_p[1][3:2] <= apb_pwdata;
        ADDR_TRK_READ: read_region <= trk_region;
        default:       ;
      endcase
    end
  end

  // Copy the bundle and the tracker request without reset. The core reads
  // them only while their request is high, and a reset must not change them
  // under a request that the core may still be taking. The first send after
  // an APB reset carries the defaults, because writes can complete before it
  // starts.
  always_ff @(posedge regs_clk) begin
    if (send_start) begin
      bundle_floor <= defaults_pending ? '0 : shadow_floor;
      bundle_p <= defaults_pending ? '0 : shadow_p;
      bundle_shift <= defaults_pending ? '0 : shadow_shift;
    end
    if (trk_launch) begin
      trk_clear <= apb_paddr == ADDR_TRK_CLEAR;
      trk_region <= apb_pwdata[REGION_BITS-1:0];
    end
  end

  // tracker snapshot
  always_ff @(posedge regs_clk) begin
    if (!rst_n) begin
      snapshot <= '0;
    end else if (trk_done && !trk_clear) begin
      snapshot <= trk_snapshot;
    end
  end

  // settings handshake
  // A COMMIT written before the default send stays pending behind it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_pending <= 1'b0;
      auto_pending <= 1'b1;
      defaults_pending <= 1'b1;
      sending_commit <= 1'b0;
    end else begin
      if (commit_write) begin
        commit_pending <= 1'b1;
      end else if (commit_start) begin
        commit_pending <= 1'b0;
      end
      if (send_start) begin
        auto_pending <= 1'b0;
        defaults_pending <= 1'b0;
      end else if (reset_ended) begin
        auto_pending <= 1'b1;
      end
      if (send_start) begin
        sending_commit <= commit_start;
      end
    end
  end

  assign send_start = settings_ready && (commit_pending || auto_pending) && !core_reset;
  assign commit_start = send_start && commit_pending && !defaults_pending;
  assign commit_busy = commit_pending || (sending_commit && !settings_ready);

  // The settings and clear sources need no done pulse.
  /* verilator lint_off PINCONNECTEMPTY */
  sde_handshake_source u_settings_source (
    .clk     (clk),
    .rst_n   (rst_n),
    .settled (settled),
    .start   (send_start),
    .cancel  (1'b0),
    .ack     (settings_ack),
    .req     (settings_req),
    .ready   (settings_ready),
    .done    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // tracker handshake
  sde_handshake_source u_trk_source (
    .clk     (clk),
    .rst_n   (rst_n),
    .settled (settled),
    .start   (trk_launch),
    .cancel  (core_reset),
    .ack     (trk_ack),
    .req     (trk_req),
    .ready   (trk_ready),
    .done    (trk_done)
  );

  // error clear handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
    end else if (clear_write) begin
      clear_pending <= 1'b1;
    end else if (clear_start) begin
      clear_pending <= 1'b0;
    end
  end

  assign clear_start = clear_ready && clear_pending;

  /* verilator lint_off PINCONNECTEMPTY */
  sde_handshake_source u_clear_source (
    .clk     (clk),
    .rst_n   (rst_n),
    .settled (settled),
    .start   (clear_start),
    .cancel  (1'b0),
    .ack     (clear_ack),
    .req     (clear_req),
    .ready   (clear_ready),
    .done    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Read ERRORS as zero from CLEAR_ERRORS until the clear has come back,
  // because the synchronised flags lag the core by several edges.
  assign errors_view = (clear_pending || !clear_ready) ? 3'd0 : errors_seen;

endmodule
