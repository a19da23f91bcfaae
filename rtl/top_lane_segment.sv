// Write lane segment: one partition's share of the four write lanes.
//
// Each lane is an OR chain along the spine. A segment stands under its
// partition, ANDs that partition's head entry with its lane selects and ORs it
// into the chain that passes. Synthesis keeps the segment as a hierarchy
// boundary, so that only one partial lane word crosses between neighbours and
// the head entry never leaves the segment under its partition.
module top_lane_segment
  import ingress_pkg::*;
(
  input  logic [GROUPS-1:0]                  select,     // this port's column of the registered lane selects
  input  logic [LANE_BITS-1:0]               entry,      // this port's head entry: meta, address, data
  input  logic [GROUPS-1:0][LANE_BITS-1:0]   chain_in,   // partial lanes from the neighbour upstream
  output logic [GROUPS-1:0][LANE_BITS-1:0]   chain_out   // partial lanes to the neighbour downstream
);

  for (genvar g = 0; g < GROUPS; g++) begin : g_lane
    assign chain_out[g] = chain_in[g] | (entry & {LANE_BITS{select[g]}});
  end

endmodule
