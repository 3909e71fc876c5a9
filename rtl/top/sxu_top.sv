// Surface extraction unit

module sxu_top
  import sxu_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // fabric input, west
  input  logic         fab_tvalid,
  output logic         fab_tready,
  input  logic [511:0] fab_tdata,
  input  logic         fab_tlast,

  // mesh output, east
  output logic         mesh_tvalid,
  input  logic         mesh_tready,
  output logic [511:0] mesh_tdata,
  output logic [63:0]  mesh_tkeep,
  output logic [15:0]  mesh_tuser,

  // register ring, north
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,

  // scan
  input  logic         scan_en,
  input  logic [33:0]  scan_in,
  output logic [33:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
