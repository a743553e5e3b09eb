module ldm_scheduler (
  input  logic                clk,
  input  logic                rst_n,

  // merged engine requests
  input  logic                req_valid,
  output logic                req_ready,
  input  logic [1:0]          req_engine,
  input  logic                req_write,
  input  logic [39:0]         req_addr,
  input  logic [1:0]          req_beats,
  input  logic [5:0]          req_tag,

  // context mover, save bursts on AW and restore bursts on AR
  input  logic                save_valid,
  output logic                save_ready,
  input  logic [1:0]          save_engine,
  input  logic [39:0]         save_addr,
  input  logic [7:0]          save_len,
  input  logic                load_valid,
  output logic                load_ready,
  input  logic [1:0]          load_engine,
  input  logic [39:0]         load_addr,
  input  logic [7:0]          load_len,

  // engine write data with the two strobe halves, and the band's mw_ready registers
  input  logic [3:0]          mw_valid,
  output logic [3:0]          mw_ready_next,
  input  logic [3:0][257:0]   mw_data,

  // memory port
  output logic                aw_valid,
  input  logic                aw_ready,
  output logic [7:0]          aw_id,
  output logic [39:0]         aw_addr,
  output logic [7:0]          aw_len,
  output logic                w_valid,
  input  logic                w_ready,
  output logic [255:0]        w_data,
  output logic [1:0]          w_strb_half,
  output logic                ar_valid,
  input  logic                ar_ready,
  output logic [7:0]          ar_id,
  output logic [39:0]         ar_addr,
  output logic [7:0]          ar_len,
  input  logic                b_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]          b_id,
  /* verilator lint_on UNUSEDSIGNAL */

  // progress of the context saves
  output logic [3:0]          save_beat,
  output logic [3:0]          save_response
);

  // write-backs without B, eight per engine, for the read hazard check. only block address bits 15:6
  // are kept, because a read that matches another block 64 KB away only waits for a B it did not need.
  logic [3:0][7:0][15:6] pending_block;
  logic [3:0][7:0]       pending_valid;
  logic [3:0][2:0]       pending_tail;
  logic [3:0][2:0]       pending_head;
  logic [3:0][3:0]       pending_count;
  logic [31:0]           block_match;
  logic [31:0]           block_clear;
  logic [1:0]            response_engine;
  logic                  response_writeback;

  assign response_engine = b_id[1:0];
  assign response_writeback = b_valid && !b_id[4];

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      for (int i = 0; i < 8; i++) begin
        block_match[8*e + i] = pending_valid[e][i] && pending_block[e][i] == req_addr[15:6];
        block_clear[8*e + i] = response_writeback && response_engine == 2'(e) && pending_head[e] == 3'(i);
      end
    end
  end

  // Engine reads wait in a few entries, each with the write-back entries it must see answered first. A read
  // held there lets every later request pass, so one engine's hazard stalls no other engine.
  localparam int READS = 2;
  localparam int RP = (READS > 1) ? $clog2(READS) : 1;

  logic [READS-1:0]        read_valid;
  logic [READS-1:0]        read_ready;
  logic [READS-1:0][31:0]  read_wait;
  logic [READS-1:0][31:0]  read_wait_next;
  logic [READS-1:0][1:0]   read_engine;
  logic [READS-1:0][5:0]   read_tag;
  logic [READS-1:0][39:5]  read_address;
  logic [READS-1:0]        read_pair;
  logic [READS-1:0]        read_cross;
  logic [READS-1:0]        read_take;
  logic [READS-1:0]        read_finish;
  logic                    read_room;
  logic                    take_read;
  logic [RP-1:0]           pick_index;
  logic [RP-1:0]           split_index;
  logic [RP-1:0]           issue_index;

  assign read_room = !(&read_valid);
  assign take_read = req_valid && !req_write && read_room;

  // lowest free entry takes the read, lowest ready entry goes to AR
  always_comb begin
    read_take = '0;
    for (int i = READS - 1; i >= 0; i--) begin
      if (!read_valid[i]) begin
        read_take = '0;
        read_take[i] = take_read;
      end
    end
    pick_index = '0;
    for (int i = READS - 1; i >= 0; i--) begin
      if (read_ready[i]) begin
        pick_index = RP'(i);
      end
    end
  end

  // AR choice
  logic       ar_free;
  logic       engine_read;
  logic       crossing;
  logic       second_half;
  logic [8:0] restore_debt;
  logic       grant_read;
  logic       grant_load;
  logic       read_done;
  logic [7:0] read_len;

  assign issue_index = second_half ? split_index : pick_index;
  assign engine_read = read_ready != '0;
  assign crossing = read_cross[issue_index];

  // a restore goes first unless it has already taken its share of beats, or a split read is half out
  always_comb begin
    grant_read = 1'b0;
    grant_load = 1'b0;
    if (ar_free) begin
      if (engine_read && (second_half || restore_debt != 9'd0 || !load_valid)) begin
        grant_read = 1'b1;
      end else if (load_valid) begin
        grant_load = 1'b1;
      end
    end
  end

  assign read_done = grant_read && (!crossing || second_half);
  assign load_ready = grant_load;
  assign read_len = (crossing || !read_pair[issue_index]) ? 8'd0 : 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_half <= 1'b0;
      restore_debt <= '0;
    end else begin
      if (read_done) begin
        second_half <= 1'b0;
      end else if (grant_read) begin
        second_half <= 1'b1;
      end

      if (grant_load) begin
        restore_debt <= {1'b0, load_len} + 9'd1;
      end else if (!engine_read) begin
        restore_debt <= '0;
      end else if (grant_read) begin
        restore_debt <= (restore_debt > 9'(read_len) + 9'd1) ? restore_debt - 9'(read_len) - 9'd1 : 9'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_read && !second_half) begin
      split_index <= pick_index;
    end
  end

  // the choice goes straight into the port's two-entry AR slice, so reads keep one burst a cycle
  assign ar_free = ar_ready;
  assign ar_valid = grant_read || grant_load;
  assign {ar_id, ar_addr, ar_len} = grant_read
    ? {read_engine[issue_index], read_tag[issue_index], read_address[issue_index], 5'd0, read_len}
    : {load_engine, 6'd0, load_addr, load_len};

  // AW choice, alternating between write-backs and saves
  logic       aw_free;
  logic [2:0] steer_count;
  logic       steer_space;
  logic       engine_write;
  logic       grant_write;
  logic       grant_save;
  logic       save_turn;
  logic [7:0] write_len;

  assign steer_space = steer_count != 3'd4;
  // entries free in the order they were taken, so the table of an engine is full exactly when its count
  // reaches eight, and the flop of that bit is all that the grant reads
  assign engine_write = req_valid && req_write && !pending_count[req_engine][3];
  assign write_len = {6'd0, req_beats} - 8'd1;

  always_comb begin
    grant_write = 1'b0;
    grant_save = 1'b0;
    if (aw_free && steer_space) begin
      if (engine_write && (!save_valid || !save_turn)) begin
        grant_write = 1'b1;
      end else if (save_valid) begin
        grant_save = 1'b1;
      end
    end
  end

  assign save_ready = grant_save;
  assign req_ready = take_read || grant_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      save_turn <= 1'b0;
    end else if (grant_write) begin
      save_turn <= 1'b1;
    end else if (grant_save) begin
      save_turn <= 1'b0;
    end
  end

  ldm_reg_slice #(.WIDTH(56), .SKID(1'b0)) u_aw_slice (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(grant_write || grant_save),
    .in_ready(aw_free),
    .in_data(grant_write ? {6'd0, req_engine, req_addr, write_len} : {6'b000100, save_engine, save_addr, save_len}),
    .out_valid(aw_valid),
    .out_ready(aw_ready),
    .out_data({aw_id, aw_addr, aw_len})
  );

  // write-back table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= '0;
      pending_tail <= '0;
      pending_head <= '0;
      pending_count <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        pending_count[e] <= pending_count[e] + 4'(grant_write && req_engine == 2'(e))
          - 4'(response_writeback && response_engine == 2'(e));
        if (grant_write && req_engine == 2'(e)) begin
          pending_valid[e][pending_tail[e]] <= 1'b1;
          pending_tail[e] <= pending_tail[e] + 3'd1;
        end
        if (response_writeback && response_engine == 2'(e)) begin
          pending_valid[e][pending_head[e]] <= 1'b0;
          pending_head[e] <= pending_head[e] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_write) begin
      pending_block[req_engine][pending_tail[req_engine]] <= req_addr[15:6];
    end
  end

  // read entries. A write-back accepted while a read of its block waits is added to that read's wait.
  always_comb begin
    read_finish = '0;
    read_finish[issue_index] = read_done;
    for (int i = 0; i < READS; i++) begin
      read_wait_next[i] = read_take[i] ? block_match & ~block_clear : read_wait[i] & ~block_clear;
      if (grant_write && read_valid[i] && read_address[i][15:6] == req_addr[15:6]) begin
        read_wait_next[i][{req_engine, pending_tail[req_engine]}] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_ready <= '0;
    end else begin
      for (int i = 0; i < READS; i++) begin
        if (read_take[i]) begin
          read_valid[i] <= 1'b1;
        end else if (read_finish[i]) begin
          read_valid[i] <= 1'b0;
        end
        read_ready[i] <= (read_take[i] || (read_valid[i] && !read_finish[i])) && read_wait_next[i] == 32'd0;
      end
    end
  end

  // the first half of a split pair moves the entry on to the next page
  always_ff @(posedge clk) begin
    for (int i = 0; i < READS; i++) begin
      read_wait[i] <= read_wait_next[i];
      if (read_take[i]) begin
        read_engine[i] <= req_engine;
        read_tag[i] <= req_tag;
        read_address[i] <= req_addr[39:5];
        read_pair[i] <= req_beats == 2'd2;
        read_cross[i] <= req_beats == 2'd2 && req_addr[11:5] == 7'h7F;
      end else if (grant_read && !read_done && issue_index == RP'(i)) begin
        read_address[i] <= read_address[i] + 35'd1;
      end
    end
  end

  // W follows AW order, one burst at a time
  logic [3:0][1:0] steer_engine;
  logic [3:0]      steer_save;
  logic [3:0][7:0] steer_len;
  logic [1:0]      steer_head;
  logic [1:0]      steer_tail;
  logic [7:0]      steer_beat;
  logic [1:0]      head_engine;
  logic            w_push;
  logic            w_end;
  logic            w_free;
  logic            w_pop;
  logic [1:0]      w_count;
  logic [3:0]      w_grant;
  logic            grant_used;
  logic            grant_more;
  logic            grant_room;

  assign head_engine = steer_engine[steer_head];
  assign w_push = steer_count != 3'd0 && w_grant[head_engine] && mw_valid[head_engine] && w_free;
  assign w_end = w_push && steer_beat == steer_len[steer_head];
  assign w_pop = w_valid && w_ready;

  // mw_ready reaches each engine from a band register, so it is decided a cycle ahead from local state
  // only. a granted cycle is counted as a beat taken, which costs one idle cycle at the end of a burst
  // and keeps the W slice from overflowing. a burst granted on AW while no burst is open gets its first
  // beat at once, so a lone write-back loses no cycle.
  logic [1:0] new_engine;

  assign grant_used = steer_count != 3'd0 && w_grant[head_engine];
  assign grant_more = {1'b0, steer_beat} + 9'(grant_used) <= {1'b0, steer_len[steer_head]};
  assign grant_room = 3'(w_count) + 3'(grant_used) - 3'(w_pop) <= 3'd1;
  assign new_engine = grant_write ? req_engine : save_engine;

  always_comb begin
    mw_ready_next = '0;
    if (steer_count != 3'd0) begin
      mw_ready_next[head_engine] = grant_more && grant_room;
    end else begin
      mw_ready_next[new_engine] = (grant_write || grant_save) && grant_room;
    end
  end

  // a copy of the band's ready registers, kept beside the steering
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_grant <= '0;
      w_count <= '0;
    end else begin
      w_grant <= mw_ready_next;
      w_count <= w_count + 2'(w_push) - 2'(w_pop);
    end
  end

  // one stage at the west end of the band

  ldm_reg_slice #(.WIDTH(258)) u_w_slice (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(w_push),
    .in_ready(w_free),
    .in_data(mw_data[head_engine]),
    .out_valid(w_valid),
    .out_ready(w_ready),
    .out_data({w_data, w_strb_half})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steer_head <= '0;
      steer_tail <= '0;
      steer_count <= '0;
      steer_beat <= '0;
      save_beat <= '0;
      save_response <= '0;
    end else begin
      if (grant_write || grant_save) begin
        steer_tail <= steer_tail + 2'd1;
      end
      if (w_end) begin
        steer_head <= steer_head + 2'd1;
        steer_beat <= '0;
      end else if (w_push) begin
        steer_beat <= steer_beat + 8'd1;
      end
      steer_count <= steer_count + 3'(grant_write || grant_save) - 3'(w_end);
      save_beat <= '0;
      save_beat[head_engine] <= w_push && steer_save[steer_head];
      save_response <= '0;
      save_response[response_engine] <= b_valid && b_id[4];
    end
  end

  always_ff @(posedge clk) begin
    if (grant_write) begin
      steer_engine[steer_tail] <= req_engine;
      steer_save[steer_tail] <= 1'b0;
      steer_len[steer_tail] <= write_len;
    end else if (grant_save) begin
      steer_engine[steer_tail] <= save_engine;
      steer_save[steer_tail] <= 1'b1;
      steer_len[steer_tail] <= save_len;
    end
  end

  for (genvar e = 0; e < 4; e++) begin : g_check
    pending_counted: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      pending_count[e] == 4'($countones(pending_valid[e])));
  end

endmodule
