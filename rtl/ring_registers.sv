module ring_registers (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  reg_address,
  input  logic        reg_write,
  input  logic [7:0]  reg_write_data,
  input  logic        reg_read,
  output logic [7:0]  reg_read_data,
  input  logic        clk,
  input  logic        rst_n,
  output logic [6:0]  cfg_width_mb,
  output logic [6:0]  cfg_height_mb,
  output logic [15:4] cfg_stride,
  output logic [5:0]  cfg_default_qp,
  output logic [31:4] cfg_buf0_luma,
  output logic [31:4] cfg_buf0_chroma,
  output logic [31:4] cfg_buf1_luma,
  output logic [31:4] cfg_buf1_chroma,
  input  logic        picture_take,
  input  logic        ev_picture_done,
  input  logic        ev_stream_error,
  input  logic        ev_concealed,
  input  logic        ev_read_error,
  input  logic        ev_write_error,
  output logic        host_irq,
  output logic [3:0]  host_status
);

  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_WIDTH_MB     = 8'h02;
  localparam logic [7:0] ADDR_HEIGHT_MB    = 8'h03;
  localparam logic [7:0] ADDR_STRIDE       = 8'h04;
  localparam logic [7:0] ADDR_BUF0_LUMA    = 8'h08;
  localparam logic [7:0] ADDR_BUF0_CHROMA  = 8'h0c;
  localparam logic [7:0] ADDR_BUF1_LUMA    = 8'h10;
  localparam logic [7:0] ADDR_BUF1_CHROMA  = 8'h14;
  localparam logic [7:0] ADDR_DEFAULT_QP   = 8'h18;
  localparam logic [7:0] ADDR_COMMIT       = 8'h1c;
  localparam logic [7:0] ADDR_STATUS       = 8'h20;
  localparam logic [7:0] ADDR_PICTURES     = 8'h21;
  localparam logic [7:0] ADDR_CONCEALED_LO = 8'h22;
  localparam logic [7:0] ADDR_CONCEALED_HI = 8'h23;
  localparam logic [7:0] ADDR_WRITE_ERRORS = 8'h24;

  logic                core_active;
  logic                ring_active;

  logic [6:0]          stage_width_mb;
  logic [6:0]          stage_height_mb;
  logic [15:4]         stage_stride;
  logic [5:0]          stage_default_qp;
  logic [31:4]         stage_base [4];
  logic [6:0]          commit_width_mb;
  logic [6:0]          commit_height_mb;
  logic [15:4]         commit_stride;
  logic [5:0]          commit_default_qp;
  logic [31:4]         commit_base [4];
  logic                commit_pending;
  logic                commit_start;
  logic                commit_busy;
  logic                commit_take;
  logic [5:0]          limited_qp;

  logic                status_send;
  logic                status_start;
  logic                status_take;
  logic [4:0]          transfer_events;
  logic [7:0]          transfer_pictures;
  logic [15:0]         transfer_concealed;
  logic [7:0]          transfer_write_errors;
  logic [4:0]          status;
  logic [7:0]          pictures;
  logic [15:0]         concealed;
  logic [7:0]          concealed_high;
  logic [7:0]          write_errors;
  logic                read_status;

  // each reset blocks the far end of both crossings
  sync_bit u_core_active_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (rst_n),
    .q     (core_active)
  );

  sync_bit u_ring_active_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_rst_n),
    .q     (ring_active)
  );

  // staging set
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      stage_width_mb <= 7'd120;
      stage_height_mb <= 7'd68;
      stage_stride <= 12'h078;
      stage_default_qp <= 6'd26;
    end else if (reg_write) begin
      case (reg_address)
        ADDR_WIDTH_MB: stage_width_mb <= reg_write_data[6:0];
        ADDR_HEIGHT_MB: stage_height_mb <= reg_write_data[6:0];
        ADDR_STRIDE: stage_stride[7:4] <= reg_write_data[7:4];
        ADDR_STRIDE + 8'd1: stage_stride[15:8] <= reg_write_data;
        ADDR_DEFAULT_QP: stage_default_qp <= reg_write_data[5:0];
        default: ;
      endcase
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_base
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
      if (!ring_rst_n) begin
        stage_base[b] <= 28'd0;
      end else if (reg_write & (reg_address[7:2] == ADDR_BUF0_LUMA[7:2] + 6'(b))) begin
        case (reg_address[1:0])
          2'd0: stage_base[b][7:4] <= reg_write_data[7:4];
          2'd1: stage_base[b][15:8] <= reg_write_data;
          2'd2: stage_base[b][23:16] <= reg_write_data;
          default: stage_base[b][31:24] <= reg_write_data;
        endcase
      end
    end
  end

  // commit crossing
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      commit_pending <= 1'b0;
    end else if (reg_write & (reg_address == ADDR_COMMIT)) begin
      commit_pending <= 1'b1;
    end else if (commit_start) begin
      commit_pending <= 1'b0;
    end
  end

  assign limited_qp = (stage_default_qp > 6'd51) ? 6'd51 : stage_default_qp;

  always_ff @(posedge ring_clk) begin
    if (commit_start) begin
      commit_width_mb <= stage_width_mb;
      commit_height_mb <= stage_height_mb;
      commit_stride <= stage_stride;
      commit_default_qp <= limited_qp;
      commit_base[0] <= stage_base[0];
      commit_base[1] <= stage_base[1];
      commit_base[2] <= stage_base[2];
      commit_base[3] <= stage_base[3];
    end
  end

  sync_handshake u_commit_handshake (
    .src_clk    (ring_clk),
    .src_rst_n  (ring_rst_n),
    .src_enable (core_active),
    .src_send   (commit_pending),
    .src_start  (commit_start),
    .src_busy   (commit_busy),
    .dst_clk    (clk),
    .dst_rst_n  (rst_n),
    .dst_enable (ring_active),
    .dst_take   (commit_take)
  );

  // received set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_width_mb <= 7'd120;
      cfg_height_mb <= 7'd68;
      cfg_stride <= 12'h078;
      cfg_default_qp <= 6'd26;
      cfg_buf0_luma <= 28'd0;
      cfg_buf0_chroma <= 28'd0;
      cfg_buf1_luma <= 28'd0;
      cfg_buf1_chroma <= 28'd0;
    end else if (commit_take) begin
      cfg_width_mb <= commit_width_mb;
      cfg_height_mb <= commit_height_mb;
      cfg_stride <= commit_stride;
      cfg_default_qp <= commit_default_qp;
      cfg_buf0_luma <= commit_base[0];
      cfg_buf0_chroma <= commit_base[1];
      cfg_buf1_luma <= commit_base[2];
      cfg_buf1_chroma <= commit_base[3];
    end
  end

  // status crossing
  core_status u_core_status (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .picture_take          (picture_take),
    .ev_picture_done       (ev_picture_done),
    .ev_read_error         (ev_read_error),
    .ev_write_error        (ev_write_error),
    .ev_stream_error       (ev_stream_error),
    .ev_concealed          (ev_concealed),
    .transfer_start        (status_start),
    .transfer_send         (status_send),
    .transfer_events       (transfer_events),
    .transfer_pictures     (transfer_pictures),
    .transfer_concealed    (transfer_concealed),
    .transfer_write_errors (transfer_write_errors),
    .host_irq              (host_irq),
    .host_status           (host_status)
  );

  sync_handshake u_status_handshake (
    .src_clk    (clk),
    .src_rst_n  (rst_n),
    .src_enable (ring_active),
    .src_send   (status_send),
    .src_start  (status_start),
    .src_busy   (),
    .dst_clk    (ring_clk),
    .dst_rst_n  (ring_rst_n),
    .dst_enable (core_active),
    .dst_take   (status_take)
  );

  // ring-side status and counts
  assign read_status = reg_read & (reg_address == ADDR_STATUS);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status <= 5'd0;
    end else if (status_take) begin
      status <= (read_status ? 5'd0 : status) | transfer_events;
    end else if (read_status) begin
      status <= 5'd0;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      pictures <= 8'd0;
      concealed <= 16'd0;
      write_errors <= 8'd0;
    end else if (status_take) begin
      pictures <= transfer_pictures;
      concealed <= transfer_concealed;
      write_errors <= transfer_write_errors;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      concealed_high <= 8'd0;
    end else if (reg_read & (reg_address == ADDR_CONCEALED_LO)) begin
      concealed_high <= concealed[15:8];
    end
  end

  // read mux
  always_comb begin
    case (reg_address)
      ADDR_ID: reg_read_data = 8'hec;
      ADDR_WIDTH_MB: reg_read_data = {1'b0, stage_width_mb};
      ADDR_HEIGHT_MB: reg_read_data = {1'b0, stage_height_mb};
      ADDR_STRIDE: reg_read_data = {stage_stride[7:4], 4'd0};
      ADDR_STRIDE + 8'd1: reg_read_data = stage_stride[15:8];
      ADDR_BUF0_LUMA: reg_read_data = {stage_base[0][7:4], 4'd0};
      ADDR_BUF0_LUMA + 8'd1: reg_read_data = stage_base[0][15:8];
      ADDR_BUF0_LUMA + 8'd2: reg_read_data = stage_base[0][23:16];
      ADDR_BUF0_LUMA + 8'd3: reg_read_data = stage_base[0][31:24];
      ADDR_BUF0_CHROMA: reg_read_data = {stage_base[1][7:4], 4'd0};
      ADDR_BUF0_CHROMA + 8'd1: reg_read_data = stage_base[1][15:8];
      ADDR_BUF0_CHROMA + 8'd2: reg_read_data = stage_base[1][23:16];
      ADDR_BUF0_CHROMA + 8'd3: reg_read_data = stage_base[1][31:24];
      ADDR_BUF1_LUMA: reg_read_data = {stage_base[2][7:4], 4'd0};
      ADDR_BUF1_LUMA + 8'd1: reg_read_data = stage_base[2][15:8];
      ADDR_BUF1_LUMA + 8'd2: reg_read_data = stage_base[2][23:16];
      ADDR_BUF1_LUMA + 8'd3: reg_read_data = stage_base[2][31:24];
      ADDR_BUF1_CHROMA: reg_read_data = {stage_base[3][7:4], 4'd0};
      ADDR_BUF1_CHROMA + 8'd1: reg_read_data = stage_base[3][15:8];
      ADDR_BUF1_CHROMA + 8'd2: reg_read_data = stage_base[3][23:16];
      ADDR_BUF1_CHROMA + 8'd3: reg_read_data = stage_base[3][31:24];
      ADDR_DEFAULT_QP: reg_read_data = {2'd0, stage_default_qp};
      ADDR_COMMIT: reg_read_data = {7'd0, commit_pending | commit_busy};
      ADDR_STATUS: reg_read_data = {3'd0, status};
      ADDR_PICTURES: reg_read_data = pictures;
      ADDR_CONCEALED_LO: reg_read_data = concealed[7:0];
      ADDR_CONCEALED_HI: reg_read_data = concealed_high;
      ADDR_WRITE_ERRORS: reg_read_data = write_errors;
      default: reg_read_data = 8'd0;
    endcase
  end

endmodule
