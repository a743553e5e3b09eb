module ldm_lane #(
  parameter int ENTRIES = 3,
  parameter int PORTS = 1
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  input  logic                          alloc,
  input  logic [5:0]                    alloc_slot,
  input  logic [8:0]                    alloc_line,
  input  logic [4:0]                    alloc_byte,
  input  logic [4:0]                    alloc_offset,
  input  logic [6:0]                    alloc_limit,
  input  logic [1:0]                    alloc_last,
  input  logic [5:0]                    alloc_rotate,
  output logic                          free,

  input  logic [PORTS-1:0]              beat_valid,
  input  logic [PORTS-1:0][5:0]         beat_slot,
  input  logic [PORTS-1:0][255:0]       beat_data,

  output logic [ENTRIES-1:0][1:0]       req_valid,
  output logic [ENTRIES-1:0][1:0][8:0]  req_line,
  output logic [ENTRIES-1:0][1:0][8:0]  req_line_new,
  output logic [ENTRIES-1:0][1:0]       req_line_step,
  output logic [ENTRIES-1:0][1:0]       req_next_valid,
  output logic [ENTRIES-1:0][1:0][8:0]  req_next_line,
  input  logic [ENTRIES-1:0][1:0]       req_taken,
  input  logic [ENTRIES-1:0][1:0]       rsp_taken,
  input  logic [1:0][255:0]             rsp_data,

  output logic                          res_valid,
  input  logic                          res_pop,
  output logic [5:0]                    res_slot,
  output logic [6:0]                    res_length
);

  localparam int QUEUE = 4;
  localparam int ENTRY_BITS = (ENTRIES > 1) ? $clog2(ENTRIES) : 1;
  localparam int WINDOW_BYTES = 35;

  logic [ENTRIES-1:0]        busy;
  logic [ENTRIES-1:0]        ready_high;
  logic [ENTRIES-1:0]        ready_soon;
  logic [ENTRIES-1:0]        entry_alloc;
  logic [ENTRIES-1:0]        entry_retire;
  logic [ENTRIES-1:0][5:0]   entry_slot;
  logic [ENTRIES-1:0][4:0]   entry_offset;
  logic [ENTRIES-1:0][6:0]   entry_limit;
  logic [ENTRIES-1:0][5:0]   entry_rotate;
  logic [ENTRIES-1:0][511:0] entry_anchor;
  logic [ENTRIES-1:0][255:0] entry_low;
  logic [ENTRIES-1:0][255:0] entry_high;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    ldm_lane_entry #(
      .PORTS(PORTS)
    ) u_entry (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .alloc(entry_alloc[e]),
      .alloc_slot(alloc_slot),
      .alloc_line(alloc_line),
      .alloc_byte(alloc_byte),
      .alloc_offset(alloc_offset),
      .alloc_limit(alloc_limit),
      .alloc_last(alloc_last),
      .alloc_rotate(alloc_rotate),
      .retire(entry_retire[e]),
      .beat_valid(beat_valid),
      .beat_slot(beat_slot),
      .beat_data(beat_data),
      .req_valid(req_valid[e]),
      .req_line(req_line[e]),
      .req_line_new(req_line_new[e]),
      .req_line_step(req_line_step[e]),
      .req_next_valid(req_next_valid[e]),
      .req_next_line(req_next_line[e]),
      .req_taken(req_taken[e]),
      .rsp_taken(rsp_taken[e]),
      .rsp_data(rsp_data),
      .busy(busy[e]),
      .ready_high(ready_high[e]),
      .ready_soon(ready_soon[e]),
      .slot(entry_slot[e]),
      .offset(entry_offset[e]),
      .limit(entry_limit[e]),
      .rotate(entry_rotate[e]),
      .anchor(entry_anchor[e]),
      .beat_low(entry_low[e]),
      .beat_high(entry_high[e])
    );
  end

  // issue: the low half of an entry is chosen a cycle ahead, so the align stage selects from flops
  logic                       low;
  logic                       high;
  logic [ENTRIES-1:0]         current;
  logic [ENTRY_BITS-1:0]      issue_pointer;
  logic [2:0]                 in_flight;
  logic [2:0]                 queued;
  logic [ENTRIES-1:0]         eligible;
  logic [0:0][ENTRIES-1:0]    next_grant;
  logic [0:0]                 next_found;
  logic [0:0][ENTRY_BITS-1:0] next_index;
  logic                       issue_high;
  logic                       decide;
  logic                       room;

  assign eligible = ready_soon & ~((low || high) ? current : '0);

  ldm_lane_pick #(
    .WIDTH(ENTRIES),
    .PICKS(1),
    .INDEX_BITS(ENTRY_BITS)
  ) u_issue_pick (
    .request(eligible),
    .pointer(issue_pointer),
    .grant(next_grant),
    .granted(next_found),
    .index(next_index)
  );

  assign issue_high = high && |(ready_high & current);
  assign entry_retire = issue_high ? current : '0;
  assign decide = next_found[0] && !low && (!high || issue_high) && room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low <= 1'b0;
      high <= 1'b0;
      issue_pointer <= '0;
    end else begin
      low <= decide;
      high <= low || (high && !issue_high);
      if (decide) begin
        issue_pointer <= (next_index[0] == ENTRY_BITS'(ENTRIES - 1)) ? '0 : next_index[0] + 1'b1;
      end
    end
  end

  // rotation for the next align: the entry's own for the low half, with the 32-byte step flipped for the high half
  logic [1:0] amount;
  logic [5:0] next_rotate;

  always_comb begin
    next_rotate = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (next_grant[0][e]) begin
        next_rotate = next_rotate | entry_rotate[e];
      end
    end
  end

  // The issue registers load through their own clock gate, so the late decision reaches an enable and no data
  // input. Each select of the align and compare stages is copied per group of bytes and the copies load alike,
  // to keep every select bit under about 64 multiplexer inputs. Synthesis must keep the copies apart.
  logic                         gclk_issue;
  logic [7:0][ENTRIES-1:0]      anchor_owner;
  logic [3:0][ENTRIES-1:0][1:0] candidate_pick;
  logic [7:0]                   shift_eight;
  logic [7:0]                   shift_sixteen;
  logic [4:0]                   shift_thirty_two;
  logic [4:0]                   shift_four;

  ldm_clock_gate u_gate_issue (
    .clk(clk),
    .enable(decide || low),
    .test_enable(scan_en),
    .gclk(gclk_issue)
  );

  always_ff @(posedge gclk_issue) begin
    if (low) begin
      for (int g = 0; g < 4; g++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          candidate_pick[g][e] <= {candidate_pick[g][e][0], 1'b0};
        end
      end
      for (int g = 0; g < 5; g++) begin
        shift_thirty_two[g] <= !shift_thirty_two[g];
      end
    end else begin
      current <= next_grant[0];
      amount <= next_rotate[1:0];
      for (int g = 0; g < 8; g++) begin
        anchor_owner[g] <= next_grant[0];
        shift_eight[g] <= next_rotate[3];
        shift_sixteen[g] <= next_rotate[4];
      end
      for (int g = 0; g < 4; g++) begin
        for (int e = 0; e < ENTRIES; e++) begin
          candidate_pick[g][e] <= {1'b0, next_grant[0][e]};
        end
      end
      for (int g = 0; g < 5; g++) begin
        shift_thirty_two[g] <= next_rotate[5];
        shift_four[g] <= next_rotate[2];
      end
    end
  end

  // allocation: a retiring entry can be taken again in the same cycle
  logic [ENTRIES-1:0] vacant;
  logic [ENTRIES-1:0] lowest_vacant;

  assign vacant = ~busy | entry_retire;
  assign lowest_vacant = vacant & (~vacant + 1'b1);
  assign free = |vacant;
  assign entry_alloc = alloc ? lowest_vacant : '0;

  // align
  logic          half;
  logic [5:0]    select_slot;
  logic [4:0]    select_offset;
  logic [6:0]    select_limit;
  logic [511:0]  select_anchor;
  logic [255:0]  select_candidate;
  logic [511:0]  rotated_eight;
  logic [511:0]  rotated_sixteen;
  logic [311:0]  rotated_thirty_two;
  logic [279:0]  window;
  logic          align_valid;
  logic          align_half;
  logic [5:0]    align_slot;
  logic [4:0]    align_offset;
  logic [31:0]   align_below;
  logic [31:0]   align_beyond;
  logic [279:0]  align_window;
  logic [8:0]    fine_two;
  logic [7:0]    fine_one;
  logic [255:0]  align_candidate;
  logic          gclk_align;

  assign half = !low;

  always_comb begin
    select_slot = '0;
    select_offset = '0;
    select_limit = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (current[e]) begin
        select_slot = select_slot | entry_slot[e];
        select_offset = select_offset | entry_offset[e];
        select_limit = select_limit | entry_limit[e];
      end
    end
  end

  always_comb begin
    select_anchor = '0;
    select_candidate = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      for (int j = 0; j < 64; j++) begin
        if (anchor_owner[j/8][e]) begin
          select_anchor[8*j +: 8] = select_anchor[8*j +: 8] | entry_anchor[e][8*j +: 8];
        end
      end
      for (int x = 0; x < 32; x++) begin
        if (candidate_pick[x/8][e][0]) begin
          select_candidate[8*x +: 8] = select_candidate[8*x +: 8] | entry_low[e][8*x +: 8];
        end
        if (candidate_pick[x/8][e][1]) begin
          select_candidate[8*x +: 8] = select_candidate[8*x +: 8] | entry_high[e][8*x +: 8];
        end
      end
    end
  end

  // the rotation is split: whole 4-byte steps here, the last 0..3 bytes in the compare stage

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      rotated_eight[8*j +: 8] = shift_eight[j/8] ? select_anchor[8*((j + 8) % 64) +: 8] : select_anchor[8*j +: 8];
    end
    for (int j = 0; j < 64; j++) begin
      rotated_sixteen[8*j +: 8] = shift_sixteen[j/8] ? rotated_eight[8*((j + 16) % 64) +: 8] : rotated_eight[8*j +: 8];
    end
    for (int w = 0; w < WINDOW_BYTES + 4; w++) begin
      rotated_thirty_two[8*w +: 8] = shift_thirty_two[w/8] ? rotated_sixteen[8*((w + 32) % 64) +: 8]
                                                           : rotated_sixteen[8*w +: 8];
    end
    for (int w = 0; w < WINDOW_BYTES; w++) begin
      window[8*w +: 8] = shift_four[w/8] ? rotated_thirty_two[8*(w + 4) +: 8] : rotated_thirty_two[8*w +: 8];
    end
  end

  ldm_clock_gate u_gate_align (
    .clk(clk),
    .enable(low || issue_high),
    .test_enable(scan_en),
    .gclk(gclk_align)
  );

  always_ff @(posedge gclk_align) begin
    align_window <= window;
    align_candidate <= select_candidate;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= low || issue_high;
    end
  end

  always_ff @(posedge clk) begin
    align_half <= half;
    fine_two <= {9{amount[1]}};
    fine_one <= {8{amount[0]}};
    align_slot <= select_slot;
    align_offset <= select_offset;
  end

  // positions below the offset count as equal, those at or above the limit as different
  always_ff @(posedge clk) begin
    for (int x = 0; x < 32; x++) begin
      align_below[x] <= !half && (5'(x) < select_offset);
      align_beyond[x] <= {1'b0, half, 5'(x)} >= select_limit;
    end
  end

  // compare
  logic [255:0] aligned;
  logic [31:0]  equal;
  logic        compare_valid;
  logic        compare_half;
  logic [5:0]  compare_slot;
  logic [4:0]  compare_offset;
  logic [31:0] compare_equal;

  logic [263:0] shifted_two;

  always_comb begin
    for (int j = 0; j < 33; j++) begin
      shifted_two[8*j +: 8] = fine_two[j/4] ? align_window[8*(j + 2) +: 8] : align_window[8*j +: 8];
    end
    for (int x = 0; x < 32; x++) begin
      aligned[8*x +: 8] = fine_one[x/4] ? shifted_two[8*(x + 1) +: 8] : shifted_two[8*x +: 8];
    end
  end

  always_comb begin
    for (int x = 0; x < 32; x++) begin
      equal[x] = align_below[x] || (!align_beyond[x] && (aligned[8*x +: 8] == align_candidate[8*x +: 8]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= align_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_half <= align_half;
    compare_slot <= align_slot;
    compare_offset <= align_offset;
    compare_equal <= equal;
  end

  // count leading equal bytes
  logic [5:0] ones;
  logic [5:0] low_ones;
  logic       total_valid;
  logic [6:0] total;
  logic [5:0] total_slot;
  logic [4:0] total_offset;

  // leading ones by groups of four bits, so the depth stays logarithmic
  logic [7:0]      group_full;
  logic [7:0]      group_first;
  logic [7:0][1:0] group_zero;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_full[g] = &compare_equal[4*g +: 4];
      group_zero[g] = !compare_equal[4*g] ? 2'd0
                    : (!compare_equal[4*g+1] ? 2'd1 : (!compare_equal[4*g+2] ? 2'd2 : 2'd3));
      group_first[g] = !group_full[g] && ((group_full | ~((8'd1 << g) - 8'd1)) == 8'hFF);
    end
    ones = (&group_full) ? 6'd32 : 6'd0;
    for (int g = 0; g < 8; g++) begin
      if (group_first[g]) begin
        ones = ones | {1'b0, 3'(g), group_zero[g]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= compare_valid && compare_half;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid && !compare_half) begin
      low_ones <= ones;
    end
    total <= low_ones[5] ? 7'(ones) + 7'd32 : 7'(low_ones);
    total_slot <= compare_slot;
    total_offset <= compare_offset;
  end

  // result queue
  logic [QUEUE-1:0][5:0] queue_slot;
  logic [QUEUE-1:0][6:0] queue_length;
  logic [1:0]            head;
  logic [1:0]            tail;
  logic [2:0]            flight_kept;
  logic [2:0]            committed_kept;

  assign flight_kept = in_flight - 3'(total_valid);
  assign committed_kept = in_flight + queued - 3'(res_pop);

  always_ff @(posedge clk) begin
    if (total_valid) begin
      queue_slot[tail] <= total_slot;
      queue_length[tail] <= total - 7'(total_offset);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      queued <= '0;
      in_flight <= '0;
    end else begin
      if (total_valid) begin
        tail <= tail + 2'd1;
      end
      if (res_pop) begin
        head <= head + 2'd1;
      end
      queued <= queued + 3'(total_valid) - 3'(res_pop);
      in_flight <= decide ? flight_kept + 3'd1 : flight_kept;
    end
  end

  // credit check of the next decision, with this decision applied last
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b1;
    end else begin
      room <= decide ? (committed_kept < 3'(QUEUE - 1)) : (committed_kept < 3'(QUEUE));
    end
  end

  assign res_valid = queued != 3'd0;
  assign res_slot = queue_slot[head];
  assign res_length = queue_length[head];

endmodule
