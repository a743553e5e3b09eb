`timescale 1ns / 1ps

module tb_engine_restore;

  localparam int PACKET = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  logic         in_valid;
  logic         in_ready;
  logic [63:0]  in_data;
  logic [7:0]   in_keep;
  logic [5:0]   in_sid;
  logic         in_last;
  logic         mq_valid;
  logic         mq_write;
  logic [39:0]  mq_addr;
  logic [1:0]   mq_beats;
  logic [5:0]   mq_tag;
  logic         mw_valid;
  logic         mw_ready;
  logic [255:0] mw_data;
  logic [31:0]  mw_strb;
  logic         mw_last;
  logic         rd_valid;
  logic [255:0] rd_data;
  logic         rd_ready;
  logic         rec_valid;
  logic [127:0] rec_data;
  logic         cx_req_valid;
  logic         cx_req_ready;
  logic         cx_req_save;
  logic [5:0]   cx_req_old_sid;
  logic [31:0]  cx_req_old_pos;
  logic [31:0]  cx_req_old_hash;
  logic         cx_req_load;
  logic [5:0]   cx_req_new_sid;
  logic         cx_busy;
  logic         cx_release;
  logic         cx_save_valid;
  logic         cx_save_ready;
  logic [9:0]   cx_save_line;
  logic         cx_save_last;
  logic [9:0]   cx_rest_line;
  logic         cx_done;
  logic         cx_anchor_drop;
  logic         mbist_done;
  logic [9:0]   mbist_fail;
  logic [15:0]  scan_out;
  logic [1:0]   engine;
  logic         cx_clear;
  logic         cx_discard;

  ldm_engine #(
    .LANES(2)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .engine_id(engine),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_keep(in_keep),
    .in_sid(in_sid),
    .in_last(in_last),
    .mq_valid(mq_valid),
    .mq_ready(1'b1),
    .mq_write(mq_write),
    .mq_addr(mq_addr),
    .mq_beats(mq_beats),
    .mq_tag(mq_tag),
    .mw_valid(mw_valid),
    .mw_ready(mw_ready),
    .mw_data(mw_data),
    .mw_strb(mw_strb),
    .mw_last(mw_last),
    .rd_valid(rd_valid),
    .rd_engine(engine),
    .rd_tag(6'd0),
    .rd_data(rd_data),
    .rd_last(1'b0),
    .rd_ready(rd_ready),
    .rec_valid(rec_valid),
    .rec_ready(1'b1),
    .rec_data(rec_data),
    .cfg_anchor_mask(32'hFFFF_FFFF),
    .cfg_min_match(7'd16),
    .cx_req_valid(cx_req_valid),
    .cx_req_ready(cx_req_ready),
    .cx_req_save(cx_req_save),
    .cx_req_old_sid(cx_req_old_sid),
    .cx_req_old_pos(cx_req_old_pos),
    .cx_req_old_hash(cx_req_old_hash),
    .cx_req_load(cx_req_load),
    .cx_req_new_sid(cx_req_new_sid),
    .cx_busy(cx_busy),
    .cx_release(cx_release),
    .cx_save_valid(cx_save_valid),
    .cx_save_ready(cx_save_ready),
    .cx_save_line_even(cx_save_line),
    .cx_save_line_odd(cx_save_line),
    .cx_save_mask(2'b11),
    .cx_save_swap(1'b0),
    .cx_save_last(cx_save_last),
    .cx_rest_line_even(cx_rest_line),
    .cx_rest_line_odd(cx_rest_line),
    .cx_rest_mask(2'b11),
    .cx_rest_swap(1'b0),
    .cx_clear(cx_clear),
    .cx_done(cx_done),
    .cx_pos(32'd0),
    .cx_hash(32'd0),
    .cx_data_addr(40'h01_0000_0000),
    .cx_table_addr(40'h02_0000_0000),
    .cx_table_bits(5'd10),
    .cx_distance(32'd4096),
    .cx_discard(cx_discard),
    .cx_anchor_drop(cx_anchor_drop),
    .mbist_mode(1'b0),
    .mbist_start(1'b0),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  int cycle;
  int errors;

  task automatic fail(input string text);
    if (errors < 10) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
    errors++;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // four streams, each with a context image of 1,024 beats and one packet of 64 bytes at position 0, and a fifth
  // slot for a save that the engine asks for with no stream resident
  localparam int STREAMS = 5;
  localparam int STRAY = 4;

  logic [255:0] image [STREAMS][1024];
  logic [7:0]   packet [STREAMS][PACKET];
  logic [255:0] saved [STREAMS][1024];
  int           saved_beats [STREAMS];

  // input: one packet of the given stream, a beat at a time
  task automatic send_packet(input int s);
    for (int b = 0; b < PACKET / 8; b++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_sid = 6'(20 + s);
      in_keep = 8'hFF;
      in_last = (b == PACKET / 8 - 1);
      for (int i = 0; i < 8; i++) begin
        in_data[8*i +: 8] = packet[s][8*b + i];
      end
      #0.2;
      while (!in_ready) begin
        @(negedge clk);
        #0.2;
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  // restore beats wait in a queue until rd_ready lets them onto the bus
  int restore_queue [$];

  always @(negedge clk) begin
    rd_valid <= 1'b0;
    if ((restore_queue.size() > 0) && rd_ready && (($urandom % 4) != 0)) begin
      int line;
      line = restore_queue.pop_front();
      rd_valid <= 1'b1;
      rd_data <= image[restore_stream][line];
      cx_rest_line <= 10'(line);
    end
  end

  // save beats, one for each save command, in line order
  int save_stream;
  int restore_stream;

  always @(negedge clk) begin
    mw_ready <= ($urandom % 4) != 0;
  end

  always @(posedge clk) begin
    if (rst_n && mw_valid && mw_ready) begin
      if (mw_strb != 32'hFFFF_FFFF) begin
        fail($sformatf("save beat %0d with strobes %h", saved_beats[save_stream], mw_strb));
      end
      saved[save_stream][saved_beats[save_stream]] <= mw_data;
      saved_beats[save_stream] <= saved_beats[save_stream] + 1;
    end
  end

  // restore beats that meet a save read of their macro
  int conflicts;

  always @(posedge clk) begin
    if (rst_n && dut.u_context.restore_valid && !dut.u_context.restore_go) begin
      conflicts <= conflicts + 1;
    end
  end

  int seed;

  task automatic report();
    $display("engine restore run, seed %0d: %0d cycles, %0d errors", seed, cycle, errors);
    if (errors != 0) begin
      $display("FAIL");
      $fatal(1);
    end
    $display("PASS");
    $finish;
  endtask

  // a request saves exactly when the engine holds a resident stream, which it names, and loads the stream of the
  // packet start (interface specification, context interface)
  task automatic take_request(input string situation, input int old_stream, input int new_stream, output bit save);
    int waited;
    waited = 0;
    while (!cx_req_valid) begin
      @(negedge clk);
      waited++;
      if (waited == 50000) begin
        fail($sformatf("%0s: no switch request within 50,000 cycles", situation));
        report();
      end
    end
    save = cx_req_save;
    if ((cx_req_save != (old_stream >= 0)) || (cx_req_load != (new_stream >= 0))) begin
      fail($sformatf("%0s: switch request save %0d load %0d, expected %0d %0d", situation, cx_req_save, cx_req_load,
        old_stream >= 0, new_stream >= 0));
    end
    if ((old_stream >= 0) && cx_req_save && (cx_req_old_sid != 6'(20 + old_stream))) begin
      fail($sformatf("%0s: request saves stream %0d, expected %0d", situation, cx_req_old_sid, 20 + old_stream));
    end
    if ((new_stream >= 0) && cx_req_load && (cx_req_new_sid != 6'(20 + new_stream))) begin
      fail($sformatf("%0s: request loads stream %0d, expected %0d", situation, cx_req_new_sid, 20 + new_stream));
    end
    cx_req_ready = 1'b1;
    @(negedge clk);
    cx_req_ready = 1'b0;
  endtask

  // the mover saves whenever the request says so, so a save asked for with no stream resident goes to the spare slot
  function automatic int save_slot(input bit save, input int resident);
    if (!save) begin
      return -1;
    end
    return (resident >= 0) ? resident : STRAY;
  endfunction

  task automatic switch(input int old_stream, input int new_stream, input bit clear = 1'b0, input bit discard = 1'b0);
    save_stream = old_stream;
    restore_stream = new_stream;
    if (old_stream >= 0) begin
      saved_beats[old_stream] = 0;
      for (int line = 0; line < 1024; line++) begin
        cx_save_valid = 1'b1;
        cx_save_line = 10'(line);
        cx_save_last = (line == 1023);
        #0.2;
        while (!cx_save_ready) begin
          @(negedge clk);
          #0.2;
        end
        @(negedge clk);
        cx_save_valid = 1'b0;
        if ((new_stream >= 0) && !clear && (line >= 2)) begin
          restore_queue.push_back(line - 2);
        end
        if (($urandom % 8) == 0) begin
          @(negedge clk);
        end
      end
      while (saved_beats[old_stream] != 1024) begin
        @(negedge clk);
      end
    end
    if (clear) begin
      cx_clear = 1'b1;
      @(negedge clk);
      cx_clear = 1'b0;
    end else if (new_stream >= 0) begin
      for (int line = (old_stream >= 0) ? 1022 : 0; line < 1024; line++) begin
        restore_queue.push_back(line);
      end
      while (restore_queue.size() > 0) begin
        @(negedge clk);
      end
    end
    repeat (4) @(negedge clk);
    cx_discard = discard;
    cx_done = 1'b1;
    @(negedge clk);
    cx_done = 1'b0;
    cx_discard = 1'b0;
  endtask

  // a save writes the engine's SRAM halves as the context image (Skerry-LDM specification, "Stream switch"), so the
  // saved image of a stream is the restored one with the packet in history lines 0 and 1
  task automatic compare(input int s);
    for (int line = 0; line < 1024; line++) begin
      logic [255:0] expected;
      expected = image[s][line];
      if (line < PACKET / 32) begin
        for (int i = 0; i < 32; i++) begin
          expected[8*i +: 8] = packet[s][32 * line + i];
        end
      end
      for (int half = 0; half < 2; half++) begin
        if (saved[s][line][128*half +: 128] != expected[128*half +: 128]) begin
          fail($sformatf("stream %0d: line %0d, %0s half saved as %h, restored as %h", s, line,
            (half == 0) ? "even" : "odd", saved[s][line][128*half +: 128], expected[128*half +: 128]));
        end
      end
    end
  endtask

  initial begin
    string test;
    bit    save;
    int    engine_index;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "restore";
    end
    if (!$value$plusargs("engine=%d", engine_index)) begin
      engine_index = 3;
    end
    engine = 2'(engine_index);
    void'($urandom(seed));
    for (int s = 0; s < ((test == "restore") ? 2 : STREAMS); s++) begin
      for (int line = 0; line < 1024; line++) begin
        image[s][line] = {8{$urandom}};
      end
      for (int i = 0; i < PACKET; i++) begin
        packet[s][i] = 8'($urandom);
      end
    end
    for (int s = 0; s < STREAMS; s++) begin
      saved_beats[s] = 0;
    end
    cycle = 0;
    errors = 0;
    conflicts = 0;
    save_stream = 0;
    restore_stream = 0;
    in_valid = 1'b0;
    in_data = '0;
    in_keep = '0;
    in_sid = '0;
    in_last = 1'b0;
    rd_data = '0;
    cx_req_ready = 1'b0;
    cx_release = 1'b0;
    cx_save_valid = 1'b0;
    cx_save_line = '0;
    cx_save_last = 1'b0;
    cx_rest_line = '0;
    cx_clear = 1'b0;
    cx_done = 1'b0;
    cx_discard = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;

    if (test == "restore") begin
      // a restore without a save, a save of stream 0 with the restore of stream 1 two lines behind it, then a
      // release that saves stream 1
      fork
        send_packet(0);
        begin
          take_request("restore into the empty engine", -1, 0, save);
          switch(-1, 0);
        end
      join
      fork
        send_packet(1);
        begin
          take_request("switch from stream 0 to stream 1", 0, 1, save);
          switch(0, 1);
        end
      join
      repeat (20) @(negedge clk);
      cx_release = 1'b1;
      take_request("release of stream 1", 1, -1, save);
      cx_release = 1'b0;
      switch(1, -1);
      repeat (20) @(negedge clk);
      compare(0);
      compare(1);
      $display("engine restore run: %0d restore beats held behind a save read", conflicts);
      if (conflicts == 0) begin
        fail("no restore beat met a save read of its macro");
      end

    end else if (test == "empty") begin
      // streams 0 and 2 at first use, so their restore is a clear, and stream 3 not enabled, so it is discarded
      for (int line = 0; line < 1024; line++) begin
        image[0][line] = '0;
        image[2][line] = '0;
      end

      fork
        send_packet(0);
        begin
          take_request("first packet after reset", -1, 0, save);
          switch(save_slot(save, -1), 0, 1'b1);
        end
      join
      repeat (20) @(negedge clk);
      cx_release = 1'b1;
      take_request("release of stream 0", 0, -1, save);
      cx_release = 1'b0;
      switch(save_slot(save, 0), -1);
      compare(0);

      fork
        send_packet(1);
        begin
          take_request("first packet after the release", -1, 1, save);
          switch(save_slot(save, -1), 1);
        end
      join
      fork
        send_packet(3);
        begin
          take_request("packet of a stream that is not enabled", 1, 3, save);
          switch(save_slot(save, 1), -1, 1'b0, 1'b1);
        end
      join
      compare(1);

      fork
        send_packet(2);
        begin
          take_request("first packet after the discard", -1, 2, save);
          switch(save_slot(save, -1), 2, 1'b1);
        end
      join
      repeat (20) @(negedge clk);
      cx_release = 1'b1;
      take_request("release of stream 2", 2, -1, save);
      cx_release = 1'b0;
      switch(save_slot(save, 2), -1);
      compare(2);

    end else begin
      fail($sformatf("unknown test %0s", test));
    end

    repeat (20) @(negedge clk);
    if (mq_valid || rec_valid || cx_anchor_drop) begin
      fail("memory request, record or anchor drop from a stream without anchors");
    end
    report();
  end

  initial begin
    #2000000;
    $display("ERROR: watchdog");
    $fatal(1);
  end

endmodule
