module ldm_stream_order (
  input  logic            clk,
  input  logic            rst_n,

  // packet starts taken at the four ports, one cycle after the pins
  input  logic [3:0]      start,
  input  logic [3:0][5:0] start_sid,
  input  logic [63:0]     enabled,
  output logic [3:0]      fence,

  // claims of the mover's jobs
  input  logic [3:0]      claim_done,
  output logic [3:0]      claim_wait
);

  // every packet start that waits for its claim holds a beat in its port or in the engine's input, nine at most
  localparam int DEPTH = 9;

  // a run is open while the port's last packet start is the latest of its stream anywhere
  logic [3:0]      open_valid;
  logic [3:0][5:0] open_sid;
  logic [3:0]      closed;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      fence[e] = start[e] && !(open_valid[e] && open_sid[e] == start_sid[e]);
      closed[e] = 1'b0;
      for (int g = 0; g < 4; g++) begin
        if (g != e && start[g] && start_sid[g] == open_sid[e]) begin
          closed[e] = 1'b1;
        end
      end
    end
  end

  // a packet of a disabled stream opens no run, so each is claimed on its own
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (start[e]) begin
          open_valid[e] <= enabled[start_sid[e]];
        end else if (closed[e]) begin
          open_valid[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (start[e]) begin
        open_sid[e] <= start_sid[e];
      end
    end
  end

  // port of each stream's latest packet start
  logic [63:0]      owner_valid;
  logic [63:0][1:0] owner_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owner_valid <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (start[e]) begin
          owner_valid[start_sid[e]] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (start[e]) begin
        owner_port[start_sid[e]] <= 2'(e);
      end
    end
  end

  // claims owed by each port in packet order. a packet start whose stream last started on another port waits until
  // that port has settled every claim that it owed when the packet came, so the stream visits the ports in the order
  // in which they took its packets.
  logic [3:0][3:0]             owed;
  logic [3:0][3:0]             head;
  logic [3:0][3:0]             tail;
  logic [3:0][DEPTH-1:0][3:0]  wait_count;
  logic [3:0][DEPTH-1:0][1:0]  wait_port;
  logic [3:0]                  settle;

  function automatic logic [3:0] advance(input logic [3:0] pointer);
    return (pointer == 4'(DEPTH - 1)) ? 4'd0 : pointer + 4'd1;
  endfunction

  assign settle = claim_done & {owed[3] != 4'd0, owed[2] != 4'd0, owed[1] != 4'd0, owed[0] != 4'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= '0;
      head <= '0;
      tail <= '0;
      claim_wait <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        owed[e] <= owed[e] + 4'(fence[e]) - 4'(settle[e]);
        if (fence[e]) begin
          tail[e] <= advance(tail[e]);
        end
        if (settle[e]) begin
          head[e] <= advance(head[e]);
        end
        claim_wait[e] <= (owed[e] != 4'd0)
          && ((wait_count[e][head[e]] != 4'd0) || (entry_fence[e] && entry_slot[e] == head[e]));
      end
    end
  end

  // the entry of a fenced start is written a cycle later from the registered owner, because the start comes
  // from the pins' capture register at the far edge. the owner's count then already holds that cycle's own
  // fence, which is taken off again, and the entry's claim is held meanwhile.
  logic [3:0]      entry_fence;
  logic [3:0][3:0] entry_slot;
  logic [3:0]      entry_waits;
  logic [3:0][1:0] entry_port;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_fence <= '0;
    end else begin
      entry_fence <= fence;
    end
    for (int e = 0; e < 4; e++) begin
      entry_slot[e] <= tail[e];
      entry_port[e] <= owner_port[start_sid[e]];
      entry_waits[e] <= owner_valid[start_sid[e]] && owner_port[start_sid[e]] != 2'(e);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (wait_count[e][i] != 4'd0 && settle[wait_port[e][i]]) begin
          wait_count[e][i] <= wait_count[e][i] - 4'd1;
        end
      end
      if (entry_fence[e]) begin
        wait_port[e][entry_slot[e]] <= entry_port[e];
        if (entry_waits[e]) begin
          wait_count[e][entry_slot[e]] <= owed[entry_port[e]] - 4'(entry_fence[entry_port[e]])
            - 4'(settle[entry_port[e]]);
        end else begin
          wait_count[e][entry_slot[e]] <= 4'd0;
        end
      end
    end
  end

  // one claim for each fenced packet start, and room for every one that can be in flight
  for (genvar e = 0; e < 4; e++) begin : g_check
    claims_match: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) claim_done[e] |-> owed[e] != 4'd0);
    claims_fit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(fence[e] && owed[e] == 4'(DEPTH) && !settle[e]));
    entry_counted: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) entry_fence[e] && entry_waits[e]
      |-> 5'(owed[entry_port[e]]) >= 5'(entry_fence[entry_port[e]]) + 5'(settle[entry_port[e]]));
  end

endmodule
