module ldm_tracker (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                mbist_mode,
  input  logic                scan_en,

  input  logic [1:0]          engine_id,
  input  logic [39:0]         data_address,
  input  logic [6:0]          min_match,
  input  logic                switching,

  // slice
  output logic                slot_room,
  output logic [5:0]          slot_next,
  input  logic                allocate,
  input  logic [14:0]         allocate_position,
  input  logic [6:0]          allocate_available,
  input  logic                result_valid,
  input  logic [5:0]          result_slot,
  input  logic                result_miss,
  input  logic [2:0]          result_count,
  input  logic [3:0][31:0]    result_candidate,
  input  logic [31:0]         result_position,
  input  logic [31:0]         result_key,
  output logic                install_valid,
  output logic [5:0]          install_slot,
  output logic [31:0]         install_position,
  output logic [31:0]         install_key,
  output logic [511:0]        install_fill,
  input  logic                install_taken,
  input  logic                slice_request_valid,
  output logic                slice_request_ready,
  input  logic                slice_request_write,
  input  logic [39:0]         slice_request_address,
  input  logic [5:0]          slice_request_tag,

  // memory requests
  output logic                mq_valid,
  input  logic                mq_ready,
  output logic                mq_write,
  output logic [39:0]         mq_addr,
  output logic [1:0]          mq_beats,
  output logic [5:0]          mq_tag,

  // read returns
  input  logic                rd_valid,
  input  logic [1:0]          rd_engine,
  input  logic [5:0]          rd_tag,
  input  logic [255:0]        rd_data,
  input  logic                rd_last,
  output logic                rd_ready,
  input  logic [9:0]          cx_rest_line_even,
  input  logic [9:0]          cx_rest_line_odd,
  input  logic [1:0]          cx_rest_mask,
  input  logic                cx_rest_swap,

  // restore beats to the context unit
  output logic                restore_valid,
  input  logic                restore_ready,
  output logic [255:0]        restore_data,
  output logic [9:0]          restore_line_even,
  output logic [9:0]          restore_line_odd,
  output logic                restore_swap,
  output logic [7:0]          restore_even_macros,
  output logic [7:0]          restore_odd_macros,

  // lanes
  output logic                start_valid,
  input  logic                start_ready,
  output logic [5:0]          start_slot,
  output logic [8:0]          start_line,
  output logic [4:0]          start_byte,
  output logic [4:0]          start_offset,
  output logic [6:0]          start_available,
  output logic                beat_valid,
  output logic [5:0]          beat_slot,
  output logic [255:0]        beat_data,
  input  logic                lane_valid,
  output logic                lane_ready,
  input  logic [5:0]          lane_slot,
  input  logic [6:0]          lane_length,

  // records
  input  logic                record_room,
  output logic                record_reserve,
  output logic                record_valid,
  output logic [127:0]        record_candidates,
  output logic [1:0]          record_index,
  output logic [14:0]         record_position,
  output logic [6:0]          record_length,

  output logic                oldest_valid,
  output logic [9:0]          oldest_line,
  output logic                empty,
  output logic                quiet,

  // memory BIST side
  input  logic                bist_write,
  input  logic [5:0]          bist_write_address,
  input  logic [63:0]         bist_write_data,
  input  logic                bist_read,
  input  logic [5:0]          bist_read_address,
  output logic [1:0][63:0]    bist_read_data
);

  typedef enum logic [2:0] {
    FREE    = 3'd0,
    LOOKUP  = 3'd1,
    PROBE   = 3'd2,
    ISSUE   = 3'd3,
    READ    = 3'd4,
    DONE    = 3'd5,
    MATCH   = 3'd6
  } slot_state_t;

  // slot flops
  slot_state_t [63:0] state;
  logic [63:0][2:0]   candidate_count;
  logic [63:0][1:0]   candidate_index;
  logic [63:0][6:0]   length;
  logic [63:0][14:0]  low_position;
  logic [63:0][4:0]   line_offset;
  logic [63:0]        beat_seen;

  logic [5:0] allocate_pointer;
  logic [5:0] retire_pointer;
  logic [6:0] used;

  assign slot_next = allocate_pointer;
  assign slot_room = (used <= 7'd60);
  assign empty = (used == 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_valid <= 1'b0;
    end else begin
      oldest_valid <= !empty;
    end
  end

  always_ff @(posedge clk) begin
    oldest_line <= low_position[retire_pointer][14:5];
  end

  // read-return port register, loaded only with this engine's beats
  logic         port_valid;
  logic [5:0]   port_tag;
  logic [255:0] port_data;
  logic [22:0]  port_restore;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= rd_valid && (rd_engine == engine_id);
    end
  end

  always_ff @(posedge clk) begin
    port_tag <= rd_tag;
    port_data <= rd_data;
    port_restore <= {cx_rest_line_even, cx_rest_line_odd, cx_rest_mask, cx_rest_swap};
  end

  // rd_last is not used. Two beats are counted for every tag, because a pair that crosses 4 KB comes back as two bursts.

  // beat queue: kind 0 probe, 1 candidate, 2 restore
  localparam int BEAT_DEPTH = 8;

  logic         push_beat;
  logic [1:0]   push_kind;
  logic         push_first;
  logic [290:0] queue_head;
  logic [25:0]  push_info;
  logic         queue_valid;
  logic [3:0]   queue_count;
  logic         queue_pop;
  logic [3:0]   queue_count_next;

  assign push_beat = port_valid;
  assign push_first = !beat_seen[port_tag];

  // a restore beat carries its rows and halves, a candidate beat the facts that its lane starts with
  assign push_info = switching ? {3'd0, port_restore}
    : {low_position[port_tag][13:0], line_offset[port_tag], length[port_tag]};

  always_comb begin
    if (switching) begin
      push_kind = 2'd2;
    end else if (state[port_tag] == READ) begin
      push_kind = 2'd1;
    end else begin
      push_kind = 2'd0;
    end
  end

  ldm_fifo #(
    .WIDTH(291),
    .DEPTH(BEAT_DEPTH)
  ) u_beats (
    .clk(clk),
    .rst_n(rst_n),
    .push(push_beat),
    .push_data({push_kind, push_first, port_tag, push_info, port_data}),
    .pop(queue_pop),
    .head_data(queue_head),
    .head_valid(queue_valid),
    .count(queue_count)
  );

  // room for the beat taken with the fall of rd_ready, the five that may follow it, and the one in the port register
  assign queue_count_next = queue_count + 4'(push_beat) - 4'(queue_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_ready <= 1'b0;
    end else begin
      rd_ready <= (queue_count_next <= 4'(BEAT_DEPTH - 7));
    end
  end

  // dispatch register
  logic         dispatch_valid;
  logic [1:0]   dispatch_kind;
  logic         dispatch_first;
  logic [5:0]   dispatch_tag;
  logic [22:0]  dispatch_restore;
  logic [255:0] dispatch_data;
  logic         dispatch_taken;
  logic [1:0]   fill_state;
  logic [5:0]   head_tag;

  assign head_tag = queue_head[287:282];
  assign queue_pop = queue_valid && (!dispatch_valid || dispatch_taken);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dispatch_valid <= 1'b0;
    end else if (!dispatch_valid || dispatch_taken) begin
      dispatch_valid <= queue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      dispatch_kind <= queue_head[290:289];
      dispatch_first <= queue_head[288];
      dispatch_tag <= head_tag;
      dispatch_restore <= queue_head[278:256];
      // macros of the two halves, decoded here so that the save conflict check sees flops
      for (int m = 0; m < 8; m++) begin
        restore_even_macros[m] <= queue_head[257] && ({queue_head[278], queue_head[269], 1'b0} == 3'(m));
        restore_odd_macros[m] <= queue_head[258] && ({queue_head[268], queue_head[259], 1'b1} == 3'(m));
      end
      dispatch_data <= queue_head[255:0];
      start_line <= queue_head[281:273];
      start_byte <= queue_head[272:268];
      start_offset <= queue_head[267:263];
      start_available <= queue_head[262:256];
    end
  end

  localparam logic [1:0] FILL_EMPTY = 2'd0;
  localparam logic [1:0] FILL_HALF = 2'd1;
  localparam logic [1:0] FILL_FULL = 2'd2;

  logic dispatch_probe;
  logic dispatch_candidate;

  assign dispatch_probe = dispatch_valid && (dispatch_kind == 2'd0)
    && ((fill_state != FILL_FULL) || (install_taken && dispatch_first));
  assign dispatch_candidate = dispatch_valid && (dispatch_kind == 2'd1);

  assign start_valid = dispatch_candidate && dispatch_first;
  assign start_slot = dispatch_tag;
  assign beat_valid = dispatch_candidate && (!dispatch_first || start_ready);
  assign beat_slot = dispatch_tag;
  assign beat_data = dispatch_data;

  assign restore_valid = dispatch_valid && (dispatch_kind == 2'd2);
  assign restore_data = dispatch_data;
  assign restore_line_even = dispatch_restore[22:13];
  assign restore_line_odd = dispatch_restore[12:3];
  assign restore_swap = dispatch_restore[0];

  assign dispatch_taken = dispatch_probe || beat_valid || (restore_valid && restore_ready);

  // fill buffer, two clock-gated halves
  logic         fill_low_load;
  logic         fill_high_load;
  logic         fill_low_clock;
  logic         fill_high_clock;
  logic [255:0] fill_low;
  logic [255:0] fill_high;
  logic [5:0]   fill_slot;

  assign fill_low_load = dispatch_probe && dispatch_first;
  assign fill_high_load = dispatch_probe && !dispatch_first;

  ldm_clock_gate u_fill_low_gate (
    .clk(clk),
    .enable(fill_low_load),
    .test_enable(scan_en),
    .gclk(fill_low_clock)
  );

  ldm_clock_gate u_fill_high_gate (
    .clk(clk),
    .enable(fill_high_load),
    .test_enable(scan_en),
    .gclk(fill_high_clock)
  );

  always_ff @(posedge fill_low_clock) begin
    fill_low <= dispatch_data;
  end

  always_ff @(posedge fill_high_clock) begin
    fill_high <= dispatch_data;
  end

  assign install_fill = {fill_high, fill_low};

  // payload read port: install fetch, then record, then candidate issue
  logic       install_fetched;
  logic       install_loaded;
  logic       install_request;
  logic       retire_request;
  logic       retire_free;
  logic       issue_request;
  logic [5:0] issue_pick;
  logic       issue_busy;
  logic       grant_install;
  logic       grant_retire;
  logic       grant_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_state <= FILL_EMPTY;
    end else if (fill_low_load) begin
      fill_state <= FILL_HALF;
    end else if (fill_high_load) begin
      fill_state <= FILL_FULL;
    end else if (install_taken) begin
      fill_state <= FILL_EMPTY;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_low_load) begin
      fill_slot <= dispatch_tag;
    end
  end

  // the slot's payload is fetched from the first beat on, and the slice gets the fill once both halves are in
  assign install_request = (fill_state != FILL_EMPTY) && !install_fetched;
  assign install_valid = install_loaded && (fill_state == FILL_FULL);

  // The head slot and the next slot to issue are looked up a cycle ahead, so that the grant sees flops.
  // After a retirement the head is looked up again before the next one.
  logic       head_fresh;
  logic       head_match;
  logic       head_done;
  logic [1:0] head_index;
  logic [14:0] head_position;
  logic [6:0] head_length;
  logic       pick_valid;
  logic [5:0] pick_slot;
  logic [1:0] pick_index;
  logic       retire_step;
  logic [5:0] pick_slot_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_fresh <= 1'b0;
      head_match <= 1'b0;
      head_done <= 1'b0;
      pick_valid <= 1'b0;
    end else begin
      head_fresh <= !retire_step;
      head_match <= !empty && (state[retire_pointer] == MATCH);
      head_done <= !empty && (state[retire_pointer] == DONE);
      pick_valid <= 1'b0;
      for (int s = 63; s >= 0; s--) begin
        if (state[s] == ISSUE) begin
          pick_valid <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    head_index <= candidate_index[retire_pointer];
    head_position <= low_position[retire_pointer];
    head_length <= length[retire_pointer];
    pick_slot <= pick_slot_next;
    pick_index <= candidate_index[pick_slot_next];
  end

  always_comb begin
    pick_slot_next = '0;
    for (int s = 63; s >= 0; s--) begin
      if (state[s] == ISSUE) begin
        pick_slot_next = 6'(s);
      end
    end
  end

  assign retire_request = head_fresh && head_match && record_room;
  assign retire_free = head_fresh && head_done;
  assign retire_step = grant_retire || retire_free;
  assign issue_request = pick_valid && !issue_busy;
  assign issue_pick = pick_slot;

  assign grant_install = install_request;
  assign grant_retire = retire_request && !install_request;
  assign grant_issue = issue_request && !install_request && !retire_request;
  assign record_reserve = grant_retire;

  // payload register files
  // File 0 holds {position, key} while probing and {candidate 1, candidate 0} after the lookup.
  // File 1 holds {candidate 3, candidate 2}.
  logic             payload_read;
  logic [5:0]       payload_read_slot;
  logic [5:0]       payload_write_slot;
  logic [1:0]       payload_write_enable;
  logic [1:0][63:0] payload_write_data;
  logic [1:0][63:0] payload_read_raw;
  logic [1:0][63:0] payload_read_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      payload_read <= 1'b0;
      payload_write_enable <= '0;
    end else begin
      payload_read <= grant_install || grant_retire || grant_issue;
      payload_write_enable[0] <= result_valid && (result_miss || (result_count != 3'd0));
      payload_write_enable[1] <= result_valid && !result_miss && (result_count > 3'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (grant_install) begin
      payload_read_slot <= fill_slot;
    end else if (grant_retire) begin
      payload_read_slot <= retire_pointer;
    end else begin
      payload_read_slot <= issue_pick;
    end
    payload_write_slot <= result_slot;
    if (result_miss) begin
      payload_write_data[0] <= {result_position, result_key};
    end else begin
      payload_write_data[0] <= {result_candidate[1], result_candidate[0]};
    end
    payload_write_data[1] <= {result_candidate[3], result_candidate[2]};
  end

  for (genvar f = 0; f < 2; f++) begin : g_payload
    ldm_collar_rf #(
      .WORDS(64),
      .BITS(64)
    ) u_collar (
      .clk(clk),
      .mbist_mode(mbist_mode),
      .f_wen(payload_write_enable[f]),
      .f_waddr(payload_write_slot),
      .f_wdata(payload_write_data[f]),
      .f_wmask({64{1'b1}}),
      .f_ren(payload_read),
      .f_raddr(payload_read_slot),
      .b_wen(bist_write),
      .b_waddr(bist_write_address),
      .b_wdata(bist_write_data),
      .b_ren(bist_read),
      .b_raddr(bist_read_address),
      .rdata(payload_read_raw[f])
    );
  end

  assign bist_read_data = payload_read_raw;

  // read pipeline bookkeeping
  typedef struct packed {
    logic [1:0]  kind;
    logic [5:0]  slot;
    logic [1:0]  index;
    logic [14:0] position;
    logic [6:0]  length;
  } read_tag_t;

  localparam logic [1:0] READ_INSTALL = 2'd0;
  localparam logic [1:0] READ_RECORD = 2'd1;
  localparam logic [1:0] READ_ISSUE = 2'd2;

  read_tag_t grant_tag;
  read_tag_t tag1;
  read_tag_t tag2;
  read_tag_t tag3;
  logic      read1;
  logic      read2;
  logic      read3;
  logic [5:0] grant_slot;

  assign grant_slot = grant_install ? fill_slot : (grant_retire ? retire_pointer : issue_pick);

  always_comb begin
    grant_tag.kind = grant_install ? READ_INSTALL : (grant_retire ? READ_RECORD : READ_ISSUE);
    grant_tag.slot = grant_slot;
    grant_tag.index = grant_retire ? head_index : pick_index;
    grant_tag.position = head_position;
    grant_tag.length = head_length;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read1 <= 1'b0;
      read2 <= 1'b0;
      read3 <= 1'b0;
    end else begin
      read1 <= grant_install || grant_retire || grant_issue;
      read2 <= read1;
      read3 <= read2;
    end
  end

  always_ff @(posedge clk) begin
    tag1 <= grant_tag;
    tag2 <= tag1;
    tag3 <= tag2;
    if (read2) begin
      payload_read_data <= payload_read_raw;
    end
  end

  // install fetch result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      install_fetched <= 1'b0;
      install_loaded <= 1'b0;
    end else begin
      if (grant_install) begin
        install_fetched <= 1'b1;
      end else if (install_taken) begin
        install_fetched <= 1'b0;
      end
      if (read3 && (tag3.kind == READ_INSTALL)) begin
        install_loaded <= 1'b1;
      end else if (install_taken) begin
        install_loaded <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read3 && (tag3.kind == READ_INSTALL)) begin
      install_slot <= tag3.slot;
      install_position <= payload_read_data[0][63:32];
      install_key <= payload_read_data[0][31:0];
    end
  end

  // record read result
  assign record_valid = read3 && (tag3.kind == READ_RECORD);
  assign record_candidates = {payload_read_data[1], payload_read_data[0]};
  assign record_index = tag3.index;
  assign record_position = tag3.position;
  assign record_length = tag3.length;

  // lane results, always taken, with the slot's candidate count looked up in a second stage
  logic       lane_taken;
  logic [5:0] lane_taken_slot;
  logic [6:0] lane_taken_length;
  logic       result_taken;
  logic [5:0] result_lane_slot;
  logic [6:0] result_length;
  logic       lane_match;
  logic       lane_more;
  logic [63:0] more_candidates;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_ready <= 1'b0;
      lane_taken <= 1'b0;
      result_taken <= 1'b0;
    end else begin
      lane_ready <= 1'b1;
      lane_taken <= lane_valid && lane_ready;
      result_taken <= lane_taken;
    end
  end

  always_ff @(posedge clk) begin
    lane_taken_slot <= lane_slot;
    lane_taken_length <= lane_length;
    result_lane_slot <= lane_taken_slot;
    result_length <= lane_taken_length;
    lane_match <= (lane_taken_length >= min_match);
    lane_more <= more_candidates[lane_taken_slot];
  end

  // a slot's next candidate, kept ready for the result lookup
  always_ff @(posedge clk) begin
    for (int s = 0; s < 64; s++) begin
      more_candidates[s] <= (3'(candidate_index[s]) + 3'd1 < candidate_count[s]);
    end
  end

  // candidate issue: read a = data address + c as the aligned pair of beats at or below it
  logic        issue_valid;
  logic        issue_ready;
  logic [39:0] issue_address;
  logic [5:0]  issue_slot;
  logic        issue_split;
  logic        split_busy;
  logic [5:0]  split_slot;
  logic [31:0] issue_candidate;
  logic        issue_offer;

  assign issue_candidate = payload_read_data[tag3.index[1]][32*tag3.index[0] +: 32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_busy <= 1'b0;
    end else begin
      if (read3 && (tag3.kind == READ_ISSUE)) begin
        issue_valid <= 1'b1;
      end else if (issue_offer && issue_ready) begin
        issue_valid <= 1'b0;
      end
      if (grant_issue) begin
        issue_busy <= 1'b1;
      end else if (issue_offer && issue_ready) begin
        issue_busy <= 1'b0;
      end
    end
  end

  logic [39:0] issue_sum;

  assign issue_sum = data_address + {8'd0, issue_candidate};

  always_ff @(posedge clk) begin
    if (read3 && (tag3.kind == READ_ISSUE)) begin
      issue_address <= {issue_sum[39:5], 5'd0};
      issue_slot <= tag3.slot;
      issue_split <= (issue_sum[11:5] == 7'h7F);
    end
  end

  // a lane holding the first of two split bursts waits for the second, so only one such pair is out at a time
  assign issue_offer = issue_valid && !(issue_split && split_busy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split_busy <= 1'b0;
    end else if (issue_offer && issue_ready && issue_split) begin
      split_busy <= 1'b1;
    end else if (result_taken && (result_lane_slot == split_slot)) begin
      split_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_offer && issue_ready && issue_split) begin
      split_slot <= issue_slot;
    end
  end

  // memory request arbitration, alternating when both wait
  logic        favour_issue;
  logic        arbiter_valid;
  logic        arbiter_ready;
  logic        take_issue;
  logic [48:0] arbiter_word;

  assign take_issue = issue_offer && (!slice_request_valid || favour_issue);
  assign arbiter_valid = issue_offer || slice_request_valid;
  assign issue_ready = arbiter_ready && take_issue;
  assign slice_request_ready = arbiter_ready && !take_issue;
  assign arbiter_word = take_issue
    ? {1'b0, issue_address, 2'd2, issue_slot}
    : {slice_request_write, slice_request_address, 2'd2, slice_request_tag};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      favour_issue <= 1'b0;
    end else if (arbiter_valid && arbiter_ready) begin
      favour_issue <= !take_issue;
    end
  end

  ldm_skid_out #(
    .WIDTH(49)
  ) u_request_port (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(arbiter_valid),
    .in_ready(arbiter_ready),
    .in_data(arbiter_word),
    .port_valid(mq_valid),
    .port_ready(mq_ready),
    .port_data({mq_write, mq_addr, mq_beats, mq_tag})
  );

  // slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 64; s++) begin
        state[s] <= FREE;
      end
      beat_seen <= '0;
      allocate_pointer <= '0;
      retire_pointer <= '0;
      used <= '0;
    end else begin
      if (allocate) begin
        state[allocate_pointer] <= LOOKUP;
        allocate_pointer <= allocate_pointer + 6'd1;
      end
      if (result_valid) begin
        if (result_miss) begin
          state[result_slot] <= PROBE;
        end else if (result_count == 3'd0) begin
          state[result_slot] <= DONE;
        end else begin
          state[result_slot] <= ISSUE;
        end
      end
      if (grant_issue) begin
        state[issue_pick] <= READ;
      end
      if (result_taken) begin
        if (lane_match) begin
          state[result_lane_slot] <= MATCH;
        end else if (lane_more) begin
          state[result_lane_slot] <= ISSUE;
        end else begin
          state[result_lane_slot] <= DONE;
        end
      end
      if (retire_step) begin
        state[retire_pointer] <= FREE;
        retire_pointer <= retire_pointer + 6'd1;
      end
      used <= used + 7'(allocate) - 7'(retire_step);
      if (push_beat && !switching) begin
        beat_seen[port_tag] <= !beat_seen[port_tag];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      low_position[allocate_pointer] <= allocate_position;
      length[allocate_pointer] <= allocate_available;
    end
    if (result_valid) begin
      candidate_count[result_slot] <= result_count;
      candidate_index[result_slot] <= 2'd0;
    end
    if (result_taken) begin
      if (lane_match) begin
        length[result_lane_slot] <= result_length;
      end else begin
        candidate_index[result_lane_slot] <= candidate_index[result_lane_slot] + 2'd1;
      end
    end
    if (read3 && (tag3.kind == READ_ISSUE)) begin
      line_offset[tag3.slot] <= issue_sum[4:0];
    end
  end


  assign quiet = !queue_valid && !dispatch_valid && (fill_state == FILL_EMPTY) && !install_valid
    && !issue_valid && !mq_valid && !port_valid;

endmodule
