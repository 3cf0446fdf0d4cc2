module edge_filter #(
  parameter int FILTER_LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_horizontal,
  input  logic         in_chroma,
  input  logic [127:0] in_p,
  input  logic [127:0] in_q,
  input  logic [2:0]   in_bs_low,
  input  logic [2:0]   in_bs_high,
  input  logic [7:0]   in_alpha,
  input  logic [4:0]   in_beta,
  input  logic [4:0]   in_tc0_low,
  input  logic [4:0]   in_tc0_high,
  output logic         out_valid,
  output logic [127:0] out_p,
  output logic [127:0] out_q
);

  localparam int PHASES = (4 + FILTER_LANES - 1) / FILTER_LANES;
  localparam int PHASE_BITS = (PHASES > 1) ? $clog2(PHASES) : 1;

  // segment registers
  logic [127:0] p_block;
  logic [127:0] q_block;
  logic         horizontal;
  logic         chroma;
  logic [2:0]   bs_low;
  logic [2:0]   bs_high;
  logic [7:0]   alpha;
  logic [4:0]   beta;
  logic [4:0]   tc0_low;
  logic [4:0]   tc0_high;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      p_block <= in_p;
      q_block <= in_q;
      horizontal <= in_horizontal;
      chroma <= in_chroma;
      bs_low <= in_bs_low;
      bs_high <= in_bs_high;
      alpha <= in_alpha;
      beta <= in_beta;
      tc0_low <= in_tc0_low;
      tc0_high <= in_tc0_high;
    end
  end

  // phase control
  logic                  active;
  logic [PHASE_BITS-1:0] phase;
  logic                  lanes_valid;
  logic [PHASE_BITS-1:0] lanes_phase;
  logic                  lanes_horizontal;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      phase <= '0;
      lanes_valid <= 1'b0;
      lanes_phase <= '0;
      out_valid <= 1'b0;
    end else begin
      if (in_valid) begin
        active <= 1'b1;
        phase <= '0;
      end else if (active && phase == PHASE_BITS'(PHASES - 1)) begin
        active <= 1'b0;
      end else if (active) begin
        phase <= phase + 1'b1;
      end
      lanes_valid <= active;
      lanes_phase <= phase;
      out_valid <= lanes_valid && lanes_phase == PHASE_BITS'(PHASES - 1);
    end
  end

  always_ff @(posedge clk) begin
    lanes_horizontal <= horizontal;
  end

  // lines across the edge
  logic [63:0] lines [4];
  logic [63:0] lines_across [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 4; k++) begin
        lines_across[i][8*k +: 8] = p_block[32*k + 8*i +: 8];
        lines_across[i][32 + 8*k +: 8] = q_block[32*k + 8*i +: 8];
      end
      lines[i] = horizontal ? lines_across[i] : {q_block[32*i +: 32], p_block[32*i +: 32]};
    end
  end

  // lanes
  logic [63:0] lane_out [FILTER_LANES];

  for (genvar l = 0; l < FILTER_LANES; l++) begin : g_lane
    logic [63:0] line;
    logic        high;
    int          index;

    always_comb begin
      index = int'(phase) * FILTER_LANES + l;
      line = (index < 4) ? lines[index[1:0]] : 64'd0;
      high = index >= 2;
    end

    filter_lane u_lane (
      .clk       (clk),
      .in_line   (line),
      .in_bs     (high ? bs_high : bs_low),
      .in_alpha  (alpha),
      .in_beta   (beta),
      .in_tc0    (high ? tc0_high : tc0_low),
      .in_chroma (chroma),
      .out_line  (lane_out[l])
    );
  end

  // result lines
  logic [63:0] result [4];
  logic        result_horizontal;

  always_ff @(posedge clk) begin
    if (lanes_valid) begin
      for (int l = 0; l < FILTER_LANES; l++) begin
        if (int'(lanes_phase) * FILTER_LANES + l < 4)
          result[int'(lanes_phase) * FILTER_LANES + l] <= lane_out[l];
      end
      result_horizontal <= lanes_horizontal;
    end
  end

  // every bit assigned once in each arrangement, so synthesis sees no false loop
  logic [127:0] p_across;
  logic [127:0] q_across;
  logic [127:0] p_along;
  logic [127:0] q_along;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 4; k++) begin
        p_across[32*k + 8*i +: 8] = result[i][8*k +: 8];
        q_across[32*k + 8*i +: 8] = result[i][32 + 8*k +: 8];
      end
      p_along[32*i +: 32] = result[i][31:0];
      q_along[32*i +: 32] = result[i][63:32];
    end
  end

  assign out_p = result_horizontal ? p_across : p_along;
  assign out_q = result_horizontal ? q_across : q_along;

endmodule
