// Spectral Doppler slice

module sde_slice
  import sde_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [LD_DATA_BITS-1:0] ld_data,
  input  logic [REGION_BITS-1:0]  ld_region,
  input  logic                    ld_gen,
  input  logic                    ld_last,
  input  logic                    ld_valid,
  output logic                    ld_free,
  input  logic                    pipe_hold,
  output logic [POWER_BITS-1:0]   sp0_power,
  output logic [BIN_BITS-1:0]     sp0_bin,
  output logic [1:0]              sp0_angle,
  output logic [WINDOW_BITS-1:0]  sp0_window,
  output logic [REGION_BITS-1:0]  sp0_region,
  output logic                    sp0_gen,
  output logic                    sp0_valid,
  output logic [POWER_BITS-1:0]   sp1_power,
  output logic [BIN_BITS-1:0]     sp1_bin,
  output logic [1:0]              sp1_angle,
  output logic [WINDOW_BITS-1:0]  sp1_window,
  output logic [REGION_BITS-1:0]  sp1_region,
  output logic                    sp1_gen,
  output logic                    sp1_valid,
  output logic                    sts_busy,
  input  logic                    scan_en,
  input  logic                    test_mode,
  // Scan chains are stitched by the flow after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  localparam int PIPE_ANGLES = ANGLES / PIPES_PER_SLICE;
  localparam int ANGLE_BITS = $clog2(PIPE_ANGLES);
  localparam int SET_BITS = $clog2(SETS);

  logic                    rst_n_sync;
  logic [LD_DATA_BITS-1:0] ld_data_q;
  logic [REGION_BITS-1:0]  ld_region_q;
  logic                    ld_gen_q;
  logic                    ld_last_q;
  logic                    ld_valid_q;
  logic                    pipe_hold_q;

  logic [SETS-1:0]                       set_full;
  logic [SETS-1:0]                       set_release;
  logic [SETS-1:0][REGION_BITS-1:0]      set_region;
  logic [SETS-1:0]                       set_gen;
  logic [SETS-1:0][BANKS_PER_SET-1:0]    write_enable;
  logic [7:0]                            write_addr;
  logic [LD_DATA_BITS-1:0]               write_data;
  logic [SETS-1:0][BANKS_PER_SET-1:0]    read_enable;
  logic                                  read_valid;
  logic [SET_BITS-1:0]                   read_set;
  logic [7:0]                            read_addr;
  logic [1:0]                            read_pixel;
  logic [ANGLE_BITS-1:0]                 read_angle;
  logic [WINDOW_BITS-1:0]                read_window;
  logic [SETS-1:0][BANKS_PER_SET-1:0][31:0] bank_data;

  logic                                  pipe_valid;
  logic [5:0]                            pipe_sample;
  logic [WINDOW_BITS-1:0]                pipe_window;
  logic [1:0]                            pipe_pixel;
  logic [REGION_BITS-1:0]                pipe_region;
  logic                                  pipe_gen;
  logic [PIPES_PER_SLICE-1:0][1:0]       pipe_angle;
  logic [PIPES_PER_SLICE-1:0][31:0]      pipe_data;

  logic [PIPES_PER_SLICE-1:0][POWER_BITS-1:0]  sp_power;
  logic [PIPES_PER_SLICE-1:0][BIN_BITS-1:0]    sp_bin;
  logic [PIPES_PER_SLICE-1:0][1:0]             sp_angle;
  logic [PIPES_PER_SLICE-1:0][WINDOW_BITS-1:0] sp_window;
  logic [PIPES_PER_SLICE-1:0][REGION_BITS-1:0] sp_region;
  logic [PIPES_PER_SLICE-1:0]                  sp_gen;
  logic [PIPES_PER_SLICE-1:0]                  sp_valid;

  // Release the reset
  sde_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_sync)
  );

  // Register the input pins
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      ld_valid_q <= 1'b0;
      pipe_hold_q <= 1'b0;
    end else begin
      ld_valid_q <= ld_valid;
      pipe_hold_q <= pipe_hold;
    end
  end

  always_ff @(posedge clk) begin
    ld_data_q <= ld_data;
    ld_region_q <= ld_region;
    ld_gen_q <= ld_gen;
    ld_last_q <= ld_last;
  end

  // Fill the sets
  sde_loader u_loader (
    .clk          (clk),
    .rst_n        (rst_n_sync),
    .scan_en      (scan_en),
    .link_data    (ld_data_q),
    .link_region  (ld_region_q),
    .link_gen     (ld_gen_q),
    .link_last    (ld_last_q),
    .link_valid   (ld_valid_q),
    .set_release  (set_release),
    .set_full     (set_full),
    .set_region   (set_region),
    .set_gen      (set_gen),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .ld_free      (ld_free),
    .sts_busy     (sts_busy)
  );

  // Read the full sets
  sde_sequencer u_sequencer (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .hold        (pipe_hold_q),
    .set_full    (set_full),
    .set_release (set_release),
    .read_valid  (read_valid),
    .read_set    (read_set),
    .read_addr   (read_addr),
    .read_pixel  (read_pixel),
    .read_angle  (read_angle),
    .read_window (read_window),
    .read_enable (read_enable)
  );

  // Banks, pixel * 4 + angle within each set
  for (genvar set = 0; set < SETS; set++) begin : u_set
    for (genvar bank = 0; bank < BANKS_PER_SET; bank++) begin : u_bank
      sde_bank u_ram (
        .clk          (clk),
        .rst_n        (rst_n_sync),
        .scan_en      (scan_en),
        .write_enable (write_enable[set][bank]),
        .write_addr   (write_addr),
        .write_data   (write_data[32 * (bank % ANGLES) +: 32]),
        .read_enable  (read_enable[set][bank]),
        .read_addr    (read_addr),
        .read_data    (bank_data[set][bank])
      );
    end
  end

  // Route the banks to the pipes
  sde_xbar u_xbar (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .bank_data   (bank_data),
    .read_valid  (read_valid),
    .read_set    (read_set),
    .read_pixel  (read_pixel),
    .read_angle  (read_angle),
    .read_window (read_window),
    .set_region  (set_region),
    .set_gen     (set_gen),
    .pipe_valid  (pipe_valid),
    .pipe_sample (pipe_sample),
    .pipe_window (pipe_window),
    .pipe_pixel  (pipe_pixel),
    .pipe_region (pipe_region),
    .pipe_gen    (pipe_gen),
    .pipe_angle  (pipe_angle),
    .pipe_data   (pipe_data)
  );

  // Pipes
  for (genvar pipe = 0; pipe < PIPES_PER_SLICE; pipe++) begin : u_pipe
    sde_pipe u_datapath (
      .clk        (clk),
      .rst_n      (rst_n_sync),
      .scan_en    (scan_en),
      .in_valid   (pipe_valid),
      .in_sample  (pipe_sample),
      .in_data    (pipe_data[pipe]),
      .in_window  (pipe_window),
      .in_angle   (pipe_angle[pipe]),
      .in_pixel   (pipe_pixel),
      .in_region  (pipe_region),
      .in_gen     (pipe_gen),
      .sp_power   (sp_power[pipe]),
      .sp_bin     (sp_bin[pipe]),
      .sp_angle   (sp_angle[pipe]),
      .sp_window  (sp_window[pipe]),
      .sp_region  (sp_region[pipe]),
      .sp_gen     (sp_gen[pipe]),
      .sp_valid   (sp_valid[pipe])
    );
  end

  // Drive the spectrum links
  assign sp0_power = sp_power[0];
  assign sp0_bin = sp_bin[0];
  assign sp0_angle = sp_angle[0];
  assign sp0_window = sp_window[0];
  assign sp0_region = sp_region[0];
  assign sp0_gen = sp_gen[0];
  assign sp0_valid = sp_valid[0];

  if (PIPES_PER_SLICE > 1) begin : g_link1
    assign sp1_power = sp_power[PIPES_PER_SLICE - 1];
    assign sp1_bin = sp_bin[PIPES_PER_SLICE - 1];
    assign sp1_angle = sp_angle[PIPES_PER_SLICE - 1];
    assign sp1_window = sp_window[PIPES_PER_SLICE - 1];
    assign sp1_region = sp_region[PIPES_PER_SLICE - 1];
    assign sp1_gen = sp_gen[PIPES_PER_SLICE - 1];
    assign sp1_valid = sp_valid[PIPES_PER_SLICE - 1];
  end else begin : g_no_link1
    assign sp1_power = '0;
    assign sp1_bin = '0;
    assign sp1_angle = '0;
    assign sp1_window = '0;
    assign sp1_region = '0;
    assign sp1_gen = 1'b0;
    assign sp1_valid = 1'b0;
  end

  assign scan_out = '0;

endmodule
