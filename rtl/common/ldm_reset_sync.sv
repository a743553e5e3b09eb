module ldm_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // two stages; the raw reset is sampled as data because the kit's scan flops have no asynchronous reset
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  assign rst_n_out = stage2;

endmodule
