`timescale 1ns/1ps

module skerry_ldm_tb;

  localparam int MAX_LIVES = 64;
  localparam int MAX_PACKETS = 1024;
  localparam int MAX_RECORDS = 4096;
  localparam int MAX_ANCHORS = 4096;
  localparam int MAX_BEATS = 16384;
  localparam int MAX_TABLES = 2048;
  localparam int MAX_SLICE_ROWS = 4096;
  localparam int RUN_LIMIT = 60000;

  // control registers
  localparam logic [11:0] ANCHOR_MASK = 12'h000;
  localparam logic [11:0] MIN_MATCH = 12'h004;
  localparam logic [11:0] ENTRY_DATA_LO = 12'h010;
  localparam logic [11:0] ENTRY_DATA_HI = 12'h014;
  localparam logic [11:0] ENTRY_SAVE_LO = 12'h018;
  localparam logic [11:0] ENTRY_SAVE_HI = 12'h01C;
  localparam logic [11:0] ENTRY_TABLE_LO = 12'h020;
  localparam logic [11:0] ENTRY_TABLE_HI = 12'h024;
  localparam logic [11:0] ENTRY_TABLE_BITS = 12'h028;
  localparam logic [11:0] ENTRY_DISTANCE = 12'h02C;
  localparam logic [11:0] ENTRY_COMMAND = 12'h030;
  localparam logic [11:0] ENTRY_STATUS = 12'h034;
  localparam logic [11:0] ENTRY_POSITION = 12'h038;
  localparam logic [11:0] ENTRY_HASH = 12'h03C;
  localparam logic [11:0] ENGINE_STATE = 12'h040;
  localparam logic [11:0] SWITCH_COUNT = 12'h044;
  localparam logic [11:0] DROP_COUNT = 12'h048;
  localparam logic [11:0] RECORD_COUNT = 12'h04C;
  localparam logic [11:0] MBIST_STATUS = 12'h050;
  localparam logic [11:0] MBIST_FAIL_LO = 12'h054;
  localparam logic [11:0] MBIST_FAIL_HI = 12'h058;
  localparam logic [11:0] ANCHOR_DROP_COUNT = 12'h05C;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // life check modes, as the cases write them
  localparam int EXACT = 0;
  localparam int VALID = 1;
  localparam int PREFIX = 2;
  localparam int DISCARD = 3;

  localparam int HOLD_RECORDS = 1;

  // memory model behaviour
  localparam int unsigned SHUFFLE = 1 << 0;
  localparam int unsigned NEWEST = 1 << 1;
  localparam int unsigned STALL = 1 << 2;
  localparam int unsigned HOLD = 1 << 3;
  localparam int unsigned SLOW_BURSTS = 1 << 4;
  localparam int unsigned LATE_WRITES = 1 << 5;
  localparam int unsigned SLOW = 1 << 6;
  localparam int unsigned HOLD_DATA = 1 << 7;
  localparam int unsigned SLOW_W = 1 << 8;
  localparam int unsigned SPARSE_W = 1 << 9;

  // clocks and resets
  real  period_ns;
  logic clk;
  logic lite_clk;
  logic rst_n;
  logic lite_rst_n;
  // both resets held, from time 0: the interconnect and the record sink are in reset too, so their monitors
  // ignore the outputs, which a netlist with random start values drives before the reset has acted
  bit   system_reset = 1'b1;
  longint cycle;

  initial begin
    clk = 1'b0;
    lite_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.7407;
    end
  end

  // lite_clk toggles in the same step as each rising clk edge, so both rise together
  initial begin
    #(period_ns);
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      lite_clk = ~lite_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // design ports
  logic         in_valid [4];
  logic         in_ready [4];
  logic [63:0]  in_data [4];
  logic [7:0]   in_keep [4];
  logic [5:0]   in_sid [4];
  logic         in_last [4];

  logic         rec_valid;
  logic         rec_ready;
  logic [127:0] rec_data;

  logic         m_axi_awvalid, m_axi_awready;
  logic [7:0]   m_axi_awid, m_axi_awlen;
  logic [39:0]  m_axi_awaddr;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_wvalid, m_axi_wready, m_axi_wlast;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_bvalid, m_axi_bready;
  logic [7:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_arvalid, m_axi_arready;
  logic [7:0]   m_axi_arid, m_axi_arlen;
  logic [39:0]  m_axi_araddr;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_rvalid, m_axi_rready, m_axi_rlast;
  logic [7:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;

  logic         s_axil_awvalid, s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_wvalid, s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid, s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid, s_axil_arready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_rvalid, s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  logic         scan_en;
  logic [71:0]  scan_in;
  logic [71:0]  scan_out;
  logic         mbist_mode;
  logic         mbist_start;
  logic         mbist_done;
  logic [48:0]  mbist_fail;

  skerry_ldm dut (
    .clk(clk),
    .lite_clk(lite_clk),
    .rst_n(rst_n),
    .lite_rst_n(lite_rst_n),
    .in0_valid(in_valid[0]), .in0_ready(in_ready[0]), .in0_data(in_data[0]),
    .in0_keep(in_keep[0]), .in0_sid(in_sid[0]), .in0_last(in_last[0]),
    .in1_valid(in_valid[1]), .in1_ready(in_ready[1]), .in1_data(in_data[1]),
    .in1_keep(in_keep[1]), .in1_sid(in_sid[1]), .in1_last(in_last[1]),
    .in2_valid(in_valid[2]), .in2_ready(in_ready[2]), .in2_data(in_data[2]),
    .in2_keep(in_keep[2]), .in2_sid(in_sid[2]), .in2_last(in_last[2]),
    .in3_valid(in_valid[3]), .in3_ready(in_ready[3]), .in3_data(in_data[3]),
    .in3_keep(in_keep[3]), .in3_sid(in_sid[3]), .in3_last(in_last[3]),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data(rec_data),
    .m_axi_awvalid(m_axi_awvalid), .m_axi_awready(m_axi_awready), .m_axi_awid(m_axi_awid),
    .m_axi_awaddr(m_axi_awaddr), .m_axi_awlen(m_axi_awlen), .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_wvalid(m_axi_wvalid), .m_axi_wready(m_axi_wready), .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb), .m_axi_wlast(m_axi_wlast),
    .m_axi_bvalid(m_axi_bvalid), .m_axi_bready(m_axi_bready), .m_axi_bid(m_axi_bid),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_arvalid(m_axi_arvalid), .m_axi_arready(m_axi_arready), .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr), .m_axi_arlen(m_axi_arlen), .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_rvalid(m_axi_rvalid), .m_axi_rready(m_axi_rready), .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata), .m_axi_rresp(m_axi_rresp), .m_axi_rlast(m_axi_rlast),
    .s_axil_awvalid(s_axil_awvalid), .s_axil_awready(s_axil_awready), .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid), .s_axil_wready(s_axil_wready), .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid), .s_axil_bready(s_axil_bready), .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid), .s_axil_arready(s_axil_arready), .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid), .s_axil_rready(s_axil_rready), .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .mbist_mode(mbist_mode),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // memory and control port models
  int unsigned memory_mode;
  longint      core_reset_cycle;
  int          memory_errors;
  longint      r_beats;
  longint      w_beats;
  longint      rready_low_cycles;
  int          reads_outstanding;
  int          writes_outstanding;
  logic        save_burst_open;
  int          crossing_pairs;
  int          reads_after_write;
  int          writes_open_max;
  int          lite_errors;

  ldm_tb_memory u_memory (
    .clk(clk),
    .mode(memory_mode),
    .core_reset_cycle(core_reset_cycle),
    .system_reset(system_reset),
    .awvalid(m_axi_awvalid), .awready(m_axi_awready), .awid(m_axi_awid), .awaddr(m_axi_awaddr),
    .awlen(m_axi_awlen), .awsize(m_axi_awsize), .awburst(m_axi_awburst),
    .wvalid(m_axi_wvalid), .wready(m_axi_wready), .wdata(m_axi_wdata), .wstrb(m_axi_wstrb),
    .wlast(m_axi_wlast),
    .bvalid(m_axi_bvalid), .bready(m_axi_bready), .bid(m_axi_bid), .bresp(m_axi_bresp),
    .arvalid(m_axi_arvalid), .arready(m_axi_arready), .arid(m_axi_arid), .araddr(m_axi_araddr),
    .arlen(m_axi_arlen), .arsize(m_axi_arsize), .arburst(m_axi_arburst),
    .rvalid(m_axi_rvalid), .rready(m_axi_rready), .rid(m_axi_rid), .rdata(m_axi_rdata),
    .rresp(m_axi_rresp), .rlast(m_axi_rlast),
    .errors(memory_errors),
    .r_beats(r_beats),
    .w_beats(w_beats),
    .rready_low_cycles(rready_low_cycles),
    .reads_outstanding(reads_outstanding),
    .writes_outstanding(writes_outstanding),
    .save_burst_open(save_burst_open),
    .crossing_pairs(crossing_pairs),
    .reads_after_write(reads_after_write),
    .writes_open_max(writes_open_max)
  );

  ldm_tb_lite u_lite (
    .clk(clk),
    .lite_clk(lite_clk),
    .awvalid(s_axil_awvalid), .awready(s_axil_awready), .awaddr(s_axil_awaddr),
    .wvalid(s_axil_wvalid), .wready(s_axil_wready), .wdata(s_axil_wdata), .wstrb(s_axil_wstrb),
    .bvalid(s_axil_bvalid), .bready(s_axil_bready), .bresp(s_axil_bresp),
    .arvalid(s_axil_arvalid), .arready(s_axil_arready), .araddr(s_axil_araddr),
    .rvalid(s_axil_rvalid), .rready(s_axil_rready), .rdata(s_axil_rdata), .rresp(s_axil_rresp),
    .errors(lite_errors)
  );

  // case tables
  logic [63:0]  case_config [0:8];
  logic [511:0] lives [0:MAX_LIVES-1];
  logic [63:0]  packets [0:MAX_PACKETS-1];
  logic [127:0] records [0:MAX_RECORDS-1];
  logic [63:0]  anchors [0:MAX_ANCHORS-1];
  logic [255:0] data_beats [0:MAX_BEATS-1];
  logic [63:0]  table_addr [0:MAX_TABLES-1];
  logic [511:0] table_data [0:MAX_TABLES-1];
  logic [63:0]  slice_key [0:MAX_SLICE_ROWS-1];
  logic [511:0] slice_data [0:MAX_SLICE_ROWS-1];

  int          anchor_drops;
  int          life_count;
  int          packet_count;
  int          anchor_total;
  int          table_count;
  logic [31:0] anchor_mask;
  logic [6:0]  min_match;

  function automatic int life_sid(int life);
    return int'(lives[life][7:0]);
  endfunction

  function automatic int life_phase(int life);
    return int'(lives[life][15:8]);
  endfunction

  function automatic int life_mode(int life);
    return int'(lives[life][23:16]);
  endfunction

  function automatic int life_bits(int life);
    return int'(lives[life][31:24]);
  endfunction

  function automatic logic [31:0] life_hash(int life);
    return lives[life][63:32];
  endfunction

  function automatic logic [31:0] life_distance(int life);
    return lives[life][95:64];
  endfunction

  function automatic int life_bytes(int life);
    return int'(lives[life][127:96]);
  endfunction

  function automatic logic [39:0] life_data_addr(int life);
    return lives[life][167:128];
  endfunction

  function automatic logic [39:0] life_table_addr(int life);
    return lives[life][231:192];
  endfunction

  function automatic logic [39:0] life_save_addr(int life);
    return lives[life][295:256];
  endfunction

  function automatic int life_record_first(int life);
    return int'(lives[life][351:320]);
  endfunction

  function automatic int life_record_count(int life);
    return int'(lives[life][383:352]);
  endfunction

  function automatic int life_anchor_first(int life);
    return int'(lives[life][415:384]);
  endfunction

  function automatic int life_anchor_count(int life);
    return int'(lives[life][447:416]);
  endfunction

  function automatic int life_beat_first(int life);
    return int'(lives[life][479:448]);
  endfunction

  function automatic int life_beat_count(int life);
    return int'(lives[life][511:480]);
  endfunction

  function automatic int packet_port(int index);
    return int'(packets[index][7:0]);
  endfunction

  function automatic int packet_life(int index);
    return int'(packets[index][15:8]);
  endfunction

  function automatic int packet_flags(int index);
    return int'(packets[index][31:16]);
  endfunction

  function automatic int packet_length(int index);
    return int'(packets[index][63:32]);
  endfunction

  function automatic logic [7:0] stream_byte(int life, int position);
    int offset;
    offset = int'(life_data_addr(life) % 32) + position;
    return data_beats[life_beat_first(life) + offset / 32][8 * (offset % 32) +: 8];
  endfunction

  // per-packet and per-life state
  int packet_sequence [MAX_PACKETS];
  int packet_start [MAX_PACKETS];
  // a packet may wait for another packet's last beat, and then for a delay in cycles
  int packet_after [MAX_PACKETS];
  int packet_delay [MAX_PACKETS];
  int life_packets [MAX_LIVES];
  int life_packets_done [MAX_LIVES];
  int life_records_seen [MAX_LIVES];
  longint life_last_position [MAX_LIVES];
  int sid_life [64];

  // errors and the end of a run
  int errors;
  string test;

  // misses are listed as they come and raised as one $error at the end, so a
  // simulator that stops at its first $error still shows every miss
  function automatic void fail(string text);
    errors++;
    $display("bench error: %s (cycle %0d)", text, cycle);
  endfunction

  task automatic finish_run();
    int total;
    repeat (4) @(posedge clk);
    total = errors + memory_errors + lite_errors;
    $display("FIGURE cycles %0d", cycle);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors (%0d bench, %0d memory, %0d control port)", total, errors, memory_errors,
             lite_errors);
    end
    $finish;
  endtask

  // watchdog
  longint run_limit;

  initial begin
    run_limit = RUN_LIMIT;
  end

  // scan data changes every cycle while scan_en is low, because the functional and BIST modes' constraints leave
  // the chains' ports untimed on the grounds that no flop then takes it
  always @(posedge clk) begin
    if (!scan_en) begin
      scan_in <= {$urandom, $urandom, $urandom};
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == run_limit) begin
      fail($sformatf("watchdog: run still going after %0d cycles", run_limit));
      report_lives();
      $display("BENCH FAIL");
      $error("watchdog");
      $finish;
    end
  end

  // input stream drivers
  int  phase;
  bit  drivers_enabled;
  int  gap_percent;
  bit  gaps_in_switches;
  int  next_packet [4];
  int  current_packet [4];
  int  current_offset [4];
  int  previous_life [4];
  longint offered_at [4];
  bit  switch_pending [4];
  int  switch_beats [4];
  longint port_bytes [4];
  longint port_first_beat [4];
  longint port_last_beat [4];
  longint switch_cycles_sum;
  longint switch_cycles_max;
  int  switch_count;
  longint rec_hold_until;
  longint packet_accept_start [MAX_PACKETS];
  longint packet_accept_end [MAX_PACKETS];
  longint packet_offered [MAX_PACKETS];

  function automatic bit packet_may_start(int index);
    int life;
    int after;
    life = packet_life(index);
    after = packet_after[index];
    return life_phase(life) == phase && life_packets_done[life] == packet_sequence[index]
           && (after < 0 || (packet_accept_end[after] >= 0 && cycle >= packet_accept_end[after] + packet_delay[index]));
  endfunction

  task automatic present_beat(int port);
    int index;
    int life;
    int remaining;
    int count;
    logic [63:0] value;
    index = current_packet[port];
    life = packet_life(index);
    remaining = packet_length(index) - current_offset[port];
    count = remaining < 8 ? remaining : 8;
    value = '0;
    for (int b = 0; b < count; b++) begin
      value[8 * b +: 8] = stream_byte(life, packet_start[index] + current_offset[port] + b);
    end
    in_valid[port] <= 1'b1;
    in_data[port] <= value;
    in_keep[port] <= 8'((16'h1 << count) - 1);
    in_sid[port] <= 6'(life_sid(life));
    in_last[port] <= remaining <= 8;
  endtask

  always @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      bit moved;
      moved = 1'b0;

      // accepted beat
      if (in_valid[port] && in_ready[port]) begin
        int index;
        int count;
        index = current_packet[port];
        count = $countones(in_keep[port]);
        if (current_offset[port] == 0) begin
          packet_accept_start[index] = cycle;
        end
        switch_beats[port]++;
        current_offset[port] += count;
        port_bytes[port] += count;
        if (port_first_beat[port] < 0) begin
          port_first_beat[port] = cycle;
        end
        port_last_beat[port] = cycle;
        moved = 1'b1;
        // switch time: the packet's cycles beyond one a beat, from packets long
        // enough to outlast the input buffering
        if (in_last[port] && switch_pending[port]) begin
          switch_pending[port] = 1'b0;
          if (packet_length(index) >= 512) begin
            longint waited;
            waited = cycle - offered_at[port] - (switch_beats[port] - 1);
            switch_cycles_sum += waited;
            switch_count++;
            if (test == "switch_time") $display("SWITCH port %0d packet %0d sid %0d previous %0d offered %0d last %0d beats %0d waited %0d",
                     port, index, life_sid(packet_life(index)),
                     previous_life[port] < 0 ? -1 : life_sid(previous_life[port]), offered_at[port], cycle,
                     switch_beats[port], waited);
            if (waited > switch_cycles_max) begin
              switch_cycles_max = waited;
            end
          end
        end
        if (in_last[port]) begin
          life_packets_done[packet_life(index)]++;
          packet_accept_end[index] = cycle;
          previous_life[port] = packet_life(index);
          if ((packet_flags(index) & HOLD_RECORDS) != 0) begin
            rec_hold_until = cycle + 1500;
          end
          current_packet[port] = -1;
        end
      end

      // next beat, next packet, or a gap
      // a disabled driver abandons its packet, as the source does at a reset
      if (!drivers_enabled) begin
        current_packet[port] = -1;
        in_valid[port] <= 1'b0;
      end else if (!in_valid[port] || moved) begin
        if (current_packet[port] < 0) begin
          while (next_packet[port] < packet_count && (packet_port(next_packet[port]) != port
                 || life_phase(packet_life(next_packet[port])) < phase)) begin
            next_packet[port]++;
          end
          if (next_packet[port] < packet_count && packet_may_start(next_packet[port])) begin
            current_packet[port] = next_packet[port];
            current_offset[port] = 0;
            packet_offered[current_packet[port]] = cycle + 1;
            next_packet[port]++;
            if (previous_life[port] != packet_life(current_packet[port])) begin
              offered_at[port] = cycle + 1;
              switch_pending[port] = 1'b1;
              switch_beats[port] = 0;
            end
          end
        end
        if (current_packet[port] >= 0 && (gap_percent == 0 || $urandom_range(0, 99) >= gap_percent
                                          || current_offset[port] == 0
                                          || (switch_pending[port] && !gaps_in_switches))) begin
          present_beat(port);
        end else begin
          in_valid[port] <= 1'b0;
        end
      end
    end
  end

  // progress lines on request (+progress=CYCLES)
  int progress_every;

  initial begin
    if (!$value$plusargs("progress=%d", progress_every)) begin
      progress_every = 0;
    end
  end

  always @(posedge clk) begin
    if (progress_every > 0 && cycle % progress_every == 0) begin
      $display("progress %0d: bytes %0d %0d %0d %0d, records %0d, R %0d, W %0d, open reads %0d writes %0d",
               cycle, port_bytes[0], port_bytes[1], port_bytes[2], port_bytes[3], records_total, r_beats,
               w_beats, reads_outstanding, writes_outstanding);
    end
  end

  // record checker
  int  rec_ready_percent;
  longint records_total;
  longint last_record_cycle;

  function automatic int find_anchor(int life, longint position);
    int low;
    int high;
    low = life_anchor_first(life);
    high = low + life_anchor_count(life) - 1;
    while (low <= high) begin
      int middle;
      middle = (low + high) / 2;
      if (longint'(anchors[middle][31:0]) == position) begin
        return middle;
      end else if (longint'(anchors[middle][31:0]) < position) begin
        low = middle + 1;
      end else begin
        high = middle - 1;
      end
    end
    return -1;
  endfunction

  function automatic int match_length(int life, longint candidate, longint position, int available);
    int limit;
    int n;
    limit = 64 - int'((longint'(life_data_addr(life)) + candidate) % 32);
    if (available < limit) begin
      limit = available;
    end
    n = 0;
    while (n < limit && stream_byte(life, int'(candidate) + n) == stream_byte(life, int'(position) + n)) begin
      n++;
    end
    return n;
  endfunction

  // a record of a life whose anchors may have been dropped: the anchor, its
  // candidate and the length are checked against the stream's bytes
  function automatic void check_valid_record(int life, logic [127:0] record);
    longint position;
    longint distance;
    int length;
    int anchor;
    int candidate;
    position = longint'(record[31:0]);
    distance = longint'(record[63:32]);
    length = int'(record[70:64]);
    anchor = find_anchor(life, position);
    if (anchor < 0) begin
      fail($sformatf("sid %0d: record at %0d is not an anchor", life_sid(life), position));
      return;
    end
    if (distance == 0 || distance > longint'(life_distance(life)) || distance > position) begin
      fail($sformatf("sid %0d: record at %0d has distance %0d", life_sid(life), position, distance));
      return;
    end
    candidate = find_anchor(life, position - distance);
    if (candidate < 0 || anchors[candidate][47:32] != anchors[anchor][47:32]) begin
      fail($sformatf("sid %0d: record at %0d names %0d, not an anchor with its check hash",
                     life_sid(life), position, position - distance));
      return;
    end
    if (length < int'(min_match)
        || length != match_length(life, position - distance, position, int'(anchors[anchor][55:48]))) begin
      fail($sformatf("sid %0d: record at %0d distance %0d length %0d, the bytes give %0d",
                     life_sid(life), position, distance, length,
                     match_length(life, position - distance, position, int'(anchors[anchor][55:48]))));
    end
  endfunction

  always @(posedge clk) begin
    if (rec_valid && rec_ready && !system_reset) begin
      int sid;
      int life;
      sid = int'(rec_data[77:72]);
      life = sid_life[sid];
      records_total++;
      last_record_cycle = cycle;
      if (rec_data[127:78] != '0 || rec_data[71] != 1'b0) begin
        fail($sformatf("record %h has bits set outside its fields", rec_data));
      end
      if (life < 0) begin
        fail($sformatf("record %h for sid %0d, which has no stream", rec_data, sid));
      end else if (life_mode(life) == DISCARD) begin
        fail($sformatf("record %h for sid %0d, whose packets are discarded", rec_data, sid));
      end else if (longint'(rec_data[31:0]) <= life_last_position[life]) begin
        fail($sformatf("sid %0d: record at %0d after one at %0d", sid, rec_data[31:0],
                       life_last_position[life]));
      end else if (life_mode(life) == VALID) begin
        check_valid_record(life, rec_data);
      end else if (life_records_seen[life] >= life_record_count(life)) begin
        fail($sformatf("sid %0d: record %h beyond the %0d expected", sid, rec_data,
                       life_record_count(life)));
      end else if (rec_data != records[life_record_first(life) + life_records_seen[life]]) begin
        // report the expected records that were skipped, or a record that the model never gives
        int found;
        found = -1;
        for (int k = life_records_seen[life] + 1; k < life_record_count(life) && found < 0; k++) begin
          if (rec_data == records[life_record_first(life) + k]) begin
            found = k;
          end
        end
        if (found < 0) begin
          fail($sformatf("sid %0d: record %h is not in the model's list (next expected %h)", sid, rec_data,
                         records[life_record_first(life) + life_records_seen[life]]));
        end else begin
          for (int k = life_records_seen[life]; k < found; k++) begin
            fail($sformatf("sid %0d: record %0d missing: %h", sid, k, records[life_record_first(life) + k]));
          end
          life_records_seen[life] = found;
        end
      end
      if (life >= 0) begin
        life_records_seen[life]++;
        life_last_position[life] = longint'(rec_data[31:0]);
      end
    end
    rec_ready <= cycle >= rec_hold_until && (rec_ready_percent >= 100 || $urandom_range(0, 99) < rec_ready_percent);
  end

  // no transfer while the logic behind a port is in reset
  int core_reset_age;
  int lite_reset_age;

  always @(posedge clk) begin
    core_reset_age <= rst_n ? 0 : core_reset_age + 1;
    if (core_reset_age >= 8 && rec_valid) begin
      fail("rec_valid high while the core is in reset");
    end
    if (core_reset_age >= 4) begin
      for (int port = 0; port < 4; port++) begin
        if (in_ready[port]) begin
          fail($sformatf("in%0d_ready high while the core is in reset", port));
        end
      end
    end
  end

  always @(posedge lite_clk) begin
    lite_reset_age <= lite_rst_n ? 0 : lite_reset_age + 1;
    if ((lite_reset_age >= 3 || core_reset_age >= 6)
        && (s_axil_awready || s_axil_wready || s_axil_arready)) begin
      fail("control port ready while a domain is in reset");
    end
  end

  // control outputs known once the core has been out of reset for 16 cycles
  int  core_run_age;
  bit  unknown_seen;

  always @(posedge clk) begin
    core_run_age <= rst_n ? core_run_age + 1 : 0;
    if (core_run_age >= 16 && !unknown_seen
        && $isunknown({in_ready[0], in_ready[1], in_ready[2], in_ready[3], rec_valid, m_axi_awvalid,
                       m_axi_wvalid, m_axi_bready, m_axi_arvalid, m_axi_rready, mbist_done})) begin
      unknown_seen = 1'b1;
      fail($sformatf("unknown control output: in_ready %b%b%b%b rec_valid %b awvalid %b wvalid %b bready %b arvalid %b rready %b mbist_done %b",
                     in_ready[0], in_ready[1], in_ready[2], in_ready[3], rec_valid, m_axi_awvalid, m_axi_wvalid,
                     m_axi_bready, m_axi_arvalid, m_axi_rready, mbist_done));
    end
  end

  // case loading
  task automatic load_case(string name);
    string folder;
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases";
    end
    folder = {folder, "/", name};
    for (int i = 0; i < 9; i++) begin
      case_config[i] = '0;
    end
    $readmemh({folder, "/config.hex"}, case_config);
    life_count = int'(case_config[2]);
    packet_count = int'(case_config[3]);
    table_count = int'(case_config[4]);
    if (life_count == 0 || life_count > MAX_LIVES || packet_count > MAX_PACKETS
        || int'(case_config[5]) > MAX_RECORDS || int'(case_config[6]) > MAX_ANCHORS
        || int'(case_config[7]) > MAX_BEATS || table_count > MAX_TABLES
        || int'(case_config[8]) > MAX_SLICE_ROWS) begin
      fail($sformatf("case %s missing or larger than the bench's tables", name));
      finish_run();
    end
    $readmemh({folder, "/streams.hex"}, lives, 0, life_count - 1);
    $readmemh({folder, "/packets.hex"}, packets, 0, packet_count - 1);
    if (case_config[5] != 0) begin
      $readmemh({folder, "/records.hex"}, records, 0, int'(case_config[5]) - 1);
    end
    if (case_config[6] != 0) begin
      $readmemh({folder, "/anchors.hex"}, anchors, 0, int'(case_config[6]) - 1);
    end
    $readmemh({folder, "/data.hex"}, data_beats, 0, int'(case_config[7]) - 1);
    if (table_count != 0) begin
      $readmemh({folder, "/table_addr.hex"}, table_addr, 0, table_count - 1);
      $readmemh({folder, "/table_data.hex"}, table_data, 0, table_count - 1);
    end
    if (case_config[8] != 0) begin
      $readmemh({folder, "/slice_key.hex"}, slice_key, 0, int'(case_config[8]) - 1);
      $readmemh({folder, "/slice_data.hex"}, slice_data, 0, int'(case_config[8]) - 1);
    end
    anchor_mask = case_config[0][31:0];
    min_match = case_config[1][6:0];
    anchor_total = int'(case_config[6]);

    for (int life = 0; life < life_count; life++) begin
      longint base;
      base = longint'(life_data_addr(life)) & ~longint'(31);
      for (int k = 0; k < life_beat_count(life); k++) begin
        u_memory.store(base + 32 * k, data_beats[life_beat_first(life) + k]);
      end
    end
    for (int i = 0; i < packet_count; i++) begin
      packet_after[i] = -1;
      packet_delay[i] = 0;
    end
    index_packets();
    for (int t = 0; t < table_count; t++) begin
      u_memory.expect_bucket(longint'(table_addr[t]));
    end
    $display("bench: case %s, %0d streams, %0d packets, %0d records expected", name, life_count,
             packet_count, case_config[5]);
  endtask

  // packet order within each life, and the per-packet state of the drivers
  function automatic void index_packets();
    for (int life = 0; life < life_count; life++) begin
      life_packets[life] = 0;
      life_packets_done[life] = 0;
      life_records_seen[life] = 0;
      life_last_position[life] = -1;
    end
    for (int i = 0; i < packet_count; i++) begin
      int life;
      life = packet_life(i);
      packet_sequence[i] = life_packets[life];
      packet_start[i] = 0;
      for (int j = 0; j < i; j++) begin
        if (packet_life(j) == life) begin
          packet_start[i] += packet_length(j);
        end
      end
      life_packets[life]++;
      packet_accept_start[i] = -1;
      packet_accept_end[i] = -1;
      packet_offered[i] = -1;
    end
  endfunction

  // directed runs: a packet list of their own over the case's lives, whose records do not depend on the ports
  int saved_lengths [$];

  function automatic void keep_lengths(int life);
    saved_lengths.delete();
    for (int i = 0; i < packet_count; i++) begin
      if (packet_life(i) == life) begin
        saved_lengths.push_back(packet_length(i));
      end
    end
  endfunction

  function automatic int add_packet(int port, int life, int length, int after = -1, int delay = 0);
    packets[packet_count] = {32'(length), 16'd0, 8'(life), 8'(port)};
    packet_after[packet_count] = after;
    packet_delay[packet_count] = delay;
    packet_count++;
    return packet_count - 1;
  endfunction

  function automatic void set_life(int life, int which, int mode);
    lives[life][15:8] = 8'(which);
    lives[life][23:16] = 8'(mode);
  endfunction

  // every life left out of a directed run is never sent and never checked
  function automatic void drop_lives();
    for (int life = 0; life < life_count; life++) begin
      set_life(life, 99, DISCARD);
    end
  endfunction

  function automatic int copy_life(int life);
    lives[life_count] = lives[life];
    life_count++;
    return life_count - 1;
  endfunction

  // every packet a life has is in the list and its lengths add up to the life's bytes
  task automatic start_packets();
    for (int life = 0; life < life_count; life++) begin
      int bytes;
      bytes = 0;
      for (int i = 0; i < packet_count; i++) begin
        if (packet_life(i) == life) begin
          bytes += packet_length(i);
        end
      end
      if (bytes != 0 && bytes != life_bytes(life)) begin
        fail($sformatf("sid %0d: the packet list gives %0d bytes of %0d", life_sid(life), bytes,
                       life_bytes(life)));
        finish_run();
      end
    end
    index_packets();
  endtask

  function automatic logic [31:0] gear(logic [7:0] value);
    return ({4{value}}) ^ 32'h9E37_79B9;
  endfunction

  // anchors of a life cut into packets other than the model's, for the checks of a VALID life: at most one anchor a
  // beat, and a match never runs past the end of its packet
  function automatic void find_life_anchors(int life);
    logic [31:0] h;
    int first;
    int done;
    first = anchor_total;
    h = '0;
    done = 0;
    for (int i = 0; i < packet_count; i++) begin
      int packet_end;
      if (packet_life(i) != life) begin
        continue;
      end
      packet_end = done + packet_length(i);
      for (int beat = done; beat < packet_end; beat += 8) begin
        bit found;
        found = 1'b0;
        for (int q = beat; q < beat + 8 && q < packet_end; q++) begin
          h = (h << 1) ^ gear(stream_byte(life, q));
          if (!found && q >= 31 && (h & anchor_mask) == anchor_mask) begin
            logic [31:0] key;
            int position;
            int available;
            key = h ^ {h[24:0], h[31:25]} ^ {h[12:0], h[31:13]};
            position = q - 31;
            available = packet_end - position < 64 ? packet_end - position : 64;
            anchors[anchor_total] = {8'd0, 8'(available), key[31:16], 32'(position)};
            anchor_total++;
            found = 1'b1;
          end
        end
      end
      done = packet_end;
    end
    if (h != life_hash(life)) begin
      fail($sformatf("sid %0d: the bench's rolling hash %h differs from the model's %h", life_sid(life), h,
                     life_hash(life)));
    end
    lives[life][415:384] = 32'(first);
    lives[life][447:416] = 32'(anchor_total - first);
    lives[life][23:16] = 8'(VALID);
  endfunction

  // stream bytes made by the bench: literal runs and copies from 256 bytes back or more, some bytes changed, as the
  // reference model makes its workload. A generator of its own keeps the bytes alike in every simulator.
  logic [31:0] random_state;

  function automatic int random_below(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % 32'(limit));
  endfunction

  function automatic void make_life_bytes(int life, int bytes, int beat_first);
    int size;
    logic [7:0] data [];
    data = new[bytes];
    size = 0;
    while (size < bytes) begin
      if (size < 512 || random_below(100) >= 45) begin
        int length;
        length = 64 + random_below(637);
        for (int k = 0; k < length && size < bytes; k++) begin
          data[size] = 8'(random_below(256));
          size++;
        end
      end else begin
        int length;
        int back;
        length = 80 + random_below(821);
        back = 256 + random_below((size < 60000 ? size : 60000) - 255);
        for (int k = 0; k < length && size < bytes; k++) begin
          data[size] = data[size - back];
          if (random_below(1000) < 4) begin
            data[size] ^= 8'(1 + random_below(127));
          end
          size++;
        end
      end
    end
    place_life_bytes(life, data, beat_first);
  endfunction

  // A window of 32 bytes fixes the rolling hash, so random windows that end in an anchor can be kept by the bucket
  // that they name. The search goes on until PAIRS slice rows each hold two of its buckets.
  localparam int PAIRS = 5;
  logic [255:0] pair_window [PAIRS][2];

  function automatic void find_pairs(int bits);
    logic [255:0] row_window [256];
    int row_bucket [256];
    int found;
    for (int row = 0; row < 256; row++) begin
      row_bucket[row] = -1;
    end
    found = 0;
    while (found < PAIRS) begin
      logic [255:0] window;
      logic [31:0] h;
      logic [31:0] key;
      int bucket;
      int row;
      h = '0;
      for (int k = 0; k < 32; k++) begin
        window[8 * k +: 8] = 8'(random_below(256));
        h = (h << 1) ^ gear(window[8 * k +: 8]);
      end
      key = h ^ {h[24:0], h[31:25]} ^ {h[12:0], h[31:13]};
      bucket = int'(key & ((32'h1 << bits) - 1));
      row = bucket % 256;
      if ((h & anchor_mask) != anchor_mask || row_bucket[row] == -2 || row_bucket[row] == bucket) begin
        continue;
      end
      if (row_bucket[row] == -1) begin
        row_bucket[row] = bucket;
        row_window[row] = window;
      end else begin
        pair_window[found][0] = row_window[row];
        pair_window[found][1] = window;
        $display("bench: buckets %h and %h share slice row %0d", row_bucket[row], bucket, row);
        row_bucket[row] = -2;
        found++;
      end
    end
  endfunction

  // Two windows in three are of pair 0, its buckets in turn, so that a lookup of one finds the other in its row and
  // itself in the write-back buffer or behind a probe. The third steps through the first buckets of the other pairs
  // and then their second ones, so that it misses and evicts a dirty row. Each window follows 0 to 16 random bytes.
  function automatic void make_pair_bytes(int life, int bytes, int beat_first);
    int size;
    int turn;
    int first_turn;
    int other_turn;
    logic [7:0] data [];
    data = new[bytes];
    size = 0;
    turn = 0;
    first_turn = 0;
    other_turn = 0;
    while (size < bytes) begin
      int length;
      logic [255:0] window;
      length = random_below(17);
      for (int k = 0; k < length && size < bytes; k++) begin
        data[size] = 8'(random_below(256));
        size++;
      end
      if (turn % 3 == 2) begin
        window = pair_window[1 + other_turn % (PAIRS - 1)][(other_turn / (PAIRS - 1)) % 2];
        other_turn++;
      end else begin
        window = pair_window[0][first_turn % 2];
        first_turn++;
      end
      for (int k = 0; k < 32 && size < bytes; k++) begin
        data[size] = window[8 * k +: 8];
        size++;
      end
      turn++;
    end
    place_life_bytes(life, data, beat_first);
  endfunction

  // the stream's bytes into the case's beats and the DRAM image, with its length and final hash
  function automatic void place_life_bytes(int life, logic [7:0] data [], int beat_first);
    int offset;
    int bytes;
    logic [31:0] h;
    longint base;
    bytes = data.size();
    offset = int'(life_data_addr(life) % 32);
    for (int k = 0; k < (offset + bytes + 31) / 32; k++) begin
      data_beats[beat_first + k] = '0;
    end
    h = '0;
    for (int k = 0; k < bytes; k++) begin
      data_beats[beat_first + (offset + k) / 32][8 * ((offset + k) % 32) +: 8] = data[k];
      h = (h << 1) ^ gear(data[k]);
    end
    base = longint'(life_data_addr(life)) & ~longint'(31);
    for (int k = 0; k < (offset + bytes + 31) / 32; k++) begin
      u_memory.store(base + 32 * k, data_beats[beat_first + k]);
    end
    lives[life][63:32] = h;
    lives[life][127:96] = 32'(bytes);
    lives[life][511:448] = {32'((offset + bytes + 31) / 32), 32'(beat_first)};
  endfunction

  // control port access
  task automatic write_register(logic [11:0] address, logic [31:0] value);
    logic [1:0] response;
    u_lite.write_word(address, value, response);
    if (response != OKAY) begin
      fail($sformatf("write of %h to register %h answered %0d", value, address, response));
    end
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] value);
    logic [1:0] response;
    u_lite.read_word(address, value, response);
    if (response != OKAY) begin
      fail($sformatf("read of register %h answered %0d", address, response));
    end
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    read_register(address, value);
    if (value != expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
    end
  endtask

  task automatic configure();
    write_register(ANCHOR_MASK, anchor_mask);
    write_register(MIN_MATCH, 32'(min_match));
    expect_register(ANCHOR_MASK, anchor_mask, "anchor mask");
    expect_register(MIN_MATCH, 32'(min_match), "minimum match");
  endtask

  // a commit is refused while the stream is still being saved, so it is retried
  task automatic commit(int life);
    logic [1:0] response;
    logic [31:0] status;
    int tries;
    write_register(ENTRY_DATA_LO, life_data_addr(life)[31:0]);
    write_register(ENTRY_DATA_HI, 32'(life_data_addr(life)[39:32]));
    write_register(ENTRY_SAVE_LO, life_save_addr(life)[31:0]);
    write_register(ENTRY_SAVE_HI, 32'(life_save_addr(life)[39:32]));
    write_register(ENTRY_TABLE_LO, life_table_addr(life)[31:0]);
    write_register(ENTRY_TABLE_HI, 32'(life_table_addr(life)[39:32]));
    write_register(ENTRY_TABLE_BITS, 32'(life_bits(life)));
    write_register(ENTRY_DISTANCE, life_distance(life));
    tries = 0;
    do begin
      u_lite.write_word(ENTRY_COMMAND, 32'(life_sid(life)) | 32'h100, response);
      tries++;
      if (response != OKAY) begin
        repeat (200) @(posedge clk);
      end
    end while (response == SLVERR && tries < 40);
    if (response != OKAY) begin
      fail($sformatf("commit of sid %0d answered %0d after %0d tries", life_sid(life), response, tries));
    end
    read_register(ENTRY_STATUS, status);
    if (status[0]) begin
      fail($sformatf("commit of sid %0d reported refused", life_sid(life)));
    end
    sid_life[life_sid(life)] = life;
  endtask

  // stream state after a read-back
  task automatic read_back(int life, output logic [31:0] status, output logic [31:0] position,
                           output logic [31:0] hash);
    write_register(ENTRY_COMMAND, 32'(life_sid(life)) | 32'h200);
    read_register(ENTRY_STATUS, status);
    read_register(ENTRY_POSITION, position);
    read_register(ENTRY_HASH, hash);
  endtask

  task automatic reset_all();
    system_reset = 1'b1;
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    repeat (16) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    lite_rst_n = 1'b1;
    system_reset = 1'b0;
    repeat (8) @(posedge clk);
  endtask

  task automatic commit_phase(int which);
    for (int life = 0; life < life_count; life++) begin
      if (life_phase(life) == which && life_mode(life) != DISCARD) begin
        commit(life);
      end else if (life_phase(life) == which) begin
        sid_life[life_sid(life)] = life;
      end
    end
  endtask

  function automatic bit phase_sent(int which);
    for (int life = 0; life < life_count; life++) begin
      if (life_phase(life) == which && life_packets_done[life] < life_packets[life]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit phase_recorded(int which);
    for (int life = 0; life < life_count; life++) begin
      if (life_phase(life) == which && (life_mode(life) == EXACT || life_mode(life) == PREFIX)
          && life_records_seen[life] < life_record_count(life)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // every packet in and every expected record out, or quiet_limit cycles with neither
  // input nor records; then a quiet spell for lives whose count is open
  int quiet_limit = 12000;

  task automatic run_phase(int which, int limit);
    longint start;
    longint last_activity;
    start = cycle;
    phase = which;
    drivers_enabled = 1'b1;
    last_activity = cycle;
    while (!(phase_sent(which) && phase_recorded(which)) && cycle - start < limit
           && cycle - last_activity < quiet_limit) begin
      @(posedge clk);
      for (int port = 0; port < 4; port++) begin
        if (port_last_beat[port] > last_activity) begin
          last_activity = port_last_beat[port];
        end
      end
      if (last_record_cycle > last_activity) begin
        last_activity = last_record_cycle;
      end
    end
    if (!phase_sent(which) || !phase_recorded(which)) begin
      fail($sformatf("phase %0d not finished after %0d cycles, %0d of them without progress", which,
                     cycle - start, cycle - last_activity));
      report_lives();
      finish_run();
    end
    while (cycle - last_record_cycle < (phase_open(which) ? 1500 : 300) && cycle - start < limit) begin
      @(posedge clk);
    end
  endtask

  function automatic bit phase_open(int which);
    for (int life = 0; life < life_count; life++) begin
      if (life_phase(life) == which && life_mode(life) == VALID) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic report_lives();
    $display("bench: memory has %0d reads and %0d writes open, %0d R beats and %0d W beats so far",
             reads_outstanding, writes_outstanding, r_beats, w_beats);
    for (int life = 0; life < life_count; life++) begin
      $display("bench: sid %0d phase %0d packets %0d of %0d, records %0d of %0d", life_sid(life),
               life_phase(life), life_packets_done[life], life_packets[life], life_records_seen[life],
               life_record_count(life));
    end
  endtask

  // A burst into a stream's hash table is a slice write-back: one bucket of two full beats, the row as stored. Its
  // tag is that of the bucket it is written to, row valid and dirty are set, and the way valid bits are those that
  // the insert pointer has passed, since every table starts at zero. Bursts with empty strobes after a core reset
  // are left to the memory model.
  longint unsigned burst_address [$];
  int              burst_beats [$];
  int              burst_beat;
  logic [511:0]    burst_image;
  bit              burst_full;
  bit              burst_empty;
  int              writebacks_checked;

  function automatic void check_writeback(longint unsigned address, int beats, logic [511:0] image);
    bit in_table;
    bit tag_found;
    logic [11:0] tag;
    logic [7:0] way_valid;
    logic [2:0] pointer;
    in_table = 1'b0;
    tag_found = 1'b0;
    tag = '0;
    for (int life = 0; life < life_count; life++) begin
      longint unsigned base;
      base = longint'(life_table_addr(life));
      if (address >= base && address < base + (longint'(64) << life_bits(life))) begin
        in_table = 1'b1;
        tag = 12'((address - base) >> 14);
        if (image[406:395] == tag) begin
          tag_found = 1'b1;
        end
      end
    end
    if (!in_table || (burst_empty && core_reset_cycle >= 0)) begin
      return;
    end
    writebacks_checked++;
    way_valid = image[391:384];
    pointer = image[394:392];
    if (beats != 2 || address[5:0] != 6'd0 || !burst_full) begin
      fail($sformatf("write of %0d beats at %h in a hash table, not one bucket with full strobes", beats, address));
    end else if (!tag_found || !image[407] || !image[408] || image[511:409] != '0) begin
      fail($sformatf("write-back to bucket %h carries tag %h, row valid %b, dirty %b, expected tag %h and both set",
                     address, image[406:395], image[407], image[408], tag));
    end else if (way_valid != 8'hFF && way_valid != 8'((9'h1 << pointer) - 1)) begin
      fail($sformatf("write-back to bucket %h has way valid bits %b with insert pointer %0d", address, way_valid,
                     pointer));
    end
  endfunction

  always @(posedge clk) begin
    if (system_reset) begin
      burst_address.delete();
      burst_beats.delete();
      burst_beat = 0;
    end else begin
      if (m_axi_awvalid && m_axi_awready) begin
        burst_address.push_back(longint'(m_axi_awaddr));
        burst_beats.push_back(int'(m_axi_awlen) + 1);
      end
      if (m_axi_wvalid && m_axi_wready && burst_address.size() > 0) begin
        if (burst_beat == 0) begin
          burst_image = '0;
          burst_full = 1'b1;
          burst_empty = 1'b0;
        end
        if (burst_beat < 2) begin
          burst_image[256 * burst_beat +: 256] = m_axi_wdata;
        end
        burst_full &= m_axi_wstrb == 32'hFFFF_FFFF;
        burst_empty |= m_axi_wstrb == 32'h0;
        burst_beat++;
        if (burst_beat == burst_beats[0]) begin
          check_writeback(burst_address[0], burst_beats[0], burst_image);
          void'(burst_address.pop_front());
          void'(burst_beats.pop_front());
          burst_beat = 0;
        end
      end
    end
  end

  // write-backs in DRAM against the model, for tables that only exact streams use
  function automatic bit table_exact(longint unsigned address);
    bit found;
    found = 1'b0;
    for (int life = 0; life < life_count; life++) begin
      longint unsigned base;
      base = longint'(life_table_addr(life));
      if (address >= base && address < base + (longint'(64) << life_bits(life))) begin
        if (life_mode(life) != EXACT) begin
          return 1'b0;
        end
        found = 1'b1;
      end
    end
    return found;
  endfunction

  task automatic check_tables();
    int compared;
    compared = 0;
    for (int t = 0; t < table_count; t++) begin
      if (table_exact(longint'(table_addr[t]))) begin
        logic [511:0] image;
        image = u_memory.fetch_bucket(longint'(table_addr[t]));
        compared++;
        if (image[394:0] != table_data[t][394:0]) begin
          fail($sformatf("bucket at %h is %h, expected %h", table_addr[t], image[394:0], table_data[t][394:0]));
        end
      end
    end
    for (int life = 0; life < life_count; life++) begin
      if (life_mode(life) == EXACT) begin
        longint unsigned base;
        int stray;
        base = longint'(life_table_addr(life));
        stray = u_memory.stray_writes(base, base + (longint'(64) << life_bits(life)));
        if (stray != 0) begin
          fail($sformatf("sid %0d: %0d beats written in its table where the model writes none",
                         life_sid(life), stray));
        end
      end
    end
    $display("bench: %0d written buckets compared with the model, %0d write-backs checked at the pins", compared,
             writebacks_checked);
  endtask

  task automatic check_complete();
    for (int life = 0; life < life_count; life++) begin
      if (life_mode(life) == EXACT && life_records_seen[life] != life_record_count(life)) begin
        fail($sformatf("sid %0d: %0d records, expected %0d", life_sid(life), life_records_seen[life],
                       life_record_count(life)));
      end
    end
  endtask

  function automatic logic [7:0] dram_byte(longint unsigned address);
    logic [255:0] beat;
    beat = u_memory.fetch(address & ~longint'(31));
    return beat[8 * (address % 32) +: 8];
  endfunction

  // the save area of a stream that is no longer resident holds its state after
  // its last packet: the last 16 KB of bytes by history line and the slice rows
  // as the model leaves them
  task automatic check_save_area(int life, bit with_rows = 1'b1);
    longint unsigned save;
    int position;
    int oldest_line;
    int history_misses;
    int slice_misses;
    int listed;
    save = longint'(life_save_addr(life));
    position = life_bytes(life);
    oldest_line = (position - 1) / 32 - 511;
    history_misses = 0;
    for (int x = (oldest_line > 0 ? 32 * oldest_line : 0); x < position; x++) begin
      if (dram_byte(save + 32 * ((x / 32) % 512) + x % 32) != stream_byte(life, x)) begin
        if (history_misses < 4) begin
          fail($sformatf("sid %0d: saved history byte of position %0d is %h, expected %h", life_sid(life), x,
                         dram_byte(save + 32 * ((x / 32) % 512) + x % 32), stream_byte(life, x)));
        end
        history_misses++;
      end
    end
    slice_misses = 0;
    listed = 0;
    for (int row = 0; row < (with_rows ? 256 : 0); row++) begin
      logic [511:0] expected;
      logic [511:0] saved;
      expected = '0;
      for (int i = 0; i < int'(case_config[8]); i++) begin
        if (int'(slice_key[i][15:8]) == life && int'(slice_key[i][7:0]) == row) begin
          expected = slice_data[i];
          listed++;
        end
      end
      for (int b = 0; b < 64; b++) begin
        saved[8 * b +: 8] = dram_byte(save + 16384 + 64 * row + b);
      end
      if (saved != expected) begin
        if (slice_misses < 4) begin
          fail($sformatf("sid %0d: saved slice row %0d is %h, expected %h", life_sid(life), row, saved, expected));
        end
        slice_misses++;
      end
    end
    if (history_misses + slice_misses != 0) begin
      fail($sformatf("sid %0d: %0d history bytes and %0d slice rows of the save area differ", life_sid(life),
                     history_misses, slice_misses));
    end
    $display("bench: sid %0d save area checked (%0d bytes, %0d rows in use)", life_sid(life), position, listed);
  endtask

  // a life that a directed run moves between engines must end saved, with its bytes in order
  task automatic expect_saved(int life);
    logic [31:0] status;
    logic [31:0] position;
    logic [31:0] hash;
    read_back(life, status, position, hash);
    if (!status[1] || status[5:4] != 2'd0) begin
      fail($sformatf("sid %0d reads back with status %h, expected enabled and saved", life_sid(life), status));
      return;
    end
    if (position != 32'(life_bytes(life)) || hash != life_hash(life)) begin
      fail($sformatf("sid %0d saved at position %0d hash %h, expected %0d and %h", life_sid(life), position, hash,
                     life_bytes(life), life_hash(life)));
    end
    check_save_area(life, life_mode(life) == EXACT);
  endtask

  function automatic logic [31:0] hash_at(int life, int position);
    logic [31:0] h;
    h = '0;
    for (int q = position > 32 ? position - 32 : 0; q < position; q++) begin
      h = (h << 1) ^ gear(stream_byte(life, q));
    end
    return h;
  endfunction

  // a life saved in mid-run: once it reads back free, its position, hash and last bytes of history are those of the
  // bytes sent so far
  task automatic expect_position(int life, int position, int limit);
    logic [31:0] status;
    logic [31:0] saved_position;
    logic [31:0] hash;
    longint start;
    int misses;
    longint unsigned save;
    start = cycle;
    do begin
      read_back(life, status, saved_position, hash);
    end while (status[5:4] != 2'd0 && cycle - start < limit);
    if (status[5:4] != 2'd0) begin
      fail($sformatf("sid %0d not saved %0d cycles after its stream moved on (status %h)", life_sid(life), limit,
                     status));
      return;
    end
    if (saved_position != 32'(position) || hash != hash_at(life, position)) begin
      fail($sformatf("sid %0d saved at position %0d hash %h, expected %0d and %h", life_sid(life), saved_position,
                     hash, position, hash_at(life, position)));
      return;
    end
    save = longint'(life_save_addr(life));
    misses = 0;
    for (int x = position > 64 ? position - 64 : 0; x < position; x++) begin
      if (dram_byte(save + 32 * ((x / 32) % 512) + x % 32) != stream_byte(life, x)) begin
        misses++;
      end
    end
    if (misses != 0) begin
      fail($sformatf("sid %0d saved at position %0d: %0d of the last 64 history bytes differ", life_sid(life), position,
                     misses));
    end
  endtask

  // a stream that is no longer resident was saved after its last packet
  task automatic check_saved_state();
    for (int life = 0; life < life_count; life++) begin
      logic [31:0] status;
      logic [31:0] position;
      logic [31:0] hash;
      if (life_mode(life) != EXACT || sid_life[life_sid(life)] != life) begin
        continue;
      end
      read_back(life, status, position, hash);
      if (!status[1]) begin
        fail($sformatf("sid %0d reads back as not enabled", life_sid(life)));
      end
      if (status[5:4] == 2'd0) begin
        if (position != 32'(life_bytes(life)) || hash != life_hash(life)) begin
          fail($sformatf("sid %0d saved at position %0d hash %h, expected %0d and %h", life_sid(life),
                         position, hash, life_bytes(life), life_hash(life)));
        end
        check_save_area(life);
      end
    end
  endtask

  // the memory is drained once nothing is open and no request has come for 500 cycles, which outlasts the
  // model's longest latency, so that a write-back of the last anchors' inserts is not missed
  longint last_request_cycle;

  always @(posedge clk) begin
    if ((m_axi_arvalid && m_axi_arready) || (m_axi_awvalid && m_axi_awready)) begin
      last_request_cycle <= cycle;
    end
  end

  task automatic drain_memory(int limit);
    int waited;
    waited = 0;
    while ((reads_outstanding != 0 || writes_outstanding != 0 || cycle - last_request_cycle < 500)
           && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (reads_outstanding != 0 || writes_outstanding != 0 || cycle - last_request_cycle < 500) begin
      fail($sformatf("%0d reads and %0d writes still open at the memory, the last request %0d cycles ago",
                     reads_outstanding, writes_outstanding, cycle - last_request_cycle));
    end
  endtask

  task automatic expect_counts(longint records_expected, int dropped);
    expect_register(RECORD_COUNT, 32'(records_expected), "record count");
    expect_register(DROP_COUNT, 32'(dropped), "dropped packets");
  endtask

  function automatic int discard_packets();
    int count;
    count = 0;
    for (int i = 0; i < packet_count; i++) begin
      if (life_mode(packet_life(i)) == DISCARD) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int expected_load_switches();
    int count;
    int last [4];
    count = 0;
    for (int port = 0; port < 4; port++) begin
      last[port] = -1;
    end
    for (int i = 0; i < packet_count; i++) begin
      if (last[packet_port(i)] != packet_life(i)) begin
        count++;
      end
      last[packet_port(i)] = packet_life(i);
    end
    return count;
  endfunction

  task automatic print_rates(string prefix, longint window_start, longint window_end, longint bytes,
                             longint beats);
    real cycles;
    cycles = real'(window_end - window_start);
    if (cycles <= 0) begin
      fail($sformatf("%s: no steady window", prefix));
      return;
    end
    $display("FIGURE %sin_bytes_per_cycle %0.2f", prefix, real'(bytes) / cycles);
    $display("FIGURE %sread_port_use %0.3f", prefix, real'(beats) / cycles);
  endtask

  // common start of a data run
  task automatic start_data_run(string name);
    load_case(name);
    reset_all();
    configure();
    commit_phase(0);
  endtask

  // exact lives need every anchor looked up; elsewhere the count is reported
  task automatic check_anchor_drops();
    logic [31:0] drops;
    bit open_count;
    open_count = 1'b0;
    for (int life = 0; life < life_count; life++) begin
      if (life_mode(life) == VALID) begin
        open_count = 1'b1;
      end
    end
    read_register(ANCHOR_DROP_COUNT, drops);
    $display("FIGURE anchor_drops %0d", drops);
    if (!open_count && drops != 0) begin
      fail($sformatf("%0d anchors dropped on a full anchor queue where every stream is checked exactly", drops));
    end
    anchor_drops = int'(drops);
  endtask

  // the memory can be idle between the save and the restore of a switch, so the end of a run also waits
  // until no engine shows a switch in progress
  task automatic wait_switches(int limit);
    logic [31:0] state;
    longint start;
    start = cycle;
    read_register(ENGINE_STATE, state);
    while ((state & 32'h8080_8080) != 0 && cycle - start < limit) begin
      repeat (100) @(posedge clk);
      read_register(ENGINE_STATE, state);
    end
    if ((state & 32'h8080_8080) != 0) begin
      fail($sformatf("engine state %h: a switch still in progress after %0d cycles", state, limit));
    end
  endtask

  task automatic finish_data_run(int limit);
    drain_memory(limit);
    wait_switches(20000);
    drain_memory(limit);
    report_lives();
    check_complete();
    check_tables();
    check_anchor_drops();
  endtask

  // runs

  // +test=workload_dram: four streams of 96 KB made by the bench, tables of 2^16 buckets and a minimum match of 16, so
  // that most anchors miss in the slice and evict a dirty row once the slice has filled, with the DRAM latencies given
  // by +read_latency and +write_latency. The records are checked against the anchors, and no anchor may be dropped.
  task automatic run_workload(bit dram = 1'b0);
    longint window_start;
    longint window_end;
    longint bytes_start;
    longint beats_start;
    longint bytes_end;
    longint beats_end;
    memory_mode = SHUFFLE;
    if (dram) begin
      int beat_first;
      load_case("workload");
      min_match = 7'd16;
      random_state = 32'd1001;
      beat_first = 0;
      packet_count = 0;
      for (int life = 0; life < life_count; life++) begin
        int remaining;
        make_life_bytes(life, 96 * 1024, beat_first);
        beat_first += life_beat_count(life);
        lives[life][31:24] = 8'd16;
        lives[life][95:64] = 32'h0010_0000;
        remaining = life_bytes(life);
        while (remaining > 0) begin
          int length;
          length = 1500 + random_below(2601);
          length = length < remaining ? length : remaining;
          void'(add_packet(life, life, length));
          remaining -= length;
        end
      end
      start_packets();
      for (int life = 0; life < life_count; life++) begin
        find_life_anchors(life);
      end
      reset_all();
      configure();
      commit_phase(0);
    end else begin
      start_data_run("workload");
    end
    phase = 0;
    drivers_enabled = 1'b1;

    // steady window: from 500 cycles after every port has started until the first port runs dry
    while (!(port_first_beat[0] >= 0 && port_first_beat[1] >= 0 && port_first_beat[2] >= 0
             && port_first_beat[3] >= 0) && cycle < run_limit) begin
      @(posedge clk);
    end
    repeat (500) @(posedge clk);
    window_start = cycle;
    bytes_start = port_bytes[0] + port_bytes[1] + port_bytes[2] + port_bytes[3];
    beats_start = r_beats;
    forever begin
      bit dry;
      dry = 1'b0;
      for (int port = 0; port < 4; port++) begin
        if (life_packets_done[port] == life_packets[port]) begin
          dry = 1'b1;
        end
      end
      if (dry || cycle >= run_limit) begin
        break;
      end
      @(posedge clk);
    end
    window_end = cycle;
    bytes_end = port_bytes[0] + port_bytes[1] + port_bytes[2] + port_bytes[3];
    beats_end = r_beats;
    print_rates("", window_start, window_end, bytes_end - bytes_start, beats_end - beats_start);

    run_phase(0, 30000);
    finish_data_run(5000);
    expect_counts(records_total, 0);
    check_saved_state();
    if (dram && anchor_drops != 0) begin
      fail($sformatf("%0d anchors dropped at one anchor per 256 bytes", anchor_drops));
    end
  endtask

  // +test=switch_time: stream switches in engine 0 alone, one packet a visit on port 0. By default two streams take
  // turns, so every switch after the first two restores a saved context. +switch_first gives every visit a stream of
  // its own, so every switch after the first clears the engine for a first use. +switch_data seeds the stream bytes.
  task automatic run_switch_time();
    int visits;
    int length;
    bit first_use;
    int streams;
    int beat_first;
    logic [511:0] template;
    memory_mode = SHUFFLE;
    if (!$value$plusargs("switch_visits=%d", visits)) begin
      visits = 40;
    end
    if (!$value$plusargs("switch_bytes=%d", length)) begin
      length = 4096;
    end
    first_use = $test$plusargs("switch_first");
    load_case("workload");
    min_match = 7'd16;
    if (!$value$plusargs("switch_data=%d", random_state)) begin
      random_state = 32'd1001;
    end
    run_limit = 4000000;
    template = lives[0];
    streams = first_use ? visits : 2;
    if (streams > MAX_LIVES) begin
      fail($sformatf("%0d streams, more than %0d", streams, MAX_LIVES));
      finish_run();
    end
    life_count = streams;
    beat_first = 0;
    for (int life = 0; life < streams; life++) begin
      int bytes;
      lives[life] = template;
      lives[life][7:0] = 8'(life);
      lives[life][15:8] = 8'd0;
      lives[life][23:16] = 8'(VALID);
      lives[life][31:24] = 8'd16;
      lives[life][95:64] = 32'h0010_0000;
      lives[life][167:128] = 40'h10_0000_0000 + 40'(life) * 40'h10_0000;
      lives[life][231:192] = 40'h20_0000_0000 + 40'(life) * 40'h100_0000;
      lives[life][295:256] = 40'h30_0000_0000 + 40'(life) * 40'h1_0000;
      lives[life][383:320] = '0;
      bytes = first_use ? length : length * ((visits + 1 - life) / 2);
      make_life_bytes(life, bytes, beat_first);
      beat_first += life_beat_count(life);
      if (beat_first > MAX_BEATS) begin
        fail($sformatf("%0d beats of stream data, more than %0d", beat_first, MAX_BEATS));
        finish_run();
      end
    end
    packet_count = 0;
    for (int visit = 0; visit < visits; visit++) begin
      void'(add_packet(0, first_use ? visit : visit % 2, length));
    end
    start_packets();
    for (int life = 0; life < streams; life++) begin
      find_life_anchors(life);
    end
    reset_all();
    configure();
    commit_phase(0);
    run_phase(0, 3000000);
    finish_data_run(5000);
    expect_counts(records_total, 0);
    if (switch_count > 0) begin
      $display("FIGURE switch_cycles_max %0d", switch_cycles_max);
      $display("FIGURE switch_cycles_mean %0d", switch_cycles_sum / switch_count);
    end
  endtask

  task automatic run_switches();
    logic [31:0] state;
    logic [31:0] expected_state;
    int waited;
    logic [31:0] switches;
    memory_mode = SHUFFLE;
    gap_percent = 10;
    start_data_run("switches");

    // read-backs of every stream in turn, so that some meet a save's update of the stream table
    fork
      begin
        logic [31:0] status;
        logic [31:0] position;
        logic [31:0] hash;
        for (int life = 0; !(phase_sent(0) && phase_recorded(0)) && cycle < run_limit;
             life = (life + 1) % life_count) begin
          read_back(life, status, position, hash);
          if (!status[1] || longint'(position) > longint'(life_bytes(life))) begin
            fail($sformatf("sid %0d reads back in mid-run with status %h position %0d", life_sid(life), status,
                           position));
          end
        end
      end
      run_phase(0, 45000);
    join
    finish_data_run(5000);
    expect_counts(records_total, 0);
    if (switch_count > 0) begin
      $display("FIGURE switch_cycles_max %0d", switch_cycles_max);
      $display("FIGURE switch_cycles_mean %0d", switch_cycles_sum / switch_count);
    end

    // the last stream of each port becomes resident and stays so. Its packet can be in the engine's input
    // buffer before the switch to it starts, so the state is polled.
    expected_state = '0;
    for (int port = 0; port < 4; port++) begin
      int last;
      last = -1;
      for (int i = 0; i < packet_count; i++) begin
        if (packet_port(i) == port) begin
          last = packet_life(i);
        end
      end
      if (last >= 0) begin
        expected_state[8 * port +: 8] = {2'b01, 6'(life_sid(last))};
      end
    end
    waited = 0;
    read_register(ENGINE_STATE, state);
    while (state != expected_state && waited < 20000) begin
      repeat (100) @(posedge clk);
      waited += 100;
      read_register(ENGINE_STATE, state);
    end
    if (state != expected_state) begin
      fail($sformatf("engine state %h, expected %h with the last stream of each port resident", state,
                     expected_state));
    end
    drain_memory(5000);
    read_register(SWITCH_COUNT, switches);
    if (int'(switches) < expected_load_switches()) begin
      fail($sformatf("%0d switches counted, the packets need at least %0d", switches, expected_load_switches()));
    end
    check_saved_state();
  endtask

  task automatic run_memory();
    memory_mode = SHUFFLE | STALL;
    gap_percent = 5;
    rec_ready_percent = 80;
    start_data_run("memory");
    phase = 0;
    drivers_enabled = 1'b1;
    fork
      begin
        // each behaviour in turn while the traffic runs
        int unsigned modes [5];
        modes[0] = NEWEST | STALL | HOLD;
        modes[1] = SHUFFLE | STALL;
        modes[2] = SHUFFLE | STALL | SLOW_BURSTS | HOLD;
        modes[3] = SHUFFLE | LATE_WRITES;
        modes[4] = NEWEST | STALL | SLOW_BURSTS | LATE_WRITES | HOLD;
        for (int step = 0; !(phase_sent(0) && phase_recorded(0)) && cycle < run_limit; step++) begin
          memory_mode = modes[step % 5];
          repeat (1600) @(posedge clk);
        end
      end
      run_phase(0, 50000);
    join
    memory_mode = SHUFFLE;
    finish_data_run(5000);
    expect_counts(records_total, 0);
    check_saved_state();
    $display("FIGURE rready_low_cycles %0d", rready_low_cycles);
    $display("FIGURE reads_after_recent_write %0d", reads_after_write);
  endtask

  // +long_latency: probes fill the tracker before candidates are fetched (DR2)
  // +anchor_every=32: the same stream with an anchor mask of one anchor per 32 bytes (case dense32). The plain run at
  // 16 bytes then sends the case's phase 1 on port 1 alone, where the lanes bind: every anchor must be looked up. The
  // long-latency run leaves phase 1 out, because there the tracker's slots bind first, and the 32-byte case has none.
  task automatic run_dense();
    string prefix;
    string name;
    int anchor_every;
    bit lanes_phase;
    logic [31:0] drops_before;
    memory_mode = SHUFFLE;
    name = "dense";
    lanes_phase = 1'b1;
    if ($value$plusargs("anchor_every=%d", anchor_every) && anchor_every != 16) begin
      name = $sformatf("dense%0d", anchor_every);
      lanes_phase = 1'b0;
    end
    prefix = {name, "_"};
    if ($test$plusargs("long_latency")) begin
      memory_mode = SHUFFLE | SLOW;
      prefix = {name, "_long_"};
      lanes_phase = 1'b0;
    end
    load_case(name);
    if (!lanes_phase) begin
      for (int life = 0; life < life_count; life++) begin
        if (life_phase(life) == 1) begin
          lives[life][23:16] = 8'(DISCARD);
        end
      end
    end
    reset_all();
    configure();
    commit_phase(0);
    run_phase(0, 30000);
    $display("FIGURE %sin_bytes_per_cycle %0.2f", prefix,
             real'(port_bytes[0]) / real'(port_last_beat[0] - port_first_beat[0] + 1));
    $display("FIGURE %srecords %0d", prefix, life_records_seen[0]);
    $display("FIGURE %smodel_records %0d", prefix, life_record_count(0));
    $display("FIGURE %srecords_per_kilocycle %0.1f", prefix,
             1000.0 * real'(life_records_seen[0]) / real'(cycle - port_first_beat[0]));
    if (life_records_seen[0] == 0) begin
      fail("dense: no records");
    end

    read_register(ANCHOR_DROP_COUNT, drops_before);
    if (lanes_phase) begin
      longint start;
      start = cycle;
      commit_phase(1);
      run_phase(1, 30000);
      $display("FIGURE dense_lanes_cycles %0d", cycle - start);
    end
    finish_data_run(5000);
    if (lanes_phase && anchor_drops != int'(drops_before)) begin
      fail($sformatf("%0d anchors dropped on port 1, where two lanes keep up", anchor_drops - int'(drops_before)));
    end
    anchor_drops = int'(drops_before);
    expect_counts(records_total, 0);
    $display("FIGURE %sanchors %0d", prefix, life_anchor_count(0));
    $display("FIGURE %sanchors_looked_up %0d", prefix, life_anchor_count(0) - anchor_drops);
    if (anchor_drops > life_anchor_count(0) || life_records_seen[0] > life_anchor_count(0) - anchor_drops) begin
      fail($sformatf("%0d anchors dropped and %0d records of %0d anchors", anchor_drops, life_records_seen[0],
                     life_anchor_count(0)));
    end
  endtask

  task automatic run_edges();
    real rate;
    int repeated;
    memory_mode = SHUFFLE;
    start_data_run("edges");
    run_phase(0, 40000);
    finish_data_run(5000);
    expect_counts(records_total, 0);

    // the repeated-byte packet goes in at the full input rate
    repeated = -1;
    for (int i = 0; i < packet_count; i++) begin
      if (life_mode(packet_life(i)) == VALID && packet_sequence[i] == 1) begin
        repeated = i;
      end
    end
    if (repeated >= 0) begin
      rate = real'(packet_length(repeated)) / real'(packet_accept_end[repeated] - packet_accept_start[repeated] + 1);
      $display("FIGURE repeated_bytes_per_cycle %0.2f", rate);
      if (rate < 7.0) begin
        fail($sformatf("repeated-byte packet taken at %0.2f bytes a cycle", rate));
      end
    end
    if (anchor_drops == 0) begin
      fail("the repeated-byte run dropped no anchor, or its drops were not counted");
    end
    $display("FIGURE split_candidate_reads %0d", crossing_pairs);
    if (crossing_pairs == 0) begin
      fail("no candidate read was split at a 4 KB boundary");
    end
  endtask

  task automatic run_reuse();
    logic [31:0] status;
    logic [31:0] position;
    logic [31:0] hash;
    // one anchor per 64 bytes: the input is held near a quarter of its rate, the first packet of each stream
    // included, so that the stale-entry checks do not rest on the dense rate
    memory_mode = SHUFFLE;
    gap_percent = 75;
    gaps_in_switches = 1'b1;
    start_data_run("reuse");
    run_phase(0, 30000);
    commit_phase(1);
    for (int life = 0; life < life_count; life++) begin
      if (life_phase(life) == 1) begin
        read_back(life, status, position, hash);
        if (!status[1] || !status[2] || position != 0 || hash != 0) begin
          fail($sformatf("sid %0d after its new commit: status %h position %0d hash %h", life_sid(life),
                         status, position, hash));
        end
      end
    end
    run_phase(1, 30000);

    // every port: anchors that alternate between two buckets of one slice row
    commit_phase(2);
    run_phase(2, 30000);
    finish_data_run(5000);
    expect_counts(records_total, 0);
    check_saved_state();
  endtask

  // register map rules: field widths, byte strobes, unmapped and read-only addresses
  task automatic check_register_map();
    logic [1:0] response;
    logic [31:0] value;
    write_register(ENTRY_DATA_LO, 32'hA5C3_0F1E);
    expect_register(ENTRY_DATA_LO, 32'hA5C3_0F1E, "data address low word");
    write_register(ENTRY_SAVE_LO, 32'hFFFF_FFFF);
    expect_register(ENTRY_SAVE_LO, 32'hFFFF_FFF0, "save address low bits");
    write_register(ENTRY_TABLE_LO, 32'hFFFF_FFFF);
    expect_register(ENTRY_TABLE_LO, 32'hFFFF_FFC0, "table address low bits");
    write_register(ENTRY_DATA_HI, 32'hFFFF_FFFF);
    expect_register(ENTRY_DATA_HI, 32'h0000_00FF, "data address high byte");
    write_register(ENTRY_SAVE_HI, 32'hFFFF_FFFF);
    expect_register(ENTRY_SAVE_HI, 32'h0000_00FF, "save address high byte");
    write_register(ENTRY_TABLE_HI, 32'hFFFF_FFFF);
    expect_register(ENTRY_TABLE_HI, 32'h0000_00FF, "table address high byte");
    write_register(ENTRY_TABLE_BITS, 32'hFFFF_FFFF);
    expect_register(ENTRY_TABLE_BITS, 32'h0000_001F, "table bits");
    write_register(MIN_MATCH, 32'hFFFF_FFFF);
    expect_register(MIN_MATCH, 32'h0000_007F, "minimum match field");
    write_register(ENTRY_DISTANCE, 32'h1122_3344);
    u_lite.write_bytes(ENTRY_DISTANCE, 32'hAABB_CCDD, 4'b0101, response);
    if (response != OKAY) begin
      fail($sformatf("strobed write answered %0d", response));
    end
    expect_register(ENTRY_DISTANCE, 32'h11BB_33DD, "strobed write");
    expect_register(ENTRY_COMMAND, 32'h0, "command register");
    write_register(ENTRY_COMMAND, 32'h0000_0005);
    write_register(ENTRY_COMMAND, 32'h0000_0305);
    expect_register(ENTRY_DISTANCE, 32'h11BB_33DD, "staging after commands that do nothing");
    u_lite.read_word(12'h0FC, value, response);
    if (response != SLVERR || value != 32'h0) begin
      fail($sformatf("read of an unmapped address gave %h, response %0d", value, response));
    end
    u_lite.write_word(12'h0FC, 32'h1234_5678, response);
    if (response != SLVERR) begin
      fail($sformatf("write to an unmapped address answered %0d", response));
    end
    u_lite.write_word(SWITCH_COUNT, 32'h1234_5678, response);
    if (response != OKAY) begin
      fail($sformatf("write to a read-only register answered %0d", response));
    end
    expect_register(SWITCH_COUNT, 32'h0, "read-only register after a write");
  endtask

  // a commit of a resident stream is refused and changes nothing
  task automatic check_refused_commit(int life, int port);
    logic [1:0] response;
    logic [31:0] status;
    logic [31:0] position;
    logic [31:0] hash;
    logic [31:0] state;
    read_register(ENGINE_STATE, state);
    if (!state[8 * port + 6] || int'(state[8 * port +: 6]) != life_sid(life)) begin
      fail($sformatf("engine %0d state %h, expected sid %0d resident", port, state[8 * port +: 8], life_sid(life)));
    end
    write_register(ENTRY_DATA_LO, life_data_addr(life)[31:0]);
    write_register(ENTRY_DATA_HI, 32'(life_data_addr(life)[39:32]));
    write_register(ENTRY_SAVE_LO, life_save_addr(life)[31:0]);
    write_register(ENTRY_SAVE_HI, 32'(life_save_addr(life)[39:32]));
    write_register(ENTRY_TABLE_LO, life_table_addr(life)[31:0]);
    write_register(ENTRY_TABLE_HI, 32'(life_table_addr(life)[39:32]));
    write_register(ENTRY_TABLE_BITS, 32'(life_bits(life)));
    write_register(ENTRY_DISTANCE, life_distance(life));
    u_lite.write_word(ENTRY_COMMAND, 32'(life_sid(life)) | 32'h100, response);
    if (response != SLVERR) begin
      fail($sformatf("commit of resident sid %0d answered %0d", life_sid(life), response));
    end
    expect_register(ENTRY_STATUS, 32'h1, "status after a refused commit");
    read_back(life, status, position, hash);
    if (status[0] || !status[1] || status[5:4] != 2'd3 || int'(status[7:6]) != port) begin
      fail($sformatf("sid %0d reads back with status %h, expected resident in engine %0d", life_sid(life),
                     status, port));
    end
  endtask

  task automatic run_reset_ctrl();
    longint total_bytes;
    longint ambiguous;
    longint records_mark;
    logic [31:0] value;
    logic [1:0] response;
    // a quarter of the cycles without input: at the full rate a cluster of anchors can meet a full anchor
    // queue, which drops one now and then, and the records are checked against the model without drops
    memory_mode = SHUFFLE;
    gap_percent = 25;
    gaps_in_switches = 1'b1;
    load_case("reset_ctrl");
    reset_all();
    check_register_map();
    configure();
    commit_phase(0);
    phase = 0;
    drivers_enabled = 1'b1;


    // candidate reads wait while the input goes on, until the oldest anchor in each tracker stops its input.
    // Once they are let go the records wait for 2,000 cycles, so that every engine's ordering queue fills.
    for (int life = 0; life < life_count && life < 4; life++) begin
      u_memory.hold_range(life, longint'(life_data_addr(life)) & ~longint'(31),
                          longint'(life_data_addr(life)) + longint'(life_bytes(life)) + 64);
    end
    fork
      begin
        while (port_bytes[0] < 2048 && cycle < run_limit) begin
          @(posedge clk);
        end
        memory_mode = SHUFFLE | HOLD_DATA;
        repeat (4000) @(posedge clk);
        memory_mode = SHUFFLE;
        rec_hold_until = cycle + 2000;
      end
    join_none
    total_bytes = 0;
    for (int life = 0; life < life_count; life++) begin
      total_bytes += life_bytes(life);
    end
    while (port_bytes[0] + port_bytes[1] + port_bytes[2] + port_bytes[3] < total_bytes / 3
           && cycle < run_limit) begin
      @(posedge clk);
    end

    check_refused_commit(0, 0);

    // control reset alone, in the middle of the traffic
    @(posedge lite_clk);
    @(negedge clk);
    records_mark = records_total;
    lite_rst_n = 1'b0;
    repeat (12) @(posedge lite_clk);
    @(negedge clk);
    lite_rst_n = 1'b1;
    u_lite.read_word(ANCHOR_MASK, value, response);
    if (response != OKAY || value != anchor_mask) begin
      fail($sformatf("first read after the control reset: %h answered %0d, expected %h", value, response,
                     anchor_mask));
    end
    ambiguous = records_total - records_mark;
    records_mark = records_total;
    expect_register(MIN_MATCH, 32'(min_match), "minimum match after the control reset");

    run_phase(0, 40000);
    finish_data_run(5000);
    read_register(RECORD_COUNT, value);
    if (longint'(value) < records_total - records_mark || longint'(value) > records_total - records_mark + ambiguous) begin
      fail($sformatf("record count %0d after the control reset, expected %0d to %0d", value,
                     records_total - records_mark, records_total - records_mark + ambiguous));
    end
    expect_register(DROP_COUNT, 0, "dropped packets");
  endtask

  task automatic run_reset_core();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] position;
    logic [31:0] hash;
    logic [1:0] response;
    longint records_before;
    memory_mode = SHUFFLE | SLOW;
    start_data_run("reset_core");
    phase = 0;
    drivers_enabled = 1'b1;

    // wait for a save burst under way with reads outstanding
    while (!(save_burst_open && reads_outstanding > 0) && cycle < 30000) begin
      @(posedge clk);
    end
    if (!save_burst_open) begin
      fail("no save burst in flight to reset into");
    end
    $display("bench: core reset with %0d reads and %0d writes open", reads_outstanding, writes_outstanding);
    @(negedge clk);
    drivers_enabled = 1'b0;
    rst_n = 1'b0;
    core_reset_cycle = cycle;
    repeat (24) @(posedge clk);
    records_before = records_total;

    // the first cycle after the reset: a packet of a stream not committed since, and a register read
    @(negedge clk);
    phase = 1;
    drivers_enabled = 1'b1;
    rst_n = 1'b1;
    memory_mode = SHUFFLE;
    fork
      begin
        u_lite.read_word(ANCHOR_MASK, value, response);
        if (response != OKAY || value != anchor_mask) begin
          fail($sformatf("first read after the core reset: %h answered %0d, expected %h", value, response,
                         anchor_mask));
        end
      end
      run_phase(1, 20000);
    join
    if (records_total != records_before) begin
      fail("records left after the core reset");
    end
    expect_register(DROP_COUNT, 1, "packets dropped after the core reset");
    for (int life = 0; life < life_count; life++) begin
      if (life_phase(life) == 0) begin
        read_back(life, status, position, hash);
        if (status[1]) begin
          fail($sformatf("sid %0d still enabled after the core reset", life_sid(life)));
        end
      end
    end

    // fresh streams and tables
    records_before = records_total;
    commit_phase(2);
    run_phase(2, 30000);
    finish_data_run(8000);
    expect_register(RECORD_COUNT, 32'(records_total - records_before), "record count after the core reset");
  endtask

  // directed runs

  // a packet of three beats of sid 40 taken by engine 0 while sid 40 is free, and the stream's next packet on port 1
  // as soon as its last beat is taken, 0 to 15 cycles later in turn. Engine 1 holds sid 41 in between, so that sid 40
  // is saved before each round and its position checked, and the first round finds sid 40 at first use. After a long
  // packet, four rounds more start with sid 40 idle in engine 2, inside the history that the last save keeps.
  task automatic run_order_release();
    int stream;
    int other;
    int last;
    int remaining;
    int other_remaining;
    int settle;
    int round_end [16];
    memory_mode = SHUFFLE;
    run_limit = 500000;
    settle = 4000;
    load_case("reset_ctrl");
    stream = 0;
    other = 1;
    drop_lives();
    set_life(stream, 0, EXACT);
    set_life(other, 0, EXACT);
    packet_count = 0;
    last = -1;
    remaining = life_bytes(stream) - 16 * 52 - 4 * 1052;
    other_remaining = life_bytes(other) - 16 * 1200;
    for (int round = 0; round < 16; round++) begin
      last = add_packet(0, stream, 17, last, settle);
      last = add_packet(1, stream, 35, last, round);
      last = add_packet(1, other, 1200, last, settle);
      round_end[round] = last;
    end
    last = add_packet(2, stream, remaining, last, settle);
    for (int round = 0; round < 4; round++) begin
      last = add_packet(0, stream, 17, last, settle);
      last = add_packet(1, stream, 35, last, round);
      last = add_packet(2, stream, 1000, last, settle);
    end

    // another stream on the last engine saves this one
    void'(add_packet(2, other, other_remaining, last, settle));
    start_packets();
    find_life_anchors(stream);
    find_life_anchors(other);

    reset_all();
    configure();
    commit_phase(0);
    fork
      // the packet of sid 41 that ends a round goes once sid 40 has run both of its packets, a few thousand cycles
      // after the second one was taken
      for (int round = 0; round < 16 && cycle < run_limit; round++) begin
        while (packet_accept_end[round_end[round] - 1] < 0 && cycle < run_limit) begin
          @(posedge clk);
        end
        while (packet_accept_end[round_end[round]] < 0 && cycle - packet_accept_end[round_end[round] - 1] < 10000) begin
          @(posedge clk);
        end
        if (packet_accept_end[round_end[round]] < 0) begin
          fail($sformatf("round %0d: sid 41 not taken on port 1 within 10,000 cycles of sid 40's packet", round));
          break;
        end
        expect_position(stream, 52 * (round + 1), settle);
      end
      run_phase(0, 400000);
    join
    finish_data_run(5000);
    expect_counts(records_total, 0);
    expect_saved(stream);
  endtask

  // engines that wait for one stream: sid 40 idle in one engine at 6,021 and on, then a packet of three beats on a
  // second port and the next packet on a third, 0 to 7 cycles after the first one's last beat, eight times over
  task automatic run_order_waiting();
    int stream;
    int last;
    int remaining;
    int resident;
    int closing;
    memory_mode = SHUFFLE;
    run_limit = 200000;
    load_case("reset_ctrl");
    stream = 0;
    closing = 1;
    drop_lives();
    set_life(stream, 0, EXACT);
    set_life(closing, 0, EXACT);
    keep_lengths(closing);
    packet_count = 0;
    last = add_packet(2, stream, 6021);
    remaining = life_bytes(stream) - 6021;
    resident = 2;
    for (int round = 0; round < 8; round++) begin
      int first_port;
      int next_port;
      int length;
      first_port = resident == 2 ? 0 : 1;
      next_port = resident == 2 ? 3 : 2;
      length = round == 7 ? remaining - 18 : 1700;
      last = add_packet(first_port, stream, 18, last, 4000);
      last = add_packet(next_port, stream, length, last, round);
      remaining -= 18 + length;
      resident = next_port;
    end

    // another stream on the last engine saves this one
    foreach (saved_lengths[k]) begin
      last = add_packet(resident, closing, saved_lengths[k], k == 0 ? last : -1, 4000);
    end
    start_packets();
    find_life_anchors(stream);

    reset_all();
    configure();
    commit_phase(0);
    run_phase(0, 150000);
    finish_data_run(5000);
    expect_counts(records_total, 0);
    expect_saved(stream);
  endtask

  // deep claim queues: port 0 takes twelve one-beat packets of sids 40 to 43 in turn, back to back, so that each
  // starts a switch and up to nine starts wait for their claims in the port and the engine's input; then port 1 takes
  // a packet of sid 40 and one of sid 41 right after them, which must wait for every claim that port 0 owed. Five
  // rounds, 0 to 250 cycles apart; the rest of each stream goes on ports 2 and 3, which save sids 40 and 42 at the end.
  // Port 1 waits for up to nine switches of engine 0, so the run allows 40,000 cycles without input or records.
  task automatic run_order_deep();
    int last;
    int used [4];
    memory_mode = SHUFFLE;
    run_limit = 600000;
    quiet_limit = 40000;
    load_case("reset_ctrl");
    drop_lives();
    for (int life = 0; life < 4; life++) begin
      set_life(life, 0, EXACT);
      used[life] = 0;
    end
    packet_count = 0;
    last = -1;
    for (int round = 0; round < 5; round++) begin
      for (int k = 0; k < 12; k++) begin
        last = add_packet(0, k % 4, 8, last, k == 0 ? (round * 53) % 250 : 0);
        used[k % 4] += 8;
      end
      last = add_packet(1, 0, 40, last, 0);
      last = add_packet(1, 1, 40, last, 0);
      used[0] += 40;
      used[1] += 40;
    end
    last = add_packet(2, 0, life_bytes(0) - used[0], last, 0);
    last = add_packet(2, 1, life_bytes(1) - used[1], last, 0);
    last = add_packet(3, 2, life_bytes(2) - used[2], last, 0);
    void'(add_packet(3, 3, life_bytes(3) - used[3], last, 0));
    start_packets();
    for (int life = 0; life < 4; life++) begin
      find_life_anchors(life);
    end

    reset_all();
    configure();
    commit_phase(0);
    run_phase(0, 550000);
    finish_data_run(5000);
    expect_counts(records_total, 0);
    expect_saved(0);
    expect_saved(2);
  endtask

  // the recovery from a core reset: sid 33 runs, the core is reset, port 0 goes on with a packet of it, which is
  // dropped, and once sid 33 is committed again every packet of it that starts over on port 0 is processed
  task automatic run_discard_reset();
    int stream;
    int started;
    int late;
    int last;
    memory_mode = SHUFFLE;
    load_case("switches");
    stream = 2;
    started = copy_life(stream);
    late = copy_life(stream);
    drop_lives();
    set_life(started, 0, DISCARD);
    lives[started][127:96] = 32'd2048;
    set_life(late, 1, DISCARD);
    lives[late][127:96] = 32'd200;
    set_life(stream, 2, EXACT);
    set_life(5, 2, EXACT);
    keep_lengths(stream);
    packet_count = 0;
    void'(add_packet(0, started, 2048));
    void'(add_packet(0, late, 200));
    foreach (saved_lengths[k]) begin
      last = add_packet(0, stream, saved_lengths[k]);
    end
    void'(add_packet(0, 5, 64, last, 1000));
    start_packets();

    reset_all();
    configure();
    commit_phase(0);
    run_phase(0, 10000);

    @(negedge clk);
    drivers_enabled = 1'b0;
    rst_n = 1'b0;
    core_reset_cycle = cycle;
    repeat (24) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    run_phase(1, 10000);
    expect_register(DROP_COUNT, 1, "packets dropped after the core reset");

    commit_phase(2);
    run_phase(2, 30000);
    finish_data_run(5000);
    expect_counts(records_total, 1);
    expect_saved(stream);
  endtask

  // a packet of sid 33 before its commit is dropped, and every packet of it after the commit is processed
  task automatic run_discard_commit();
    int stream;
    int early;
    int last;
    logic [31:0] status;
    logic [31:0] position;
    logic [31:0] hash;
    memory_mode = SHUFFLE;
    load_case("switches");
    stream = 2;
    early = copy_life(stream);
    drop_lives();
    set_life(early, 0, DISCARD);
    lives[early][127:96] = 32'd200;
    set_life(stream, 1, EXACT);
    set_life(5, 1, EXACT);
    keep_lengths(stream);
    packet_count = 0;
    void'(add_packet(0, early, 200));
    foreach (saved_lengths[k]) begin
      last = add_packet(0, stream, saved_lengths[k]);
    end
    void'(add_packet(0, 5, 64, last, 1000));
    start_packets();

    reset_all();
    configure();
    commit_phase(0);
    run_phase(0, 10000);
    expect_register(DROP_COUNT, 1, "packets dropped before the commit");

    commit_phase(1);
    read_back(stream, status, position, hash);
    if (status[7:0] != 8'h06 || position != 0 || hash != 0) begin
      fail($sformatf("sid %0d after its commit: status %h position %0d hash %h", life_sid(stream), status,
                     position, hash));
    end
    run_phase(1, 30000);
    finish_data_run(5000);
    expect_counts(records_total, 1);
    expect_saved(stream);
  endtask

  // a read back cut by a control reset: sid 40 and 41 take turns on port 0, each switch meets a read back of the
  // stream being saved, and a control reset follows the command's acceptance by 0 to 3 cycles. The cut command may be
  // finished or dropped, but the next command and every switch must go on.
  task automatic run_ctrl_reset_readback();
    int first;
    int second;
    int index;
    int later;
    int count;
    int first_lengths [$];
    int second_lengths [$];
    logic [31:0] status;
    logic [31:0] position;
    logic [31:0] hash;
    logic [31:0] value;
    memory_mode = SHUFFLE;
    run_limit = 300000;
    load_case("reset_ctrl");
    first = 0;
    second = 1;
    later = 2;
    drop_lives();
    set_life(first, 0, EXACT);
    set_life(second, 0, EXACT);
    set_life(later, 1, EXACT);
    keep_lengths(first);
    first_lengths = saved_lengths;
    keep_lengths(second);
    second_lengths = saved_lengths;
    keep_lengths(later);
    packet_count = 0;
    index = -1;
    for (int k = 0; k < first_lengths.size(); k++) begin
      index = add_packet(0, first, first_lengths[k], index, 3000);
      if (k < second_lengths.size()) begin
        index = add_packet(0, second, second_lengths[k], index, 3000);
      end
    end
    count = packet_count;
    foreach (saved_lengths[k]) begin
      void'(add_packet(1, later, saved_lengths[k]));
    end
    start_packets();

    reset_all();
    configure();
    commit_phase(0);
    fork
      for (int k = 1; k < count && cycle < run_limit; k++) begin
        int saved;
        int loaded;
        int offset;
        int wait_cycles;
        int held;
        saved = packet_life(k - 1);
        loaded = packet_life(k);
        offset = (k - 1) % 11;
        wait_cycles = (k - 1) % 4;
        held = 4 + (k - 1) % 5;
        while (packet_offered[k] < 0 || cycle < packet_offered[k] + offset) begin
          @(posedge clk);
        end
        u_lite.write_unanswered(ENTRY_COMMAND, 32'(life_sid(saved)) | 32'h200);
        repeat (wait_cycles) @(posedge clk);
        @(negedge clk);
        lite_rst_n = 1'b0;
        repeat (held) @(posedge lite_clk);
        @(negedge clk);
        lite_rst_n = 1'b1;

        // the stream being loaded reads back as itself
        read_back(loaded, status, position, hash);
        read_register(ENTRY_DATA_LO, value);
        if (!status[1] || value != life_data_addr(loaded)[31:0]) begin
          fail($sformatf("switch %0d: read back of sid %0d after a control reset gives status %h data address %h",
                         k, life_sid(loaded), status, value));
        end
      end
      run_phase(0, 250000);
    join

    // a commit after the cuts is carried out
    commit_phase(1);
    read_back(later, status, position, hash);
    read_register(ENTRY_DATA_LO, value);
    if (status[7:0] != 8'h06 || value != life_data_addr(later)[31:0]) begin
      fail($sformatf("sid %0d after its commit: status %h data address %h", life_sid(later), status, value));
    end
    run_phase(1, 30000);
    finish_data_run(5000);
    expect_register(DROP_COUNT, 0, "dropped packets");
    check_saved_state();
  endtask

  // W taken only one cycle in 32 for 4,000 cycles from the last packet of sid 30, which has evicted dirty rows, while
  // sid 31 makes engine 0 save it. The memory model counts the write bursts open at the pins. Anchors may be dropped
  // meanwhile, so both lives are checked against their anchors.
  task automatic run_write_bursts();
    int stream;
    longint aw_count;
    memory_mode = SHUFFLE;
    load_case("reuse");
    stream = 0;
    for (int life = 0; life < life_count; life++) begin
      if (life_phase(life) != 0) begin
        set_life(life, 99, DISCARD);
      end
    end
    find_life_anchors(0);
    find_life_anchors(1);
    reset_all();
    configure();
    commit_phase(0);
    fork
      begin
        longint hold_end;
        while (life_packets_done[stream] < life_packets[stream] && cycle < run_limit) begin
          @(posedge clk);
        end
        memory_mode = SHUFFLE | SLOW_W;
        aw_count = 0;
        hold_end = cycle + 4000;
        while (cycle < hold_end) begin
          @(posedge clk);
          if (m_axi_awvalid && m_axi_awready) begin
            aw_count++;
          end
        end
        memory_mode = SHUFFLE;
      end
      run_phase(0, 40000);
    join
    $display("FIGURE write_bursts_open_max %0d", writes_open_max);
    if (aw_count < 4) begin
      fail($sformatf("only %0d AW taken while W was slow", aw_count));
    end
    finish_data_run(5000);
    expect_counts(records_total, 0);
    expect_saved(stream);
  endtask

  // +test=writeback_stall: two streams of 48 KB on ports 0 and 1, each made of a few anchor windows (see
  // make_pair_bytes), with tables of 2^16 buckets, the input held near a fifth of its rate and W taken in 15 percent
  // of the cycles. Slice write-backs then wait on W while fills from the write-back buffer and installs come close
  // together. Every write-back burst is checked at the pins, and the records against the anchors. +writeback_data
  // seeds the stream bytes.
  task automatic run_writeback_stall();
    int beat_first;
    memory_mode = SHUFFLE | SPARSE_W;
    gap_percent = 80;
    run_limit = 400000;
    load_case("workload");
    min_match = 7'd16;
    if (!$value$plusargs("writeback_data=%d", random_state)) begin
      random_state = 32'd1001;
    end
    find_pairs(16);
    drop_lives();
    beat_first = 0;
    packet_count = 0;
    for (int life = 0; life < 2; life++) begin
      int remaining;
      set_life(life, 0, VALID);
      make_pair_bytes(life, 48 * 1024, beat_first);
      beat_first += life_beat_count(life);
      lives[life][31:24] = 8'd16;
      lives[life][95:64] = 32'h0010_0000;
      remaining = life_bytes(life);
      while (remaining > 0) begin
        int length;
        length = 1500 + random_below(2601);
        length = length < remaining ? length : remaining;
        void'(add_packet(life, life, length));
        remaining -= length;
      end
    end
    start_packets();
    find_life_anchors(0);
    find_life_anchors(1);
    if (anchor_total > MAX_ANCHORS) begin
      fail($sformatf("%0d anchors, more than %0d", anchor_total, MAX_ANCHORS));
      finish_run();
    end

    reset_all();
    configure();
    commit_phase(0);
    run_phase(0, 300000);
    memory_mode = SHUFFLE;
    finish_data_run(5000);
    expect_counts(records_total, 0);
    $display("FIGURE writebacks_checked %0d", writebacks_checked);
    if (writebacks_checked < 500) begin
      fail($sformatf("only %0d write-backs checked", writebacks_checked));
    end
  endtask

  // memory BIST
  string macro_names [49];

  initial begin
    for (int e = 0; e < 4; e++) begin
      for (int k = 0; k < 4; k++) begin
        macro_names[10 * e + k] = $sformatf("engine%0d history%0d", e, k);
        macro_names[10 * e + 4 + k] = $sformatf("engine%0d slice%0d", e, k);
      end
      macro_names[10 * e + 8] = $sformatf("engine%0d tracker0", e);
      macro_names[10 * e + 9] = $sformatf("engine%0d tracker1", e);
    end
    for (int m = 0; m < 4; m++) begin
      macro_names[40 + m] = $sformatf("ordering%0d", m);
      macro_names[45 + m] = $sformatf("return%0d", m);
    end
    macro_names[44] = "context table";
  end

  task automatic run_mbist(bit faulty);
    longint start;
    int expected_bit;
    logic [48:0] expected;
    logic [31:0] low;
    logic [31:0] high;
    string pattern;
    string bit_text;
    expected = '0;
    if (faulty) begin
      if (!$value$plusargs("mbist_fault=%s", pattern) || !$value$plusargs("fault_bit=%s", bit_text)) begin
        fail("mbist_fault needs +mbist_fault=INSTANCE and +fault_bit=INDEX or all");
        finish_run();
      end
      // +fault_bit=all: a pattern that names every macro must set every fail bit
      if (bit_text == "all") begin
        expected = '1;
        $display("bench: fault in every %s, all fail bits expected", pattern);
      end else begin
        expected_bit = bit_text.atoi();
        expected[expected_bit] = 1'b1;
        $display("bench: fault in %s, fail bit %0d (%s) expected", pattern, expected_bit,
                 macro_names[expected_bit]);
      end
    end
    mbist_mode = 1'b1;
    reset_all();
    if (mbist_done) begin
      fail("mbist_done high before the first start");
    end
    @(negedge clk);
    mbist_start = 1'b1;
    start = cycle;
    repeat (4) @(posedge clk);
    @(negedge clk);
    mbist_start = 1'b0;
    while (!mbist_done && cycle - start < 30000) begin
      @(posedge clk);
    end
    if (!mbist_done) begin
      fail("mbist_done not reached within 30,000 cycles");
    end else begin
      $display("FIGURE mbist_cycles %0d", cycle - start);
    end
    for (int i = 0; i < 49; i++) begin
      $display("bench: macro %0d %s %s", i, macro_names[i], mbist_fail[i] ? "FAIL" : "pass");
    end
    if (mbist_fail !== expected) begin
      fail($sformatf("mbist_fail %h, expected %h", mbist_fail, expected));
    end
    read_register(MBIST_STATUS, low);
    if (low[0] != 1'b1) begin
      fail("MBIST_STATUS does not show done");
    end
    read_register(MBIST_FAIL_LO, low);
    read_register(MBIST_FAIL_HI, high);
    if ({high[16:0], low} !== expected) begin
      fail($sformatf("MBIST_FAIL registers %h, expected %h", {high[16:0], low}, expected));
    end
    repeat (20) @(posedge clk);
    if (!mbist_done || mbist_fail !== expected) begin
      fail("mbist_done or the fail bits did not hold");
    end
  endtask

  // the design's assertions read state that means nothing before the first reset has reached every flop, and a
  // netlist starts from random values, so they are switched on when that reset ends
  initial begin
    $assertoff(0, dut);
  end

  always @(negedge system_reset) begin
    $asserton(0, dut);
  end

  // run selection
  initial begin
    cycle = 0;
    errors = 0;
    rst_n = 1'b0;
    lite_rst_n = 1'b0;
    phase = -1;
    drivers_enabled = 1'b0;
    gap_percent = 0;
    gaps_in_switches = 1'b0;
    rec_ready_percent = 100;
    rec_hold_until = 0;
    memory_mode = 0;
    core_reset_cycle = -1;
    writebacks_checked = 0;
    records_total = 0;
    last_record_cycle = 0;
    last_request_cycle = 0;
    switch_cycles_sum = 0;
    switch_cycles_max = 0;
    switch_count = 0;
    core_reset_age = 0;
    lite_reset_age = 0;
    core_run_age = 0;
    unknown_seen = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_mode = 1'b0;
    mbist_start = 1'b0;
    for (int port = 0; port < 4; port++) begin
      in_valid[port] = 1'b0;
      in_data[port] = '0;
      in_keep[port] = '0;
      in_sid[port] = '0;
      in_last[port] = 1'b0;
      next_packet[port] = 0;
      current_packet[port] = -1;
      current_offset[port] = 0;
      previous_life[port] = -1;
      offered_at[port] = 0;
      switch_pending[port] = 1'b0;
      switch_beats[port] = 0;
      port_bytes[port] = 0;
      port_first_beat[port] = -1;
      port_last_beat[port] = -1;
    end
    for (int sid = 0; sid < 64; sid++) begin
      sid_life[sid] = -1;
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    $display("bench: run %s, clk period %0.4f ns", test, period_ns);
    case (test)
      "workload": run_workload();
      "switches": run_switches();
      "switch_time": run_switch_time();
      "memory": run_memory();
      "dense": run_dense();
      "edges": run_edges();
      "reuse": run_reuse();
      "reset_ctrl": run_reset_ctrl();
      "reset_core": run_reset_core();
      "order_release": run_order_release();
      "order_waiting": run_order_waiting();
      "order_deep": run_order_deep();
      "discard_commit": run_discard_commit();
      "discard_reset": run_discard_reset();
      "ctrl_reset_readback": run_ctrl_reset_readback();
      "write_bursts": run_write_bursts();
      "writeback_stall": run_writeback_stall();
      "workload_dram": run_workload(1'b1);
      "mbist": run_mbist(1'b0);
      "mbist_fault": run_mbist(1'b1);
      default: fail($sformatf("no run named %s", test));
    endcase
    finish_run();
  end

endmodule
