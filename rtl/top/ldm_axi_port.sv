module ldm_axi_port (
  input  logic         clk,
  input  logic         port_rst_n,
  input  logic         port_early_rst_n,
  input  logic         core_sync_n,
  output logic         quiesce_hold,

  // core side
  input  logic         aw_valid,
  output logic         aw_ready,
  input  logic [7:0]   aw_id,
  input  logic [39:0]  aw_addr,
  input  logic [7:0]   aw_len,

  input  logic         w_valid,
  output logic         w_ready,
  input  logic [255:0] w_data,
  input  logic [1:0]   w_strb_half,

  input  logic         ar_valid,
  output logic         ar_ready,
  input  logic [7:0]   ar_id,
  input  logic [39:0]  ar_addr,
  input  logic [7:0]   ar_len,

  output logic         r_valid,
  input  logic         r_room,
  output logic [7:0]   r_id,
  output logic [255:0] r_data,

  output logic         b_valid,
  output logic [7:0]   b_id,

  // pins
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [7:0]   m_axi_awid,
  output logic [39:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [255:0] m_axi_wdata,
  output logic [31:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [7:0]   m_axi_bid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   m_axi_bresp,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [7:0]   m_axi_arid,
  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [7:0]   m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   m_axi_rresp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         m_axi_rlast
);

  // quiesce state
  logic       hold;
  logic       active;
  logic [9:0] reads_owed;
  logic       read_finished;
  logic [7:0] writes_owed;

  // write bursts whose W beats are not all sent
  logic [3:0][7:0] burst_len;
  logic [1:0]      burst_head;
  logic [1:0]      burst_tail;
  logic [2:0]      burst_count;
  logic [2:0]      bursts_open;
  logic            w_pin_last;
  logic [7:0]      beat_count;
  logic [2:0]      address_sent;
  logic            burst_open;
  logic            aw_pin_take;
  logic            beat_last;

  logic aw_slice_ready;
  logic w_slice_ready;
  logic ar_slice_ready;
  logic b_slice_valid;

  logic aw_take;
  logic ar_take;
  logic r_take;
  logic b_pop;
  logic w_push;

  logic [255:0] w_push_data;
  logic [1:0]   w_push_strb;
  logic [1:0]   w_pin_strb;

  assign active = hold || !core_sync_n;
  assign quiesce_hold = hold;

  // W beats of a burst go out only after its AW has left the pins
  assign burst_open = address_sent != 3'd0;
  assign aw_pin_take = m_axi_awvalid && m_axi_awready;
  assign beat_last = beat_count == burst_len[burst_head];

  // a burst stays open until its WLAST has left the pins, beats waiting in the W slice included. the pin's
  // handshake is registered before the count, because WREADY arrives late in the cycle
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      w_pin_last <= 1'b0;
    end else begin
      w_pin_last <= m_axi_wvalid && m_axi_wready && m_axi_wlast;
    end
  end

  assign aw_ready = aw_slice_ready && !active && bursts_open != 3'd4 && writes_owed != 8'hFF;
  assign ar_ready = ar_slice_ready && !active && reads_owed != 10'h3FF;
  assign w_ready = w_slice_ready && !active && burst_open;

  assign aw_take = aw_valid && aw_ready;
  assign ar_take = ar_valid && ar_ready;

  // during quiesce the open bursts are finished with empty strobes
  assign w_push = w_slice_ready && burst_open && (active || w_valid);
  assign w_push_data = active ? '0 : w_data;
  assign w_push_strb = active ? '0 : w_strb_half;

  // R beats are registered at the pins before the read-return buffer counts them, because the pins' budget
  // leaves too little of the period for the queue choice; stale returns are absorbed while the core is held
  assign r_take = m_axi_rvalid && m_axi_rready;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= r_take && !active;
    end
    r_id <= m_axi_rid;
    r_data <= m_axi_rdata;
  end

  always_ff @(posedge clk) begin
    m_axi_rready <= port_early_rst_n && (active || r_room);
  end
  assign b_pop = b_slice_valid;
  assign b_valid = b_slice_valid && !active;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      hold <= 1'b1;
      read_finished <= 1'b0;
      reads_owed <= '0;
      writes_owed <= '0;
      burst_head <= '0;
      burst_tail <= '0;
      burst_count <= '0;
      bursts_open <= '0;
      address_sent <= '0;
      beat_count <= '0;
    end else begin
      if (!core_sync_n) begin
        hold <= 1'b1;
      end else if (reads_owed == '0 && !read_finished && writes_owed == '0 && burst_count == '0) begin
        hold <= 1'b0;
      end

      read_finished <= r_take && m_axi_rlast;
      reads_owed <= reads_owed + 10'(ar_take) - 10'(read_finished);
      writes_owed <= writes_owed + 8'(aw_take) - 8'(b_pop);

      if (aw_take) begin
        burst_tail <= burst_tail + 2'd1;
      end
      if (w_push && beat_last) begin
        burst_head <= burst_head + 2'd1;
        beat_count <= '0;
      end else if (w_push) begin
        beat_count <= beat_count + 8'd1;
      end
      burst_count <= burst_count + 3'(aw_take) - 3'(w_push && beat_last);
      bursts_open <= bursts_open + 3'(aw_take) - 3'(w_pin_last);
      address_sent <= address_sent + 3'(aw_pin_take) - 3'(w_push && beat_last);
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      burst_len[burst_tail] <= aw_len;
    end
  end

  // pin register slices
  ldm_reg_slice #(.WIDTH(56), .SKID(1'b0)) u_aw_slice (
    .clk(clk),
    .rst_n(port_rst_n),
    .in_valid(aw_take),
    .in_ready(aw_slice_ready),
    .in_data({aw_id, aw_addr, aw_len}),
    .out_valid(m_axi_awvalid),
    .out_ready(m_axi_awready),
    .out_data({m_axi_awid, m_axi_awaddr, m_axi_awlen})
  );

  // one bit for each strobe half up to the pins
  ldm_reg_slice #(.WIDTH(259)) u_w_slice (
    .clk(clk),
    .rst_n(port_rst_n),
    .in_valid(w_push),
    .in_ready(w_slice_ready),
    .in_data({w_push_data, w_push_strb, w_push && beat_last}),
    .out_valid(m_axi_wvalid),
    .out_ready(m_axi_wready),
    .out_data({m_axi_wdata, w_pin_strb, m_axi_wlast})
  );

  assign m_axi_wstrb = {{16{w_pin_strb[1]}}, {16{w_pin_strb[0]}}};

  ldm_reg_slice #(.WIDTH(56)) u_ar_slice (
    .clk(clk),
    .rst_n(port_rst_n),
    .in_valid(ar_take),
    .in_ready(ar_slice_ready),
    .in_data({ar_id, ar_addr, ar_len}),
    .out_valid(m_axi_arvalid),
    .out_ready(m_axi_arready),
    .out_data({m_axi_arid, m_axi_araddr, m_axi_arlen})
  );

  ldm_port_slice #(.WIDTH(8)) u_b_slice (
    .clk(clk),
    .rst_n(port_rst_n),
    .early_rst_n(port_early_rst_n),
    .in_valid(m_axi_bvalid),
    .in_ready(m_axi_bready),
    .in_data(m_axi_bid),
    .out_valid(b_slice_valid),
    .out_ready(1'b1),
    .out_data(b_id)
  );

  assign m_axi_awsize = 3'b101;
  assign m_axi_awburst = 2'b01;
  assign m_axi_arsize = 3'b101;
  assign m_axi_arburst = 2'b01;

endmodule
