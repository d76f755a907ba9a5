// Mesh request port, header pipeline and request-ready control.
module mcs_ingress (
  input  logic            clk,
  input  logic            rst_n,

  // MESH REQUEST PORT
  input  logic            mesh_req_valid,
  output logic            mesh_req_ready,
  input  logic [111:0]    mesh_req_hdr,

  // CONTROL
  input  logic            cfg_valid,
  input  logic            bist_mode_synced,
  input  logic            bist_busy,
  input  logic [1:0][2:0] wbuf_count,

  // ADMISSION (T1)
  output logic            req_valid,
  output logic [1:0]      req_class,
  output logic            req_token,
  output logic            req_subch,
  output logic [7:0]      req_tag,
  input  logic            req_accept,

  // ALLOCATION (T2)
  output logic [1:0]      alloc_valid,

  // ENTRY WRITE (T3)
  output logic [1:0]      wr_valid,
  output logic [1:0]      wr_class,
  output logic [4:0]      wr_bank,
  output logic [17:0]     wr_row,
  output logic [72:0]     wr_hdr,

  output logic            pipe_busy     // a header in T1, T2 or T3
);

  import mcs_pkg::*;

  logic        take;
  logic [72:0] port_hdr;
  logic [72:0] stage2_hdr;
  logic [1:0]  pass_to_stage2;
  logic [1:0]  take_for;
  logic [1:0]  admit_for;                 // header in T1, accepted or not
  logic [3:0]  pending [2];
  logic        ready_next;

  assign take = mesh_req_valid & mesh_req_ready;

  // PORT REGISTER (T1)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      port_hdr <= mesh_req_hdr[HDR_USED_BITS-1:0];
    end
  end

  assign req_class = port_hdr[HDR_CLASS_LSB +: 2];
  assign req_token = port_hdr[HDR_TOKEN];
  assign req_subch = port_hdr[HDR_SUBCH];
  assign req_tag   = port_hdr[HDR_TAG_LSB +: 8];

  // PAYLOAD STAGE (T2)
  assign pass_to_stage2[0] = req_valid & req_accept & ~req_subch;
  assign pass_to_stage2[1] = req_valid & req_accept & req_subch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 2'b00;
    end else begin
      alloc_valid <= pass_to_stage2;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      stage2_hdr <= port_hdr;
    end
  end

  // PAYLOAD STAGE (T3)
  // This register is placed where the header leaves the centre toward the halves.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 2'b00;
    end else begin
      wr_valid <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (|alloc_valid) begin
      wr_hdr <= stage2_hdr;
    end
  end

  assign wr_class = wr_hdr[HDR_CLASS_LSB +: 2];
  assign wr_bank  = wr_hdr[HDR_BANK_LSB +: 5];
  assign wr_row   = wr_hdr[HDR_ROW_LSB +: 18];

  assign pipe_busy = req_valid | (|alloc_valid) | (|wr_valid);

  // REQUEST READY
  // wbuf_count shows the buffer at the end of the previous cycle, so the header in
  // T3 is counted as if it were still on its way. The bound is at most one above
  // the exact count and keeps ready low for at most one extra cycle.
  // The header in T1 counts whether or not it is accepted, so ready does not
  // wait for the admission decision.
  assign take_for[0] = take & ~mesh_req_hdr[HDR_SUBCH];
  assign take_for[1] = take & mesh_req_hdr[HDR_SUBCH];
  assign admit_for[0] = req_valid & ~req_subch;
  assign admit_for[1] = req_valid & req_subch;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      pending[s] = {1'b0, wbuf_count[s]}
                 + {3'b000, wr_valid[s]}
                 + {3'b000, alloc_valid[s]}
                 + {3'b000, admit_for[s]}
                 + {3'b000, take_for[s]};
    end
  end

  assign ready_next = cfg_valid & ~bist_mode_synced & ~bist_busy & (pending[0] <= 4'd3) & (pending[1] <= 4'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mesh_req_ready <= 1'b0;
    end else begin
      mesh_req_ready <= ready_next;
    end
  end

endmodule
