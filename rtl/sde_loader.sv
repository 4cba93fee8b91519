// Bank loader

module sde_loader
  import sde_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [LD_DATA_BITS-1:0]             link_data,
  input  logic [REGION_BITS-1:0]              link_region,
  input  logic                                link_gen,
  input  logic                                link_last,
  input  logic                                link_valid,
  input  logic [SETS-1:0]                     set_release,
  output logic [SETS-1:0]                     set_full,
  output logic [SETS-1:0][REGION_BITS-1:0]    set_region,
  output logic [SETS-1:0]                     set_gen,
  output logic [SETS-1:0][BANKS_PER_SET-1:0]  write_enable,
  output logic [7:0]                          write_addr,
  output logic [LD_DATA_BITS-1:0]             write_data,
  output logic                                ld_free,
  output logic                                sts_busy
);

  localparam int SET_BITS = $clog2(SETS);
  localparam int BEAT_BITS = $clog2(BLOCK_BEATS);
  localparam int SETTLE_BITS = $clog2(FREE_DELAY);

  logic                   write_clk;
  logic [BEAT_BITS-1:0]   beat;
  logic                   overflow;
  logic                   block_end;
  logic                   block_good;
  logic [SET_BITS-1:0]    fill_set;
  logic [1:0]             credits;
  logic [1:0]             credits_next;
  logic [SETTLE_BITS-1:0] settle;
  logic                   settled;
  logic                   free_issue;

  // Gate the write path
  sde_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (link_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  // Count beats of the block
  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      beat <= '0;
      overflow <= 1'b0;
    end else if (link_last) begin
      beat <= '0;
      overflow <= 1'b0;
    end else begin
      beat <= beat + 1'b1;
      overflow <= overflow | (beat == BEAT_BITS'(BLOCK_BEATS - 1));
    end
  end

  // Hold the beat for the banks
  always_ff @(posedge write_clk) begin
    write_data <= link_data;
  end

  // Decode the four banks of this beat
  always_comb begin
    for (int set = 0; set < SETS; set++) begin
      for (int bank = 0; bank < BANKS_PER_SET; bank++) begin
        write_enable[set][bank] = link_valid
                                  && !overflow
                                  && fill_set == SET_BITS'(set)
                                  && beat[BEAT_BITS-1 -: 2] == 2'(bank / ANGLES);
      end
    end
  end

  assign write_addr = beat[7:0];

  // Check the block length at its last beat
  assign block_end = link_valid && link_last;
  assign block_good = block_end && !overflow && beat == BEAT_BITS'(BLOCK_BEATS - 1);

  // Hand full sets to the sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_set <= '0;
      set_full <= '0;
    end else begin
      for (int set = 0; set < SETS; set++) begin
        if (block_good && fill_set == SET_BITS'(set)) begin
          set_full[set] <= 1'b1;
        end else if (set_release[set]) begin
          set_full[set] <= 1'b0;
        end
      end
      if (block_good) begin
        fill_set <= fill_set + 1'b1;
      end
    end
  end

  // Keep the tags of each set
  always_ff @(posedge clk) begin
    for (int set = 0; set < SETS; set++) begin
      if (block_good && fill_set == SET_BITS'(set)) begin
        set_region[set] <= link_region;
        set_gen[set] <= link_gen;
      end
    end
  end

  // Wait before the first credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (!settled) begin
      settle <= settle + 1'b1;
    end
  end

  assign settled = settle == SETTLE_BITS'(FREE_DELAY - 1);

  // Count credits owed to the spine
  // The count starts at one credit for each set. Pulses are kept one cycle
  // apart so that the spine sees every credit as a separate rising edge.
  assign free_issue = settled && credits != 2'd0 && !ld_free;

  always_comb begin
    credits_next = credits;
    if (block_end && !block_good) begin
      credits_next = credits_next + 2'd1;
    end
    if (|set_release) begin
      credits_next = credits_next + 2'd1;
    end
    if (free_issue) begin
      credits_next = credits_next - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 2'(SETS);
      ld_free <= 1'b0;
      sts_busy <= 1'b0;
    end else begin
      credits <= credits_next;
      ld_free <= free_issue;
      sts_busy <= |set_full;
    end
  end

  // Credits keep beats away from a set that is not free
  assert property (@(posedge clk) disable iff (!rst_n) link_valid |-> !set_full[fill_set]);

endmodule
