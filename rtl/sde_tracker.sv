// Peak-speed tracker

module sde_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // read request from the solver, a cycle ahead of the record
  input  logic [2:0]  request_select,
  input  logic [10:0] request_address,

  // record from the station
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

  typedef struct packed {
    logic [15:0] vx;
    logic [15:0] vz;
    logic        saturated;
    logic [31:0] speed;
    logic [12:0] region;
    logic [5:0]  window;
    logic [1:0]  slice;
    logic [3:0]  no_flow;
  } record_t;

  logic              clearing;
  logic [10:0]       clear_address;
  logic [2:0]        read_select;
  logic [2:0]        capture_select;
  logic [2:0]        compare_select;
  logic              read_stage;
  logic              capture_stage;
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

  assign read_stage = |read_select;
  assign capture_stage = |capture_select;
  assign compare_stage = |compare_select;

  // gate the stage clock while idle
  assign gate_enable = (|request_select) || trk_start || clearing || pending || access_stage1 || access_stage2 || trk_done || read_stage || capture_stage || compare_stage || out_valid || (|ram_ce) || !rst_n;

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

  // step the update: read in c, capture the word in c+1, compare in c+2, write in c+3
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      read_select <= '0;
      capture_select <= '0;
      compare_select <= '0;
      out_valid <= 1'b0;
    end else begin
      read_select <= request_select;
      capture_select <= read_select;
      compare_select <= capture_select;
      out_valid <= compare_stage;
    end
  end

  // Carry the record along the stages on every edge. The selects say which
  // stage holds a record, so the record itself needs no load enable.
  record_t capture_record;
  record_t compare_record;

  always_ff @(posedge gated_clk) begin
    capture_record <= {in_vx, in_vz, in_saturated, in_speed, in_region, in_window, in_slice, in_no_flow};
    compare_record <= capture_record;
  end

  // Register the word that the update read, so that the macro output meets
  // only a multiplexer before a flop.
  logic [32:0] read_word;
  logic        stored_valid;
  logic [31:0] stored_speed;

  always_comb begin
    read_word = '0;
    for (int macro = 0; macro < 3; macro++) begin
      read_word = read_word | ({33{capture_select[macro]}} & {ram_rd[macro][38], ram_rd[macro][31:0]});
    end
  end

  always_ff @(posedge gated_clk) begin
    {stored_valid, stored_speed} <= read_word;
  end

  // compare with the stored word
  logic faster;
  logic update;

  sde_greater #(.WIDTH(32)) u_faster (
    .a       (compare_record.speed),
    .b       (stored_speed),
    .greater (faster)
  );

  assign update = !(|compare_record.no_flow) && (!stored_valid || faster);

  // hand the record on with its peak flag
  always_ff @(posedge gated_clk) begin
    out_vx <= compare_record.vx;
    out_vz <= compare_record.vz;
    out_saturated <= compare_record.saturated;
    out_peak <= update;
    out_region <= compare_record.region;
    out_window <= compare_record.window;
    out_slice <= compare_record.slice;
    out_no_flow <= compare_record.no_flow;
  end

  // An APB access waits while an update of its macro is between its read and its write.
  logic [1:0] access_macro;
  logic [2:0] busy;
  logic       access_go;

  assign access_macro = trk_region[12:11];
  assign busy = request_select | read_select | capture_select | compare_select;
  assign access_go = pending && !busy[access_macro];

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

  // Drive the macro enables. The sources never meet on one macro: the clearing
  // pass runs alone, updates come four cycles apart and an access waits.
  always_ff @(posedge gated_clk) begin
    for (int macro = 0; macro < 3; macro++) begin
      if (!rst_n) begin
        ram_ce[macro] <= 1'b0;
        ram_we[macro] <= 1'b0;
      end else begin
        ram_ce[macro] <= clearing
                         || request_select[macro]
                         || (compare_select[macro] && update)
                         || (access_go && access_macro == macro[1:0]);
        ram_we[macro] <= clearing
                         || (compare_select[macro] && update)
                         || (access_go && access_macro == macro[1:0] && trk_clear);
      end
    end
  end

  // Load the address and data on every edge, for the access when nothing else claims them.
  always_ff @(posedge gated_clk) begin
    for (int macro = 0; macro < 3; macro++) begin
      if (clearing) begin
        ram_addr[macro] <= clear_address;
      end else if (request_select[macro]) begin
        ram_addr[macro] <= request_address;
      end else if (compare_select[macro]) begin
        ram_addr[macro] <= compare_record.region[10:0];
      end else begin
        ram_addr[macro] <= trk_region[10:0];
      end
      ram_wd[macro] <= compare_select[macro] ? {1'b1, compare_record.window, compare_record.speed} : '0;
    end
  end

endmodule
