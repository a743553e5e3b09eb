module ldm_engine #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   engine_id,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [63:0]  in_data,
  input  logic [7:0]   in_keep,
  input  logic [5:0]   in_sid,
  input  logic         in_last,

  output logic         mq_valid,
  input  logic         mq_ready,
  output logic         mq_write,
  output logic [39:0]  mq_addr,
  output logic [1:0]   mq_beats,
  output logic [5:0]   mq_tag,

  output logic         mw_valid,
  input  logic         mw_ready,
  output logic [255:0] mw_data,
  output logic [31:0]  mw_strb,
  output logic         mw_last,

  input  logic         rd_valid,
  input  logic [1:0]   rd_engine,
  input  logic [5:0]   rd_tag,
  input  logic [255:0] rd_data,
  input  logic         rd_last,
  output logic         rd_ready,

  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [127:0] rec_data,

  input  logic [31:0]  cfg_anchor_mask,
  input  logic [6:0]   cfg_min_match,

  output logic         cx_req_valid,
  input  logic         cx_req_ready,
  output logic         cx_req_save,
  output logic [5:0]   cx_req_old_sid,
  output logic [31:0]  cx_req_old_pos,
  output logic [31:0]  cx_req_old_hash,
  output logic         cx_req_load,
  output logic [5:0]   cx_req_new_sid,
  output logic         cx_busy,
  output logic         cx_anchor_drop,
  input  logic         cx_release,
  input  logic         cx_save_valid,
  output logic         cx_save_ready,
  input  logic [9:0]   cx_save_line_even,
  input  logic [9:0]   cx_save_line_odd,
  input  logic [1:0]   cx_save_mask,
  input  logic         cx_save_swap,
  input  logic         cx_save_last,
  input  logic [9:0]   cx_rest_line_even,
  input  logic [9:0]   cx_rest_line_odd,
  input  logic [1:0]   cx_rest_mask,
  input  logic         cx_rest_swap,
  input  logic         cx_clear,
  input  logic         cx_done,
  input  logic [31:0]  cx_pos,
  input  logic [31:0]  cx_hash,
  input  logic [39:0]  cx_data_addr,
  input  logic [39:0]  cx_table_addr,
  input  logic [4:0]   cx_table_bits,
  input  logic [31:0]  cx_distance,
  input  logic         cx_discard,

  input  logic         mbist_mode,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic [9:0]   mbist_fail,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // context port registers
  logic        release_request;
  logic        clear_request;
  logic        done_pulse;
  logic [31:0] done_position;
  logic [31:0] done_hash;
  logic [39:0] done_data_address;
  logic [39:0] done_table_address;
  logic [4:0]  done_table_bits;
  logic [31:0] done_distance;
  logic        done_discard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_request <= 1'b0;
      clear_request <= 1'b0;
      done_pulse <= 1'b0;
    end else begin
      release_request <= cx_release;
      clear_request <= cx_clear;
      done_pulse <= cx_done;
    end
  end

  // switch results taken at the pins every cycle, so that cx_done drives one flop and not 182 load enables
  logic [31:0] pin_position;
  logic [31:0] pin_hash;
  logic [39:0] pin_data_address;
  logic [39:0] pin_table_address;
  logic [4:0]  pin_table_bits;
  logic [31:0] pin_distance;
  logic        pin_discard;

  always_ff @(posedge clk) begin
    pin_position <= cx_pos;
    pin_hash <= cx_hash;
    pin_data_address <= cx_data_addr;
    pin_table_address <= cx_table_addr;
    pin_table_bits <= cx_table_bits;
    pin_distance <= cx_distance;
    pin_discard <= cx_discard;
  end

  // the stream's addresses, size and distance are used from these registers until the next switch
  always_ff @(posedge clk) begin
    if (done_pulse) begin
      done_position <= pin_position;
      done_hash <= pin_hash;
      done_data_address <= pin_data_address;
      done_table_address <= pin_table_address;
      done_table_bits <= pin_table_bits;
      done_distance <= pin_distance;
      done_discard <= pin_discard;
    end
  end

  // input beats
  logic [5:0]  stream_id;
  logic        head_valid;
  logic        head_first;
  logic        head_other;
  logic        head_fence;
  logic        input_empty;
  logic [63:0] head_data;
  logic [3:0]  head_count;
  logic [5:0]  head_sid;
  logic        head_last;
  logic        head_pop;
  logic        front_pop;
  logic        discard_pop;

  ldm_input u_input (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_keep(in_keep),
    .in_sid(in_sid),
    .in_last(in_last),
    .stream_id(stream_id),
    .beat_fence(release_request),
    .head_valid(head_valid),
    .head_first(head_first),
    .head_other(head_other),
    .head_fence(head_fence),
    .head_data(head_data),
    .head_count(head_count),
    .head_sid(head_sid),
    .head_last(head_last),
    .head_pop(head_pop),
    .empty(input_empty)
  );

  assign head_pop = front_pop || discard_pop;

  // stream switch control
  typedef enum logic [2:0] {
    EMPTY   = 3'd0,
    RUN     = 3'd1,
    DRAIN   = 3'd2,
    REQUEST = 3'd3,
    SWITCH  = 3'd4,
    RELOAD  = 3'd5,
    DISCARD = 3'd6
  } switch_state_t;

  switch_state_t switch_state;
  logic          resident;
  logic          load_request;
  logic          save_request;
  logic [5:0]    next_id;
  logic          done_seen;
  logic          clear_seen;
  logic          clear_done;
  logic          reload_issue;
  logic          reload_wait;
  logic          drained;
  logic          switching;

  logic [31:0]   front_position;
  logic [31:0]   front_hash;
  logic          front_idle;
  logic          slice_idle;
  logic          tracker_empty;
  logic          tracker_quiet;
  logic          record_idle;
  logic          context_idle;
  logic          reload_valid;
  logic [255:0]  reload_data;
  logic          stream_load;
  logic          new_stream;
  logic          leave_stream;
  logic          fence_met;

  // a packet start taken with cx_release high is switched to even when it is of the resident stream, and a release
  // that comes with no beat gives the stream up once every beat taken has run
  assign new_stream = head_valid && head_first && (head_other || (head_fence && !fence_met));
  assign leave_stream = head_first && (new_stream || (release_request && input_empty));
  assign discard_pop = (switch_state == DISCARD) && head_valid;
  assign stream_load = switching && done_seen && (!clear_seen || clear_done) && tracker_quiet
    && load_request && !done_discard;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained <= 1'b0;
      cx_busy <= 1'b0;
    end else begin
      drained <= front_idle && slice_idle && tracker_empty && tracker_quiet && record_idle && context_idle;
      cx_busy <= !(front_idle && slice_idle && tracker_empty && tracker_quiet && record_idle && context_idle);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switch_state <= EMPTY;
      resident <= 1'b0;
      cx_req_valid <= 1'b0;
      done_seen <= 1'b0;
      clear_seen <= 1'b0;
      reload_issue <= 1'b0;
      reload_wait <= 1'b0;
      switching <= 1'b0;
      fence_met <= 1'b0;
    end else begin
      reload_issue <= 1'b0;
      if (head_pop) begin
        fence_met <= 1'b0;
      end
      case (switch_state)
        EMPTY: begin
          if (head_valid && head_first) begin
            fence_met <= 1'b1;
            save_request <= 1'b0;
            load_request <= 1'b1;
            next_id <= head_sid;
            switch_state <= DRAIN;
          end
        end
        RUN: begin
          if (leave_stream) begin
            fence_met <= new_stream;
            save_request <= 1'b1;
            load_request <= new_stream;
            next_id <= head_sid;
            switch_state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drained) begin
            cx_req_valid <= 1'b1;
            switch_state <= REQUEST;
          end
        end
        REQUEST: begin
          if (cx_req_ready) begin
            cx_req_valid <= 1'b0;
            switching <= 1'b1;
            done_seen <= 1'b0;
            clear_seen <= 1'b0;
            switch_state <= SWITCH;
          end
        end
        SWITCH: begin
          if (done_pulse) begin
            done_seen <= 1'b1;
          end
          if (clear_request) begin
            clear_seen <= 1'b1;
          end
          if (done_seen && (!clear_seen || clear_done) && tracker_quiet) begin
            switching <= 1'b0;
            if (!load_request) begin
              resident <= 1'b0;
              switch_state <= EMPTY;
            end else if (done_discard) begin
              resident <= 1'b0;
              switch_state <= DISCARD;
            end else begin
              resident <= 1'b1;
              stream_id <= next_id;
              reload_issue <= (done_position[4:0] != 5'd0);
              reload_wait <= (done_position[4:0] != 5'd0);
              switch_state <= RELOAD;
            end
          end
        end
        RELOAD: begin
          if (reload_valid) begin
            reload_wait <= 1'b0;
          end
          if (!reload_wait || reload_valid) begin
            switch_state <= RUN;
          end
        end
        DISCARD: begin
          if (head_valid && head_last) begin
            switch_state <= EMPTY;
          end
        end
        default: begin
          switch_state <= EMPTY;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((switch_state == DRAIN) && drained) begin
      cx_req_save <= save_request && resident;
      cx_req_old_sid <= stream_id;
      cx_req_old_pos <= front_position;
      cx_req_old_hash <= front_hash;
      cx_req_load <= load_request;
      cx_req_new_sid <= next_id;
    end
  end

  // hash front end
  logic [1:0]        line_write;
  logic [1:0][7:0]   line_row;
  logic [1:0][255:0] line_data;
  logic [3:0]        queue_offset;
  logic              queue_valid;
  logic              queue_resolved;
  logic [31:0]       queue_position;
  logic [31:0]       queue_key;
  logic [6:0]        queue_available;
  logic              queue_pop;
  logic              oldest_valid;
  logic [9:0]        oldest_line;

  ldm_front u_front (
    .clk(clk),
    .rst_n(rst_n),
    .anchor_mask(cfg_anchor_mask),
    .load(stream_load),
    .load_position(done_position),
    .load_hash(done_hash),
    .line_load(reload_valid),
    .line_load_data(reload_data),
    .position(front_position),
    .hash(front_hash),
    .idle(front_idle),
    .take_enable((switch_state == RUN) && (!head_first || (!head_other && (!head_fence || fence_met)))),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_count(head_count),
    .head_last(head_last),
    .head_pop(front_pop),
    .oldest_valid(oldest_valid),
    .oldest_line(oldest_line),
    .line_write(line_write),
    .line_row(line_row),
    .line_data(line_data),
    .queue_offset(queue_offset),
    .queue_valid(queue_valid),
    .queue_resolved(queue_resolved),
    .queue_position(queue_position),
    .queue_key(queue_key),
    .queue_available(queue_available),
    .queue_pop(queue_pop),
    .anchor_drop(cx_anchor_drop)
  );

  // memory BIST controller and its collar side
  logic              bist_enable;
  logic              bist_write;
  logic [7:0]        bist_address;
  logic [127:0]      bist_data;
  logic [7:0][127:0] bist_sram_read;
  logic              bist_rf_write;
  logic [5:0]        bist_rf_write_address;
  logic [63:0]       bist_rf_write_data;
  logic              bist_rf_read;
  logic [5:0]        bist_rf_read_address;
  logic [1:0][63:0]  bist_rf_read_data;

  ldm_mbist_engine u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .mbist_mode(mbist_mode),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .sp_b_ce(bist_enable),
    .sp_b_we(bist_write),
    .sp_b_addr(bist_address),
    .sp_b_wd(bist_data),
    .sp_rd_out(bist_sram_read),
    .rf_b_wen(bist_rf_write),
    .rf_b_waddr(bist_rf_write_address),
    .rf_b_wdata(bist_rf_write_data),
    .rf_b_ren(bist_rf_read),
    .rf_b_raddr(bist_rf_read_address),
    .rf_rdata(bist_rf_read_data)
  );

  // context access
  logic [7:0]        context_enable;
  logic [7:0]        context_write;
  logic [7:0][7:0]   context_row;
  logic [7:0][127:0] context_data;
  logic [7:0][127:0] sram_read;

  // history window
  logic [1:0]        history_read_valid;
  logic [1:0]        history_read_ready;
  logic [1:0][8:0]   history_read_line;
  logic [1:0]        history_response_valid;
  logic [1:0][255:0] history_response_data;

  ldm_history u_history (
    .clk(clk),
    .rst_n(rst_n),
    .mbist_mode(mbist_mode),
    .line_write(line_write),
    .line_row(line_row),
    .line_data(line_data),
    .read_valid(history_read_valid),
    .read_ready(history_read_ready),
    .read_line(history_read_line),
    .response_valid(history_response_valid),
    .response_data(history_response_data),
    .reload(reload_issue),
    .reload_line(done_position[13:5]),
    .reload_valid(reload_valid),
    .reload_data(reload_data),
    .context_mode(switching),
    .context_enable(context_enable[3:0]),
    .context_write(context_write[3:0]),
    .context_row(context_row[3:0]),
    .context_data(context_data[3:0]),
    .read_data(sram_read[3:0]),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_read(bist_sram_read[3:0])
  );

  // table slice cache
  logic               slot_room;
  logic [5:0]         slot_next;
  logic               allocate;
  logic [14:0]        allocate_position;
  logic [6:0]         allocate_available;
  logic               install_valid;
  logic [5:0]         install_slot;
  logic [31:0]        install_position;
  logic [31:0]        install_key;
  logic [511:0]       install_fill;
  logic               install_taken;
  logic               result_valid;
  logic [5:0]         result_slot;
  logic               result_miss;
  logic [2:0]         result_count;
  logic [3:0][31:0]   result_candidate;
  logic [31:0]        result_position;
  logic [31:0]        result_key;
  logic               slice_request_valid;
  logic               slice_request_ready;
  logic               slice_request_write;
  logic [39:0]        slice_request_address;
  logic [5:0]         slice_request_tag;
  logic               writeback_valid;
  logic               writeback_ready;
  logic [255:0]       writeback_data;
  logic               writeback_last;

  ldm_slice u_slice (
    .clk(clk),
    .rst_n(rst_n),
    .mbist_mode(mbist_mode),
    .scan_en(scan_en),
    .table_bits(done_table_bits),
    .table_address(done_table_address),
    .distance(done_distance),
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
    .request_valid(slice_request_valid),
    .request_ready(slice_request_ready),
    .request_write(slice_request_write),
    .request_address(slice_request_address),
    .request_tag(slice_request_tag),
    .writeback_valid(writeback_valid),
    .writeback_ready(writeback_ready),
    .writeback_data(writeback_data),
    .writeback_last(writeback_last),
    .context_mode(switching),
    .context_enable(context_enable[7:4]),
    .context_write(context_write[7:4]),
    .context_row(context_row[7:4]),
    .context_data(context_data[7:4]),
    .read_data(sram_read[7:4]),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_read(bist_sram_read[7:4]),
    .idle(slice_idle)
  );

  // probe tracker
  logic               restore_valid;
  logic               restore_ready;
  logic [255:0]       restore_data;
  logic [9:0]         restore_line_even;
  logic [9:0]         restore_line_odd;
  logic               restore_swap;
  logic [7:0]         restore_even_macros;
  logic [7:0]         restore_odd_macros;
  logic               start_valid;
  logic               start_ready;
  logic [5:0]         start_slot;
  logic [8:0]         start_line;
  logic [4:0]         start_byte;
  logic [4:0]         start_offset;
  logic [6:0]         start_available;
  logic               beat_valid;
  logic [5:0]         beat_slot;
  logic [255:0]       beat_data;
  logic               lane_valid;
  logic               lane_ready;
  logic [5:0]         lane_slot;
  logic [6:0]         lane_length;
  logic               record_room;
  logic               record_reserve;
  logic               record_valid;
  logic [127:0]       record_candidates;
  logic [1:0]         record_index;
  logic [14:0]        record_position;
  logic [6:0]         record_length;

  ldm_tracker u_tracker (
    .clk(clk),
    .rst_n(rst_n),
    .mbist_mode(mbist_mode),
    .scan_en(scan_en),
    .engine_id(engine_id),
    .data_address(done_data_address),
    .min_match(cfg_min_match),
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
    .result_position(result_position),
    .result_key(result_key),
    .install_valid(install_valid),
    .install_slot(install_slot),
    .install_position(install_position),
    .install_key(install_key),
    .install_fill(install_fill),
    .install_taken(install_taken),
    .slice_request_valid(slice_request_valid),
    .slice_request_ready(slice_request_ready),
    .slice_request_write(slice_request_write),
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
    .rd_last(rd_last),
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
    .record_room(record_room),
    .record_reserve(record_reserve),
    .record_valid(record_valid),
    .record_candidates(record_candidates),
    .record_index(record_index),
    .record_position(record_position),
    .record_length(record_length),
    .oldest_valid(oldest_valid),
    .oldest_line(oldest_line),
    .empty(tracker_empty),
    .quiet(tracker_quiet),
    .bist_write(bist_rf_write),
    .bist_write_address(bist_rf_write_address),
    .bist_write_data(bist_rf_write_data),
    .bist_read(bist_rf_read),
    .bist_read_address(bist_rf_read_address),
    .bist_read_data(bist_rf_read_data)
  );

  // verifier lanes
  // one entry a lane: the memory port, not the lanes, sets the engine's rate, and a second entry costs 2,100 flops
  // that the scan chains cannot hold
  ldm_lanes #(
    .LANES(LANES),
    .ENTRIES(1)
  ) u_lanes (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .start_valid(start_valid),
    .start_ready(start_ready),
    .start_slot(start_slot),
    .start_line(start_line),
    .start_byte(start_byte),
    .start_offset(start_offset),
    .start_avail(start_available),
    .beat_valid(beat_valid),
    .beat_slot(beat_slot),
    .beat_data(beat_data),
    .hist_req_valid(history_read_valid),
    .hist_req_ready(history_read_ready),
    .hist_req_line(history_read_line),
    .hist_rsp_valid(history_response_valid),
    .hist_rsp_data(history_response_data),
    .res_valid(lane_valid),
    .res_ready(lane_ready),
    .res_slot(lane_slot),
    .res_length(lane_length)
  );

  // record formatter
  ldm_record u_record (
    .clk(clk),
    .rst_n(rst_n),
    .stream_position(front_position),
    .stream_id(stream_id),
    .reserve(record_reserve),
    .room(record_room),
    .record_valid(record_valid),
    .record_candidates(record_candidates),
    .record_index(record_index),
    .record_position(record_position),
    .record_length(record_length),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .idle(record_idle)
  );

  // save, restore and clear of the eight 256x128 macros
  ldm_context u_context (
    .clk(clk),
    .rst_n(rst_n),
    .switching(switching),
    .save_expected(cx_req_save),
    .clear_start(clear_request),
    .clear_done(clear_done),
    .cx_save_valid(cx_save_valid),
    .cx_save_ready(cx_save_ready),
    .cx_save_line_even(cx_save_line_even),
    .cx_save_line_odd(cx_save_line_odd),
    .cx_save_mask(cx_save_mask),
    .cx_save_swap(cx_save_swap),
    .cx_save_last(cx_save_last),
    .restore_valid(restore_valid),
    .restore_ready(restore_ready),
    .restore_data(restore_data),
    .restore_line_even(restore_line_even),
    .restore_line_odd(restore_line_odd),
    .restore_swap(restore_swap),
    .restore_even_macros(restore_even_macros),
    .restore_odd_macros(restore_odd_macros),
    .sram_enable(context_enable),
    .sram_write(context_write),
    .sram_row(context_row),
    .sram_data(context_data),
    .read_data(sram_read),
    .writeback_valid(writeback_valid),
    .writeback_ready(writeback_ready),
    .writeback_data(writeback_data),
    .writeback_last(writeback_last),
    .mw_valid(mw_valid),
    .mw_ready(mw_ready),
    .mw_data(mw_data),
    .mw_strb(mw_strb),
    .mw_last(mw_last),
    .idle(context_idle)
  );

endmodule
