// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;
  import scan_shift_expected::*;

  localparam real HALF_PERIOD = 5.0;
  localparam int MARKER_BITS = 6;
  localparam int INDEX_BITS = 8;
  localparam int HEADER_BITS = MARKER_BITS + 2 * INDEX_BITS;
  localparam int TAIL_BITS = 32;
  localparam int CYCLES = LONGEST + HEADER_BITS + TAIL_BITS;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Shifted stream of one chain: a marker (five ones and a zero), the chain number with every
  // bit followed by its complement, then 0011 repeated. Only the marker holds a run longer
  // than three, so it is found at exactly one offset in either polarity.
  function automatic logic stream_bit(int chain, int cycle);
    int index_position;
    if (cycle < MARKER_BITS) begin
      return cycle < MARKER_BITS - 1;
    end
    if (cycle < HEADER_BITS) begin
      index_position = (cycle - MARKER_BITS) / 2;
      return chain[INDEX_BITS - 1 - index_position] ^ ((cycle - MARKER_BITS) % 2);
    end
    return ((cycle - HEADER_BITS) % 4) >= 2;
  endfunction

  // Resets are held released. Every flop on a chain resets synchronously through its data
  // input, which scan_en bypasses, so their level does not reach the chains.
`ifdef SCAN_UNIT
  sxu_top dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(1'b1),
    .ring_rst_n(1'b1),
    .fab_tvalid(1'b0),
    .fab_tdata('0),
    .fab_tlast(1'b0),
    .fab_tready(),
    .mesh_tvalid(),
    .mesh_tready(1'b1),
    .mesh_tdata(),
    .mesh_tkeep(),
    .mesh_tuser(),
    .ring_in_valid(1'b0),
    .ring_in_data('0),
    .ring_out_valid(),
    .ring_out_data(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  sxu_slice dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(1'b1),
    .ring_rst_n(1'b1),
    .slice_id(3'd0),
    .bcast_valid(1'b0),
    .bcast_data('0),
    .blk_credit(),
    .blk_hold(1'b0),
    .blk_held(),
    .blk_idle(),
    .vtx_valid(),
    .vtx_data(),
    .vtx_credit(1'b0),
    .tri_valid(),
    .tri_data(),
    .tri_credit(1'b0),
    .ring_in_valid(1'b0),
    .ring_in_data('0),
    .ring_out_valid(),
    .ring_out_data(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  logic observed [CHAINS][CYCLES];

  // Whether a chain's output shows the marker at an offset, and in which polarity
  function automatic bit marker_at(int chain, int offset, output bit inverted);
    bit same = 1'b1;
    bit opposite = 1'b1;
    if (offset + MARKER_BITS > CYCLES) begin
      return 1'b0;
    end
    for (int position = 0; position < MARKER_BITS; position++) begin
      same &= observed[chain][offset + position] === stream_bit(chain, position);
      opposite &= observed[chain][offset + position] === !stream_bit(chain, position);
    end
    inverted = opposite;
    return same || opposite;
  endfunction

  initial begin
    int found_length;
    bit found_inverted;
    int compared_length;
    bit compared_inverted;
    int mismatches;
    int failures;
    logic expected;
    time start;

    $display("scan shift: %0d chains, %0d on core_clk, longest %0d flops, %0d cycles", CHAINS, CORE_CHAINS,
             LONGEST, CYCLES);

    // shift every chain, both clocks together at 10 ns
    start = $time;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = stream_bit(chain, cycle);
      end
      #(HALF_PERIOD);
      core_clk = 1'b1;
      ring_clk = 1'b1;
      #(HALF_PERIOD);
      core_clk = 1'b0;
      ring_clk = 1'b0;
      if (cycle % 500 == 499) begin
        $display("scan shift: cycle %0d of %0d", cycle + 1, CYCLES);
      end
    end

    // find each chain's marker and compare the stream behind it
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      // Look at the traced length first. A simulator that starts from random values rather
      // than X can show a false marker before the chain has filled.
      found_length = -1;
      if (LENGTH[chain] > 0 && marker_at(chain, LENGTH[chain], found_inverted)) begin
        found_length = LENGTH[chain];
      end
      for (int offset = 0; found_length < 0 && offset + MARKER_BITS <= CYCLES; offset++) begin
        if (marker_at(chain, offset, found_inverted)) begin
          found_length = offset;
        end
      end

      // compare against the traced length, else against the marker's offset
      compared_length = LENGTH[chain] > 0 ? LENGTH[chain] : found_length;
      compared_inverted = LENGTH[chain] > 0 ? INVERTED[chain] : found_inverted;
      mismatches = 0;
      if (compared_length >= 0) begin
        for (int cycle = compared_length; cycle < CYCLES; cycle++) begin
          expected = stream_bit(chain, cycle - compared_length) ^ compared_inverted;
          if (observed[chain][cycle] !== expected) begin
            mismatches++;
          end
        end
      end

      if (LENGTH[chain] > 0 && found_length == LENGTH[chain] && found_inverted == INVERTED[chain]
          && mismatches == 0) begin
        $display("SCAN chain %0d pass expected %0d %s observed %0d %s mismatches 0", chain, LENGTH[chain],
                 INVERTED[chain] ? "inverted" : "true", found_length, found_inverted ? "inverted" : "true");
      end else begin
        failures++;
        $display("SCAN chain %0d FAIL expected %0d %s observed %0d %s mismatches %0d%s", chain, LENGTH[chain],
                 LENGTH[chain] > 0 ? (INVERTED[chain] ? "inverted" : "true") : "none", found_length,
                 found_length < 0 ? "none" : (found_inverted ? "inverted" : "true"), mismatches,
                 found_length < 0 ? ", no marker at scan_out" : "");
      end
    end
    $display("SCAN DONE %0d chains, %0d failing, %0t shifted", CHAINS, failures, $time - start);
    $finish;
  end

endmodule
