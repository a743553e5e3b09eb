module ldm_slice (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                mbist_mode,
  input  logic                scan_en,

  input  logic [4:0]          table_bits,
  input  logic [39:0]         table_address,
  input  logic [31:0]         distance,

  // anchor queue
  output logic [3:0]          queue_offset,
  input  logic                queue_valid,
  input  logic                queue_resolved,
  input  logic [31:0]         queue_position,
  input  logic [31:0]         queue_key,
  input  logic [6:0]          queue_available,
  output logic                queue_pop,

  // tracker slots
  input  logic                slot_room,
  input  logic [5:0]          slot_next,
  output logic                allocate,
  output logic [14:0]         allocate_position,
  output logic [6:0]          allocate_available,

  // fill of a probed bucket
  input  logic                install_valid,
  input  logic [5:0]          install_slot,
  input  logic [31:0]         install_position,
  input  logic [31:0]         install_key,
  input  logic [511:0]        install_fill,
  output logic                install_taken,

  // lookup results
  output logic                result_valid,
  output logic [5:0]          result_slot,
  output logic                result_miss,
  output logic [2:0]          result_count,
  output logic [3:0][31:0]    result_candidate,
  output logic [31:0]         result_position,
  output logic [31:0]         result_key,

  // probes and write-backs, in order
  output logic                request_valid,
  input  logic                request_ready,
  output logic                request_write,
  output logic [39:0]         request_address,
  output logic [5:0]          request_tag,

  output logic                writeback_valid,
  input  logic                writeback_ready,
  output logic [255:0]        writeback_data,
  output logic                writeback_last,

  // context access, one set for each macro k
  input  logic                context_mode,
  input  logic [3:0]          context_enable,
  input  logic [3:0]          context_write,
  input  logic [3:0][7:0]     context_row,
  input  logic [3:0][127:0]   context_data,
  output logic [3:0][127:0]   read_data,

  // memory BIST side
  input  logic                bist_enable,
  input  logic                bist_write,
  input  logic [7:0]          bist_address,
  input  logic [127:0]        bist_data,
  output logic [3:0][127:0]   bist_read,

  output logic                idle
);

  // row fields
  localparam int VALID_LSB = 384;
  localparam int POINTER_LSB = 392;
  localparam int TAG_LSB = 395;
  localparam int ROW_VALID = 407;
  localparam int DIRTY = 408;

  // tag bits that the table size allows
  logic [11:0] tag_mask;

  always_comb begin
    tag_mask = '0;
    for (int i = 0; i < 12; i++) begin
      if (5'(i + 8) < table_bits) begin
        tag_mask[i] = 1'b1;
      end
    end
  end

  // selection, every second cycle
  logic       phase;
  logic       hold_select;
  logic [3:0] lookups_in_flight;
  logic       abort;
  logic       commit_lookup;

  // lookup candidate: the queue entry after those in flight
  logic        look_valid;
  logic        look_resolved;
  logic [31:0] look_position;
  logic [31:0] look_key;
  logic [6:0]  look_available;

  assign queue_offset = lookups_in_flight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_valid <= 1'b0;
    end else begin
      look_valid <= queue_valid && !context_mode;
    end
  end

  always_ff @(posedge clk) begin
    look_resolved <= queue_resolved;
    look_position <= queue_position;
    look_key <= queue_key;
    look_available <= queue_available;
  end

  logic [255:0] pending;
  logic         pending_set;
  logic         pending_clear;
  logic [7:0]   pending_row;
  logic         install_busy;
  logic         install_write;
  logic [2:0]   request_count;
  logic         writeback_busy;
  logic         writeback_clock;
  logic [511:0] writeback_row;
  logic [1:0]   writeback_beats;
  logic         select_install;
  logic         select_replay;
  logic         select_lookup;
  logic         select_room;

  // Lookups set aside: a lookup whose row has a fill outstanding, or a lookup set aside before it, commits with
  // its slot and waits here, so that later lookups of other rows go on. The oldest is done again once its row
  // has no fill outstanding, and the rest keep their order behind it.
  localparam int ASIDE = 4;
  localparam int AP = $clog2(ASIDE);

  logic [ASIDE-1:0]        aside_valid;
  logic [ASIDE-1:0][5:0]   aside_slot;
  logic [ASIDE-1:0][31:0]  aside_position;
  logic [ASIDE-1:0][31:0]  aside_key;
  logic [AP-1:0]           aside_head;
  logic [AP-1:0]           aside_tail;
  logic [AP:0]             aside_count;
  logic                    aside_room;
  logic                    aside_match;
  logic                    replay_busy;
  logic                    replay_ready;
  logic                    replay_row_pending;
  logic                    set_aside;
  logic                    replay_done;

  assign aside_room = aside_count != (AP+1)'(ASIDE);
  assign replay_ready = aside_count != '0 && !replay_busy && !replay_row_pending;

  assign select_room = phase && !hold_select && !context_mode && (request_count <= 3'd1);
  // A fill evicts into the write-back buffer at compare, three cycles after select, and so does a lookup of the
  // bucket that the buffer holds (a fill from the buffer). A fill is therefore selected only while the buffer is
  // empty and no lookup that may take its fill from the buffer is ahead of it, so that the buffer is never loaded
  // over a beat not yet sent.
  logic         victim_ahead;

  assign select_install = select_room && install_valid && !install_busy && !writeback_busy && !victim_ahead;
  assign select_replay = select_room && !select_install && replay_ready;
  assign select_lookup = select_room && !select_install && !select_replay && look_valid && look_resolved
    && (!pending[look_key[7:0]] || aside_room) && slot_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      hold_select <= 1'b0;
      lookups_in_flight <= '0;
    end else begin
      phase <= !phase;
      hold_select <= select_lookup || abort;
      if (abort) begin
        lookups_in_flight <= '0;
      end else begin
        lookups_in_flight <= lookups_in_flight + 4'(select_lookup) - 4'(queue_pop);
      end
    end
  end

  // operation pipeline: select, macro read, read register, compare
  typedef struct packed {
    logic        install;
    logic        replay;
    logic [5:0]  slot;
    logic [7:0]  row;
    logic [11:0] tag;
    logic [15:0] check;
    logic [31:0] position;
    logic [31:0] key;
    logic [6:0]  available;
  } operation_t;

  operation_t select_op;
  operation_t op1;
  operation_t op2;
  operation_t op3;
  logic       op1_valid;
  logic       op2_valid;
  logic       op3_valid;
  logic       op3_pending;
  logic       op3_victim;
  logic       op3_fill;
  logic       victim_valid;
  logic [7:0] victim_row;
  logic       victim_match;
  logic [32:0] op2_limit;
  logic [32:0] op3_limit;

  always_comb begin
    select_op.install = select_install;
    select_op.replay = select_replay;
    select_op.slot = select_install ? install_slot : aside_slot[aside_head];
    if (select_install) begin
      select_op.position = install_position;
      select_op.key = install_key;
      select_op.available = 7'd0;
    end else if (select_replay) begin
      select_op.position = aside_position[aside_head];
      select_op.key = aside_key[aside_head];
      select_op.available = 7'd0;
    end else begin
      select_op.position = look_position;
      select_op.key = look_key;
      select_op.available = look_available;
    end
    select_op.row = select_op.key[7:0];
    select_op.tag = select_op.key[19:8] & tag_mask;
    select_op.check = select_op.key[31:16];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op1_valid <= 1'b0;
      op2_valid <= 1'b0;
      op3_valid <= 1'b0;
      install_busy <= 1'b0;
    end else begin
      op1_valid <= select_install || select_replay || select_lookup;
      op2_valid <= op1_valid && !(abort && !op1.install && !op1.replay);
      op3_valid <= op2_valid && !(abort && !op2.install && !op2.replay);
      if (select_install) begin
        install_busy <= 1'b1;
      end else if (install_write) begin
        install_busy <= 1'b0;
      end
    end
  end

  // the fill is copied when the install is selected, so that the tracker's buffer can take the next probe
  logic                    install_clock;
  logic [POINTER_LSB+2:0]  install_row;

  ldm_clock_gate u_install_gate (
    .clk(clk),
    .enable(select_install),
    .test_enable(scan_en),
    .gclk(install_clock)
  );

  always_ff @(posedge install_clock) begin
    install_row <= install_fill[POINTER_LSB+2:0];
  end

  assign install_taken = op1_valid && op1.install;

  always_ff @(posedge clk) begin
    op1 <= select_op;
    op2 <= op1;
    op3 <= op2;
    op2_limit <= {1'b0, op1.position} - {1'b0, distance};
    op3_limit <= op2_limit;
    // a miss reaches the pending bits a cycle late, so it is also compared here
    op3_pending <= pending[op2.row] || (pending_set && (pending_row == op2.row)) || (!op2.replay && aside_match)
      || (!op2.install && victim_match && writeback_busy);
    op3_victim <= victim_match;
    op3_fill <= op2.install || victim_match;
  end

  // macro input registers
  logic [3:0]        sram_enable;
  logic [3:0]        sram_write;
  logic [3:0][7:0]   sram_row;
  logic [511:0]      sram_data;
  logic              row_write;
  logic [511:0]      row_new;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= '0;
      sram_write <= '0;
    end else if (context_mode) begin
      sram_enable <= context_enable;
      sram_write <= context_write;
    end else begin
      sram_enable <= {4{select_install || select_replay || select_lookup || row_write}};
      sram_write <= {4{row_write}};
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (context_mode) begin
        sram_row[k] <= context_row[k];
        if (context_write[k]) begin
          sram_data[128*k +: 128] <= context_data[k];
        end
      end else if (op3_valid) begin
        // loaded for every compare, written only on a hit or a fill
        sram_row[k] <= op3.row;
        sram_data[128*k +: 128] <= row_new[128*k +: 128];
      end else begin
        sram_row[k] <= select_op.row;
      end
    end
  end

  logic [3:0][127:0] macro_read;

  for (genvar k = 0; k < 4; k++) begin : g_bank
    ldm_collar_sp #(
      .WORDS(256),
      .BITS(128)
    ) u_collar (
      .clk(clk),
      .mbist_mode(mbist_mode),
      .f_ce(sram_enable[k]),
      .f_we(sram_write[k]),
      .f_addr(sram_row[k]),
      .f_wd(sram_data[128*k +: 128]),
      .b_ce(bist_enable),
      .b_we(bist_write),
      .b_addr(bist_address),
      .b_wd(bist_data),
      .rd_out(macro_read[k])
    );
  end

  assign bist_read = macro_read;

  logic [3:0] macro_was_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_was_read <= '0;
    end else begin
      macro_was_read <= sram_enable & ~sram_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (macro_was_read[k]) begin
        read_data[k] <= macro_read[k];
      end
    end
  end

  // compare stage, with the row of the previous write bypassed in
  logic         last_write_valid;
  logic [7:0]   last_write_row;
  logic [511:0] row_old;
  logic [511:0] row_base;
  logic         tag_match;
  logic         hit;
  logic         miss;
  logic         writeback_needed;
  logic [7:0]   way_match;
  logic [2:0]   pointer;

  // the bypass choice is registered from the read register cycle: by then the write of the operation
  // ahead has been loaded into sram_data, and the cadence lets no other write in before the compare
  logic bypass;

  always_ff @(posedge clk) begin
    bypass <= last_write_valid && (last_write_row == op2.row);
  end

  assign row_old = bypass ? sram_data : read_data;

  // A lookup of the bucket last written back takes that row from the write-back buffer as its fill, so a
  // bucket that two anchors of one row take in turn needs no probe behind its own write-back. The buffer
  // holds the bucket's newest image while it is valid, because the bucket is not in the slice then.
  logic [511:0] fill_row;
  logic         victim_fill;

  always_comb begin
    fill_row = '0;
    fill_row[POINTER_LSB+2:0] = op3.install ? install_row : writeback_row[POINTER_LSB+2:0];
    fill_row[TAG_LSB +: 12] = op3.tag;
    fill_row[ROW_VALID] = 1'b1;
  end

  assign row_base = op3_fill ? fill_row : row_old;

  assign tag_match = row_old[ROW_VALID] && (row_old[TAG_LSB +: 12] == op3.tag);
  assign set_aside = op3_valid && !op3.install && !op3.replay && op3_pending && aside_room;
  assign abort = op3_valid && !op3.install && !op3.replay && op3_pending && !aside_room;
  assign victim_fill = op3_valid && !op3.install && !op3_pending && op3_victim;
  assign hit = op3_valid && !op3.install && !op3_pending && !op3_victim && tag_match;
  assign miss = op3_valid && !op3.install && !op3_pending && !op3_victim && !tag_match;
  assign commit_lookup = hit || miss || victim_fill;
  assign replay_done = commit_lookup && op3.replay;
  assign install_write = op3_valid && op3.install;
  assign writeback_needed = (install_write || victim_fill) && row_old[ROW_VALID] && row_old[DIRTY];
  assign row_write = hit || install_write || victim_fill;
  assign pointer = row_base[POINTER_LSB +: 3];

  always_comb begin
    row_new = row_base;
    // write the way at constant offsets: Yosys turns a write at 48*pointer into a part-select with a
    // negative base, which Verilator gets wrong for every way but way 0 when it runs the Yosys netlist
    for (int w = 0; w < 8; w++) begin
      if (3'(w) == pointer) begin
        row_new[48*w +: 48] = {op3.check, op3.position};
      end
    end
    row_new[VALID_LSB + 32'(pointer)] = 1'b1;
    row_new[POINTER_LSB +: 3] = pointer + 3'd1;
    row_new[DIRTY] = 1'b1;
    for (int w = 0; w < 8; w++) begin
      way_match[w] = row_base[VALID_LSB + w] && (row_base[48*w + 32 +: 16] == op3.check);
    end
  end

  assign queue_pop = (commit_lookup && !op3.replay) || set_aside;
  assign allocate = queue_pop;
  assign allocate_position = op3.position[14:0];
  assign allocate_available = op3.available;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_write_valid <= 1'b0;
      pending <= '0;
      pending_set <= 1'b0;
      pending_clear <= 1'b0;
    end else begin
      if (context_mode) begin
        last_write_valid <= 1'b0;
      end else if (op3_valid) begin
        last_write_valid <= row_write;
      end
      pending_set <= miss;
      pending_clear <= install_write;
      if (pending_set) begin
        pending[pending_row] <= 1'b1;
      end
      if (pending_clear) begin
        pending[pending_row] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (op3_valid) begin
      last_write_row <= op3.row;
    end
    pending_row <= op3.row;
  end

  // set-aside lookups
  always_comb begin
    aside_match = 1'b0;
    for (int i = 0; i < ASIDE; i++) begin
      if (aside_valid[i] && aside_key[i][7:0] == op2.row) begin
        aside_match = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aside_valid <= '0;
      aside_head <= '0;
      aside_tail <= '0;
      aside_count <= '0;
      replay_busy <= 1'b0;
      replay_row_pending <= 1'b0;
    end else begin
      if (set_aside) begin
        aside_valid[aside_tail] <= 1'b1;
        aside_tail <= aside_tail + 1'b1;
      end
      if (replay_done) begin
        aside_valid[aside_head] <= 1'b0;
        aside_head <= aside_head + 1'b1;
      end
      aside_count <= aside_count + (AP+1)'(set_aside) - (AP+1)'(replay_done);
      // registered for timing: a replay chosen on a stale bit finds its row pending at compare and stays
      replay_row_pending <= pending[aside_key[aside_head][7:0]];
      if (select_replay) begin
        replay_busy <= 1'b1;
      end else if (op3_valid && op3.replay) begin
        replay_busy <= 1'b0;
      end
    end
  end

  // bucket held in the write-back buffer
  assign victim_match = victim_valid && (victim_row == op2.row) && (writeback_row[TAG_LSB +: 12] == op2.tag);

  // A lookup at the read register on a select cycle was at the macro read the cycle before, where it is compared
  // with the buffer here. Should the buffer be loaded in that cycle, writeback_busy holds the fill back at select
  // instead; should the buffer be freed, the fill waits one select more.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_ahead <= 1'b0;
    end else begin
      victim_ahead <= op1_valid && !op1.install && victim_valid && (victim_row == op1.row)
        && (writeback_row[TAG_LSB +: 12] == op1.tag);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_valid <= 1'b0;
    end else if (context_mode) begin
      victim_valid <= 1'b0;
    end else if (writeback_needed) begin
      victim_valid <= 1'b1;
    end else if ((install_write || victim_fill) && op3_victim) begin
      victim_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_needed) begin
      victim_row <= op3.row;
    end
  end

  always_ff @(posedge clk) begin
    if (set_aside) begin
      aside_slot[aside_tail] <= slot_next;
      aside_position[aside_tail] <= op3.position;
      aside_key[aside_tail] <= op3.key;
    end
  end

  // candidate window stage
  logic        near_valid;
  logic        near_miss;
  logic        near_writeback;
  logic [5:0]  near_slot;
  logic [7:0]  near_row;
  logic [11:0] near_old_tag;
  logic [11:0] near_tag;
  logic [31:0] near_position;
  logic [31:0] near_key;
  logic [32:0] near_limit;
  logic [7:0]  near_match;
  logic [2:0]  near_pointer;
  logic [31:0] near_old_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      near_valid <= 1'b0;
    end else begin
      near_valid <= commit_lookup || install_write;
    end
  end

  always_ff @(posedge clk) begin
    near_miss <= miss;
    near_writeback <= writeback_needed;
    near_slot <= (op3.install || op3.replay) ? op3.slot : slot_next;
    near_row <= op3.row;
    near_old_tag <= row_old[TAG_LSB +: 12];
    near_tag <= op3.tag;
    near_position <= op3.position;
    near_key <= op3.key;
    near_limit <= op3_limit;
    near_match <= row_write ? way_match : 8'd0;
    near_pointer <= pointer;
    near_old_position <= row_base[48*pointer +: 32];
  end

  // write-back buffer, loaded only on an eviction of a dirty row
  ldm_clock_gate u_writeback_gate (
    .clk(clk),
    .enable(writeback_needed),
    .test_enable(scan_en),
    .gclk(writeback_clock)
  );

  always_ff @(posedge writeback_clock) begin
    writeback_row <= row_old;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_beats <= 2'd0;
    end else if (writeback_needed) begin
      writeback_beats <= 2'd2;
    end else if (writeback_valid && writeback_ready) begin
      writeback_beats <= writeback_beats - 2'd1;
    end
  end

  assign writeback_busy = (writeback_beats != 2'd0) || writeback_needed || near_writeback;
  assign writeback_valid = (writeback_beats != 2'd0);
  assign writeback_data = (writeback_beats == 2'd2) ? writeback_row[255:0] : writeback_row[511:256];
  assign writeback_last = (writeback_beats == 2'd1);

  // memory requests: a probe for a miss, a write for an eviction
  logic [46:0] request_word;
  logic        request_push;
  logic [39:0] request_bucket_address;
  logic        request_head_valid;

  assign request_push = near_valid && (near_miss || near_writeback);
  assign request_bucket_address = table_address
    + {14'd0, near_miss ? near_tag : near_old_tag, near_row, 6'd0};

  ldm_fifo #(
    .WIDTH(47),
    .DEPTH(4)
  ) u_requests (
    .clk(clk),
    .rst_n(rst_n),
    .push(request_push),
    .push_data({near_writeback, request_bucket_address, near_slot}),
    .pop(request_valid && request_ready),
    .head_data(request_word),
    .head_valid(request_head_valid),
    .count(request_count)
  );

  assign request_valid = request_head_valid;
  assign request_write = request_word[46];
  assign request_address = request_word[45:6];
  assign request_tag = request_word[5:0];

  // candidates: check hash hits before the anchor and inside the distance
  logic [7:0][31:0] way_position;
  logic [7:0]       way_ok;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      way_position[w] = (3'(w) == near_pointer) ? near_old_position : sram_data[48*w +: 32];
      way_ok[w] = near_match[w] && (way_position[w] < near_position)
        && (near_limit[32] || (way_position[w] >= near_limit[31:0]));
    end
  end

  logic             order_valid;
  logic             order_miss;
  logic [5:0]       order_slot;
  logic [31:0]      order_position;
  logic [31:0]      order_key;
  logic [7:0]       order_ok;
  logic [7:0][7:0]  order_newer;
  logic [7:0][31:0] order_way_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_valid <= 1'b0;
    end else begin
      order_valid <= near_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (near_valid) begin
      order_miss <= near_miss;
      order_slot <= near_slot;
      order_position <= near_position;
      order_key <= near_key;
      order_ok <= way_ok;
      // newer[w][v]: way v was written after way w; age 0 is the way just below the insert pointer
      for (int w = 0; w < 8; w++) begin
        for (int v = 0; v < 8; v++) begin
          order_newer[w][v] <= ((near_pointer - 3'd1 - 3'(v)) < (near_pointer - 3'd1 - 3'(w)));
        end
      end
      order_way_position <= way_position;
    end
  end

  // newest first
  logic [7:0][3:0] way_rank;
  logic [3:0]      ok_count;

  always_comb begin
    ok_count = '0;
    for (int w = 0; w < 8; w++) begin
      ok_count = ok_count + 4'(order_ok[w]);
    end
    for (int w = 0; w < 8; w++) begin
      way_rank[w] = '0;
      for (int v = 0; v < 8; v++) begin
        if (order_ok[v] && order_newer[w][v]) begin
          way_rank[w] = way_rank[w] + 4'd1;
        end
      end
    end
  end

  // one-hot choice of the four newest
  // The order registers are read a cycle late, which the two-cycle cadence allows.
  logic            choose_valid;
  logic            choose_miss;
  logic [5:0]      choose_slot;
  logic [31:0]     choose_position;
  logic [31:0]     choose_key;
  logic [2:0]      choose_count;
  logic [3:0][7:0] choose_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      choose_valid <= 1'b0;
    end else begin
      choose_valid <= order_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (order_valid) begin
      choose_miss <= order_miss;
      choose_slot <= order_slot;
      choose_position <= order_position;
      choose_key <= order_key;
      choose_count <= (ok_count > 4'd4) ? 3'd4 : ok_count[2:0];
      for (int k = 0; k < 4; k++) begin
        for (int w = 0; w < 8; w++) begin
          choose_select[k][w] <= order_ok[w] && (way_rank[w] == 4'(k));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= choose_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (choose_valid) begin
      result_slot <= choose_slot;
      result_miss <= choose_miss;
      result_count <= choose_count;
      result_position <= choose_position;
      result_key <= choose_key;
      for (int k = 0; k < 4; k++) begin
        result_candidate[k] <= '0;
        for (int w = 0; w < 8; w++) begin
          if (choose_select[k][w]) begin
            result_candidate[k] <= order_way_position[w];
          end
        end
      end
    end
  end

  assign idle = !op1_valid && !op2_valid && !op3_valid && !near_valid && !order_valid && !choose_valid && !result_valid
    && (request_count == 3'd0) && !writeback_busy && !install_busy && (lookups_in_flight == 4'd0)
    && (aside_count == '0);

endmodule
