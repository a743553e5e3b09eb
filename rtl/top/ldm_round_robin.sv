module ldm_round_robin (
  input  logic [3:0] request,
  input  logic [1:0] last,
  output logic [1:0] pick,
  output logic       any
);

  // the requester after the last winner goes first
  always_comb begin
    pick = last;
    for (int step = 4; step >= 1; step--) begin
      if (request[2'(last + 2'(step))]) begin
        pick = 2'(last + 2'(step));
      end
    end
    any = request != 4'd0;
  end

endmodule
