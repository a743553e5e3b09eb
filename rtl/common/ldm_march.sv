module ldm_march #(
  parameter int WORDS = 256,
  parameter int AW = $clog2(WORDS),
  parameter int BITS = 128,
  parameter int COUNT = 8,
  parameter bit TWO_PORT = 1'b0
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       clear,
  input  logic                       start,
  output logic                       done,
  output logic [COUNT-1:0]           fail,

  output logic                       b_enable,
  output logic                       b_we,
  output logic [AW-1:0]              b_addr,
  output logic [BITS-1:0]            b_wd,
  input  logic [COUNT-1:0][BITS-1:0] rd_data
);

  // March C-: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1), 4 down(r1,w0), 5 up(r0)
  //
  // The element is kept as flags only. Writes in element e write e mod 2 (parity) and reads expect the
  // inverse, so element 4 is the descending one with parity 0, and elements 2 and 3 hand over to a
  // descending element. Every element counts up and a descending one presents the complement of the count,
  // so no adder sits on the address path. This needs WORDS to be a power of two.

  localparam logic [AW-1:0] LAST_WORD = AW'(WORDS - 1);

  generate
    if (WORDS != 1 << AW) begin : g_unsupported
      // elaboration fails on a word count that is not a power of two
      unsupported_word_count u_check ();
    end
  endgenerate

  // operation presented to the macros this cycle
  logic          active;
  logic          phase;
  logic [AW-1:0] count;
  logic [AW-1:0] address;
  logic          at_end;
  logic          write;
  logic          read;
  logic          busy;

  // element flags
  logic          single;
  logic          descending;
  logic          final_element;
  logic          parity;

  // Write data has a flop of its own, because it fans out to every data pin of the group.
  logic          data_value;

  logic          step;
  logic          advance;
  logic          near_end;
  logic [AW-1:0] count_up;
  logic          first_element;
  logic          fourth_element;
  logic          before_descending;
  logic          write_next;
  logic          read_next;

  assign step = active && (single || phase);
  assign advance = step && at_end && !final_element;
  assign near_end = count == LAST_WORD - AW'(1);
  assign count_up = count + AW'(1);
  assign first_element = single && !final_element;
  assign fourth_element = descending && !parity;
  assign before_descending = descending ? parity : !single && !parity;

  // next operation
  assign write_next = start || (active && (!step || (!at_end && first_element)));
  assign read_next = !start && active && step && (at_end ? !final_element : !first_element);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      active <= 1'b0;
      write <= 1'b0;
      read <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end else if (step && at_end && final_element) begin
        active <= 1'b0;
      end
      write <= write_next;
      read <= read_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      phase <= 1'b0;
      count <= '0;
      address <= '0;
      at_end <= 1'b0;
      single <= 1'b1;
      descending <= 1'b0;
      final_element <= 1'b0;
      parity <= 1'b0;
      data_value <= 1'b0;
    end else if (active) begin
      phase <= !step;
      if (step && !at_end) begin
        count <= count_up;
        address <= descending ? ~count_up : count_up;
        at_end <= near_end;
      end else if (advance) begin
        count <= '0;
        address <= before_descending ? LAST_WORD : '0;
        at_end <= 1'b0;
        single <= fourth_element;
        descending <= before_descending;
        final_element <= fourth_element;
        parity <= !parity;
        data_value <= !parity;
      end
    end
  end

  // collar pins, straight from flops: b_enable is ce of a single-port macro, ren of a two-port one
  assign b_enable = TWO_PORT ? read : active;
  assign b_we = write;
  assign b_addr = address;
  assign b_wd = {BITS{data_value}};

  // read check pipeline: macro output valid one cycle after the read, compared there, the mismatch registered
  logic                       check_issued;
  logic                       check_ready;
  logic                       expect_issued;
  logic [COUNT-1:0]           mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      check_issued <= 1'b0;
      check_ready <= 1'b0;
    end else begin
      check_issued <= read && !start;
      check_ready <= check_issued && !start;
    end
  end

  // a register per macro for the mismatch, not for its whole word, keeps the BIST side to a few flops
  always_ff @(posedge clk) begin
    expect_issued <= !parity;
    for (int m = 0; m < COUNT; m++) begin
      mismatch[m] <= expect_issued ? !(&rd_data[m]) : |rd_data[m];
    end
  end

  // sticky results
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      fail <= '0;
      busy <= 1'b0;
      done <= 1'b0;
    end else if (start) begin
      fail <= '0;
      busy <= 1'b1;
      done <= 1'b0;
    end else begin
      if (check_ready) begin
        fail <= fail | mismatch;
      end
      done <= busy && !active && !check_issued && !check_ready;
      if (busy && !active && !check_issued && !check_ready) begin
        busy <= 1'b0;
      end
    end
  end

endmodule
