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
  localparam int GROUP = 16;
  localparam int GROUPS = PAYLOAD / GROUP;

  logic                  main_valid;
  logic                  skid_valid;
  logic                  skid_next;
  logic                  main_next;
  logic [GROUPS-1:0]     show_skid;
  logic [PAYLOAD-1:0]    main_beat;
  logic [PAYLOAD-1:0]    skid_beat;
  logic [PAYLOAD-1:0]    port_beat;

  // The main register loads every cycle that the skid is empty, and the skid copies it at
  // the same time. A beat left on the port without mesh_tready stays in the skid, which then
  // drives the port, so mesh_tready reaches only the state flops below.
  assign beat_ready = !skid_valid;

  // track the two registers
  always_comb begin
    if (skid_valid) begin
      skid_next = !mesh_tready;
      main_next = main_valid;
    end else begin
      skid_next = main_valid && !mesh_tready;
      main_next = beat_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !port_rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      show_skid <= '0;
      mesh_tvalid <= 1'b0;
    end else begin
      main_valid <= main_next;
      skid_valid <= skid_next;
      show_skid <= {GROUPS{skid_next}};
      mesh_tvalid <= skid_next || main_next;
    end
  end

  // load both registers while the skid is empty
  always_ff @(posedge core_clk) begin
    if (!skid_valid) begin
      main_beat <= {beat_kind, beat_keep, beat_data};
      skid_beat <= main_beat;
    end
  end

  // The select has a copy for every 16 port bits, because the port budget leaves room for
  // little more than the select gate after the flops.
  for (genvar g = 0; g < GROUPS; g++) begin : g_port
    assign port_beat[GROUP*g +: GROUP] = show_skid[g] ? skid_beat[GROUP*g +: GROUP] : main_beat[GROUP*g +: GROUP];
  end

  assign {mesh_tuser, mesh_tkeep, mesh_tdata} = port_beat;

  // check the port rules
  `ifndef SYNTHESIS
  // Registers start at random in gate-level runs, so the checks wait for the first reset.
  logic reset_seen = 1'b0;
  always @(posedge core_clk) begin
    if (!core_rst_n || !port_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge core_clk) disable iff (!core_rst_n || !port_rst_n || !reset_seen)
    mesh_tvalid && !mesh_tready |=> mesh_tvalid && $stable(mesh_tdata));
  assert property (@(posedge core_clk) disable iff (!core_rst_n || !port_rst_n || !reset_seen)
    mesh_tvalid == (skid_valid || main_valid));
  `endif

endmodule
