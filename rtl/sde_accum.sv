// Pixel accumulator

module sde_accum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_valid,
  input  logic [5:0]  read_bin,
  input  logic [1:0]  read_pixel,
  input  logic [43:0] power,
  output logic        sum_valid,
  output logic        sum_last_pixel,
  output logic [5:0]  sum_bin,
  output logic [47:0] sum,
  output logic        busy
);

  // The power arrives four cycles after its bin, and a read takes three
  localparam int POWER_STAGES = 4;
  localparam logic [1:0] FIRST_PIXEL = 2'd0;
  localparam logic [1:0] LAST_PIXEL = 2'd3;

  logic [POWER_STAGES-1:0] valid_pipe;
  logic [5:0]              bin_pipe [POWER_STAGES];
  logic [1:0]              pixel_pipe [POWER_STAGES];
  logic                    ram_read_enable;
  logic [5:0]              ram_read_address;
  logic [47:0]             ram_read_data;
  logic [47:0]             partial_sum;
  logic [1:0]              sum_pixel;
  logic                    ram_write_enable;
  logic [5:0]              ram_write_address;
  logic [47:0]             ram_write_data;

  // Carry each bin along with its power
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[POWER_STAGES-2:0], read_valid};
    end
  end

  always_ff @(posedge clk) begin
    bin_pipe[0] <= read_bin;
    pixel_pipe[0] <= read_pixel;
    for (int i = 1; i < POWER_STAGES; i++) begin
      bin_pipe[i] <= bin_pipe[i - 1];
      pixel_pipe[i] <= pixel_pipe[i - 1];
    end
  end

  // Read the partial sum, which pixel 0 does not need
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_read_enable <= 1'b0;
    end else begin
      ram_read_enable <= valid_pipe[0] && pixel_pipe[0] != FIRST_PIXEL;
    end
  end

  always_ff @(posedge clk) begin
    ram_read_address <= bin_pipe[0];
    partial_sum <= ram_read_data;
  end

  // Add this pixel's power
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= valid_pipe[POWER_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    sum_pixel <= pixel_pipe[POWER_STAGES-1];
    sum_bin <= bin_pipe[POWER_STAGES-1];
    if (pixel_pipe[POWER_STAGES-1] == FIRST_PIXEL) begin
      sum <= 48'(power);
    end else begin
      sum <= partial_sum + 48'(power);
    end
  end

  assign sum_last_pixel = sum_pixel == LAST_PIXEL;

  // Write back every pixel but the last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_write_enable <= 1'b0;
    end else begin
      ram_write_enable <= sum_valid && sum_pixel != LAST_PIXEL;
    end
  end

  always_ff @(posedge clk) begin
    ram_write_address <= sum_bin;
    ram_write_data <= sum;
  end

  sde_accum_ram u_ram (
    .clk           (clk),
    .read_enable   (ram_read_enable),
    .read_address  (ram_read_address),
    .read_data     (ram_read_data),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (ram_write_data)
  );

  assign busy = |valid_pipe | sum_valid | ram_write_enable;

endmodule
