`timescale 1ns/1ps

module ldm_tb_memory (
  input  logic         clk,
  input  int unsigned  mode,
  input  longint       core_reset_cycle,
  input  logic         system_reset,

  input  logic         awvalid,
  output logic         awready,
  input  logic [7:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [7:0]   bid,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [7:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [7:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,

  output int           errors,
  output longint       r_beats,
  output longint       w_beats,
  output longint       rready_low_cycles,
  output int           reads_outstanding,
  output int           writes_outstanding,
  output logic         save_burst_open,
  output int           crossing_pairs,
  output int           reads_after_write,
  output int           writes_open_max
);

  // behaviour switches, set by the bench through mode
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

  localparam longint RESET_SEEN = 8;
  localparam longint unsigned SAVE_BASE = 64'h30_0000_0000;
  localparam longint unsigned SAVE_LIMIT = 64'h40_0000_0000;

  logic [255:0] beats [longint unsigned];
  longint cycle;

  // bench access to the DRAM image
  function automatic void store(longint unsigned address, logic [255:0] value);
    beats[address >> 5] = value;
  endfunction

  function automatic logic [255:0] fetch(longint unsigned address);
    if (beats.exists(address >> 5)) begin
      return beats[address >> 5];
    end
    return '0;
  endfunction

  function automatic logic [511:0] fetch_bucket(longint unsigned address);
    return {fetch(address + 32), fetch(address)};
  endfunction

  bit expected [longint unsigned];

  // every beat written in [base, limit) whose 64-byte bucket is not listed as expected
  function automatic int stray_writes(longint unsigned base, longint unsigned limit);
    int count;
    longint unsigned key;
    count = 0;
    if (beats.first(key)) begin
      do begin
        if ((key << 5) >= base && (key << 5) < limit && !expected.exists((key << 5) & ~64'h3F)) begin
          count++;
        end
      end while (beats.next(key));
    end
    return count;
  endfunction

  // HOLD_DATA keeps back the reads inside these ranges, the streams' own bytes, while the table reads go on
  longint unsigned hold_base [4];
  longint unsigned hold_limit [4];

  function automatic void hold_range(int index, longint unsigned base, longint unsigned limit);
    hold_base[index] = base;
    hold_limit[index] = limit;
  endfunction

  function automatic bit data_held(longint unsigned address);
    for (int i = 0; i < 4; i++) begin
      if (address >= hold_base[i] && address < hold_limit[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void expect_bucket(longint unsigned address);
    expected[address] = 1'b1;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("memory error: %s (cycle %0d)", text, cycle);
  endfunction

  // transactions
  typedef struct {
    logic [7:0]      id;
    longint unsigned address;
    int              beats;
    int              done;
    longint          ready_at;
    longint          accepted;
    bit              data_done;
  } burst_t;

  burst_t reads [$];
  burst_t recent [$];
  burst_t writes [$];
  burst_t responses [$];
  logic [255:0] late_data [$];
  logic [31:0] late_strobe [$];
  longint unsigned late_address [$];
  int read_active;

  // +read_latency=LOW:HIGH and +write_latency=LOW:HIGH replace the plain read latency and the delay of B after
  // a burst's last W beat; the behaviour switches still apply on top
  int read_low;
  int read_high;
  int write_low;
  int write_high;

  function automatic void latency_range(string name, int low_default, int high_default, output int low,
                                        output int high);
    string text;
    low = low_default;
    high = high_default;
    if ($value$plusargs({name, "=%s"}, text) && ($sscanf(text, "%d:%d", low, high) != 2 || low > high)) begin
      $fatal(1, "+%s=%s is not LOW:HIGH", name, text);
    end
  endfunction

  // SPARSE_W takes a W beat in +wready_percent of the cycles, at random (15 by default)
  int wready_percent;

  initial begin
    latency_range("read_latency", 40, 80, read_low, read_high);
    latency_range("write_latency", 20, 50, write_low, write_high);
    if (!$value$plusargs("wready_percent=%d", wready_percent)) begin
      wready_percent = 15;
    end
  end

  function automatic longint latency(bit long_burst);
    longint base;
    base = $urandom_range(read_low, read_high);
    if ((mode & SLOW) != 0) begin
      base = 200 + $urandom_range(0, 200);
    end
    if ((mode & SLOW_BURSTS) != 0 && long_burst) begin
      base = 400 + $urandom_range(0, 200);
    end
    return base;
  endfunction

  function automatic bit overlaps(longint unsigned a, int a_beats, longint unsigned b, int b_beats);
    return a < b + 32 * b_beats && b < a + 32 * a_beats;
  endfunction

  function automatic void check_address(string kind, longint unsigned address, logic [7:0] length,
                                        logic [2:0] size, logic [1:0] burst);
    if (size != 3'd5) begin
      fail($sformatf("%s size %0d, not 32 bytes", kind, size));
    end
    if (burst != 2'b01) begin
      fail($sformatf("%s burst type %0d, not INCR", kind, burst));
    end
    if (address[4:0] != 5'd0) begin
      fail($sformatf("%s address %h not aligned to 32 bytes", kind, address));
    end
    if (int'(length) + 1 > 128) begin
      fail($sformatf("%s of %0d beats, more than 128", kind, int'(length) + 1));
    end
    if ((address & 64'hFFF) + 32 * (longint'(length) + 1) > 64'h1000) begin
      fail($sformatf("%s at %h of %0d beats crosses a 4 KB boundary", kind, address, int'(length) + 1));
    end
  endfunction

  // handshake stability
  logic        hold_aw, hold_w, hold_ar;
  logic [55:0] last_aw, last_ar;
  logic [288:0] last_w;

  // while both resets are held the interconnect is in reset too, so nothing on the bus is taken or checked
  always @(posedge clk) begin
    if (system_reset) begin
      hold_aw <= 1'b0;
      hold_ar <= 1'b0;
      hold_w <= 1'b0;
    end else begin
      if (hold_aw && (!awvalid || {awid, awaddr, awlen} != last_aw)) begin
        fail("AWVALID or its payload changed before AWREADY");
      end
      if (hold_ar && (!arvalid || {arid, araddr, arlen} != last_ar)) begin
        fail("ARVALID or its payload changed before ARREADY");
      end
      if (hold_w && (!wvalid || {wdata, wstrb, wlast} != last_w)) begin
        fail("WVALID or its payload changed before WREADY");
      end
      hold_aw <= awvalid && !awready;
      hold_ar <= arvalid && !arready;
      hold_w <= wvalid && !wready;
      last_aw <= {awid, awaddr, awlen};
      last_ar <= {arid, araddr, arlen};
      last_w <= {wdata, wstrb, wlast};
    end
  end

  int ar_stall;
  int aw_stall;
  bit limit_writes;
  bit trace_writes;

  initial begin
    limit_writes = 1'b1;
    trace_writes = $test$plusargs("trace_writes");
  end

  logic [7:0]      previous_arid;
  longint unsigned previous_araddr;
  logic            previous_ar_single;

  // +watch=ADDRESS lists every burst that touches its 64-byte block
  longint unsigned watch;
  bit watching;

  initial begin
    watching = $value$plusargs("watch=%h", watch);
    watch = watch & ~longint'(63);
  end

  initial begin
    errors = 0;
    cycle = 0;
    awready = 1'b0;
    wready = 1'b0;
    arready = 1'b0;
    bvalid = 1'b0;
    rvalid = 1'b0;
    bid = '0;
    bresp = '0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
    r_beats = 0;
    w_beats = 0;
    rready_low_cycles = 0;
    read_active = -1;
    hold_aw = 1'b0;
    hold_w = 1'b0;
    hold_ar = 1'b0;
    crossing_pairs = 0;
    reads_after_write = 0;
    previous_ar_single = 1'b0;
    previous_arid = '0;
    previous_araddr = 0;
    reads_outstanding = 0;
    writes_outstanding = 0;
    save_burst_open = 1'b0;
    writes_open_max = 0;
    ar_stall = 0;
    aw_stall = 0;
    for (int i = 0; i < 4; i++) begin
      hold_base[i] = 0;
      hold_limit[i] = 0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // read address
    if (arvalid && arready) begin
      burst_t read;
      check_address("AR", longint'(araddr), arlen, arsize, arburst);
      read.id = arid;
      read.address = longint'(araddr);
      read.beats = int'(arlen) + 1;
      read.done = 0;
      read.ready_at = cycle + latency(arlen > 1);
      read.accepted = cycle;
      read.data_done = 1'b0;
      foreach (writes[i]) begin
        if (overlaps(read.address, read.beats, writes[i].address, writes[i].beats)) begin
          fail($sformatf("AR %h (ID %h) overlaps a write to %h whose B is not yet taken",
                         read.address, read.id, writes[i].address));
        end
      end
      foreach (responses[i]) begin
        if (overlaps(read.address, read.beats, responses[i].address, responses[i].beats)) begin
          fail($sformatf("AR %h (ID %h) overlaps a write to %h whose B is not yet taken",
                         read.address, read.id, responses[i].address));
        end
      end
      foreach (recent[i]) begin
        if (cycle - recent[i].ready_at < 300
            && overlaps(read.address, read.beats, recent[i].address, recent[i].beats)) begin
          reads_after_write++;
        end
      end
      if (previous_ar_single && arlen == 8'd0 && arid == previous_arid
          && read.address == previous_araddr + 32 && (read.address & 64'hFFF) == 0) begin
        crossing_pairs++;
      end
      previous_ar_single <= arlen == 8'd0;
      previous_arid <= arid;
      previous_araddr <= read.address;
      if (watching && overlaps(read.address, read.beats, watch, 2)) begin
        $display("memory: cycle %0d AR %h ID %h, %0d beats", cycle, read.address, read.id, read.beats);
      end
      reads.push_back(read);
    end

    // write address
    if (awvalid && awready) begin
      burst_t write;
      check_address("AW", longint'(awaddr), awlen, awsize, awburst);
      write.id = awid;
      write.address = longint'(awaddr);
      write.beats = int'(awlen) + 1;
      write.done = 0;
      write.ready_at = 0;
      write.accepted = cycle;
      write.data_done = 1'b0;
      foreach (reads[i]) begin
        if (overlaps(write.address, write.beats, reads[i].address, reads[i].beats)) begin
          fail($sformatf("AW %h overlaps a read of %h still in flight", write.address, reads[i].address));
        end
      end
      if (trace_writes || (watching && overlaps(write.address, write.beats, watch, 2))) begin
        $display("memory: cycle %0d AW %h ID %h, %0d beats", cycle, write.address, write.id, write.beats);
      end
      writes.push_back(write);
    end

    // write data, in AW order
    if (wvalid && wready) begin
      int open;
      open = -1;
      foreach (writes[i]) begin
        if (open < 0 && !writes[i].data_done) begin
          open = i;
        end
      end
      if (open < 0) begin
        fail("W beat with no open AW");
      end else begin
        longint unsigned address;
        address = writes[open].address + 32 * writes[open].done;
        w_beats <= w_beats + 1;
        if (watching && overlaps(address, 1, watch, 2)) begin
          $display("memory: cycle %0d W %h strobe %h data %h", cycle, address, wstrb, wdata);
        end
        if (wlast != (writes[open].done == writes[open].beats - 1)) begin
          fail($sformatf("WLAST %0d on beat %0d of a %0d-beat burst to %h", wlast,
                         writes[open].done, writes[open].beats, writes[open].address));
        end
        // a burst whose AW left before the design could see the reset may be
        // finished with empty strobes
        if (wstrb == 32'h0) begin
          if (core_reset_cycle < 0 || writes[open].accepted > core_reset_cycle + RESET_SEEN) begin
            fail($sformatf("WSTRB 0 on a burst to %h that no core reset cut", writes[open].address));
          end
        end else if (wstrb != 32'hFFFF_FFFF && wstrb != 32'h0000_FFFF && wstrb != 32'hFFFF_0000) begin
          fail($sformatf("WSTRB %h is not whole halves", wstrb));
        end
        if ((mode & LATE_WRITES) != 0) begin
          late_address.push_back(address);
          late_data.push_back(wdata);
          late_strobe.push_back(wstrb);
        end else begin
          write_beat(address, wdata, wstrb);
        end
        writes[open].done++;
        if (writes[open].done == writes[open].beats) begin
          burst_t response;
          if (trace_writes) begin
            $display("memory: cycle %0d WLAST %h ID %h, %0d open", cycle, writes[open].address, writes[open].id,
                     writes.size() - 1);
          end
          response = writes[open];
          response.data_done = 1'b1;
          response.ready_at = cycle + (((mode & LATE_WRITES) != 0) ? 200 + $urandom_range(0, 200)
                                                                    : $urandom_range(write_low, write_high));
          responses.push_back(response);
          writes.delete(open);
        end
      end
    end

    // write response: same-ID order, any order across IDs when shuffled
    if (bvalid && bready) begin
      bvalid <= 1'b0;
      retire_write(bid);
    end else if (!bvalid && responses.size() > 0) begin
      int pick;
      pick = -1;
      foreach (responses[i]) begin
        if (pick < 0 && responses[i].ready_at <= cycle && first_of_id(responses, i)
            && ((mode & STALL) == 0 || $urandom_range(0, 3) != 0)) begin
          if ((mode & SHUFFLE) == 0 || i == 0 || $urandom_range(0, 1) == 0) begin
            pick = i;
          end
        end
      end
      if (pick >= 0) begin
        bvalid <= 1'b1;
        bid <= responses[pick].id;
        bresp <= 2'b00;
        responses[pick].ready_at = -1;
      end
    end

    // read data: a burst goes out whole, without other IDs in between
    if (rvalid && !rready) begin
      rready_low_cycles <= rready_low_cycles + 1;
    end
    if (rvalid && rready) begin
      r_beats <= r_beats + 1;
      reads[read_active].done++;
      if (reads[read_active].done == reads[read_active].beats) begin
        reads.delete(read_active);
        read_active = -1;
        rvalid <= 1'b0;
      end else begin
        present_read();
      end
    end else if (!rvalid) begin
      if (read_active < 0) begin
        read_active = pick_read();
      end
      if (read_active >= 0) begin
        present_read();
      end
    end

    // open write bursts: AW taken, WLAST not yet taken, at most four in every run
    if (writes.size() > writes_open_max) begin
      writes_open_max <= writes.size();
    end
    if (limit_writes && writes.size() > 4 && writes.size() > writes_open_max) begin
      fail($sformatf("%0d write bursts open at the pins, more than four", writes.size()));
    end

    // status for the bench
    reads_outstanding <= reads.size();
    writes_outstanding <= writes.size() + responses.size();
    save_burst_open <= 1'b0;
    foreach (writes[i]) begin
      if (writes[i].address >= SAVE_BASE && writes[i].address < SAVE_LIMIT
          && writes[i].done > 0 && writes[i].done < writes[i].beats) begin
        save_burst_open <= 1'b1;
      end
    end

    // ready signals. A stall now and then, and after every long read burst, lasts 16 to 48 cycles, so
    // that the design's own request slices fill up behind a low ARREADY or AWREADY.
    if (ar_stall > 0) begin
      ar_stall <= ar_stall - 1;
    end else if ((mode & (STALL | SLOW_BURSTS)) != 0 && arvalid && arready && arlen > 8'd1) begin
      ar_stall <= $urandom_range(16, 48);
    end else if ((mode & STALL) != 0 && $urandom_range(0, 299) == 0) begin
      ar_stall <= $urandom_range(16, 48);
    end
    if (aw_stall > 0) begin
      aw_stall <= aw_stall - 1;
    end else if ((mode & STALL) != 0 && $urandom_range(0, 299) == 0) begin
      aw_stall <= $urandom_range(16, 48);
    end
    if (system_reset) begin
      arready <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
    end else if ((mode & STALL) != 0) begin
      arready <= ar_stall == 0 && $urandom_range(0, 3) != 0;
      awready <= aw_stall == 0 && $urandom_range(0, 3) != 0;
      wready <= $urandom_range(0, 4) != 0 && ((mode & SLOW_W) == 0 || cycle % 32 == 0);
    end else begin
      arready <= ar_stall == 0;
      awready <= aw_stall == 0;
      if ((mode & SPARSE_W) != 0) begin
        wready <= $urandom_range(0, 99) < wready_percent;
      end else begin
        wready <= (mode & SLOW_W) == 0 || cycle % 32 == 0;
      end
    end
  end

  function automatic bit first_of_id(ref burst_t list [$], input int index);
    for (int i = 0; i < index; i++) begin
      if (list[i].id == list[index].id) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // oldest ready read, a random one, or the newest, never passing an older read
  // of the same ID. Held reads are let go one engine at a time to fill its queue.
  function automatic int pick_read();
    int candidates [$];
    int favoured;
    if ((mode & HOLD) != 0 && (cycle % 1600) < 400) begin
      return -1;
    end
    favoured = int'((cycle / 1600) % 4);
    foreach (reads[i]) begin
      if (reads[i].ready_at <= cycle && reads[i].done == 0 && first_of_id(reads, i)
          && ((mode & HOLD_DATA) == 0 || !data_held(reads[i].address))) begin
        candidates.push_back(i);
      end
    end
    if (candidates.size() == 0) begin
      return -1;
    end
    if ((mode & HOLD) != 0) begin
      foreach (candidates[i]) begin
        if (int'(reads[candidates[i]].id[7:6]) == favoured) begin
          return candidates[i];
        end
      end
    end
    if ((mode & NEWEST) != 0) begin
      return candidates[candidates.size() - 1];
    end
    if ((mode & SHUFFLE) != 0) begin
      return candidates[$urandom_range(0, candidates.size() - 1)];
    end
    return candidates[0];
  endfunction

  task automatic present_read();
    longint unsigned address;
    if ((mode & STALL) != 0 && $urandom_range(0, 5) == 0) begin
      rvalid <= 1'b0;
      return;
    end
    address = reads[read_active].address + 32 * reads[read_active].done;
    rvalid <= 1'b1;
    rid <= reads[read_active].id;
    rdata <= fetch(address);
    rresp <= 2'b00;
    rlast <= reads[read_active].done == reads[read_active].beats - 1;
  endtask

  task automatic write_beat(longint unsigned address, logic [255:0] value, logic [31:0] strobe);
    logic [255:0] word;
    word = fetch(address);
    for (int b = 0; b < 32; b++) begin
      if (strobe[b]) begin
        word[8 * b +: 8] = value[8 * b +: 8];
      end
    end
    if (strobe != 32'h0) begin
      store(address, word);
    end
  endtask

  // late writes reach the array only with their B
  task automatic retire_write(logic [7:0] id);
    int index;
    index = -1;
    foreach (responses[i]) begin
      if (index < 0 && responses[i].id == id && responses[i].ready_at < 0) begin
        index = i;
      end
    end
    if ((mode & LATE_WRITES) != 0 || late_address.size() > 0) begin
      int remaining;
      remaining = responses[index].beats;
      for (int i = 0; i < late_address.size() && remaining > 0; ) begin
        if (late_address[i] >= responses[index].address
            && late_address[i] < responses[index].address + 32 * responses[index].beats) begin
          write_beat(late_address[i], late_data[i], late_strobe[i]);
          late_address.delete(i);
          late_data.delete(i);
          late_strobe.delete(i);
          remaining--;
        end else begin
          i++;
        end
      end
    end
    // an AR of the same bytes soon after this B shows a read that had to wait for it
    responses[index].ready_at = cycle;
    recent.push_back(responses[index]);
    if (recent.size() > 64) begin
      void'(recent.pop_front());
    end
    responses.delete(index);
  endtask

endmodule
