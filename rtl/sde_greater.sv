// Unsigned greater-than compare

module sde_greater #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic             greater
);

  // Compare nibbles, then fold the results pairwise toward the top nibble.
  // Written as a tree on purpose: synthesis builds a plain compare as a slow
  // chain wherever its estimate shows slack, and placement wires then take
  // that slack away.
  localparam int GROUPS = (WIDTH + 3) / 4;
  localparam int LEVELS = $clog2(GROUPS);

  logic [4*GROUPS-1:0]             a_wide;
  logic [4*GROUPS-1:0]             b_wide;
  logic [LEVELS:0][GROUPS-1:0]     above;
  logic [LEVELS:0][GROUPS-1:0]     equal;

  assign a_wide = (4 * GROUPS)'(a);
  assign b_wide = (4 * GROUPS)'(b);

  always_comb begin
    above = '0;
    equal = '0;
    for (int group = 0; group < GROUPS; group++) begin
      above[0][group] = a_wide[4*group +: 4] > b_wide[4*group +: 4];
      equal[0][group] = a_wide[4*group +: 4] == b_wide[4*group +: 4];
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int group = 0; group < GROUPS; group++) begin
        if (group % (2 << level) == 0 && group + (1 << level) < GROUPS) begin
          above[level+1][group] = above[level][group + (1 << level)] || (equal[level][group + (1 << level)] && above[level][group]);
          equal[level+1][group] = equal[level][group + (1 << level)] && equal[level][group];
        end else begin
          above[level+1][group] = above[level][group];
          equal[level+1][group] = equal[level][group];
        end
      end
    end
  end

  assign greater = above[LEVELS][0];

endmodule
