module spatial_conceal_invariants (
  input logic [2:0] state,
  input logic       valid2,
  input logic [1:0] read_stage1,
  input logic [1:0] read_stage2
);

  // The 1.0 datapath clock ran only while the unit was busy (state not IDLE, 0), and the gated 1.1
  // registers load on valid2 and the read stages alone. The two agree because those are 1 only in
  // READ (1), RUN (2) and TAIL (3).
  always_comb begin
    assert (!valid2 || state == 3'd2);
    assert (read_stage1 == 2'b00 || state == 3'd1 || state == 3'd2);
    assert (read_stage2 == 2'b00 || state == 3'd1 || state == 3'd2 || state == 3'd3);
  end

endmodule

bind spatial_conceal spatial_conceal_invariants u_invariants (
  .state       (state),
  .valid2      (valid2),
  .read_stage1 (read_stage1),
  .read_stage2 (read_stage2)
);
