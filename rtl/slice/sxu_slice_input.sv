// Slice input register

module sxu_slice_input
  import sxu_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         bcast_valid,
  input  logic [511:0] bcast_data,

  output logic         header_write,
  output logic         sample_write,
  output logic         write_half,
  output logic [4:0]   write_word,
  output logic [511:0] write_data,
  output logic         block_complete,
  output logic         busy
);

  logic         beat_valid;
  logic         beat_clk;
  logic [511:0] beat_data;
  logic [4:0]   beat_count;
  logic         last_beat;

  // register the broadcast beat
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= bcast_valid;
    end
  end

  sxu_clock_gate u_beat_gate (
    .clk(core_clk),
    .enable(bcast_valid),
    .scan_en(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= bcast_data;
  end

  // count beats of the block, header first
  assign last_beat = (beat_count == 5'(BLOCK_BEATS - 1));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      beat_count <= '0;
      write_half <= 1'b0;
    end else if (beat_valid) begin
      if (last_beat) begin
        beat_count <= '0;
        write_half <= ~write_half;
      end else begin
        beat_count <= beat_count + 5'd1;
      end
    end
  end

  // decode the beat for the store
  assign header_write = beat_valid && (beat_count == 5'd0);
  assign sample_write = beat_valid && (beat_count != 5'd0);
  assign write_word = beat_count - 5'd1;
  assign write_data = beat_data;
  assign block_complete = beat_valid && last_beat;
  assign busy = beat_valid || (beat_count != 5'd0);

endmodule
