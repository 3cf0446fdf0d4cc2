module ring_node (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] ring_in_data,
  input  logic       ring_in_valid,
  output logic [7:0] ring_out_data,
  output logic       ring_out_valid,
  output logic [7:0] reg_address,
  output logic       reg_write,
  output logic [7:0] reg_write_data,
  output logic       reg_read,
  input  logic [7:0] reg_read_data
);

  logic [7:0] byte_data;
  logic       byte_valid;
  logic [1:0] byte_index;
  logic       own_request;
  logic       own_read;
  logic [7:0] address;
  logic [7:0] read_value;
  logic       request;
  logic       hop_zero;
  logic       first_byte;
  logic       second_byte;
  logic       third_byte;
  logic [7:0] header;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_data <= 8'd0;
      byte_valid <= 1'b0;
    end else begin
      byte_data <= ring_in_data;
      byte_valid <= ring_in_valid;
    end
  end

  // position within the packet
  assign first_byte = byte_valid & (byte_index == 2'd0);
  assign second_byte = byte_valid & (byte_index == 2'd1);
  assign third_byte = byte_valid & (byte_index == 2'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_index <= 2'd0;
    end else if (third_byte) begin
      byte_index <= 2'd0;
    end else if (byte_valid) begin
      byte_index <= byte_index + 2'd1;
    end
  end

  // header decode
  assign request = ~byte_data[7];
  assign hop_zero = (byte_data[5:0] == 6'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      own_request <= 1'b0;
      own_read <= 1'b0;
    end else if (first_byte) begin
      own_request <= request & hop_zero;
      own_read <= byte_data[6];
    end
  end

  // register access
  always_ff @(posedge clk) begin
    if (second_byte) begin
      address <= byte_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_read) begin
      read_value <= reg_read_data;
    end
  end

  assign reg_read = second_byte & own_request & own_read;
  assign reg_write = third_byte & own_request & ~own_read;
  assign reg_address = second_byte ? byte_data : address;
  assign reg_write_data = byte_data;

  // forwarding
  always_comb begin
    header = byte_data;
    if (request & hop_zero) begin
      header[7] = 1'b1;
    end else if (request) begin
      header[5:0] = byte_data[5:0] - 6'd1;
    end
  end

  always_comb begin
    if (first_byte) begin
      ring_out_data = header;
    end else if (third_byte & own_request & own_read) begin
      ring_out_data = read_value;
    end else begin
      ring_out_data = byte_data;
    end
  end

  assign ring_out_valid = byte_valid;

endmodule
