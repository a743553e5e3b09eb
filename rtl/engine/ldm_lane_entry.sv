module ldm_lane_entry #(
  parameter int PORTS = 1
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    alloc,
  input  logic [5:0]              alloc_slot,
  input  logic [8:0]              alloc_line,
  input  logic [4:0]              alloc_byte,
  input  logic [4:0]              alloc_offset,
  input  logic [6:0]              alloc_limit,
  input  logic [1:0]              alloc_last,
  input  logic [5:0]              alloc_rotate,
  input  logic                    retire,

  input  logic [PORTS-1:0]        beat_valid,
  input  logic [PORTS-1:0][5:0]   beat_slot,
  input  logic [PORTS-1:0][255:0] beat_data,

  output logic [1:0]              req_valid,
  output logic [1:0][8:0]         req_line,
  output logic [1:0][8:0]         req_line_new,
  output logic [1:0]              req_line_step,
  output logic [1:0]              req_next_valid,
  output logic [1:0][8:0]         req_next_line,
  input  logic [1:0]              req_taken,
  input  logic [1:0]              rsp_taken,
  input  logic [1:0][255:0]       rsp_data,

  output logic                    busy,
  output logic                    ready_high,
  output logic                    ready_soon,
  output logic [5:0]              slot,
  output logic [4:0]              offset,
  output logic [6:0]              limit,
  output logic [5:0]              rotate,
  output logic [511:0]            anchor,
  output logic [255:0]            beat_low,
  output logic [255:0]            beat_high
);

  logic            parity;
  logic [1:0][8:0] port_line;
  logic [8:0]      far_line;
  logic [4:0] first_byte;
  logic [1:0] last;
  logic [1:0] beats;
  logic [2:0] requested;
  logic [2:0] received;

  // fields
  always_ff @(posedge clk) begin
    if (alloc) begin
      slot <= alloc_slot;
      far_line <= alloc_line + 9'd2;
      first_byte <= alloc_byte;
      offset <= alloc_offset;
      limit <= alloc_limit;
      last <= alloc_last;
      rotate <= alloc_rotate;
    end
  end

  // candidate beats, in order per slot
  logic [PORTS-1:0] beat_hit;
  logic             beat_take;
  logic [255:0]     beat_word;

  always_comb begin
    for (int j = 0; j < PORTS; j++) begin
      beat_hit[j] = beat_valid[j] && busy && (beats != 2'd2) && (beat_slot[j] == slot);
    end
  end

  // with one port the clock gate alone picks the beat, so its data needs no gating
  if (PORTS == 1) begin : g_one_port
    assign beat_word = beat_data[0];
  end else begin : g_ports
    always_comb begin
      beat_word = '0;
      for (int j = 0; j < PORTS; j++) begin
        if (beat_hit[j]) begin
          beat_word = beat_word | beat_data[j];
        end
      end
    end
  end

  assign beat_take = |beat_hit;

  // anchor lines: k = 0 and k = 2 on the port of the anchor line's parity, k = 1 on the other
  logic [2:0] needed;
  logic [2:0] take_k;

  assign needed = {last == 2'd2, last != 2'd0, 1'b1};

  always_comb begin
    req_valid = '0;
    req_valid[parity] = busy && ((needed[0] && !requested[0]) || (needed[2] && !requested[2]));
    req_valid[!parity] = busy && needed[1] && !requested[1];
  end

  assign req_line = port_line;

  // the request that follows line 0 on the same port
  always_comb begin
    req_next_valid = '0;
    req_next_valid[parity] = busy && !requested[0] && needed[2];
  end

  assign req_next_line = {far_line, far_line};

  assign take_k[0] = req_taken[parity] && !requested[0];
  assign take_k[2] = req_taken[parity] && requested[0];
  assign take_k[1] = req_taken[!parity];

  logic [2:0] got_k;

  assign got_k[0] = rsp_taken[parity] && !received[0];
  assign got_k[2] = rsp_taken[parity] && received[0];
  assign got_k[1] = rsp_taken[!parity];

  // each port's line: line 0 or line 1 at the start, line 0 steps to line 2 once it is requested
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      req_line_new[p] = alloc ? ((int'(alloc_line[0]) == p) ? alloc_line : alloc_line + 9'd1) : port_line[p];
      req_line_step[p] = take_k[0] && (int'(parity) == p);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      port_line[p] <= req_line_step[p] ? far_line : req_line_new[p];
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      parity <= 1'b0;
      beats <= '0;
      requested <= '0;
      received <= '0;
    end else if (alloc) begin
      busy <= 1'b1;
      parity <= alloc_line[0];
      beats <= '0;
      requested <= '0;
      received <= '0;
    end else begin
      if (retire) begin
        busy <= 1'b0;
      end
      if (beat_take) begin
        beats <= beats + 2'd1;
      end
      requested <= requested | take_k;
      received <= received | got_k;
    end
  end

  logic lines_low;
  logic lines_high;

  assign lines_low = received[0] && (received[1] || !needed[1]);
  assign lines_high = lines_low && (received[2] || !needed[2]);
  assign ready_high = busy && (beats == 2'd2) && lines_high;

  // the low half will be ready next cycle, for a registered issue decision
  logic [1:0] received_soon;

  assign received_soon = received[1:0] | got_k[1:0];
  assign ready_soon = busy && !alloc && !retire && ((beats == 2'd2) || ((beats == 2'd1) && beat_take))
                      && received_soon[0] && (received_soon[1] || !needed[1]);

  // data registers
  logic       gclk_low;
  logic       gclk_high;

  ldm_clock_gate u_gate_low (
    .clk(clk),
    .enable(beat_take && (beats == 2'd0)),
    .test_enable(scan_en),
    .gclk(gclk_low)
  );

  ldm_clock_gate u_gate_high (
    .clk(clk),
    .enable(beat_take && (beats == 2'd1)),
    .test_enable(scan_en),
    .gclk(gclk_high)
  );

  always_ff @(posedge gclk_low) begin
    beat_low <= beat_word;
  end

  always_ff @(posedge gclk_high) begin
    beat_high <= beat_word;
  end

  // line 2 fills only the bytes below the anchor's first byte, which line 0 leaves unused. Each
  // byte has its own gate, so the partial write needs no hold multiplexers.
  logic [31:0] below;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      below[b] = 5'(b) < first_byte;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic partial;

    assign partial = (p == int'(parity)) && received[0];

    for (genvar b = 0; b < 32; b++) begin : g_byte
      logic       gclk_byte;
      logic [7:0] held;

      ldm_clock_gate u_gate_byte (
        .clk(clk),
        .enable(rsp_taken[p] && (!partial || below[b])),
        .test_enable(scan_en),
        .gclk(gclk_byte)
      );

      always_ff @(posedge gclk_byte) begin
        held <= rsp_data[p][8*b +: 8];
      end

      assign anchor[256*p+8*b +: 8] = held;
    end
  end

endmodule
