module ldm_in_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        early_rst_n,
  input  logic        scan_en,

  // pins
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [78:0] in_data,

  // engine side
  output logic        out_valid,
  input  logic        out_ready,
  output logic [78:0] out_data,
  output logic        out_fence,

  // a beat taken at the pins, one cycle later
  output logic        taken,
  output logic [5:0]  taken_sid,
  output logic        taken_last,
  input  logic        taken_fence
);

  // the pins go straight into a plain register on a gated clock, so the wire over the engine has
  // the whole cycle. the skid multiplexer sits behind it.
  logic        capture_valid;
  logic        capture_held;
  logic        capture_full;
  logic        capture_load;
  logic        capture_clock;
  logic [78:0] capture_data;

  logic        main_valid;
  logic        skid_valid;
  logic [78:0] main_data;
  logic [78:0] skid_data;

  logic        accept;
  logic        pop;
  logic        main_take;
  logic        capture_move;
  logic        main_next;
  logic        skid_next;
  logic        capture_next;

  assign accept = in_valid && in_ready;
  assign capture_full = capture_valid || capture_held;
  assign pop = main_valid && out_ready;
  assign main_take = !main_valid || pop;
  assign capture_move = capture_full && (main_take || !skid_valid);
  assign capture_load = !capture_full || capture_move;

  ldm_clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture_load),
    .test_enable(scan_en),
    .gclk(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture_data <= in_data;
  end

  // entries in age order: main, skid, capture
  always_comb begin
    if (main_take) begin
      main_next = skid_valid || capture_full;
      skid_next = skid_valid && capture_full;
    end else begin
      main_next = 1'b1;
      skid_next = skid_valid || capture_full;
    end
    capture_next = accept || (capture_full && !capture_move);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      capture_held <= 1'b0;
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      capture_valid <= accept;
      capture_held <= capture_full && !capture_move;
      main_valid <= main_next;
      skid_valid <= skid_next;
    end
  end

  // ready is a register of its own, cleared one cycle ahead of rst_n
  always_ff @(posedge clk) begin
    in_ready <= early_rst_n && !(main_next && skid_next && capture_next);
  end

  // the fence of a beat is known the cycle after it is taken, so the capture stage keeps its own copy
  logic capture_fence;
  logic capture_fence_held;
  logic skid_fence;
  logic main_fence;

  assign capture_fence = capture_valid ? taken_fence : capture_fence_held;

  always_ff @(posedge clk) begin
    capture_fence_held <= capture_fence;
    if (main_take) begin
      main_data <= skid_valid ? skid_data : capture_data;
      main_fence <= skid_valid ? skid_fence : capture_fence;
    end
    if (capture_move && !main_take) begin
      skid_data <= capture_data;
      skid_fence <= capture_fence;
    end else if (capture_move && skid_valid) begin
      skid_data <= capture_data;
      skid_fence <= capture_fence;
    end
  end

  assign out_valid = main_valid;
  assign out_data = main_data;
  assign out_fence = main_fence;
  assign taken = capture_valid;
  assign taken_sid = capture_data[6:1];
  assign taken_last = capture_data[0];

endmodule
