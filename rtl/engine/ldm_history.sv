module ldm_history (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                mbist_mode,

  // line writes from the front end, one for each pair
  input  logic [1:0]          line_write,
  input  logic [1:0][7:0]     line_row,
  input  logic [1:0][255:0]   line_data,

  // lane reads: port 0 serves even lines (pair 0), port 1 odd lines (pair 1)
  input  logic [1:0]          read_valid,
  output logic [1:0]          read_ready,
  input  logic [1:0][8:0]     read_line,
  output logic [1:0]          response_valid,
  output logic [1:0][255:0]   response_data,

  // partial line read after a restore
  input  logic                reload,
  input  logic [8:0]          reload_line,
  output logic                reload_valid,
  output logic [255:0]        reload_data,

  // context access, one set for each macro k
  input  logic                context_mode,
  input  logic [3:0]          context_enable,
  input  logic [3:0]          context_write,
  input  logic [3:0][7:0]     context_row,
  input  logic [3:0][127:0]   context_data,
  output logic [3:0][127:0]   read_data,

  // memory BIST side
  input  logic                bist_enable,
  input  logic                bist_write,
  input  logic [7:0]          bist_address,
  input  logic [127:0]        bist_data,
  output logic [3:0][127:0]   bist_read
);

  // macro input registers
  logic [3:0]        sram_enable;
  logic [3:0]        sram_write;
  logic [3:0][7:0]   sram_row;
  logic [3:0][127:0] sram_data;
  logic [1:0]        lane_read;
  logic [1:0]        reload_read;

  assign read_ready = ~line_write & {2{!context_mode}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= '0;
      sram_write <= '0;
      lane_read <= '0;
      reload_read <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (context_mode) begin
          sram_enable[k] <= context_enable[k];
          sram_write[k] <= context_write[k];
        end else begin
          sram_enable[k] <= line_write[k/2] || read_valid[k/2] || (reload && (reload_line[0] == 1'((k/2))));
          sram_write[k] <= line_write[k/2];
        end
      end
      for (int p = 0; p < 2; p++) begin
        lane_read[p] <= !context_mode && !line_write[p] && read_valid[p];
        reload_read[p] <= !context_mode && !line_write[p] && !read_valid[p] && reload && (reload_line[0] == 1'(p));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (context_mode) begin
        sram_row[k] <= context_row[k];
        if (context_write[k]) begin
          sram_data[k] <= context_data[k];
        end
      end else if (line_write[k/2]) begin
        sram_row[k] <= line_row[k/2];
        sram_data[k] <= line_data[k/2][128*(k%2) +: 128];
      end else if (read_valid[k/2]) begin
        sram_row[k] <= read_line[k/2][8:1];
      end else begin
        sram_row[k] <= reload_line[8:1];
      end
    end
  end

  // macros
  logic [3:0][127:0] macro_read;

  for (genvar k = 0; k < 4; k++) begin : g_bank
    ldm_collar_sp #(
      .WORDS(256),
      .BITS(128)
    ) u_collar (
      .clk(clk),
      .mbist_mode(mbist_mode),
      .f_ce(sram_enable[k]),
      .f_we(sram_write[k]),
      .f_addr(sram_row[k]),
      .f_wd(sram_data[k]),
      .b_ce(bist_enable),
      .b_we(bist_write),
      .b_addr(bist_address),
      .b_wd(bist_data),
      .rd_out(macro_read[k])
    );
  end

  assign bist_read = macro_read;

  // read data registers
  logic [3:0] macro_was_read;
  logic [1:0] lane_late;
  logic [1:0] reload_late;
  logic       reload_pair;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_was_read <= '0;
      lane_late <= '0;
      reload_late <= '0;
      response_valid <= '0;
      reload_valid <= 1'b0;
    end else begin
      macro_was_read <= sram_enable & ~sram_write;
      lane_late <= lane_read;
      reload_late <= reload_read;
      response_valid <= lane_late;
      reload_valid <= |reload_late;
    end
  end

  always_ff @(posedge clk) begin
    if (|reload_late) begin
      reload_pair <= reload_late[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (macro_was_read[k]) begin
        read_data[k] <= macro_read[k];
      end
    end
  end

  assign response_data[0] = {read_data[1], read_data[0]};
  assign response_data[1] = {read_data[3], read_data[2]};
  assign reload_data = reload_pair ? {read_data[3], read_data[2]} : {read_data[1], read_data[0]};

endmodule
