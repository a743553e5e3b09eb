module ldm_reg_slice #(
  parameter int WIDTH = 8,
  parameter bit SKID = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;

  assign out_valid = main_valid;
  assign out_data = main_data;

  if (SKID) begin : g_skid
    // two entries, so that in_ready comes from a flop at full rate
    logic             skid_valid;
    logic [WIDTH-1:0] skid_data;
    logic             main_load;

    assign in_ready = !skid_valid;
    assign main_load = !main_valid || out_ready;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        main_valid <= 1'b0;
        skid_valid <= 1'b0;
      end else if (main_load) begin
        main_valid <= skid_valid || in_valid;
        skid_valid <= 1'b0;
      end else if (in_valid && !skid_valid) begin
        skid_valid <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (main_load) begin
        main_data <= skid_valid ? skid_data : in_data;
      end
      if (!skid_valid) begin
        skid_data <= in_data;
      end
    end
  end else begin : g_single
    // one entry, a transfer every other cycle at most
    assign in_ready = !main_valid;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        main_valid <= 1'b0;
      end else if (!main_valid) begin
        main_valid <= in_valid;
      end else if (out_ready) begin
        main_valid <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!main_valid) begin
        main_data <= in_data;
      end
    end
  end

endmodule
