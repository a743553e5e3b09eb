module ldm_mover (
  input  logic               clk,
  input  logic               rst_n,

  // switch requests from the band
  input  logic [3:0]         req_valid,
  output logic [3:0]         req_ready,
  input  logic [3:0]         req_save,
  input  logic [3:0][5:0]    req_old_sid,
  input  logic [3:0][31:0]   req_old_pos,
  input  logic [3:0][31:0]   req_old_hash,
  input  logic [3:0]         req_load,
  input  logic [3:0][5:0]    req_new_sid,

  // to the engines
  output logic [3:0]         cx_release,
  output logic [3:0]         cx_save_valid,
  input  logic [3:0]         cx_save_ready,
  output logic [3:0][9:0]    cx_save_line_even,
  output logic [3:0][9:0]    cx_save_line_odd,
  output logic [3:0][1:0]    cx_save_mask,
  output logic [3:0]         cx_save_swap,
  output logic [3:0]         cx_save_last,
  output logic [3:0]         cx_clear,
  output logic [3:0]         cx_done,
  output logic [3:0][31:0]   cx_pos,
  output logic [3:0][31:0]   cx_hash,
  output logic [3:0][39:0]   cx_data_addr,
  output logic [3:0][39:0]   cx_table_addr,
  output logic [3:0][4:0]    cx_table_bits,
  output logic [3:0][31:0]   cx_distance,
  output logic [3:0]         cx_discard,

  // context table
  output logic               read_valid,
  input  logic               read_ready,
  output logic [5:0]         read_sid,
  output logic [2:0]         read_tag,
  input  logic               entry_valid,
  input  logic [2:0]         entry_tag,
  input  logic [39:0]        entry_data_addr,
  input  logic [39:4]        entry_save_addr,
  input  logic [39:6]        entry_table_addr,
  input  logic [4:0]         entry_table_bits,
  input  logic [31:0]        entry_distance,
  input  logic [31:0]        entry_position,
  input  logic [31:0]        entry_hash,
  output logic               op_valid,
  output logic [1:0]         op_kind,
  output logic [5:0]         op_sid,
  output logic [1:0]         op_engine,
  output logic [31:0]        op_position,
  output logic [31:0]        op_hash,
  input  logic               result_valid,
  input  logic [1:0]         result_engine,
  input  logic               result_grant,
  input  logic               result_disabled,
  input  logic [1:0]         result_state,
  input  logic [1:0]         result_owner,
  input  logic               result_first_use,
  input  logic               save_busy,
  input  logic [3:0]         claim_wait,
  output logic [3:0]         claim_done,

  // scheduler
  output logic               save_valid,
  input  logic               save_ready,
  output logic [1:0]         save_engine,
  output logic [39:0]        save_addr,
  output logic [7:0]         save_len,
  output logic               load_valid,
  input  logic               load_ready,
  output logic [1:0]         load_engine,
  output logic [39:0]        load_addr,
  output logic [7:0]         load_len,
  input  logic [3:0]         save_beat,
  input  logic [3:0]         save_response,

  // read-return buffer and record ordering
  input  logic [3:0]         restore_beat,
  output logic [3:0]         restoring,
  output logic [3:0]         restore_offset,
  input  logic [3:0]         records_empty,

  // status
  output logic [3:0]         switching,
  output logic [3:0]         resident_valid,
  output logic [3:0][5:0]    resident_sid
);

  logic [3:0]        job_op_valid;
  logic [3:0]        job_op_ready;
  logic [3:0][1:0]   job_op_kind;
  logic [3:0][5:0]   job_op_sid;
  logic [3:0][31:0]  job_op_position;
  logic [3:0][31:0]  job_op_hash;
  logic [3:0]        job_read_valid;
  logic [3:0]        job_read_ready;
  logic [3:0][5:0]   job_read_sid;
  logic [3:0]        job_read_new;
  logic [3:0]        job_aw_valid;
  logic [3:0]        job_aw_ready;
  logic [3:0][39:0]  job_aw_addr;
  logic [3:0][7:0]   job_aw_len;
  logic [3:0]        job_ar_valid;
  logic [3:0]        job_ar_ready;
  logic [3:0][39:0]  job_ar_addr;
  logic [3:0][7:0]   job_ar_len;
  logic [3:0]        job_release;
  logic [3:0][1:0]   job_release_target;
  logic [3:0]        cmd_valid;
  logic [3:0]        cmd_ready;
  logic [3:0][23:0]  cmd_data;

  for (genvar e = 0; e < 4; e++) begin : g_job
    ldm_mover_job #(.ENGINE(2'(e))) u_job (
      .clk(clk),
      .rst_n(rst_n),
      .req_valid(req_valid[e]),
      .req_ready(req_ready[e]),
      .req_save(req_save[e]),
      .req_old_sid(req_old_sid[e]),
      .req_old_pos(req_old_pos[e]),
      .req_old_hash(req_old_hash[e]),
      .req_load(req_load[e]),
      .req_new_sid(req_new_sid[e]),
      .cmd_valid(cmd_valid[e]),
      .cmd_ready(cmd_ready[e]),
      .cmd_line_even(cmd_data[e][23:14]),
      .cmd_line_odd(cmd_data[e][13:4]),
      .cmd_mask(cmd_data[e][3:2]),
      .cmd_swap(cmd_data[e][1]),
      .cmd_last(cmd_data[e][0]),
      .release_valid(job_release[e]),
      .release_target(job_release_target[e]),
      .clear(cx_clear[e]),
      .done(cx_done[e]),
      .done_discard(cx_discard[e]),
      .read_valid(job_read_valid[e]),
      .read_ready(job_read_ready[e]),
      .read_sid(job_read_sid[e]),
      .read_new(job_read_new[e]),
      .entry_valid(entry_valid && entry_tag[2:1] == 2'(e)),
      .entry_new(entry_tag[0]),
      .entry_save_addr(entry_save_addr),
      .op_valid(job_op_valid[e]),
      .op_ready(job_op_ready[e]),
      .op_kind(job_op_kind[e]),
      .op_sid(job_op_sid[e]),
      .op_position(job_op_position[e]),
      .op_hash(job_op_hash[e]),
      .result_valid(result_valid && result_engine == 2'(e)),
      .result_grant(result_grant),
      .result_disabled(result_disabled),
      .result_state(result_state),
      .result_owner(result_owner),
      .result_first_use(result_first_use),
      .claim_wait(claim_wait[e]),
      .claim_done(claim_done[e]),
      .aw_valid(job_aw_valid[e]),
      .aw_ready(job_aw_ready[e]),
      .aw_addr(job_aw_addr[e]),
      .aw_len(job_aw_len[e]),
      .ar_valid(job_ar_valid[e]),
      .ar_ready(job_ar_ready[e]),
      .ar_addr(job_ar_addr[e]),
      .ar_len(job_ar_len[e]),
      .save_beat(save_beat[e]),
      .save_response(save_response[e]),
      .restore_beat(restore_beat[e]),
      .restoring(restoring[e]),
      .restore_offset(restore_offset[e]),
      .records_empty(records_empty[e]),
      .busy(switching[e]),
      .resident_valid(resident_valid[e]),
      .resident_sid(resident_sid[e])
    );

    // the table word read last carries the stream's fields with cx_done
    assign cx_pos[e] = entry_position;
    assign cx_hash[e] = entry_hash;
    assign cx_data_addr[e] = entry_data_addr;
    assign cx_table_addr[e] = {entry_table_addr, 6'd0};
    assign cx_table_bits[e] = entry_table_bits;
    assign cx_distance[e] = entry_distance;

    // save commands leave through a slice next to the engine
    ldm_reg_slice #(.WIDTH(24)) u_cmd_slice (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(cmd_valid[e]),
      .in_ready(cmd_ready[e]),
      .in_data(cmd_data[e]),
      .out_valid(cx_save_valid[e]),
      .out_ready(cx_save_ready[e]),
      .out_data({cx_save_line_even[e], cx_save_line_odd[e], cx_save_mask[e], cx_save_swap[e], cx_save_last[e]})
    );
  end

  // release, a level on the engine that holds the wanted stream
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cx_release <= '0;
    end else begin
      for (int f = 0; f < 4; f++) begin
        cx_release[f] <= (job_release[0] && job_release_target[0] == 2'(f))
                         || (job_release[1] && job_release_target[1] == 2'(f))
                         || (job_release[2] && job_release_target[2] == 2'(f))
                         || (job_release[3] && job_release_target[3] == 2'(f));
      end
    end
  end

  // state operations, registered towards the table
  logic [1:0] op_last;
  logic [1:0] op_pick;
  logic       op_any;
  logic [3:0] op_request;

  // one position update at a time in the table
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      op_request[e] = job_op_valid[e] && !(job_op_kind[e] == 2'd1 && save_busy);
    end
  end

  ldm_round_robin u_op_arbiter (
    .request(op_request),
    .last(op_last),
    .pick(op_pick),
    .any(op_any)
  );

  always_comb begin
    job_op_ready = '0;
    job_op_ready[op_pick] = op_any;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_last <= '0;
    end else begin
      op_valid <= op_any;
      if (op_any) begin
        op_last <= op_pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    op_kind <= job_op_kind[op_pick];
    op_sid <= job_op_sid[op_pick];
    op_engine <= op_pick;
    // position and hash change only with a save, so they stay put through the table's update
    if (op_any && job_op_kind[op_pick] == 2'd1) begin
      op_position <= job_op_position[op_pick];
      op_hash <= job_op_hash[op_pick];
    end
  end

  // context table reads
  logic [1:0] read_last;
  logic [1:0] read_pick;
  logic       read_any;

  ldm_round_robin u_read_arbiter (
    .request(job_read_valid),
    .last(read_last),
    .pick(read_pick),
    .any(read_any)
  );

  assign read_valid = read_any;
  assign read_sid = job_read_sid[read_pick];
  assign read_tag = {read_pick, job_read_new[read_pick]};

  always_comb begin
    job_read_ready = '0;
    job_read_ready[read_pick] = read_any && read_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_last <= '0;
    end else if (read_any && read_ready) begin
      read_last <= read_pick;
    end
  end

  // save bursts
  logic [1:0] aw_last;
  logic [1:0] aw_pick;
  logic       aw_any;
  logic       aw_slice_ready;

  ldm_round_robin u_aw_arbiter (
    .request(job_aw_valid),
    .last(aw_last),
    .pick(aw_pick),
    .any(aw_any)
  );

  always_comb begin
    job_aw_ready = '0;
    job_aw_ready[aw_pick] = aw_any && aw_slice_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_last <= '0;
    end else if (aw_any && aw_slice_ready) begin
      aw_last <= aw_pick;
    end
  end

  ldm_reg_slice #(.WIDTH(50), .SKID(1'b0)) u_aw_slice (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(aw_any),
    .in_ready(aw_slice_ready),
    .in_data({aw_pick, job_aw_addr[aw_pick], job_aw_len[aw_pick]}),
    .out_valid(save_valid),
    .out_ready(save_ready),
    .out_data({save_engine, save_addr, save_len})
  );

  // restore bursts
  logic [1:0] ar_last;
  logic [1:0] ar_pick;
  logic       ar_any;
  logic       ar_slice_ready;

  ldm_round_robin u_ar_arbiter (
    .request(job_ar_valid),
    .last(ar_last),
    .pick(ar_pick),
    .any(ar_any)
  );

  always_comb begin
    job_ar_ready = '0;
    job_ar_ready[ar_pick] = ar_any && ar_slice_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_last <= '0;
    end else if (ar_any && ar_slice_ready) begin
      ar_last <= ar_pick;
    end
  end

  ldm_reg_slice #(.WIDTH(50), .SKID(1'b0)) u_ar_slice (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(ar_any),
    .in_ready(ar_slice_ready),
    .in_data({ar_pick, job_ar_addr[ar_pick], job_ar_len[ar_pick]}),
    .out_valid(load_valid),
    .out_ready(load_ready),
    .out_data({load_engine, load_addr, load_len})
  );

endmodule
