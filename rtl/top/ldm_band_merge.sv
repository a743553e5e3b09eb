module ldm_band_merge #(
  parameter int WIDTH = 8,
  parameter bit SKID = 1'b1
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [3:0]            in_valid,
  output logic [3:0]            in_ready,
  input  logic [3:0][WIDTH-1:0] in_data,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [1:0]            out_source,
  output logic [WIDTH-1:0]      out_data
);

  // round robin, the last winner goes to the back
  logic [1:0] last_grant;
  logic [1:0] pick;
  logic       any_valid;
  logic       take;
  logic       slice_ready;

  always_comb begin
    pick = last_grant;
    any_valid = 1'b0;
    for (int step = 4; step >= 1; step--) begin
      if (in_valid[2'(last_grant + 2'(step))]) begin
        pick = 2'(last_grant + 2'(step));
        any_valid = 1'b1;
      end
    end
  end

  assign take = any_valid && slice_ready;

  always_comb begin
    in_ready = '0;
    in_ready[pick] = take;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= 2'd3;
    end else if (take) begin
      last_grant <= pick;
    end
  end

  ldm_reg_slice #(.WIDTH(WIDTH + 2), .SKID(SKID)) u_slice (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(any_valid),
    .in_ready(slice_ready),
    .in_data({pick, in_data[pick]}),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data({out_source, out_data})
  );

endmodule
