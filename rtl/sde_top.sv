// Karst-SDE top level

module sde_top
  import sde_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    pclk,
  input  logic                    presetn,

  // ingest stream
  input  logic [LD_DATA_BITS-1:0] s_axis_tdata,
  input  logic [15:0]             s_axis_tuser,
  input  logic                    s_axis_tlast,
  input  logic                    s_axis_tvalid,
  output logic                    s_axis_tready,

  // velocity records
  output logic [63:0]             m_axis_tdata,
  output logic                    m_axis_tlast,
  output logic                    m_axis_tvalid,
  input  logic                    m_axis_tready,

  // APB
  input  logic [11:0]             apb_paddr,
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [31:0]             apb_pwdata,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,

  // frame bus
  input  logic [FBUS_BITS-1:0]    fbus_in,
  output logic [FBUS_BITS-1:0]    fbus_out,

  // test
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  // loader links, index = slice
  logic [SLICES-1:0][LD_DATA_BITS-1:0] ld_data;
  logic [SLICES-1:0][REGION_BITS-1:0]  ld_region;
  logic [SLICES-1:0]                   ld_gen;
  logic [SLICES-1:0]                   ld_last;
  logic [SLICES-1:0]                   ld_valid;
  logic [SLICES-1:0]                   ld_free;
  logic [SLICES-1:0]                   sts_busy;
  logic                                pipe_hold;

  // spectrum links, index = slice * 2 + pipe
  logic [2*SLICES-1:0][POWER_BITS-1:0]  link_power;
  logic [2*SLICES-1:0][BIN_BITS-1:0]    link_bin;
  logic [2*SLICES-1:0][1:0]             link_angle;
  logic [2*SLICES-1:0][WINDOW_BITS-1:0] link_window;
  logic [2*SLICES-1:0][REGION_BITS-1:0] link_region;
  logic [2*SLICES-1:0]                  link_gen;
  logic [2*SLICES-1:0]                  link_valid;

  // slice scan chains
  logic [SLICES-1:0][SLICE_SCAN_CHAINS-1:0] slice_scan_out;

  // frame bus
  logic [FBUS_BITS-1:0] fbus_stage1;
  logic [FBUS_BITS-1:0] fbus_stage2;

  sde_spine u_spine (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_region (s_axis_tuser[REGION_BITS-1:0]),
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
    .ld_data       (ld_data),
    .ld_region     (ld_region),
    .ld_gen        (ld_gen),
    .ld_last       (ld_last),
    .ld_valid      (ld_valid),
    .ld_free       (ld_free),
    .pipe_hold     (pipe_hold),
    .sts_busy      (sts_busy),
    .link_power    (link_power),
    .link_bin      (link_bin),
    .link_angle    (link_angle),
    .link_window   (link_window),
    .link_region   (link_region),
    .link_gen      (link_gen),
    .link_valid    (link_valid)
  );

  // slice NW, index 0
  sde_slice u_slice_nw (
    .clk        (clk),
    .rst_n      (rst_n),
    .ld_data    (ld_data[0]),
    .ld_region  (ld_region[0]),
    .ld_gen     (ld_gen[0]),
    .ld_last    (ld_last[0]),
    .ld_valid   (ld_valid[0]),
    .ld_free    (ld_free[0]),
    .pipe_hold  (pipe_hold),
    .sp0_power  (link_power[0]),
    .sp0_bin    (link_bin[0]),
    .sp0_angle  (link_angle[0]),
    .sp0_window (link_window[0]),
    .sp0_region (link_region[0]),
    .sp0_gen    (link_gen[0]),
    .sp0_valid  (link_valid[0]),
    .sp1_power  (link_power[1]),
    .sp1_bin    (link_bin[1]),
    .sp1_angle  (link_angle[1]),
    .sp1_window (link_window[1]),
    .sp1_region (link_region[1]),
    .sp1_gen    (link_gen[1]),
    .sp1_valid  (link_valid[1]),
    .sts_busy   (sts_busy[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[SLICE_SCAN_CHAINS-1:0]),
    .scan_out   (slice_scan_out[0])
  );

  // slice NE, index 1
  sde_slice u_slice_ne (
    .clk        (clk),
    .rst_n      (rst_n),
    .ld_data    (ld_data[1]),
    .ld_region  (ld_region[1]),
    .ld_gen     (ld_gen[1]),
    .ld_last    (ld_last[1]),
    .ld_valid   (ld_valid[1]),
    .ld_free    (ld_free[1]),
    .pipe_hold  (pipe_hold),
    .sp0_power  (link_power[2]),
    .sp0_bin    (link_bin[2]),
    .sp0_angle  (link_angle[2]),
    .sp0_window (link_window[2]),
    .sp0_region (link_region[2]),
    .sp0_gen    (link_gen[2]),
    .sp0_valid  (link_valid[2]),
    .sp1_power  (link_power[3]),
    .sp1_bin    (link_bin[3]),
    .sp1_angle  (link_angle[3]),
    .sp1_window (link_window[3]),
    .sp1_region (link_region[3]),
    .sp1_gen    (link_gen[3]),
    .sp1_valid  (link_valid[3]),
    .sts_busy   (sts_busy[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (slice_scan_out[0]),
    .scan_out   (slice_scan_out[1])
  );

  // slice SW, index 2
  sde_slice u_slice_sw (
    .clk        (clk),
    .rst_n      (rst_n),
    .ld_data    (ld_data[2]),
    .ld_region  (ld_region[2]),
    .ld_gen     (ld_gen[2]),
    .ld_last    (ld_last[2]),
    .ld_valid   (ld_valid[2]),
    .ld_free    (ld_free[2]),
    .pipe_hold  (pipe_hold),
    .sp0_power  (link_power[4]),
    .sp0_bin    (link_bin[4]),
    .sp0_angle  (link_angle[4]),
    .sp0_window (link_window[4]),
    .sp0_region (link_region[4]),
    .sp0_gen    (link_gen[4]),
    .sp0_valid  (link_valid[4]),
    .sp1_power  (link_power[5]),
    .sp1_bin    (link_bin[5]),
    .sp1_angle  (link_angle[5]),
    .sp1_window (link_window[5]),
    .sp1_region (link_region[5]),
    .sp1_gen    (link_gen[5]),
    .sp1_valid  (link_valid[5]),
    .sts_busy   (sts_busy[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[TOP_SCAN_CHAINS-1:SLICE_SCAN_CHAINS]),
    .scan_out   (slice_scan_out[2])
  );

  // slice SE, index 3
  sde_slice u_slice_se (
    .clk        (clk),
    .rst_n      (rst_n),
    .ld_data    (ld_data[3]),
    .ld_region  (ld_region[3]),
    .ld_gen     (ld_gen[3]),
    .ld_last    (ld_last[3]),
    .ld_valid   (ld_valid[3]),
    .ld_free    (ld_free[3]),
    .pipe_hold  (pipe_hold),
    .sp0_power  (link_power[6]),
    .sp0_bin    (link_bin[6]),
    .sp0_angle  (link_angle[6]),
    .sp0_window (link_window[6]),
    .sp0_region (link_region[6]),
    .sp0_gen    (link_gen[6]),
    .sp0_valid  (link_valid[6]),
    .sp1_power  (link_power[7]),
    .sp1_bin    (link_bin[7]),
    .sp1_angle  (link_angle[7]),
    .sp1_window (link_window[7]),
    .sp1_region (link_region[7]),
    .sp1_gen    (link_gen[7]),
    .sp1_valid  (link_valid[7]),
    .sts_busy   (sts_busy[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (slice_scan_out[2]),
    .scan_out   (slice_scan_out[3])
  );

  // frame-bus stations: north strip, spine, south strip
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

  // Tie the top scan outputs low until the flow stitches the chains. The
  // slice chains run NW to NE and SW to SE, so the NE and SE ends are open.
  assign scan_out = '0;

  // tuser[15:13] carry nothing
  logic unused_inputs;
  assign unused_inputs = ^{s_axis_tuser[15:REGION_BITS], slice_scan_out[1], slice_scan_out[3]};

endmodule
