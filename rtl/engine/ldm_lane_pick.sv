module ldm_lane_pick #(
  parameter int WIDTH = 4,
  parameter int PICKS = 1,
  parameter int INDEX_BITS = (WIDTH > 1) ? $clog2(WIDTH) : 1
) (
  input  logic [WIDTH-1:0]                  request,
  input  logic [INDEX_BITS-1:0]             pointer,
  output logic [PICKS-1:0][WIDTH-1:0]       grant,
  output logic [PICKS-1:0]                  granted,
  output logic [PICKS-1:0][INDEX_BITS-1:0]  index
);

  localparam int COUNT_BITS = $clog2(PICKS + 1);

  // requests at or above the pointer go first
  logic [WIDTH-1:0] upper;

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      upper[i] = request[i] && (INDEX_BITS'(i) >= pointer);
    end
  end

  if (PICKS == 1) begin : g_single
    logic [WIDTH-1:0] first;

    // lowest set bit, each position from its own reduction so the depth stays logarithmic
    always_comb begin
      first = (|upper) ? upper : request;
      grant[0][0] = first[0];
      for (int i = 1; i < WIDTH; i++) begin
        grant[0][i] = first[i] && !(|(first & ((WIDTH'(1) << i) - WIDTH'(1))));
      end
    end
  end else begin : g_several
    logic [COUNT_BITS-1:0] count;
    logic                  hit;

    always_comb begin
      grant = '0;
      count = '0;
      for (int pass = 0; pass < 2; pass++) begin
        for (int i = 0; i < WIDTH; i++) begin
          hit = pass == 0 ? upper[i] : (request[i] && !upper[i]);
          if (hit && (count < COUNT_BITS'(PICKS))) begin
            grant[count][i] = 1'b1;
            count = count + 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    for (int k = 0; k < PICKS; k++) begin
      granted[k] = |grant[k];
      index[k] = '0;
      for (int i = 0; i < WIDTH; i++) begin
        if (grant[k][i]) begin
          index[k] = index[k] | INDEX_BITS'(i);
        end
      end
    end
  end

endmodule
