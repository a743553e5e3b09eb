`timescale 1ns / 1ps

module tb_engine_bist (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              mbist_mode,
  input  logic              mbist_start,
  output logic              mbist_done,
  output logic [9:0]        mbist_fail,

  output logic              sp_b_ce,
  output logic              sp_b_we,
  output logic [7:0]        sp_b_addr,
  output logic [127:0]      sp_b_wd,
  output logic              rf_b_wen,
  output logic [5:0]        rf_b_waddr,
  output logic [63:0]       rf_b_wdata,
  output logic              rf_b_ren,
  output logic [5:0]        rf_b_raddr
);

  logic [7:0][127:0] sp_rd_out;
  logic [1:0][63:0]  rf_rdata;

  ldm_mbist_engine u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .mbist_mode(mbist_mode),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .sp_b_ce(sp_b_ce),
    .sp_b_we(sp_b_we),
    .sp_b_addr(sp_b_addr),
    .sp_b_wd(sp_b_wd),
    .sp_rd_out(sp_rd_out),
    .rf_b_wen(rf_b_wen),
    .rf_b_waddr(rf_b_waddr),
    .rf_b_wdata(rf_b_wdata),
    .rf_b_ren(rf_b_ren),
    .rf_b_raddr(rf_b_raddr),
    .rf_rdata(rf_rdata)
  );

  // collars as the engine places them: fail bits 0..3 history, 4..7 slice, 8..9 payload
  for (genvar k = 0; k < 4; k++) begin : g_history
    ldm_collar_sp #(.WORDS(256), .BITS(128)) u_collar (
      .clk(clk),
      .mbist_mode(mbist_mode),
      .f_ce(1'b0),
      .f_we(1'b0),
      .f_addr(8'd0),
      .f_wd(128'd0),
      .b_ce(sp_b_ce),
      .b_we(sp_b_we),
      .b_addr(sp_b_addr),
      .b_wd(sp_b_wd),
      .rd_out(sp_rd_out[k])
    );
  end

  for (genvar k = 0; k < 4; k++) begin : g_slice
    ldm_collar_sp #(.WORDS(256), .BITS(128)) u_collar (
      .clk(clk),
      .mbist_mode(mbist_mode),
      .f_ce(1'b0),
      .f_we(1'b0),
      .f_addr(8'd0),
      .f_wd(128'd0),
      .b_ce(sp_b_ce),
      .b_we(sp_b_we),
      .b_addr(sp_b_addr),
      .b_wd(sp_b_wd),
      .rd_out(sp_rd_out[4 + k])
    );
  end

  for (genvar j = 0; j < 2; j++) begin : g_payload
    ldm_collar_rf #(.WORDS(64), .BITS(64)) u_collar (
      .clk(clk),
      .mbist_mode(mbist_mode),
      .f_wen(1'b0),
      .f_waddr(6'd0),
      .f_wdata(64'd0),
      .f_wmask(64'd0),
      .f_ren(1'b0),
      .f_raddr(6'd0),
      .b_wen(rf_b_wen),
      .b_waddr(rf_b_waddr),
      .b_wdata(rf_b_wdata),
      .b_ren(rf_b_ren),
      .b_raddr(rf_b_raddr),
      .rdata(rf_rdata[j])
    );
  end

endmodule
