// Velocity solver

module sde_solver (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [3:0]                 request,
  output logic [3:0]                 grant,
  input  logic [3:0][3:0][5:0]       in_f,
  input  logic [3:0][3:0]            in_no_flow,
  input  logic [3:0][5:0]            in_window,
  input  logic [3:0][12:0]           in_region,
  input  logic [3:0]                 in_gen,

  input  logic [1:0][1:0][3:0][15:0] cfg_p,
  input  logic [1:0][3:0]            cfg_shift,

  output logic [2:0]                 out_select,
  output logic [15:0]                out_vx,
  output logic [15:0]                out_vz,
  output logic                       out_saturated,
  output logic [31:0]                out_speed,
  output logic [12:0]                out_region,
  output logic [5:0]                 out_window,
  output logic [1:0]                 out_slice,
  output logic [3:0]                 out_no_flow
);

  logic       valid1;
  logic       valid2;
  logic       valid3;
  logic       valid4;
  logic       valid5;
  logic [1:0] spacing;
  logic       gate_enable;
  logic       gated_clk;

  // gate the stage clock while idle
  assign gate_enable = (|request) || valid1 || valid2 || valid3 || valid4 || valid5 || (|out_select) || (spacing != 2'd0) || !rst_n;

  sde_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // pick a slice round-robin
  logic [1:0] last_slice;
  logic [1:0] winner;
  logic       issue;

  always_comb begin
    winner = last_slice;
    issue = 1'b0;
    for (int step = 1; step <= 4; step++) begin
      if (!issue && request[last_slice + 2'(step)]) begin
        winner = last_slice + 2'(step);
        issue = 1'b1;
      end
    end
    if (spacing != 2'd0) begin
      issue = 1'b0;
    end
  end

  always_comb begin
    grant = '0;
    grant[winner] = issue;
  end

  // Issue at most every fourth cycle, because the tracker takes four cycles an update.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      last_slice <= 2'd0;
      spacing <= 2'd0;
    end else if (issue) begin
      last_slice <= winner;
      spacing <= 2'd3;
    end else if (spacing != 2'd0) begin
      spacing <= spacing - 2'd1;
    end
  end

  // select the operands
  logic [3:0][5:0]  f1;
  logic [3:0][15:0] p_x1;
  logic [3:0][15:0] p_z1;
  logic [3:0]       shift1;
  logic [12:0]      region1;
  logic [5:0]       window1;
  logic [1:0]       slice1;
  logic [3:0]       no_flow1;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
    end else begin
      valid1 <= issue;
    end
  end

  // Load the operands on every edge, qualified by valid1, to keep the grant off a wide enable.
  always_ff @(posedge gated_clk) begin
    f1 <= in_f[winner];
    p_x1 <= cfg_p[in_gen[winner]][0];
    p_z1 <= cfg_p[in_gen[winner]][1];
    shift1 <= cfg_shift[in_gen[winner]];
    region1 <= in_region[winner];
    window1 <= in_window[winner];
    slice1 <= winner;
    no_flow1 <= in_no_flow[winner];
  end

  // Multiply with f split at bit 3, so that each product fits one stage.
  logic [3:0][18:0]   low_x2;
  logic [3:0][18:0]   high_x2;
  logic [3:0][18:0]   low_z2;
  logic [3:0][18:0]   high_z2;
  logic [14:0]        half2;
  logic [3:0]         shift2;
  logic [12:0]        region2;
  logic [5:0]         window2;
  logic [1:0]         slice2;
  logic [3:0]         no_flow2;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int angle = 0; angle < 4; angle++) begin
      low_x2[angle] <= signed'(p_x1[angle]) * signed'({1'b0, f1[angle][2:0]});
      high_x2[angle] <= signed'(p_x1[angle]) * signed'(f1[angle][5:3]);
      low_z2[angle] <= signed'(p_z1[angle]) * signed'({1'b0, f1[angle][2:0]});
      high_z2[angle] <= signed'(p_z1[angle]) * signed'(f1[angle][5:3]);
    end
    half2 <= (shift1 == 4'd0) ? 15'd0 : 15'd1 << (shift1 - 4'd1);
    shift2 <= shift1;
    region2 <= region1;
    window2 <= window1;
    slice2 <= slice1;
    no_flow2 <= no_flow1;
  end

  // add the products and half a step
  logic signed [24:0] sum_x;
  logic signed [24:0] sum_z;
  logic signed [24:0] rounded_x3;
  logic signed [24:0] rounded_z3;
  logic [8:0]         shift_select_x3;
  logic [8:0]         shift_select_z3;
  logic [7:0]         shift_mask3;
  logic [12:0]        region3;
  logic [5:0]         window3;
  logic [1:0]         slice3;
  logic [3:0]         no_flow3;

  always_comb begin
    sum_x = 25'(signed'({1'b0, half2}));
    sum_z = 25'(signed'({1'b0, half2}));
    for (int angle = 0; angle < 4; angle++) begin
      sum_x = sum_x + 25'(signed'(low_x2[angle])) + (25'(signed'(high_x2[angle])) <<< 3);
      sum_z = sum_z + 25'(signed'(low_z2[angle])) + (25'(signed'(high_z2[angle])) <<< 3);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
    end else begin
      valid3 <= valid2;
    end
  end

  always_ff @(posedge gated_clk) begin
    rounded_x3 <= sum_x;
    rounded_z3 <= sum_z;
    // Decode the shift one-hot, with a copy for each part to halve the select
    // fan-out, and as a mask of the low s bits for the range check.
    shift_select_x3 <= 9'd1 << shift2;
    shift_select_z3 <= 9'd1 << shift2;
    shift_mask3 <= 8'((9'd1 << shift2) - 9'd1);
    region3 <= region2;
    window3 <= window2;
    slice3 <= slice2;
    no_flow3 <= no_flow2;
  end

  // shift and saturate
  logic signed [15:0] v_x;
  logic signed [15:0] v_z;
  logic               saturated_x;
  logic               saturated_z;
  logic signed [15:0] v_x4;
  logic signed [15:0] v_z4;
  logic               saturated4;
  logic [12:0]        region4;
  logic [5:0]         window4;
  logic [1:0]         slice4;
  logic [3:0]         no_flow4;

  sde_solver_round u_round_x (
    .value        (rounded_x3),
    .shift_select (shift_select_x3),
    .shift_mask   (shift_mask3),
    .result       (v_x),
    .saturated    (saturated_x)
  );

  sde_solver_round u_round_z (
    .value        (rounded_z3),
    .shift_select (shift_select_z3),
    .shift_mask   (shift_mask3),
    .result       (v_z),
    .saturated    (saturated_z)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      valid4 <= 1'b0;
    end else begin
      valid4 <= valid3;
    end
  end

  always_ff @(posedge gated_clk) begin
    v_x4 <= v_x;
    v_z4 <= v_z;
    saturated4 <= saturated_x || saturated_z;
    region4 <= region3;
    window4 <= window3;
    slice4 <= slice3;
    no_flow4 <= no_flow3;
  end

  // Square each part by its upper and lower byte, so that the squares fit two stages.
  logic signed [15:0] upper_x5;
  logic signed [16:0] cross_x5;
  logic [15:0]        lower_x5;
  logic signed [15:0] upper_z5;
  logic signed [16:0] cross_z5;
  logic [15:0]        lower_z5;
  logic signed [15:0] v_x5;
  logic signed [15:0] v_z5;
  logic               saturated5;
  logic [12:0]        region5;
  logic [5:0]         window5;
  logic [1:0]         slice5;
  logic [3:0]         no_flow5;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      valid5 <= 1'b0;
    end else begin
      valid5 <= valid4;
    end
  end

  always_ff @(posedge gated_clk) begin
    upper_x5 <= signed'(v_x4[15:8]) * signed'(v_x4[15:8]);
    cross_x5 <= signed'(v_x4[15:8]) * signed'({1'b0, v_x4[7:0]});
    lower_x5 <= v_x4[7:0] * v_x4[7:0];
    upper_z5 <= signed'(v_z4[15:8]) * signed'(v_z4[15:8]);
    cross_z5 <= signed'(v_z4[15:8]) * signed'({1'b0, v_z4[7:0]});
    lower_z5 <= v_z4[7:0] * v_z4[7:0];
    v_x5 <= v_x4;
    v_z5 <= v_z4;
    saturated5 <= saturated4;
    region5 <= region4;
    window5 <= window4;
    slice5 <= slice4;
    no_flow5 <= no_flow4;
  end

  // add the squares, v^2 = upper * 2^16 + cross * 2^9 + lower
  logic signed [33:0] speed;

  always_comb begin
    speed = (34'(upper_x5) <<< 16) + (34'(cross_x5) <<< 9) + 34'(signed'({1'b0, lower_x5}));
    speed = speed + (34'(upper_z5) <<< 16) + (34'(cross_z5) <<< 9) + 34'(signed'({1'b0, lower_z5}));
  end

  // Mark each record valid for its tracker macro, one-hot, so that the tracker
  // can start its read from here while the record crosses the station.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      out_select <= '0;
    end else begin
      for (int macro = 0; macro < 3; macro++) begin
        out_select[macro] <= valid5 && region5[12:11] == macro[1:0];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    out_speed <= speed[31:0];
    out_vx <= v_x5;
    out_vz <= v_z5;
    out_saturated <= saturated5;
    out_region <= region5;
    out_window <= window5;
    out_slice <= slice5;
    out_no_flow <= no_flow5;
  end

endmodule
