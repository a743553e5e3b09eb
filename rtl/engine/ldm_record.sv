module ldm_record (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [31:0]  stream_position,
  input  logic [5:0]   stream_id,

  input  logic         reserve,
  output logic         room,
  input  logic         record_valid,
  input  logic [127:0] record_candidates,
  input  logic [1:0]   record_index,
  input  logic [14:0]  record_position,
  input  logic [6:0]   record_length,

  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [127:0] rec_data,

  output logic         idle
);

  localparam int DEPTH = 4;

  // the anchor lies within 32 KB below the stream position, so its low 15 bits give it back
  logic        back_valid;
  logic [31:0] back_stream;
  logic [14:0] back_offset;
  logic [31:0] back_candidate;
  logic [6:0]  back_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_valid <= 1'b0;
    end else begin
      back_valid <= record_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (record_valid) begin
      back_stream <= stream_position;
      back_offset <= stream_position[14:0] - record_position;
      back_candidate <= record_candidates[32*record_index +: 32];
      back_length <= record_length;
    end
  end

  logic        anchor_valid;
  logic [31:0] anchor_position;
  logic [31:0] anchor_candidate;
  logic [6:0]  anchor_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      anchor_valid <= 1'b0;
    end else begin
      anchor_valid <= back_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (back_valid) begin
      anchor_position <= back_stream - {17'd0, back_offset};
      anchor_candidate <= back_candidate;
      anchor_length <= back_length;
    end
  end

  // record fields: position, distance, length, stream
  logic [76:0] record_word;
  logic [76:0] head_word;
  logic        head_valid;
  logic [2:0]  count;
  logic        head_ready;
  logic [2:0]  reserved;

  assign record_word = {stream_id, anchor_length, anchor_position - anchor_candidate, anchor_position};

  ldm_fifo #(
    .WIDTH(77),
    .DEPTH(DEPTH)
  ) u_records (
    .clk(clk),
    .rst_n(rst_n),
    .push(anchor_valid),
    .push_data(record_word),
    .pop(head_valid && head_ready),
    .head_data(head_word),
    .head_valid(head_valid),
    .count(count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 3'(reserve) - 3'(anchor_valid);
    end
  end

  assign room = (4'(count) + 4'(reserved)) < 4'(DEPTH);

  logic [76:0] port_word;

  ldm_skid_out #(
    .WIDTH(77)
  ) u_port (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(head_valid),
    .in_ready(head_ready),
    .in_data(head_word),
    .port_valid(rec_valid),
    .port_ready(rec_ready),
    .port_data(port_word)
  );

  assign rec_data = {50'd0, port_word[76:71], 1'b0, port_word[70:0]};

  assign idle = (reserved == 3'd0) && !head_valid && !rec_valid;

endmodule
