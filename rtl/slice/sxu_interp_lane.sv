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

  // stage registers: job, prepared, two and four quotient digits
  logic        job_valid;
  logic [8:0]  job_sequence;
  logic [9:0]  job_name;
  logic [6:0]  job_tag;
  logic [13:0] job_key;
  logic [15:0] job_v0;
  logic [15:0] job_v1;
  logic [15:0] job_iso;

  logic        prepared_valid;
  logic        half_valid;
  logic        whole_valid;
  logic [16:0] remainder [3];
  logic [16:0] divisor [3];
  logic [18:0] divisor_triple [3];
  logic [9:0]  dividend_low [3];
  logic [7:0]  quotient [3];
  logic [8:0]  pass_sequence [3];
  logic [9:0]  pass_name [3];
  logic [6:0]  pass_tag [3];
  logic [13:0] pass_key [3];

  logic [16:0] iso_above;
  logic [15:0] iso_below;
  logic [16:0] v1_above;
  logic [15:0] v1_below;
  logic [15:0] distance;
  logic [15:0] span;
  logic        advance;

  logic [16:0] middle_remainder [2];
  logic [16:0] next_remainder [2];
  logic [1:0]  high_digit [2];
  logic [1:0]  low_digit [2];
  logic        last_bit;
  logic [8:0]  fraction;

  logic [1:0]  axis;
  logic [3:0]  along;
  logic [11:0] crossing;
  logic [11:0] position_x;
  logic [11:0] position_y;
  logic [11:0] position_z;

  // The stages move together, and stop together while the result waits.
  assign advance = !out_valid || out_ready;
  assign in_ready = advance;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      job_valid <= 1'b0;
      prepared_valid <= 1'b0;
      half_valid <= 1'b0;
      whole_valid <= 1'b0;
    end else if (advance) begin
      job_valid <= in_valid;
      prepared_valid <= job_valid;
      half_valid <= prepared_valid;
      whole_valid <= half_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (in_valid && advance) begin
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
    if (job_valid && advance) begin
      remainder[0] <= {1'b0, distance} + {10'd0, span[15:9]};
      divisor[0] <= {span, 1'b0};
      divisor_triple[0] <= {1'b0, span, 2'b00} + {2'b00, span, 1'b0};
      dividend_low[0] <= {span[8:0], 1'b0};
      pass_sequence[0] <= job_sequence;
      pass_name[0] <= job_name;
      pass_tag[0] <= job_tag;
      pass_key[0] <= job_key;
    end
  end

  // two radix-4 steps in each of two stages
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

  for (genvar s = 0; s < 2; s++) begin : g_steps
    logic stage_valid;

    assign stage_valid = (s == 0) ? prepared_valid : half_valid;
    assign {high_digit[s], middle_remainder[s]} = radix4_step(remainder[s], dividend_low[s][9:8],
                                                             divisor[s], divisor_triple[s]);
    assign {low_digit[s], next_remainder[s]} = radix4_step(middle_remainder[s], dividend_low[s][7:6],
                                                          divisor[s], divisor_triple[s]);

    always_ff @(posedge core_clk) begin
      if (stage_valid && advance) begin
        remainder[s + 1] <= next_remainder[s];
        divisor[s + 1] <= divisor[s];
        divisor_triple[s + 1] <= divisor_triple[s];
        dividend_low[s + 1] <= {dividend_low[s][5:0], 4'd0};
        quotient[s + 1] <= {(s == 0) ? 4'd0 : quotient[s][3:0], high_digit[s], low_digit[s]};
        pass_sequence[s + 1] <= pass_sequence[s];
        pass_name[s + 1] <= pass_name[s];
        pass_tag[s + 1] <= pass_tag[s];
        pass_key[s + 1] <= pass_key[s];
      end
    end
  end

  // The last stage needs only the high bit of the fifth digit.
  assign last_bit = ({remainder[2], dividend_low[2][9]} >= {1'b0, divisor[2]});

  // place the crossing along the edge's axis
  assign fraction = {quotient[2], last_bit};
  assign axis = pass_key[2][13:12];
  assign along = (axis == 2'd0) ? pass_key[2][3:0] : (axis == 2'd1) ? pass_key[2][7:4] : pass_key[2][11:8];
  assign crossing = {along + {3'b000, fraction[8]}, fraction[7:0]};
  assign position_x = (axis == 2'd0) ? crossing : {pass_key[2][3:0], 8'd0};
  assign position_y = (axis == 2'd1) ? crossing : {pass_key[2][7:4], 8'd0};
  assign position_z = (axis == 2'd2) ? crossing : {pass_key[2][11:8], 8'd0};

  // hold the result until taken
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= whole_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (whole_valid && advance) begin
      out_sequence <= pass_sequence[2];
      out_name <= pass_name[2];
      out_tag <= pass_tag[2];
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
    (job_valid && advance) |-> (span != 16'd0) && (distance <= span) && (job_key[13:12] != 2'd3))
    else $error("lane job is not a crossed edge");
  `endif

endmodule
