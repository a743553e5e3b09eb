module ldm_collar_sp #(
  parameter int WORDS = 256,
  parameter int BITS = 128,
  parameter int AW = $clog2(WORDS)
) (
  input  logic            clk,
  input  logic            mbist_mode,

  input  logic            f_ce,
  input  logic            f_we,
  input  logic [AW-1:0]   f_addr,
  input  logic [BITS-1:0] f_wd,

  input  logic            b_ce,
  input  logic            b_we,
  input  logic [AW-1:0]   b_addr,
  input  logic [BITS-1:0] b_wd,

  output logic [BITS-1:0] rd_out
);

  // input mux, the one collar gate
  logic            ce;
  logic            we;
  logic [AW-1:0]   addr;
  logic [BITS-1:0] wd;

  assign ce = mbist_mode ? b_ce : f_ce;
  assign we = mbist_mode ? b_we : f_we;
  assign addr = mbist_mode ? b_addr : f_addr;
  assign wd = mbist_mode ? b_wd : f_wd;

  // macro
  generate
    if (WORDS == 256 && BITS == 128) begin : g_256x128
      fakeram_256x128 u_macro (
        .clk(clk),
        .ce_in(ce),
        .we_in(we),
        .addr_in(addr),
        .wd_in(wd),
        .rd_out(rd_out)
      );
    end else if (WORDS == 256 && BITS == 64) begin : g_256x64
      fakeram_256x64 u_macro (
        .clk(clk),
        .ce_in(ce),
        .we_in(we),
        .addr_in(addr),
        .wd_in(wd),
        .rd_out(rd_out)
      );
    end else if (WORDS == 64 && BITS == 256) begin : g_64x256
      fakeram7_64x256 u_macro (
        .clk(clk),
        .ce_in(ce),
        .we_in(we),
        .addr_in(addr),
        .wd_in(wd),
        .rd_out(rd_out)
      );
    end else begin : g_unsupported
      // elaboration fails on a size the kit does not offer
      unsupported_sram_size u_macro ();
    end
  endgenerate

endmodule
