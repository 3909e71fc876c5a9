// Vertex interpolator lane

module sxu_interp_lane (
  input  logic        core_clk,
  input  logic        core_rst_n,

  // job
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [8:0]  in_sequence,
  input  logic [9:0]  in_name,
  input  logic [6:0]  in_tag,
  input  logic [13:0] in_key,
  input  logic [15:0] in_v0,
  input  logic [15:0] in_v1,
  input  logic [15:0] in_iso,

  // result
  output logic        out_valid,
  input  logic        out_ready,
  output logic [8:0]  out_sequence,
  output logic [9:0]  out_name,
  output logic [6:0]  out_tag,
  output logic [35:0] out_pos
);

  logic        job_valid;
  logic [8:0]  job_sequence;
  logic [9:0]  job_name;
  logic [6:0]  job_tag;
  logic [13:0] job_key;
  logic [15:0] job_v0;
  logic [15:0] job_v1;
  logic [15:0] job_iso;

  logic [16:0] iso_above;
  logic [15:0] iso_below;
  logic [16:0] v1_above;
  logic [15:0] v1_below;
  logic [15:0] distance;
  logic [15:0] span;
  logic        prepare;

  logic [1:0]  step;
  logic [16:0] remainder;
  logic [16:0] divisor;
  logic [18:0] divisor_triple;
  logic [9:0]  dividend_low;
  logic [7:0]  quotient;
  logic [8:0]  div_sequence;
  logic [9:0]  div_name;
  logic [6:0]  div_tag;
  logic [13:0] div_key;

  logic [16:0] middle_remainder;
  logic [16:0] next_remainder;
  logic [1:0]  high_digit;
  logic [1:0]  low_digit;
  logic        last_bit;
  logic [8:0]  fraction;
  logic        stall;

  logic [1:0]  axis;
  logic [3:0]  along;
  logic [11:0] crossing;
  logic [11:0] position_x;
  logic [11:0] position_y;
  logic [11:0] position_z;

  // hold one job while the divider runs
  assign in_ready = !job_valid || (step == 2'd0);
  assign prepare = job_valid && (step == 2'd0);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      job_valid <= 1'b0;
    end else if (in_ready) begin
      job_valid <= in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (in_valid && in_ready) begin
      job_sequence <= in_sequence;
      job_name <= in_name;
      job_tag <= in_tag;
      job_key <= in_key;
      job_v0 <= in_v0;
      job_v1 <= in_v1;
      job_iso <= in_iso;
    end
  end

  // take both distances from v0 in either direction
  assign iso_above = {job_iso[15], job_iso} - {job_v0[15], job_v0};
  assign iso_below = job_v0 - job_iso;
  assign v1_above = {job_v1[15], job_v1} - {job_v0[15], job_v0};
  assign v1_below = job_v0 - job_v1;
  assign distance = iso_above[16] ? iso_below : iso_above[15:0];
  assign span = v1_above[16] ? v1_below : v1_above[15:0];

  // Divide 2 (512 n + dd) by 2 dd in radix 4 and drop the last quotient bit, which
  // rounds 256 n / dd half up. The dividend's bits above the low ten start the
  // remainder, and the low ten are dd's low nine and a zero.
  always_ff @(posedge core_clk) begin
    if (prepare) begin
      remainder <= {1'b0, distance} + {10'd0, span[15:9]};
      divisor <= {span, 1'b0};
      divisor_triple <= {1'b0, span, 2'b00} + {2'b00, span, 1'b0};
      dividend_low <= {span[8:0], 1'b0};
      div_sequence <= job_sequence;
      div_name <= job_name;
      div_tag <= job_tag;
      div_key <= job_key;
    end else if (step != 2'd0 && !stall) begin
      remainder <= next_remainder;
      dividend_low <= {dividend_low[5:0], 4'd0};
      quotient <= {quotient[3:0], high_digit, low_digit};
    end
  end

  // run two radix-4 steps a cycle
  function automatic logic [18:0] radix4_step(input logic [16:0] partial, input logic [1:0] bits,
                                              input logic [16:0] single, input logic [18:0] triple);
    logic [18:0] shifted;
    logic [18:0] twice;
    logic [1:0]  digit;
    logic [16:0] rest;
    shifted = {partial, bits};
    twice = {1'b0, single, 1'b0};
    if (shifted >= triple) begin
      digit = 2'd3;
      rest = 17'(shifted - triple);
    end else if (shifted >= twice) begin
      digit = 2'd2;
      rest = 17'(shifted - twice);
    end else if (shifted >= {2'b00, single}) begin
      digit = 2'd1;
      rest = 17'(shifted - {2'b00, single});
    end else begin
      digit = 2'd0;
      rest = shifted[16:0];
    end
    return {digit, rest};
  endfunction

  assign {high_digit, middle_remainder} = radix4_step(remainder, dividend_low[9:8], divisor, divisor_triple);
  assign {low_digit, next_remainder} = radix4_step(middle_remainder, dividend_low[7:6], divisor, divisor_triple);

  // The third cycle needs only the high bit of the fifth digit.
  assign last_bit = ({remainder, dividend_low[9]} >= {1'b0, divisor});

  // count the three cycles, waiting at the last on a full output
  assign stall = (step == 2'd3) && out_valid && !out_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      step <= 2'd0;
    end else if (prepare) begin
      step <= 2'd1;
    end else if (step != 2'd0 && !stall) begin
      step <= step + 2'd1;
    end
  end

  // place the crossing along the edge's axis
  assign fraction = {quotient, last_bit};
  assign axis = div_key[13:12];
  assign along = (axis == 2'd0) ? div_key[3:0] : (axis == 2'd1) ? div_key[7:4] : div_key[11:8];
  assign crossing = {along + {3'b000, fraction[8]}, fraction[7:0]};
  assign position_x = (axis == 2'd0) ? crossing : {div_key[3:0], 8'd0};
  assign position_y = (axis == 2'd1) ? crossing : {div_key[7:4], 8'd0};
  assign position_z = (axis == 2'd2) ? crossing : {div_key[11:8], 8'd0};

  // hold the result until taken
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
    end else if (step == 2'd3 && !stall) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (step == 2'd3 && !stall) begin
      out_sequence <= div_sequence;
      out_name <= div_name;
      out_tag <= div_tag;
      out_pos <= {position_z, position_y, position_x};
    end
  end

  // a job must be a crossed edge on one axis
  `ifndef SYNTHESIS
  // Registers start at random in gate-level runs, so the checks wait for the first reset.
  logic reset_seen = 1'b0;
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge core_clk) disable iff (!core_rst_n || !reset_seen)
    prepare |-> (span != 16'd0) && (distance <= span) && (job_key[13:12] != 2'd3))
    else $error("lane job is not a crossed edge");
  `endif

endmodule
