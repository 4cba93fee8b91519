// Maximum-frequency finder

module sde_maxfreq (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [47:0]      link_power,
  input  logic [5:0]       link_bin,
  input  logic [1:0]       link_angle,
  input  logic [5:0]       link_window,
  input  logic [12:0]      link_region,
  input  logic             link_gen,
  input  logic             link_valid,

  input  logic [1:0][47:0] cfg_floor,

  output logic             out_valid,
  output logic [5:0]       out_f,
  output logic             out_no_flow,
  output logic [1:0]       out_angle,
  output logic [5:0]       out_window,
  output logic [12:0]      out_region,
  output logic             out_gen
);

  // Register the link at the spine edge. The floor of the link's generation is
  // selected ahead of the register, so that the compare stage has no multiplexer.
  logic        in_valid;
  logic [47:0] in_power;
  logic [47:0] in_floor;
  logic [5:0]  in_bin;
  logic [5:0]  in_magnitude;
  logic        in_positive;
  logic [1:0]  in_angle;
  logic [5:0]  in_window;
  logic [12:0] in_region;
  logic        in_gen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= link_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_power <= link_power;
    in_floor <= cfg_floor[link_gen];
    in_bin <= link_bin;
    in_magnitude <= link_bin[5] ? 6'd0 - link_bin : link_bin;
    in_positive <= !link_bin[5] && (link_bin != 6'd0);
    in_angle <= link_angle;
    in_window <= link_window;
    in_region <= link_region;
    in_gen <= link_gen;
  end

  // Count the bins, restarting at every gap so that a cut spectrum cannot shift the count.
  logic [5:0] bin_count;
  logic       first_bin;
  logic       last_bin;

  always_ff @(posedge clk) begin
    if (!rst_n || !in_valid) begin
      bin_count <= '0;
    end else begin
      bin_count <= bin_count + 6'd1;
    end
  end

  assign first_bin = (bin_count == 6'd0);
  assign last_bin = (bin_count == 6'd63);

  // rank the bin by |f|, power, then sign
  logic        above_floor;
  logic [5:0]  best_magnitude;
  logic [47:0] best_power;
  logic        best_positive;
  logic        best_found;
  logic        better;
  logic        take;

  assign above_floor = in_power > in_floor;
  assign better = {in_magnitude, in_power, in_positive} > {best_magnitude, best_power, best_positive};
  assign take = above_floor && (first_bin || !best_found || better);

  // keep the best bin
  logic [5:0] best_f;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      if (take) begin
        best_found <= 1'b1;
        best_f <= in_bin;
        best_magnitude <= in_magnitude;
        best_power <= in_power;
        best_positive <= in_positive;
      end else if (first_bin) begin
        best_found <= 1'b0;
        best_f <= 6'd0;
      end
    end
  end

  // emit at the 64th bin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid && last_bin;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && last_bin) begin
      out_angle <= in_angle;
      out_window <= in_window;
      out_region <= in_region;
      out_gen <= in_gen;
    end
  end

  assign out_f = best_f;
  assign out_no_flow = !best_found;

endmodule
