module ldm_input (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,
  input  logic [7:0]  in_keep,
  input  logic [5:0]  in_sid,
  input  logic        in_last,

  input  logic [5:0]  stream_id,
  input  logic        beat_fence,

  output logic        head_valid,
  output logic        head_first,
  output logic        head_other,
  output logic        head_fence,
  output logic [63:0] head_data,
  output logic [3:0]  head_count,
  output logic [5:0]  head_sid,
  output logic        head_last,
  input  logic        head_pop,
  output logic        empty
);

  localparam int DEPTH = 4;

  // port register
  logic        beat_valid;
  logic [63:0] beat_data;
  logic [7:0]  beat_keep;
  logic [5:0]  beat_sid;
  logic        beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid && in_ready;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= in_data;
    beat_keep <= in_keep;
    beat_sid <= in_sid;
    beat_last <= in_last;
  end

  // byte count of a contiguous keep
  logic [3:0] beat_count;

  always_comb begin
    beat_count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      if (beat_keep[i]) begin
        beat_count = 4'(i + 1);
      end
    end
  end

  // beat queue
  logic [75:0] queue_word;
  logic        queue_valid;
  logic        queue_pop;
  logic [2:0]  count;
  logic [2:0]  count_next;

  ldm_fifo #(
    .WIDTH(76),
    .DEPTH(DEPTH)
  ) u_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(beat_valid),
    .push_data({beat_fence, beat_data, beat_count, beat_sid, beat_last}),
    .pop(queue_pop),
    .head_data(queue_word),
    .head_valid(queue_valid),
    .count(count)
  );

  // head register, so that the switch control and the front end see flops
  assign queue_pop = queue_valid && (!head_valid || head_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (!head_valid || head_pop) begin
      head_valid <= queue_valid;
    end
  end

  // the next beat starts a packet, whether it has arrived or not
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_first <= 1'b1;
    end else if (head_pop) begin
      head_first <= head_last;
    end
  end

  // the stream compare is registered with the beat, and repeated while it waits for a switch to end
  always_ff @(posedge clk) begin
    if (queue_pop) begin
      head_other <= (queue_word[6:1] != stream_id);
    end else begin
      head_other <= (head_sid != stream_id);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      head_fence <= queue_word[75];
      head_data <= queue_word[74:11];
      head_count <= queue_word[10:7];
      head_sid <= queue_word[6:1];
      head_last <= queue_word[0];
    end
  end

  assign empty = !beat_valid && !queue_valid && !head_valid;

  // ready assumes a beat is taken in the cycle it is raised, so a beat in the port register always has room
  assign count_next = count + 3'(beat_valid) - 3'(queue_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= (count_next <= 3'(DEPTH - 2));
    end
  end

endmodule
