// Column command build and port register of one subchannel.
module mcs_cmd_out (
  input  logic          clk,
  input  logic          rst_n,

  // SEQUENCER
  output logic          seq_cmd_valid,
  input  logic          seq_cmd_ready,
  output logic [71:0]   seq_cmd,

  // PICK IN P2
  input  logic          pick_valid,
  input  logic [5:0]    pick_index,
  input  logic          pick_hit,
  output logic          pick_advance,    // P2 may leave, the port register is free for P3

  // PICK IN P3
  output logic          pick_landing,
  input  logic          fwd_hit,
  input  logic [72:0]   fwd_hdr,
  input  logic [72:0]   read_hdr,
  input  logic [4:0]    pick_bank,
  input  logic [17:0]   pick_row,
  input  logic [1:0]    pick_class,

  // SLOT FREE
  output logic          free_valid,
  output logic [5:0]    free_index,
  output logic [1:0]    free_class,
  output logic [2:0]    free_group,

  // BACK END STATE
  input  logic          entries_waiting,
  output logic          be_idle
);

  import mcs_pkg::*;

  logic          taken;
  logic          landing;      // P3, the command is written to the port register
  logic [72:0]   header;

  logic [3:0]    cmd_opcode;
  logic [4:0]    cmd_bank;
  logic [17:0]   cmd_row;
  logic [10:0]   cmd_column;
  logic [7:0]    cmd_tag;
  logic          cmd_hit;
  logic [1:0]    cmd_class;
  logic [7:0]    cmd_source;
  logic [14:0]   cmd_sideband;
  logic [5:0]    cmd_index;

  assign taken = seq_cmd_valid && seq_cmd_ready;

  // P2 leaves only when the port register will be empty for P3, so a
  // command never waits anywhere but at the port.
  assign pick_advance = pick_valid && (!seq_cmd_valid || seq_cmd_ready);

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_cmd_valid <= 1'b0;
      landing <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      landing <= pick_advance;
      free_valid <= taken;
      if (landing) begin
        seq_cmd_valid <= 1'b1;
      end else if (taken) begin
        seq_cmd_valid <= 1'b0;
      end
    end
  end

  assign pick_landing = landing;

  // COMMAND FIELDS
  assign header = fwd_hit ? fwd_hdr : read_hdr;

  always_ff @(posedge clk) begin
    if (landing) begin
      cmd_opcode <= header[HDR_OPCODE_LSB +: 4];
      cmd_column <= header[HDR_COLUMN_LSB +: 11];
      cmd_tag <= header[HDR_TAG_LSB +: 8];
      cmd_source <= header[HDR_SOURCE_LSB +: 8];
      cmd_sideband <= header[HDR_SIDE_LSB +: 15];
      cmd_bank <= pick_bank;
      cmd_row <= pick_row;
      cmd_hit <= pick_hit;
      cmd_class <= pick_class;
      cmd_index <= pick_index;
    end
  end

  always_comb begin
    seq_cmd = '0;
    seq_cmd[CMD_OPCODE_LSB +: 4] = cmd_opcode;
    seq_cmd[CMD_BANK_LSB +: 5] = cmd_bank;
    seq_cmd[CMD_ROW_LSB +: 18] = cmd_row;
    seq_cmd[CMD_COLUMN_LSB +: 11] = cmd_column;
    seq_cmd[CMD_TAG_LSB +: 8] = cmd_tag;
    seq_cmd[CMD_ROW_HIT] = cmd_hit;
    seq_cmd[CMD_CLASS_LSB +: 2] = cmd_class;
    seq_cmd[CMD_SOURCE_LSB +: 8] = cmd_source;
    seq_cmd[CMD_SIDE_LSB +: 15] = cmd_sideband;
  end

  // SLOT FREE
  // The port register still holds the taken command in the cycle after, since
  // the next command lands at the end of that cycle at the earliest.
  assign free_index = cmd_index;
  assign free_class = cmd_class;
  assign free_group = cmd_bank[4:2];

  // IDLE
  always_ff @(posedge clk) begin
    be_idle <= !entries_waiting && !pick_valid && !landing && !seq_cmd_valid;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(landing && seq_cmd_valid));
      assert (!(landing && pick_valid));
    end
  end

endmodule
