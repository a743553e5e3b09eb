`timescale 1ns / 1ps

module tb_lanes_ports;

  // the engine's own lanes: two lanes of one entry behind one start, beat and result port
  localparam int LANES = 2;
  localparam int ENTRIES = 1;
  localparam int LATENCY = 3;
  localparam int QUEUE = 4;
  localparam int MAX_CANDIDATES = 4096;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  logic         start_valid;
  logic         start_ready;
  logic [5:0]   start_slot;
  logic [8:0]   start_line;
  logic [4:0]   start_byte;
  logic [4:0]   start_offset;
  logic [6:0]   start_avail;
  logic         beat_valid;
  logic [5:0]   beat_slot;
  logic [255:0] beat_data;
  logic [1:0]        hist_req_valid;
  logic [1:0]        hist_req_ready;
  logic [1:0][8:0]   hist_req_line;
  logic [1:0]        hist_rsp_valid;
  logic [1:0][255:0] hist_rsp_data;
  logic         res_valid;
  logic         res_ready;
  logic [5:0]   res_slot;
  logic [6:0]   res_length;

  ldm_lanes #(
    .LANES(LANES),
    .ENTRIES(ENTRIES),
    .PORTS(1)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .start_valid(start_valid),
    .start_ready(start_ready),
    .start_slot(start_slot),
    .start_line(start_line),
    .start_byte(start_byte),
    .start_offset(start_offset),
    .start_avail(start_avail),
    .beat_valid(beat_valid),
    .beat_slot(beat_slot),
    .beat_data(beat_data),
    .hist_req_valid(hist_req_valid),
    .hist_req_ready(hist_req_ready),
    .hist_req_line(hist_req_line),
    .hist_rsp_valid(hist_rsp_valid),
    .hist_rsp_data(hist_rsp_data),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_slot(res_slot),
    .res_length(res_length)
  );

  int cycle;
  int errors;

  task automatic fail(input string text);
    if (errors < 10) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
    errors++;
  endtask

  // history window
  logic [7:0] history [16384];

  function automatic logic [255:0] read_line(input int line);
    logic [255:0] word;
    for (int b = 0; b < 32; b++) begin
      word[8*b +: 8] = history[32 * line + b];
    end
    return word;
  endfunction

  function automatic logic [7:0] anchor_byte(input int line, input int first, input int i);
    return history[(32 * line + first + i) % 16384];
  endfunction

  // candidates
  int           cand_slot [MAX_CANDIDATES];
  int           cand_line [MAX_CANDIDATES];
  int           cand_first [MAX_CANDIDATES];
  int           cand_offset [MAX_CANDIDATES];
  int           cand_avail [MAX_CANDIDATES];
  int           cand_beats [MAX_CANDIDATES];
  logic [511:0] cand_data [MAX_CANDIDATES];
  bit           cand_live [MAX_CANDIDATES];
  int           slot_owner [64];
  int           made;
  int           started;
  int           finished;
  int           last_progress;

  // lines that hold the anchor's bytes: line 0 always, line 1 past byte 32, line 2 past byte 64
  function automatic bit needs_line(input int id, input int line);
    int reach;
    int count;
    reach = cand_first[id] + cand_avail[id];
    count = 1;
    if (reach > 32) begin
      count = 2;
    end
    if ((reach > 64) && (cand_first[id] > cand_offset[id])) begin
      count = 3;
    end
    for (int k = 0; k < count; k++) begin
      if (((cand_line[id] + k) % 512) == line) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int expected_length(input int id);
    int limit;
    int n;
    limit = 64 - cand_offset[id];
    if (cand_avail[id] < limit) begin
      limit = cand_avail[id];
    end
    n = 0;
    while ((n < limit)
      && (cand_data[id][8*(cand_offset[id]+n) +: 8] == anchor_byte(cand_line[id], cand_first[id], n))) begin
      n++;
    end
    return n;
  endfunction

  function automatic int free_slot();
    int pick;
    pick = $urandom % 64;
    for (int tries = 0; tries < 64; tries++) begin
      if (slot_owner[(pick + tries) % 64] < 0) begin
        return (pick + tries) % 64;
      end
    end
    return -1;
  endfunction

  // an equal prefix of random length, then a difference
  function automatic void make_candidate(input int line, input int first, input int offset, input int avail);
    int prefix;
    int roll;
    int id;
    id = made;
    cand_slot[id] = free_slot();
    cand_line[id] = line;
    cand_first[id] = first;
    cand_offset[id] = offset;
    cand_avail[id] = avail;
    cand_beats[id] = 0;
    cand_live[id] = 1'b0;
    roll = $urandom % 8;
    prefix = (roll == 0) ? 64 : $urandom % 65;
    for (int b = 0; b < 64; b++) begin
      cand_data[id][8*b +: 8] = 8'($urandom);
    end
    for (int i = 0; i < 64 - offset; i++) begin
      if (i < prefix) begin
        cand_data[id][8*(offset+i) +: 8] = anchor_byte(line, first, i);
      end else if (i == prefix) begin
        cand_data[id][8*(offset+i) +: 8] = anchor_byte(line, first, i) ^ 8'(1 + ($urandom % 255));
      end
    end
    slot_owner[cand_slot[id]] = id;
    made++;
  endfunction

  // the engine's candidates: an available length of 32 to 64 bytes
  function automatic void make_engine_candidate();
    int line;
    int first;
    int avail;
    line = $urandom % 512;
    first = $urandom % 32;
    avail = 32 + ($urandom % 33);
    // an anchor at a line start whose packet ends 32 bytes on needs its own line alone
    if (($urandom % 4) == 0) begin
      first = 0;
      avail = 32;
    end
    make_candidate(line, first, $urandom % 32, avail);
  endfunction

  // history port model, answers in order LATENCY cycles after the request is taken
  typedef struct {
    int           due;
    logic [255:0] data;
  } response_t;

  response_t pending [2][$];
  int        port_reads [2][$];
  int        reads [2];

  task automatic serve_history();
    response_t item;
    for (int p = 0; p < 2; p++) begin
      if (hist_req_valid[p] && hist_req_ready[p]) begin
        bit wanted;
        if (int'(hist_req_line[p][0]) != p) begin
          fail($sformatf("line %0d requested on port %0d", hist_req_line[p], p));
        end
        // a lane reads the anchor's bytes (Skerry-LDM specification, "Verifier lanes"), so every line read must
        // hold bytes of a candidate in flight
        wanted = 1'b0;
        for (int id = 0; id < made; id++) begin
          if (cand_live[id] && needs_line(id, int'(hist_req_line[p]))) begin
            wanted = 1'b1;
          end
        end
        if (!wanted) begin
          fail($sformatf("history port %0d read line %0d, which no candidate in flight needs", p,
            hist_req_line[p]));
        end
        item.due = cycle + LATENCY;
        item.data = read_line(int'(hist_req_line[p]));
        pending[p].push_back(item);
        port_reads[p].push_back(int'(hist_req_line[p]));
        reads[p]++;
      end
    end
  endtask

  task automatic drive_responses();
    for (int p = 0; p < 2; p++) begin
      hist_rsp_valid[p] = 1'b0;
      hist_rsp_data[p] = {8{$urandom}};
      if ((pending[p].size() > 0) && (pending[p][0].due <= cycle)) begin
        hist_rsp_valid[p] = 1'b1;
        hist_rsp_data[p] = pending[p][0].data;
        void'(pending[p].pop_front());
      end
    end
  endtask

  task automatic take_result();
    int id;
    if (!(res_valid && res_ready)) begin
      return;
    end
    id = slot_owner[res_slot];
    if ((id < 0) || !cand_live[id]) begin
      fail($sformatf("result for idle slot %0d", res_slot));
      return;
    end
    if (cand_beats[id] != 2) begin
      fail($sformatf("result for slot %0d before both beats", res_slot));
    end
    if (int'(res_length) != expected_length(id)) begin
      fail($sformatf("slot %0d line %0d byte %0d offset %0d avail %0d: length %0d, expected %0d", res_slot,
        cand_line[id], cand_first[id], cand_offset[id], cand_avail[id], res_length, expected_length(id)));
    end
    cand_live[id] = 1'b0;
    slot_owner[res_slot] = -1;
    finished++;
    last_progress = cycle;
  endtask

  // starts and beats: the first beat comes with the start, the second one to three cycles later
  int offered;
  int second [$];
  int second_due [$];

  task automatic drive_candidates(input bit allowed);
    start_valid = 1'b0;
    beat_valid = 1'b0;
    if ((second.size() > 0) && (second_due[0] <= cycle)) begin
      beat_valid = 1'b1;
      beat_slot = 6'(cand_slot[second[0]]);
      beat_data = cand_data[second[0]][511:256];
      cand_beats[second[0]]++;
      void'(second.pop_front());
      void'(second_due.pop_front());
    end
    if ((offered < 0) && allowed && (made < MAX_CANDIDATES) && (free_slot() >= 0)) begin
      make_engine_candidate();
      offered = made - 1;
    end
    if ((offered >= 0) && !beat_valid) begin
      start_valid = 1'b1;
      start_slot = 6'(cand_slot[offered]);
      start_line = 9'(cand_line[offered]);
      start_byte = 5'(cand_first[offered]);
      start_offset = 5'(cand_offset[offered]);
      start_avail = 7'(cand_avail[offered]);
      beat_valid = 1'b1;
      beat_slot = 6'(cand_slot[offered]);
      beat_data = cand_data[offered][255:0];
      if (!start_ready) begin
        beat_valid = 1'b0;
      end
    end
  endtask

  // the transfers of this cycle, seen before the rising edge
  task automatic account_start();
    if (start_valid && start_ready) begin
      cand_live[offered] = 1'b1;
      cand_beats[offered] = 1;
      second.push_back(offered);
      second_due.push_back(cycle + 1 + ($urandom % 3));
      started++;
      last_progress = cycle;
      offered = -1;
    end
  endtask

  // handshake levels for the next cycle, applied after the falling edge so that the bench sees what the lanes see
  logic [1:0] hist_ready_next;
  logic       res_ready_next;
  bit         random_stalls;

  task automatic step(input bit allowed);
    @(negedge clk);
    cycle++;
    if (random_stalls) begin
      hist_req_ready[0] = ($urandom % 4) != 0;
      hist_req_ready[1] = ($urandom % 4) != 0;
      res_ready = ($urandom % 4) != 0;
    end else begin
      hist_req_ready = hist_ready_next;
      res_ready = res_ready_next;
    end
    drive_responses();
    drive_candidates(allowed);
    account_start();
    serve_history();
    take_result();
  endtask

  task automatic drain();
    int limit;
    limit = cycle + 2000;
    random_stalls = 1'b0;
    res_ready_next = 1'b1;
    hist_ready_next = 2'b11;
    while ((finished < started) && (cycle < limit)) begin
      step(1'b0);
    end
    if (finished != started) begin
      fail($sformatf("%0d of %0d candidates without a result", started - finished, started));
    end
  endtask

  // result stall: the lane pipeline ends in a four-entry result queue per lane and one output register, and the
  // engine gives each lane one entry (Skerry-LDM specification, "Verifier lanes"). With the output held, each lane
  // must keep verifying until its queue is full, so the lanes take 2 x (4 + 1) + 1 candidates before they stop.
  task automatic run_stall();
    int held;
    int expected;
    expected = LANES * (QUEUE + ENTRIES) + 1;
    res_ready_next = 1'b0;
    hist_ready_next = 2'b11;
    repeat (400) begin
      step(1'b1);
    end
    held = started;
    $display("result stall: %0d candidates taken with the output held, %0d expected", held, expected);
    if (held != expected) begin
      fail($sformatf("with the result port held the lanes took %0d candidates, expected %0d", held, expected));
    end
    random_stalls = 1'b1;
    repeat (1000) begin
      step(1'b1);
    end
    drain();
  endtask

  // random traffic with stalls on the history ports and on the result port
  task automatic run_reads(input int total);
    random_stalls = 1'b1;
    while ((made < total) || (offered >= 0)) begin
      step(made < total);
      if (cycle - last_progress > 2000) begin
        fail("no progress for 2000 cycles");
        break;
      end
    end
    drain();
    $display("history reads: %0d on port 0, %0d on port 1, for %0d candidates", reads[0], reads[1], started);
  endtask

  // round robin on history port 1: lane 1 holds a candidate Y on odd lines Ly and Ly + 2, lane 0 a candidate X
  // on odd lines La and La + 2. The port is held while Ly is on offer, so X asks for La as an entry. Once the
  // port moves, entry 0 wins La, and entry 1, the requester after the last winner, must then come before
  // entry 0's second line.
  task automatic place(input int line, input int first, input int offset, input int avail);
    make_candidate(line, first, offset, avail);
    offered = made - 1;
    while (offered >= 0) begin
      step(1'b0);
    end
  endtask

  task automatic run_order();
    int order [$];
    int y_line;
    int a_line;
    res_ready_next = 1'b1;
    hist_ready_next = 2'b11;
    y_line = 2 * ($urandom % 100) + 101;
    a_line = y_line + 40;

    // W takes lane 0 and frees it again, so that Y lands in lane 1
    place(2 * ($urandom % 40), 0, 0, 32);
    hist_ready_next[1] = 1'b0;
    place(y_line, 20, 5, 64);
    while (finished < 1) begin
      step(1'b0);
    end
    place(a_line, 24, 3, 64);
    repeat (5) begin
      step(1'b0);
    end
    port_reads[1].delete();
    hist_ready_next[1] = 1'b1;
    drain();
    order = port_reads[1];
    $write("history port 1 after the release:");
    foreach (order[i]) begin
      $write(" %0d", order[i]);
    end
    $display(" (Y at line %0d, X at line %0d)", y_line, a_line);
    if (order.size() != 4) begin
      fail($sformatf("%0d reads on port 1 after the release, expected 4", order.size()));
    end else if ((order[0] != y_line) || (order[1] != a_line)) begin
      fail($sformatf("port 1 began with lines %0d and %0d, expected %0d and %0d", order[0], order[1], y_line,
        a_line));
    end else if (order[2] != y_line + 2) begin
      fail($sformatf("port 1 served line %0d of lane 0 again before line %0d of lane 1, which came after the last winner",
        order[2], y_line + 2));
    end
  endtask

  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test)) begin
      test = "reads";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int i = 0; i < 16384; i++) begin
      history[i] = 8'($urandom);
    end
    for (int s = 0; s < 64; s++) begin
      slot_owner[s] = -1;
    end
    cycle = 0;
    errors = 0;
    made = 0;
    started = 0;
    finished = 0;
    offered = -1;
    last_progress = 0;
    reads[0] = 0;
    reads[1] = 0;
    start_valid = 1'b0;
    start_slot = '0;
    start_line = '0;
    start_byte = '0;
    start_offset = '0;
    start_avail = '0;
    beat_valid = 1'b0;
    beat_slot = '0;
    beat_data = '0;
    hist_req_ready = '0;
    hist_rsp_valid = '0;
    hist_rsp_data = '0;
    res_ready = 1'b0;
    res_ready_next = 1'b0;
    hist_ready_next = 2'b00;
    random_stalls = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    case (test)
      "stall": run_stall();
      "order": run_order();
      default: run_reads(3000);
    endcase

    repeat (20) begin
      step(1'b0);
    end
    if (res_valid || (hist_req_valid != '0) || (pending[0].size() != 0) || (pending[1].size() != 0)) begin
      fail("lanes not idle at the end");
    end
    $display("lanes %s run, seed %0d: %0d candidates checked in %0d cycles, %0d errors", test, seed, finished,
      cycle, errors);
    if (errors != 0) begin
      $display("FAIL");
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
