module ldm_skid_out #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             port_valid,
  input  logic             port_ready,
  output logic [WIDTH-1:0] port_data
);

  // the port ready only steers these two registers, so it enters the partition straight into flops
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;

  assign in_ready = !skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!port_valid || port_ready) begin
      port_valid <= skid_valid || in_valid;
      skid_valid <= 1'b0;
    end else if (in_valid && !skid_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!port_valid || port_ready) begin
      port_data <= skid_valid ? skid_data : in_data;
    end
    if (port_valid && !port_ready && in_valid && !skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
