module core_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        picture_take,
  input  logic        ev_picture_done,
  input  logic        ev_read_error,
  input  logic        ev_write_error,
  input  logic        ev_stream_error,
  input  logic        ev_concealed,
  input  logic        transfer_start,
  output logic        transfer_send,
  output logic [4:0]  transfer_events,
  output logic [7:0]  transfer_pictures,
  output logic [15:0] transfer_concealed,
  output logic [7:0]  transfer_write_errors,
  output logic        host_irq,
  output logic [3:0]  host_status
);

  logic [4:0]  events;
  logic [3:0]  picture_events;
  logic [4:0]  pending;
  logic [3:0]  picture_flags;
  logic [3:0]  picture_summary;
  logic [7:0]  pictures;
  logic [15:0] concealed_count;
  logic [15:0] concealed_next;
  logic [15:0] concealed_last;
  logic [7:0]  write_errors;

  // status bit order; bit 5 (row_concealed) joins here in the A1 revision
  assign events = {ev_concealed, ev_stream_error, ev_write_error, ev_read_error, ev_picture_done};

  // events waiting for the ring
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 5'd0;
    end else if (transfer_start) begin
      pending <= events;
    end else begin
      pending <= pending | events;
    end
  end

  assign transfer_send = |pending;

  // counts
  assign concealed_next = concealed_count + {15'd0, ev_concealed};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pictures <= 8'd0;
      concealed_count <= 16'd0;
      concealed_last <= 16'd0;
    end else if (ev_picture_done) begin
      pictures <= pictures + 8'd1;
      concealed_count <= 16'd0;
      concealed_last <= concealed_next;
    end else begin
      concealed_count <= concealed_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_errors <= 8'd0;
    end else if (ev_write_error & (write_errors != 8'hff)) begin
      write_errors <= write_errors + 8'd1;
    end
  end

  // crossing data, held while the request is up
  always_ff @(posedge clk) begin
    if (transfer_start) begin
      transfer_events <= pending;
      transfer_pictures <= pictures;
      transfer_concealed <= concealed_last;
      transfer_write_errors <= write_errors;
    end
  end

  // host summary
  assign picture_events = {ev_stream_error, ev_write_error, ev_read_error, ev_concealed};
  assign picture_summary = picture_flags | picture_events;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      picture_flags <= 4'd0;
    end else if (ev_picture_done) begin
      picture_flags <= 4'd0;
    end else begin
      picture_flags <= picture_summary;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_irq <= 1'b0;
      host_status <= 4'd0;
    end else if (ev_picture_done) begin
      host_irq <= 1'b1;
      host_status <= picture_summary;
    end else if (picture_take) begin
      host_irq <= 1'b0;
    end
  end

endmodule
