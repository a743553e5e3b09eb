module ldm_port_slice #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             early_rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // in_ready is a register of its own, cleared one cycle ahead of rst_n by early_rst_n,
  // so the pin drops before the slice enters reset and rises only once it has left it
  logic             main_valid;
  logic             skid_valid;
  logic             skid_next;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] skid_data;
  logic             main_load;
  logic             push;

  assign out_valid = main_valid;
  assign out_data = main_data;
  assign main_load = !main_valid || out_ready;
  assign push = in_valid && in_ready;

  always_comb begin
    if (main_load) begin
      skid_next = 1'b0;
    end else if (push) begin
      skid_next = 1'b1;
    end else begin
      skid_next = skid_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_load) begin
        main_valid <= skid_valid || push;
      end
      skid_valid <= skid_next;
    end
  end

  always_ff @(posedge clk) begin
    in_ready <= early_rst_n && !skid_next;
  end

  always_ff @(posedge clk) begin
    if (main_load) begin
      main_data <= skid_valid ? skid_data : in_data;
    end
    if (!skid_valid) begin
      skid_data <= in_data;
    end
  end

endmodule
