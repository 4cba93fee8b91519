// Top testbench package

package sde_tb_pkg;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_ERRORS = 12'h00C;
  localparam logic [11:0] REG_FLOOR_LO = 12'h010;
  localparam logic [11:0] REG_FLOOR_HI = 12'h014;
  localparam logic [11:0] REG_SHIFT = 12'h018;
  localparam logic [11:0] REG_P_X01 = 12'h020;
  localparam logic [11:0] REG_P_X23 = 12'h024;
  localparam logic [11:0] REG_P_Z01 = 12'h028;
  localparam logic [11:0] REG_P_Z23 = 12'h02C;
  localparam logic [11:0] REG_TRK_READ = 12'h040;
  localparam logic [11:0] REG_TRK_CLEAR = 12'h044;
  localparam logic [11:0] REG_TRK_DATA_LO = 12'h048;
  localparam logic [11:0] REG_TRK_DATA_HI = 12'h04C;

  localparam logic [31:0] ID_VALUE = 32'h5344_4502;

  // register fields
  localparam int CTRL_COMMIT = 0;
  localparam int CTRL_CLEAR_ERRORS = 1;
  localparam int STATUS_SETTINGS_VALID = 0;
  localparam int STATUS_COMMIT_BUSY = 1;
  localparam int STATUS_CORE_RESET = 2;
  localparam int STATUS_CLEARING = 3;
  localparam int STATUS_GENERATION = 4;
  localparam int STATUS_SLICE_BUSY = 8;
  localparam logic [31:0] STATUS_USED = 32'h0000_0F1F;
  localparam logic [31:0] ERRORS_USED = 32'h0000_0007;
  localparam int ERROR_SHORT_BLOCK = 0;
  localparam int ERROR_LONG_BLOCK = 1;
  localparam int ERROR_REGION_RANGE = 2;
  localparam logic [31:0] SHIFT_LIMIT = 32'd8;

  // settings registers in the order of settings.hex, with their used bits
  localparam logic [11:0] SETTINGS_ADDR [7] = '{
    REG_FLOOR_LO, REG_FLOOR_HI, REG_SHIFT, REG_P_X01, REG_P_X23, REG_P_Z01, REG_P_Z23
  };
  localparam logic [31:0] SETTINGS_MASK [7] = '{
    32'hFFFF_FFFF, 32'h0000_FFFF, 32'h0000_000F, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF
  };
  localparam int SETTINGS_SHIFT = 2;

  // block and record sizes
  localparam int BLOCK_BEATS = 1024;
  localparam int WINDOWS = 48;
  localparam int REGIONS = 6144;
  localparam int WINDOW_CYCLES = 512;
  localparam int CLEARING_CYCLES = 2048;
  localparam int REGION_CYCLES_LIMIT = 27033;

  // record fields
  localparam logic [63:0] SLICE_FIELD = 64'h0018_0000_0000_0000;
  localparam logic [63:0] PEAK_FIELD = 64'h0400_0000_0000_0000;

  function automatic int record_region(logic [63:0] record);
    return int'(record[44:32]);
  endfunction

  function automatic int record_window(logic [63:0] record);
    return int'(record[50:45]);
  endfunction

  function automatic int record_slice(logic [63:0] record);
    return int'(record[52:51]);
  endfunction

  function automatic logic [31:0] record_speed(logic [63:0] record);
    int vx;
    int vz;
    vx = int'(signed'(record[15:0]));
    vz = int'(signed'(record[31:16]));
    return 32'(vx * vx) + 32'(vz * vz);
  endfunction

  // Tracker rule: a record with no no-flow flag raises an invalid or smaller word
  function automatic logic tracker_raises(logic [38:0] word, logic [63:0] record);
    if (record[56:53] != 4'b0000)
      return 1'b0;
    return !word[38] || record_speed(record) > word[31:0];
  endfunction

  function automatic logic [38:0] tracker_next(logic [38:0] word, logic [63:0] record);
    if (tracker_raises(word, record))
      return {1'b1, record[50:45], record_speed(record)};
    return word;
  endfunction

endpackage
