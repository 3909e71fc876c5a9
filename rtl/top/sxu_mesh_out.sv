// Mesh output stage

module sxu_mesh_out (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         port_rst_n,

  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [511:0] beat_data,
  input  logic [63:0]  beat_keep,
  input  logic [15:0]  beat_kind,

  output logic         mesh_tvalid,
  input  logic         mesh_tready,
  output logic [511:0] mesh_tdata,
  output logic [63:0]  mesh_tkeep,
  output logic [15:0]  mesh_tuser
);

  localparam int PAYLOAD = 512 + 64 + 16;

  logic               skid_valid;
  logic [PAYLOAD-1:0] skid;
  logic [PAYLOAD-1:0] incoming;
  logic               advance;

  // The packer only sees the registered skid state, so mesh_tready reaches nothing but
  // register enables.
  assign beat_ready = !skid_valid;
  assign incoming = {beat_kind, beat_keep, beat_data};
  assign advance = !mesh_tvalid || mesh_tready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !port_rst_n) begin
      mesh_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (advance) begin
      mesh_tvalid <= skid_valid || beat_valid;
      skid_valid <= 1'b0;
    end else if (beat_valid && !skid_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      {mesh_tuser, mesh_tkeep, mesh_tdata} <= skid_valid ? skid : incoming;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!skid_valid) begin
      skid <= incoming;
    end
  end

endmodule
