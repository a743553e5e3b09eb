module ldm_context (
  input  logic              clk,
  input  logic              rst_n,

  // switch state
  input  logic              switching,
  input  logic              save_expected,
  input  logic              clear_start,
  output logic              clear_done,

  // save commands
  input  logic              cx_save_valid,
  output logic              cx_save_ready,
  input  logic [9:0]        cx_save_line_even,
  input  logic [9:0]        cx_save_line_odd,
  input  logic [1:0]        cx_save_mask,
  input  logic              cx_save_swap,
  input  logic              cx_save_last,

  // restore beats
  input  logic              restore_valid,
  output logic              restore_ready,
  input  logic [255:0]      restore_data,
  input  logic [9:0]        restore_line_even,
  input  logic [9:0]        restore_line_odd,
  input  logic              restore_swap,
  input  logic [7:0]        restore_even_macros,
  input  logic [7:0]        restore_odd_macros,

  // macros: 0 to 3 history k, 4 to 7 slice k
  output logic [7:0]        sram_enable,
  output logic [7:0]        sram_write,
  output logic [7:0][7:0]   sram_row,
  output logic [7:0][127:0] sram_data,
  input  logic [7:0][127:0] read_data,

  // slice write-backs
  input  logic              writeback_valid,
  output logic              writeback_ready,
  input  logic [255:0]      writeback_data,
  input  logic              writeback_last,

  output logic              mw_valid,
  input  logic              mw_ready,
  output logic [255:0]      mw_data,
  output logic [31:0]       mw_strb,
  output logic              mw_last,

  output logic              idle
);

  localparam int DEPTH = 7;

  // save command register
  logic       command_valid;
  logic [9:0] command_line_even;
  logic [9:0] command_line_odd;
  logic [1:0] command_mask;
  logic       command_swap;
  logic       command_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= cx_save_valid && cx_save_ready;
    end
  end

  always_ff @(posedge clk) begin
    command_line_even <= cx_save_line_even;
    command_line_odd <= cx_save_line_odd;
    command_mask <= cx_save_mask;
    command_swap <= cx_save_swap;
    command_last <= cx_save_last;
  end

  // macro of an even or odd half of a line
  function automatic logic [2:0] even_macro(input logic [9:0] line);
    return {line[9], line[0], 1'b0};
  endfunction

  function automatic logic [2:0] odd_macro(input logic [9:0] line);
    return {line[9], line[0], 1'b1};
  endfunction

  // clear, after the last save read when a stream is saved
  logic       clear_wait;
  logic       clear_active;
  logic [7:0] clear_row;
  logic       save_finished;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_wait <= 1'b0;
      clear_active <= 1'b0;
      clear_row <= '0;
      clear_done <= 1'b0;
      save_finished <= 1'b0;
    end else begin
      if (!switching) begin
        save_finished <= 1'b0;
      end else if (command_valid && command_last) begin
        save_finished <= 1'b1;
      end
      if (clear_start) begin
        clear_wait <= 1'b1;
        clear_done <= 1'b0;
      end else if (clear_wait && (!save_expected || save_finished)) begin
        clear_wait <= 1'b0;
        clear_active <= 1'b1;
        clear_row <= '0;
      end else if (clear_active) begin
        clear_row <= clear_row + 8'd1;
        if (clear_row == 8'd255) begin
          clear_active <= 1'b0;
          clear_done <= 1'b1;
        end
      end else if (!switching) begin
        clear_done <= 1'b0;
      end
    end
  end

  // macro requests: a save read goes first, a restore write that meets it waits
  logic [7:0] save_even;
  logic [7:0] save_odd;
  logic [7:0] restore_even;
  logic [7:0] restore_odd;
  logic       restore_go;
  logic [127:0] restore_even_data;
  logic [127:0] restore_odd_data;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      save_even[m] = command_valid && command_mask[0] && (even_macro(command_line_even) == 3'(m));
      save_odd[m] = command_valid && command_mask[1] && (odd_macro(command_line_odd) == 3'(m));
      restore_even[m] = restore_valid && restore_even_macros[m];
      restore_odd[m] = restore_valid && restore_odd_macros[m];
    end
  end

  assign restore_go = restore_valid && !clear_wait && !clear_active
    && (((save_even | save_odd) & (restore_even | restore_odd)) == 8'd0);
  assign restore_ready = restore_go;
  assign restore_even_data = restore_swap ? restore_data[255:128] : restore_data[127:0];
  assign restore_odd_data = restore_swap ? restore_data[127:0] : restore_data[255:128];

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      sram_enable[m] = clear_active || save_even[m] || save_odd[m]
        || (restore_go && (restore_even[m] || restore_odd[m]));
      sram_write[m] = clear_active || (restore_go && (restore_even[m] || restore_odd[m]));
      sram_data[m] = '0;
      sram_row[m] = clear_row;
      if (save_even[m]) begin
        sram_row[m] = command_line_even[8:1];
      end else if (save_odd[m]) begin
        sram_row[m] = command_line_odd[8:1];
      end else if (restore_even[m]) begin
        sram_row[m] = restore_line_even[8:1];
        sram_data[m] = restore_even_data;
      end else if (restore_odd[m]) begin
        sram_row[m] = restore_line_odd[8:1];
        sram_data[m] = restore_odd_data;
      end
      if (clear_active) begin
        sram_row[m] = clear_row;
        sram_data[m] = '0;
      end
    end
  end

  // save read pipeline
  typedef struct packed {
    logic [2:0] even;
    logic [2:0] odd;
    logic [1:0] mask;
    logic       swap;
    logic       last;
  } save_t;

  save_t save1;
  save_t save2;
  save_t save3;
  logic  save1_valid;
  logic  save2_valid;
  logic  save3_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      save1_valid <= 1'b0;
      save2_valid <= 1'b0;
      save3_valid <= 1'b0;
    end else begin
      save1_valid <= command_valid;
      save2_valid <= save1_valid;
      save3_valid <= save2_valid;
    end
  end

  always_ff @(posedge clk) begin
    save1.even <= even_macro(command_line_even);
    save1.odd <= odd_macro(command_line_odd);
    save1.mask <= command_mask;
    save1.swap <= command_swap;
    save1.last <= command_last;
    save2 <= save1;
    save3 <= save2;
  end

  logic [127:0] save_even_data;
  logic [127:0] save_odd_data;
  logic [258:0] save_word;
  logic [258:0] writeback_word;

  assign save_even_data = read_data[save3.even];
  assign save_odd_data = read_data[save3.odd];
  assign save_word = save3.swap
    ? {save3.last, save3.mask[0], save3.mask[1], save_even_data, save_odd_data}
    : {save3.last, save3.mask[1], save3.mask[0], save_odd_data, save_even_data};
  assign writeback_word = {writeback_last, 2'b11, writeback_data};

  // write data queue
  // A save command is taken only with room for its beat, so save data never waits.
  logic [258:0] head_word;
  logic         head_valid;
  logic [2:0]   count;
  logic         head_ready;
  logic [3:0]   committed;

  assign writeback_ready = !switching && !save3_valid && (count < 3'(DEPTH));

  ldm_fifo #(
    .WIDTH(259),
    .DEPTH(DEPTH)
  ) u_writes (
    .clk(clk),
    .rst_n(rst_n),
    .push(save3_valid || (writeback_valid && writeback_ready)),
    .push_data(save3_valid ? save_word : writeback_word),
    .pop(head_valid && head_ready),
    .head_data(head_word),
    .head_valid(head_valid),
    .count(count)
  );

  assign committed = 4'(count) + 4'(command_valid) + 4'(save1_valid) + 4'(save2_valid)
    + 4'(save3_valid) + 4'(cx_save_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cx_save_ready <= 1'b0;
    end else begin
      cx_save_ready <= switching && (committed < 4'(DEPTH));
    end
  end

  logic [258:0] port_word;

  ldm_skid_out #(
    .WIDTH(259)
  ) u_port (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(head_valid),
    .in_ready(head_ready),
    .in_data(head_word),
    .port_valid(mw_valid),
    .port_ready(mw_ready),
    .port_data(port_word)
  );

  assign mw_last = port_word[258];
  assign mw_strb = {{16{port_word[257]}}, {16{port_word[256]}}};
  assign mw_data = port_word[255:0];

  assign idle = !command_valid && !save1_valid && !save2_valid && !save3_valid && !head_valid && !mw_valid;

endmodule
