`timescale 1ns / 1ps

module tb_slice_ports;

  localparam logic [39:0] TABLE_ADDRESS = 40'h00_2D40_0000;
  localparam logic [4:0]  TABLE_BITS = 5'd12;
  localparam logic [31:0] DISTANCE = 32'd6000;
  localparam int          SLOTS = 64;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  logic [3:0]        queue_offset;
  logic              queue_valid;
  logic              queue_resolved;
  logic [31:0]       queue_position;
  logic [31:0]       queue_key;
  logic [6:0]        queue_available;
  logic              queue_pop;
  logic              slot_room;
  logic [5:0]        slot_next;
  logic              allocate;
  logic [14:0]       allocate_position;
  logic [6:0]        allocate_available;
  logic              install_valid;
  logic [5:0]        install_slot;
  logic [31:0]       install_position;
  logic [31:0]       install_key;
  logic [511:0]      install_fill;
  logic              install_taken;
  logic              result_valid;
  logic [5:0]        result_slot;
  logic              result_miss;
  logic [2:0]        result_count;
  logic [3:0][31:0]  result_candidate;
  logic [31:0]       result_position;
  logic [31:0]       result_key;
  logic              request_valid;
  logic              request_ready;
  logic              request_write;
  logic [39:0]       request_address;
  logic [5:0]        request_tag;
  logic              writeback_valid;
  logic              writeback_ready;
  logic [255:0]      writeback_data;
  logic              writeback_last;
  logic              context_mode;
  logic [3:0]        context_enable;
  logic [3:0]        context_write;
  logic [3:0][7:0]   context_row;
  logic [3:0][127:0] context_data;
  logic [3:0][127:0] read_data;
  logic [3:0][127:0] bist_read;
  logic              idle;

  ldm_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .mbist_mode(1'b0),
    .scan_en(1'b0),
    .table_bits(TABLE_BITS),
    .table_address(TABLE_ADDRESS),
    .distance(DISTANCE),
    .queue_offset(queue_offset),
    .queue_valid(queue_valid),
    .queue_resolved(queue_resolved),
    .queue_position(queue_position),
    .queue_key(queue_key),
    .queue_available(queue_available),
    .queue_pop(queue_pop),
    .slot_room(slot_room),
    .slot_next(slot_next),
    .allocate(allocate),
    .allocate_position(allocate_position),
    .allocate_available(allocate_available),
    .install_valid(install_valid),
    .install_slot(install_slot),
    .install_position(install_position),
    .install_key(install_key),
    .install_fill(install_fill),
    .install_taken(install_taken),
    .result_valid(result_valid),
    .result_slot(result_slot),
    .result_miss(result_miss),
    .result_count(result_count),
    .result_candidate(result_candidate),
    .result_position(result_position),
    .result_key(result_key),
    .request_valid(request_valid),
    .request_ready(request_ready),
    .request_write(request_write),
    .request_address(request_address),
    .request_tag(request_tag),
    .writeback_valid(writeback_valid),
    .writeback_ready(writeback_ready),
    .writeback_data(writeback_data),
    .writeback_last(writeback_last),
    .context_mode(context_mode),
    .context_enable(context_enable),
    .context_write(context_write),
    .context_row(context_row),
    .context_data(context_data),
    .read_data(read_data),
    .bist_enable(1'b0),
    .bist_write(1'b0),
    .bist_address(8'd0),
    .bist_data(128'd0),
    .bist_read(bist_read),
    .idle(idle)
  );

  int cycle;
  int errors;

  task automatic fail(input string text);
    if (errors < 10) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
    errors++;
  endtask

  // anchors in queue order, each with the result of a sequential table
  typedef struct {
    logic [31:0] position;
    logic [31:0] key;
    int          count;
    logic [31:0] candidate [4];
    bit          resident;
    bit          other_resident;
    int          slot;
    bit          popped;
    bit          free;
    bit          first_seen;
    bit          missed;
    bit          probed;
    bit          done;
  } anchor_t;

  anchor_t anchors [$];
  int      offered;
  int      popped;
  int      finished;
  logic [31:0] next_position;

  // the table: ways of every bucket, and the bucket of each slice row
  typedef struct {
    logic [31:0] position [8];
    logic [15:0] check [8];
    bit          valid [8];
    int          pointer;
  } bucket_t;

  bucket_t table_model [int];
  int      row_bucket [256];
  bit      row_used [256];
  bit      row_taken [256];

  function automatic int bucket_of(input logic [31:0] key);
    return int'(key & ((32'd1 << TABLE_BITS) - 1));
  endfunction

  function automatic logic [39:0] address_of(input int bucket);
    return TABLE_ADDRESS + {14'd0, 20'(bucket), 6'd0};
  endfunction

  task automatic add_anchor(input int row, input int tag, input logic [15:0] check);
    anchor_t anchor;
    bucket_t entry;
    int      bucket;
    int      way;
    next_position = next_position + 1 + ($urandom % 200);
    anchor.position = next_position;
    anchor.key = {check, 4'($urandom), 4'(tag), 8'(row)};
    bucket = bucket_of(anchor.key);
    if (!table_model.exists(bucket)) begin
      entry.pointer = 0;
      for (int w = 0; w < 8; w++) begin
        entry.valid[w] = 1'b0;
        entry.position[w] = '0;
        entry.check[w] = '0;
      end
      table_model[bucket] = entry;
    end
    entry = table_model[bucket];

    // candidates newest first, then the insert
    anchor.count = 0;
    for (int age = 1; age <= 8; age++) begin
      way = (entry.pointer - age + 8) % 8;
      if (entry.valid[way] && (entry.check[way] == check) && (entry.position[way] < anchor.position)
          && ((anchor.position - entry.position[way]) <= DISTANCE) && (anchor.count < 4)) begin
        anchor.candidate[anchor.count] = entry.position[way];
        anchor.count++;
      end
    end
    entry.position[entry.pointer] = anchor.position;
    entry.check[entry.pointer] = check;
    entry.valid[entry.pointer] = 1'b1;
    entry.pointer = (entry.pointer + 1) % 8;
    table_model[bucket] = entry;

    anchor.resident = row_used[row] && (row_bucket[row] == bucket);
    anchor.other_resident = row_used[row] && (row_bucket[row] != bucket);
    row_used[row] = 1'b1;
    row_bucket[row] = bucket;
    anchor.slot = -1;
    anchor.popped = 1'b0;
    anchor.free = 1'b0;
    anchor.first_seen = 1'b0;
    anchor.missed = 1'b0;
    anchor.probed = 1'b0;
    anchor.done = 1'b0;
    anchors.push_back(anchor);
  endtask

  // tracker slots
  bit slot_used [SLOTS];
  int slot_anchor [SLOTS];
  int slots_in_use;
  bit slot_taken;

  // memory: requests in order, write-back beats, probe returns and the fill offered to the slice
  typedef struct {
    bit          write;
    logic [39:0] address;
    logic [5:0]  tag;
  } request_t;

  typedef struct {
    int           due;
    logic [5:0]   slot;
    logic [511:0] data;
  } return_t;

  logic [511:0] memory [logic [39:0]];
  request_t     requests [$];
  logic [255:0] beats [$];
  return_t      returns [$];
  bit           install_offered;
  int           last_due;
  bit           written_back;
  logic [39:0]  last_writeback;
  int           last_writeback_cycle;
  bit           writeback_started;
  int           hold;
  int           hold_longest;
  int           probes;
  int           writebacks;
  int           buffer_fills;
  int           served_late;
  int           beats_taken;

  // directed runs: every request taken at once, no write-back beat while writeback_held, beat_gap cycles before a
  // write-back's last beat, and no fill offered while fills_held
  bit           directed;
  bit           writeback_held;
  bit           fills_held;
  int           beat_gap;
  int           gap_left;

  task automatic take_result();
    int slot;
    int index;
    slot = int'(result_slot);
    if (!slot_used[slot]) begin
      fail($sformatf("result for slot %0d, which holds no lookup", slot));
      return;
    end
    index = slot_anchor[slot];
    if ((result_position != anchors[index].position) || (result_key != anchors[index].key)) begin
      fail($sformatf("result for slot %0d: position %0d key %h, expected lookup %0d at %0d key %h", slot,
        result_position, result_key, index, anchors[index].position, anchors[index].key));
    end

    // a lookup that nothing makes wait commits at compare, so no later lookup is served before it
    if (!anchors[index].first_seen) begin
      anchors[index].first_seen = 1'b1;
      for (int i = 0; i < index; i++) begin
        if (anchors[i].popped && !anchors[i].first_seen && anchors[i].free) begin
          fail($sformatf("lookup %0d (row %0d) had no probe outstanding and no lookup set aside on its row, yet lookup %0d (row %0d) was served first",
            i, anchors[i].key[7:0], index, anchors[index].key[7:0]));
        end
      end
      for (int i = index + 1; i < popped; i++) begin
        if (anchors[i].first_seen) begin
          served_late++;
          break;
        end
      end
      if (result_miss && anchors[index].resident) begin
        fail($sformatf("lookup %0d missed on bucket %h, which its row holds", index, bucket_of(anchors[index].key)));
      end
      if (!result_miss && anchors[index].other_resident) begin
        buffer_fills++;
      end
    end

    if (result_miss) begin
      if (anchors[index].missed) begin
        fail($sformatf("lookup %0d missed twice", index));
      end
      anchors[index].missed = 1'b1;
      return;
    end
    if (anchors[index].missed && !anchors[index].probed) begin
      fail($sformatf("lookup %0d served after a miss without a probe", index));
    end
    if (int'(result_count) != anchors[index].count) begin
      fail($sformatf("lookup %0d at %0d: %0d candidates, expected %0d", index, anchors[index].position,
        result_count, anchors[index].count));
    end else begin
      for (int k = 0; k < anchors[index].count; k++) begin
        if (result_candidate[k] != anchors[index].candidate[k]) begin
          fail($sformatf("lookup %0d at %0d: candidate %0d is %0d, expected %0d", index, anchors[index].position, k,
            result_candidate[k], anchors[index].candidate[k]));
        end
      end
    end
    anchors[index].done = 1'b1;
    finished++;
    slot_used[slot] = 1'b0;
    slots_in_use--;
  endtask

  task automatic take_request();
    int index;
    int slot;
    if (request_write) begin
      requests.push_back('{1'b1, request_address, request_tag});
      written_back = 1'b1;
      last_writeback = request_address;
      writebacks++;
      return;
    end
    probes++;
    slot = int'(request_tag);
    if (!slot_used[slot]) begin
      fail($sformatf("probe of %h for slot %0d, which holds no lookup", request_address, slot));
      return;
    end
    index = slot_anchor[slot];
    if (request_address != address_of(bucket_of(anchors[index].key))) begin
      fail($sformatf("probe of %h for lookup %0d, whose bucket is at %h", request_address, index,
        address_of(bucket_of(anchors[index].key))));
    end
    if (anchors[index].probed) begin
      fail($sformatf("second probe for lookup %0d", index));
    end
    anchors[index].probed = 1'b1;
    // the bucket last written back is filled from the write-back buffer, never probed
    if (written_back && (request_address == last_writeback)) begin
      fail($sformatf("probe of %h for lookup %0d, the bucket that the slice last wrote back", request_address, index));
    end
    requests.push_back('{1'b0, request_address, request_tag});
  endtask

  // the image of a bucket after every lookup of it so far
  function automatic logic [511:0] image_of(input int bucket);
    logic [511:0] row;
    bucket_t      entry;
    row = '0;
    entry = table_model[bucket];
    for (int w = 0; w < 8; w++) begin
      row[48*w +: 48] = {entry.check[w], entry.position[w]};
      row[384 + w] = entry.valid[w];
    end
    row[394:392] = 3'(entry.pointer);
    row[406:395] = 12'(bucket >> 8);
    row[407] = 1'b1;
    row[408] = 1'b1;
    return row;
  endfunction

  // A write-back is the row as the slice held it, so its tag, row valid and dirty are checked on every one. The
  // whole row is compared with the bucket's image only once every lookup of that bucket has its final result,
  // since a lookup that has not yet reached the bench may already be in the row.
  task automatic check_writeback(input logic [39:0] address, input logic [511:0] row);
    int           bucket;
    bit           settled;
    logic [511:0] image;
    bucket = int'((address - TABLE_ADDRESS) >> 6);
    if ((row[406:395] != 12'(bucket >> 8)) || !row[407] || !row[408]) begin
      fail($sformatf("write-back of bucket %h carries tag %h, row valid %b, dirty %b", 12'(bucket), row[406:395],
        row[407], row[408]));
      return;
    end
    if (!table_model.exists(bucket)) begin
      fail($sformatf("write-back of bucket %h, which no lookup used", 12'(bucket)));
      return;
    end
    settled = 1'b1;
    foreach (anchors[i]) begin
      if ((bucket_of(anchors[i].key) == bucket) && !anchors[i].done) begin
        settled = 1'b0;
      end
    end
    image = image_of(bucket);
    if (settled && (row[255:0] != image[255:0])) begin
      fail($sformatf("write-back of bucket %h: its first beat is not the bucket's row", 12'(bucket)));
    end
    if (settled && (row[511:256] != image[511:256])) begin
      fail($sformatf("write-back of bucket %h: its last beat is not the bucket's row", 12'(bucket)));
    end
  endtask

  // a write completes once its two beats are in, and a probe reads the memory after every write ahead of it
  task automatic serve_memory();
    while (requests.size() > 0) begin
      if (requests[0].write) begin
        if (beats.size() < 2) begin
          break;
        end
        check_writeback(requests[0].address, {beats[1], beats[0]});
        memory[requests[0].address] = {beats[1], beats[0]};
        void'(beats.pop_front());
        void'(beats.pop_front());
      end else begin
        return_t item;
        item.due = cycle + 20 + ($urandom % 60);
        if (item.due < last_due) begin
          item.due = last_due;
        end
        last_due = item.due;
        item.slot = requests[0].tag;
        item.data = memory.exists(requests[0].address) ? memory[requests[0].address] : '0;
        returns.push_back(item);
      end
      void'(requests.pop_front());
    end
  endtask

  // one cycle: the bench's inputs change at the falling edge, and the outputs read here are those of the next
  // rising edge
  task automatic run_cycle();
    int entry;
    @(negedge clk);
    cycle++;

    // slot_next moves on only after the rising edge that took it
    if (slot_taken) begin
      slot_taken = 1'b0;
      for (int step = 1; step <= SLOTS; step++) begin
        if (!slot_used[(int'(slot_next) + step) % SLOTS]) begin
          slot_next = 6'((int'(slot_next) + step) % SLOTS);
          break;
        end
      end
    end
    slot_room = slots_in_use < SLOTS - 8;

    // queue entries after those in flight
    entry = popped + int'(queue_offset);
    queue_valid = entry < offered;
    queue_resolved = 1'b1;
    queue_available = 7'd64;
    if (queue_valid) begin
      queue_position = anchors[entry].position;
      queue_key = anchors[entry].key;
    end else begin
      queue_position = '0;
      queue_key = '0;
    end

    if (result_valid) begin
      take_result();
    end

    if (writeback_valid) begin
      last_writeback_cycle = cycle;
    end

    if (queue_pop) begin
      if (popped >= offered) begin
        fail("queue pop with the queue empty");
      end else begin
        if (!allocate || (allocate_position != anchors[popped].position[14:0])) begin
          fail($sformatf("lookup %0d left the queue without its slot allocation", popped));
        end
        if (slot_used[slot_next]) begin
          fail($sformatf("slot %0d allocated twice", slot_next));
        end
        anchors[popped].popped = 1'b1;
        anchors[popped].slot = int'(slot_next);
        anchors[popped].free = (cycle - last_writeback_cycle) > 8;
        for (int i = 0; i < popped; i++) begin
          if (!anchors[i].done && (anchors[i].key[7:0] == anchors[popped].key[7:0])) begin
            anchors[popped].free = 1'b0;
          end
        end
        slot_used[slot_next] = 1'b1;
        slot_anchor[slot_next] = popped;
        slots_in_use++;
        slot_taken = 1'b1;
        popped++;
      end
    end

    // write-back beats, held for a while at the start of some
    if (writeback_valid) begin
      if (!writeback_started) begin
        writeback_started = 1'b1;
        hold = (hold_longest > 0) && (($urandom % 4) != 0) ? 8 + ($urandom % hold_longest) : 0;
      end
    end
    if (directed) begin
      writeback_ready = !writeback_held && (gap_left == 0);
      if (gap_left > 0) begin
        gap_left--;
      end
    end else begin
      writeback_ready = (hold == 0) && (($urandom % 4) != 0);
    end
    if (hold > 0) begin
      hold--;
    end
    if (writeback_valid && writeback_ready) begin
      if (writeback_last != (beats.size() % 2 == 1)) begin
        fail("write-back beat out of step with its last flag");
      end
      beats.push_back(writeback_data);
      beats_taken++;
      if (writeback_last) begin
        writeback_started = 1'b0;
      end else if (directed) begin
        gap_left = beat_gap;
      end
    end

    request_ready = directed || (($urandom % 4) != 0);
    if (request_valid && request_ready) begin
      take_request();
    end
    serve_memory();

    // fills, one at a time and in probe order
    if (install_taken) begin
      install_offered = 1'b0;
      install_valid = 1'b0;
    end
    if (!install_offered && !fills_held && (returns.size() > 0) && (returns[0].due <= cycle)) begin
      return_t item;
      item = returns.pop_front();
      install_offered = 1'b1;
      install_valid = 1'b1;
      install_slot = item.slot;
      install_position = anchors[slot_anchor[item.slot]].position;
      install_key = anchors[slot_anchor[item.slot]].key;
      install_fill = item.data;
    end
  endtask

  task automatic run_cycles(input int count);
    repeat (count) begin
      run_cycle();
    end
  endtask

  // until every offered lookup has its final result and the slice and the memory are quiet
  task automatic drain();
    int last_finished;
    int still;
    offered = anchors.size();
    last_finished = finished;
    still = 0;
    while ((finished < offered) || !idle || (requests.size() > 0) || (returns.size() > 0) || install_offered) begin
      run_cycle();
      if (finished != last_finished) begin
        last_finished = finished;
        still = 0;
      end else if (++still > 2000) begin
        fail($sformatf("stopped with %0d of %0d lookups served", finished, offered));
        return;
      end
    end
  endtask

  function automatic int fresh_row();
    int row;
    do begin
      row = 1 + ($urandom % 255);
    end while (row_taken[row]);
    row_taken[row] = 1'b1;
    return row;
  endfunction

  // four lookups set aside behind the probes of their rows, so that the set-aside queue goes once round, then
  // each of those rows again with nothing outstanding, between lookups of rows not used before
  task automatic run_aside();
    int          rows [4];
    int          tags [4];
    logic [15:0] checks [4];
    for (int round = 0; round < 12; round++) begin
      for (int k = 0; k < 4; k++) begin
        rows[k] = fresh_row();
        tags[k] = $urandom % 16;
        checks[k] = 16'($urandom % 3) * 16'h1111 + 16'h1111;
      end
      for (int k = 0; k < 4; k++) begin
        add_anchor(rows[k], tags[k], checks[k]);
        add_anchor(rows[k], tags[k], checks[k]);
      end
      drain();
      for (int k = 0; k < 4; k++) begin
        add_anchor(rows[(k + round) % 4], tags[(k + round) % 4], checks[(k + round) % 4]);
        add_anchor(fresh_row(), $urandom % 16, checks[k]);
      end
      drain();
    end
  endtask

  // two buckets of one row taken in turn, so each lookup after the first two is filled from the write-back
  // buffer, with the buffer's beats held at random and the lookups spaced at random
  task automatic run_victim();
    int row;
    int tags [2];
    int which;
    hold_longest = 60;
    for (int round = 0; round < 12; round++) begin
      row = fresh_row();
      tags[0] = $urandom % 16;
      tags[1] = (tags[0] + 1 + ($urandom % 15)) % 16;
      which = 0;
      for (int n = 0; n < 10; n++) begin
        add_anchor(row, tags[which], 16'h2222);
        if (($urandom % 3) == 0) begin
          add_anchor(fresh_row(), $urandom % 16, 16'h2222);
        end
        if (($urandom % 4) != 0) begin
          which = 1 - which;
        end
        if (($urandom % 3) != 0) begin
          offered = anchors.size();
          run_cycles($urandom % 80);
        end
      end
      drain();
    end
  endtask

  // A lookup of the bucket in the write-back buffer takes its fill from the buffer and evicts the dirty bucket of
  // its row, while a fill of another row, also over a dirty bucket, is offered for the next select. The first four
  // rounds take the lookup from the queue and release the fill 0 to 3 cycles after its select. The other eight set
  // the lookup aside behind the buffer's own write-back, which is held, and let the beats go 0 to 7 cycles after
  // the set-aside, so that the buffer empties in every phase of the replays. Every write-back's last beat waits
  // beat_gap cycles, so a buffer loaded again behind a first beat loses its last.
  task automatic run_writeback_reload();
    int          row;
    int          other_row;
    int          tag_a;
    int          tag_b;
    int          tag_c;
    int          tag_d;
    logic [15:0] check;
    bit          replay;
    int          delay;
    int          lookup;
    int          fill;
    int          count;
    int          replay_fills;
    directed = 1'b1;
    beat_gap = 4;
    replay_fills = 0;
    for (int round = 0; (round < 12) && (errors == 0); round++) begin
      replay = round >= 4;
      delay = replay ? round - 4 : round;
      row = fresh_row();
      other_row = fresh_row();
      tag_b = $urandom % 16;
      tag_a = (tag_b + 1) % 16;
      tag_c = (tag_b + 2) % 16;
      tag_d = (tag_b + 3) % 16;
      check = 16'h3333;

      // bucket B in the row and bucket C in the other row, both dirty
      add_anchor(row, tag_b, check);
      drain();
      add_anchor(other_row, tag_c, check);
      drain();

      if (!replay) begin
        // bucket A evicts B into the buffer, whose beats all leave
        add_anchor(row, tag_a, check);
        drain();

        // a miss on bucket D of the other row, its fill held
        fills_held = 1'b1;
        add_anchor(other_row, tag_d, check);
        fill = anchors.size() - 1;
        offered = anchors.size();
        for (count = 0; !(anchors[fill].missed && (returns.size() > 0) && (returns[0].due <= cycle) && idle);
            count++) begin
          if (count == 1000) begin
            fail($sformatf("round %0d: the fill of lookup %0d never came back", round, fill));
            return;
          end
          run_cycle();
        end

        // the lookup of B, and the fill released once it is selected
        add_anchor(row, tag_b, check);
        lookup = anchors.size() - 1;
        offered = anchors.size();
        for (count = 0; queue_offset == 4'd0; count++) begin
          if (count == 100) begin
            fail($sformatf("round %0d: lookup %0d never selected", round, lookup));
            return;
          end
          run_cycle();
        end
        run_cycles(delay);
        fills_held = 1'b0;
      end else begin
        // bucket A evicts B into the held buffer, and the fill of D waits behind it
        writeback_held = 1'b1;
        add_anchor(row, tag_a, check);
        add_anchor(other_row, tag_d, check);
        fill = anchors.size() - 1;
        offered = anchors.size();
        for (count = 0; !(anchors[fill - 1].done && install_offered && (int'(install_slot) == anchors[fill].slot));
            count++) begin
          if (count == 1000) begin
            fail($sformatf("round %0d: the fill of lookup %0d was never offered", round, fill));
            return;
          end
          run_cycle();
        end

        // the lookup of B, set aside while the buffer is held, then the beats let go
        add_anchor(row, tag_b, check);
        lookup = anchors.size() - 1;
        offered = anchors.size();
        for (count = 0; popped <= lookup; count++) begin
          if (count == 100) begin
            fail($sformatf("round %0d: lookup %0d never left the queue", round, lookup));
            return;
          end
          run_cycle();
        end
        run_cycles(delay);
        writeback_held = 1'b0;
      end
      drain();

      if (anchors[lookup].probed) begin
        if (!replay) begin
          fail($sformatf("round %0d: lookup %0d of the bucket in the write-back buffer was probed", round, lookup));
        end
      end else if (replay) begin
        replay_fills++;
      end
    end
    if ((errors == 0) && (replay_fills == 0)) begin
      fail("no set-aside lookup was filled from the write-back buffer");
    end
  endtask

  // the slice cleared through the context port, as a stream's first use does
  task automatic clear_slice();
    context_mode = 1'b1;
    context_enable = 4'hF;
    context_write = 4'hF;
    context_data = '0;
    for (int row = 0; row < 256; row++) begin
      @(negedge clk);
      context_row = {4{8'(row)}};
    end
    @(negedge clk);
    context_enable = '0;
    context_write = '0;
    repeat (4) @(negedge clk);
    context_mode = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test)) begin
      test = "aside";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    cycle = 0;
    errors = 0;
    offered = 0;
    popped = 0;
    finished = 0;
    next_position = 32'd1000;
    for (int r = 0; r < 256; r++) begin
      row_used[r] = 1'b0;
      row_taken[r] = 1'b0;
      row_bucket[r] = 0;
    end
    for (int s = 0; s < SLOTS; s++) begin
      slot_used[s] = 1'b0;
      slot_anchor[s] = 0;
    end
    slots_in_use = 0;
    slot_taken = 1'b0;
    slot_next = '0;
    slot_room = 1'b1;
    install_offered = 1'b0;
    last_due = 0;
    written_back = 1'b0;
    last_writeback = '0;
    last_writeback_cycle = -100;
    writeback_started = 1'b0;
    hold = 0;
    hold_longest = 0;
    probes = 0;
    writebacks = 0;
    buffer_fills = 0;
    served_late = 0;
    beats_taken = 0;
    directed = 1'b0;
    writeback_held = 1'b0;
    fills_held = 1'b0;
    beat_gap = 0;
    gap_left = 0;
    queue_valid = 1'b0;
    queue_resolved = 1'b0;
    queue_position = '0;
    queue_key = '0;
    queue_available = '0;
    install_valid = 1'b0;
    install_slot = '0;
    install_position = '0;
    install_key = '0;
    install_fill = '0;
    request_ready = 1'b0;
    writeback_ready = 1'b0;
    context_mode = 1'b0;
    context_enable = '0;
    context_write = '0;
    context_row = '0;
    context_data = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    clear_slice();

    if (test == "victim") begin
      run_victim();
      if (buffer_fills == 0) begin
        fail("no lookup was filled from the write-back buffer");
      end
    end else if (test == "writeback_reload") begin
      run_writeback_reload();
    end else begin
      run_aside();
      if (served_late == 0) begin
        fail("no lookup was served after a later one");
      end
    end

    if (beats_taken != 2 * writebacks) begin
      fail($sformatf("%0d write-back beats for %0d write-back requests", beats_taken, writebacks));
    end

    $display("%0d lookups, %0d probes, %0d write-backs, %0d fills from the write-back buffer, %0d lookups served after a later one",
      anchors.size(), probes, writebacks, buffer_fills, served_late);
    $display("slice %s run, seed %0d: %0d cycles, %0d errors", test, seed, cycle, errors);
    if (errors != 0) begin
      $display("FAIL");
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
