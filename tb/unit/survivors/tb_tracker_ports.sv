`timescale 1ns / 1ps

module tb_tracker_ports;

  localparam logic [1:0]  ENGINE = 2'd1;
  localparam logic [39:0] DATA_BASE = 40'h01_0000_0040;
  localparam logic [6:0]  MIN_MATCH = 7'd16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  logic              switching;
  logic              slot_room;
  logic [5:0]        slot_next;
  logic              allocate;
  logic [14:0]       allocate_position;
  logic [6:0]        allocate_available;
  logic              result_valid;
  logic [5:0]        result_slot;
  logic              result_miss;
  logic [2:0]        result_count;
  logic [3:0][31:0]  result_candidate;
  logic              install_valid;
  logic [5:0]        install_slot;
  logic [31:0]       install_position;
  logic [31:0]       install_key;
  logic [511:0]      install_fill;
  logic              slice_request_valid;
  logic              slice_request_ready;
  logic [39:0]       slice_request_address;
  logic [5:0]        slice_request_tag;
  logic              mq_valid;
  logic              mq_ready;
  logic              mq_write;
  logic [39:0]       mq_addr;
  logic [1:0]        mq_beats;
  logic [5:0]        mq_tag;
  logic              rd_valid;
  logic [1:0]        rd_engine;
  logic [5:0]        rd_tag;
  logic [255:0]      rd_data;
  logic              rd_ready;
  logic [9:0]        cx_rest_line_even;
  logic [9:0]        cx_rest_line_odd;
  logic [1:0]        cx_rest_mask;
  logic              cx_rest_swap;
  logic              restore_valid;
  logic              restore_ready;
  logic [255:0]      restore_data;
  logic [9:0]        restore_line_even;
  logic [9:0]        restore_line_odd;
  logic              restore_swap;
  logic [7:0]        restore_even_macros;
  logic [7:0]        restore_odd_macros;
  logic              start_valid;
  logic              start_ready;
  logic [5:0]        start_slot;
  logic [8:0]        start_line;
  logic [4:0]        start_byte;
  logic [4:0]        start_offset;
  logic [6:0]        start_available;
  logic              beat_valid;
  logic [5:0]        beat_slot;
  logic [255:0]      beat_data;
  logic              lane_valid;
  logic              lane_ready;
  logic [5:0]        lane_slot;
  logic [6:0]        lane_length;
  logic              record_reserve;
  logic              record_valid;
  logic [127:0]      record_candidates;
  logic [1:0]        record_index;
  logic [14:0]       record_position;
  logic [6:0]        record_length;
  logic              oldest_valid;
  logic [9:0]        oldest_line;
  logic              empty;
  logic              quiet;
  logic [1:0][63:0]  bist_read_data;

  ldm_tracker dut (
    .clk(clk),
    .rst_n(rst_n),
    .mbist_mode(1'b0),
    .scan_en(1'b0),
    .engine_id(ENGINE),
    .data_address(DATA_BASE),
    .min_match(MIN_MATCH),
    .switching(switching),
    .slot_room(slot_room),
    .slot_next(slot_next),
    .allocate(allocate),
    .allocate_position(allocate_position),
    .allocate_available(allocate_available),
    .result_valid(result_valid),
    .result_slot(result_slot),
    .result_miss(result_miss),
    .result_count(result_count),
    .result_candidate(result_candidate),
    .result_position(32'd0),
    .result_key(32'd0),
    .install_valid(install_valid),
    .install_slot(install_slot),
    .install_position(install_position),
    .install_key(install_key),
    .install_fill(install_fill),
    .install_taken(1'b0),
    .slice_request_valid(slice_request_valid),
    .slice_request_ready(slice_request_ready),
    .slice_request_write(1'b1),
    .slice_request_address(slice_request_address),
    .slice_request_tag(slice_request_tag),
    .mq_valid(mq_valid),
    .mq_ready(mq_ready),
    .mq_write(mq_write),
    .mq_addr(mq_addr),
    .mq_beats(mq_beats),
    .mq_tag(mq_tag),
    .rd_valid(rd_valid),
    .rd_engine(rd_engine),
    .rd_tag(rd_tag),
    .rd_data(rd_data),
    .rd_last(1'b0),
    .rd_ready(rd_ready),
    .cx_rest_line_even(cx_rest_line_even),
    .cx_rest_line_odd(cx_rest_line_odd),
    .cx_rest_mask(cx_rest_mask),
    .cx_rest_swap(cx_rest_swap),
    .restore_valid(restore_valid),
    .restore_ready(restore_ready),
    .restore_data(restore_data),
    .restore_line_even(restore_line_even),
    .restore_line_odd(restore_line_odd),
    .restore_swap(restore_swap),
    .restore_even_macros(restore_even_macros),
    .restore_odd_macros(restore_odd_macros),
    .start_valid(start_valid),
    .start_ready(start_ready),
    .start_slot(start_slot),
    .start_line(start_line),
    .start_byte(start_byte),
    .start_offset(start_offset),
    .start_available(start_available),
    .beat_valid(beat_valid),
    .beat_slot(beat_slot),
    .beat_data(beat_data),
    .lane_valid(lane_valid),
    .lane_ready(lane_ready),
    .lane_slot(lane_slot),
    .lane_length(lane_length),
    .record_room(1'b1),
    .record_reserve(record_reserve),
    .record_valid(record_valid),
    .record_candidates(record_candidates),
    .record_index(record_index),
    .record_position(record_position),
    .record_length(record_length),
    .oldest_valid(oldest_valid),
    .oldest_line(oldest_line),
    .empty(empty),
    .quiet(quiet),
    .bist_write(1'b0),
    .bist_write_address(6'd0),
    .bist_write_data(64'd0),
    .bist_read(1'b0),
    .bist_read_address(6'd0),
    .bist_read_data(bist_read_data)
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

  // anchors: each hit gives one to four candidates, the last one a match for every third anchor
  localparam int ANCHORS = 300;

  typedef struct {
    int          slot;
    int unsigned position;
    int          count;
    int unsigned candidate [4];
    int          matching;
    int          issued;
  } anchor_t;

  anchor_t anchors [ANCHORS];
  int      slot_anchor [64];
  int      allocated;
  int      records;
  int      candidate_reads;
  int      slice_requests;

  task automatic make_anchors();
    for (int a = 0; a < ANCHORS; a++) begin
      anchors[a].position = 32'h4000 + 200 * a;
      anchors[a].count = 1 + ($urandom % 4);
      for (int c = 0; c < 4; c++) begin
        // keep each candidate pair inside its 4 KB page
        int unsigned value;
        do begin
          value = anchors[a].position - 64 - ($urandom % 3000);
        end while (((DATA_BASE + 40'(value)) & 40'hFE0) == 40'hFE0);
        anchors[a].candidate[c] = value;
      end
      anchors[a].matching = ((a % 3) == 0) ? anchors[a].count - 1 : -1;
      anchors[a].issued = 0;
    end
  endtask

  // slice side: a lookup commits a slot, and its hit comes three cycles later
  int pending_result [$];
  int pending_due [$];

  task automatic drive_slice(input bit allowed);
    allocate = 1'b0;
    result_valid = 1'b0;
    if (allowed && (allocated < ANCHORS) && slot_room && (cycle % 4 == 0)) begin
      allocate = 1'b1;
      allocate_position = anchors[allocated].position[14:0];
      allocate_available = 7'd64;
      anchors[allocated].slot = int'(slot_next);
      slot_anchor[slot_next] = allocated;
      pending_result.push_back(allocated);
      pending_due.push_back(cycle + 3);
      allocated++;
    end
    if ((pending_due.size() > 0) && (pending_due[0] <= cycle)) begin
      int a;
      a = pending_result.pop_front();
      void'(pending_due.pop_front());
      result_valid = 1'b1;
      result_slot = 6'(anchors[a].slot);
      result_miss = 1'b0;
      result_count = 3'(anchors[a].count);
      for (int c = 0; c < 4; c++) begin
        result_candidate[c] = anchors[a].candidate[c];
      end
    end
  endtask

  // memory: candidate reads come back after 20 to 40 cycles, two beats under the slot's tag
  int read_tag_queue [$];
  int read_due [$];
  int return_beat;

  task automatic drive_returns();
    rd_valid = 1'b0;
    if ((read_tag_queue.size() > 0) && (read_due[0] <= cycle) && rd_ready) begin
      rd_valid = 1'b1;
      rd_engine = ENGINE;
      rd_tag = 6'(read_tag_queue[0]);
      rd_data = {8{$urandom}};
      return_beat++;
      if (return_beat == 2) begin
        return_beat = 0;
        void'(read_tag_queue.pop_front());
        void'(read_due.pop_front());
      end
    end else if (($urandom % 6) == 0) begin
      rd_valid = 1'b1;
      rd_engine = ENGINE ^ 2'd2;
      rd_tag = 6'($urandom);
      rd_data = {8{$urandom}};
    end
  endtask

  // lanes: a result eight cycles after the start
  int lane_due [$];
  int lane_slot_queue [$];

  task automatic drive_lanes();
    lane_valid = 1'b0;
    if ((lane_due.size() > 0) && (lane_due[0] <= cycle)) begin
      int a;
      int index;
      a = slot_anchor[lane_slot_queue[0]];
      index = anchors[a].issued - 1;
      lane_valid = 1'b1;
      lane_slot = 6'(lane_slot_queue[0]);
      lane_length = (index == anchors[a].matching) ? 7'd40 : 7'd3;
      void'(lane_due.pop_front());
      void'(lane_slot_queue.pop_front());
    end
  endtask

  // transfers of this cycle, taken at the coming rising edge
  task automatic account();
    if (mq_valid && mq_ready) begin
      if (mq_write) begin
        slice_requests++;
      end else begin
        int a;
        logic [39:0] expected;
        a = slot_anchor[mq_tag];
        expected = (DATA_BASE + 40'(anchors[a].candidate[anchors[a].issued])) & ~40'd31;
        if ((mq_addr != expected) || (mq_beats != 2'd2)) begin
          fail($sformatf("slot %0d candidate %0d read at %h, %0d beats, expected %h", mq_tag, anchors[a].issued,
            mq_addr, mq_beats, expected));
        end
        anchors[a].issued++;
        candidate_reads++;
        read_tag_queue.push_back(int'(mq_tag));
        read_due.push_back(cycle + 20 + ($urandom % 20));
      end
    end
    if (start_valid && start_ready) begin
      lane_slot_queue.push_back(int'(start_slot));
      lane_due.push_back(cycle + 8);
    end
    // records leave in anchor order, one for every third anchor
    if (record_valid) begin
      int a;
      a = 3 * records;
      records++;
      if ((a >= ANCHORS) || (int'(record_index) != anchors[a].matching)
          || (record_position != anchors[a].position[14:0]) || (record_length != 7'd40)) begin
        fail($sformatf("record %0d: index %0d position %0d length %0d", records - 1, record_index,
          record_position, record_length));
      end
    end
    if (slice_request_valid && slice_request_ready) begin
      slice_request_address = 40'h20_0000_0000 + 40'(64 * (slice_requests + 1));
      slice_request_tag = 6'($urandom);
    end
  endtask

  // the request arbiter must take a candidate read and a slice request in turn when both wait, as its RTL states
  // ("alternating when both wait"), and the grants are followed at the arbiter's own input
  bit last_to_slice;
  int conflicts;

  always @(negedge clk) begin
    if (rst_n && dut.arbiter_valid && dut.arbiter_ready) begin
      if (dut.issue_offer && slice_request_valid) begin
        conflicts++;
        if (slice_request_ready == last_to_slice) begin
          fail($sformatf("with a candidate read and a slice request waiting, the %0s won twice in a row",
            last_to_slice ? "slice request" : "candidate read"));
        end
      end
      last_to_slice = slice_request_ready;
    end
  end

  task automatic run_arbiter();
    int limit;
    make_anchors();
    switching = 1'b0;
    slice_request_valid = 1'b1;
    slice_request_address = 40'h20_0000_0000;
    slice_request_tag = '0;
    limit = 200 * ANCHORS;
    while (((allocated < ANCHORS) || !empty) && (cycle < limit)) begin
      @(negedge clk);
      mq_ready = ($urandom % 4) != 0;
      start_ready = 1'b1;
      restore_ready = 1'b0;
      drive_slice(1'b1);
      drive_returns();
      drive_lanes();
      account();
    end
    if (cycle >= limit) begin
      fail($sformatf("%0d of %0d anchors allocated and the tracker not empty after %0d cycles, with %0d candidate reads against %0d slice requests",
        allocated, ANCHORS, cycle, candidate_reads, slice_requests));
    end
    $display("arbiter run: %0d anchors, %0d candidate reads, %0d slice requests, %0d records, %0d conflicts",
      ANCHORS, candidate_reads, slice_requests, records, conflicts);
    if (records != (ANCHORS + 2) / 3) begin
      fail($sformatf("%0d records, expected %0d", records, (ANCHORS + 2) / 3));
    end
  endtask

  // restore beats: the halves named by a beat's lines and mask, at the macros that the interface specification's
  // "Context interface" gives, must stay with the beat while the context unit holds it
  typedef struct {
    logic [255:0] data;
    logic [9:0]   line_even;
    logic [9:0]   line_odd;
    logic [1:0]   mask;
    logic         swap;
  } restore_t;

  restore_t restores [$];
  restore_t offered [$];
  int       held_cycles;

  function automatic logic [7:0] half_macros(input logic [9:0] line, input bit enabled, input bit odd);
    logic [7:0] macros;
    macros = '0;
    if (enabled) begin
      macros[{line[9], line[0], odd}] = 1'b1;
    end
    return macros;
  endfunction

  task automatic queue_image(input bit offset);
    int beats;
    beats = offset ? 1025 : 1024;
    for (int j = 0; j < beats; j++) begin
      restore_t beat;
      beat.data = {8{$urandom}};
      beat.line_even = 10'(j);
      beat.line_odd = offset ? 10'(j - 1) : 10'(j);
      beat.mask = !offset ? 2'b11 : ((j == 0) ? 2'b01 : ((j == 1024) ? 2'b10 : 2'b11));
      beat.swap = offset;
      restores.push_back(beat);
    end
  endtask

  task automatic run_restore();
    int total;
    switching = 1'b1;
    slice_request_valid = 1'b0;
    start_ready = 1'b0;
    mq_ready = 1'b1;
    queue_image(1'b0);
    queue_image(1'b1);
    total = restores.size();
    while (((restores.size() > 0) || (offered.size() > 0)) && (cycle < 20 * total)) begin
      @(negedge clk);
      if (restore_valid) begin
        restore_t head;
        logic [7:0] even;
        logic [7:0] odd;
        if (offered.size() == 0) begin
          fail("restore beat offered that was never sent");
        end else begin
          head = offered[0];
          even = half_macros(head.line_even, head.mask[0], 1'b0);
          odd = half_macros(head.line_odd, head.mask[1], 1'b1);
          if ((restore_data != head.data) || (restore_line_even != head.line_even)
              || (restore_line_odd != head.line_odd) || (restore_swap != head.swap)) begin
            fail($sformatf("restore beat for lines %0d and %0d offered with lines %0d and %0d", head.line_even,
              head.line_odd, restore_line_even, restore_line_odd));
          end
          if ((restore_even_macros != even) || (restore_odd_macros != odd)) begin
            fail($sformatf("restore beat for lines %0d and %0d, mask %b: macros %b and %b, expected %b and %b",
              head.line_even, head.line_odd, head.mask, restore_even_macros, restore_odd_macros, even, odd));
          end
        end
      end

      // the context unit holds a beat for a cycle now and then, as a save read of the same macro makes it
      restore_ready = ($urandom % 3) != 0;
      if (restore_valid && !restore_ready) begin
        held_cycles++;
      end
      if (restore_valid && restore_ready) begin
        void'(offered.pop_front());
      end

      rd_valid = 1'b0;
      if ((restores.size() > 0) && rd_ready && (($urandom % 8) != 0)) begin
        restore_t beat;
        beat = restores.pop_front();
        rd_valid = 1'b1;
        rd_engine = ENGINE;
        rd_tag = '0;
        rd_data = beat.data;
        cx_rest_line_even = beat.line_even;
        cx_rest_line_odd = beat.line_odd;
        cx_rest_mask = beat.mask;
        cx_rest_swap = beat.swap;
        offered.push_back(beat);
      end else if (($urandom % 6) == 0) begin
        rd_valid = 1'b1;
        rd_engine = ENGINE ^ 2'd1;
        rd_tag = 6'($urandom);
        rd_data = {8{$urandom}};
      end
    end
    if ((restores.size() > 0) || (offered.size() > 0)) begin
      fail($sformatf("%0d of %0d restore beats not taken", restores.size() + offered.size(), total));
    end
    $display("restore run: %0d beats, held by the context unit in %0d cycles", total, held_cycles);
  endtask

  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test)) begin
      test = "arbiter";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    cycle = 0;
    errors = 0;
    allocated = 0;
    records = 0;
    candidate_reads = 0;
    slice_requests = 0;
    return_beat = 0;
    conflicts = 0;
    last_to_slice = 1'b0;
    held_cycles = 0;
    switching = 1'b0;
    allocate = 1'b0;
    allocate_position = '0;
    allocate_available = '0;
    result_valid = 1'b0;
    result_slot = '0;
    result_miss = 1'b0;
    result_count = '0;
    result_candidate = '0;
    slice_request_valid = 1'b0;
    slice_request_address = '0;
    slice_request_tag = '0;
    mq_ready = 1'b0;
    rd_valid = 1'b0;
    rd_engine = '0;
    rd_tag = '0;
    rd_data = '0;
    cx_rest_line_even = '0;
    cx_rest_line_odd = '0;
    cx_rest_mask = '0;
    cx_rest_swap = 1'b0;
    restore_ready = 1'b0;
    start_ready = 1'b0;
    lane_valid = 1'b0;
    lane_slot = '0;
    lane_length = '0;
    for (int s = 0; s < 64; s++) begin
      slot_anchor[s] = 0;
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    if (test == "restore") begin
      run_restore();
    end else begin
      run_arbiter();
    end

    $display("tracker %s run, seed %0d: %0d cycles, %0d errors", test, seed, cycle, errors);
    if (errors != 0) begin
      $display("FAIL");
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
