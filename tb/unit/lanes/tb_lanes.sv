module tb_lanes #(
  parameter int LANES = 4,
  parameter int ENTRIES = 3,
  parameter int PORTS = 1
);

  localparam int LATENCY = 3;
  localparam int MAX_CANDIDATES = 8192;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic [PORTS-1:0]        start_valid;
  logic [PORTS-1:0]        start_ready;
  logic [PORTS-1:0][5:0]   start_slot;
  logic [PORTS-1:0][8:0]   start_line;
  logic [PORTS-1:0][4:0]   start_byte;
  logic [PORTS-1:0][4:0]   start_offset;
  logic [PORTS-1:0][6:0]   start_avail;
  logic [PORTS-1:0]        beat_valid;
  logic [PORTS-1:0][5:0]   beat_slot;
  logic [PORTS-1:0][255:0] beat_data;
  logic [1:0]              hist_req_valid;
  logic [1:0]              hist_req_ready;
  logic [1:0][8:0]         hist_req_line;
  logic [1:0]              hist_rsp_valid;
  logic [1:0][255:0]       hist_rsp_data;
  logic [PORTS-1:0]        res_valid;
  logic [PORTS-1:0]        res_ready;
  logic [PORTS-1:0][5:0]   res_slot;
  logic [PORTS-1:0][6:0]   res_length;

  ldm_lanes #(
    .LANES(LANES),
    .ENTRIES(ENTRIES),
    .PORTS(PORTS)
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

  // history window model
  logic [7:0] history [16384];
  int         line_use [512];

  function automatic logic [255:0] read_line(int line);
    logic [255:0] word;
    for (int b = 0; b < 32; b++) begin
      word[8*b +: 8] = history[32 * line + b];
    end
    return word;
  endfunction

  function automatic logic [7:0] anchor_byte(int line, int first, int i);
    return history[(32 * line + first + i) % 16384];
  endfunction

  typedef struct {
    int           due;
    logic [255:0] data;
  } response_t;

  response_t pending [2][$];
  int        last_due [2];

  // candidates
  int           cand_slot [MAX_CANDIDATES];
  int           cand_line [MAX_CANDIDATES];
  int           cand_first [MAX_CANDIDATES];
  int           cand_offset [MAX_CANDIDATES];
  int           cand_avail [MAX_CANDIDATES];
  int           cand_beats [MAX_CANDIDATES];
  logic [511:0] cand_data [MAX_CANDIDATES];
  int           slot_owner [64];
  int           started [$];
  int           made;
  int           finished;
  int           errors;
  int           cycle;
  int           last_progress;

  function automatic int expected_length(int id);
    int limit;
    int n;
    limit = 64 - cand_offset[id];
    if (cand_avail[id] < limit) begin
      limit = cand_avail[id];
    end
    n = 0;
    while (n < limit && cand_data[id][8*(cand_offset[id]+n) +: 8] == anchor_byte(cand_line[id], cand_first[id], n)) begin
      n++;
    end
    return n;
  endfunction

  function automatic int free_slot();
    int pick;
    int tries;
    pick = $urandom % 64;
    for (tries = 0; tries < 64; tries++) begin
      if (slot_owner[(pick + tries) % 64] < 0) begin
        return (pick + tries) % 64;
      end
    end
    return -1;
  endfunction

  // random equal prefix against the anchor, with the first difference placed just after it
  function automatic void make_candidate(int id, int slot, int line, int first);
    int offset;
    int prefix;
    int roll;
    logic [7:0] value;
    offset = $urandom % 32;
    roll = $urandom % 8;
    cand_slot[id] = slot;
    cand_line[id] = line;
    cand_first[id] = first;
    cand_offset[id] = offset;
    cand_avail[id] = (roll == 0) ? 64 : 1 + ($urandom % 64);
    cand_beats[id] = 0;
    roll = $urandom % 8;
    prefix = (roll == 0) ? 0 : ((roll == 1) ? 64 : $urandom % 65);
    for (int b = 0; b < 64; b++) begin
      cand_data[id][8*b +: 8] = 8'($urandom);
    end
    for (int i = 0; i < 64 - offset; i++) begin
      value = anchor_byte(line, first, i);
      if (i < prefix) begin
        cand_data[id][8*(offset+i) +: 8] = value;
      end else if (i == prefix) begin
        cand_data[id][8*(offset+i) +: 8] = value ^ 8'(1 + ($urandom % 255));
      end
    end
    slot_owner[slot] = id;
    for (int k = 0; k < 3; k++) begin
      line_use[(line + k) % 512]++;
    end
  endfunction

  function automatic void check_result(logic [5:0] slot, logic [6:0] length);
    int id;
    int want;
    id = slot_owner[slot];
    if (id < 0) begin
      $display("ERROR cycle %0d: result for idle slot %0d", cycle, slot);
      errors++;
      return;
    end
    if (cand_beats[id] != 2) begin
      $display("ERROR cycle %0d: result for slot %0d before both beats", cycle, slot);
      errors++;
    end
    want = expected_length(id);
    if (int'(length) != want) begin
      if (errors < 20) begin
        $display("ERROR cycle %0d: slot %0d line %0d byte %0d offset %0d avail %0d: length %0d, expected %0d",
                 cycle, slot, cand_line[id], cand_first[id], cand_offset[id], cand_avail[id], length, want);
      end
      errors++;
    end
    slot_owner[slot] = -1;
    for (int k = 0; k < 3; k++) begin
      line_use[(cand_line[id] + k) % 512]--;
    end
    finished++;
    last_progress = cycle;
  endfunction

  // history requests accepted now are answered LATENCY cycles later, in order per port
  task automatic serve_history(bit jitter);
    response_t item;
    for (int p = 0; p < 2; p++) begin
      if (hist_req_valid[p] && hist_req_ready[p]) begin
        if (int'(hist_req_line[p][0]) != p) begin
          $display("ERROR cycle %0d: line %0d requested on port %0d", cycle, hist_req_line[p], p);
          errors++;
        end
        item.due = cycle + LATENCY + (jitter ? int'($urandom % 4) : 0);
        if (item.due <= last_due[p]) begin
          item.due = last_due[p] + 1;
        end
        last_due[p] = item.due;
        item.data = read_line(int'(hist_req_line[p]));
        pending[p].push_back(item);
      end
    end
  endtask

  task automatic drive_responses();
    for (int p = 0; p < 2; p++) begin
      hist_rsp_valid[p] = 1'b0;
      hist_rsp_data[p] = {8{$urandom}};
      if (pending[p].size() > 0 && pending[p][0].due <= cycle) begin
        hist_rsp_valid[p] = 1'b1;
        hist_rsp_data[p] = pending[p][0].data;
        void'(pending[p].pop_front());
      end
    end
  endtask

  // an output offered and not taken must stay, unchanged, into the next cycle
  logic [PORTS-1:0]      res_waiting;
  logic [PORTS-1:0][5:0] res_waiting_slot;
  logic [PORTS-1:0][6:0] res_waiting_length;
  logic [1:0]            hist_waiting;
  logic [1:0][8:0]       hist_waiting_line;

  task automatic check_stable();
    for (int k = 0; k < PORTS; k++) begin
      if (res_waiting[k] && (!res_valid[k] || res_slot[k] != res_waiting_slot[k] || res_length[k] != res_waiting_length[k])) begin
        $display("ERROR cycle %0d: result on port %0d changed while not taken", cycle, k);
        errors++;
      end
      res_waiting[k] = res_valid[k] && !res_ready[k];
      res_waiting_slot[k] = res_slot[k];
      res_waiting_length[k] = res_length[k];
    end
    for (int p = 0; p < 2; p++) begin
      if (hist_waiting[p] && (!hist_req_valid[p] || hist_req_line[p] != hist_waiting_line[p])) begin
        $display("ERROR cycle %0d: history request on port %0d changed while not taken", cycle, p);
        errors++;
      end
      hist_waiting[p] = hist_req_valid[p] && !hist_req_ready[p];
      hist_waiting_line[p] = hist_req_line[p];
    end
  endtask

  task automatic take_results();
    for (int k = 0; k < PORTS; k++) begin
      if (res_valid[k] && res_ready[k]) begin
        check_result(res_slot[k], res_length[k]);
      end
    end
  endtask

  function automatic void send_beat(int k, int id);
    beat_valid[k] = 1'b1;
    beat_slot[k] = 6'(cand_slot[id]);
    beat_data[k] = cand_data[id][256*cand_beats[id] +: 256];
    cand_beats[id]++;
  endfunction

  function automatic void present_start(int k, int id);
    start_valid[k] = 1'b1;
    start_slot[k] = 6'(cand_slot[id]);
    start_line[k] = 9'(cand_line[id]);
    start_byte[k] = 5'(cand_first[id]);
    start_offset[k] = 5'(cand_offset[id]);
    start_avail[k] = 7'(cand_avail[id]);
  endfunction

  // random run: held starts, interleaved beats, stalls on every handshake, rewritten lines
  task automatic run_random(int total);
    int held [PORTS];
    int pick;
    int line;
    int first;
    int recent_line;
    int recent_first;
    bit beat_used [64];
    for (int k = 0; k < PORTS; k++) begin
      held[k] = -1;
    end
    recent_line = 0;
    recent_first = 0;
    while (finished < total) begin
      @(negedge clk);
      cycle++;
      drive_responses();
      for (int p = 0; p < 2; p++) begin
        hist_req_ready[p] = ($urandom % 4) != 0;
      end
      for (int k = 0; k < PORTS; k++) begin
        res_ready[k] = ($urandom % 3) != 0;
      end

      // rewrite a line that no candidate in flight covers
      line = $urandom % 512;
      if (line_use[line] == 0) begin
        for (int b = 0; b < 32; b++) begin
          history[32 * line + b] = 8'($urandom);
        end
      end

      for (int k = 0; k < PORTS; k++) begin
        if (held[k] < 0 && made < total && ($urandom % 3) == 0) begin
          pick = free_slot();
          if (pick >= 0) begin
            if (($urandom % 2) == 0) begin
              recent_line = $urandom % 512;
              recent_first = $urandom % 32;
            end
            make_candidate(made, pick, recent_line, recent_first);
            held[k] = made;
            made++;
          end
        end
        start_valid[k] = 1'b0;
        if (held[k] >= 0) begin
          present_start(k, held[k]);
        end
      end

      for (int s = 0; s < 64; s++) begin
        beat_used[s] = 1'b0;
      end
      for (int k = 0; k < PORTS; k++) begin
        beat_valid[k] = 1'b0;
        if (start_valid[k] && start_ready[k]) begin
          started.push_back(held[k]);
          held[k] = -1;
        end
      end
      for (int k = 0; k < PORTS; k++) begin
        if (started.size() > 0 && ($urandom % 4) != 0) begin
          pick = $urandom % started.size();
          if (!beat_used[cand_slot[started[pick]]]) begin
            beat_used[cand_slot[started[pick]]] = 1'b1;
            send_beat(k, started[pick]);
            if (cand_beats[started[pick]] == 2) begin
              started.delete(pick);
            end
          end
        end
      end

      serve_history(1'b1);
      check_stable();
      take_results();
      if (cycle - last_progress > 5000) begin
        $display("ERROR cycle %0d: no result for 5000 cycles, %0d of %0d done", cycle, finished, total);
        errors++;
        break;
      end
    end
  endtask

  // throughput run: an anchor with four candidates, each port starting one candidate every two cycles
  task automatic run_throughput(int total, int window_start, int window_length, real target);
    int phase [PORTS];
    int current [PORTS];
    int next_port;
    int pick;
    int line;
    int first;
    int window_results;
    real figure;
    for (int k = 0; k < PORTS; k++) begin
      phase[k] = 0;
      current[k] = -1;
    end
    next_port = 0;
    window_results = 0;
    line = 0;
    first = 0;
    for (int p = 0; p < 2; p++) begin
      hist_req_ready[p] = 1'b1;
    end
    for (int k = 0; k < PORTS; k++) begin
      res_ready[k] = 1'b1;
    end
    while (finished < total) begin
      @(negedge clk);
      cycle++;
      drive_responses();
      for (int k = 0; k < PORTS; k++) begin
        start_valid[k] = 1'b0;
        beat_valid[k] = 1'b0;
        if (phase[k] == 1) begin
          send_beat(k, current[k]);
          phase[k] = 0;
        end else if (made < total && start_ready[k]) begin
          pick = free_slot();
          if (pick < 0) begin
            $display("ERROR cycle %0d: no free slot", cycle);
            errors++;
          end else begin
            if (made % 4 == 0) begin
              line = $urandom % 512;
              first = $urandom % 32;
            end
            make_candidate(made, pick, line, first);
            current[k] = made;
            made++;
            present_start(k, current[k]);
            send_beat(k, current[k]);
            phase[k] = 1;
          end
        end
      end
      serve_history(1'b0);
      for (int k = 0; k < PORTS; k++) begin
        if (res_valid[k] && cycle > window_start && cycle <= window_start + window_length) begin
          window_results++;
        end
      end
      take_results();
      if (cycle - last_progress > 2000) begin
        $display("ERROR cycle %0d: no result for 2000 cycles", cycle);
        errors++;
        break;
      end
    end
    if (cycle < window_start + window_length) begin
      $display("ERROR: run ended at cycle %0d, before the end of the window", cycle);
      errors++;
    end
    figure = real'(window_results) / real'(window_length);
    $display("FIGURE lane_candidates_per_cycle %0.3f", figure);
    if (figure < target) begin
      $display("ERROR: %0.3f candidates a cycle with %0d lanes, below %0.1f", figure, LANES, target);
      errors++;
    end
  endtask

  initial begin
    string mode;
    int total;
    int seed;
    if (!$value$plusargs("mode=%s", mode)) begin
      mode = "random";
    end
    if (!$value$plusargs("candidates=%d", total)) begin
      total = 4000;
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (total > MAX_CANDIDATES) begin
      total = MAX_CANDIDATES;
    end
    for (int i = 0; i < 16384; i++) begin
      history[i] = 8'($urandom);
    end
    for (int i = 0; i < 512; i++) begin
      line_use[i] = 0;
    end
    for (int s = 0; s < 64; s++) begin
      slot_owner[s] = -1;
    end
    last_due[0] = 0;
    last_due[1] = 0;
    made = 0;
    finished = 0;
    errors = 0;
    cycle = 0;
    last_progress = 0;
    start_valid = '0;
    start_slot = '0;
    start_line = '0;
    start_byte = '0;
    start_offset = '0;
    start_avail = '0;
    beat_valid = '0;
    beat_slot = '0;
    beat_data = '0;
    hist_req_ready = '0;
    hist_rsp_valid = '0;
    hist_rsp_data = '0;
    res_ready = '0;
    res_waiting = '0;
    hist_waiting = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    if (mode == "throughput") begin
      run_throughput(total, 200, 2000, real'(LANES) / 2.0);
    end else begin
      run_random(total);
    end

    start_valid = '0;
    beat_valid = '0;
    repeat (20) begin
      @(negedge clk);
      cycle++;
      drive_responses();
      serve_history(1'b0);
      take_results();
    end
    if (res_valid != '0 || hist_req_valid != '0 || pending[0].size() != 0 || pending[1].size() != 0) begin
      $display("ERROR: lanes not idle at the end");
      errors++;
    end
    $display("%s run: LANES=%0d ENTRIES=%0d PORTS=%0d, %0d candidates checked in %0d cycles, %0d errors",
             mode, LANES, ENTRIES, PORTS, finished, cycle, errors);
    if (errors != 0) begin
      $display("FAIL");
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
