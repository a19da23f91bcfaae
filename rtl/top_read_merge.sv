// Read merge: one link of the read mux along the spine. It ORs the read data
// of the macro pairs beside it, each ANDed with its select, into the merged word
// that passes from the link before it. Synthesis keeps each link as a module of
// its own, so that one merged word, not one word per pair, runs along the spine
// and under the keep-out to the read data register.
module top_read_merge
  import ingress_pkg::*;
#(
  parameter int SOURCES = 2
)(
  input  logic [CELL_BITS-1:0]              chain_in,  // merged word of the links before this one
  input  logic [SOURCES-1:0][CELL_BITS-1:0] data,
  input  logic [SOURCES-1:0]                select,    // one-hot or zero over all links
  output logic [CELL_BITS-1:0]              merged
);

  always_comb begin
    merged = chain_in;
    for (int s = 0; s < SOURCES; s++) begin
      merged = merged | (data[s] & {CELL_BITS{select[s]}});
    end
  end

endmodule
