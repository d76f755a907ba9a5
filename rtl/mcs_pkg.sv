// Shared field positions and bundles of the scheduler.
package mcs_pkg;

  // REQUEST HEADER FIELDS
  localparam int HDR_OPCODE_LSB  = 0;
  localparam int HDR_CLASS_LSB   = 4;
  localparam int HDR_TOKEN       = 6;
  localparam int HDR_SUBCH       = 7;
  localparam int HDR_BANK_LSB    = 8;   // {bank group, bank}
  localparam int HDR_ROW_LSB     = 13;
  localparam int HDR_COLUMN_LSB  = 31;
  localparam int HDR_SOURCE_LSB  = 42;
  localparam int HDR_TAG_LSB     = 50;
  localparam int HDR_SIDE_LSB    = 58;
  localparam int HDR_USED_BITS   = 73;  // bits above are reserved

  // COMMAND FIELDS
  localparam int CMD_OPCODE_LSB  = 0;
  localparam int CMD_BANK_LSB    = 4;   // {bank group, bank}
  localparam int CMD_ROW_LSB     = 9;
  localparam int CMD_COLUMN_LSB  = 27;
  localparam int CMD_TAG_LSB     = 38;
  localparam int CMD_ROW_HIT     = 46;
  localparam int CMD_CLASS_LSB   = 47;
  localparam int CMD_SOURCE_LSB  = 49;
  localparam int CMD_SIDE_LSB    = 57;

  // SIZES
  localparam int ENTRIES         = 64;  // macro depth, whatever QUEUE_DEPTH is
  localparam int AGE_BITS        = 7;
  localparam int WBUF_DEPTH      = 2;

  // MBIST BROADCAST
  typedef struct packed {
    logic       clear;     // start of a run, clears the sticky fail flags
    logic       active;    // collars own the macros
    logic       ce;
    logic       we;
    logic       compare;   // check the read data of this access
    logic       pattern;   // solid background value
    logic       checkerboard;   // checkerboard background
    logic [7:0] addr;
  } bist_bus_t;

  // STATUS TOWARD HCLK
  typedef struct packed {
    logic        idle;
    logic        bist_busy;
    logic        bist_done;
    logic [15:0] bist_fail;
    logic [15:0] bist_pass;
    logic [13:0] bist_cycles;
    logic [31:0] accept_count;
    logic [31:0] retry_count;
    logic [4:0]  errors;   // events, collected until transferred
  } status_t;

endpackage
