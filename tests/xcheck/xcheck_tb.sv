`timescale 1ps/1ps

module xcheck_tb;

  localparam int HALF_PERIOD_PS = 370;
  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 50;

  logic         clk = 1'b0;
  logic         lite_clk = 1'b0;
  logic         rst_n;
  logic         lite_rst_n;

  logic         in0_valid;
  logic         in0_ready;
  logic [63:0]  in0_data;
  logic [7:0]   in0_keep;
  logic [5:0]   in0_sid;
  logic         in0_last;
  logic         in1_valid;
  logic         in1_ready;
  logic [63:0]  in1_data;
  logic [7:0]   in1_keep;
  logic [5:0]   in1_sid;
  logic         in1_last;
  logic         in2_valid;
  logic         in2_ready;
  logic [63:0]  in2_data;
  logic [7:0]   in2_keep;
  logic [5:0]   in2_sid;
  logic         in2_last;
  logic         in3_valid;
  logic         in3_ready;
  logic [63:0]  in3_data;
  logic [7:0]   in3_keep;
  logic [5:0]   in3_sid;
  logic         in3_last;

  logic         rec_valid;
  logic         rec_ready;
  logic [127:0] rec_data;

  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [7:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [7:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [7:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [7:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;

  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  logic         scan_en;
  logic [71:0]  scan_in;
  logic [71:0]  scan_out;
  logic         mbist_mode;
  logic         mbist_start;
  logic         mbist_done;
  logic [48:0]  mbist_fail;

  skerry_ldm dut (.*);

  // clocks: lite_clk is clk / 2 with rising edges aligned
  always #(HALF_PERIOD_PS) clk = ~clk;
  always @(posedge clk) lite_clk <= ~lite_clk;

  // control outputs
  logic [15:0] control;
  string       names [16] = '{"in0_ready", "in1_ready", "in2_ready", "in3_ready", "rec_valid",
                              "m_axi_awvalid", "m_axi_wvalid", "m_axi_wlast", "m_axi_bready",
                              "m_axi_arvalid", "m_axi_rready", "s_axil_awready", "s_axil_wready",
                              "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid"};

  assign control = {s_axil_rvalid, s_axil_arready, s_axil_bvalid, s_axil_wready, s_axil_awready,
                    m_axi_rready, m_axi_arvalid, m_axi_bready, m_axi_wlast, m_axi_wvalid, m_axi_awvalid,
                    rec_valid, in3_ready, in2_ready, in1_ready, in0_ready};

  int errors = 0;

  task automatic check_outputs(input int cycle);
    for (int i = 0; i < 16; i++) begin
      if ($isunknown(control[i])) begin
        errors++;
        $display("cycle %0d after release: %s is %b", cycle, names[i], control[i]);
      end
    end
    if ($isunknown(mbist_done)) begin
      errors++;
      $display("cycle %0d after release: mbist_done is %b", cycle, mbist_done);
    end
    if ($isunknown(mbist_fail)) begin
      errors++;
      $display("cycle %0d after release: mbist_fail is %b", cycle, mbist_fail);
    end
  endtask

  initial begin
    // idle inputs, both resets asserted
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    {in0_valid, in1_valid, in2_valid, in3_valid} = '0;
    {in0_last, in1_last, in2_last, in3_last} = '0;
    {in0_data, in1_data, in2_data, in3_data} = '0;
    {in0_keep, in1_keep, in2_keep, in3_keep} = '0;
    {in0_sid, in1_sid, in2_sid, in3_sid} = '0;
    rec_ready = 1'b1;
    m_axi_awready = 1'b1;
    m_axi_wready = 1'b1;
    m_axi_bvalid = 1'b0;
    m_axi_bid = '0;
    m_axi_bresp = '0;
    m_axi_arready = 1'b1;
    m_axi_rvalid = 1'b0;
    m_axi_rid = '0;
    m_axi_rdata = '0;
    m_axi_rresp = '0;
    m_axi_rlast = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_mode = 1'b0;
    mbist_start = 1'b0;

    repeat (RESET_CYCLES) @(posedge clk);

    // release both resets away from the clock edges
    #(HALF_PERIOD_PS / 2);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;

    for (int cycle = 1; cycle <= IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs(cycle);
    end

    if (errors != 0) begin
      $error("XCHECK FAIL: %0d unknown control outputs after reset", errors);
      $fatal(1);
    end
    $display("XCHECK PASS: control outputs known in all %0d cycles after reset", IDLE_CYCLES);
    $finish;
  end

  // watchdog
  initial begin
    #((RESET_CYCLES + IDLE_CYCLES + 20) * 2 * HALF_PERIOD_PS);
    $fatal(1, "XCHECK FAIL: watchdog");
  end

endmodule
