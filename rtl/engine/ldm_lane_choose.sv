module ldm_lane_choose #(
  parameter int WIDTH = 4,
  parameter int BITS = 9,
  parameter int INDEX_BITS = (WIDTH > 1) ? $clog2(WIDTH) : 1
) (
  input  logic [WIDTH-1:0]                 request,
  input  logic [WIDTH-1:0]                 above,
  input  logic [WIDTH-1:0][BITS-1:0]       data,
  output logic [1:0]                       found,
  output logic [1:0][BITS-1:0]             choice,
  output logic [1:0][INDEX_BITS-1:0]       index
);

  localparam int LEAVES = 1 << INDEX_BITS;

  // two tournament trees, lowest index first: tree 0 over the requests above the last winner, tree 1 over all
  logic [1:0][2*LEAVES-1:1]                 valid;
  logic [1:0][2*LEAVES-1:1][BITS-1:0]       value;
  logic [1:0][2*LEAVES-1:1][INDEX_BITS-1:0] place;

  always_comb begin
    valid = '0;
    value = '0;
    place = '0;
    for (int i = 0; i < WIDTH; i++) begin
      valid[0][LEAVES+i] = request[i] && above[i];
      valid[1][LEAVES+i] = request[i];
      for (int t = 0; t < 2; t++) begin
        value[t][LEAVES+i] = data[i];
        place[t][LEAVES+i] = INDEX_BITS'(i);
      end
    end
    for (int n = LEAVES - 1; n >= 1; n--) begin
      for (int t = 0; t < 2; t++) begin
        valid[t][n] = valid[t][2*n] || valid[t][2*n+1];
        value[t][n] = valid[t][2*n] ? value[t][2*n] : value[t][2*n+1];
        place[t][n] = valid[t][2*n] ? place[t][2*n] : place[t][2*n+1];
      end
    end
    for (int t = 0; t < 2; t++) begin
      found[t] = valid[t][1];
      choice[t] = value[t][1];
      index[t] = place[t][1];
    end
  end

endmodule
