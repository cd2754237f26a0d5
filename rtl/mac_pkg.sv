// Shared sizes and command word fields of the MAC engine.
package mac_pkg;

  // LANES per tile (7 after trial synthesis; see runs/)
  localparam int LANES = 7;
  localparam int TILES = 8;

  localparam int WGT_BITS = 16 * LANES;
  localparam int WGT_SRAMS = (LANES + 1) / 2;
  localparam int ACC_BITS = 80;

  // COMMAND WORD
  localparam int CMD_LENGTH_LSB = 0;    // length minus one, 8 bits
  localparam int CMD_MODE = 8;          // 0 INT16, 1 FP16
  localparam int CMD_CLEAR = 9;
  localparam int CMD_ACT_BANK = 10;
  localparam int CMD_WGT_BANK = 11;
  localparam int CMD_ACT_RELEASE = 12;
  localparam int CMD_WGT_RELEASE = 13;

endpackage
