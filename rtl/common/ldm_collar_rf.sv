module ldm_collar_rf #(
  parameter int WORDS = 64,
  parameter int BITS = 64,
  parameter int AW = $clog2(WORDS)
) (
  input  logic            clk,
  input  logic            mbist_mode,

  input  logic            f_wen,
  input  logic [AW-1:0]   f_waddr,
  input  logic [BITS-1:0] f_wdata,
  input  logic [BITS-1:0] f_wmask,
  input  logic            f_ren,
  input  logic [AW-1:0]   f_raddr,

  input  logic            b_wen,
  input  logic [AW-1:0]   b_waddr,
  input  logic [BITS-1:0] b_wdata,
  input  logic            b_ren,
  input  logic [AW-1:0]   b_raddr,

  output logic [BITS-1:0] rdata
);

  // input mux, the one collar gate
  logic            wen;
  logic [AW-1:0]   waddr;
  logic [BITS-1:0] wdata;
  logic [BITS-1:0] wmask;
  logic            ren;
  logic [AW-1:0]   raddr;

  assign wen = mbist_mode ? b_wen : f_wen;
  assign waddr = mbist_mode ? b_waddr : f_waddr;
  assign wdata = mbist_mode ? b_wdata : f_wdata;
  assign wmask = mbist_mode ? {BITS{1'b1}} : f_wmask;
  assign ren = mbist_mode ? b_ren : f_ren;
  assign raddr = mbist_mode ? b_raddr : f_raddr;

  // macro, both ports on the core clock
  generate
    if (WORDS == 64 && BITS == 64) begin : g_64x64
      fakeregfile_64x64 u_macro (
        .wclk(clk),
        .wen_in(wen),
        .waddr_in(waddr),
        .wdata_in(wdata),
        .wmask_in(wmask),
        .rclk(clk),
        .ren_in(ren),
        .raddr_in(raddr),
        .rdata_out(rdata)
      );
    end else if (WORDS == 128 && BITS == 64) begin : g_128x64
      fakeregfile_128x64 u_macro (
        .wclk(clk),
        .wen_in(wen),
        .waddr_in(waddr),
        .wdata_in(wdata),
        .wmask_in(wmask),
        .rclk(clk),
        .ren_in(ren),
        .raddr_in(raddr),
        .rdata_out(rdata)
      );
    end else begin : g_unsupported
      unsupported_regfile_size u_macro ();
    end
  endgenerate

endmodule
