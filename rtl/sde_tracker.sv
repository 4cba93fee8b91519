// Peak-speed tracker

module sde_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [15:0] in_vx,
  input  logic [15:0] in_vz,
  input  logic        in_saturated,
  input  logic [31:0] in_speed,
  input  logic [12:0] in_region,
  input  logic [5:0]  in_window,
  input  logic [1:0]  in_slice,
  input  logic [3:0]  in_no_flow,

  output logic        trk_clearing,
  input  logic        trk_start,
  input  logic        trk_clear,
  input  logic [12:0] trk_region,
  output logic        trk_done,
  output logic [38:0] trk_word,

  output logic        out_valid,
  output logic [15:0] out_vx,
  output logic [15:0] out_vz,
  output logic        out_saturated,
  output logic        out_peak,
  output logic [12:0] out_region,
  output logic [5:0]  out_window,
  output logic [1:0]  out_slice,
  output logic [3:0]  out_no_flow
);

  logic              clearing;
  logic [10:0]       clear_address;
  logic              read_stage;
  logic              compare_stage;
  logic              pending;
  logic              access_stage1;
  logic              access_stage2;
  logic [2:0]        ram_ce;
  logic [2:0]        ram_we;
  logic [2:0][10:0]  ram_addr;
  logic [2:0][38:0]  ram_wd;
  logic [2:0][38:0]  ram_rd;
  logic              gate_enable;
  logic              gated_clk;

  // gate the stage clock while idle
  assign gate_enable = in_valid || trk_start || clearing || pending || access_stage1 || access_stage2 || trk_done || read_stage || compare_stage || out_valid || (|ram_ce) || !rst_n;

  sde_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // keep region r in macro r / 2048
  sde_tracker_ram u_ram0 (
    .clk     (gated_clk),
    .ce_in   (ram_ce[0]),
    .we_in   (ram_we[0]),
    .addr_in (ram_addr[0]),
    .wd_in   (ram_wd[0]),
    .rd_out  (ram_rd[0])
  );

  sde_tracker_ram u_ram1 (
    .clk     (gated_clk),
    .ce_in   (ram_ce[1]),
    .we_in   (ram_we[1]),
    .addr_in (ram_addr[1]),
    .wd_in   (ram_wd[1]),
    .rd_out  (ram_rd[1])
  );

  sde_tracker_ram u_ram2 (
    .clk     (gated_clk),
    .ce_in   (ram_ce[2]),
    .we_in   (ram_we[2]),
    .addr_in (ram_addr[2]),
    .wd_in   (ram_wd[2]),
    .rd_out  (ram_rd[2])
  );

  // clear every word after reset
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 11'd1;
      if (clear_address == 11'd2047) begin
        clearing <= 1'b0;
      end
    end
  end

  assign trk_clearing = clearing;

  // hold the record during its update
  logic [1:0]  job_macro;
  logic [31:0] job_speed;

  always_ff @(posedge gated_clk) begin
    if (in_valid) begin
      job_macro <= in_region[12:11];
      job_speed <= in_speed;
      out_vx <= in_vx;
      out_vz <= in_vz;
      out_saturated <= in_saturated;
      out_region <= in_region;
      out_window <= in_window;
      out_slice <= in_slice;
      out_no_flow <= in_no_flow;
    end
  end

  // step the update: read in c, compare in c+1, write in c+2
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      read_stage <= 1'b0;
      compare_stage <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      read_stage <= in_valid;
      compare_stage <= read_stage;
      out_valid <= compare_stage;
    end
  end

  // compare with each macro's word, then pick the job's macro
  logic [2:0] raises;
  logic       update;

  always_comb begin
    for (int macro = 0; macro < 3; macro++) begin
      raises[macro] = !ram_rd[macro][38] || job_speed > ram_rd[macro][31:0];
    end
  end

  assign update = compare_stage && !(|out_no_flow) && raises[job_macro];

  always_ff @(posedge gated_clk) begin
    if (compare_stage) begin
      out_peak <= update;
    end
  end

  // An APB access waits while an update of its macro is between its read and its write.
  logic [1:0] access_macro;
  logic       blocked;
  logic       access_go;

  assign access_macro = trk_region[12:11];
  assign blocked = (in_valid && in_region[12:11] == access_macro) || ((read_stage || compare_stage) && job_macro == access_macro);
  assign access_go = pending && !blocked;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      access_stage1 <= 1'b0;
      access_stage2 <= 1'b0;
      trk_done <= 1'b0;
    end else begin
      if (trk_start) begin
        pending <= 1'b1;
      end else if (access_go) begin
        pending <= 1'b0;
      end
      access_stage1 <= access_go;
      access_stage2 <= access_stage1;
      trk_done <= access_stage2;
    end
  end

  // capture the word, or zero for a clear
  logic [38:0] access_word;

  always_comb begin
    case (access_macro)
      2'd0: access_word = ram_rd[0];
      2'd1: access_word = ram_rd[1];
      default: access_word = ram_rd[2];
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (access_stage2) begin
      trk_word <= trk_clear ? 39'd0 : access_word;
    end
  end

  // drive the macro inputs
  always_ff @(posedge gated_clk) begin
    for (int macro = 0; macro < 3; macro++) begin
      if (!rst_n) begin
        ram_ce[macro] <= 1'b0;
        ram_we[macro] <= 1'b0;
      end else if (clearing) begin
        ram_ce[macro] <= 1'b1;
        ram_we[macro] <= 1'b1;
        ram_addr[macro] <= clear_address;
        ram_wd[macro] <= '0;
      end else if (in_valid && in_region[12:11] == macro[1:0]) begin
        ram_ce[macro] <= !(|in_no_flow);
        ram_we[macro] <= 1'b0;
        ram_addr[macro] <= in_region[10:0];
        ram_wd[macro] <= {1'b1, in_window, in_speed};
      end else if (compare_stage && job_macro == macro[1:0]) begin
        ram_ce[macro] <= update;
        ram_we[macro] <= update;
      end else if (access_go && access_macro == macro[1:0]) begin
        ram_ce[macro] <= 1'b1;
        ram_we[macro] <= trk_clear;
        ram_addr[macro] <= trk_region[10:0];
        ram_wd[macro] <= '0;
      end else begin
        ram_ce[macro] <= 1'b0;
        ram_we[macro] <= 1'b0;
      end
    end
  end

endmodule
