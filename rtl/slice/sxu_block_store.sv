// Double-buffered block store

module sxu_block_store
  import sxu_pkg::*;
(
  input  logic               core_clk,
  input  logic               core_rst_n,

  // write side
  input  logic               header_write,
  input  logic               sample_write,
  input  logic               write_half,
  input  logic [4:0]         write_word,
  input  logic [511:0]       write_data,
  input  logic               block_complete,

  // read side
  input  logic [BANKS-1:0]   read_enable,
  input  logic               read_half,
  input  logic [BANKS*5-1:0] read_word,
  output logic [511:0]       read_data,
  input  logic               half_release,
  input  logic               release_half,

  // half state
  output logic [1:0]         half_full,
  output logic [1:0][70:0]   half_header,
  output logic               blk_credit,
  output logic               credits_pending
);

  logic [1:0] startup_count;

  // store banks, address bit 5 selects the half
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    sxu_sram_2p_64x64 u_bank (
      .clk(core_clk),
      .read_enable(read_enable[bank]),
      .read_address({read_half, read_word[5*bank +: 5]}),
      .read_data(read_data[64*bank +: 64]),
      .write_enable(sample_write),
      .write_address({write_half, write_word}),
      .write_data(write_data[64*bank +: 64])
    );
  end

  // keep iso level, tag and origin with the half
  always_ff @(posedge core_clk) begin
    if (header_write) begin
      half_header[write_half] <= {write_data[86:64], write_data[47:0]};
    end
  end

  // track complete halves
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      half_full <= 2'b00;
    end else begin
      if (block_complete) begin
        half_full[write_half] <= 1'b1;
      end
      if (half_release) begin
        half_full[release_half] <= 1'b0;
      end
    end
  end

  // Pulse one credit for each half after reset, a cycle apart, so that a receiver
  // that counts rising edges sees two.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      startup_count <= 2'd0;
      blk_credit <= 1'b0;
    end else begin
      if (startup_count != 2'd3) begin
        startup_count <= startup_count + 2'd1;
      end
      blk_credit <= half_release || (startup_count == 2'd0) || (startup_count == 2'd2);
    end
  end

  assign credits_pending = (startup_count != 2'd3);

  // store half overwritten while it is read
  `ifndef SYNTHESIS
  // Registers start at random in gate-level runs, so the checks wait for the first reset.
  logic reset_seen = 1'b0;
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    (header_write || sample_write) |-> !half_full[write_half])
    else $error("store half %0d written while full", write_half);

  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    half_release |-> half_full[release_half])
    else $error("store half %0d released while not full", release_half);

  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    half_release |-> !(startup_count inside {2'd0, 2'd2}))
    else $error("block credit merged with a startup credit");
  `endif

endmodule
