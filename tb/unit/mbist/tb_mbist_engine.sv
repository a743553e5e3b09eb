`timescale 1ns / 1ps

module tb_mbist_engine;

  localparam int MARCH_CYCLES = 10 * (256 + 64);
  localparam int LATENCY_LIMIT = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic mbist_mode = 1'b0;
  logic mbist_start = 1'b0;
  logic mbist_done;
  logic [9:0] mbist_fail;

  logic             sp_b_ce;
  logic             sp_b_we;
  logic [7:0]       sp_b_addr;
  logic [127:0]     sp_b_wd;
  logic             rf_b_wen;
  logic [5:0]       rf_b_waddr;
  logic [63:0]      rf_b_wdata;
  logic             rf_b_ren;
  logic [5:0]       rf_b_raddr;

  always #0.5 clk = ~clk;

  tb_engine_bist u_bench (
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
    .rf_b_wen(rf_b_wen),
    .rf_b_waddr(rf_b_waddr),
    .rf_b_wdata(rf_b_wdata),
    .rf_b_ren(rf_b_ren),
    .rf_b_raddr(rf_b_raddr)
  );

  // operations on the BIST side against the reference sequence
  int sp_index;
  int sp_errors;
  int rf_index;
  int rf_errors;

  tb_march_monitor #(.WORDS(256), .BITS(128), .NAME("256x128 group")) u_sp_monitor (
    .clk(clk),
    .rst_n(rst_n),
    .restart(u_bench.u_dut.start),
    .write_enable(sp_b_ce && sp_b_we),
    .read_enable(sp_b_ce && !sp_b_we),
    .write_address(sp_b_addr),
    .read_address(sp_b_addr),
    .write_data(sp_b_wd),
    .operations(sp_index),
    .errors(sp_errors)
  );

  tb_march_monitor #(.WORDS(64), .BITS(64), .NAME("64x64 group")) u_rf_monitor (
    .clk(clk),
    .rst_n(rst_n),
    .restart(u_bench.u_dut.start),
    .write_enable(rf_b_wen),
    .read_enable(rf_b_ren),
    .write_address(rf_b_waddr),
    .read_address(rf_b_raddr),
    .write_data(rf_b_wdata),
    .operations(rf_index),
    .errors(rf_errors)
  );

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
    mbist_start = 1'b1;
    cycles = 0;
    forever begin
      @(negedge clk);
      if (cycles == 3) begin
        mbist_start = 1'b0;
      end
      if ((mbist_done && cycles >= 4) || cycles > 2 * MARCH_CYCLES) begin
        break;
      end
      cycles++;
    end
  endtask

  logic [9:0] expected_fail;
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
    check(sp_index == 0 && rf_index == 0 && !mbist_done, "start without mbist_mode ran the test");

    // first run
    mbist_mode = 1'b1;
    repeat (4) @(negedge clk);
    run(cycles);
    check(mbist_done === 1'b1, "mbist_done did not rise");
    check(cycles >= MARCH_CYCLES && cycles <= MARCH_CYCLES + LATENCY_LIMIT,
          $sformatf("run took %0d cycles, expected %0d to %0d", cycles, MARCH_CYCLES, MARCH_CYCLES + LATENCY_LIMIT));
    check(sp_index == 10 * 256, $sformatf("256x128 group: %0d operations", sp_index));
    check(rf_index == 10 * 64, $sformatf("64x64 group: %0d operations", rf_index));
    check(mbist_fail === expected_fail, $sformatf("mbist_fail %b, expected %b", mbist_fail, expected_fail));
    $display("mbist cycles %0d", cycles);
    $display("mbist fail %b", mbist_fail);

    // results hold until the next start
    repeat (50) @(negedge clk);
    check(mbist_done === 1'b1 && mbist_fail === expected_fail, "results did not hold after done");

    // a new start clears the results
    pulse_start();
    repeat (3) @(negedge clk);
    check(mbist_done === 1'b0 && mbist_fail === '0, "start did not clear done and fail");

    // a start in mid-run, during the register file group, restarts the test
    repeat (2900) @(negedge clk);
    check(rf_b_wen || rf_b_ren, "register file group not running when restarted");
    run(cycles_again);
    check(cycles_again == cycles, $sformatf("restarted run took %0d cycles, first run %0d", cycles_again, cycles));
    check(mbist_fail === expected_fail, $sformatf("restarted run: mbist_fail %b, expected %b", mbist_fail, expected_fail));

    // a reset clears the results
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check(mbist_done === 1'b0 && mbist_fail === '0, "reset did not clear done and fail");

    errors += sp_errors + rf_errors;
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
      $fatal(1, "mbist engine test failed");
    end
    $finish;
  end

endmodule
