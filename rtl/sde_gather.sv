// Window gather for one slice

module sde_gather (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [1:0]      in_valid,
  input  logic [1:0][5:0] in_f,
  input  logic [1:0]      in_no_flow,
  input  logic [1:0][1:0] in_angle,
  input  logic [1:0][5:0] in_window,
  input  logic [1:0][12:0] in_region,
  input  logic [1:0]      in_gen,

  output logic            request,
  input  logic            grant,
  output logic [3:0][5:0] out_f,
  output logic [3:0]      out_no_flow,
  output logic [5:0]      out_window,
  output logic [12:0]     out_region,
  output logic            out_gen
);

  // store each result by its angle
  always_ff @(posedge clk) begin
    for (int angle = 0; angle < 4; angle++) begin
      if (in_valid[1] && in_angle[1] == angle[1:0]) begin
        out_f[angle] <= in_f[1];
        out_no_flow[angle] <= in_no_flow[1];
      end else if (in_valid[0] && in_angle[0] == angle[1:0]) begin
        out_f[angle] <= in_f[0];
        out_no_flow[angle] <= in_no_flow[0];
      end
    end
  end

  // request the solver on angle 3
  logic [1:0] complete;

  assign complete[0] = in_valid[0] && in_angle[0] == 2'd3;
  assign complete[1] = in_valid[1] && in_angle[1] == 2'd3;

  always_ff @(posedge clk) begin
    if (complete[1]) begin
      out_window <= in_window[1];
      out_region <= in_region[1];
      out_gen <= in_gen[1];
    end else if (complete[0]) begin
      out_window <= in_window[0];
      out_region <= in_region[0];
      out_gen <= in_gen[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (|complete) begin
      request <= 1'b1;
    end else if (grant) begin
      request <= 1'b0;
    end
  end

endmodule
