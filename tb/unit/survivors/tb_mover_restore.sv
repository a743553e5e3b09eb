`timescale 1ns / 1ps

module tb_mover_restore;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  logic [3:0]       req_valid;
  logic [3:0]       req_ready;
  logic [3:0][5:0]  req_new_sid;
  logic [3:0]       cx_release;
  logic [3:0]       cx_save_valid;
  logic [3:0][9:0]  cx_save_line_even;
  logic [3:0][9:0]  cx_save_line_odd;
  logic [3:0][1:0]  cx_save_mask;
  logic [3:0]       cx_save_swap;
  logic [3:0]       cx_save_last;
  logic [3:0]       cx_clear;
  logic [3:0]       cx_done;
  logic [3:0][31:0] cx_pos;
  logic [3:0][31:0] cx_hash;
  logic [3:0][39:0] cx_data_addr;
  logic [3:0][39:0] cx_table_addr;
  logic [3:0][4:0]  cx_table_bits;
  logic [3:0][31:0] cx_distance;
  logic [3:0]       cx_discard;
  logic             read_valid;
  logic             read_ready;
  logic [5:0]       read_sid;
  logic [2:0]       read_tag;
  logic             entry_valid;
  logic [2:0]       entry_tag;
  logic [39:4]      entry_save_addr;
  logic             op_valid;
  logic [1:0]       op_kind;
  logic [5:0]       op_sid;
  logic [1:0]       op_engine;
  logic [31:0]      op_position;
  logic [31:0]      op_hash;
  logic             result_valid;
  logic [1:0]       result_engine;
  logic             save_valid;
  logic [1:0]       save_engine;
  logic [39:0]      save_addr;
  logic [7:0]       save_len;
  logic             load_valid;
  logic             load_ready;
  logic [1:0]       load_engine;
  logic [39:0]      load_addr;
  logic [7:0]       load_len;
  logic [3:0]       restore_beat;
  logic [3:0]       restoring;
  logic [3:0]       restore_offset;
  logic [3:0]       switching;
  logic [3:0]       resident_valid;
  logic [3:0][5:0]  resident_sid;

  ldm_mover dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_save(4'b0000),
    .req_old_sid('0),
    .req_old_pos('0),
    .req_old_hash('0),
    .req_load(4'b1111),
    .req_new_sid(req_new_sid),
    .cx_release(cx_release),
    .cx_save_valid(cx_save_valid),
    .cx_save_ready(4'b1111),
    .cx_save_line_even(cx_save_line_even),
    .cx_save_line_odd(cx_save_line_odd),
    .cx_save_mask(cx_save_mask),
    .cx_save_swap(cx_save_swap),
    .cx_save_last(cx_save_last),
    .cx_clear(cx_clear),
    .cx_done(cx_done),
    .cx_pos(cx_pos),
    .cx_hash(cx_hash),
    .cx_data_addr(cx_data_addr),
    .cx_table_addr(cx_table_addr),
    .cx_table_bits(cx_table_bits),
    .cx_distance(cx_distance),
    .cx_discard(cx_discard),
    .read_valid(read_valid),
    .read_ready(read_ready),
    .read_sid(read_sid),
    .read_tag(read_tag),
    .entry_valid(entry_valid),
    .entry_tag(entry_tag),
    .entry_data_addr(40'd0),
    .entry_save_addr(entry_save_addr),
    .entry_table_addr('0),
    .entry_table_bits(5'd10),
    .entry_distance(32'd0),
    .entry_position(32'd0),
    .entry_hash(32'd0),
    .op_valid(op_valid),
    .op_kind(op_kind),
    .op_sid(op_sid),
    .op_engine(op_engine),
    .op_position(op_position),
    .op_hash(op_hash),
    .result_valid(result_valid),
    .result_engine(result_engine),
    .result_grant(1'b1),
    .result_disabled(1'b0),
    .result_state(2'd0),
    .result_owner(2'd0),
    .result_first_use(1'b0),
    .save_busy(1'b0),
    .save_valid(save_valid),
    .save_ready(1'b1),
    .save_engine(save_engine),
    .save_addr(save_addr),
    .save_len(save_len),
    .load_valid(load_valid),
    .load_ready(load_ready),
    .load_engine(load_engine),
    .load_addr(load_addr),
    .load_len(load_len),
    .save_beat(4'b0000),
    .save_response(4'b0000),
    .restore_beat(restore_beat),
    .restoring(restoring),
    .restore_offset(restore_offset),
    .records_empty(4'b1111),
    .switching(switching),
    .resident_valid(resident_valid),
    .resident_sid(resident_sid)
  );

  int cycle;
  int errors;

  task automatic fail(input string text);
    if (errors < 10) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
    errors++;
  endtask

  // a save area for each engine, engine 2's at a 16-byte offset
  logic [39:0] save_area [4];
  logic [39:0] next_block [4];
  int          restored [4];
  int          done_count [4];

  // context table: an operation every cycle and one read at a time, each answered two cycles later
  int op_due [$];
  int op_answer [$];
  int read_due;
  int read_answer;

  // read data: the bursts come back in order, one beat a cycle, 30 cycles after they are taken
  int burst_engine [$];
  int burst_beats [$];
  int burst_due [$];

  // the restore bursts pass one round robin, whose RTL states the rule "the requester after the last winner goes
  // first", so the rule is replayed on the jobs' requests at each grant
  int last_winner;
  int grants;
  int contested;

  always @(negedge clk) begin
    if (rst_n && dut.ar_any && dut.ar_slice_ready) begin
      int expected;
      int waiting;
      expected = -1;
      waiting = 0;
      for (int step = 1; step <= 4; step++) begin
        int e;
        e = (last_winner + step) % 4;
        if (dut.job_ar_valid[e]) begin
          waiting++;
          if (expected < 0) begin
            expected = e;
          end
        end
      end
      if (waiting > 1) begin
        contested++;
      end
      if (int'(dut.ar_pick) != expected) begin
        fail($sformatf("restore burst granted to engine %0d with requests %b after engine %0d, expected engine %0d",
          dut.ar_pick, dut.job_ar_valid, last_winner, expected));
      end
      last_winner = int'(dut.ar_pick);
      grants++;
    end
  end

  task automatic step();
    @(negedge clk);
    cycle++;

    // table answers
    result_valid = 1'b0;
    entry_valid = 1'b0;
    if ((op_due.size() > 0) && (op_due[0] == cycle)) begin
      result_valid = 1'b1;
      result_engine = 2'(op_answer.pop_front());
      void'(op_due.pop_front());
    end
    if (read_due == cycle) begin
      entry_valid = 1'b1;
      entry_tag = 3'(read_answer);
      entry_save_addr = save_area[read_answer >> 1][39:4];
      read_due = -1;
    end
    if (op_valid) begin
      op_due.push_back(cycle + 2);
      op_answer.push_back(int'(op_engine));
    end
    read_ready = (read_due < 0) && !entry_valid;

    // read data
    restore_beat = '0;
    if ((burst_engine.size() > 0) && (burst_due[0] <= cycle)) begin
      restore_beat[burst_engine[0]] = 1'b1;
      burst_beats[0]--;
      if (burst_beats[0] == 0) begin
        void'(burst_engine.pop_front());
        void'(burst_beats.pop_front());
        void'(burst_due.pop_front());
      end
    end

    // the scheduler takes a restore burst in about a third of the cycles
    load_ready = ($urandom % 3) == 0;

    // transfers at the coming rising edge
    if (read_valid && read_ready) begin
      read_due = cycle + 2;
      read_answer = int'(read_tag);
    end
    if (load_valid && load_ready) begin
      int e;
      int beats;
      e = int'(load_engine);
      beats = int'(load_len) + 1;
      if (load_addr != next_block[e]) begin
        fail($sformatf("engine %0d restore burst at %h, expected %h", e, load_addr, next_block[e]));
      end
      if ((load_addr[11:0] + 12'(32 * (beats - 1))) < load_addr[11:0]) begin
        fail($sformatf("engine %0d restore burst at %h of %0d beats crosses 4 KB", e, load_addr, beats));
      end
      next_block[e] = load_addr + 40'(32 * beats);
      restored[e] += beats;
      burst_engine.push_back(e);
      burst_beats.push_back(beats);
      burst_due.push_back(cycle + 30);
    end
  endtask

  // cx_done follows the table word of the same cycle, so it is counted at the edge
  always @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (rst_n && cx_done[e]) begin
        done_count[e]++;
      end
    end
  end

  initial begin
    int seed;
    int requested [4];
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    cycle = 0;
    errors = 0;
    last_winner = 0;
    grants = 0;
    contested = 0;
    read_due = -1;
    req_valid = '0;
    read_ready = 1'b0;
    entry_valid = 1'b0;
    entry_tag = '0;
    entry_save_addr = '0;
    result_valid = 1'b0;
    result_engine = '0;
    load_ready = 1'b0;
    restore_beat = '0;
    for (int e = 0; e < 4; e++) begin
      req_new_sid[e] = 6'(10 + e);
      done_count[e] = 0;
      requested[e] = 0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // three rounds of four restores, each engine asking at a random time
    for (int round = 0; round < 3; round++) begin
      int start [4];
      for (int e = 0; e < 4; e++) begin
        save_area[e] = 40'h10_0000_0000 + 40'(e) * 40'h10_0000 + 40'(round) * 40'h1_0000 + ((e == 2) ? 40'h10 : 40'h0);
        next_block[e] = {save_area[e][39:5], 5'd0};
        restored[e] = 0;
        start[e] = cycle + ($urandom % 24);
      end
      while ((done_count[0] + done_count[1] + done_count[2] + done_count[3]) < 4 * (round + 1)) begin
        req_valid = '0;
        for (int e = 0; e < 4; e++) begin
          if ((requested[e] == round) && (cycle >= start[e]) && req_ready[e]) begin
            req_valid[e] = 1'b1;
            requested[e]++;
          end
        end
        step();
        if (cycle > 100000) begin
          fail("restores not done after 100000 cycles");
          break;
        end
      end
      req_valid = '0;
      for (int e = 0; e < 4; e++) begin
        if (restored[e] != ((e == 2) ? 1025 : 1024)) begin
          fail($sformatf("round %0d: engine %0d restored %0d beats", round, e, restored[e]));
        end
      end
      repeat (10) step();
    end

    $display("mover restore run: %0d restore bursts, %0d of them granted among several waiting, in %0d cycles", grants,
      contested, cycle);
    $display("mover restore run, seed %0d: %0d errors", seed, errors);
    if (errors != 0) begin
      $display("FAIL");
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
