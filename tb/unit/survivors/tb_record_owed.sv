`timescale 1ns / 1ps

module tb_record_owed;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  logic [3:0]   record_taken;
  logic [3:0]   records_empty;
  logic         in_valid;
  logic         in_ready;
  logic [1:0]   in_engine;
  logic [127:0] in_data;
  logic         out_valid;
  logic         out_ready;
  logic [127:0] out_data;
  logic [3:0][63:0] macro_rdata;

  ldm_record_order dut (
    .clk(clk),
    .rst_n(rst_n),
    .mbist_mode(1'b0),
    .record_taken(record_taken),
    .records_empty(records_empty),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_engine(in_engine),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .b_ce(1'b0),
    .b_we(1'b0),
    .b_addr(8'd0),
    .b_wd(64'd0),
    .macro_rdata(macro_rdata)
  );

  int cycle;
  int errors;

  task automatic fail(input string text);
    if (errors < 10) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
    errors++;
  endtask

  // records carry their engine and their number within the engine's sequence
  function automatic logic [127:0] record(input int engine, input int number);
    return {32'($urandom), 32'($urandom), 24'(number), 8'(engine), 32'(number) ^ 32'h5a5a0000};
  endfunction

  // a record taken from an engine waits in the band, then goes to the ordering
  logic [127:0] band [4][$];
  int           taken [4];
  int           left [4];
  int           next_out [4];
  int           owed_peak [4];
  bit           offering;
  int           offer_engine;

  logic [3:0] take_next;
  bit         out_hold;
  int         take_rate;

  task automatic step();
    @(negedge clk);
    cycle++;

    // the ordering must not report an engine empty while a record taken from it has not left its queue
    for (int e = 0; e < 4; e++) begin
      if (records_empty[e] && (taken[e] != left[e])) begin
        fail($sformatf("engine %0d reported empty with %0d records owed", e, taken[e] - left[e]));
      end
    end

    // inputs of this cycle
    record_taken = '0;
    for (int e = 0; e < 4; e++) begin
      if (take_next[e] && (band[e].size() < 200) && (taken[e] - left[e] < 120)) begin
        record_taken[e] = 1'b1;
      end
    end
    if (!offering) begin
      for (int k = 0; k < 4; k++) begin
        int e;
        e = (cycle + k) % 4;
        if (!offering && (band[e].size() > 0)) begin
          offering = 1'b1;
          offer_engine = e;
        end
      end
    end
    in_valid = offering;
    in_engine = 2'(offer_engine);
    in_data = offering ? band[offer_engine][0] : '0;
    out_ready = !out_hold && (($urandom % 100) < take_rate);

    // transfers at the coming rising edge
    for (int e = 0; e < 4; e++) begin
      if (record_taken[e]) begin
        band[e].push_back(record(e, taken[e]));
        taken[e]++;
        if (taken[e] - left[e] > owed_peak[e]) begin
          owed_peak[e] = taken[e] - left[e];
        end
      end
    end
    if (in_valid && in_ready) begin
      void'(band[offer_engine].pop_front());
      offering = 1'b0;
    end
    if (out_valid && out_ready) begin
      int e;
      int number;
      e = int'(out_data[39:32]);
      number = int'(out_data[63:40]);
      if ((e > 3) || (out_data[31:0] != (32'(number) ^ 32'h5a5a0000))) begin
        fail($sformatf("record %h is not one that was sent", out_data));
      end else begin
        if (number != next_out[e]) begin
          fail($sformatf("engine %0d: record %0d left, expected %0d", e, number, next_out[e]));
        end
        next_out[e] = number + 1;
        left[e]++;
      end
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    cycle = 0;
    errors = 0;
    offering = 1'b0;
    offer_engine = 0;
    take_next = '0;
    out_hold = 1'b1;
    take_rate = 100;
    record_taken = '0;
    in_valid = 1'b0;
    in_engine = '0;
    in_data = '0;
    out_ready = 1'b0;
    for (int e = 0; e < 4; e++) begin
      taken[e] = 0;
      left[e] = 0;
      next_out[e] = 0;
      owed_peak[e] = 0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) step();

    // engine 1 owes exactly 64 records, then 100, while the output is held
    for (int n = 0; n < 64; n++) begin
      take_next = 4'b0010;
      step();
      take_next = '0;
      repeat ($urandom % 3) step();
    end
    repeat (40) step();
    for (int n = 0; n < 36; n++) begin
      take_next = 4'b0010;
      step();
    end
    take_next = '0;
    repeat (40) step();

    // the output drains slowly, so engine 1's count passes down through 64 and rests there
    out_hold = 1'b0;
    take_rate = 100;
    while (taken[1] - left[1] > 64) begin
      step();
      out_hold = 1'b1;
      repeat (3) step();
      out_hold = 1'b0;
    end
    out_hold = 1'b1;
    repeat (40) step();
    out_hold = 1'b0;

    // every engine at random, with a slow output
    take_rate = 30;
    repeat (20000) begin
      for (int e = 0; e < 4; e++) begin
        take_next[e] = ($urandom % 8) == 0;
      end
      step();
    end
    take_next = '0;
    take_rate = 100;
    repeat (2000) step();

    for (int e = 0; e < 4; e++) begin
      $display("engine %0d: %0d records taken, %0d left, at most %0d owed", e, taken[e], left[e], owed_peak[e]);
      if ((taken[e] != left[e]) || !records_empty[e]) begin
        fail($sformatf("engine %0d not drained at the end", e));
      end
    end
    $display("record ordering run, seed %0d: %0d cycles, %0d errors", seed, cycle, errors);
    if (errors != 0) begin
      $display("FAIL");
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
