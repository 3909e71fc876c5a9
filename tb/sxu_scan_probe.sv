// Scanner and dispatcher probe

`timescale 1ns/1ps

module sxu_scan_probe;

  logic [7:0] issue;
  logic [7:0] first;
  logic [7:0] replay_wait;
  logic [7:0] replay;
  logic       header_take;
  logic [2:0] header_slice;

  // reach each slice's scanner
  `define SXU_PROBE_SLICE(n) \
    assign issue[n] = sxu_tb.dut.u_slice``n``.u_scanner.issue; \
    assign first[n] = sxu_tb.dut.u_slice``n``.u_scanner.first; \
    assign replay_wait[n] = sxu_tb.dut.u_slice``n``.u_scanner.replay_wait; \
    assign replay[n] = sxu_tb.dut.u_slice``n``.u_scanner.replay;

  `SXU_PROBE_SLICE(0)
  `SXU_PROBE_SLICE(1)
  `SXU_PROBE_SLICE(2)
  `SXU_PROBE_SLICE(3)
  `SXU_PROBE_SLICE(4)
  `SXU_PROBE_SLICE(5)
  `SXU_PROBE_SLICE(6)
  `SXU_PROBE_SLICE(7)
  `undef SXU_PROBE_SLICE

  assign header_take = sxu_tb.dut.u_dispatch.header_take;
  assign header_slice = sxu_tb.dut.u_dispatch.reserved_slice;

  initial begin
    sxu_tb.scan_probe_present = 1'b1;
  end

  // A pair 0 issued again after a replay starts no new block, so only a first issue with no
  // replay pending counts as a scan start.
  always @(posedge sxu_tb.core_clk) begin
    if (!sxu_tb.core_reset_active) begin
      for (int s = 0; s < 8; s++) begin
        if (issue[s] === 1'b1 && first[s] === 1'b1 && replay_wait[s] !== 1'b1) begin
          sxu_tb.note_scan_start(s);
        end
        if (replay[s] === 1'b1) begin
          sxu_tb.note_replay(s);
        end
      end
      if (header_take === 1'b1) begin
        sxu_tb.note_header_slice(int'(header_slice));
      end
    end
  end

endmodule
