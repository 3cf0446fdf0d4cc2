module filter_lane (
  input  logic        clk,
  input  logic [63:0] in_line,
  input  logic [2:0]  in_bs,
  input  logic [7:0]  in_alpha,
  input  logic [7:0]  in_alpha_near,
  input  logic [4:0]  in_beta,
  input  logic [4:0]  in_tc0,
  input  logic        in_chroma,
  output logic [63:0] out_line
);

  // line order p3 p2 p1 p0 q0 q1 q2 q3 from bit 0 up; filter equations of
  // ITU-T H.264, filtering process for edges (sections 8.7.2.3 and 8.7.2.4)

  function automatic logic closer_than(input logic [7:0] a, input logic [7:0] b, input logic [7:0] limit);
    closer_than = ({1'b0, a} < {1'b0, b} + {1'b0, limit}) && ({1'b0, b} < {1'b0, a} + {1'b0, limit});
  endfunction

  function automatic logic [7:0] clip_pixel(input logic [9:0] value);
    if (value[9])
      clip_pixel = 8'd0;
    else if (value[8])
      clip_pixel = 8'd255;
    else
      clip_pixel = value[7:0];
  endfunction

  logic [7:0] p3;
  logic [7:0] p2;
  logic [7:0] p1;
  logic [7:0] p0;
  logic [7:0] q0;
  logic [7:0] q1;
  logic [7:0] q2;
  logic [7:0] q3;

  assign p3 = in_line[7:0];
  assign p2 = in_line[15:8];
  assign p1 = in_line[23:16];
  assign p0 = in_line[31:24];
  assign q0 = in_line[39:32];
  assign q1 = in_line[47:40];
  assign q2 = in_line[55:48];
  assign q3 = in_line[63:56];

  // decision
  logic        filter;
  logic        ap;
  logic        aq;
  logic        near;
  logic [4:0]  tc;
  logic [11:0] delta_sum;
  logic [9:0]  p1_sum;
  logic [9:0]  q1_sum;
  logic [8:0]  average;

  // |a - b| < t is tested as a < b + t and b < a + t, two sums in parallel, to keep the
  // decision shallow
  assign filter = (in_bs != 3'd0) & closer_than(p0, q0, in_alpha) & closer_than(p1, p0, {3'd0, in_beta})
                  & closer_than(q1, q0, {3'd0, in_beta});
  assign ap = ~in_chroma & closer_than(p2, p0, {3'd0, in_beta});
  assign aq = ~in_chroma & closer_than(q2, q0, {3'd0, in_beta});
  assign near = closer_than(p0, q0, in_alpha_near);

  // tc0, tc0 + 1 and tc0 + 2 are formed ahead of the late ap and aq
  logic [4:0] tc_one;
  logic [4:0] tc_two;

  assign tc_one = in_tc0 + 5'd1;
  assign tc_two = in_tc0 + 5'd2;
  assign tc = ((ap | in_chroma) & aq) ? tc_two : (ap | in_chroma | aq) ? tc_one : in_tc0;
  assign delta_sum = {2'd0, q0, 2'd0} - {2'd0, p0, 2'd0} + {4'd0, p1} - {4'd0, q1} + 12'd4;
  assign average = ({1'b0, p0} + {1'b0, q0} + 9'd1) >> 1;
  assign p1_sum = {2'd0, p2} + {1'b0, average} - {1'b0, p1, 1'b0};
  assign q1_sum = {2'd0, q2} + {1'b0, average} - {1'b0, q1, 1'b0};

  // strong and edge results need no decision, so they are summed here
  logic [10:0] p0_strong;
  logic [9:0]  p1_strong;
  logic [10:0] p2_strong;
  logic [10:0] q0_strong;
  logic [9:0]  q1_strong;
  logic [10:0] q2_strong;
  logic [9:0]  p0_edge;
  logic [9:0]  q0_edge;

  assign p0_strong = {3'd0, p2} + {2'd0, p1, 1'b0} + {2'd0, p0, 1'b0} + {2'd0, q0, 1'b0}
                     + {3'd0, q1} + 11'd4;
  assign p1_strong = {2'd0, p2} + {2'd0, p1} + {2'd0, p0} + {2'd0, q0} + 10'd2;
  assign p2_strong = {2'd0, p3, 1'b0} + {3'd0, p2} + {2'd0, p2, 1'b0} + {3'd0, p1}
                     + {3'd0, p0} + {3'd0, q0} + 11'd4;
  assign q0_strong = {3'd0, p1} + {2'd0, p0, 1'b0} + {2'd0, q0, 1'b0} + {2'd0, q1, 1'b0}
                     + {3'd0, q2} + 11'd4;
  assign q1_strong = {2'd0, p0} + {2'd0, q0} + {2'd0, q1} + {2'd0, q2} + 10'd2;
  assign q2_strong = {2'd0, q3, 1'b0} + {3'd0, q2} + {2'd0, q2, 1'b0} + {3'd0, q1}
                     + {3'd0, q0} + {3'd0, p0} + 11'd4;
  assign p0_edge = {1'b0, p1, 1'b0} + {2'd0, p0} + {2'd0, q1} + 10'd2;
  assign q0_edge = {1'b0, q1, 1'b0} + {2'd0, q0} + {2'd0, p1} + 10'd2;

  logic [63:0] line_a;
  logic        filter_a;
  logic        strong_a;
  logic        ap_a;
  logic        aq_a;
  logic        near_a;
  logic [4:0]  tc_a;
  logic [4:0]  tc0_a;
  logic [8:0]  delta_a;
  logic [8:0]  p1_delta_a;
  logic [8:0]  q1_delta_a;
  logic [7:0]  p2_strong_a;
  logic [7:0]  p1_strong_a;
  logic [7:0]  p0_strong_a;
  logic [7:0]  q0_strong_a;
  logic [7:0]  q1_strong_a;
  logic [7:0]  q2_strong_a;
  logic [7:0]  p0_edge_a;
  logic [7:0]  q0_edge_a;

  always_ff @(posedge clk) begin
    line_a <= in_line;
    filter_a <= filter;
    strong_a <= in_bs[2];
    ap_a <= ap;
    aq_a <= aq;
    near_a <= near;
    tc_a <= tc;
    tc0_a <= in_tc0;
    delta_a <= delta_sum[11:3];
    p1_delta_a <= p1_sum[9:1];
    q1_delta_a <= q1_sum[9:1];
    p2_strong_a <= p2_strong[10:3];
    p1_strong_a <= p1_strong[9:2];
    p0_strong_a <= p0_strong[10:3];
    q0_strong_a <= q0_strong[10:3];
    q1_strong_a <= q1_strong[9:2];
    q2_strong_a <= q2_strong[10:3];
    p0_edge_a <= p0_edge[9:2];
    q0_edge_a <= q0_edge[9:2];
  end

  // filtering
  logic [7:0] a_p3;
  logic [7:0] a_p2;
  logic [7:0] a_p1;
  logic [7:0] a_p0;
  logic [7:0] a_q0;
  logic [7:0] a_q1;
  logic [7:0] a_q2;
  logic [7:0] a_q3;

  assign a_p3 = line_a[7:0];
  assign a_p2 = line_a[15:8];
  assign a_p1 = line_a[23:16];
  assign a_p0 = line_a[31:24];
  assign a_q0 = line_a[39:32];
  assign a_q1 = line_a[47:40];
  assign a_q2 = line_a[55:48];
  assign a_q3 = line_a[63:56];

  logic [7:0]  p0_weak;
  logic [7:0]  q0_weak;
  logic [7:0]  p1_weak;
  logic [7:0]  q1_weak;

  // the sums for each clip outcome are formed beside the compares that pick one
  logic       delta_high;
  logic       delta_low;
  logic       p1_high;
  logic       p1_low;
  logic       q1_high;
  logic       q1_low;
  logic [9:0] p0_plus;
  logic [9:0] p0_add_tc;
  logic [9:0] p0_sub_tc;
  logic [9:0] q0_minus;
  logic [9:0] q0_add_tc;
  logic [9:0] q0_sub_tc;
  logic [7:0] p1_plus;
  logic [7:0] q1_plus;

  assign delta_high = $signed(delta_a) > $signed({4'd0, tc_a});
  assign delta_low = $signed(delta_a) < -$signed({4'd0, tc_a});
  assign p1_high = $signed(p1_delta_a) > $signed({4'd0, tc0_a});
  assign p1_low = $signed(p1_delta_a) < -$signed({4'd0, tc0_a});
  assign q1_high = $signed(q1_delta_a) > $signed({4'd0, tc0_a});
  assign q1_low = $signed(q1_delta_a) < -$signed({4'd0, tc0_a});

  assign p0_plus = {2'd0, a_p0} + {delta_a[8], delta_a};
  assign p0_add_tc = {2'd0, a_p0} + {5'd0, tc_a};
  assign p0_sub_tc = {2'd0, a_p0} - {5'd0, tc_a};
  assign q0_minus = {2'd0, a_q0} - {delta_a[8], delta_a};
  assign q0_add_tc = {2'd0, a_q0} + {5'd0, tc_a};
  assign q0_sub_tc = {2'd0, a_q0} - {5'd0, tc_a};
  assign p1_plus = a_p1 + p1_delta_a[7:0];
  assign q1_plus = a_q1 + q1_delta_a[7:0];

  assign p0_weak = delta_high ? clip_pixel(p0_add_tc) : delta_low ? clip_pixel(p0_sub_tc)
                   : clip_pixel(p0_plus);
  assign q0_weak = delta_high ? clip_pixel(q0_sub_tc) : delta_low ? clip_pixel(q0_add_tc)
                   : clip_pixel(q0_minus);
  assign p1_weak = p1_high ? a_p1 + {3'd0, tc0_a} : p1_low ? a_p1 - {3'd0, tc0_a} : p1_plus;
  assign q1_weak = q1_high ? a_q1 + {3'd0, tc0_a} : q1_low ? a_q1 - {3'd0, tc0_a} : q1_plus;

  logic [7:0] p2_out;
  logic [7:0] p1_out;
  logic [7:0] p0_out;
  logic [7:0] q0_out;
  logic [7:0] q1_out;
  logic [7:0] q2_out;

  always_comb begin
    p2_out = a_p2;
    p1_out = a_p1;
    p0_out = a_p0;
    q0_out = a_q0;
    q1_out = a_q1;
    q2_out = a_q2;
    if (filter_a && strong_a) begin
      if (ap_a && near_a) begin
        p2_out = p2_strong_a;
        p1_out = p1_strong_a;
        p0_out = p0_strong_a;
      end else begin
        p0_out = p0_edge_a;
      end
      if (aq_a && near_a) begin
        q2_out = q2_strong_a;
        q1_out = q1_strong_a;
        q0_out = q0_strong_a;
      end else begin
        q0_out = q0_edge_a;
      end
    end else if (filter_a) begin
      p0_out = p0_weak;
      q0_out = q0_weak;
      if (ap_a)
        p1_out = p1_weak;
      if (aq_a)
        q1_out = q1_weak;
    end
  end

  assign out_line = {a_q3, q2_out, q1_out, q0_out, p0_out, p1_out, p2_out, a_p3};

endmodule
