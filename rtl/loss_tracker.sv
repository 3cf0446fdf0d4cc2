module loss_tracker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [6:0]   cfg_width_mb,
  input  logic [6:0]   cfg_height_mb,
  input  logic [15:4]  cfg_stride,
  input  logic [5:0]   cfg_default_qp,
  input  logic [31:4]  cfg_buf0_luma,
  input  logic [31:4]  cfg_buf0_chroma,
  input  logic [31:4]  cfg_buf1_luma,
  input  logic [31:4]  cfg_buf1_chroma,

  input  logic         picture_take,
  output logic [6:0]   pic_width_mb,
  output logic [6:0]   pic_height_mb,
  output logic [15:4]  pic_stride,
  output logic [5:0]   pic_default_qp,
  output logic [31:4]  pic_cur_luma,
  output logic [31:4]  pic_cur_chroma,
  output logic [31:4]  pic_ref_luma,
  output logic [31:4]  pic_ref_chroma,
  output logic         pic_ref_valid,
  output logic         picture_busy,
  output logic         picture_last_mb,

  output logic         slot_free,
  output logic [2:0]   slot_next,
  input  logic         mb_start,
  input  logic         mb_lost,
  input  logic         mb_intra,
  input  logic [5:0]   mb_qp,
  input  logic         mb_vec_valid,
  input  logic [25:0]  mb_vec,
  input  logic         mb_written,
  input  logic [2:0]   mb_written_slot,

  output logic         job_valid,
  input  logic         job_ready,
  output logic [2:0]   job_slot,
  output logic [2:0]   job_left_slot,
  output logic [6:0]   job_x,
  output logic [6:0]   job_y,
  input  logic         release_valid,
  input  logic [2:0]   release_slot,
  input  logic         writer_idle,
  input  logic         writes_idle,

  output logic         tb_req_valid,
  input  logic         tb_req_ready,
  output logic [6:0]   tb_req_x,
  input  logic         tb_rsp_valid,
  input  logic [127:0] tb_rsp_luma,
  input  logic [127:0] tb_rsp_chroma,
  input  logic [39:0]  tb_rsp_side_top,
  input  logic [39:0]  tb_rsp_side_right,

  output logic         sp_req_valid,
  input  logic         sp_req_ready,
  output logic [2:0]   sp_req_slot,
  output logic [2:0]   sp_req_left_slot,
  output logic         sp_req_has_left,
  output logic         sp_req_has_top,
  output logic [5:0]   sp_req_qp,
  output logic [127:0] sp_req_top_luma,
  output logic [127:0] sp_req_top_chroma,
  input  logic         sp_done_valid,
  input  logic [2:0]   sp_done_slot,

  output logic         tp_req_valid,
  input  logic         tp_req_ready,
  output logic [2:0]   tp_req_slot,
  output logic [6:0]   tp_req_x,
  output logic [6:0]   tp_req_y,
  output logic [5:0]   tp_req_qp,
  output logic         tp_req_has_top,
  output logic [127:0] tp_req_top_luma,
  output logic         tp_req_top_offer,
  output logic [25:0]  tp_req_top_vec,
  output logic         tp_req_right_offer,
  output logic [25:0]  tp_req_right_vec,
  output logic         tp_req_has_left,
  output logic [2:0]   tp_req_left_slot,
  output logic         tp_req_left_prev,
  output logic         tp_left_valid,
  output logic         tp_left_offer,
  output logic [25:0]  tp_left_vec,
  input  logic         tp_done_valid,
  input  logic [2:0]   tp_done_slot,
  input  logic         tp_done_failed,
  input  logic [25:0]  tp_done_vec,

  output logic         ev_concealed,
  output logic         ev_picture_done
);

  logic picture_done;

  // picture parameters
  logic written_any;
  logic last_buffer;
  logic picture_buffer;
  logic take_buffer;

  assign take_buffer = written_any & ~last_buffer;

  logic picture_clk;

  clock_gate u_gate_picture (
    .clk         (clk),
    .enable      (picture_take),
    .test_enable (scan_en),
    .gated_clk   (picture_clk)
  );

  // last column and row, kept in flops for the position compares
  logic [6:0] last_x;
  logic [6:0] last_y;

  always_ff @(posedge picture_clk) begin
    last_x <= cfg_width_mb - 7'd1;
    last_y <= cfg_height_mb - 7'd1;
  end

  always_ff @(posedge picture_clk or negedge rst_n) begin
    if (!rst_n) begin
      pic_width_mb <= 7'd0;
      pic_height_mb <= 7'd0;
      pic_stride <= '0;
      pic_default_qp <= 6'd0;
      pic_cur_luma <= '0;
      pic_cur_chroma <= '0;
      pic_ref_luma <= '0;
      pic_ref_chroma <= '0;
      pic_ref_valid <= 1'b0;
      picture_buffer <= 1'b0;
    end else begin
      pic_width_mb <= cfg_width_mb;
      pic_height_mb <= cfg_height_mb;
      pic_stride <= cfg_stride;
      pic_default_qp <= (cfg_default_qp > 6'd51) ? 6'd51 : cfg_default_qp;
      pic_cur_luma <= take_buffer ? cfg_buf1_luma : cfg_buf0_luma;
      pic_cur_chroma <= take_buffer ? cfg_buf1_chroma : cfg_buf0_chroma;
      pic_ref_luma <= take_buffer ? cfg_buf0_luma : cfg_buf1_luma;
      pic_ref_chroma <= take_buffer ? cfg_buf0_chroma : cfg_buf1_chroma;
      pic_ref_valid <= written_any;
      picture_buffer <= take_buffer;
    end
  end

  // macroblock start, one cycle after the stream's first beat
  logic        start_pending;
  logic        start_lost;
  logic        start_intra;
  logic [5:0]  start_qp;
  logic [6:0]  next_x;
  logic [6:0]  next_y;
  logic [12:0] next_index;
  logic [5:0]  previous_qp;
  logic [5:0]  column_qp;
  logic [5:0]  start_qp_effective;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
    end else begin
      start_pending <= mb_start;
    end
  end

  logic start_clk;

  clock_gate u_gate_start (
    .clk         (clk),
    .enable      (mb_start),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_lost <= 1'b0;
      start_intra <= 1'b0;
      start_qp <= 6'd0;
    end else begin
      start_lost <= mb_lost;
      start_intra <= mb_intra;
      start_qp <= mb_qp;
    end
  end

  // concealed qp: left, else top, else default
  always_comb begin
    if (!start_lost) begin
      start_qp_effective = start_qp;
    end else if (next_x != 7'd0) begin
      start_qp_effective = previous_qp;
    end else if (next_y != 7'd0) begin
      start_qp_effective = column_qp;
    end else begin
      start_qp_effective = pic_default_qp;
    end
  end

  // position of the next macroblock
  logic position_clk;

  clock_gate u_gate_position (
    .clk         (clk),
    .enable      (picture_done | start_pending),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_x <= 7'd0;
      next_index <= 13'd0;
      picture_last_mb <= 1'b0;
    end else if (picture_done) begin
      next_x <= 7'd0;
      next_index <= 13'd0;
      picture_last_mb <= 1'b0;
    end else begin
      next_index <= next_index + 13'd1;
      next_x <= (next_x == last_x) ? 7'd0 : next_x + 7'd1;
      picture_last_mb <= (next_x == last_x) & (next_y == last_y);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_y <= 7'd0;
      previous_qp <= 6'd0;
      column_qp <= 6'd0;
    end else if (picture_done) begin
      next_y <= 7'd0;
    end else if (start_pending) begin
      if (next_x == last_x) begin
        next_y <= next_y + 7'd1;
      end
      previous_qp <= start_qp_effective;
      if (next_x == 7'd0) begin
        column_qp <= start_qp_effective;
      end
    end
  end

  // slot ring: slots are taken and released in raster order
  logic [3:0] alloc_pointer;
  logic [3:0] release_pointer;
  logic [3:0] job_pointer;
  logic [3:0] conceal_pointer;
  logic [3:0] slots_used;

  assign slots_used = alloc_pointer - release_pointer;
  assign slot_free = (slots_used != 4'd8);
  assign slot_next = alloc_pointer[2:0];

  // slot records
  logic [6:0]  rec_x [8];
  logic [6:0]  rec_y [8];
  logic [12:0] rec_index [8];
  logic [5:0]  rec_qp [8];
  logic        rec_intra [8];
  logic [1:0]  rec_class [8];
  logic [25:0] rec_vector [8];
  logic [7:0]  rec_lost;
  logic [7:0]  rec_decided;
  logic [7:0]  rec_temporal;
  logic [7:0]  rec_final;
  logic [7:0]  rec_retry;
  logic [7:0]  rec_offer;

  // error maps
  logic        map_select;
  logic        map_read;
  logic [8:0]  map_read_address;
  logic        read_stage1;
  logic        read_stage2;
  logic [2:0]  read_slot1;
  logic [2:0]  read_slot2;
  logic [3:0]  read_position1;
  logic [3:0]  read_position2;
  logic        read_map1;
  logic        read_map2;
  logic [31:0] map0_data;
  logic [31:0] map1_data;
  logic [31:0] read_word;
  logic [1:0]  previous_class;
  logic        map_write;
  logic        map_write_select;
  logic [8:0]  map_write_address;
  logic [31:0] map_write_mask;
  logic [31:0] map_write_data;
  logic        map0_write;
  logic        map1_write;

  assign map_read = start_pending & start_lost;
  assign map_read_address = next_index[12:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
    end else begin
      read_stage1 <= map_read;
      read_stage2 <= read_stage1;
    end
  end

  always_ff @(posedge clk) begin
    read_slot1 <= alloc_pointer[2:0];
    read_position1 <= next_index[3:0];
    read_map1 <= ~map_select;
    read_slot2 <= read_slot1;
    read_position2 <= read_position1;
    read_map2 <= read_map1;
  end

  assign read_word = read_map2 ? map1_data : map0_data;
  assign previous_class = read_word[2*read_position2 +: 2];

  assign map0_write = map_write & ~map_write_select;
  assign map1_write = map_write & map_write_select;

  sram_1p_512x32 u_error_map0 (
    .clk        (clk),
    .enable     (map0_write | (map_read & map_select)),
    .write      (map0_write),
    .address    (map0_write ? map_write_address : map_read_address),
    .write_data (map_write_data),
    .write_mask (map_write_mask),
    .read_data  (map0_data)
  );

  sram_1p_512x32 u_error_map1 (
    .clk        (clk),
    .enable     (map1_write | (map_read & ~map_select)),
    .write      (map1_write),
    .address    (map1_write ? map_write_address : map_read_address),
    .write_data (map_write_data),
    .write_mask (map_write_mask),
    .read_data  (map1_data)
  );

  // release and picture done
  logic [12:0] release_count;
  logic        all_released;
  logic        idle_seen;
  logic        release_last;

  assign release_last = (rec_x[release_slot] == last_x) & (rec_y[release_slot] == last_y);

  // the writers' idle flags are taken only when they hold for two cycles,
  // so a write handed over in the cycle of the last release is not missed
  assign picture_done = picture_busy & all_released & idle_seen & writer_idle & writes_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      picture_busy <= 1'b0;
      written_any <= 1'b0;
      last_buffer <= 1'b0;
      map_select <= 1'b0;
      idle_seen <= 1'b0;
      ev_picture_done <= 1'b0;
      ev_concealed <= 1'b0;
      map_write <= 1'b0;
      map_write_select <= 1'b0;
    end else begin
      idle_seen <= all_released & writer_idle & writes_idle;
      ev_picture_done <= picture_done;
      ev_concealed <= release_valid & (rec_class[release_slot] != 2'd0);
      map_write <= release_valid;
      map_write_select <= map_select;
      if (picture_take) begin
        picture_busy <= 1'b1;
      end
      if (picture_done) begin
        picture_busy <= 1'b0;
        written_any <= 1'b1;
        last_buffer <= picture_buffer;
        map_select <= ~map_select;
        idle_seen <= 1'b0;
      end
    end
  end

  // releases in this picture
  logic release_clk;

  clock_gate u_gate_release (
    .clk         (clk),
    .enable      (picture_done | release_valid),
    .test_enable (scan_en),
    .gated_clk   (release_clk)
  );

  always_ff @(posedge release_clk or negedge rst_n) begin
    if (!rst_n) begin
      release_count <= 13'd0;
      all_released <= 1'b0;
    end else if (picture_done) begin
      release_count <= 13'd0;
      all_released <= 1'b0;
    end else begin
      release_count <= release_count + 13'd1;
      all_released <= release_last;
    end
  end

  logic [13:0] released_reach;
  logic        released_reach_clk;

  clock_gate u_gate_released_reach (
    .clk         (clk),
    .enable      (picture_take | release_valid),
    .test_enable (scan_en),
    .gated_clk   (released_reach_clk)
  );

  // release count plus the picture width. The take comes after the previous picture's last
  // release and before the new picture's first, so the count is zero there.
  always_ff @(posedge released_reach_clk) begin
    if (picture_take) begin
      released_reach <= {7'd0, cfg_width_mb};
    end else begin
      released_reach <= released_reach + 14'd1;
    end
  end

  always_ff @(posedge clk) begin
    map_write_address <= rec_index[release_slot][12:4];
    map_write_mask <= 32'd3 << {rec_index[release_slot][3:0], 1'b0};
    map_write_data <= {16{rec_class[release_slot]}};
  end

  // filter jobs in raster order
  assign job_slot = job_pointer[2:0];
  assign job_left_slot = job_pointer[2:0] - 3'd1;
  assign job_x = rec_x[job_pointer[2:0]];
  assign job_y = rec_y[job_pointer[2:0]];
  assign job_valid = (job_pointer != alloc_pointer) & rec_final[job_pointer[2:0]];

  // concealment dispatch
  typedef enum logic [2:0] {
    IDLE,
    TOP_REQUEST,
    TOP_WAIT,
    TEMPORAL,
    SPATIAL
  } dispatch_state_t;

  dispatch_state_t state;
  logic [2:0]   current;
  logic         current_retry;
  logic [127:0] top_luma;
  logic [127:0] top_chroma;
  logic         top_offer;
  logic [25:0]  top_vector;
  logic         right_offer;
  logic [25:0]  right_vector;
  logic [2:0]   head;
  logic         head_pending;
  logic         head_top_ok;
  logic         head_left_ok;
  logic [2:0]   retry_slot;
  logic         retry_any;
  logic [13:0]  top_need;
  logic         current_has_top;
  logic         current_has_left;
  logic         current_last_column;

  assign head = conceal_pointer[2:0];
  assign head_pending = (conceal_pointer != alloc_pointer);
  assign retry_any = |rec_retry;

  always_comb begin
    retry_slot = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if (rec_retry[s]) begin
        retry_slot = 3'(s);
      end
    end
  end

  // (x, y - 1) and, when it exists, (x + 1, y - 1) released
  assign top_need = {1'b0, rec_index[head]} + {13'd0, rec_x[head] != last_x};
  assign head_top_ok = (rec_y[head] == 7'd0) | (released_reach > top_need);
  assign head_left_ok = (rec_x[head] == 7'd0) | rec_final[head - 3'd1];

  assign current_has_top = (rec_y[current] != 7'd0);
  assign current_has_left = (rec_x[current] != 7'd0);
  assign current_last_column = (rec_x[current] == last_x);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      current <= 3'd0;
      current_retry <= 1'b0;
      conceal_pointer <= 4'd0;
    end else begin
      case (state)
        IDLE: begin
          if (retry_any) begin
            current <= retry_slot;
            current_retry <= 1'b1;
            state <= (rec_y[retry_slot] != 7'd0) ? TOP_REQUEST : SPATIAL;
          end else if (head_pending && rec_decided[head]) begin
            if (!rec_lost[head]) begin
              conceal_pointer <= conceal_pointer + 4'd1;
            end else if (head_top_ok && (rec_temporal[head] || head_left_ok)) begin
              current <= head;
              current_retry <= 1'b0;
              if (rec_y[head] != 7'd0) begin
                state <= TOP_REQUEST;
              end else if (rec_temporal[head]) begin
                state <= TEMPORAL;
              end else begin
                state <= SPATIAL;
              end
            end
          end
        end
        TOP_REQUEST: begin
          if (tb_req_ready) begin
            state <= TOP_WAIT;
          end
        end
        TOP_WAIT: begin
          if (tb_rsp_valid) begin
            state <= (rec_temporal[current] && !current_retry) ? TEMPORAL : SPATIAL;
          end
        end
        TEMPORAL: begin
          // a waiting request gives way to a failed one, whose spatial
          // retry may be what the temporal unit is waiting for
          if (tp_req_ready) begin
            conceal_pointer <= conceal_pointer + 4'd1;
            state <= IDLE;
          end else if (retry_any) begin
            state <= IDLE;
          end
        end
        default: begin
          if (sp_req_ready) begin
            if (!current_retry) begin
              conceal_pointer <= conceal_pointer + 4'd1;
            end
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // top boundary and neighbour vectors
  logic top_clk;

  clock_gate u_gate_top (
    .clk         (clk),
    .enable      ((state == TOP_WAIT) & tb_rsp_valid),
    .test_enable (scan_en),
    .gated_clk   (top_clk)
  );

  always_ff @(posedge top_clk) begin
    top_luma <= tb_rsp_luma;
    top_chroma <= tb_rsp_chroma;
    top_offer <= ((tb_rsp_side_top[32:31] == 2'd0) & ~tb_rsp_side_top[33]) | (tb_rsp_side_top[32:31] == 2'd2);
    top_vector <= tb_rsp_side_top[25:0];
    right_offer <= ((tb_rsp_side_right[32:31] == 2'd0) & ~tb_rsp_side_right[33]) | (tb_rsp_side_right[32:31] == 2'd2);
    right_vector <= tb_rsp_side_right[25:0];
  end

  assign tb_req_valid = (state == TOP_REQUEST);
  assign tb_req_x = rec_x[current];

  assign sp_req_valid = (state == SPATIAL);
  assign sp_req_slot = current;
  assign sp_req_left_slot = current - 3'd1;
  assign sp_req_has_left = current_has_left;
  assign sp_req_has_top = current_has_top;
  assign sp_req_qp = rec_qp[current];
  assign sp_req_top_luma = top_luma;
  assign sp_req_top_chroma = top_chroma;

  assign tp_req_valid = (state == TEMPORAL);
  assign tp_req_slot = current;
  assign tp_req_x = rec_x[current];
  assign tp_req_y = rec_y[current];
  assign tp_req_qp = rec_qp[current];
  assign tp_req_has_top = current_has_top;
  assign tp_req_top_luma = top_luma;
  assign tp_req_top_offer = current_has_top & top_offer;
  assign tp_req_top_vec = top_vector;
  assign tp_req_right_offer = current_has_top & ~current_last_column & right_offer;
  assign tp_req_right_vec = right_vector;
  assign tp_req_has_left = current_has_left;
  assign tp_req_left_slot = current - 3'd1;
  assign tp_req_left_prev = current_has_left & rec_lost[current - 3'd1] & rec_temporal[current - 3'd1];

  // left-final pulses in request order
  logic [2:0] left_queue [8];
  logic [3:0] left_write_pointer;
  logic [3:0] left_read_pointer;
  logic [2:0] left_head;
  logic       left_ready;

  assign left_head = left_queue[left_read_pointer[2:0]];
  assign left_ready = (left_read_pointer != left_write_pointer) & rec_final[left_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_write_pointer <= 4'd0;
      left_read_pointer <= 4'd0;
      tp_left_valid <= 1'b0;
      tp_left_offer <= 1'b0;
    end else begin
      if (tp_req_valid && tp_req_ready && current_has_left) begin
        left_write_pointer <= left_write_pointer + 4'd1;
      end
      if (left_ready) begin
        left_read_pointer <= left_read_pointer + 4'd1;
      end
      tp_left_valid <= left_ready;
      tp_left_offer <= rec_offer[left_head];
    end
  end

  always_ff @(posedge clk) begin
    if (tp_req_valid && tp_req_ready) begin
      left_queue[left_write_pointer[2:0]] <= current - 3'd1;
    end
    tp_left_vec <= rec_vector[left_head];
  end

  // record updates
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_pointer <= 4'd0;
      release_pointer <= 4'd0;
      job_pointer <= 4'd0;
      rec_lost <= 8'd0;
      rec_decided <= 8'd0;
      rec_temporal <= 8'd0;
      rec_final <= 8'd0;
      rec_retry <= 8'd0;
      rec_offer <= 8'd0;
    end else begin
      if (start_pending) begin
        alloc_pointer <= alloc_pointer + 4'd1;
        rec_lost[alloc_pointer[2:0]] <= start_lost;
        rec_decided[alloc_pointer[2:0]] <= ~start_lost;
        rec_temporal[alloc_pointer[2:0]] <= 1'b0;
        rec_final[alloc_pointer[2:0]] <= 1'b0;
        rec_retry[alloc_pointer[2:0]] <= 1'b0;
        rec_offer[alloc_pointer[2:0]] <= 1'b0;
      end
      if (read_stage2) begin
        rec_decided[read_slot2] <= 1'b1;
        rec_temporal[read_slot2] <= pic_ref_valid & (previous_class == 2'd0);
      end
      if (mb_written) begin
        rec_final[mb_written_slot] <= 1'b1;
        rec_offer[mb_written_slot] <= ~rec_intra[mb_written_slot];
      end
      if (tp_done_valid) begin
        if (tp_done_failed) begin
          rec_retry[tp_done_slot] <= 1'b1;
        end else begin
          rec_final[tp_done_slot] <= 1'b1;
          rec_offer[tp_done_slot] <= 1'b1;
        end
      end
      if (sp_req_valid && sp_req_ready && current_retry) begin
        rec_retry[current] <= 1'b0;
      end
      if (sp_done_valid) begin
        rec_final[sp_done_slot] <= 1'b1;
        rec_offer[sp_done_slot] <= 1'b0;
      end
      if (job_valid && job_ready) begin
        job_pointer <= job_pointer + 4'd1;
      end
      if (release_valid) begin
        release_pointer <= release_pointer + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_pending) begin
      rec_class[alloc_pointer[2:0]] <= 2'd0;
    end
    if (tp_done_valid && !tp_done_failed) begin
      rec_class[tp_done_slot] <= 2'd2;
    end
    if (sp_done_valid) begin
      rec_class[sp_done_slot] <= 2'd1;
    end
  end

  // slot records and vectors, one gate per slot
  logic [2:0] vector_slot;
  logic       temporal_done;

  assign vector_slot = alloc_pointer[2:0] - 3'd1;
  assign temporal_done = tp_done_valid & ~tp_done_failed;

  for (genvar s = 0; s < 8; s++) begin : g_record
    logic        record_clk;
    logic [6:0]  x;
    logic [6:0]  y;
    logic [12:0] index;
    logic [5:0]  qp;
    logic        intra;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (start_pending & (alloc_pointer[2:0] == 3'(s))),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      x <= next_x;
      y <= next_y;
      index <= next_index;
      qp <= start_qp_effective;
      intra <= start_intra;
    end

    assign rec_x[s] = x;
    assign rec_y[s] = y;
    assign rec_index[s] = index;
    assign rec_qp[s] = qp;
    assign rec_intra[s] = intra;
  end

  for (genvar s = 0; s < 8; s++) begin : g_rec_vector
    logic        rec_vector_clk;
    logic        temporal_write;
    logic [25:0] vector;

    assign temporal_write = temporal_done & (tp_done_slot == 3'(s));

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((mb_vec_valid & (vector_slot == 3'(s))) | temporal_write),
      .test_enable (scan_en),
      .gated_clk   (rec_vector_clk)
    );

    always_ff @(posedge rec_vector_clk) begin
      if (temporal_write) begin
        vector <= tp_done_vec;
      end else begin
        vector <= mb_vec;
      end
    end

    assign rec_vector[s] = vector;
  end

endmodule
