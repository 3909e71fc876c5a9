// Four-phase handshake crossing

module sxu_handshake #(
  parameter int WIDTH = 8,
  parameter bit CLEAR_DATA = 1'b0,
  parameter bit CONTINUOUS = 1'b0
) (
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic             source_valid,
  output logic             source_ready,
  input  logic [WIDTH-1:0] source_data,

  input  logic             destination_clk,
  input  logic             destination_rst_n,
  output logic             destination_valid,
  output logic [WIDTH-1:0] destination_data
);

  logic             request;
  logic             request_seen;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic [WIDTH-1:0] hold;
  logic             capture;

  // source side
  sxu_sync_bit u_acknowledge_sync (
    .clk(source_clk),
    .rst_n(source_rst_n),
    .async_in(acknowledge),
    .sync_out(acknowledge_seen)
  );

  // A new request waits for the old acknowledge to fall, so that a destination still
  // high from before a source reset cannot complete it unseen.
  assign source_ready = !request && !acknowledge_seen;

  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      request <= 1'b0;
    end else if (source_valid && source_ready) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // A source reset clears the request and the synchronized acknowledge, which would make
  // the source ready in every reset cycle. The held word loads only out of reset, so that a
  // destination still taking the request from before the reset reads a stable word.
  always_ff @(posedge source_clk) begin
    if (source_rst_n && source_valid && source_ready) begin
      hold <= source_data;
    end
  end

  // destination side
  sxu_sync_bit u_request_sync (
    .clk(destination_clk),
    .rst_n(destination_rst_n),
    .async_in(request),
    .sync_out(request_seen)
  );

  assign capture = request_seen && !acknowledge;

  // A continuous source can hold a request through a destination reset, with a word loaded
  // before the reset. Acknowledge during the reset, so that the source withdraws that request
  // and loads a new word only once the acknowledge falls after the reset.
  always_ff @(posedge destination_clk) begin
    if (!destination_rst_n) begin
      acknowledge <= CONTINUOUS;
      destination_valid <= 1'b0;
    end else begin
      acknowledge <= request_seen;
      destination_valid <= capture;
    end
  end

  // take the held data on the rising request
  if (CLEAR_DATA) begin : g_clear
    always_ff @(posedge destination_clk) begin
      if (!destination_rst_n) begin
        destination_data <= '0;
      end else if (capture) begin
        destination_data <= hold;
      end
    end
  end else begin : g_keep
    always_ff @(posedge destination_clk) begin
      if (capture) begin
        destination_data <= hold;
      end
    end
  end

endmodule
