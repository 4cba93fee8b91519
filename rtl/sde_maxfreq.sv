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

  // Rank each bin a stage ahead of the choice, against both values that the
  // best can hold by then: the best so far, or the bin just before it. The
  // choice is then a multiplexer, with no compare in its loop.
  logic [54:0] in_key;
  logic [54:0] rank_key;
  logic [54:0] best_key;
  logic        above_floor;
  logic        beats_previous;
  logic        beats_best;
  logic        rank_valid;
  logic [5:0]  rank_bin;
  logic        rank_first;
  logic        rank_last;
  logic        rank_above;
  logic        rank_beats_previous;
  logic        rank_beats_best;

  // order bins by |f|, then power, then sign
  assign in_key = {in_magnitude, in_power, in_positive};

  sde_greater #(.WIDTH(48)) u_above_floor (
    .a       (in_power),
    .b       (in_floor),
    .greater (above_floor)
  );

  sde_greater #(.WIDTH(55)) u_beats_previous (
    .a       (in_key),
    .b       (rank_key),
    .greater (beats_previous)
  );

  sde_greater #(.WIDTH(55)) u_beats_best (
    .a       (in_key),
    .b       (best_key),
    .greater (beats_best)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank_valid <= 1'b0;
    end else begin
      rank_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    rank_key <= in_key;
    rank_bin <= in_bin;
    rank_first <= first_bin;
    rank_last <= last_bin;
    rank_above <= above_floor;
    rank_beats_previous <= beats_previous;
    rank_beats_best <= beats_best;
  end

  // keep the best bin
  logic       best_found;
  logic [5:0] best_f;
  logic       took_previous;
  logic       better;
  logic       take;

  assign better = took_previous ? rank_beats_previous : rank_beats_best;
  assign take = rank_valid && rank_above && (rank_first || !best_found || better);

  always_ff @(posedge clk) begin
    took_previous <= take;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      best_found <= 1'b1;
      best_f <= rank_bin;
      best_key <= rank_key;
    end else if (rank_valid && rank_first) begin
      best_found <= 1'b0;
      best_f <= 6'd0;
    end
  end

  // emit after the 64th bin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= rank_valid && rank_last;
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
