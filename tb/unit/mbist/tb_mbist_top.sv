`timescale 1ns / 1ps

module tb_mbist_top;

  localparam int MARCH_CYCLES = 10 * (256 + 64 + 128);
  localparam int LATENCY_LIMIT = 32;
  localparam int SPECIFIED_LIMIT = 20000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic mbist_mode = 1'b0;
  logic mbist_start = 1'b0;
  logic mbist_done;
  logic [48:0] mbist_fail;

  logic [3:0]      engine_mbist_start;
  logic [3:0]      engine_mbist_done;
  logic [3:0]      engine_done_seen;
  logic [3:0]      engine_done_held = '0;
  logic [3:0][9:0] engine_mbist_fail;

  logic            order_b_ce;
  logic            order_b_we;
  logic [7:0]      order_b_addr;
  logic [63:0]     order_b_wd;
  logic [3:0][63:0] order_rd_out;
  logic            table_b_ce;
  logic            table_b_we;
  logic [5:0]      table_b_addr;
  logic [255:0]    table_b_wd;
  logic [255:0]    table_rd_out;
  logic            return_b_wen;
  logic [6:0]      return_b_waddr;
  logic [63:0]     return_b_wdata;
  logic            return_b_ren;
  logic [6:0]      return_b_raddr;
  logic [3:0][63:0] return_rdata;

  always #0.5 clk = ~clk;

  ldm_mbist_top u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .mbist_mode(mbist_mode),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .engine_mbist_start(engine_mbist_start),
    .engine_mbist_done(engine_done_seen),
    .engine_mbist_fail(engine_mbist_fail),
    .order_b_ce(order_b_ce),
    .order_b_we(order_b_we),
    .order_b_addr(order_b_addr),
    .order_b_wd(order_b_wd),
    .order_rd_out(order_rd_out),
    .table_b_ce(table_b_ce),
    .table_b_we(table_b_we),
    .table_b_addr(table_b_addr),
    .table_b_wd(table_b_wd),
    .table_rd_out(table_rd_out),
    .return_b_wen(return_b_wen),
    .return_b_waddr(return_b_waddr),
    .return_b_wdata(return_b_wdata),
    .return_b_ren(return_b_ren),
    .return_b_raddr(return_b_raddr),
    .return_rdata(return_rdata)
  );

  // four engines' controllers with their ten macros each; a done can be held low to stand for a slow engine
  assign engine_done_seen = engine_mbist_done & ~engine_done_held;

  for (genvar e = 0; e < 4; e++) begin : g_engine
    tb_engine_bist u_engine (
      .clk(clk),
      .rst_n(rst_n),
      .mbist_mode(mbist_mode),
      .mbist_start(engine_mbist_start[e]),
      .mbist_done(engine_mbist_done[e]),
      .mbist_fail(engine_mbist_fail[e]),
      .sp_b_ce(),
      .sp_b_we(),
      .sp_b_addr(),
      .sp_b_wd(),
      .rf_b_wen(),
      .rf_b_waddr(),
      .rf_b_wdata(),
      .rf_b_ren(),
      .rf_b_raddr()
    );
  end

  // top macros: record ordering, context table, read-return buffer
  for (genvar m = 0; m < 4; m++) begin : g_order
    ldm_collar_sp #(.WORDS(256), .BITS(64)) u_collar (
      .clk(clk),
      .mbist_mode(mbist_mode),
      .f_ce(1'b0),
      .f_we(1'b0),
      .f_addr(8'd0),
      .f_wd(64'd0),
      .b_ce(order_b_ce),
      .b_we(order_b_we),
      .b_addr(order_b_addr),
      .b_wd(order_b_wd),
      .rd_out(order_rd_out[m])
    );
  end

  ldm_collar_sp #(.WORDS(64), .BITS(256)) u_table (
    .clk(clk),
    .mbist_mode(mbist_mode),
    .f_ce(1'b0),
    .f_we(1'b0),
    .f_addr(6'd0),
    .f_wd(256'd0),
    .b_ce(table_b_ce),
    .b_we(table_b_we),
    .b_addr(table_b_addr),
    .b_wd(table_b_wd),
    .rd_out(table_rd_out)
  );

  for (genvar m = 0; m < 4; m++) begin : g_return
    ldm_collar_rf #(.WORDS(128), .BITS(64)) u_collar (
      .clk(clk),
      .mbist_mode(mbist_mode),
      .f_wen(1'b0),
      .f_waddr(7'd0),
      .f_wdata(64'd0),
      .f_wmask(64'd0),
      .f_ren(1'b0),
      .f_raddr(7'd0),
      .b_wen(return_b_wen),
      .b_waddr(return_b_waddr),
      .b_wdata(return_b_wdata),
      .b_ren(return_b_ren),
      .b_raddr(return_b_raddr),
      .rdata(return_rdata[m])
    );
  end

  // the top's operations against the reference sequence
  int order_operations;
  int order_errors;
  int table_operations;
  int table_errors;
  int return_operations;
  int return_errors;

  tb_march_monitor #(.WORDS(256), .BITS(64), .NAME("256x64 group")) u_order_monitor (
    .clk(clk),
    .rst_n(rst_n),
    .restart(u_dut.start),
    .write_enable(order_b_ce && order_b_we),
    .read_enable(order_b_ce && !order_b_we),
    .write_address(order_b_addr),
    .read_address(order_b_addr),
    .write_data(order_b_wd),
    .operations(order_operations),
    .errors(order_errors)
  );

  tb_march_monitor #(.WORDS(64), .BITS(256), .NAME("64x256 group")) u_table_monitor (
    .clk(clk),
    .rst_n(rst_n),
    .restart(u_dut.start),
    .write_enable(table_b_ce && table_b_we),
    .read_enable(table_b_ce && !table_b_we),
    .write_address(table_b_addr),
    .read_address(table_b_addr),
    .write_data(table_b_wd),
    .operations(table_operations),
    .errors(table_errors)
  );

  tb_march_monitor #(.WORDS(128), .BITS(64), .NAME("128x64 group")) u_return_monitor (
    .clk(clk),
    .rst_n(rst_n),
    .restart(u_dut.start),
    .write_enable(return_b_wen),
    .read_enable(return_b_ren),
    .write_address(return_b_waddr),
    .read_address(return_b_raddr),
    .write_data(return_b_wdata),
    .operations(return_operations),
    .errors(return_errors)
  );

  // start pulses seen by each engine
  int engine_starts [4];

  always @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (engine_mbist_start[e] === 1'b1) begin
        engine_starts[e] <= engine_starts[e] + 1;
      end
    end
  end

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("ERROR %s", message);
    end
  endtask

  // stimulus and checks change on the falling edge, away from the flops' sampling edge
  task automatic pulse_start();
    mbist_start = 1'b1;
    repeat (3) @(negedge clk);
    mbist_start = 1'b0;
  endtask

  // full run from a start pulse: cycles from the edge that samples the start to the edge that sets done
  task automatic run(output int cycles);
    for (int e = 0; e < 4; e++) begin
      engine_starts[e] = 0;
    end
    mbist_start = 1'b1;
    cycles = 0;
    forever begin
      @(negedge clk);
      if (cycles == 3) begin
        mbist_start = 1'b0;
      end
      if ((mbist_done && cycles >= 4) || cycles > SPECIFIED_LIMIT) begin
        break;
      end
      cycles++;
    end
  endtask

  task automatic check_run(input int cycles, input logic [48:0] expected_fail, input string name);
    check(mbist_done === 1'b1, $sformatf("%s: mbist_done did not rise", name));
    check(cycles >= MARCH_CYCLES && cycles <= MARCH_CYCLES + LATENCY_LIMIT,
          $sformatf("%s: took %0d cycles, expected %0d to %0d", name, cycles, MARCH_CYCLES, MARCH_CYCLES + LATENCY_LIMIT));
    check(cycles <= SPECIFIED_LIMIT, $sformatf("%s: %0d cycles is over the specification's limit", name, cycles));
    check(order_operations == 10 * 256, $sformatf("%s: 256x64 group: %0d operations", name, order_operations));
    check(table_operations == 10 * 64, $sformatf("%s: 64x256 group: %0d operations", name, table_operations));
    check(return_operations == 10 * 128, $sformatf("%s: 128x64 group: %0d operations", name, return_operations));
    for (int e = 0; e < 4; e++) begin
      check(engine_starts[e] == 1, $sformatf("%s: engine %0d saw %0d start pulses", name, e, engine_starts[e]));
      check(engine_mbist_done[e] === 1'b1, $sformatf("%s: engine %0d not done", name, e));
    end
    check(mbist_fail === expected_fail, $sformatf("%s: mbist_fail %h, expected %h", name, mbist_fail, expected_fail));
  endtask

  logic [48:0] expected_fail;
  int expected_bit;
  int cycles;
  int cycles_again;

  initial begin
    expected_fail = '0;
    if ($value$plusargs("expect_fail_bit=%d", expected_bit)) begin
      expected_fail[expected_bit] = 1'b1;
    end

    // reset
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // a start outside BIST mode is ignored
    pulse_start();
    repeat (20) @(negedge clk);
    check(engine_starts[0] == 0 && order_operations == 0 && !mbist_done, "start without mbist_mode ran the test");

    // first run
    mbist_mode = 1'b1;
    repeat (4) @(negedge clk);
    run(cycles);
    check_run(cycles, expected_fail, "first run");
    $display("mbist cycles %0d", cycles);
    $display("mbist fail %h", mbist_fail);

    // results hold until the next start
    repeat (50) @(negedge clk);
    check(mbist_done === 1'b1 && mbist_fail === expected_fail, "results did not hold after done");

    // a second start while every controller shows done from the first run
    run(cycles_again);
    check_run(cycles_again, expected_fail, "second run");

    // a start in mid-run, while the engines test their register files, restarts every controller
    pulse_start();
    repeat (2900) @(negedge clk);
    check(!mbist_done && g_engine[3].u_engine.rf_b_wen !== g_engine[3].u_engine.rf_b_ren, "engines not in group B");
    run(cycles_again);
    check_run(cycles_again, expected_fail, "restarted run");

    // done waits for the last engine
    engine_done_held[2] = 1'b1;
    pulse_start();
    repeat (2 * MARCH_CYCLES) @(negedge clk);
    check(mbist_done === 1'b0 && engine_mbist_done[2] === 1'b1, "mbist_done did not wait for engine 2");
    engine_done_held[2] = 1'b0;
    repeat (4) @(negedge clk);
    check(mbist_done === 1'b1 && mbist_fail === expected_fail, "mbist_done did not follow engine 2");

    // a reset clears the results
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check(mbist_done === 1'b0 && mbist_fail === '0, "reset did not clear done and fail");

    errors += order_errors + table_errors + return_errors;
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
      $fatal(1, "mbist top test failed");
    end
    $finish;
  end

endmodule
