module ldm_mover_job #(
  parameter logic [1:0] ENGINE = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,

  // switch request of this engine
  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_save,
  input  logic [5:0]  req_old_sid,
  input  logic [31:0] req_old_pos,
  input  logic [31:0] req_old_hash,
  input  logic        req_load,
  input  logic [5:0]  req_new_sid,

  // save commands to the engine
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [9:0]  cmd_line_even,
  output logic [9:0]  cmd_line_odd,
  output logic [1:0]  cmd_mask,
  output logic        cmd_swap,
  output logic        cmd_last,

  // switch results to the engine
  output logic        release_valid,
  output logic [1:0]  release_target,
  output logic        clear,
  output logic        done,
  output logic        done_discard,

  // context table reads
  output logic        read_valid,
  input  logic        read_ready,
  output logic [5:0]  read_sid,
  output logic        read_new,
  input  logic        entry_valid,
  input  logic        entry_new,
  input  logic [39:4] entry_save_addr,

  // stream state operations
  output logic        op_valid,
  input  logic        op_ready,
  output logic [1:0]  op_kind,
  output logic [5:0]  op_sid,
  output logic [31:0] op_position,
  output logic [31:0] op_hash,
  input  logic        result_valid,
  input  logic        result_grant,
  input  logic        result_disabled,
  input  logic [1:0]  result_state,
  input  logic [1:0]  result_owner,
  input  logic        result_first_use,
  input  logic        claim_wait,
  output logic        claim_done,

  // bursts
  output logic        aw_valid,
  input  logic        aw_ready,
  output logic [39:0] aw_addr,
  output logic [7:0]  aw_len,
  output logic        ar_valid,
  input  logic        ar_ready,
  output logic [39:0] ar_addr,
  output logic [7:0]  ar_len,
  input  logic        save_beat,
  input  logic        save_response,
  input  logic        restore_beat,
  output logic        restoring,
  output logic        restore_offset,
  input  logic        records_empty,

  // status
  output logic        busy,
  output logic        resident_valid,
  output logic [5:0]  resident_sid
);

  localparam logic [1:0] OP_CLAIM = 2'd0;
  localparam logic [1:0] OP_SAVE = 2'd1;
  localparam logic [1:0] OP_FREE = 2'd2;
  localparam logic [1:0] OP_LOADED = 2'd3;

  localparam logic [1:0] STATE_RESIDENT = 2'd3;

  typedef enum logic [2:0] {
    LOAD_CLAIM,
    LOAD_RESULT,
    LOAD_ENTRY,
    LOAD_CLEAR,
    LOAD_RESTORE,
    LOAD_DONE
  } load_phase_t;

  // request fields
  logic        do_save;
  logic        do_load;
  logic [5:0]  old_sid;
  logic [5:0]  new_sid;
  logic [31:0] old_pos;
  logic [31:0] old_hash;

  // save progress
  logic        save_op_needed;
  logic        save_read_needed;
  logic        save_known;
  logic        save_offset;
  logic [10:0] save_total;
  logic [10:0] aw_beat;
  logic [39:5] aw_block;
  logic [10:0] cmd_beat;
  logic [10:0] w_done;
  logic [4:0]  b_owed;
  logic        freed;
  logic        save_sent;
  logic        save_acked;
  logic        free_ready;

  // load progress
  load_phase_t load_phase;
  logic [3:0]  retry;
  logic        load_read_needed;
  logic        load_clear;
  logic [10:0] ar_beat;
  logic [39:5] ar_block;
  logic [10:0] rest_total;
  logic [10:0] delivered;
  logic        loaded_op_done;
  logic        finish_ready;
  logic        final_read_needed;
  logic        final_wait;
  logic        final_entry;
  logic        done_pulse;

  // shared ports
  logic        op_outstanding;
  logic [1:0]  op_outstanding_kind;
  logic        read_outstanding;

  assign req_ready = !busy;
  assign final_entry = final_wait && entry_valid && entry_new;
  assign done = done_pulse || final_entry;

  // an image at a 16-byte offset takes one beat more
  assign save_total = {1'b1, 9'd0, save_offset};
  assign rest_total = {1'b1, 9'd0, restore_offset};

  assign save_sent = !do_save || (save_known && w_done == save_total);
  assign save_acked = save_known && aw_beat == save_total && b_owed == 5'd0;
  assign free_ready = do_save && !freed && !save_op_needed && save_acked && records_empty;
  assign finish_ready = busy && (!do_save || freed) && load_phase == LOAD_DONE && records_empty;

  // state operation offered this cycle
  always_comb begin
    op_valid = 1'b0;
    op_kind = OP_CLAIM;
    op_sid = new_sid;
    if (busy && !op_outstanding) begin
      if (save_op_needed) begin
        op_valid = 1'b1;
        op_kind = OP_SAVE;
        op_sid = old_sid;
      end else if (free_ready) begin
        op_valid = 1'b1;
        op_kind = OP_FREE;
        op_sid = old_sid;
      end else if (load_phase == LOAD_CLAIM && retry == 4'd0 && !claim_wait) begin
        op_valid = 1'b1;
        op_kind = OP_CLAIM;
      end else if (finish_ready && done_discard == 1'b0 && do_load && !loaded_op_done) begin
        op_valid = 1'b1;
        op_kind = OP_LOADED;
      end
    end
  end

  assign claim_done = result_valid && op_outstanding_kind == OP_CLAIM && (result_disabled || result_grant);

  assign op_position = old_pos;
  assign op_hash = old_hash;

  // context table read offered this cycle
  always_comb begin
    read_valid = 1'b0;
    read_sid = old_sid;
    read_new = 1'b0;
    if (busy && !read_outstanding) begin
      if (save_read_needed) begin
        read_valid = 1'b1;
      end else if (load_read_needed || final_read_needed) begin
        read_valid = 1'b1;
        read_sid = new_sid;
        read_new = 1'b1;
      end
    end
  end

  // save bursts and commands
  logic [7:0]  aw_room;
  logic [10:0] aw_left;
  logic [7:0]  aw_beats_q;
  logic        aw_more;
  logic [1:0]  aw_settle;
  logic        aw_take;

  assign aw_room = 8'd128 - {1'b0, aw_block[11:5]};
  assign aw_left = save_total - aw_beat;
  assign aw_valid = busy && save_known && aw_more && aw_settle == 2'd0;
  assign aw_addr = {aw_block, 5'd0};
  assign aw_len = aw_beats_q - 8'd1;
  assign aw_take = aw_valid && aw_ready;

  assign cmd_valid = busy && save_known && cmd_beat != save_total;
  assign cmd_line_even = cmd_beat[9:0];
  assign cmd_line_odd = save_offset ? cmd_beat[9:0] - 10'd1 : cmd_beat[9:0];
  assign cmd_swap = save_offset;
  assign cmd_last = cmd_beat == save_total - 11'd1;

  always_comb begin
    if (!save_offset) begin
      cmd_mask = 2'b11;
    end else if (cmd_beat == 11'd0) begin
      cmd_mask = 2'b01;
    end else if (cmd_beat == 11'd1024) begin
      cmd_mask = 2'b10;
    end else begin
      cmd_mask = 2'b11;
    end
  end

  // restore bursts, issued only behind the save of the same halves
  logic [7:0]  ar_room;
  logic [10:0] ar_left;
  logic [7:0]  ar_beats_q;
  logic        ar_more;
  logic [1:0]  ar_settle;
  logic [11:0] halves_needed;
  logic [11:0] halves_saved;
  logic        ar_gate;
  logic        ar_take;
  logic [10:0] ar_end;

  assign ar_room = 8'd128 - {1'b0, ar_block[11:5]};
  assign ar_left = rest_total - ar_beat;
  assign ar_end = ar_beat + {3'd0, ar_beats_q} - 11'd1;
  assign ar_valid = load_phase == LOAD_RESTORE && ar_more && ar_settle == 2'd0 && ar_gate;
  assign ar_addr = {ar_block, 5'd0};
  assign ar_len = ar_beats_q - 8'd1;
  assign ar_take = ar_valid && ar_ready;
  assign restoring = load_phase == LOAD_RESTORE;

  // burst sizes are registered, and every change of the counters waits out the settle count
  always_ff @(posedge clk) begin
    aw_more <= aw_beat != save_total;
    ar_more <= ar_beat != rest_total;
    aw_beats_q <= (aw_left < {3'd0, aw_room}) ? aw_left[7:0] : aw_room;
    ar_beats_q <= (ar_left < {3'd0, ar_room}) ? ar_left[7:0] : ar_room;
    if (restore_offset) begin
      halves_needed <= (ar_end == 11'd1024) ? 12'd2048 : {ar_end, 1'b0} + 12'd1;
    end else begin
      halves_needed <= {ar_end, 1'b0} + 12'd2;
    end
    if (!do_save || save_sent) begin
      halves_saved <= 12'd2048;
    end else if (save_offset) begin
      halves_saved <= (w_done == 11'd0) ? 12'd0 : {w_done, 1'b0} - 12'd1;
    end else begin
      halves_saved <= {w_done, 1'b0};
    end
    ar_gate <= halves_needed <= halves_saved;
  end

  // job
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      do_save <= 1'b0;
      do_load <= 1'b0;
      save_op_needed <= 1'b0;
      save_read_needed <= 1'b0;
      save_known <= 1'b0;
      freed <= 1'b0;
      load_phase <= LOAD_DONE;
      load_read_needed <= 1'b0;
      loaded_op_done <= 1'b0;
      final_read_needed <= 1'b0;
      final_wait <= 1'b0;
      op_outstanding <= 1'b0;
      read_outstanding <= 1'b0;
      release_valid <= 1'b0;
      clear <= 1'b0;
      done_pulse <= 1'b0;
      done_discard <= 1'b0;
      resident_valid <= 1'b0;
      resident_sid <= '0;
      aw_settle <= '0;
      ar_settle <= '0;
      retry <= '0;
      aw_beat <= '0;
      cmd_beat <= '0;
      w_done <= '0;
      b_owed <= '0;
      ar_beat <= '0;
      delivered <= '0;
    end else begin
      clear <= 1'b0;
      done_pulse <= 1'b0;
      if (aw_settle != 2'd0) begin
        aw_settle <= aw_settle - 2'd1;
      end
      if (ar_settle != 2'd0) begin
        ar_settle <= ar_settle - 2'd1;
      end
      if (retry != 4'd0) begin
        retry <= retry - 4'd1;
      end

      // new request
      if (req_valid && req_ready) begin
        busy <= 1'b1;
        do_save <= req_save;
        do_load <= req_load;
        save_op_needed <= req_save;
        save_read_needed <= req_save;
        save_known <= 1'b0;
        freed <= 1'b0;
        loaded_op_done <= 1'b0;
        load_phase <= req_load ? LOAD_CLAIM : LOAD_DONE;
        load_read_needed <= 1'b0;
        done_discard <= 1'b0;
        resident_valid <= 1'b0;
        retry <= '0;
        aw_settle <= 2'd2;
        ar_settle <= 2'd3;
      end

      // operations
      if (op_valid && op_ready) begin
        op_outstanding <= 1'b1;
        op_outstanding_kind <= op_kind;
        if (op_kind == OP_SAVE) begin
          save_op_needed <= 1'b0;
        end
        if (op_kind == OP_CLAIM) begin
          load_phase <= LOAD_RESULT;
        end
      end
      if (result_valid) begin
        op_outstanding <= 1'b0;
        case (op_outstanding_kind)
          OP_FREE: begin
            freed <= 1'b1;
          end
          OP_LOADED: begin
            loaded_op_done <= 1'b1;
            final_read_needed <= 1'b1;
          end
          OP_CLAIM: begin
            release_valid <= 1'b0;
            if (result_disabled) begin
              done_discard <= 1'b1;
              load_phase <= LOAD_DONE;
            end else if (result_grant) begin
              load_phase <= LOAD_ENTRY;
              load_read_needed <= 1'b1;
              load_clear <= result_first_use;
            end else begin
              load_phase <= LOAD_CLAIM;
              retry <= 4'd15;
              if (result_state == STATE_RESIDENT && result_owner != ENGINE) begin
                release_valid <= 1'b1;
                release_target <= result_owner;
              end
            end
          end
          default: begin
          end
        endcase
      end

      // table reads
      if (read_valid && read_ready) begin
        read_outstanding <= 1'b1;
        if (read_new && final_read_needed) begin
          final_read_needed <= 1'b0;
          final_wait <= 1'b1;
        end else if (read_new) begin
          load_read_needed <= 1'b0;
        end else begin
          save_read_needed <= 1'b0;
        end
      end
      if (entry_valid) begin
        read_outstanding <= 1'b0;
        if (final_entry) begin
          final_wait <= 1'b0;
        end else if (entry_new) begin
          restore_offset <= entry_save_addr[4];
          ar_block <= entry_save_addr[39:5];
          ar_beat <= '0;
          delivered <= '0;
          ar_settle <= 2'd3;
          if (load_clear) begin
            load_phase <= LOAD_CLEAR;
          end else begin
            load_phase <= LOAD_RESTORE;
          end
        end else begin
          save_known <= 1'b1;
          save_offset <= entry_save_addr[4];
          aw_block <= entry_save_addr[39:5];
          aw_beat <= '0;
          cmd_beat <= '0;
          w_done <= '0;
          b_owed <= '0;
          aw_settle <= 2'd2;
        end
      end

      // save progress
      if (aw_take) begin
        aw_beat <= aw_beat + {3'd0, aw_beats_q};
        aw_block <= aw_block + {27'd0, aw_beats_q};
        aw_settle <= 2'd2;
      end
      if (cmd_valid && cmd_ready) begin
        cmd_beat <= cmd_beat + 11'd1;
      end
      if (save_beat) begin
        w_done <= w_done + 11'd1;
      end
      b_owed <= b_owed + 5'(aw_take) - 5'(save_response);

      // load progress
      if (load_phase == LOAD_CLEAR && save_sent) begin
        clear <= 1'b1;
        load_phase <= LOAD_DONE;
      end
      if (ar_take) begin
        ar_beat <= ar_beat + {3'd0, ar_beats_q};
        ar_block <= ar_block + {27'd0, ar_beats_q};
        ar_settle <= 2'd3;
      end
      if (restore_beat) begin
        delivered <= delivered + 11'd1;
      end
      if (load_phase == LOAD_RESTORE && delivered == rest_total) begin
        load_phase <= LOAD_DONE;
      end

      // a loaded stream finishes in the cycle its table word drives the shared cx_done fields
      if (final_entry) begin
        busy <= 1'b0;
        resident_valid <= 1'b1;
        resident_sid <= new_sid;
      end else if (finish_ready && !op_outstanding && (done_discard || !do_load)) begin
        busy <= 1'b0;
        done_pulse <= 1'b1;
        resident_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid && req_ready) begin
      old_sid <= req_old_sid;
      new_sid <= req_new_sid;
      old_pos <= req_old_pos;
      old_hash <= req_old_hash;
    end
  end

endmodule
