module ldm_record_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mbist_mode,

  // the record stays on in_data until it is taken
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,

  // BIST side of the collar
  input  logic         b_ce,
  input  logic         b_we,
  input  logic [7:0]   b_addr,
  input  logic [63:0]  b_wd,
  output logic [63:0]  macro_rdata
);

  // a record is two words, written and read on consecutive cycles of the single port
  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WRITE_HIGH,
    PORT_READ_HIGH
  } port_phase_t;

  port_phase_t  phase;
  logic [7:0]   stored;
  logic [6:0]   write_record;
  logic [6:0]   read_record;
  logic         prefer_write;

  // one output record, with room kept for a read in flight
  logic         out_full;
  logic [127:0] out_record;
  logic         reading;
  logic         out_pop;
  logic         out_push;
  logic [127:0] out_push_data;

  assign out_valid = out_full;
  assign out_data = out_record;
  assign out_pop = out_full && out_ready;

  // choice of the next port operation
  logic start_read;
  logic start_write;
  logic bypass;
  logic read_wanted;
  logic write_wanted;

  assign bypass = in_valid && stored == 8'd0 && !reading && phase == PORT_IDLE && (!out_full || out_pop);
  assign read_wanted = stored != 8'd0 && !reading && !out_full;
  assign write_wanted = in_valid && !bypass && stored != 8'd128;
  assign start_read = phase == PORT_IDLE && read_wanted && (!write_wanted || !prefer_write);
  assign start_write = phase == PORT_IDLE && write_wanted && !start_read;
  assign in_ready = bypass || phase == PORT_WRITE_HIGH;

  // port registers
  logic        port_ce;
  logic        port_we;
  logic [7:0]  port_addr;
  logic [63:0] port_wd;
  logic [63:0] port_rd;
  logic        word_valid_q1;
  logic        word_valid_q2;
  logic        word_high_q1;
  logic        word_high_q2;
  logic [63:0] word_q;
  logic [63:0] low_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PORT_IDLE;
      stored <= '0;
      write_record <= '0;
      read_record <= '0;
      prefer_write <= 1'b0;
      reading <= 1'b0;
      port_ce <= 1'b0;
      word_valid_q1 <= 1'b0;
      word_valid_q2 <= 1'b0;
    end else begin
      port_ce <= start_read || start_write || phase != PORT_IDLE;
      word_valid_q1 <= start_read || phase == PORT_READ_HIGH;
      word_valid_q2 <= word_valid_q1;

      case (phase)
        PORT_WRITE_HIGH: begin
          phase <= PORT_IDLE;
          write_record <= write_record + 7'd1;
        end
        PORT_READ_HIGH: begin
          phase <= PORT_IDLE;
          read_record <= read_record + 7'd1;
        end
        default: begin
          if (start_write) begin
            phase <= PORT_WRITE_HIGH;
            prefer_write <= 1'b0;
          end else if (start_read) begin
            phase <= PORT_READ_HIGH;
            prefer_write <= 1'b1;
          end
        end
      endcase

      stored <= stored + 8'(start_write) - 8'(start_read);

      if (start_read) begin
        reading <= 1'b1;
      end else if (out_push && !bypass) begin
        reading <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    port_we <= start_write || phase == PORT_WRITE_HIGH;
    if (phase == PORT_IDLE) begin
      port_addr <= start_write ? {write_record, 1'b0} : {read_record, 1'b0};
      port_wd <= in_data[63:0];
    end else begin
      port_addr <= (phase == PORT_WRITE_HIGH) ? {write_record, 1'b1} : {read_record, 1'b1};
      port_wd <= in_data[127:64];
    end
    word_high_q1 <= phase == PORT_READ_HIGH;
    word_high_q2 <= word_high_q1;
    word_q <= port_rd;
  end

  // read data is captured at once, then joined with its low word
  logic word_ready;
  logic word_ready_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_ready <= 1'b0;
    end else begin
      word_ready <= word_valid_q2;
    end
    word_ready_high <= word_high_q2;
    if (word_ready && !word_ready_high) begin
      low_word <= word_q;
    end
  end

  assign out_push = bypass || (word_ready && word_ready_high);
  assign out_push_data = bypass ? in_data : {word_q, low_word};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_full <= 1'b0;
    end else if (out_push) begin
      out_full <= 1'b1;
    end else if (out_pop) begin
      out_full <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (out_push) begin
      out_record <= out_push_data;
    end
  end

  ldm_collar_sp #(.WORDS(256), .BITS(64)) u_collar (
    .clk(clk),
    .mbist_mode(mbist_mode),
    .f_ce(port_ce),
    .f_we(port_we),
    .f_addr(port_addr),
    .f_wd(port_wd),
    .b_ce(b_ce),
    .b_we(b_we),
    .b_addr(b_addr),
    .b_wd(b_wd),
    .rd_out(port_rd)
  );

  assign macro_rdata = port_rd;

endmodule
