// Register ring port

module sxu_ring_port
  import sxu_pkg::*;
#(
  parameter bit BROADCAST = 1'b1
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [3:0]  node_target,

  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,

  output logic        request_valid,
  output logic        request_write,
  output logic        request_space,
  input  logic        request_accept,

  output logic [7:0]  address,
  input  logic [63:0] read_data,

  output logic        write_valid,
  output logic        write_space,
  output logic [63:0] write_data
);

  localparam logic [3:0] TAIL = 4'd10;

  logic [1:0] quiet;
  logic       armed;
  logic       live;
  logic [3:0] index;
  logic       served;
  logic       served_write;
  logic       payload;
  logic       read_start;
  logic [1:0] status;
  logic [7:0] next_data;
  logic [63:0] data_bytes;

  assign live = armed && in_valid;
  assign payload = live && index >= 4'd2 && index <= 4'd9;
  assign read_start = payload && index == 4'd2 && served && !served_write;

  // decode a header addressed to this node
  assign request_valid = live && index == 4'd0
                      && (in_data[7:4] == node_target || (BROADCAST && in_data[7:4] == RING_TARGET_ALL));
  assign request_write = in_data[3];
  assign request_space = in_data[2];
  assign status = request_accept ? RING_STATUS_DONE : RING_STATUS_REFUSED;

  // merge status, replace read data
  always_comb begin
    next_data = in_data;
    if (request_valid) begin
      next_data[1:0] = in_data[1:0] | status;
    end else if (read_start) begin
      next_data = read_data[7:0];
    end else if (payload && served && !served_write) begin
      next_data = data_bytes[7:0];
    end
  end

  // A node stays silent for two cycles after reset and then waits for an idle cycle, so
  // it never forwards the tail of a packet cut by the reset.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      quiet <= 2'd0;
      armed <= 1'b0;
      index <= 4'd0;
      served <= 1'b0;
      served_write <= 1'b0;
      write_space <= 1'b0;
      out_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      if (quiet != 2'd2) begin
        quiet <= quiet + 2'd1;
      end
      if (quiet == 2'd2 && !in_valid) begin
        armed <= 1'b1;
      end
      out_valid <= live;

      if (!live) begin
        index <= 4'd0;
      end else if (index != TAIL) begin
        index <= index + 4'd1;
      end

      if (live && index == 4'd0) begin
        served <= request_valid && request_accept;
        served_write <= request_write;
        write_space <= request_space;
      end

      write_valid <= payload && index == 4'd9 && served && served_write;
    end
  end

  // zero the bytes between packets
  always_ff @(posedge ring_clk) begin
    out_data <= live ? next_data : 8'h00;
  end

  // collect the address
  always_ff @(posedge ring_clk) begin
    if (live && index == 4'd1) begin
      address <= in_data;
    end
  end

  // A write shifts its data bytes in here. A read takes the whole word at its first data
  // byte and sends the later bytes from here, because the counter copies behind read_data
  // are replaced every few cycles and a byte-wise read could mix two copies.
  always_ff @(posedge ring_clk) begin
    if (read_start) begin
      data_bytes <= {in_data, read_data[63:8]};
    end else if (payload) begin
      data_bytes <= {in_data, data_bytes[63:8]};
    end
  end

  assign write_data = data_bytes;

endmodule
