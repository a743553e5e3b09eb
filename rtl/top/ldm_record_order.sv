module ldm_record_order (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               mbist_mode,

  // records taken from the engines into the band, counted until they leave their queue
  input  logic [3:0]         record_taken,
  output logic [3:0]         records_empty,

  input  logic               in_valid,
  output logic               in_ready,
  input  logic [1:0]         in_engine,
  input  logic [76:0]        in_data,

  output logic               out_valid,
  input  logic               out_ready,
  output logic [76:0]        out_data,

  // BIST side of the four collars
  input  logic               b_ce,
  input  logic               b_we,
  input  logic [7:0]         b_addr,
  input  logic [63:0]        b_wd,
  output logic [3:0][63:0]   macro_rdata
);

  logic [3:0]         queue_in_ready;
  logic [3:0]         queue_out_valid;
  logic [3:0]         queue_out_ready;
  logic [3:0][76:0]   queue_out_data;
  logic [3:0][8:0]    owed;

  assign in_ready = queue_in_ready[in_engine];

  for (genvar e = 0; e < 4; e++) begin : g_queue
    ldm_record_queue u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .mbist_mode(mbist_mode),
      .in_valid(in_valid && in_engine == 2'(e)),
      .in_ready(queue_in_ready[e]),
      .in_data(in_data),
      .out_valid(queue_out_valid[e]),
      .out_ready(queue_out_ready[e]),
      .out_data(queue_out_data[e]),
      .b_ce(b_ce),
      .b_we(b_we),
      .b_addr(b_addr),
      .b_wd(b_wd),
      .macro_rdata(macro_rdata[e])
    );
  end

  // queues leave in turn
  logic [1:0] last;
  logic [1:0] pick;
  logic       any;

  ldm_round_robin u_arbiter (
    .request(queue_out_valid),
    .last(last),
    .pick(pick),
    .any(any)
  );

  assign out_valid = any;
  assign out_data = queue_out_data[pick];

  always_comb begin
    queue_out_ready = '0;
    queue_out_ready[pick] = any && out_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= '0;
      owed <= '0;
    end else begin
      if (any && out_ready) begin
        last <= pick;
      end
      for (int e = 0; e < 4; e++) begin
        owed[e] <= owed[e] + 9'(record_taken[e]) - 9'(queue_out_ready[e]);
      end
    end
  end

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      records_empty[e] = owed[e] == 9'd0;
    end
  end

endmodule
