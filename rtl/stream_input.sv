module stream_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         rec_valid,
  output logic         rec_ready,
  input  logic [127:0] rec_pixels,
  input  logic [63:0]  rec_side,

  input  logic         picture_busy,
  input  logic         picture_last_mb,
  output logic         picture_take,
  output logic         ev_stream_error,

  input  logic         slot_free,
  input  logic [2:0]   slot_next,
  output logic         mb_start,
  output logic         mb_lost,
  output logic         mb_intra,
  output logic [5:0]   mb_qp,
  output logic         mb_vec_valid,
  output logic [25:0]  mb_vec,
  output logic         mb_written,
  output logic [2:0]   mb_written_slot,

  output logic         ws_i_req,
  output logic [3:0]   ws_i_en,
  output logic [31:0]  ws_i_addr,
  output logic [127:0] ws_i_wdata,
  input  logic         ws_i_gnt
);

  localparam int DEPTH = 4;
  localparam int ENTRY = 3 + 38 + 128;

  // pin registers
  logic         in_valid;
  logic         ready_seen;
  logic [127:0] in_pixels;
  logic [39:0]  in_side;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      in_valid <= rec_valid;
      ready_seen <= rec_ready;
    end
  end

  always_ff @(posedge clk) begin
    in_pixels <= rec_pixels;
    in_side <= rec_side[39:0];
  end

  // framing
  logic       accept;
  logic       in_picture;
  logic [4:0] beat;
  logic       lost;
  logic [2:0] slot;
  logic       starts_picture;
  logic       first_beat;
  logic       beat_lost;
  logic [5:0] beat_qp;
  logic       push;
  logic       in_picture_next;
  logic [4:0] beat_next;

  assign accept = in_valid & ready_seen;
  assign starts_picture = ~in_picture & in_side[39];
  assign first_beat = starts_picture | (in_picture & (beat == 5'd0));
  assign beat_lost = first_beat ? in_side[38] : lost;
  assign beat_qp = (in_side[37:32] > 6'd51) ? 6'd51 : in_side[37:32];
  assign push = accept & (in_picture | starts_picture) & ~beat_lost;

  assign mb_start = accept & first_beat;
  assign mb_lost = in_side[38];
  assign mb_intra = in_side[31];
  assign mb_qp = beat_qp;
  assign mb_vec_valid = accept & in_picture & (beat == 5'd3);
  assign mb_vec = in_side[25:0];
  assign ev_stream_error = accept & in_picture & in_side[39];

  always_comb begin
    in_picture_next = in_picture;
    beat_next = beat;
    if (accept) begin
      if (starts_picture) begin
        in_picture_next = 1'b1;
        beat_next = 5'd1;
      end else if (in_picture) begin
        if (beat == 5'd23) begin
          beat_next = 5'd0;
          in_picture_next = ~picture_last_mb;
        end else begin
          beat_next = beat + 5'd1;
        end
      end
    end
  end

  // the picture take enables every picture register, so it is decoded from the pins a cycle
  // ahead and leaves a flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      picture_take <= 1'b0;
      in_picture <= 1'b0;
      beat <= 5'd0;
      lost <= 1'b0;
      slot <= 3'd0;
    end else begin
      picture_take <= rec_valid & rec_ready & rec_side[39] & ~in_picture_next;
      in_picture <= in_picture_next;
      beat <= beat_next;
      if (mb_start) begin
        lost <= in_side[38];
        slot <= slot_next;
      end
    end
  end

  // beat buffer
  logic [ENTRY-1:0]         buffer [DEPTH];
  logic [1:0]               write_pointer;
  logic [1:0]               read_pointer;
  logic [2:0]               count;
  logic                     pop;
  logic [2:0]               count_next;
  logic [ENTRY-1:0]         head;
  logic                     head_valid;

  assign count_next = count + {2'b00, push} - {2'b00, pop};
  assign head = buffer[read_pointer];
  assign head_valid = (count != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      count <= count_next;
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_buffer
    logic             buffer_clk;
    logic [ENTRY-1:0] entry;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      entry <= {first_beat ? slot_next : slot, beat_qp, in_side[31:0], in_pixels};
    end

    assign buffer[e] = entry;
  end

  // ready for the next beats
  // rec_ready is decided a cycle before the beat it admits is seen, so a
  // beat may be in flight; both possible positions must be admissible
  logic admit_now;
  logic admit_after;
  logic room;

  always_comb begin
    if (!in_picture_next) begin
      admit_now = ~picture_busy;
      admit_after = ~picture_busy;
    end else begin
      admit_now = (beat_next != 5'd0) | slot_free;
      if (beat_next != 5'd23) begin
        admit_after = 1'b1;
      end else if (picture_last_mb) begin
        admit_after = ~picture_busy;
      end else begin
        admit_after = slot_free;
      end
    end
  end

  assign room = (count_next + {2'b00, rec_ready}) < 3'(DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_ready <= 1'b0;
    end else begin
      rec_ready <= room & admit_now & (~rec_ready | admit_after);
    end
  end

  // working-store writes
  logic [2:0]   head_slot;
  logic [5:0]   head_qp;
  logic         head_intra;
  logic [30:0]  head_side;
  logic [127:0] head_pixels;
  logic [4:0]   row;
  logic [1:0]   phase;
  logic         last_phase;
  logic [30:0]  side_word [3];
  logic [7:0]   luma_column [16];
  logic [7:0]   cb_column [8];
  logic [7:0]   cr_column [8];
  logic [5:0]   mb_qp_held;
  logic         mb_intra_held;
  logic [31:0]  luma_word [4];
  logic [31:0]  cb_word [2];
  logic [31:0]  cr_word [2];
  logic [4:0]   offset;
  logic         load;
  logic [3:0]   write_en;
  logic [127:0] write_data;

  assign head_slot = head[ENTRY-1 -: 3];
  assign head_qp = head[165:160];
  assign head_intra = head[159];
  assign head_side = head[158:128];
  assign head_pixels = head[127:0];

  for (genvar c = 0; c < 4; c++) begin : g_luma_word
    assign luma_word[c] = head_pixels[32*c +: 32];
  end

  for (genvar c = 0; c < 2; c++) begin : g_chroma_word
    for (genvar k = 0; k < 4; k++) begin : g_pixel
      assign cb_word[c][8*k +: 8] = head_pixels[16*(4*c+k) +: 8];
      assign cr_word[c][8*k +: 8] = head_pixels[16*(4*c+k)+8 +: 8];
    end
  end

  always_comb begin
    case (phase)
      2'd0: last_phase = row[4] ? (row != 5'd23) : (row[1:0] != 2'd3);
      2'd1: last_phase = (row != 5'd23);
      2'd2: last_phase = 1'b0;
      default: last_phase = 1'b1;
    endcase
  end


  always_comb begin
    write_en = 4'b1111;
    write_data = '0;
    offset = row;
    case (phase)
      2'd0: begin
        for (int b = 0; b < 4; b++) begin
          if (!row[4]) begin
            write_data[32*b +: 32] = luma_word[2'(b) - row[1:0]];
          end else if (!(2'(b) - row[1:0] > 2'd1)) begin
            write_data[32*b +: 32] = cb_word[1'(2'(b) - row[1:0])];
          end else begin
            write_data[32*b +: 32] = cr_word[1'(2'(b) - row[1:0])];
          end
        end
      end
      2'd1: begin
        if (row != 5'd23) begin
          offset = {3'b110, row[3:2]};
          write_data = {1'b0, head_side, 1'b0, side_word[2], 1'b0, side_word[1], 1'b0, side_word[0]};
        end else begin
          offset = 5'd28;
          write_en = 4'b0001;
          write_data[31:0] = {23'd0, mb_qp_held, mb_intra_held, 2'b00};
        end
      end
      2'd2: begin
        offset = 5'd29;
        for (int m = 0; m < 4; m++) begin
          write_data[32*m +: 32] = {luma_column[4*m+3], luma_column[4*m+2], luma_column[4*m+1], luma_column[4*m]};
        end
      end
      default: begin
        offset = 5'd30;
        write_data = {cr_column[7], cr_column[6], cr_column[5], cr_column[4],
                      cr_column[3], cr_column[2], cr_column[1], cr_column[0],
                      cb_column[7], cb_column[6], cb_column[5], cb_column[4],
                      cb_column[3], cb_column[2], cb_column[1], cb_column[0]};
      end
    endcase
  end

  // The write goes to the working store from flops, because the SRAM pins sample early. A
  // beat is staged when the stage is empty or its write is granted.
  logic         stage_valid;
  logic         stage_last;
  logic [2:0]   stage_slot;
  logic [3:0]   stage_en;
  logic [31:0]  stage_addr;
  logic [127:0] stage_data;

  assign load = head_valid & (~stage_valid | ws_i_gnt);
  assign pop = load & last_phase;
  assign ws_i_req = stage_valid;
  assign ws_i_en = stage_en;
  assign ws_i_addr = stage_addr;
  assign ws_i_wdata = stage_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (load) begin
      stage_valid <= 1'b1;
    end else if (ws_i_gnt) begin
      stage_valid <= 1'b0;
    end
  end

  logic write_clk;

  clock_gate u_gate_write (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    stage_last <= (row == 5'd23) & (phase == 2'd3);
    stage_slot <= head_slot;
    stage_en <= write_en;
    stage_addr <= {4{head_slot, offset}};
    stage_data <= write_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= 5'd0;
      phase <= 2'd0;
    end else if (load) begin
      if (last_phase) begin
        phase <= 2'd0;
        row <= (row == 5'd23) ? 5'd0 : row + 5'd1;
      end else begin
        phase <= phase + 2'd1;
      end
    end
  end

  // the macroblock's tail words wait for its last row
  logic row_load;

  assign row_load = load & (phase == 2'd0);

  always_ff @(posedge clk) begin
    if (row_load && row == 5'd0) begin
      mb_qp_held <= head_qp;
      mb_intra_held <= head_intra;
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_side_word
    logic        side_word_clk;
    logic [30:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (row_load & ~row[4] & (row[1:0] == 2'(k))),
      .test_enable (scan_en),
      .gated_clk   (side_word_clk)
    );

    always_ff @(posedge side_word_clk) begin
      value <= head_side;
    end

    assign side_word[k] = value;
  end

  for (genvar i = 0; i < 16; i++) begin : g_luma_column
    logic       luma_column_clk;
    logic [7:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (row_load & ~row[4] & (row[3:0] == 4'(i))),
      .test_enable (scan_en),
      .gated_clk   (luma_column_clk)
    );

    always_ff @(posedge luma_column_clk) begin
      value <= head_pixels[127:120];
    end

    assign luma_column[i] = value;
  end

  for (genvar i = 0; i < 8; i++) begin : g_chroma_column
    logic       chroma_column_clk;
    logic [7:0] cb;
    logic [7:0] cr;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (row_load & row[4] & (row[2:0] == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (chroma_column_clk)
    );

    always_ff @(posedge chroma_column_clk) begin
      cb <= head_pixels[119:112];
      cr <= head_pixels[127:120];
    end

    assign cb_column[i] = cb;
    assign cr_column[i] = cr;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mb_written <= 1'b0;
      mb_written_slot <= 3'd0;
    end else begin
      mb_written <= ws_i_gnt & stage_last;
      mb_written_slot <= stage_slot;
    end
  end

endmodule
