// AHB-Lite slave and register file of the scheduler, in the hclk domain.
module mcs_ahb_regs (
  input  logic             hclk,
  input  logic             hresetn,          // synchronous reset, used as it arrives

  // AHB-LITE
  input  logic             ahb_hsel,
  input  logic             ahb_hwrite,
  input  logic             ahb_hready,
  input  logic [11:0]      ahb_haddr,
  input  logic [1:0]       ahb_htrans,
  input  logic [2:0]       ahb_hsize,
  input  logic [31:0]      ahb_hwdata,
  output logic             ahb_hreadyout,
  output logic             ahb_hresp,
  output logic [31:0]      ahb_hrdata,

  // CONFIGURATION
  output logic [55:0]      resv,             // (s, c) in [(4s+c)*7+6 : (4s+c)*7]
  output logic [15:0]      prio,
  output logic [7:0]       shift,
  output logic             cfg_write,        // one cycle, with the new value from the next
  output logic             bist_start,       // one cycle

  // STATUS
  input  logic             cfg_busy,
  input  mcs_pkg::status_t status            // errors are one-cycle events
);

  // REGISTER INDEX (ADDRESS BITS 5:2)
  localparam logic [3:0] REG_ID           = 4'd0;
  localparam logic [3:0] REG_CTRL         = 4'd1;
  localparam logic [3:0] REG_STATUS       = 4'd2;
  localparam logic [3:0] REG_ERROR        = 4'd3;
  localparam logic [3:0] REG_RESV0        = 4'd4;
  localparam logic [3:0] REG_RESV1        = 4'd5;
  localparam logic [3:0] REG_PRIO         = 4'd6;
  localparam logic [3:0] REG_NONE         = 4'd7;
  localparam logic [3:0] REG_BIST_RESULT  = 4'd8;
  localparam logic [3:0] REG_BIST_CYCLES  = 4'd9;
  localparam logic [3:0] REG_ACCEPT_COUNT = 4'd10;
  localparam logic [3:0] REG_RETRY_COUNT  = 4'd11;

  localparam logic [31:0] BLOCK_ID      = 32'h4D43_5301;
  localparam logic [27:0] RESV_DEFAULT  = {4{7'd16}};
  localparam logic [15:0] PRIO_DEFAULT  = 16'h048C;
  localparam logic [7:0]  SHIFT_DEFAULT = 8'hAA;

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp     = 1'b0;

  // ADDRESS PHASE
  logic       take;
  logic [3:0] data_sel;    // register of the transfer in its data phase
  logic       data_write;

  assign take = ahb_hsel & ahb_hready & ahb_htrans[1];

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      data_sel   <= REG_NONE;
      data_write <= 1'b0;
    end else begin
      data_sel   <= (take && ahb_haddr[11:6] == 6'd0) ? ahb_haddr[5:2] : REG_NONE;
      data_write <= take & ahb_hwrite & (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);
    end
  end

  // DATA PHASE WRITES
  logic write_error;
  logic write_resv0;
  logic write_resv1;
  logic write_prio;

  assign write_error = data_write & (data_sel == REG_ERROR);
  assign write_resv0 = data_write & (data_sel == REG_RESV0);
  assign write_resv1 = data_write & (data_sel == REG_RESV1);
  assign write_prio  = data_write & (data_sel == REG_PRIO);

  assign cfg_write  = write_resv0 | write_resv1 | write_prio;
  assign bist_start = data_write & (data_sel == REG_CTRL) & ahb_hwdata[0];

  // A reservation of zero is stored as one, so that every class can still be granted.
  function automatic logic [6:0] resv_field(input logic [6:0] value);
    return (value == 7'd0) ? 7'd1 : value;
  endfunction

  logic [27:0] resv_word;

  assign resv_word = {resv_field(ahb_hwdata[30:24]), resv_field(ahb_hwdata[22:16]), resv_field(ahb_hwdata[14:8]), resv_field(ahb_hwdata[6:0])};

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      resv  <= {2{RESV_DEFAULT}};
      prio  <= PRIO_DEFAULT;
      shift <= SHIFT_DEFAULT;
    end else begin
      if (write_resv0) begin
        resv[27:0] <= resv_word;
      end
      if (write_resv1) begin
        resv[55:28] <= resv_word;
      end
      if (write_prio) begin
        prio  <= ahb_hwdata[15:0];
        shift <= ahb_hwdata[23:16];
      end
    end
  end

  // ERROR, WRITE 1 TO CLEAR
  logic [4:0] error;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      error <= 5'd0;
    end else if (write_error) begin
      error <= (error & ~ahb_hwdata[4:0]) | status.errors;
    end else begin
      error <= error | status.errors;
    end
  end

  // READ DATA
  function automatic logic [31:0] resv_read(input logic [27:0] fields);
    return {1'b0, fields[27:21], 1'b0, fields[20:14], 1'b0, fields[13:7], 1'b0, fields[6:0]};
  endfunction

  always_comb begin
    case (data_sel)
      REG_ID:           ahb_hrdata = BLOCK_ID;
      REG_STATUS:       ahb_hrdata = {27'd0, cfg_busy, |status.bist_fail, status.bist_done, status.bist_busy, status.idle};
      REG_ERROR:        ahb_hrdata = {27'd0, error};
      REG_RESV0:        ahb_hrdata = resv_read(resv[27:0]);
      REG_RESV1:        ahb_hrdata = resv_read(resv[55:28]);
      REG_PRIO:         ahb_hrdata = {8'd0, shift, prio};
      REG_BIST_RESULT:  ahb_hrdata = {status.bist_pass, status.bist_fail};
      REG_BIST_CYCLES:  ahb_hrdata = {18'd0, status.bist_cycles};
      REG_ACCEPT_COUNT: ahb_hrdata = status.accept_count;
      REG_RETRY_COUNT:  ahb_hrdata = status.retry_count;
      default:          ahb_hrdata = 32'd0;
    endcase
  end

endmodule
