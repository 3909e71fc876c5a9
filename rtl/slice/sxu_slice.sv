// Surface extraction slice

module sxu_slice
  import sxu_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [2:0]   slice_id,

  // broadcast bus and block credits
  input  logic         bcast_valid,
  input  logic [511:0] bcast_data,
  output logic         blk_credit,
  input  logic         blk_hold,
  output logic         blk_idle,

  // vertex link
  output logic         vtx_valid,
  output logic [63:0]  vtx_data,
  input  logic         vtx_credit,

  // triangle link
  output logic         tri_valid,
  output logic [31:0]  tri_data,
  input  logic         tri_credit,

  // register ring
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  // scan
  input  logic         scan_en,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
