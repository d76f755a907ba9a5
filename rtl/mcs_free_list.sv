// Free-entry vector and entry allocation of one subchannel.
module mcs_free_list #(
  parameter int QUEUE_DEPTH = 64
) (
  input  logic       clk,
  input  logic       rst_n,

  // ALLOCATION (T2)
  input  logic       alloc_valid,
  output logic [5:0] wr_index,        // valid in T3

  // SLOT FREE (F+1 IN, F+2 OUT)
  input  logic       free_valid,
  input  logic [5:0] free_index,
  input  logic [1:0] free_class,
  output logic       release_valid,
  output logic [1:0] release_class
);

  import mcs_pkg::*;

  localparam logic [ENTRIES-1:0] RESET_VECTOR = {ENTRIES{1'b1}} >> (ENTRIES - QUEUE_DEPTH);

  logic [ENTRIES-1:0] free_vector;
  logic [5:0]         release_index;
  logic [5:0]         lowest_free;
  logic [ENTRIES-1:0] alloc_mask;
  logic [ENTRIES-1:0] release_mask;

  // SLOT FREE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (free_valid) begin
      release_index <= free_index;
      release_class <= free_class;
    end
  end

  // LOWEST FREE INDEX
  always_comb begin
    lowest_free = 6'd0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (free_vector[i]) begin
        lowest_free = 6'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      wr_index <= lowest_free;
    end
  end

  // FREE VECTOR
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      alloc_mask[i]   = alloc_valid & (lowest_free == 6'(i));
      release_mask[i] = release_valid & (release_index == 6'(i));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_vector <= RESET_VECTOR;
    end else begin
      free_vector <= (free_vector & ~alloc_mask) | release_mask;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!alloc_valid || (|free_vector))
        else $error("allocation with no free entry");
      assert (!release_valid || !free_vector[release_index])
        else $error("release of an entry that is already free");
      assert (!release_valid || (int'(release_index) < QUEUE_DEPTH))
        else $error("release of an entry beyond the queue depth");
    end
  end

endmodule
