module work_store (
  input  logic         clk,

  input  logic [3:0]   ws_f_rd_en,
  input  logic [31:0]  ws_f_rd_addr,
  input  logic [3:0]   ws_f_wr_en,
  input  logic [31:0]  ws_f_wr_addr,
  input  logic [127:0] ws_f_wr_data,

  input  logic         ws_p_rd_req,
  input  logic [3:0]   ws_p_rd_en,
  input  logic [31:0]  ws_p_rd_addr,
  output logic         ws_p_rd_gnt,

  input  logic         ws_t_req,
  input  logic         ws_t_write,
  input  logic [3:0]   ws_t_en,
  input  logic [31:0]  ws_t_addr,
  input  logic [127:0] ws_t_wdata,
  output logic         ws_t_gnt,

  input  logic         ws_s_req,
  input  logic         ws_s_write,
  input  logic [3:0]   ws_s_en,
  input  logic [31:0]  ws_s_addr,
  input  logic [127:0] ws_s_wdata,
  output logic         ws_s_gnt,

  input  logic         ws_i_req,
  input  logic [3:0]   ws_i_en,
  input  logic [31:0]  ws_i_addr,
  input  logic [127:0] ws_i_wdata,
  output logic         ws_i_gnt,

  output logic [127:0] ws_rd_data
);

  logic filter_reads;
  logic filter_writes;
  logic temporal_reads;
  logic temporal_writes;
  logic spatial_reads;
  logic spatial_writes;
  logic temporal_read_gnt;
  logic spatial_read_gnt;
  logic temporal_write_gnt;
  logic spatial_write_gnt;

  assign filter_reads = |ws_f_rd_en;
  assign filter_writes = |ws_f_wr_en;
  assign temporal_reads = ws_t_req & ~ws_t_write;
  assign temporal_writes = ws_t_req & ws_t_write;
  assign spatial_reads = ws_s_req & ~ws_s_write;
  assign spatial_writes = ws_s_req & ws_s_write;

  // read port: filter, pixel writer, temporal, spatial
  assign ws_p_rd_gnt = ws_p_rd_req & ~filter_reads;
  assign temporal_read_gnt = temporal_reads & ~filter_reads & ~ws_p_rd_req;
  assign spatial_read_gnt = spatial_reads & ~filter_reads & ~ws_p_rd_req & ~temporal_reads;

  // write port: filter, temporal, spatial, stream
  assign temporal_write_gnt = temporal_writes & ~filter_writes;
  assign spatial_write_gnt = spatial_writes & ~filter_writes & ~temporal_writes;
  assign ws_i_gnt = ws_i_req & ~filter_writes & ~temporal_writes & ~spatial_writes;

  assign ws_t_gnt = temporal_read_gnt | temporal_write_gnt;
  assign ws_s_gnt = spatial_read_gnt | spatial_write_gnt;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic        read_enable;
    logic [7:0]  read_address;
    logic        write_enable;
    logic [7:0]  write_address;
    logic [31:0] write_data;

    always_comb begin
      if (filter_reads) begin
        read_enable = ws_f_rd_en[b];
        read_address = ws_f_rd_addr[8*b +: 8];
      end else if (ws_p_rd_req) begin
        read_enable = ws_p_rd_en[b];
        read_address = ws_p_rd_addr[8*b +: 8];
      end else if (temporal_reads) begin
        read_enable = ws_t_en[b];
        read_address = ws_t_addr[8*b +: 8];
      end else begin
        read_enable = spatial_reads & ws_s_en[b];
        read_address = ws_s_addr[8*b +: 8];
      end
    end

    always_comb begin
      if (filter_writes) begin
        write_enable = ws_f_wr_en[b];
        write_address = ws_f_wr_addr[8*b +: 8];
        write_data = ws_f_wr_data[32*b +: 32];
      end else if (temporal_writes) begin
        write_enable = ws_t_en[b];
        write_address = ws_t_addr[8*b +: 8];
        write_data = ws_t_wdata[32*b +: 32];
      end else if (spatial_writes) begin
        write_enable = ws_s_en[b];
        write_address = ws_s_addr[8*b +: 8];
        write_data = ws_s_wdata[32*b +: 32];
      end else begin
        write_enable = ws_i_req & ws_i_en[b];
        write_address = ws_i_addr[8*b +: 8];
        write_data = ws_i_wdata[32*b +: 32];
      end
    end
  end

  sram_2p_256x32 u_work0 (
    .clk           (clk),
    .read_enable   (g_bank[0].read_enable),
    .read_address  (g_bank[0].read_address),
    .read_data     (ws_rd_data[31:0]),
    .write_enable  (g_bank[0].write_enable),
    .write_address (g_bank[0].write_address),
    .write_data    (g_bank[0].write_data)
  );

  sram_2p_256x32 u_work1 (
    .clk           (clk),
    .read_enable   (g_bank[1].read_enable),
    .read_address  (g_bank[1].read_address),
    .read_data     (ws_rd_data[63:32]),
    .write_enable  (g_bank[1].write_enable),
    .write_address (g_bank[1].write_address),
    .write_data    (g_bank[1].write_data)
  );

  sram_2p_256x32 u_work2 (
    .clk           (clk),
    .read_enable   (g_bank[2].read_enable),
    .read_address  (g_bank[2].read_address),
    .read_data     (ws_rd_data[95:64]),
    .write_enable  (g_bank[2].write_enable),
    .write_address (g_bank[2].write_address),
    .write_data    (g_bank[2].write_data)
  );

  sram_2p_256x32 u_work3 (
    .clk           (clk),
    .read_enable   (g_bank[3].read_enable),
    .read_address  (g_bank[3].read_address),
    .read_data     (ws_rd_data[127:96]),
    .write_enable  (g_bank[3].write_enable),
    .write_address (g_bank[3].write_address),
    .write_data    (g_bank[3].write_data)
  );

endmodule
