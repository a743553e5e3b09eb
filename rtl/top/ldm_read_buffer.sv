module ldm_read_buffer (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               mbist_mode,

  // R beats registered at the pins, and room in every queue for the beats that may still come
  input  logic               r_valid,
  output logic               r_room,
  input  logic [7:0]         r_id,
  input  logic [255:0]       r_data,

  // read-return bus
  input  logic [3:0]         engine_rd_ready,
  input  logic [3:0]         restoring,
  input  logic [3:0]         restore_offset,
  output logic               rd_valid,
  output logic [1:0]         rd_engine,
  output logic [5:0]         rd_tag,
  output logic [255:0]       rd_data,
  output logic [9:0]         rest_line_even,
  output logic [9:0]         rest_line_odd,
  output logic [1:0]         rest_mask,
  output logic               rest_swap,
  output logic [3:0]         restore_beat,

  // BIST side of the four collars
  input  logic               b_wen,
  input  logic [6:0]         b_waddr,
  input  logic [63:0]        b_wdata,
  input  logic               b_ren,
  input  logic [6:0]         b_raddr,
  output logic [3:0][63:0]   macro_rdata
);

  logic [3:0][5:0] occupancy;
  logic [3:0][5:0] readable;
  logic [3:0][4:0] write_pointer;
  logic [3:0][4:0] read_pointer;
  logic [3:0][10:0] restore_index;
  logic [3:0]      restoring_q;
  logic [3:0]      offset_q;

  // write side
  logic [1:0]   write_queue;
  logic         accept;
  logic         write_enable_q;
  logic [6:0]   write_address_q;
  logic [255:0] write_data_q;
  logic [5:0]   write_info_q;
  logic [127:0][5:0] beat_info;

  // rready is a register and each beat waits in the pins' register before it is counted, so a beat is
  // allowed only while every queue has room for three
  assign write_queue = r_id[7:6];
  assign accept = r_valid;

  always_comb begin
    r_room = 1'b1;
    for (int e = 0; e < 4; e++) begin
      if (occupancy[e] > 6'd29) begin
        r_room = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable_q <= 1'b0;
    end else begin
      write_enable_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    write_data_q <= r_data;
    if (accept) begin
      write_address_q <= {write_queue, write_pointer[write_queue]};
      write_info_q <= r_id[5:0];
    end
    if (write_enable_q) begin
      beat_info[write_address_q] <= write_info_q;
    end
  end

  // drain choice, restores first. the ready bits come from band registers beside the engines, up to
  // 650 um away, so they enter the one-hot choice last and the rest comes from local registers.
  logic [3:0]      waiting;
  logic [3:0]      eligible;
  logic [3:0]      urgent;
  logic [3:0]      win;
  logic [3:0][3:0] ahead;
  logic [1:0]      last_pick;
  logic [1:0]      pick;
  logic            drain;
  logic            any_urgent;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      waiting[e] = readable[e] != 6'd0;
      // ahead[e][f]: f comes before e in the turn after last_pick
      for (int f = 0; f < 4; f++) begin
        ahead[e][f] = f != e && 2'(2'(f) - last_pick - 2'd1) < 2'(2'(e) - last_pick - 2'd1);
      end
    end
    urgent = waiting & restoring_q & engine_rd_ready;
    any_urgent = urgent != 4'd0;
    eligible = any_urgent ? urgent : waiting & engine_rd_ready;
    for (int e = 0; e < 4; e++) begin
      win[e] = eligible[e] && (eligible & ahead[e]) == 4'd0;
    end
    drain = win != 4'd0;
    pick = {win[3] || win[2], win[3] || win[1]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
      readable <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      restore_index <= '0;
      last_pick <= '0;
      restoring_q <= '0;
    end else begin
      restoring_q <= restoring;
      if (drain) begin
        last_pick <= pick;
      end
      for (int e = 0; e < 4; e++) begin
        occupancy[e] <= occupancy[e] + 6'(accept && write_queue == 2'(e)) - 6'(win[e]);
        readable[e] <= readable[e] + 6'(write_enable_q && write_address_q[6:5] == 2'(e)) - 6'(win[e]);
        if (accept && write_queue == 2'(e)) begin
          write_pointer[e] <= write_pointer[e] + 5'd1;
        end
        if (win[e]) begin
          read_pointer[e] <= read_pointer[e] + 5'd1;
        end
        if (!restoring_q[e]) begin
          restore_index[e] <= '0;
        end else if (win[e]) begin
          restore_index[e] <= restore_index[e] + 11'd1;
        end
      end
    end
  end

  // read pipeline: address, macro read, capture
  logic         read_enable_q;
  logic [6:0]   read_address_q;
  logic         restore_q1;
  logic [10:0]  index_q1;
  logic         offset_q1;
  logic         valid_q2;
  logic [1:0]   engine_q2;
  logic [5:0]   info_q2;
  logic         restore_q2;
  logic [9:0]   even_q2;
  logic [9:0]   odd_q2;
  logic [1:0]   mask_q2;
  logic         swap_q2;
  logic [3:0][63:0] rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_q <= 1'b0;
      valid_q2 <= 1'b0;
      rd_valid <= 1'b0;
      restore_beat <= '0;
    end else begin
      read_enable_q <= drain;
      valid_q2 <= read_enable_q;
      rd_valid <= valid_q2;
      restore_beat <= '0;
      restore_beat[engine_q2] <= valid_q2 && restore_q2;
    end
  end

  // a save area at a 16-byte offset puts half 2j-1 low and half 2j high in beat j
  always_ff @(posedge clk) begin
    offset_q <= restore_offset;
    if (drain) begin
      read_address_q <= {pick, read_pointer[pick]};
      restore_q1 <= restoring_q[pick];
      index_q1 <= restore_index[pick];
      offset_q1 <= offset_q[pick];
    end
    engine_q2 <= read_address_q[6:5];
    info_q2 <= beat_info[read_address_q];
    restore_q2 <= restore_q1;
    even_q2 <= index_q1[9:0];
    odd_q2 <= offset_q1 ? index_q1[9:0] - 10'd1 : index_q1[9:0];
    swap_q2 <= offset_q1;
    if (!offset_q1) begin
      mask_q2 <= 2'b11;
    end else if (index_q1 == 11'd0) begin
      mask_q2 <= 2'b01;
    end else if (index_q1 == 11'd1024) begin
      mask_q2 <= 2'b10;
    end else begin
      mask_q2 <= 2'b11;
    end
    rd_data <= rdata;
    if (valid_q2) begin
      rd_engine <= engine_q2;
      rd_tag <= info_q2;
      rest_line_even <= even_q2;
      rest_line_odd <= odd_q2;
      rest_mask <= mask_q2;
      rest_swap <= swap_q2;
    end
  end

  // four macros side by side, one 256-bit word
  for (genvar m = 0; m < 4; m++) begin : g_macro
    ldm_collar_rf #(.WORDS(128), .BITS(64)) u_collar (
      .clk(clk),
      .mbist_mode(mbist_mode),
      .f_wen(write_enable_q),
      .f_waddr(write_address_q),
      .f_wdata(write_data_q[64*m +: 64]),
      .f_wmask({64{1'b1}}),
      .f_ren(read_enable_q),
      .f_raddr(read_address_q),
      .b_wen(b_wen),
      .b_waddr(b_waddr),
      .b_wdata(b_wdata),
      .b_ren(b_ren),
      .b_raddr(b_raddr),
      .rdata(rdata[m])
    );
  end

  assign macro_rdata = rdata;

endmodule
