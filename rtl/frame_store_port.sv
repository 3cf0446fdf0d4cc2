module frame_store_port (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         rd_req_valid,
  output logic         rd_req_ready,
  input  logic [31:4]  rd_req_addr,
  input  logic         rd_req_two,
  output logic         rd_data_valid,
  input  logic         rd_data_ready,
  output logic [127:0] rd_data,
  output logic         rd_data_error,
  output logic         rd_data_last,

  input  logic         wr_req_valid,
  output logic         wr_req_ready,
  input  logic [31:4]  wr_req_addr,
  input  logic [127:0] wr_req_data,
  output logic         writes_idle,
  output logic         ev_write_error,

  output logic [31:0]  fs_araddr,
  output logic         fs_arlen,
  output logic         fs_arvalid,
  input  logic         fs_arready,
  input  logic [127:0] fs_rdata,
  input  logic [1:0]   fs_rresp,
  input  logic         fs_rlast,
  input  logic         fs_rvalid,
  output logic         fs_rready,
  output logic [31:0]  fs_awaddr,
  output logic         fs_awvalid,
  input  logic         fs_awready,
  output logic [127:0] fs_wdata,
  output logic         fs_wvalid,
  input  logic         fs_wready,
  input  logic [1:0]   fs_bresp,
  input  logic         fs_bvalid,
  output logic         fs_bready
);

  localparam int MAX_READS = 32;
  localparam int MAX_WRITES = 32;

  logic         ar_valid;
  logic [31:4]  ar_addr;
  logic         ar_two;
  logic         ar_free;
  logic         skid_valid;
  logic [31:4]  skid_addr;
  logic         skid_two;
  logic         skid_valid_next;
  logic         read_accept;
  logic [5:0]   reads_out;
  logic [5:0]   reads_out_next;
  logic         read_done;

  logic         beat_accept;
  logic         beat_pop;
  logic [1:0]   beat_count;
  logic [1:0]   beat_count_next;
  logic         beat_in;
  logic         beat_out;
  logic [127:0] beat_data [2];
  logic         beat_error [2];
  logic         beat_last [2];

  logic         aw_valid;
  logic [31:4]  aw_addr;
  logic         w_valid;
  logic [127:0] w_data;
  logic         aw_valid_next;
  logic         w_valid_next;
  logic         write_accept;
  logic         response;
  logic         response_error;
  logic [5:0]   writes_out;
  logic [5:0]   writes_out_next;

  // read address slice
  assign read_accept = rd_req_valid & rd_req_ready;
  assign ar_free = ~ar_valid | fs_arready;
  assign skid_valid_next = ar_free ? (skid_valid & read_accept) : (skid_valid | read_accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (ar_free) begin
        ar_valid <= skid_valid | read_accept;
      end
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_free & skid_valid) begin
      ar_addr <= skid_addr;
      ar_two <= skid_two;
    end else if (ar_free) begin
      ar_addr <= rd_req_addr;
      ar_two <= rd_req_two;
    end
  end

  always_ff @(posedge clk) begin
    if (read_accept & (skid_valid | ~ar_free)) begin
      skid_addr <= rd_req_addr;
      skid_two <= rd_req_two;
    end
  end

  assign fs_arvalid = ar_valid;
  assign fs_araddr = {ar_addr, 4'd0};
  assign fs_arlen = ar_two;

  // outstanding reads, counted from the request to its last beat
  assign reads_out_next = reads_out + {5'd0, read_accept} - {5'd0, read_done};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads_out <= 6'd0;
      read_done <= 1'b0;
      rd_req_ready <= 1'b0;
    end else begin
      reads_out <= reads_out_next;
      read_done <= beat_accept & fs_rlast;
      rd_req_ready <= ~skid_valid_next & (reads_out_next < 6'(MAX_READS));
    end
  end

  // read data slice, two entries loaded at the pins
  assign beat_accept = fs_rvalid & fs_rready;
  assign beat_pop = rd_data_valid & rd_data_ready;
  assign beat_count_next = beat_count + {1'b0, beat_accept} - {1'b0, beat_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= 2'd0;
      beat_in <= 1'b0;
      beat_out <= 1'b0;
      fs_rready <= 1'b0;
    end else begin
      beat_count <= beat_count_next;
      beat_in <= beat_in ^ beat_accept;
      beat_out <= beat_out ^ beat_pop;
      fs_rready <= beat_count_next != 2'd2;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_beat
    always_ff @(posedge clk) begin
      if (beat_accept & (beat_in == 1'(e))) begin
        beat_data[e] <= fs_rdata;
        beat_error[e] <= fs_rresp[1];
        beat_last[e] <= fs_rlast;
      end
    end
  end

  assign rd_data_valid = beat_count != 2'd0;
  assign rd_data = beat_data[beat_out];
  assign rd_data_error = beat_error[beat_out];
  assign rd_data_last = beat_last[beat_out];

  // write address and data, offered together
  assign write_accept = wr_req_valid & wr_req_ready;
  assign aw_valid_next = write_accept | (aw_valid & ~fs_awready);
  assign w_valid_next = write_accept | (w_valid & ~fs_wready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_valid <= 1'b0;
      w_valid <= 1'b0;
      wr_req_ready <= 1'b0;
    end else begin
      aw_valid <= aw_valid_next;
      w_valid <= w_valid_next;
      wr_req_ready <= ~aw_valid_next & ~w_valid_next & (writes_out_next < 6'(MAX_WRITES));
    end
  end

  always_ff @(posedge clk) begin
    if (write_accept) begin
      aw_addr <= wr_req_addr;
      w_data <= wr_req_data;
    end
  end

  assign fs_awvalid = aw_valid;
  assign fs_awaddr = {aw_addr, 4'd0};
  assign fs_wvalid = w_valid;
  assign fs_wdata = w_data;

  // write response slice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fs_bready <= 1'b0;
      response <= 1'b0;
      response_error <= 1'b0;
    end else begin
      fs_bready <= 1'b1;
      response <= fs_bvalid & fs_bready;
      response_error <= fs_bvalid & fs_bready & fs_bresp[1];
    end
  end

  assign ev_write_error = response_error;

  // writes from the request to the response
  assign writes_out_next = writes_out + {5'd0, write_accept} - {5'd0, response};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      writes_out <= 6'd0;
    end else begin
      writes_out <= writes_out_next;
    end
  end

  assign writes_idle = writes_out == 6'd0;

endmodule
