module edge_strength (
  input  logic        clk,
  input  logic        in_enable,
  input  logic        in_chroma,
  input  logic        in_mb_edge,
  input  logic [30:0] in_p_low,
  input  logic [30:0] in_q_low,
  input  logic [30:0] in_p_high,
  input  logic [30:0] in_q_high,
  input  logic        in_p_intra,
  input  logic        in_q_intra,
  input  logic [1:0]  in_p_class,
  input  logic [1:0]  in_q_class,
  input  logic [5:0]  in_p_qp,
  input  logic [5:0]  in_q_qp,
  output logic [2:0]  out_bs_low,
  output logic [2:0]  out_bs_high,
  output logic [7:0]  out_alpha,
  output logic [4:0]  out_beta,
  output logic [4:0]  out_tc0_low,
  output logic [4:0]  out_tc0_high
);

  // boundary strength, thresholds and chroma qp follow ITU-T H.264,
  // deblocking filter process (section 8.7.2): table 8-15 (chroma qp),
  // table 8-16 (alpha and beta) and table 8-17 (tc0)

  function automatic logic [5:0] chroma_qp(input logic [5:0] qp);
    case (qp)
      6'd30: chroma_qp = 6'd29;
      6'd31: chroma_qp = 6'd30;
      6'd32: chroma_qp = 6'd31;
      6'd33: chroma_qp = 6'd32;
      6'd34: chroma_qp = 6'd32;
      6'd35: chroma_qp = 6'd33;
      6'd36: chroma_qp = 6'd34;
      6'd37: chroma_qp = 6'd34;
      6'd38: chroma_qp = 6'd35;
      6'd39: chroma_qp = 6'd35;
      6'd40: chroma_qp = 6'd36;
      6'd41: chroma_qp = 6'd36;
      6'd42: chroma_qp = 6'd37;
      6'd43: chroma_qp = 6'd37;
      6'd44: chroma_qp = 6'd37;
      6'd45: chroma_qp = 6'd38;
      6'd46: chroma_qp = 6'd38;
      6'd47: chroma_qp = 6'd38;
      6'd48: chroma_qp = 6'd39;
      6'd49: chroma_qp = 6'd39;
      6'd50: chroma_qp = 6'd39;
      6'd51: chroma_qp = 6'd39;
      default: chroma_qp = qp;
    endcase
  endfunction

  function automatic logic [7:0] alpha_of(input logic [5:0] index);
    case (index)
      6'd16: alpha_of = 8'd4;
      6'd17: alpha_of = 8'd4;
      6'd18: alpha_of = 8'd5;
      6'd19: alpha_of = 8'd6;
      6'd20: alpha_of = 8'd7;
      6'd21: alpha_of = 8'd8;
      6'd22: alpha_of = 8'd9;
      6'd23: alpha_of = 8'd10;
      6'd24: alpha_of = 8'd12;
      6'd25: alpha_of = 8'd13;
      6'd26: alpha_of = 8'd15;
      6'd27: alpha_of = 8'd17;
      6'd28: alpha_of = 8'd20;
      6'd29: alpha_of = 8'd22;
      6'd30: alpha_of = 8'd25;
      6'd31: alpha_of = 8'd28;
      6'd32: alpha_of = 8'd32;
      6'd33: alpha_of = 8'd36;
      6'd34: alpha_of = 8'd40;
      6'd35: alpha_of = 8'd45;
      6'd36: alpha_of = 8'd50;
      6'd37: alpha_of = 8'd56;
      6'd38: alpha_of = 8'd63;
      6'd39: alpha_of = 8'd71;
      6'd40: alpha_of = 8'd80;
      6'd41: alpha_of = 8'd90;
      6'd42: alpha_of = 8'd101;
      6'd43: alpha_of = 8'd113;
      6'd44: alpha_of = 8'd127;
      6'd45: alpha_of = 8'd144;
      6'd46: alpha_of = 8'd162;
      6'd47: alpha_of = 8'd182;
      6'd48: alpha_of = 8'd203;
      6'd49: alpha_of = 8'd226;
      6'd50: alpha_of = 8'd255;
      6'd51: alpha_of = 8'd255;
      default: alpha_of = 8'd0;
    endcase
  endfunction

  function automatic logic [4:0] beta_of(input logic [5:0] index);
    case (index)
      6'd16, 6'd17, 6'd18: beta_of = 5'd2;
      6'd19, 6'd20, 6'd21, 6'd22: beta_of = 5'd3;
      6'd23, 6'd24, 6'd25: beta_of = 5'd4;
      6'd26, 6'd27: beta_of = 5'd6;
      6'd28, 6'd29: beta_of = 5'd7;
      6'd30, 6'd31: beta_of = 5'd8;
      6'd32, 6'd33: beta_of = 5'd9;
      6'd34, 6'd35: beta_of = 5'd10;
      6'd36, 6'd37: beta_of = 5'd11;
      6'd38, 6'd39: beta_of = 5'd12;
      6'd40, 6'd41: beta_of = 5'd13;
      6'd42, 6'd43: beta_of = 5'd14;
      6'd44, 6'd45: beta_of = 5'd15;
      6'd46, 6'd47: beta_of = 5'd16;
      6'd48, 6'd49: beta_of = 5'd17;
      6'd50, 6'd51: beta_of = 5'd18;
      default: beta_of = 5'd0;
    endcase
  endfunction

  // columns bS = 1, 2, 3
  function automatic logic [14:0] tc0_row(input logic [5:0] index);
    case (index)
      6'd17, 6'd18, 6'd19, 6'd20: tc0_row = {5'd1, 5'd0, 5'd0};
      6'd21, 6'd22: tc0_row = {5'd1, 5'd1, 5'd0};
      6'd23, 6'd24, 6'd25, 6'd26: tc0_row = {5'd1, 5'd1, 5'd1};
      6'd27, 6'd28, 6'd29, 6'd30: tc0_row = {5'd2, 5'd1, 5'd1};
      6'd31, 6'd32: tc0_row = {5'd3, 5'd2, 5'd1};
      6'd33: tc0_row = {5'd3, 5'd2, 5'd2};
      6'd34: tc0_row = {5'd4, 5'd2, 5'd2};
      6'd35, 6'd36: tc0_row = {5'd4, 5'd3, 5'd2};
      6'd37: tc0_row = {5'd5, 5'd3, 5'd3};
      6'd38, 6'd39: tc0_row = {5'd6, 5'd4, 5'd3};
      6'd40: tc0_row = {5'd7, 5'd5, 5'd4};
      6'd41: tc0_row = {5'd8, 5'd5, 5'd4};
      6'd42: tc0_row = {5'd9, 5'd6, 5'd4};
      6'd43: tc0_row = {5'd10, 5'd7, 5'd5};
      6'd44: tc0_row = {5'd11, 5'd8, 5'd6};
      6'd45: tc0_row = {5'd13, 5'd8, 5'd6};
      6'd46: tc0_row = {5'd14, 5'd10, 5'd7};
      6'd47: tc0_row = {5'd16, 5'd11, 5'd8};
      6'd48: tc0_row = {5'd18, 5'd12, 5'd9};
      6'd49: tc0_row = {5'd20, 5'd13, 5'd10};
      6'd50: tc0_row = {5'd23, 5'd15, 5'd11};
      6'd51: tc0_row = {5'd25, 5'd17, 5'd13};
      default: tc0_row = 15'd0;
    endcase
  endfunction

  // |difference| of two signed components is at least 4
  function automatic logic mv_far(input logic [13:0] p, input logic [13:0] q);
    logic [14:0] difference;
    difference = {p[13], p} - {q[13], q};
    mv_far = ~((difference[14:2] == '0) | ((difference[14:2] == '1) & (difference[1:0] != 2'd0)));
  endfunction

  function automatic logic [2:0] strength(input logic enable, input logic intra,
                                          input logic mb_edge, input logic coded,
                                          input logic far);
    if (!enable)
      strength = 3'd0;
    else if (intra)
      strength = mb_edge ? 3'd4 : 3'd3;
    else if (coded)
      strength = 3'd2;
    else if (far)
      strength = 3'd1;
    else
      strength = 3'd0;
  endfunction

  function automatic logic [4:0] tc0_of(input logic [14:0] row, input logic [2:0] bs);
    case (bs)
      3'd1: tc0_of = row[4:0];
      3'd2: tc0_of = row[9:5];
      3'd3: tc0_of = row[14:10];
      default: tc0_of = 5'd0;
    endcase
  endfunction

  // input registers
  logic        enable;
  logic        chroma;
  logic        mb_edge;
  logic [30:0] p_low;
  logic [30:0] q_low;
  logic [30:0] p_high;
  logic [30:0] q_high;
  logic        p_intra;
  logic        q_intra;
  logic [1:0]  p_class;
  logic [1:0]  q_class;
  logic [5:0]  p_qp;
  logic [5:0]  q_qp;

  always_ff @(posedge clk) begin
    enable <= in_enable;
    chroma <= in_chroma;
    mb_edge <= in_mb_edge;
    p_low <= in_p_low;
    q_low <= in_q_low;
    p_high <= in_p_high;
    q_high <= in_q_high;
    p_intra <= in_p_intra;
    q_intra <= in_q_intra;
    p_class <= in_p_class;
    q_class <= in_q_class;
    p_qp <= in_p_qp;
    q_qp <= in_q_qp;
  end

  // condition flags and index
  logic       flag_enable;
  logic       flag_intra;
  logic       flag_mb_edge;
  logic       coded_low;
  logic       coded_high;
  logic       reference_low;
  logic       reference_high;
  logic       far_x_low;
  logic       far_x_high;
  logic       far_y_low;
  logic       far_y_high;
  logic [5:0] p_index_qp;
  logic [5:0] q_index_qp;
  logic [6:0] qp_sum;
  logic [5:0] index;

  // the class flags are not read in this revision; the A1 strength rule for
  // temporally concealed sides is patched between them and the strength registers
  (* keep *) logic [1:0] flag_p_class;
  (* keep *) logic [1:0] flag_q_class;

  assign p_index_qp = chroma ? chroma_qp(p_qp) : p_qp;
  assign q_index_qp = chroma ? chroma_qp(q_qp) : q_qp;
  assign qp_sum = {1'b0, p_index_qp} + {1'b0, q_index_qp} + 7'd1;

  always_ff @(posedge clk) begin
    flag_enable <= enable;
    flag_intra <= p_intra | q_intra;
    flag_mb_edge <= mb_edge;
    coded_low <= p_low[30] | q_low[30];
    coded_high <= p_high[30] | q_high[30];
    reference_low <= p_low[29:26] != q_low[29:26];
    reference_high <= p_high[29:26] != q_high[29:26];
    far_x_low <= mv_far(p_low[13:0], q_low[13:0]);
    far_x_high <= mv_far(p_high[13:0], q_high[13:0]);
    far_y_low <= mv_far({{2{p_low[25]}}, p_low[25:14]}, {{2{q_low[25]}}, q_low[25:14]});
    far_y_high <= mv_far({{2{p_high[25]}}, p_high[25:14]}, {{2{q_high[25]}}, q_high[25:14]});
    flag_p_class <= p_class;
    flag_q_class <= q_class;
    index <= qp_sum[6:1];
  end

  // strength
  logic [2:0] bs_low;
  logic [2:0] bs_high;
  logic [5:0] table_index;

  always_ff @(posedge clk) begin
    bs_low <= strength(flag_enable, flag_intra, flag_mb_edge, coded_low,
                       reference_low | far_x_low | far_y_low);
    bs_high <= strength(flag_enable, flag_intra, flag_mb_edge, coded_high,
                        reference_high | far_x_high | far_y_high);
    table_index <= index;
  end

  // thresholds
  logic [14:0] tc0_columns;

  assign tc0_columns = tc0_row(table_index);

  always_ff @(posedge clk) begin
    out_bs_low <= bs_low;
    out_bs_high <= bs_high;
    out_alpha <= alpha_of(table_index);
    out_beta <= beta_of(table_index);
    out_tc0_low <= tc0_of(tc0_columns, bs_low);
    out_tc0_high <= tc0_of(tc0_columns, bs_high);
  end

endmodule
