`timescale 1ns/1ps

module ldm_tb_lite (
  input  logic        clk,
  input  logic        lite_clk,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  output int          errors
);

  localparam int TIMEOUT = 20000;

  initial begin
    awvalid = 1'b0;
    awaddr = '0;
    wvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    bready = 1'b0;
    arvalid = 1'b0;
    araddr = '0;
    rready = 1'b0;
    errors = 0;
  end

  // outputs change at a falling clk edge, halfway between rising edges, because in
  // one simulator a nonblocking write from a task resumed by an edge reaches the
  // flops on that same edge; inputs are sampled at the rising lite_clk edge
  task automatic write_word(input logic [11:0] address, input logic [31:0] value, output logic [1:0] response);
    write_bytes(address, value, 4'hF, response);
  endtask

  task automatic write_bytes(input logic [11:0] address, input logic [31:0] value, input logic [3:0] strobe,
                             output logic [1:0] response);
    int waited;
    bit address_taken;
    bit data_taken;
    bit response_taken;
    @(negedge clk);
    awvalid = 1'b1;
    awaddr = address;
    wvalid = 1'b1;
    wdata = value;
    wstrb = strobe;
    bready = 1'b1;
    waited = 0;
    response_taken = 0;
    do begin
      @(posedge lite_clk);
      address_taken = awvalid && awready;
      data_taken = wvalid && wready;
      if (bvalid && bready) begin
        response_taken = 1;
        response = bresp;
      end
      waited++;
      @(negedge clk);
      if (address_taken) begin
        awvalid = 1'b0;
      end
      if (data_taken) begin
        wvalid = 1'b0;
      end
    end while (!response_taken && waited < TIMEOUT);
    bready = 1'b0;
    awvalid = 1'b0;
    wvalid = 1'b0;
    if (!response_taken) begin
      errors++;
      response = 2'b11;
      $display("control port error: write to %h not answered within %0d cycles", address, TIMEOUT);
    end
  endtask

  // a write whose response is left to a reset: it returns once AW and W have both been taken, with BREADY low
  task automatic write_unanswered(input logic [11:0] address, input logic [31:0] value);
    int waited;
    bit address_taken;
    bit data_taken;
    @(negedge clk);
    awvalid = 1'b1;
    awaddr = address;
    wvalid = 1'b1;
    wdata = value;
    wstrb = 4'hF;
    bready = 1'b0;
    address_taken = 0;
    data_taken = 0;
    waited = 0;
    do begin
      @(posedge lite_clk);
      address_taken |= awvalid && awready;
      data_taken |= wvalid && wready;
      waited++;
      @(negedge clk);
      if (address_taken) begin
        awvalid = 1'b0;
      end
      if (data_taken) begin
        wvalid = 1'b0;
      end
    end while (!(address_taken && data_taken) && waited < TIMEOUT);
    awvalid = 1'b0;
    wvalid = 1'b0;
    if (!(address_taken && data_taken)) begin
      errors++;
      $display("control port error: write to %h not taken within %0d cycles", address, TIMEOUT);
    end
  endtask

  task automatic read_word(input logic [11:0] address, output logic [31:0] value, output logic [1:0] response);
    int waited;
    bit data_taken;
    @(negedge clk);
    arvalid = 1'b1;
    araddr = address;
    rready = 1'b1;
    waited = 0;
    data_taken = 0;
    do begin
      @(posedge lite_clk);
      if (rvalid && rready) begin
        data_taken = 1;
        value = rdata;
        response = rresp;
      end
      if (arvalid && arready) begin
        @(negedge clk);
        arvalid = 1'b0;
      end
      waited++;
    end while (!data_taken && waited < TIMEOUT);
    @(negedge clk);
    rready = 1'b0;
    arvalid = 1'b0;
    if (!data_taken) begin
      errors++;
      response = 2'b11;
      $display("control port error: read of %h not answered within %0d cycles", address, TIMEOUT);
    end
  endtask

endmodule
