module ldm_front (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [31:0]       anchor_mask,

  // stream state
  input  logic              load,
  input  logic [31:0]       load_position,
  input  logic [31:0]       load_hash,
  input  logic              line_load,
  input  logic [255:0]      line_load_data,
  output logic [31:0]       position,
  output logic [31:0]       hash,
  output logic              idle,

  // input beats
  input  logic              take_enable,
  input  logic              head_valid,
  input  logic [63:0]       head_data,
  input  logic [3:0]        head_count,
  input  logic              head_last,
  output logic              head_pop,

  // oldest unretired anchor held by the tracker
  input  logic              oldest_valid,
  input  logic [9:0]        oldest_line,

  // history line writes, one port for each bank pair
  output logic [1:0]        line_write,
  output logic [1:0][7:0]   line_row,
  output logic [1:0][255:0] line_data,

  // anchor queue, read at an offset from its head by the slice
  input  logic [3:0]        queue_offset,
  output logic              queue_valid,
  output logic              queue_resolved,
  output logic [31:0]       queue_position,
  output logic [31:0]       queue_key,
  output logic [6:0]        queue_available,
  input  logic              queue_pop,

  output logic              anchor_drop
);

  localparam int QUEUE_DEPTH = 16;

  logic       queue_head_valid;
  logic [9:0] queue_head_line;

  // window limit: the next three beats may not reach the line of the oldest anchor 512 lines on
  logic       window_ok;
  logic [9:0] reach_line;
  logic [9:0] limit_line;
  logic       limit_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit_valid <= 1'b0;
      window_ok <= 1'b0;
    end else begin
      limit_valid <= oldest_valid || queue_head_valid;
      window_ok <= !limit_valid || ((reach_line - limit_line) < 10'd512);
    end
  end

  always_ff @(posedge clk) begin
    reach_line <= 10'((position[14:0] + 15'd23) >> 5);
    limit_line <= oldest_valid ? oldest_line : queue_head_line;
  end

  assign head_pop = take_enable && head_valid && window_ok;

  // beat register
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [3:0]  beat_count;
  logic        beat_last;
  logic [31:0] beat_position;
  logic        beat_complete;
  logic        beat_wraps;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      position <= '0;
    end else begin
      beat_valid <= head_pop;
      if (load) begin
        position <= load_position;
      end else if (head_pop) begin
        position <= position + 32'(head_count);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop) begin
      beat_data <= head_data;
      beat_count <= head_count;
      beat_last <= head_last;
      beat_position <= position;
      beat_complete <= (6'(position[4:0]) + 6'(head_count)) >= 6'd32;
      beat_wraps <= (6'(position[4:0]) + 6'(head_count)) > 6'd32;
    end
  end

  // gear terms: step j of a beat adds x[j] = (x[j-1] << 1) ^ G(b[j])
  logic [7:0][31:0] gear;
  logic [7:0][31:0] gear_sum;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      gear[j] = {4{beat_data[8*j +: 8]}} ^ 32'h9E3779B9;
    end
  end

  always_comb begin
    logic [31:0] sum;
    sum = '0;
    for (int j = 0; j < 8; j++) begin
      sum = {sum[30:0], 1'b0} ^ gear[j];
      gear_sum[j] = sum;
    end
  end

  // line assembly
  logic [31:0][7:0] line_buffer;
  logic [31:0][7:0] line_current;
  logic [31:0][7:0] line_next;
  logic [4:0]       line_offset;
  logic             line_complete;
  logic             line_wraps;
  logic [8:0]       line_index;
  logic [8:0]       line_index_next;
  logic [31:0]      beat_end;
  logic [31:0]      commit;
  logic [31:0]      commit_after;
  logic [6:0]       commit_delta;

  assign line_offset = beat_position[4:0];
  assign line_complete = beat_complete;
  assign line_wraps = beat_wraps;
  assign line_index = beat_position[13:5];
  assign line_index_next = line_index + 9'd1;
  assign beat_end = beat_position + 32'(beat_count);

  always_comb begin
    for (int m = 0; m < 32; m++) begin
      logic [4:0] index;
      logic       in_beat;
      index = 5'(m) - line_offset;
      in_beat = (index < 5'(beat_count));
      line_current[m] = line_buffer[m];
      line_next[m] = line_buffer[m];
      if (in_beat) begin
        line_next[m] = beat_data[8*index[2:0] +: 8];
        if (5'(m) >= line_offset) begin
          line_current[m] = beat_data[8*index[2:0] +: 8];
        end
      end
    end
  end

  // a packet end writes its partial line so that its anchors can be verified
  always_comb begin
    line_write = 2'b00;
    line_row = '0;
    line_data = '0;
    if (beat_valid && (line_complete || beat_last)) begin
      line_write[line_index[0]] = 1'b1;
      line_row[line_index[0]] = line_index[8:1];
      line_data[line_index[0]] = line_current;
    end
    if (beat_valid && beat_last && line_wraps) begin
      line_write[line_index_next[0]] = 1'b1;
      line_row[line_index_next[0]] = line_index_next[8:1];
      line_data[line_index_next[0]] = line_next;
    end
  end

  // a history write never reaches the line of the oldest anchor not yet retired, which its lanes still read
  window_kept: assert property (@(posedge clk) disable iff (!rst_n)
    (beat_valid && (line_complete || beat_last) && (oldest_valid || queue_head_valid))
      |-> (10'(beat_position[14:5] + 10'(beat_last && line_wraps)) - (oldest_valid ? oldest_line : queue_head_line)) < 10'd512);

  always_comb begin
    commit_after = commit;
    if (beat_valid && beat_last) begin
      commit_after = beat_end;
    end else if (beat_valid && line_complete) begin
      commit_after = {beat_end[31:5], 5'd0};
    end
  end

  assign commit_delta = commit_after[6:0] - commit[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit <= '0;
    end else if (load) begin
      commit <= load_position;
    end else begin
      commit <= commit_after;
    end
  end

  always_ff @(posedge clk) begin
    if (line_load) begin
      line_buffer <= line_load_data;
    end else if (beat_valid) begin
      line_buffer <= line_next;
    end
  end

  // hash stage
  logic             step_valid;
  logic [7:0][31:0] step_sum;
  logic [3:0]       step_count;
  logic             step_last;
  logic [31:0]      step_position;
  logic [6:0]       step_commit;
  logic [6:0]       step_delta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      step_sum <= gear_sum;
      step_count <= beat_count;
      step_last <= beat_last;
      step_position <= beat_position;
      step_commit <= commit_after[6:0];
      step_delta <= commit_delta;
    end
  end

  logic [7:0][31:0] step_hash;
  logic [7:0]       step_match;
  logic [6:0]       step_base;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [5:0] low_sum;
      step_hash[j] = (hash << (j + 1)) ^ step_sum[j];
      low_sum = 6'(step_position[4:0]) + 6'(j);
      step_match[j] = (4'(j) < step_count)
        && ((step_hash[j] & anchor_mask) == anchor_mask)
        && ((step_position[31:5] != '0) || (low_sum >= 6'd31));
    end
  end

  // committed bytes past the anchor window start, before the byte offset is taken off
  assign step_base = step_commit - step_position[6:0] + 7'd31;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash <= '0;
    end else if (load) begin
      hash <= load_hash;
    end else if (step_valid) begin
      hash <= step_hash[step_count - 4'd1];
    end
  end

  // anchor select stage
  logic             pick_valid;
  logic [7:0][31:0] pick_hash;
  logic [7:0]       pick_match;
  logic [31:0]      pick_position;
  logic [6:0]       pick_base;
  logic             pick_last;
  logic [6:0]       pick_delta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step_valid) begin
      pick_hash <= step_hash;
      pick_match <= step_match;
      pick_position <= step_position;
      pick_base <= step_base;
      pick_last <= step_last;
      pick_delta <= step_delta;
    end
  end

  logic [2:0]  pick_index;
  logic [31:0] pick_selected;

  always_comb begin
    pick_index = 3'd0;
    for (int j = 7; j >= 0; j--) begin
      if (pick_match[j]) begin
        pick_index = 3'(j);
      end
    end
  end

  assign pick_selected = pick_hash[pick_index];

  // queue input register
  logic              anchor_valid;
  logic [31:0]       anchor_position;
  logic [31:0]       anchor_key;
  logic signed [7:0] anchor_count;
  logic              event_valid;
  logic              event_last;
  logic [6:0]        event_delta;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      anchor_valid <= 1'b0;
      event_valid <= 1'b0;
    end else begin
      anchor_valid <= pick_valid && (pick_match != 8'd0);
      event_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      anchor_position <= pick_position + 32'(pick_index) - 32'd31;
      anchor_key <= pick_selected ^ {pick_selected[24:0], pick_selected[31:25]}
        ^ {pick_selected[12:0], pick_selected[31:13]};
      anchor_count <= 8'(pick_base) - 8'(pick_index);
      event_last <= pick_last;
      event_delta <= pick_delta;
    end
  end

  // anchor queue
  logic [QUEUE_DEPTH-1:0]                   entry_valid;
  logic [QUEUE_DEPTH-1:0][31:0]             entry_position;
  logic [QUEUE_DEPTH-1:0][31:0]             entry_key;
  logic signed [QUEUE_DEPTH-1:0][7:0]       entry_count;
  logic [QUEUE_DEPTH-1:0]                   entry_ended;
  logic [QUEUE_DEPTH-1:0]                   entry_resolved;
  logic [QUEUE_DEPTH-1:0][6:0]              entry_available;
  logic [3:0]                               queue_head;
  logic [3:0]                               queue_tail;
  logic [4:0]                               queue_count;
  logic                                     queue_push;

  logic queue_full;

  assign queue_push = anchor_valid && !queue_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      queue_full <= 1'b0;
    end else begin
      if (queue_pop) begin
        entry_valid[queue_head] <= 1'b0;
        queue_head <= queue_head + 4'd1;
      end
      if (queue_push) begin
        entry_valid[queue_tail] <= 1'b1;
        queue_tail <= queue_tail + 4'd1;
      end
      queue_count <= queue_count + 5'(queue_push) - 5'(queue_pop);
      queue_full <= (queue_count + 5'(queue_push) - 5'(queue_pop)) == 5'(QUEUE_DEPTH);
    end
  end

  // an anchor that finds the queue full is dropped and reported
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      anchor_drop <= 1'b0;
    end else begin
      anchor_drop <= anchor_valid && queue_full;
    end
  end

  // every entry counts committed bytes from its anchor position until it resolves
  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_push && (queue_tail == 4'(i))) begin
        entry_position[i] <= anchor_position;
        entry_key[i] <= anchor_key;
        entry_count[i] <= anchor_count;
        entry_ended[i] <= event_last;
        entry_resolved[i] <= event_last;
        entry_available[i] <= anchor_count[6:0];
      end else if (event_valid && !entry_ended[i]) begin
        logic signed [7:0] sum;
        sum = entry_count[i] + $signed({1'b0, event_delta});
        entry_count[i] <= (sum > 8'sd64) ? 8'sd64 : sum;
        entry_ended[i] <= event_last;
        entry_resolved[i] <= event_last || (sum >= 8'sd64);
        entry_available[i] <= (sum >= 8'sd64) ? 7'd64 : sum[6:0];
      end
    end
  end

  logic [3:0] read_index;

  assign read_index = queue_head + queue_offset;
  assign queue_valid = entry_valid[read_index];
  assign queue_resolved = entry_resolved[read_index];
  assign queue_position = entry_position[read_index];
  assign queue_key = entry_key[read_index];
  assign queue_available = entry_available[read_index];

  assign queue_head_valid = entry_valid[queue_head];
  assign queue_head_line = entry_position[queue_head][14:5];

  assign idle = !beat_valid && !step_valid && !pick_valid && !anchor_valid && (queue_count == 5'd0);

endmodule
