`timescale 1ns / 1ps

module ldm_engine_tb #(
  parameter int LANES = 4
);

  localparam logic [1:0]  ENGINE = 2'd2;
  localparam logic [5:0]  STREAM = 6'd5;
  localparam int          LENGTH = 40000;
  localparam logic [39:0] DATA_BASE = 40'h01_0000_0040;
  localparam logic [39:0] TABLE_BASE = 40'h02_0000_0000;
  localparam logic [4:0]  TABLE_BITS = 5'd10;
  localparam logic [31:0] DISTANCE = 32'd3000;
  logic [31:0] MASK = 32'h0000_003F;
  logic [6:0]  MIN_MATCH = 7'd12;
  bit          release_mode;
  bit          discard_mode;
  bit          full_mode;
  bit          beat_gap_mode;
  bit          busy_other_mode;
  int          ready_late = 4;

  initial begin
    int value;
    if ($value$plusargs("ready_late=%d", value)) begin
      ready_late = value;
    end
    if ($value$plusargs("min_match=%d", value)) begin
      MIN_MATCH = 7'(value);
    end
    if ($value$plusargs("mask=%h", value)) begin
      MASK = 32'(value);
    end
    // release: the mover takes stream A away while the input waits after its first half;
    // discard: stream B is not enabled, so every packet of it is dropped
    release_mode = $test$plusargs("release");
    discard_mode = $test$plusargs("discard");
    // full: input and every ready always high, to measure the input rate
    full_mode = $test$plusargs("full");
    // beat_gap: up to fifteen idle cycles between the two beats of a read, as the memory port may leave
    beat_gap_mode = $test$plusargs("beat_gap");
    // busy_other: once the engine is drained, a beat for another engine every seventh cycle must leave cx_busy low
    busy_other_mode = $test$plusargs("busy_other");
  end

  logic   clk = 1'b0;
  logic   rst_n = 1'b0;
  longint cycle;
  longint stall_from;
  longint stall_to;
  int     errors;
  int     drops;
  int     bypasses;
  int     aborts;
  int     short_results;
  int     splits;
  int     window_stops;

  always #0.5 clk = !clk;

  // engine ports
  logic         in_valid;
  logic         in_ready;
  logic [63:0]  in_data;
  logic [7:0]   in_keep;
  logic [5:0]   in_sid;
  logic         in_last;
  logic         mq_valid;
  logic         mq_ready;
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
  logic [1:0]   rd_engine;
  logic [5:0]   rd_tag;
  logic [255:0] rd_data;
  logic         rd_last;
  logic         rd_ready;
  logic         rec_valid;
  logic         rec_ready;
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
  logic         cx_save_valid;
  logic         cx_save_ready;
  logic [9:0]   cx_save_line_even;
  logic [9:0]   cx_save_line_odd;
  logic [1:0]   cx_save_mask;
  logic         cx_save_swap;
  logic         cx_save_last;
  logic [9:0]   cx_rest_line_even;
  logic [9:0]   cx_rest_line_odd;
  logic [1:0]   cx_rest_mask;
  logic         cx_rest_swap;
  logic [31:0]  cx_pos;
  logic [31:0]  cx_hash;
  logic [39:0]  cx_data_addr;
  logic [39:0]  cx_table_addr;
  logic         cx_release;
  logic         cx_discard;
  logic         cx_clear;
  logic         cx_done;
  logic         mbist_done;
  logic [9:0]   mbist_fail;
  logic [15:0]  scan_out;

  ldm_engine #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .engine_id(ENGINE),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_keep(in_keep),
    .in_sid(in_sid),
    .in_last(in_last),
    .mq_valid(mq_valid),
    .mq_ready(mq_ready),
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
    .rd_engine(rd_engine),
    .rd_tag(rd_tag),
    .rd_data(rd_data),
    .rd_last(rd_last),
    .rd_ready(rd_ready),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .cfg_anchor_mask(MASK),
    .cfg_min_match(MIN_MATCH),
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
    .cx_save_line_even(cx_save_line_even),
    .cx_save_line_odd(cx_save_line_odd),
    .cx_save_mask(cx_save_mask),
    .cx_save_swap(cx_save_swap),
    .cx_save_last(cx_save_last),
    .cx_rest_line_even(cx_rest_line_even),
    .cx_rest_line_odd(cx_rest_line_odd),
    .cx_rest_mask(cx_rest_mask),
    .cx_rest_swap(cx_rest_swap),
    .cx_clear(cx_clear),
    .cx_done(cx_done),
    .cx_pos(cx_pos),
    .cx_hash(cx_hash),
    .cx_data_addr(cx_data_addr),
    .cx_table_addr(cx_table_addr),
    .cx_table_bits(TABLE_BITS),
    .cx_distance(DISTANCE),
    .cx_discard(cx_discard),
    .mbist_mode(1'b0),
    .mbist_start(1'b0),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // two streams, sent as A, B, A, B in halves; stream s keeps its bytes at its own data address
  localparam int HALF = LENGTH / 2;

  logic [7:0]  stream [2][LENGTH];
  int          packet_end [2][LENGTH];
  bit          beat_start [2][LENGTH];
  logic [5:0]  stream_id [2];
  logic [39:0] data_base [2];
  logic [39:0] table_base [2];
  logic [39:0] save_base [2];
  logic [31:0] hash_prefix [2][LENGTH + 1];
  logic [7:0]  memory [logic [39:0]];
  int          seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    stream_id[0] = STREAM;
    stream_id[1] = 6'd41;
    data_base[0] = DATA_BASE;
    data_base[1] = 40'h03_0000_0acc;
    table_base[0] = TABLE_BASE;
    table_base[1] = 40'h04_0000_0000;
    // the second save area sits at a 16-byte offset
    save_base[0] = 40'h05_0000_0000;
    save_base[1] = 40'h06_0000_0010;
    for (int s = 0; s < 2; s++) begin
      int position;
      for (int i = 0; i < LENGTH; i++) begin
        stream[s][i] = 8'($urandom);
      end
      // repeated regions at distances 1,000, 2,500 and 1,200, some across the halves
      for (int i = 1500; i < 2700; i++) begin
        stream[s][i] = stream[s][i - 1000];
      end
      for (int i = 3500; i < 4100; i++) begin
        stream[s][i] = stream[s][i - 2500];
      end
      for (int i = 4700; i < 5200; i++) begin
        stream[s][i] = ((i % 97) < 80) ? stream[s][i - 1200] : 8'($urandom);
      end
      // periodic regions put anchors of one bucket back to back in the slice pipeline
      for (int i = 800; i < 1300; i++) begin
        stream[s][i] = stream[s][i - 64];
      end
      for (int i = 5300; i < 5900; i++) begin
        stream[s][i] = stream[s][i - 96];
      end
      // packets of random length, beats of eight bytes, a packet boundary at the half
      position = 0;
      while (position < LENGTH) begin
        int size;
        size = 1 + ($urandom % 300);
        if ((position < HALF) && (position + size > HALF)) begin
          size = HALF - position;
        end
        if (position + size > LENGTH) begin
          size = LENGTH - position;
        end
        for (int i = 0; i < size; i++) begin
          packet_end[s][position + i] = position + size;
          beat_start[s][position + i] = (i % 8) == 0;
        end
        position += size;
      end
    end
  end

  // reference records: the engine function with a table that holds every bucket
  typedef struct {
    int unsigned position;
    int unsigned distance;
    int unsigned length;
  } record_t;

  record_t expected [2][$];

  function automatic logic [31:0] rotate_left(input logic [31:0] value, input int amount);
    return (value << amount) | (value >> (32 - amount));
  endfunction

  bit dropped [2][int];

  initial begin
    #0.2;
    for (int s = 0; s < 2; s++) begin
      logic [31:0] hash;
      hash = '0;
      hash_prefix[s][0] = hash;
      for (int q = 0; q < LENGTH; q++) begin
        hash = {hash[30:0], 1'b0} ^ ({4{stream[s][q]}} ^ 32'h9E3779B9);
        hash_prefix[s][q + 1] = hash;
      end
    end
  end

  task automatic build_expected();
    for (int s = 0; s < (discard_mode ? 1 : 2); s++) begin
      logic [31:0] hash;
      logic [47:0] ways [int][8];
      logic [7:0]  way_valid [int];
      logic [2:0]  pointer [int];
      bit          beat_anchor;
      hash = '0;
      beat_anchor = 1'b0;
      for (int q = 0; q < LENGTH; q++) begin
        if (beat_start[s][q]) begin
          beat_anchor = 1'b0;
        end
        hash = {hash[30:0], 1'b0} ^ ({4{stream[s][q]}} ^ 32'h9E3779B9);
        if ((q >= 31) && ((hash & MASK) == MASK) && !beat_anchor && dropped[s].exists(q - 31)) begin
          beat_anchor = 1'b1;
        end else if ((q >= 31) && ((hash & MASK) == MASK) && !beat_anchor) begin
          logic [31:0] key;
          int          bucket;
          int unsigned anchor;
          int          available;
          int          found;
          beat_anchor = 1'b1;
          anchor = q - 31;
          key = hash ^ rotate_left(hash, 7) ^ rotate_left(hash, 19);
          bucket = int'(key & ((32'd1 << TABLE_BITS) - 1));
          available = packet_end[s][q] - int'(anchor);
          if (available > 64) begin
            available = 64;
          end
          if (!way_valid.exists(bucket)) begin
            way_valid[bucket] = '0;
            pointer[bucket] = '0;
            for (int w = 0; w < 8; w++) begin
              ways[bucket][w] = '0;
            end
          end
          found = 0;
          for (int age = 0; age < 8; age++) begin
            logic [2:0]  w;
            int unsigned candidate;
            w = pointer[bucket] - 3'd1 - 3'(age);
            candidate = ways[bucket][w][31:0];
            if ((found < 4) && way_valid[bucket][w] && (ways[bucket][w][47:32] == key[31:16])
              && (candidate < anchor) && (anchor - candidate <= DISTANCE)) begin
              logic [39:0] address;
              int          limit;
              int          length;
              found++;
              address = data_base[s] + 40'(candidate);
              limit = 64 - int'(address[4:0]);
              if (available < limit) begin
                limit = available;
              end
              length = 0;
              while ((length < limit) && (stream[s][candidate + length] == stream[s][anchor + length])) begin
                length++;
              end
              if (length >= int'(MIN_MATCH)) begin
                expected[s].push_back('{anchor, anchor - candidate, length});
                found = 4;
              end
            end
          end
          ways[bucket][pointer[bucket]] = {key[31:16], anchor};
          way_valid[bucket][pointer[bucket]] = 1'b1;
          pointer[bucket] = pointer[bucket] + 3'd1;
        end
      end
      $display("reference: stream %0d, %0d records", stream_id[s], expected[s].size());
    end
  endtask

  // every driver works on the falling edge: a transfer seen there takes place on the next rising edge,
  // and is acted on at the following falling edge
  int sent;
  int offered;
  int segment;
  bit in_fire;
  int in_stream;
  int stream_bytes [2];
  int segment_bytes [4];
  longint segment_first [4];
  longint segment_last [4];
  int in_count;
  bit release_wait;

  function automatic int segment_stream(input int index);
    return index % 2;
  endfunction

  initial begin
    in_valid = 1'b0;
    in_data = '0;
    in_keep = '0;
    in_sid = STREAM;
    in_last = 1'b0;
    sent = 0;
    offered = 0;
    segment = 0;
    in_fire = 1'b0;
    stream_bytes[0] = 0;
    stream_bytes[1] = 0;
    release_wait = 1'b0;
    wait (rst_n);
    forever begin
      @(negedge clk);
      if (in_fire) begin
        sent++;
        stream_bytes[in_stream] += in_count;
        segment_bytes[segment] += in_count;
        if (segment_first[segment] == 0) begin
          segment_first[segment] = cycle;
        end
        segment_last[segment] = cycle;
        in_valid = 1'b0;
      end
      if ((offered == ((segment / 2) + 1) * HALF) && (segment < 4) && !in_valid) begin
        segment++;
        offered = (segment / 2) * HALF;
        release_wait = release_mode && (segment == 1);
      end
      if (!in_valid && !release_wait && (segment < 4) && (full_mode || (($urandom % 4) != 0))) begin
        int count;
        int s;
        s = segment_stream(segment);
        count = 0;
        in_data = '0;
        for (int i = 0; i < 8; i++) begin
          if ((offered + i < LENGTH) && ((i == 0) || !beat_start[s][offered + i])
            && (offered + i < packet_end[s][offered])) begin
            in_data[8*i +: 8] = stream[s][offered + i];
            memory[data_base[s] + 40'(offered + i)] = stream[s][offered + i];
            count++;
          end
        end
        in_sid = stream_id[s];
        in_stream = s;
        in_count = count;
        in_keep = 8'((16'd1 << count) - 1);
        in_last = (offered + count == packet_end[s][offered]);
        in_valid = 1'b1;
        offered += count;
      end
      in_fire = in_valid && in_ready;
    end
  end

  // context mover: saves the old stream, then clears for a first use or restores row by row behind the save
  typedef struct {
    logic [255:0] data;
    logic [9:0]   line_even;
    logic [9:0]   line_odd;
    logic [1:0]   mask;
    logic         swap;
  } restore_t;

  restore_t    restores [$];
  int          resident;
  bit          releasing;
  bit          discarding;
  int          switches;
  int          save_beats_seen;
  int          save_target;
  logic [39:0] save_address;
  bit          saving;
  bit          first_use [2];
  logic [31:0] saved_position [2];
  logic [31:0] saved_hash [2];

  function automatic int stream_index(input logic [5:0] id);
    return (id == stream_id[1]) ? 1 : 0;
  endfunction

  function automatic int image_beats(input int s);
    return (save_base[s][4] == 1'b1) ? 1025 : 1024;
  endfunction

  initial begin
    cx_req_ready = 1'b0;
    cx_clear = 1'b0;
    cx_done = 1'b0;
    cx_save_valid = 1'b0;
    cx_save_line_even = '0;
    cx_save_line_odd = '0;
    cx_save_mask = '0;
    cx_save_swap = 1'b0;
    cx_save_last = 1'b0;
    cx_pos = '0;
    cx_hash = '0;
    cx_data_addr = '0;
    cx_table_addr = '0;
    switches = 0;
    resident = -1;
    releasing = 1'b0;
    cx_release = 1'b0;
    cx_discard = 1'b0;
    saving = 1'b0;
    first_use[0] = 1'b1;
    first_use[1] = 1'b1;
    forever begin
      @(negedge clk);
      // the release is raised once the engine has taken every beat, so that it lands after stream A's last packet
      if (release_wait && !releasing && (resident >= 0) && (switches == 1) && !dut.head_valid
        && (dut.u_input.count == 3'd0) && !dut.u_input.beat_valid) begin
        cx_release = 1'b1;
        releasing = 1'b1;
      end
      if (cx_req_valid) begin
        logic        save;
        logic        load;
        int          old;
        int          next;
        logic [31:0] old_position;
        logic [31:0] old_hash;
        save = cx_req_save;
        load = cx_req_load;
        old = stream_index(cx_req_old_sid);
        next = stream_index(cx_req_new_sid);
        old_position = cx_req_old_pos;
        old_hash = cx_req_old_hash;
        if ((save != (resident >= 0)) || (save && (old != resident)) || (!load && !releasing)
          || (load && (next != segment_stream(segment)))) begin
          $error("switch %0d: request save=%0d load=%0d old=%0d new=%0d", switches, save, load,
            cx_req_old_sid, cx_req_new_sid);
          errors++;
        end
        if (save && ((old_position != 32'(stream_bytes[old])) || (old_hash != hash_prefix[old][stream_bytes[old]]))) begin
          $error("switch %0d: saved position %0d hash %h, expected %0d %h", switches, old_position, old_hash,
            stream_bytes[old], hash_prefix[old][stream_bytes[old]]);
          errors++;
        end
        cx_release = 1'b0;
        releasing = 1'b0;
        cx_req_ready = 1'b1;
        @(negedge clk);
        cx_req_ready = 1'b0;

        // save commands, one for each beat of the image
        if (save) begin
          int beats;
          logic swap;
          beats = image_beats(old);
          swap = save_base[old][4];
          saved_position[old] = old_position;
          saved_hash[old] = old_hash;
          save_address = {save_base[old][39:5], 5'd0};
          save_beats_seen = 0;
          save_target = beats;
          saving = 1'b1;
          for (int j = 0; j < beats; j++) begin
            cx_save_valid = 1'b1;
            cx_save_swap = swap;
            cx_save_last = (j == beats - 1);
            if (swap) begin
              cx_save_line_even = 10'(j);
              cx_save_line_odd = 10'(j - 1);
              cx_save_mask = (j == 0) ? 2'b01 : ((j == 1024) ? 2'b10 : 2'b11);
            end else begin
              cx_save_line_even = 10'(j);
              cx_save_line_odd = 10'(j);
              cx_save_mask = 2'b11;
            end
            while (!cx_save_ready) begin
              @(negedge clk);
            end
            @(negedge clk);
            cx_save_valid = 1'b0;
            // the matching restore follows two beats behind
            if (load && !(discard_mode && (next == 1)) && !first_use[next] && (j >= 2)) begin
              queue_restore(next, j - 2);
            end
            if (($urandom % 5) == 0) begin
              @(negedge clk);
            end
          end
        end

        // load
        discarding = load && discard_mode && (next == 1);
        if (!load || discarding) begin
        end else if (first_use[next]) begin
          cx_clear = 1'b1;
          @(negedge clk);
          cx_clear = 1'b0;
          first_use[next] = 1'b0;
          saved_position[next] = '0;
          saved_hash[next] = '0;
        end else begin
          for (int j = (save ? image_beats(old) - 2 : 0); j < image_beats(next); j++) begin
            if (j >= 0) begin
              queue_restore(next, j);
            end
          end
        end
        while (saving || (restores.size() != 0)) begin
          @(negedge clk);
        end
        repeat (3) @(negedge clk);
        cx_pos = saved_position[next];
        cx_hash = saved_hash[next];
        cx_data_addr = data_base[next];
        cx_table_addr = table_base[next];
        cx_discard = discarding;
        cx_done = 1'b1;
        @(negedge clk);
        cx_done = 1'b0;
        cx_discard = 1'b0;
        resident = (load && !discarding) ? next : -1;
        if (!load) begin
          release_wait = 1'b0;
        end
        switches++;
      end
    end
  end

  task automatic queue_restore(input int s, input int j);
    restore_t beat;
    logic [39:0] address;
    address = {save_base[s][39:5], 5'd0} + 40'(32 * j);
    for (int i = 0; i < 32; i++) begin
      beat.data[8*i +: 8] = memory.exists(address + 40'(i)) ? memory[address + 40'(i)] : 8'hxx;
    end
    if (save_base[s][4]) begin
      beat.line_even = 10'(j);
      beat.line_odd = 10'(j - 1);
      beat.mask = (j == 0) ? 2'b01 : ((j == 1024) ? 2'b10 : 2'b11);
      beat.swap = 1'b1;
    end else begin
      beat.line_even = 10'(j);
      beat.line_odd = 10'(j);
      beat.mask = 2'b11;
      beat.swap = 1'b0;
    end
    restores.push_back(beat);
  endtask

  // memory: reads answered out of order after a random delay, writes taken in order
  typedef struct {
    logic [5:0]  tag;
    logic [39:0] address;
    int          beats;
    longint      due;
  } read_t;

  read_t       reads [$];
  logic [39:0] writes [$];
  int          write_beat;
  int          probe_reads;
  int          candidate_reads;
  int          writebacks;
  bit          mq_fire;
  bit          mw_fire;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    cycle = 0;
    mq_ready = 1'b0;
    mw_ready = 1'b0;
    write_beat = 0;
    probe_reads = 0;
    candidate_reads = 0;
    writebacks = 0;
    mq_fire = 1'b0;
    mw_fire = 1'b0;
    forever begin
      logic        request_write;
      logic [39:0] request_address;
      logic [5:0]  request_tag;
      logic [1:0]  request_beats;
      logic [255:0] write_data;
      logic [31:0]  write_strobe;
      logic         write_last;
      request_write = mq_write;
      request_address = mq_addr;
      request_tag = mq_tag;
      request_beats = mq_beats;
      write_data = mw_data;
      write_strobe = mw_strb;
      write_last = mw_last;
      @(negedge clk);
      if (mq_fire) begin
        if (request_beats != 2'd2) begin
          $error("request of %0d beats", request_beats);
          errors++;
        end
        if (request_write) begin
          writes.push_back(request_address);
          writebacks++;
        end else begin
          reads.push_back('{request_tag, request_address, 2, cycle + 20 + ($urandom % 80)});
          if (request_address >= 40'h02_0000_0000) begin
            probe_reads++;
          end else begin
            candidate_reads++;
          end
        end
      end
      if (mw_fire && saving) begin
        for (int i = 0; i < 32; i++) begin
          if (write_strobe[i]) begin
            memory[save_address + 40'(32 * save_beats_seen + i)] = write_data[8*i +: 8];
          end
        end
        if (write_last != (save_beats_seen == save_target - 1)) begin
          $error("save beat %0d with mw_last %0d", save_beats_seen, write_last);
          errors++;
        end
        save_beats_seen++;
        if (save_beats_seen == save_target) begin
          saving = 1'b0;
        end
      end else if (mw_fire) begin
        if (writes.size() == 0) begin
          $error("write data without a write request");
          errors++;
        end else begin
          for (int i = 0; i < 32; i++) begin
            if (write_strobe[i]) begin
              memory[writes[0] + 40'(32 * write_beat + i)] = write_data[8*i +: 8];
            end
          end
          if (write_beat == 1) begin
            if (!write_last) begin
              $error("write-back without mw_last on its second beat");
              errors++;
            end
            void'(writes.pop_front());
            write_beat = 0;
          end else begin
            write_beat = 1;
          end
        end
      end
      mq_ready = full_mode || (($urandom % 3) != 0);
      // write data is taken only behind its write request, as on AXI
      mw_ready = (full_mode || (($urandom % 3) != 0)) && (saving || (writes.size() != 0));
      mq_fire = mq_valid && mq_ready;
      mw_fire = mw_valid && mw_ready;
    end
  end

  // the bench sees rd_ready ready_late cycles late (four unless given), so that many beats follow its fall
  logic [7:0] ready_delay;
  logic       ready_seen;

  always @(negedge clk) begin
    ready_delay <= {ready_delay[6:0], rd_ready};
  end

  assign ready_seen = ready_delay[ready_late - 1];

  // other engines' beats: none while the drained engine settles, then one every seventh cycle
  bit other_quiet;
  bit other_steady;

  initial begin
    other_quiet = 1'b0;
    other_steady = 1'b0;
  end

  always @(posedge clk) begin
    if (rst_n && dut.u_tracker.push_beat && !dut.u_tracker.queue_pop && (dut.u_tracker.queue_count == 4'd8)) begin
      $error("read-return queue overflow");
      errors++;
    end
  end

  initial begin
    rd_valid = 1'b0;
    rd_engine = '0;
    rd_tag = '0;
    rd_data = '0;
    rd_last = 1'b0;
    cx_rest_line_even = '0;
    cx_rest_line_odd = '0;
    cx_rest_mask = '0;
    cx_rest_swap = 1'b0;
    forever begin
      int pick;
      @(negedge clk);
      rd_valid = 1'b0;
      pick = -1;
      for (int i = 0; i < reads.size(); i++) begin
        if ((reads[i].due <= cycle) && !((cycle >= stall_from) && (cycle < stall_to))
          && ((pick < 0) || (($urandom % 2) == 0))) begin
          pick = i;
        end
      end
      if ((restores.size() != 0) && ready_seen && (($urandom % 4) != 0)) begin
        restore_t beat;
        beat = restores.pop_front();
        rd_valid = 1'b1;
        rd_engine = ENGINE;
        rd_tag = 6'd0;
        rd_last = 1'b0;
        rd_data = beat.data;
        cx_rest_line_even = beat.line_even;
        cx_rest_line_odd = beat.line_odd;
        cx_rest_mask = beat.mask;
        cx_rest_swap = beat.swap;
      end else if (other_steady ? (cycle % 7 == 0) : (!other_quiet && (pick < 0) && (($urandom % 8) == 0))) begin
        // a beat for another engine
        rd_valid = 1'b1;
        rd_engine = ENGINE ^ 2'd1;
        rd_tag = 6'($urandom);
        rd_data = {8{$urandom}};
        rd_last = 1'b1;
      end else if ((pick >= 0) && ready_seen) begin
        read_t request;
        request = reads[pick];
        reads.delete(pick);
        for (int beat = 0; beat < request.beats; beat++) begin
          while (!ready_seen) begin
            rd_valid = 1'b0;
            @(negedge clk);
          end
          rd_valid = 1'b1;
          rd_engine = ENGINE;
          rd_tag = request.tag;
          rd_last = (beat == request.beats - 1);
          for (int i = 0; i < 32; i++) begin
            logic [39:0] address;
            address = request.address + 40'(32 * beat + i);
            rd_data[8*i +: 8] = memory.exists(address) ? memory[address] : 8'd0;
          end
          if (beat < request.beats - 1) begin
            @(negedge clk);
            if (beat_gap_mode) begin
              repeat ($urandom % 16) begin
                rd_valid = 1'b0;
                @(negedge clk);
              end
            end
          end
        end
      end
    end
  end

  // records, compared per stream at the end
  record_t received [2][$];
  bit      rec_fire;

  initial begin
    rec_ready = 1'b0;
    errors = 0;
    rec_fire = 1'b0;
    forever begin
      logic [127:0] data;
      data = rec_data;
      @(negedge clk);
      if (rec_fire) begin
        record_t seen;
        seen.position = data[31:0];
        seen.distance = data[63:32];
        seen.length = 32'(data[70:64]);
        if ((data[77:72] != stream_id[0]) && (data[77:72] != stream_id[1])) begin
          $error("record with stream %0d", data[77:72]);
          errors++;
        end
        if ((data[127:78] != '0) || data[71]) begin
          $error("record with reserved bits set");
          errors++;
        end
        received[stream_index(data[77:72])].push_back(seen);
      end
      rec_ready = full_mode || (($urandom % 4) != 0);
      rec_fire = rec_valid && rec_ready;
    end
  end

  // run
  initial begin
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    wait (segment == 4);
    repeat (50) @(posedge clk);
    while (cx_busy || (reads.size() != 0)) begin
      @(posedge clk);
      if (cycle > 2000000) begin
        break;
      end
    end
    repeat (50) @(posedge clk);
    if (busy_other_mode) begin
      int quiet_cycles;
      int busy_cycles;
      int other_beats;
      other_quiet = 1'b1;
      quiet_cycles = 0;
      for (int k = 0; k < 2000 && quiet_cycles < 64; k++) begin
        @(posedge clk);
        quiet_cycles = cx_busy ? 0 : quiet_cycles + 1;
      end
      if (quiet_cycles < 64) begin
        $error("cx_busy still high 2,000 cycles after the input ended");
        errors++;
      end
      other_steady = 1'b1;
      busy_cycles = 0;
      other_beats = 0;
      repeat (400) begin
        @(posedge clk);
        busy_cycles += int'(cx_busy);
        other_beats += int'(rd_valid && (rd_engine != ENGINE));
      end
      other_steady = 1'b0;
      $display("idle engine: cx_busy high in %0d of 400 cycles, %0d beats of another engine", busy_cycles,
        other_beats);
      if ((busy_cycles != 0) || (other_beats == 0)) begin
        $error("cx_busy of the drained engine high in %0d cycles while %0d beats of another engine passed",
          busy_cycles, other_beats);
        errors++;
      end
    end
    $display("cycles %0d, beats %0d, switches %0d, probes %0d, candidate reads %0d, write-backs %0d, drops %0d",
      cycle, sent, switches, probe_reads, candidate_reads, writebacks, drops);
    for (int g = 0; g < 4; g++) begin
      $display("segment %0d: %0d bytes in %0d cycles", g, segment_bytes[g], segment_last[g] - segment_first[g] + 1);
    end
    $display("coverage: bypasses %0d, aborts %0d, short results %0d, split reads %0d, window stops %0d",
      bypasses, aborts, short_results, splits, window_stops);
    build_expected();
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < received[s].size(); i++) begin
        if (i >= expected[s].size()) begin
          $error("stream %0d: extra record p=%0d d=%0d n=%0d", stream_id[s], received[s][i].position,
            received[s][i].distance, received[s][i].length);
          errors++;
        end else if (received[s][i] != expected[s][i]) begin
          $error("stream %0d record %0d: p=%0d d=%0d n=%0d, expected p=%0d d=%0d n=%0d", stream_id[s], i,
            received[s][i].position, received[s][i].distance, received[s][i].length,
            expected[s][i].position, expected[s][i].distance, expected[s][i].length);
          errors++;
        end
      end
      $display("stream %0d: %0d records received, %0d expected", stream_id[s], received[s].size(),
        expected[s].size());
      if ((received[s].size() != expected[s].size()) || ((expected[s].size() == 0) && !(discard_mode && (s == 1)))) begin
        errors++;
      end
    end
    if ((errors != 0) || (switches != (release_mode ? 5 : 4))) begin
      $display("ENGINE SMOKE FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("ENGINE SMOKE PASS");
    $finish;
  end

  // memory stall: no read returns in [stall_from, stall_to), so input must stop at the window limit

  initial begin
    int value;
    stall_from = 0;
    stall_to = 0;
    if ($value$plusargs("stall=%d", value)) begin
      stall_from = 500;
      stall_to = 500 + longint'(value);
    end
  end

  // coverage of the paths that the comparison relies on

  initial begin
    bypasses = 0;
    aborts = 0;
    short_results = 0;
    splits = 0;
    window_stops = 0;
    forever begin
      @(posedge clk);
      if (dut.u_slice.op3_valid && dut.u_slice.bypass) begin
        bypasses++;
      end
      if (dut.u_slice.abort) begin
        aborts++;
      end
      if (dut.lane_valid && (dut.lane_length < MIN_MATCH)) begin
        short_results++;
      end
      if (dut.u_tracker.issue_offer && dut.u_tracker.issue_ready && dut.u_tracker.issue_split) begin
        splits++;
      end
      if (dut.u_front.take_enable && dut.u_front.head_valid && !dut.u_front.window_ok) begin
        window_stops++;
      end
    end
  end

  // no control output is unknown once reset has been applied (meaningful in a four-state simulator)
  always @(negedge clk) begin
    if (rst_n && $isunknown({in_ready, mq_valid, mw_valid, rec_valid, rd_ready, cx_req_valid, cx_busy,
      cx_save_ready, mbist_done, mbist_fail})) begin
      $error("a control output is unknown");
      errors++;
    end
  end

  // anchors that found the queue full make the exact comparison void

  initial begin
    drops = 0;
    forever begin
      @(posedge clk);
      if (dut.u_front.anchor_valid && !dut.u_front.queue_push) begin
        dropped[stream_index(dut.stream_id)][int'(dut.u_front.anchor_position)] = 1'b1;
        drops++;
      end
    end
  end

  // watchdog
  initial begin
    #3000000;
    $display("ENGINE SMOKE FAIL: watchdog");
    $fatal(1);
  end

endmodule
