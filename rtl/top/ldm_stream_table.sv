module ldm_stream_table (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               mbist_mode,

  // software commands, levels held by the control registers on lite_clk
  input  logic               cmd_pending_lite,
  input  logic [1:0]         cmd_op_lite,
  input  logic [5:0]         cmd_sid_lite,
  input  logic [39:0]        stage_data_addr_lite,
  input  logic [39:4]        stage_save_addr_lite,
  input  logic [39:6]        stage_table_addr_lite,
  input  logic [4:0]         stage_table_bits_lite,
  input  logic [31:0]        stage_distance_lite,
  output logic               cmd_done,
  output logic               cmd_refused,
  output logic [39:0]        back_data_addr,
  output logic [39:4]        back_save_addr,
  output logic [39:6]        back_table_addr,
  output logic [4:0]         back_table_bits,
  output logic [31:0]        back_distance,
  output logic [7:1]         back_status,
  output logic [31:0]        back_position,
  output logic [31:0]        back_hash,

  // entry reads for the context mover
  input  logic               read_valid,
  output logic               read_ready,
  input  logic [5:0]         read_sid,
  input  logic [2:0]         read_tag,
  output logic               entry_valid,
  output logic [2:0]         entry_tag,
  output logic [39:0]        entry_data_addr,
  output logic [39:4]        entry_save_addr,
  output logic [39:6]        entry_table_addr,
  output logic [4:0]         entry_table_bits,
  output logic [31:0]        entry_distance,
  output logic [31:0]        entry_position,
  output logic [31:0]        entry_hash,

  // stream state operations, one a cycle, from registers of the mover
  input  logic               op_valid,
  input  logic [1:0]         op_kind,
  input  logic [5:0]         op_sid,
  input  logic [1:0]         op_engine,
  input  logic [31:0]        op_position,
  input  logic [31:0]        op_hash,
  output logic               result_valid,
  output logic [1:0]         result_engine,
  output logic               result_grant,
  output logic               result_disabled,
  output logic [1:0]         result_state,
  output logic [1:0]         result_owner,
  output logic               result_first_use,
  output logic               save_busy,

  output logic [63:0]        enabled,

  // BIST side of the collar
  input  logic               b_ce,
  input  logic               b_we,
  input  logic [5:0]         b_addr,
  input  logic [255:0]       b_wd,
  output logic [255:0]       macro_rdata
);

  // the command is taken into the core domain before any logic, so every lite_clk path into the table
  // ends at a register of its own. every level moves together, so the handshake sees them in step.
  logic         cmd_pending;
  logic [1:0]   cmd_op;
  logic [5:0]   cmd_sid;
  logic [39:0]  stage_data_addr;
  logic [39:4]  stage_save_addr;
  logic [39:6]  stage_table_addr;
  logic [4:0]   stage_table_bits;
  logic [31:0]  stage_distance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_pending <= 1'b0;
    end else begin
      cmd_pending <= cmd_pending_lite;
    end
  end

  always_ff @(posedge clk) begin
    cmd_op <= cmd_op_lite;
    cmd_sid <= cmd_sid_lite;
    stage_data_addr <= stage_data_addr_lite;
    stage_save_addr <= stage_save_addr_lite;
    stage_table_addr <= stage_table_addr_lite;
    stage_table_bits <= stage_table_bits_lite;
    stage_distance <= stage_distance_lite;
  end

  localparam logic [1:0] OP_CLAIM = 2'd0;
  localparam logic [1:0] OP_SAVE = 2'd1;
  localparam logic [1:0] OP_FREE = 2'd2;
  localparam logic [1:0] OP_LOADED = 2'd3;

  localparam logic [1:0] STATE_FREE = 2'd0;
  localparam logic [1:0] STATE_SAVING = 2'd1;
  localparam logic [1:0] STATE_LOADING = 2'd2;
  localparam logic [1:0] STATE_RESIDENT = 2'd3;

  // per-stream state flops; position and hash live in the table word
  logic [63:0][1:0] state;
  logic [63:0][1:0] owner;
  logic [63:0]      first_use;
  logic [63:0]      enabled_q;

  assign enabled = enabled_q;

  // position update of a save: read, modify and write the word while holding the port
  typedef enum logic [1:0] {
    UPDATE_IDLE,
    UPDATE_READ,
    UPDATE_WAIT,
    UPDATE_WRITE
  } update_phase_t;

  update_phase_t update_phase;
  logic [5:0]    update_sid;
  logic          update_start;

  assign update_start = op_valid && op_kind == OP_SAVE;
  assign save_busy = update_phase != UPDATE_IDLE || update_start;

  // software command
  logic       cmd_start;
  logic       cmd_commit;
  logic       cmd_read;
  logic       commit_ok;
  logic       cmd_busy;
  logic [1:0] cmd_wait;
  logic       cmd_cut;

  assign cmd_start = cmd_pending && !cmd_done && !cmd_busy && !op_valid && update_phase == UPDATE_IDLE;
  assign cmd_commit = cmd_start && cmd_op == 2'd1;
  assign cmd_read = cmd_start && cmd_op == 2'd2;
  assign commit_ok = state[cmd_sid] == STATE_FREE;

  // operations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '0;
      owner <= '0;
      enabled_q <= '0;
      first_use <= '0;
      result_valid <= 1'b0;
    end else begin
      result_valid <= op_valid;
      if (op_valid) begin
        case (op_kind)
          OP_CLAIM: begin
            if (enabled_q[op_sid] && state[op_sid] == STATE_FREE) begin
              state[op_sid] <= STATE_LOADING;
              owner[op_sid] <= op_engine;
            end
          end
          OP_SAVE: begin
            state[op_sid] <= STATE_SAVING;
          end
          OP_FREE: begin
            state[op_sid] <= STATE_FREE;
          end
          OP_LOADED: begin
            state[op_sid] <= STATE_RESIDENT;
            owner[op_sid] <= op_engine;
            first_use[op_sid] <= 1'b0;
          end
        endcase
      end
      if (cmd_commit && commit_ok) begin
        enabled_q[cmd_sid] <= 1'b1;
        first_use[cmd_sid] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid) begin
      result_engine <= op_engine;
      result_grant <= enabled_q[op_sid] && state[op_sid] == STATE_FREE;
      result_disabled <= !enabled_q[op_sid];
      result_state <= state[op_sid];
      result_owner <= owner[op_sid];
      result_first_use <= first_use[op_sid];
    end
    if (update_start) begin
      update_sid <= op_sid;
    end
  end

  // command handshake with the control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_done <= 1'b0;
      cmd_busy <= 1'b0;
      cmd_wait <= '0;
      cmd_refused <= 1'b0;
      cmd_cut <= 1'b0;
    end else begin
      // a read back ends on its own count even when a control reset has withdrawn the command meanwhile,
      // so the port is freed and the next command starts afresh instead of taking this one's answer
      if (cmd_busy && cmd_wait == 2'd0) begin
        cmd_done <= cmd_pending && !cmd_cut;
        cmd_busy <= 1'b0;
        cmd_refused <= 1'b0;
      end else if (!cmd_pending) begin
        cmd_done <= 1'b0;
      end else if (cmd_start && !cmd_read) begin
        cmd_done <= 1'b1;
        cmd_refused <= cmd_commit && !commit_ok;
      end
      if (cmd_read) begin
        cmd_busy <= 1'b1;
        cmd_wait <= 2'd3;
      end else if (cmd_wait != 2'd0) begin
        cmd_wait <= cmd_wait - 2'd1;
      end
      if (cmd_read) begin
        cmd_cut <= 1'b0;
      end else if (cmd_busy && !cmd_pending) begin
        cmd_cut <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_read) begin
      back_status <= {owner[cmd_sid], state[cmd_sid], 1'b0, first_use[cmd_sid], enabled_q[cmd_sid]};
    end
  end

  // SRAM port: position update, software, then the mover
  logic         sram_ce;
  logic         sram_we;
  logic [5:0]   sram_addr;
  logic [210:0] sram_wd;
  logic [255:0] sram_rd;
  logic         sram_read;
  logic         update_read;
  logic         update_write;
  logic [210:0] entry_q;
  logic [2:0]   tag_q1;
  logic [2:0]   tag_q2;
  logic [1:0]   source_q1;
  logic [1:0]   source_q2;
  logic [1:0]   source_q3;
  logic         read_q1;
  logic         read_q2;
  logic         read_q3;

  localparam logic [1:0] SOURCE_MOVER = 2'd0;
  localparam logic [1:0] SOURCE_SOFTWARE = 2'd1;
  localparam logic [1:0] SOURCE_UPDATE = 2'd2;

  // a read-back word stays in the capture register until the control registers have taken it
  logic software_hold;

  assign software_hold = cmd_busy || (cmd_done && cmd_op == 2'd2);
  assign update_read = update_phase == UPDATE_READ && !cmd_start && !software_hold;
  assign update_write = update_phase == UPDATE_WRITE;
  assign read_ready = !cmd_start && update_phase == UPDATE_IDLE && !software_hold;
  assign sram_read = cmd_read || update_read || (read_valid && read_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= 1'b0;
      read_q1 <= 1'b0;
      read_q2 <= 1'b0;
      read_q3 <= 1'b0;
      update_phase <= UPDATE_IDLE;
    end else begin
      sram_ce <= (cmd_commit && commit_ok) || sram_read || update_write;
      read_q1 <= sram_read;
      read_q2 <= read_q1;
      read_q3 <= read_q2;
      case (update_phase)
        UPDATE_IDLE: begin
          if (update_start) begin
            update_phase <= UPDATE_READ;
          end
        end
        UPDATE_READ: begin
          if (update_read) begin
            update_phase <= UPDATE_WAIT;
          end
        end
        UPDATE_WAIT: begin
          if (read_q3 && source_q3 == SOURCE_UPDATE) begin
            update_phase <= UPDATE_WRITE;
          end
        end
        default: begin
          update_phase <= UPDATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    sram_we <= cmd_commit || update_write;
    if (cmd_start) begin
      sram_addr <= cmd_sid;
    end else if (update_read || update_write) begin
      sram_addr <= update_sid;
    end else begin
      sram_addr <= read_sid;
    end
    if (cmd_commit) begin
      sram_wd <= {64'd0, stage_distance, stage_table_bits, stage_table_addr, stage_save_addr, stage_data_addr};
    end else if (update_write) begin
      // the mover holds op_position and op_hash until the next save, which waits for this update
      sram_wd <= {op_hash, op_position, entry_q[146:0]};
    end
    if (cmd_read) begin
      source_q1 <= SOURCE_SOFTWARE;
    end else if (update_read) begin
      source_q1 <= SOURCE_UPDATE;
    end else begin
      source_q1 <= SOURCE_MOVER;
    end
    source_q2 <= source_q1;
    source_q3 <= source_q2;
    tag_q1 <= read_tag;
    tag_q2 <= tag_q1;
    if (read_q2) begin
      entry_q <= sram_rd[210:0];
      entry_tag <= tag_q2;
    end
  end

  assign entry_valid = read_q3 && source_q3 == SOURCE_MOVER;
  assign {entry_hash, entry_position, entry_distance, entry_table_bits, entry_table_addr, entry_save_addr,
          entry_data_addr} = entry_q;

  assign {back_hash, back_position, back_distance, back_table_bits, back_table_addr, back_save_addr,
          back_data_addr} = entry_q;

  ldm_collar_sp #(.WORDS(64), .BITS(256)) u_collar (
    .clk(clk),
    .mbist_mode(mbist_mode),
    .f_ce(sram_ce),
    .f_we(sram_we),
    .f_addr(sram_addr),
    .f_wd({45'd0, sram_wd}),
    .b_ce(b_ce),
    .b_we(b_we),
    .b_addr(b_addr),
    .b_wd(b_wd),
    .rd_out(sram_rd)
  );

  assign macro_rdata = sram_rd;

endmodule
