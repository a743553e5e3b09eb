module ldm_mbist_engine (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                mbist_mode,
  input  logic                mbist_start,
  output logic                mbist_done,
  output logic [9:0]          mbist_fail,

  output logic                sp_b_ce,
  output logic                sp_b_we,
  output logic [7:0]          sp_b_addr,
  output logic [127:0]        sp_b_wd,
  input  logic [7:0][127:0]   sp_rd_out,

  output logic                rf_b_wen,
  output logic [5:0]          rf_b_waddr,
  output logic [63:0]         rf_b_wdata,
  output logic                rf_b_ren,
  output logic [5:0]          rf_b_raddr,
  input  logic [1:0][63:0]    rf_rdata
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

  // group A: the eight 256x128 macros
  logic       group_a_done;
  logic [7:0] group_a_fail;

  ldm_march #(
    .WORDS(256),
    .BITS(128),
    .COUNT(8),
    .TWO_PORT(1'b0)
  ) u_group_a (
    .clk(clk),
    .rst_n(rst_n),
    .clear(1'b0),
    .start(start),
    .done(group_a_done),
    .fail(group_a_fail),
    .b_enable(sp_b_ce),
    .b_we(sp_b_we),
    .b_addr(sp_b_addr),
    .b_wd(sp_b_wd),
    .rd_data(sp_rd_out)
  );

  // group B: the two register files, after group A
  // a new start cancels a group B run still going
  logic       group_b_done;
  logic [1:0] group_b_fail;

  ldm_march #(
    .WORDS(64),
    .BITS(64),
    .COUNT(2),
    .TWO_PORT(1'b1)
  ) u_group_b (
    .clk(clk),
    .rst_n(rst_n),
    .clear(start),
    .start(group_a_done),
    .done(group_b_done),
    .fail(group_b_fail),
    .b_enable(rf_b_ren),
    .b_we(rf_b_wen),
    .b_addr(rf_b_waddr),
    .b_wd(rf_b_wdata),
    .rd_data(rf_rdata)
  );

  assign rf_b_raddr = rf_b_waddr;

  assign mbist_fail = {group_b_fail, group_a_fail};

  // done until the next start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_done <= 1'b0;
    end else if (start) begin
      mbist_done <= 1'b0;
    end else if (group_b_done) begin
      mbist_done <= 1'b1;
    end
  end

endmodule
