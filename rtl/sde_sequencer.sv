// Read sequencer

module sde_sequencer
  import sde_pkg::*;
#(
  localparam int PIPE_ANGLES = ANGLES / PIPES_PER_SLICE,
  localparam int ANGLE_BITS = $clog2(PIPE_ANGLES),
  localparam int SET_BITS = $clog2(SETS)
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               hold,
  input  logic [SETS-1:0]                    set_full,
  output logic [SETS-1:0]                    set_release,
  output logic                               read_valid,
  output logic [SET_BITS-1:0]                read_set,
  output logic [7:0]                         read_addr,
  output logic [1:0]                         read_pixel,
  output logic [ANGLE_BITS-1:0]              read_angle,
  output logic [WINDOW_BITS-1:0]             read_window,
  output logic [SETS-1:0][BANKS_PER_SET-1:0] read_enable
);

  logic [5:0]             sample;
  logic                   boundary;
  logic                   window_end;
  logic                   set_end;
  logic [SET_BITS-1:0]    set_next;
  logic                   start;
  logic [1:0]             pixel_next;
  logic [ANGLE_BITS-1:0]  angle_next;
  logic [WINDOW_BITS-1:0] window_next;

  // Find the stream and window boundaries
  assign boundary = sample == 6'(FFT_POINTS - 1);
  assign window_end = read_valid
                      && boundary
                      && read_pixel == 2'(PIXELS - 1)
                      && read_angle == ANGLE_BITS'(PIPE_ANGLES - 1);
  assign set_end = window_end && read_window == WINDOW_BITS'(WINDOWS - 1);

  // Release the set after its last read
  always_comb begin
    for (int set = 0; set < SETS; set++) begin
      set_release[set] = set_end && read_set == SET_BITS'(set);
    end
  end

  // Start a window only at a boundary and while not held
  assign set_next = set_end ? read_set + 1'b1 : read_set;
  assign start = boundary
                 && (!read_valid || window_end)
                 && set_full[set_next]
                 && !hold;

  // Step pixel, angle and window
  always_comb begin
    pixel_next = read_pixel;
    angle_next = read_angle;
    window_next = read_window;
    if (read_valid && boundary) begin
      pixel_next = read_pixel + 1'b1;
      if (read_pixel == 2'(PIXELS - 1)) begin
        angle_next = read_angle + 1'b1;
        if (read_angle == ANGLE_BITS'(PIPE_ANGLES - 1)) begin
          window_next = set_end ? '0 : read_window + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample <= '0;
      read_valid <= 1'b0;
      read_set <= '0;
      read_pixel <= '0;
      read_angle <= '0;
      read_window <= '0;
      read_addr <= '0;
    end else begin
      sample <= sample + 1'b1;
      read_set <= set_next;
      read_pixel <= pixel_next;
      read_angle <= angle_next;
      read_window <= window_next;
      if (boundary) begin
        read_valid <= (read_valid && !window_end) || start;
        read_addr <= {window_next, 2'b00};
      end else begin
        read_addr <= read_addr + 1'b1;
      end
    end
  end

  // Decode the banks that both pipes read
  always_comb begin
    for (int set = 0; set < SETS; set++) begin
      for (int bank = 0; bank < BANKS_PER_SET; bank++) begin
        read_enable[set][bank] = read_valid
                                 && read_set == SET_BITS'(set)
                                 && read_pixel == 2'(bank / ANGLES)
                                 && read_angle == ANGLE_BITS'((bank % ANGLES) % PIPE_ANGLES);
      end
    end
  end

endmodule
