`timescale 1ns / 1ps

module tb_front_queue;

  localparam logic [31:0] MASK = 32'h0000_003F;
  localparam int LENGTH = 24000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  logic              head_valid;
  logic [63:0]       head_data;
  logic [3:0]        head_count;
  logic              head_last;
  logic              head_pop;
  logic [31:0]       position;
  logic [31:0]       hash;
  logic              idle;
  logic [1:0]        line_write;
  logic [1:0][7:0]   line_row;
  logic [1:0][255:0] line_data;
  logic [3:0]        queue_offset;
  logic              queue_valid;
  logic              queue_resolved;
  logic [31:0]       queue_position;
  logic [31:0]       queue_key;
  logic [6:0]        queue_available;
  logic              queue_pop;
  logic              anchor_drop;

  ldm_front dut (
    .clk(clk),
    .rst_n(rst_n),
    .anchor_mask(MASK),
    .load(1'b0),
    .load_position(32'd0),
    .load_hash(32'd0),
    .line_load(1'b0),
    .line_load_data(256'd0),
    .position(position),
    .hash(hash),
    .idle(idle),
    .take_enable(1'b1),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_count(head_count),
    .head_last(head_last),
    .head_pop(head_pop),
    .oldest_valid(1'b0),
    .oldest_line(10'd0),
    .line_write(line_write),
    .line_row(line_row),
    .line_data(line_data),
    .queue_offset(queue_offset),
    .queue_valid(queue_valid),
    .queue_resolved(queue_resolved),
    .queue_position(queue_position),
    .queue_key(queue_key),
    .queue_available(queue_available),
    .queue_pop(queue_pop),
    .anchor_drop(anchor_drop)
  );

  int cycle;
  int errors;

  task automatic fail(input string text);
    if (errors < 10) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
    errors++;
  endtask

  function automatic logic [31:0] rotate_left(input logic [31:0] value, input int amount);
    return (value << amount) | (value >> (32 - amount));
  endfunction

  // the stream as beats, with the anchors that the specification's rules give
  typedef struct {
    logic [63:0] data;
    int          count;
    bit          last;
  } beat_t;

  typedef struct {
    int unsigned position;
    logic [31:0] key;
    int          packet_end;
  } anchor_t;

  beat_t   beats [$];
  anchor_t anchors [$];
  int      forced_ends;

  // every anchor that lands in queue entry 3 (the 4th, the 20th and so on) ends its packet 32 to 63 bytes after
  // its position, so its available length is below 64 and final at the packet end
  task automatic build_stream();
    logic [31:0] h;
    int          q;
    int          packet_end;
    int          first_anchor [$];
    h = '0;
    q = 0;
    forced_ends = 0;
    while (q < LENGTH) begin
      packet_end = q + 1 + ($urandom % 300);
      while (q < packet_end) begin
        beat_t beat;
        bit    found;
        beat.data = '0;
        beat.count = 0;
        found = 1'b0;
        while ((beat.count < 8) && (q < packet_end)) begin
          logic [7:0] b;
          b = 8'($urandom);
          beat.data[8*beat.count +: 8] = b;
          beat.count++;
          h = {h[30:0], 1'b0} ^ ({4{b}} ^ 32'h9E3779B9);
          if (!found && (q >= 31) && ((h & MASK) == MASK)) begin
            anchor_t anchor;
            found = 1'b1;
            anchor.position = q - 31;
            anchor.key = h ^ rotate_left(h, 7) ^ rotate_left(h, 19);
            anchor.packet_end = -1;
            anchors.push_back(anchor);
            first_anchor.push_back(anchors.size() - 1);
            if (((anchors.size() - 1) % 16) == 3) begin
              packet_end = q + 1 + ($urandom % 32);
              forced_ends++;
            end
          end
          q++;
        end
        beat.last = (q == packet_end);
        beats.push_back(beat);
      end
      while (first_anchor.size() > 0) begin
        anchors[first_anchor[0]].packet_end = packet_end;
        void'(first_anchor.pop_front());
      end
    end
  endtask

  // the available length of the specification's "Verification and records": min(64, E - p)
  function automatic int available(input int index);
    int length;
    length = anchors[index].packet_end - int'(anchors[index].position);
    return (length > 64) ? 64 : length;
  endfunction

  int popped;
  int sent;
  int hold;
  int waiting_checks;

  task automatic check_entry(input int offset, input bit at_pop);
    int index;
    index = popped + offset;
    if (!queue_valid) begin
      return;
    end
    if (index >= anchors.size()) begin
      fail($sformatf("queue entry at offset %0d holds an anchor the stream does not have", offset));
      return;
    end
    if ((queue_position != anchors[index].position) || (queue_key != anchors[index].key)) begin
      fail($sformatf("anchor %0d: position %0d key %h, expected %0d %h", index, queue_position, queue_key,
        anchors[index].position, anchors[index].key));
    end
    if (queue_resolved && (int'(queue_available) != available(index))) begin
      fail($sformatf("anchor %0d in entry %0d, position %0d, packet end %0d: available %0d, expected %0d", index,
        index % 16, anchors[index].position, anchors[index].packet_end, queue_available, available(index)));
    end
    if (queue_resolved && !at_pop && ((index % 16) == 3) && (available(index) < 64)) begin
      waiting_checks++;
    end
  endtask

  initial begin
    int seed;
    int offset;
    bit fire;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    build_stream();
    cycle = 0;
    errors = 0;
    popped = 0;
    sent = 0;
    hold = 0;
    waiting_checks = 0;
    head_valid = 1'b0;
    head_data = '0;
    head_count = '0;
    head_last = 1'b0;
    queue_offset = '0;
    queue_pop = 1'b0;
    fire = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    while ((sent < beats.size()) || (popped < anchors.size())) begin
      @(negedge clk);
      cycle++;
      if (anchor_drop) begin
        fail("anchor dropped on a full anchor queue");
      end

      // one entry away from the head is checked every cycle, then the head
      offset = 1 + ($urandom % 15);
      queue_offset = 4'(offset);
      #0.1;
      check_entry(offset, 1'b0);
      queue_offset = '0;
      #0.1;
      check_entry(0, 1'b0);

      // the head leaves once resolved, except while the bench holds the queue
      if (hold > 0) begin
        hold--;
      end else if (($urandom % 64) == 0) begin
        hold = 10 + ($urandom % 30);
      end
      queue_pop = queue_valid && queue_resolved && (hold == 0);
      if (queue_pop) begin
        check_entry(0, 1'b1);
        popped++;
      end

      if (fire) begin
        sent++;
      end
      head_valid = (sent < beats.size()) && (($urandom % 4) != 0);
      if (sent < beats.size()) begin
        head_data = beats[sent].data;
        head_count = 4'(beats[sent].count);
        head_last = beats[sent].last;
      end
      #0.1;
      fire = head_valid && head_pop;
      if (cycle > 40 * LENGTH) begin
        fail($sformatf("stopped after %0d of %0d beats and %0d of %0d anchors", sent, beats.size(), popped,
          anchors.size()));
        break;
      end
    end

    $display("%0d beats, %0d anchors, %0d of them ending a packet in entry 3, %0d checks of such an anchor waiting",
      beats.size(), anchors.size(), forced_ends, waiting_checks);
    if (waiting_checks == 0) begin
      fail("no anchor that ends a packet was seen waiting in entry 3");
    end
    $display("anchor queue run, seed %0d: %0d cycles, %0d errors", seed, cycle, errors);
    if (errors != 0) begin
      $display("FAIL");
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
