module ldm_record_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mbist_mode,

  // the record stays on in_data until it is taken
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [76:0]  in_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [76:0]  out_data,

  // BIST side of the collar
  input  logic         b_ce,
  input  logic         b_we,
  input  logic [7:0]   b_addr,
  input  logic [63:0]  b_wd,
  output logic [63:0]  macro_rdata
);

  // a record is two words, written and read on consecutive cycles of the single port. the record comes without
  // its zero bits 71 and 127:78, and the words keep the record's layout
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

  // one output record, loaded straight from the macro, low word first
  logic         out_full;
  logic [76:0]  out_record;
  logic         reading;
  logic         out_pop;
  logic         out_push;

  assign out_valid = out_full;
  assign out_data = out_record;
  assign out_pop = out_full && out_ready;

  // choice of the next port operation, every record passing through the macro
  logic start_read;
  logic start_write;
  logic read_wanted;
  logic write_wanted;

  assign read_wanted = stored != 8'd0 && !reading && !out_full;
  assign write_wanted = in_valid && stored != 8'd128;
  assign start_read = phase == PORT_IDLE && read_wanted && (!write_wanted || !prefer_write);
  assign start_write = phase == PORT_IDLE && write_wanted && !start_read;
  assign in_ready = phase == PORT_WRITE_HIGH;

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
      end else if (out_push) begin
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
      port_wd <= {50'd0, in_data[76:71], 1'b0, in_data[70:64]};
    end
    word_high_q1 <= phase == PORT_READ_HIGH;
    word_high_q2 <= word_high_q1;
  end

  // no read starts while the output register is full, so both words go into it as they arrive
  assign out_push = word_valid_q2 && word_high_q2;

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
    if (word_valid_q2 && !word_high_q2) begin
      out_record[63:0] <= port_rd;
    end
    if (word_valid_q2 && word_high_q2) begin
      out_record[76:64] <= {port_rd[13:8], port_rd[6:0]};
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
