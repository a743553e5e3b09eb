module ldm_mbist_top (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               mbist_mode,
  input  logic               mbist_start,
  output logic               mbist_done,
  output logic [48:0]        mbist_fail,

  output logic [3:0]         engine_mbist_start,
  input  logic [3:0]         engine_mbist_done,
  input  logic [3:0][9:0]    engine_mbist_fail,

  output logic               order_b_ce,
  output logic               order_b_we,
  output logic [7:0]         order_b_addr,
  output logic [63:0]        order_b_wd,
  input  logic [3:0][63:0]   order_rd_out,

  output logic               table_b_ce,
  output logic               table_b_we,
  output logic [5:0]         table_b_addr,
  output logic [255:0]       table_b_wd,
  input  logic [255:0]       table_rd_out,

  output logic               return_b_wen,
  output logic [6:0]         return_b_waddr,
  output logic [63:0]        return_b_wdata,
  output logic               return_b_ren,
  output logic [6:0]         return_b_raddr,
  input  logic [3:0][63:0]   return_rdata
);

  // start on a rising edge of the port
  logic start_sample;
  logic start_previous;
  logic start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_sample <= 1'b0;
      start_previous <= 1'b0;
    end else begin
      start_sample <= mbist_start;
      start_previous <= start_sample;
    end
  end

  assign start = mbist_mode && start_sample && !start_previous;

  // engine side, one register stage each way
  logic [3:0]      engine_done;
  logic [3:0][9:0] engine_fail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_mbist_start <= '0;
      engine_done <= '0;
      engine_fail <= '0;
    end else begin
      engine_mbist_start <= {4{start}};
      engine_done <= engine_mbist_done;
      engine_fail <= engine_mbist_fail;
    end
  end

  // group A: record ordering, four 256x64
  logic       group_a_done;
  logic [3:0] group_a_fail;

  ldm_march #(
    .WORDS(256),
    .BITS(64),
    .COUNT(4),
    .TWO_PORT(1'b0)
  ) u_group_a (
    .clk(clk),
    .rst_n(rst_n),
    .clear(1'b0),
    .start(start),
    .done(group_a_done),
    .fail(group_a_fail),
    .b_enable(order_b_ce),
    .b_we(order_b_we),
    .b_addr(order_b_addr),
    .b_wd(order_b_wd),
    .rd_data(order_rd_out)
  );

  // group B: context table, one 64x256
  logic group_b_done;
  logic group_b_fail;

  ldm_march #(
    .WORDS(64),
    .BITS(256),
    .COUNT(1),
    .TWO_PORT(1'b0)
  ) u_group_b (
    .clk(clk),
    .rst_n(rst_n),
    .clear(start),
    .start(group_a_done),
    .done(group_b_done),
    .fail(group_b_fail),
    .b_enable(table_b_ce),
    .b_we(table_b_we),
    .b_addr(table_b_addr),
    .b_wd(table_b_wd),
    .rd_data(table_rd_out)
  );

  // group C: read-return buffer, four 128x64 register files
  logic       group_c_done;
  logic [3:0] group_c_fail;

  ldm_march #(
    .WORDS(128),
    .BITS(64),
    .COUNT(4),
    .TWO_PORT(1'b1)
  ) u_group_c (
    .clk(clk),
    .rst_n(rst_n),
    .clear(start),
    .start(group_b_done),
    .done(group_c_done),
    .fail(group_c_fail),
    .b_enable(return_b_ren),
    .b_we(return_b_wen),
    .b_addr(return_b_waddr),
    .b_wd(return_b_wdata),
    .rd_data(return_rdata)
  );

  assign return_b_raddr = return_b_waddr;

  // results
  // The engines' done flags seen here lag a start by a few cycles. The top's own groups run 4,480 cycles,
  // far longer than that lag, so a done flag left over from the previous run is never taken.
  logic own_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_done <= 1'b0;
      mbist_done <= 1'b0;
    end else if (start) begin
      own_done <= 1'b0;
      mbist_done <= 1'b0;
    end else begin
      if (group_c_done) begin
        own_done <= 1'b1;
      end
      mbist_done <= own_done && (&engine_done);
    end
  end

  assign mbist_fail = {group_c_fail, group_b_fail, group_a_fail, engine_fail};

endmodule
