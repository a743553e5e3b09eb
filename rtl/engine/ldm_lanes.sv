module ldm_lanes #(
  parameter int LANES = 4,
  parameter int ENTRIES = 3,
  parameter int PORTS = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic [PORTS-1:0]        start_valid,
  output logic [PORTS-1:0]        start_ready,
  input  logic [PORTS-1:0][5:0]   start_slot,
  input  logic [PORTS-1:0][8:0]   start_line,
  input  logic [PORTS-1:0][4:0]   start_byte,
  input  logic [PORTS-1:0][4:0]   start_offset,
  input  logic [PORTS-1:0][6:0]   start_avail,

  input  logic [PORTS-1:0]        beat_valid,
  input  logic [PORTS-1:0][5:0]   beat_slot,
  input  logic [PORTS-1:0][255:0] beat_data,

  output logic [1:0]              hist_req_valid,
  input  logic [1:0]              hist_req_ready,
  output logic [1:0][8:0]         hist_req_line,
  input  logic [1:0]              hist_rsp_valid,
  input  logic [1:0][255:0]       hist_rsp_data,

  output logic [PORTS-1:0]        res_valid,
  input  logic [PORTS-1:0]        res_ready,
  output logic [PORTS-1:0][5:0]   res_slot,
  output logic [PORTS-1:0][6:0]   res_length
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int TOTAL = LANES * ENTRIES;
  localparam int DEPTH = 4;

  // start fields
  logic [PORTS-1:0][6:0] start_limit;
  logic [PORTS-1:0][1:0] start_last;
  logic [PORTS-1:0][5:0] start_rotate;
  logic [PORTS-1:0]      start_middle;

  // the limit is min(offset + avail, 64), and line 2 is needed when the anchor bytes reach past line 1
  always_comb begin
    logic [6:0] end_byte;
    logic [6:0] reach;
    for (int k = 0; k < PORTS; k++) begin
      end_byte = 7'(start_offset[k]) + start_avail[k];
      reach = 7'(start_byte[k]) + start_avail[k];
      start_limit[k] = end_byte[6] ? 7'd64 : end_byte;
      start_middle[k] = reach > 7'd32;
      start_last[k] = ((reach > 7'd64) && (start_byte[k] > start_offset[k])) ? 2'd2 : (start_middle[k] ? 2'd1 : 2'd0);
      start_rotate[k] = {start_line[k][0], start_byte[k]} - {1'b0, start_offset[k]};
    end
  end

  // lane assignment
  logic [LANES-1:0]                lane_free;
  logic [PORTS-1:0][LANES-1:0]     start_grant;
  logic [PORTS-1:0][LANE_BITS-1:0] start_index;
  logic [LANE_BITS-1:0]            start_pointer;

  ldm_lane_pick #(
    .WIDTH(LANES),
    .PICKS(PORTS),
    .INDEX_BITS(LANE_BITS)
  ) u_start_pick (
    .request(lane_free),
    .pointer(start_pointer),
    .grant(start_grant),
    .granted(start_ready),
    .index(start_index)
  );

  logic [LANES-1:0]      lane_alloc;
  logic [LANES-1:0][5:0] lane_slot;
  logic [LANES-1:0][8:0] lane_line;
  logic [LANES-1:0][4:0] lane_byte;
  logic [LANES-1:0][4:0] lane_offset;
  logic [LANES-1:0][6:0] lane_limit;
  logic [LANES-1:0][1:0] lane_last;
  logic [LANES-1:0][5:0] lane_rotate;

  always_comb begin
    lane_alloc = '0;
    lane_slot = '0;
    lane_line = '0;
    lane_byte = '0;
    lane_offset = '0;
    lane_limit = '0;
    lane_last = '0;
    lane_rotate = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < PORTS; k++) begin
        if (start_grant[k][l] && start_valid[k]) begin
          lane_alloc[l] = 1'b1;
          lane_slot[l] = lane_slot[l] | start_slot[k];
          lane_line[l] = lane_line[l] | start_line[k];
          lane_byte[l] = lane_byte[l] | start_byte[k];
          lane_offset[l] = lane_offset[l] | start_offset[k];
          lane_limit[l] = lane_limit[l] | start_limit[k];
          lane_last[l] = lane_last[l] | start_last[k];
          lane_rotate[l] = lane_rotate[l] | start_rotate[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pointer <= '0;
    end else begin
      for (int k = 0; k < PORTS; k++) begin
        if (start_valid[k] && start_ready[k]) begin
          start_pointer <= (start_index[k] == LANE_BITS'(LANES - 1)) ? '0 : start_index[k] + 1'b1;
        end
      end
    end
  end

  // candidate beats are registered once before they reach the lanes
  logic [PORTS-1:0]        beat_held;
  logic [PORTS-1:0][5:0]   beat_held_slot;
  logic [PORTS-1:0][255:0] beat_held_data;

  for (genvar k = 0; k < PORTS; k++) begin : g_beat
    logic         gclk_beat;
    logic         held_valid;
    logic [5:0]   held_slot;
    logic [255:0] held;

    ldm_clock_gate u_gate_beat (
      .clk(clk),
      .enable(beat_valid[k]),
      .test_enable(scan_en),
      .gclk(gclk_beat)
    );

    always_ff @(posedge gclk_beat) begin
      held <= beat_data[k];
    end

    always_ff @(posedge clk) begin
      held_slot <= beat_slot[k];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held_valid <= 1'b0;
      end else begin
        held_valid <= beat_valid[k];
      end
    end

    assign beat_held[k] = held_valid;
    assign beat_held_slot[k] = held_slot;
    assign beat_held_data[k] = held;
  end

  // lanes
  logic [LANES-1:0][ENTRIES-1:0][1:0]      lane_req_valid;
  logic [LANES-1:0][ENTRIES-1:0][1:0][8:0] lane_req_line;
  logic [LANES-1:0][ENTRIES-1:0][1:0][8:0] lane_req_line_new;
  logic [LANES-1:0][ENTRIES-1:0][1:0]      lane_req_line_step;
  logic [LANES-1:0][ENTRIES-1:0][1:0]      lane_req_next_valid;
  logic [LANES-1:0][ENTRIES-1:0][1:0][8:0] lane_req_next_line;
  logic [LANES-1:0][ENTRIES-1:0][1:0]      lane_req_taken;
  logic [LANES-1:0][ENTRIES-1:0][1:0]      lane_rsp_taken;
  logic [LANES-1:0]                        lane_res_valid;
  logic [LANES-1:0]                        lane_res_pop;
  logic [LANES-1:0][5:0]                   lane_res_slot;
  logic [LANES-1:0][6:0]                   lane_res_length;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    ldm_lane #(
      .ENTRIES(ENTRIES),
      .PORTS(PORTS)
    ) u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .alloc(lane_alloc[l]),
      .alloc_slot(lane_slot[l]),
      .alloc_line(lane_line[l]),
      .alloc_byte(lane_byte[l]),
      .alloc_offset(lane_offset[l]),
      .alloc_limit(lane_limit[l]),
      .alloc_last(lane_last[l]),
      .alloc_rotate(lane_rotate[l]),
      .free(lane_free[l]),
      .beat_valid(beat_held),
      .beat_slot(beat_held_slot),
      .beat_data(beat_held_data),
      .req_valid(lane_req_valid[l]),
      .req_line(lane_req_line[l]),
      .req_line_new(lane_req_line_new[l]),
      .req_line_step(lane_req_line_step[l]),
      .req_next_valid(lane_req_next_valid[l]),
      .req_next_line(lane_req_next_line[l]),
      .req_taken(lane_req_taken[l]),
      .rsp_taken(lane_rsp_taken[l]),
      .rsp_data(hist_rsp_data),
      .res_valid(lane_res_valid[l]),
      .res_pop(lane_res_pop[l]),
      .res_slot(lane_res_slot[l]),
      .res_length(lane_res_length[l])
    );
  end

  // history ports: one line a cycle each, from a registered offer that is held until it is taken. Every
  // entry that waits for the offered line is served by the same read. The next offer is picked a cycle ahead
  // among the entries' lines and the lines of the starts taken this cycle. An entry that the current offer
  // serves competes with the line it will ask for next, so line 2 can follow line 0 at once.
  localparam int CHOICES = TOTAL + PORTS;
  localparam int CHOICE_BITS = $clog2(CHOICES);

  localparam int START_BITS = (PORTS > 1) ? $clog2(PORTS) : 1;
  localparam int ENTRY_INDEX_BITS = (TOTAL > 1) ? $clog2(TOTAL) : 1;

  for (genvar p = 0; p < 2; p++) begin : g_hist
    logic [TOTAL-1:0]                    want;
    logic [TOTAL-1:0]                    same;
    logic [TOTAL-1:0]                    share;
    logic [TOTAL-1:0]                    choice;
    logic [TOTAL-1:0][8:0]               choice_line;
    logic [TOTAL-1:0]                    choice_above;
    logic [PORTS-1:0]                    start_choice;
    logic [PORTS-1:0][8:0]               start_choice_line;
    logic [PORTS-1:0]                    start_above;
    logic [1:0]                          entry_found;
    logic [1:0][8:0]                     entry_line;
    logic [1:0][ENTRY_INDEX_BITS-1:0]    entry_index;
    logic [1:0][TOTAL-1:0]               entry_grant;
    logic [1:0][PORTS-1:0]               start_won_grant;
    logic [TOTAL-1:0]                    win_entries;
    logic [PORTS-1:0]                    win_starts;
    logic [TOTAL-1:0][8:0]               line_new;
    logic [TOTAL-1:0]                    line_step;
    logic [TOTAL-1:0][8:0]               line_far;
    logic [TOTAL-1:0][TOTAL-1:0]         match_entry;
    logic [TOTAL-1:0][PORTS-1:0]         match_start;
    logic                                offer_valid_next;
    logic [TOTAL-1:0]                    same_next;
    logic [1:0]                          start_found;
    logic [1:0][8:0]                     start_won_line;
    logic [1:0][START_BITS-1:0]          start_won_index;
    logic                                win_found;
    logic [CHOICE_BITS-1:0]              win_index;
    logic [CHOICE_BITS-1:0]              last_winner;
    logic [8:0]                          win_line;
    logic                                accept;
    logic                                pop;
    logic                                load;
    logic [2:0]                          count_after;
    logic [DEPTH-1:0][TOTAL-1:0]         pending;
    logic [TOTAL-1:0]                    head_mask;
    logic [1:0]                          head;
    logic [1:0]                          tail;
    logic [2:0]                          count;
    logic                                offer_valid;
    logic [8:0]                          offer_line;

    assign hist_req_valid[p] = offer_valid;
    assign hist_req_line[p] = offer_line;
    assign accept = offer_valid && hist_req_ready[p];
    assign pop = hist_rsp_valid[p];

    always_comb begin
      for (int l = 0; l < LANES; l++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          want[l*ENTRIES+e] = lane_req_valid[l][e][p];
          line_new[l*ENTRIES+e] = lane_req_line_new[l][e][p];
          line_step[l*ENTRIES+e] = lane_req_line_step[l][e][p];
          line_far[l*ENTRIES+e] = lane_req_next_line[l][e][p];
          choice[l*ENTRIES+e] = same[l*ENTRIES+e] ? lane_req_next_valid[l][e][p] : lane_req_valid[l][e][p];
          choice_line[l*ENTRIES+e] = same[l*ENTRIES+e] ? lane_req_next_line[l][e][p] : lane_req_line[l][e][p];
        end
      end
      for (int i = 0; i < TOTAL; i++) begin
        choice_above[i] = CHOICE_BITS'(i) > last_winner;
      end
      for (int k = 0; k < PORTS; k++) begin
        start_choice[k] = start_valid[k] && start_ready[k] && ((int'(start_line[k][0]) == p) || start_middle[k]);
        start_choice_line[k] = (int'(start_line[k][0]) == p) ? start_line[k] : start_line[k] + 9'd1;
        start_above[k] = CHOICE_BITS'(TOTAL + k) > last_winner;
      end
    end

    assign share = want & same;

    ldm_lane_choose #(
      .WIDTH(TOTAL),
      .BITS(9),
      .INDEX_BITS(ENTRY_INDEX_BITS)
    ) u_choose (
      .request(choice),
      .above(choice_above),
      .data(choice_line),
      .found(entry_found),
      .choice(entry_line),
      .index(entry_index)
    );

    ldm_lane_choose #(
      .WIDTH(PORTS),
      .BITS(9),
      .INDEX_BITS(START_BITS)
    ) u_choose_start (
      .request(start_choice),
      .above(start_above),
      .data(start_choice_line),
      .found(start_found),
      .choice(start_won_line),
      .index(start_won_index)
    );

    // the same pick as one-hot winners, each from its own lower requests, for the compares below
    always_comb begin
      for (int i = 0; i < TOTAL; i++) begin
        entry_grant[0][i] = choice[i] && choice_above[i]
                            && !(|(choice & choice_above & ((TOTAL'(1) << i) - TOTAL'(1))));
        entry_grant[1][i] = choice[i] && !(|(choice & ((TOTAL'(1) << i) - TOTAL'(1))));
      end
      for (int k = 0; k < PORTS; k++) begin
        start_won_grant[0][k] = start_choice[k] && start_above[k]
                                && !(|(start_choice & start_above & ((PORTS'(1) << k) - PORTS'(1))));
        start_won_grant[1][k] = start_choice[k] && !(|(start_choice & ((PORTS'(1) << k) - PORTS'(1))));
      end
    end

    // the starts have the highest indexes, so they join the round robin at its root, where their late
    // fields (an adder on the inputs) pass the fewest gates
    always_comb begin
      win_found = entry_found[1] || start_found[1];
      win_entries = '0;
      win_starts = '0;
      if (entry_found[0]) begin
        win_line = entry_line[0];
        win_index = CHOICE_BITS'(entry_index[0]);
        win_entries = entry_grant[0];
      end else if (start_found[0]) begin
        win_line = start_won_line[0];
        win_index = CHOICE_BITS'(TOTAL) + CHOICE_BITS'(start_won_index[0]);
        win_starts = start_won_grant[0];
      end else if (entry_found[1]) begin
        win_line = entry_line[1];
        win_index = CHOICE_BITS'(entry_index[1]);
        win_entries = entry_grant[1];
      end else begin
        win_line = start_won_line[1];
        win_index = CHOICE_BITS'(TOTAL) + CHOICE_BITS'(start_won_index[1]);
        win_starts = start_won_grant[1];
      end
    end

    // same marks the entries whose line is on offer. It is registered from the compares of each entry's next
    // line with every leaf of the pick, selected by the one-hot winner, so no compare stands in front of the pick.
    assign offer_valid_next = win_found && (count_after < 3'(DEPTH));

    always_comb begin
      for (int i = 0; i < TOTAL; i++) begin
        for (int j = 0; j < TOTAL; j++) begin
          match_entry[i][j] = line_step[i] ? (line_far[i] == choice_line[j]) : (line_new[i] == choice_line[j]);
        end
        for (int k = 0; k < PORTS; k++) begin
          match_start[i][k] = line_step[i] ? (line_far[i] == start_choice_line[k])
                                           : (line_new[i] == start_choice_line[k]);
        end
        if (load) begin
          same_next[i] = offer_valid_next && (|(win_entries & match_entry[i]) || |(win_starts & match_start[i]));
        end else begin
          same_next[i] = offer_valid && (line_new[i] == offer_line);
        end
      end
    end

    assign count_after = count + 3'(accept) - 3'(pop);
    assign load = !offer_valid || hist_req_ready[p];

    for (genvar l = 0; l < LANES; l++) begin : g_lane_mark
      for (genvar e = 0; e < ENTRIES; e++) begin : g_entry_mark
        assign lane_req_taken[l][e][p] = accept && share[l*ENTRIES+e];
        assign lane_rsp_taken[l][e][p] = pop && head_mask[l*ENTRIES+e];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        offer_valid <= 1'b0;
        same <= '0;
        last_winner <= '0;
        head <= '0;
        tail <= '0;
        count <= '0;
      end else begin
        same <= same_next;
        if (load) begin
          offer_valid <= offer_valid_next;
          if (win_found) begin
            last_winner <= win_index;
          end
        end
        if (accept) begin
          tail <= tail + 2'd1;
        end
        if (pop) begin
          head <= head + 2'd1;
        end
        count <= count_after;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        offer_line <= win_line;
      end
      if (accept) begin
        pending[tail] <= share;
      end
      if (count == 3'(pop)) begin
        head_mask <= share;
      end else if (pop) begin
        head_mask <= pending[head + 2'd1];
      end
    end
  end

  // results: each port has an output register, loaded from the next lane in turn when it is empty or taken
  logic [PORTS-1:0][LANES-1:0]     res_grant;
  logic [PORTS-1:0]                res_found;
  logic [PORTS-1:0][LANE_BITS-1:0] res_index;
  logic [LANE_BITS-1:0]            res_pointer;
  logic [PORTS-1:0]                res_open;
  logic [PORTS-1:0][LANES-1:0]     res_take;
  logic [PORTS-1:0][LANE_BITS-1:0] res_take_index;
  logic [PORTS-1:0]                res_load;

  ldm_lane_pick #(
    .WIDTH(LANES),
    .PICKS(PORTS),
    .INDEX_BITS(LANE_BITS)
  ) u_result_pick (
    .request(lane_res_valid),
    .pointer(res_pointer),
    .grant(res_grant),
    .granted(res_found),
    .index(res_index)
  );

  assign res_open = ~res_valid | res_ready;

  // the n-th open port takes the n-th pick
  always_comb begin
    int rank;
    rank = 0;
    res_take = '0;
    res_take_index = '0;
    res_load = '0;
    for (int k = 0; k < PORTS; k++) begin
      if (res_open[k]) begin
        for (int n = 0; n < PORTS; n++) begin
          if (n == rank) begin
            res_take[k] = res_grant[n];
            res_take_index[k] = res_index[n];
            res_load[k] = res_found[n];
          end
        end
        rank = rank + 1;
      end
    end
  end

  always_comb begin
    lane_res_pop = '0;
    for (int k = 0; k < PORTS; k++) begin
      lane_res_pop = lane_res_pop | res_take[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= '0;
      res_pointer <= '0;
    end else begin
      for (int k = 0; k < PORTS; k++) begin
        if (res_open[k]) begin
          res_valid[k] <= res_load[k];
        end
        if (res_load[k]) begin
          res_pointer <= (res_take_index[k] == LANE_BITS'(LANES - 1)) ? '0 : res_take_index[k] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < PORTS; k++) begin
      if (res_load[k]) begin
        for (int l = 0; l < LANES; l++) begin
          if (res_take[k][l]) begin
            res_slot[k] <= lane_res_slot[l];
            res_length[k] <= lane_res_length[l];
          end
        end
      end
    end
  end

endmodule
