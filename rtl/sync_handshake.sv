module sync_handshake (
  input  logic src_clk,
  input  logic src_rst_n,
  input  logic src_enable,
  input  logic src_send,
  output logic src_start,
  output logic src_busy,
  input  logic dst_clk,
  input  logic dst_rst_n,
  input  logic dst_enable,
  output logic dst_take
);

  logic request;
  logic acknowledge;
  logic request_seen;
  logic acknowledge_seen;

  // four-phase request and acknowledge
  assign src_start = src_enable & src_send & ~request & ~acknowledge_seen;
  assign src_busy = request | acknowledge_seen;

  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      request <= 1'b0;
    end else if (src_start) begin
      request <= 1'b1;
    end else if (src_enable & acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  // request and acknowledge paths are two stages longer than the
  // reset blocks, so a reset of the far side always blocks first
  sync_bit #(.STAGES(4)) u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign dst_take = dst_enable & request_seen & ~acknowledge;

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen & (acknowledge | dst_enable);
    end
  end

  sync_bit #(.STAGES(4)) u_acknowledge_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

endmodule
