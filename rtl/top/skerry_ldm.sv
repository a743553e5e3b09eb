module skerry_ldm (
  input  logic         clk,
  input  logic         lite_clk,
  input  logic         rst_n,
  input  logic         lite_rst_n,

  // input streams
  input  logic         in0_valid,
  output logic         in0_ready,
  input  logic [63:0]  in0_data,
  input  logic [7:0]   in0_keep,
  input  logic [5:0]   in0_sid,
  input  logic         in0_last,
  input  logic         in1_valid,
  output logic         in1_ready,
  input  logic [63:0]  in1_data,
  input  logic [7:0]   in1_keep,
  input  logic [5:0]   in1_sid,
  input  logic         in1_last,
  input  logic         in2_valid,
  output logic         in2_ready,
  input  logic [63:0]  in2_data,
  input  logic [7:0]   in2_keep,
  input  logic [5:0]   in2_sid,
  input  logic         in2_last,
  input  logic         in3_valid,
  output logic         in3_ready,
  input  logic [63:0]  in3_data,
  input  logic [7:0]   in3_keep,
  input  logic [5:0]   in3_sid,
  input  logic         in3_last,

  // match records
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [127:0] rec_data,

  // memory port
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
  input  logic [1:0]   m_axi_bresp,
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
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  // control
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [11:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

  // test
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [71:0]  scan_out,
  input  logic         mbist_mode,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic [48:0]  mbist_fail
);

  localparam int UNIT_PORTS = 0;
  localparam int UNIT_BAND = 1;
  localparam int UNIT_SCHEDULER = 2;
  localparam int UNIT_BUFFER = 3;
  localparam int UNIT_MOVER = 4;
  localparam int UNIT_TABLE = 5;
  localparam int UNIT_ORDER = 6;
  localparam int UNIT_CONTROL = 7;
  localparam int UNIT_BIST = 8;
  localparam int UNITS = 9;

  // resets
  logic             core_sync_n;
  logic             lite_sync_n;
  logic             port_rst_n;
  logic             port_early_rst_n;
  logic             core_early_rst_n;
  logic             core_up;
  logic             quiesce_hold;
  logic [3:0]       engine_rst_n;
  logic [UNITS-1:0] unit_rst_n;

  ldm_reset_tree #(.UNITS(UNITS)) u_reset_tree (
    .clk(clk),
    .rst_n(rst_n),
    .lite_sync_n(lite_sync_n),
    .quiesce_hold(quiesce_hold),
    .core_sync_n(core_sync_n),
    .core_up(core_up),
    .port_rst_n(port_rst_n),
    .port_early_rst_n(port_early_rst_n),
    .core_early_rst_n(core_early_rst_n),
    .engine_rst_n(engine_rst_n),
    .unit_rst_n(unit_rst_n)
  );

  // input ports, gathered per engine
  logic [3:0]        port_valid;
  logic [3:0]        port_ready;
  logic [3:0][78:0]  port_payload;

  assign port_valid = {in3_valid, in2_valid, in1_valid, in0_valid};
  assign port_payload[0] = {in0_data, in0_keep, in0_sid, in0_last};
  assign port_payload[1] = {in1_data, in1_keep, in1_sid, in1_last};
  assign port_payload[2] = {in2_data, in2_keep, in2_sid, in2_last};
  assign port_payload[3] = {in3_data, in3_keep, in3_sid, in3_last};

  assign in0_ready = port_ready[0];
  assign in1_ready = port_ready[1];
  assign in2_ready = port_ready[2];
  assign in3_ready = port_ready[3];

  // engine-side signals
  logic [3:0]         in_valid;
  logic [3:0]         in_ready;
  logic [3:0][63:0]   in_data;
  logic [3:0][7:0]    in_keep;
  logic [3:0][5:0]    in_sid;
  logic [3:0]         in_last;

  logic [3:0]         mq_valid;
  logic [3:0]         mq_ready;
  logic [3:0]         mq_write;
  logic [3:0][39:0]   mq_addr;
  logic [3:0][1:0]    mq_beats;
  logic [3:0][5:0]    mq_tag;
  logic [3:0]         mw_valid;
  logic [3:0]         mw_ready;
  logic [3:0][255:0]  mw_data;
  logic [3:0][31:0]   mw_strb;
  logic [3:0]         engine_rd_ready;
  logic [3:0]         rec_engine_valid;
  logic [3:0]         rec_engine_ready;
  logic [3:0][127:0]  rec_engine_data;

  logic [3:0]         cx_req_valid;
  logic [3:0]         cx_req_ready;
  logic [3:0]         cx_req_save;
  logic [3:0][5:0]    cx_req_old_sid;
  logic [3:0][31:0]   cx_req_old_pos;
  logic [3:0][31:0]   cx_req_old_hash;
  logic [3:0]         cx_req_load;
  logic [3:0][5:0]    cx_req_new_sid;
  logic [3:0]         cx_busy;
  logic [3:0]         cx_release;
  logic [3:0]         cx_save_valid;
  logic [3:0]         cx_save_ready;
  logic [3:0][9:0]    cx_save_line_even;
  logic [3:0][9:0]    cx_save_line_odd;
  logic [3:0][1:0]    cx_save_mask;
  logic [3:0]         cx_save_swap;
  logic [3:0]         cx_save_last;
  logic [3:0]         cx_clear;
  logic [3:0]         cx_done;
  logic [3:0][31:0]   cx_pos;
  logic [3:0][31:0]   cx_hash;
  logic [3:0][39:0]   cx_data_addr;
  logic [3:0][39:0]   cx_table_addr;
  logic [3:0][4:0]    cx_table_bits;
  logic [3:0][31:0]   cx_distance;
  logic [3:0]         cx_discard;

  logic [3:0]         engine_mbist_start;
  logic [3:0]         engine_mbist_done;
  logic [3:0][9:0]    engine_mbist_fail;

  // read-return bus, broadcast. the engines count their beats by tag and leave rd_last unread, so it is tied low
  logic               rd_valid;
  logic [1:0]         rd_engine;
  logic [5:0]         rd_tag;
  logic [255:0]       rd_data;
  logic [9:0]         rest_line_even;
  logic [9:0]         rest_line_odd;
  logic [1:0]         rest_mask;
  logic               rest_swap;

  // configuration
  logic [31:0]        cfg_anchor_mask;
  logic [6:0]         cfg_min_match;
  logic [31:0]        core_anchor_mask;
  logic [6:0]         core_min_match;
  logic [3:0][31:0]   band_anchor_mask;
  logic [3:0][6:0]    band_min_match;

  // the configuration enters the core domain beside the control registers, then a copy beside each engine
  always_ff @(posedge clk) begin
    core_anchor_mask <= cfg_anchor_mask;
    core_min_match <= cfg_min_match;
  end

  // band: per-engine slices
  logic [3:0]         band_mq_valid;
  logic [3:0]         band_mq_ready;
  logic [3:0][48:0]   band_mq_data;
  logic [3:0]         band_rec_valid;
  logic [3:0]         band_rec_ready;
  logic [3:0][76:0]   band_rec_data;
  logic [3:0]         band_busy;
  logic [3:0]         record_taken;

  // packet starts of disabled streams
  logic [3:0]         packet_first;
  logic [3:0]         packet_dropped;
  logic [63:0]        stream_enabled;

  // packet starts in stream order
  logic [3:0]         packet_start;
  logic [3:0][5:0]    packet_sid;
  logic [3:0]         packet_fence;
  logic [3:0]         port_fence;
  logic [3:0]         mover_release;
  logic [3:0]         claim_wait;
  logic [3:0]         claim_done;

  // read-return stage beside u_engine1 and u_engine2. u_engine0 and u_engine3 sit beside the
  // buffer's capture register and take the bus from it.
  logic [3:0]         band_rd_valid;
  logic [3:0][5:0]    band_rd_tag;
  logic [3:0][255:0]  band_rd_data;
  logic [3:0][22:0]   band_rest;
  logic [3:0]         band_rd_ready;
  logic [3:0]         restore_beat;
  logic [3:0]         restore_delivered;

  // band: write data, one bit for each strobe half (the engine drives a half from one mask bit)
  logic [3:0]         mw_ready_next;
  logic [3:0][257:0]  mw_beat;

  // anchors dropped by the engines
  logic [3:0]         cx_anchor_drop;
  logic [3:0]         band_anchor_drop;

  for (genvar e = 0; e < 4; e++) begin : g_band
    // no input is taken while the core is in reset
    logic        taken;
    logic [5:0]  taken_sid;
    logic        taken_last;

    ldm_in_port u_in_port (
      .clk(clk),
      .rst_n(unit_rst_n[UNIT_PORTS]),
      .early_rst_n(core_early_rst_n),
      .scan_en(scan_en),
      .in_valid(port_valid[e]),
      .in_ready(port_ready[e]),
      .in_data(port_payload[e]),
      .out_valid(in_valid[e]),
      .out_ready(in_ready[e]),
      .out_data({in_data[e], in_keep[e], in_sid[e], in_last[e]}),
      .out_fence(port_fence[e]),
      .taken(taken),
      .taken_sid(taken_sid),
      .taken_last(taken_last),
      .taken_fence(packet_fence[e])
    );

    assign packet_start[e] = taken && packet_first[e];
    assign packet_sid[e] = taken_sid;

    // cx_release goes with each beat as its fence, and between beats it carries the mover's release
    assign cx_release[e] = in_valid[e] ? port_fence[e] : mover_release[e];

    always_ff @(posedge clk) begin
      if (!unit_rst_n[UNIT_PORTS]) begin
        packet_first[e] <= 1'b1;
        packet_dropped[e] <= 1'b0;
      end else begin
        if (taken) begin
          packet_first[e] <= taken_last;
        end
        packet_dropped[e] <= taken && packet_first[e] && !stream_enabled[taken_sid];
      end
    end

    always_ff @(posedge clk) begin
      band_anchor_mask[e] <= core_anchor_mask;
      band_min_match[e] <= core_min_match;
    end

    ldm_reg_slice #(.WIDTH(49), .SKID(1'b0)) u_mq_slice (
      .clk(clk),
      .rst_n(unit_rst_n[UNIT_BAND]),
      .in_valid(mq_valid[e]),
      .in_ready(mq_ready[e]),
      .in_data({mq_write[e], mq_addr[e], mq_beats[e], mq_tag[e]}),
      .out_valid(band_mq_valid[e]),
      .out_ready(band_mq_ready[e]),
      .out_data(band_mq_data[e])
    );

    // a record's bits 71 and 127:78 are zero by the record format, so only its fields travel to the port
    ldm_reg_slice #(.WIDTH(77), .SKID(1'b0)) u_rec_slice (
      .clk(clk),
      .rst_n(unit_rst_n[UNIT_BAND]),
      .in_valid(rec_engine_valid[e]),
      .in_ready(rec_engine_ready[e]),
      .in_data({rec_engine_data[e][77:72], rec_engine_data[e][70:0]}),
      .out_valid(band_rec_valid[e]),
      .out_ready(band_rec_ready[e]),
      .out_data(band_rec_data[e])
    );

    assign record_taken[e] = rec_engine_valid[e] && rec_engine_ready[e];

    assign mw_beat[e] = {mw_data[e], mw_strb[e][16], mw_strb[e][0]};

    always_ff @(posedge clk) begin
      if (!unit_rst_n[UNIT_BAND]) begin
        band_busy[e] <= 1'b1;
        mw_ready[e] <= 1'b0;
        band_rd_ready[e] <= 1'b0;
        band_anchor_drop[e] <= 1'b0;
      end else begin
        band_busy[e] <= cx_busy[e];
        mw_ready[e] <= mw_ready_next[e];
        band_rd_ready[e] <= engine_rd_ready[e];
        band_anchor_drop[e] <= cx_anchor_drop[e];
      end
    end

    // a restore beat counts as delivered once it leaves the top, so cx_done never overtakes it
    if (e == 1 || e == 2) begin : g_rd_stage
      always_ff @(posedge clk) begin
        if (!unit_rst_n[UNIT_BAND]) begin
          band_rd_valid[e] <= 1'b0;
          restore_delivered[e] <= 1'b0;
        end else begin
          band_rd_valid[e] <= rd_valid && rd_engine == 2'(e);
          restore_delivered[e] <= restore_beat[e];
        end
      end

      always_ff @(posedge clk) begin
        if (rd_valid && rd_engine == 2'(e)) begin
          band_rd_tag[e] <= rd_tag;
          band_rd_data[e] <= rd_data;
          band_rest[e] <= {rest_line_even, rest_line_odd, rest_mask, rest_swap};
        end
      end
    end else begin : g_rd_direct
      assign restore_delivered[e] = restore_beat[e];
      assign band_rd_valid[e] = rd_valid && rd_engine == 2'(e);
      assign band_rd_tag[e] = rd_tag;
      assign band_rd_data[e] = rd_data;
      assign band_rest[e] = {rest_line_even, rest_line_odd, rest_mask, rest_swap};
    end
  end

  // band: merged request and record buses
  logic         req_valid;
  logic         req_ready;
  logic [1:0]   req_engine;
  logic [48:0]  req_data;
  logic         merged_rec_valid;
  logic         merged_rec_ready;
  logic [1:0]   merged_rec_engine;
  logic [76:0]  merged_rec_data;

  ldm_band_merge #(.WIDTH(49), .SKID(1'b0)) u_request_merge (
    .clk(clk),
    .rst_n(unit_rst_n[UNIT_BAND]),
    .in_valid(band_mq_valid),
    .in_ready(band_mq_ready),
    .in_data(band_mq_data),
    .out_valid(req_valid),
    .out_ready(req_ready),
    .out_source(req_engine),
    .out_data(req_data)
  );

  ldm_band_merge #(.WIDTH(77), .SKID(1'b0)) u_record_merge (
    .clk(clk),
    .rst_n(unit_rst_n[UNIT_BAND]),
    .in_valid(band_rec_valid),
    .in_ready(band_rec_ready),
    .in_data(band_rec_data),
    .out_valid(merged_rec_valid),
    .out_ready(merged_rec_ready),
    .out_source(merged_rec_engine),
    .out_data(merged_rec_data)
  );

  // memory port
  logic         port_aw_valid;
  logic         port_aw_ready;
  logic [7:0]   port_aw_id;
  logic [39:0]  port_aw_addr;
  logic [7:0]   port_aw_len;
  logic         port_w_valid;
  logic         port_w_ready;
  logic [255:0] port_w_data;
  logic [1:0]   port_w_strb;
  logic         port_ar_valid;
  logic         port_ar_ready;
  logic [7:0]   port_ar_id;
  logic [39:0]  port_ar_addr;
  logic [7:0]   port_ar_len;
  logic         port_r_valid;
  logic         port_r_room;
  logic [7:0]   port_r_id;
  logic [255:0] port_r_data;
  logic         port_b_valid;
  logic [7:0]   port_b_id;

  ldm_axi_port u_axi_port (
    .clk(clk),
    .port_rst_n(port_rst_n),
    .port_early_rst_n(port_early_rst_n),
    .core_sync_n(core_sync_n),
    .quiesce_hold(quiesce_hold),
    .aw_valid(port_aw_valid),
    .aw_ready(port_aw_ready),
    .aw_id(port_aw_id),
    .aw_addr(port_aw_addr),
    .aw_len(port_aw_len),
    .w_valid(port_w_valid),
    .w_ready(port_w_ready),
    .w_data(port_w_data),
    .w_strb_half(port_w_strb),
    .ar_valid(port_ar_valid),
    .ar_ready(port_ar_ready),
    .ar_id(port_ar_id),
    .ar_addr(port_ar_addr),
    .ar_len(port_ar_len),
    .r_valid(port_r_valid),
    .r_room(port_r_room),
    .r_id(port_r_id),
    .r_data(port_r_data),
    .b_valid(port_b_valid),
    .b_id(port_b_id),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_awid(m_axi_awid),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_bid(m_axi_bid),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast)
  );

  // stream scheduler
  logic         save_valid;
  logic         save_ready;
  logic [1:0]   save_engine;
  logic [39:0]  save_addr;
  logic [7:0]   save_len;
  logic         load_valid;
  logic         load_ready;
  logic [1:0]   load_engine;
  logic [39:0]  load_addr;
  logic [7:0]   load_len;
  logic [3:0]   save_beat;
  logic [3:0]   save_response;

  ldm_scheduler u_scheduler (
    .clk(clk),
    .rst_n(unit_rst_n[UNIT_SCHEDULER]),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_engine(req_engine),
    .req_write(req_data[48]),
    .req_addr(req_data[47:8]),
    .req_beats(req_data[7:6]),
    .req_tag(req_data[5:0]),
    .save_valid(save_valid),
    .save_ready(save_ready),
    .save_engine(save_engine),
    .save_addr(save_addr),
    .save_len(save_len),
    .load_valid(load_valid),
    .load_ready(load_ready),
    .load_engine(load_engine),
    .load_addr(load_addr),
    .load_len(load_len),
    .mw_valid(mw_valid),
    .mw_ready_next(mw_ready_next),
    .mw_data(mw_beat),
    .aw_valid(port_aw_valid),
    .aw_ready(port_aw_ready),
    .aw_id(port_aw_id),
    .aw_addr(port_aw_addr),
    .aw_len(port_aw_len),
    .w_valid(port_w_valid),
    .w_ready(port_w_ready),
    .w_data(port_w_data),
    .w_strb_half(port_w_strb),
    .ar_valid(port_ar_valid),
    .ar_ready(port_ar_ready),
    .ar_id(port_ar_id),
    .ar_addr(port_ar_addr),
    .ar_len(port_ar_len),
    .b_valid(port_b_valid),
    .b_id(port_b_id),
    .save_beat(save_beat),
    .save_response(save_response)
  );

  // read-return buffer
  logic [3:0]         restoring;
  logic [3:0]         restore_offset;
  logic               return_b_wen;
  logic [6:0]         return_b_waddr;
  logic [63:0]        return_b_wdata;
  logic               return_b_ren;
  logic [6:0]         return_b_raddr;
  logic [3:0][63:0]   return_rdata;

  ldm_read_buffer u_read_buffer (
    .clk(clk),
    .rst_n(unit_rst_n[UNIT_BUFFER]),
    .mbist_mode(mbist_mode),
    .r_valid(port_r_valid),
    .r_room(port_r_room),
    .r_id(port_r_id),
    .r_data(port_r_data),
    .engine_rd_ready(band_rd_ready),
    .restoring(restoring),
    .restore_offset(restore_offset),
    .rd_valid(rd_valid),
    .rd_engine(rd_engine),
    .rd_tag(rd_tag),
    .rd_data(rd_data),
    .rest_line_even(rest_line_even),
    .rest_line_odd(rest_line_odd),
    .rest_mask(rest_mask),
    .rest_swap(rest_swap),
    .restore_beat(restore_beat),
    .b_wen(return_b_wen),
    .b_waddr(return_b_waddr),
    .b_wdata(return_b_wdata),
    .b_ren(return_b_ren),
    .b_raddr(return_b_raddr),
    .macro_rdata(return_rdata)
  );

  // stream context table
  logic               cmd_pending;
  logic [1:0]         cmd_op;
  logic [5:0]         cmd_sid;
  logic [39:0]        stage_data_addr;
  logic [39:4]        stage_save_addr;
  logic [39:6]        stage_table_addr;
  logic [4:0]         stage_table_bits;
  logic [31:0]        stage_distance;
  logic               cmd_done;
  logic               cmd_refused;
  logic [39:0]        back_data_addr;
  logic [39:4]        back_save_addr;
  logic [39:6]        back_table_addr;
  logic [4:0]         back_table_bits;
  logic [31:0]        back_distance;
  logic [7:1]         back_status;
  logic [31:0]        back_position;
  logic [31:0]        back_hash;
  logic               table_read_valid;
  logic               table_read_ready;
  logic [5:0]         table_read_sid;
  logic [2:0]         table_read_tag;
  logic               entry_valid;
  logic [2:0]         entry_tag;
  logic [39:0]        entry_data_addr;
  logic [39:4]        entry_save_addr;
  logic [39:6]        entry_table_addr;
  logic [4:0]         entry_table_bits;
  logic [31:0]        entry_distance;
  logic [31:0]        entry_position;
  logic [31:0]        entry_hash;
  logic               op_valid;
  logic [1:0]         op_kind;
  logic [5:0]         op_sid;
  logic [1:0]         op_engine;
  logic [31:0]        op_position;
  logic [31:0]        op_hash;
  logic               result_valid;
  logic [1:0]         result_engine;
  logic               result_grant;
  logic               result_disabled;
  logic [1:0]         result_state;
  logic [1:0]         result_owner;
  logic               result_first_use;
  logic               save_busy;
  logic               table_b_ce;
  logic               table_b_we;
  logic [5:0]         table_b_addr;
  logic [255:0]       table_b_wd;
  logic [255:0]       table_rd_out;

  ldm_stream_table u_stream_table (
    .clk(clk),
    .rst_n(unit_rst_n[UNIT_TABLE]),
    .mbist_mode(mbist_mode),
    .cmd_pending_lite(cmd_pending),
    .cmd_op_lite(cmd_op),
    .cmd_sid_lite(cmd_sid),
    .stage_data_addr_lite(stage_data_addr),
    .stage_save_addr_lite(stage_save_addr),
    .stage_table_addr_lite(stage_table_addr),
    .stage_table_bits_lite(stage_table_bits),
    .stage_distance_lite(stage_distance),
    .cmd_done(cmd_done),
    .cmd_refused(cmd_refused),
    .back_data_addr(back_data_addr),
    .back_save_addr(back_save_addr),
    .back_table_addr(back_table_addr),
    .back_table_bits(back_table_bits),
    .back_distance(back_distance),
    .back_status(back_status),
    .back_position(back_position),
    .back_hash(back_hash),
    .read_valid(table_read_valid),
    .read_ready(table_read_ready),
    .read_sid(table_read_sid),
    .read_tag(table_read_tag),
    .entry_valid(entry_valid),
    .entry_tag(entry_tag),
    .entry_data_addr(entry_data_addr),
    .entry_save_addr(entry_save_addr),
    .entry_table_addr(entry_table_addr),
    .entry_table_bits(entry_table_bits),
    .entry_distance(entry_distance),
    .entry_position(entry_position),
    .entry_hash(entry_hash),
    .op_valid(op_valid),
    .op_kind(op_kind),
    .op_sid(op_sid),
    .op_engine(op_engine),
    .op_position(op_position),
    .op_hash(op_hash),
    .result_valid(result_valid),
    .result_engine(result_engine),
    .result_grant(result_grant),
    .result_disabled(result_disabled),
    .result_state(result_state),
    .result_owner(result_owner),
    .result_first_use(result_first_use),
    .save_busy(save_busy),
    .enabled(stream_enabled),
    .b_ce(table_b_ce),
    .b_we(table_b_we),
    .b_addr(table_b_addr),
    .b_wd(table_b_wd),
    .macro_rdata(table_rd_out)
  );

  ldm_stream_order u_stream_order (
    .clk(clk),
    .rst_n(unit_rst_n[UNIT_PORTS]),
    .start(packet_start),
    .start_sid(packet_sid),
    .enabled(stream_enabled),
    .fence(packet_fence),
    .claim_done(claim_done),
    .claim_wait(claim_wait)
  );

  // context mover
  logic [3:0]       records_empty;
  logic [3:0]       engine_drained;
  logic [3:0]       switching;
  logic [3:0]       resident_valid;
  logic [3:0][5:0]  resident_sid;

  assign engine_drained = records_empty & ~band_busy;

  ldm_mover u_mover (
    .clk(clk),
    .rst_n(unit_rst_n[UNIT_MOVER]),
    .req_valid(cx_req_valid),
    .req_ready(cx_req_ready),
    .req_save(cx_req_save),
    .req_old_sid(cx_req_old_sid),
    .req_old_pos(cx_req_old_pos),
    .req_old_hash(cx_req_old_hash),
    .req_load(cx_req_load),
    .req_new_sid(cx_req_new_sid),
    .cx_release(mover_release),
    .cx_save_valid(cx_save_valid),
    .cx_save_ready(cx_save_ready),
    .cx_save_line_even(cx_save_line_even),
    .cx_save_line_odd(cx_save_line_odd),
    .cx_save_mask(cx_save_mask),
    .cx_save_swap(cx_save_swap),
    .cx_save_last(cx_save_last),
    .cx_clear(cx_clear),
    .cx_done(cx_done),
    .cx_pos(cx_pos),
    .cx_hash(cx_hash),
    .cx_data_addr(cx_data_addr),
    .cx_table_addr(cx_table_addr),
    .cx_table_bits(cx_table_bits),
    .cx_distance(cx_distance),
    .cx_discard(cx_discard),
    .read_valid(table_read_valid),
    .read_ready(table_read_ready),
    .read_sid(table_read_sid),
    .read_tag(table_read_tag),
    .entry_valid(entry_valid),
    .entry_tag(entry_tag),
    .entry_data_addr(entry_data_addr),
    .entry_save_addr(entry_save_addr),
    .entry_table_addr(entry_table_addr),
    .entry_table_bits(entry_table_bits),
    .entry_distance(entry_distance),
    .entry_position(entry_position),
    .entry_hash(entry_hash),
    .op_valid(op_valid),
    .op_kind(op_kind),
    .op_sid(op_sid),
    .op_engine(op_engine),
    .op_position(op_position),
    .op_hash(op_hash),
    .result_valid(result_valid),
    .result_engine(result_engine),
    .result_grant(result_grant),
    .result_disabled(result_disabled),
    .result_state(result_state),
    .result_owner(result_owner),
    .result_first_use(result_first_use),
    .save_busy(save_busy),
    .claim_wait(claim_wait),
    .claim_done(claim_done),
    .save_valid(save_valid),
    .save_ready(save_ready),
    .save_engine(save_engine),
    .save_addr(save_addr),
    .save_len(save_len),
    .load_valid(load_valid),
    .load_ready(load_ready),
    .load_engine(load_engine),
    .load_addr(load_addr),
    .load_len(load_len),
    .save_beat(save_beat),
    .save_response(save_response),
    .restore_beat(restore_delivered),
    .restoring(restoring),
    .restore_offset(restore_offset),
    .records_empty(engine_drained),
    .switching(switching),
    .resident_valid(resident_valid),
    .resident_sid(resident_sid)
  );

  // record ordering and the record port
  logic             order_valid;
  logic             order_ready;
  logic [76:0]      order_data;
  logic             order_b_ce;
  logic             order_b_we;
  logic [7:0]       order_b_addr;
  logic [63:0]      order_b_wd;
  logic [3:0][63:0] order_rd_out;
  logic             record_sent;

  ldm_record_order u_record_order (
    .clk(clk),
    .rst_n(unit_rst_n[UNIT_ORDER]),
    .mbist_mode(mbist_mode),
    .record_taken(record_taken),
    .records_empty(records_empty),
    .in_valid(merged_rec_valid),
    .in_ready(merged_rec_ready),
    .in_engine(merged_rec_engine),
    .in_data(merged_rec_data),
    .out_valid(order_valid),
    .out_ready(order_ready),
    .out_data(order_data),
    .b_ce(order_b_ce),
    .b_we(order_b_we),
    .b_addr(order_b_addr),
    .b_wd(order_b_wd),
    .macro_rdata(order_rd_out)
  );

  ldm_reg_slice #(.WIDTH(128), .SKID(1'b0)) u_rec_port (
    .clk(clk),
    .rst_n(unit_rst_n[UNIT_ORDER]),
    .in_valid(order_valid),
    .in_ready(order_ready),
    .in_data({50'd0, order_data[76:71], 1'b0, order_data[70:0]}),
    .out_valid(rec_valid),
    .out_ready(rec_ready),
    .out_data(rec_data)
  );

  assign record_sent = rec_valid && rec_ready;

  // control registers
  ldm_ctrl_regs u_ctrl_regs (
    .lite_clk(lite_clk),
    .clk(clk),
    .lite_rst_n(lite_rst_n),
    .core_sync_n(core_sync_n),
    .core_up(core_up),
    .core_rst_n(unit_rst_n[UNIT_CONTROL]),
    .lite_sync_n(lite_sync_n),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .cfg_anchor_mask(cfg_anchor_mask),
    .cfg_min_match(cfg_min_match),
    .cmd_pending(cmd_pending),
    .cmd_op(cmd_op),
    .cmd_sid(cmd_sid),
    .stage_data_addr(stage_data_addr),
    .stage_save_addr(stage_save_addr),
    .stage_table_addr(stage_table_addr),
    .stage_table_bits(stage_table_bits),
    .stage_distance(stage_distance),
    .cmd_done(cmd_done),
    .cmd_refused(cmd_refused),
    .back_data_addr(back_data_addr),
    .back_save_addr(back_save_addr),
    .back_table_addr(back_table_addr),
    .back_table_bits(back_table_bits),
    .back_distance(back_distance),
    .back_status(back_status),
    .back_position(back_position),
    .back_hash(back_hash),
    .switching(switching),
    .resident_valid(resident_valid),
    .resident_sid(resident_sid),
    .switch_done(cx_done),
    .packet_dropped(packet_dropped),
    .anchor_dropped(band_anchor_drop),
    .record_sent(record_sent),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  // memory BIST sequencer
  ldm_mbist_top u_mbist_top (
    .clk(clk),
    .rst_n(unit_rst_n[UNIT_BIST]),
    .mbist_mode(mbist_mode),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .engine_mbist_start(engine_mbist_start),
    .engine_mbist_done(engine_mbist_done),
    .engine_mbist_fail(engine_mbist_fail),
    .order_b_ce(order_b_ce),
    .order_b_we(order_b_we),
    .order_b_addr(order_b_addr),
    .order_b_wd(order_b_wd),
    .order_rd_out(order_rd_out),
    .table_b_ce(table_b_ce),
    .table_b_we(table_b_we),
    .table_b_addr(table_b_addr),
    .table_b_wd(table_b_wd),
    .table_rd_out(table_rd_out),
    .return_b_wen(return_b_wen),
    .return_b_waddr(return_b_waddr),
    .return_b_wdata(return_b_wdata),
    .return_b_ren(return_b_ren),
    .return_b_raddr(return_b_raddr),
    .return_rdata(return_rdata)
  );

  // match engines
  ldm_engine u_engine0 (
    .clk(clk),
    .rst_n(engine_rst_n[0]),
    .engine_id(2'd0),
    .in_valid(in_valid[0]),
    .in_ready(in_ready[0]),
    .in_data(in_data[0]),
    .in_keep(in_keep[0]),
    .in_sid(in_sid[0]),
    .in_last(in_last[0]),
    .mq_valid(mq_valid[0]),
    .mq_ready(mq_ready[0]),
    .mq_write(mq_write[0]),
    .mq_addr(mq_addr[0]),
    .mq_beats(mq_beats[0]),
    .mq_tag(mq_tag[0]),
    .mw_valid(mw_valid[0]),
    .mw_ready(mw_ready[0]),
    .mw_data(mw_data[0]),
    .mw_strb(mw_strb[0]),
    .mw_last(),
    .rd_valid(band_rd_valid[0]),
    .rd_engine(2'd0),
    .rd_tag(band_rd_tag[0]),
    .rd_data(band_rd_data[0]),
    .rd_last(1'b0),
    .rd_ready(engine_rd_ready[0]),
    .rec_valid(rec_engine_valid[0]),
    .rec_ready(rec_engine_ready[0]),
    .rec_data(rec_engine_data[0]),
    .cfg_anchor_mask(band_anchor_mask[0]),
    .cfg_min_match(band_min_match[0]),
    .cx_req_valid(cx_req_valid[0]),
    .cx_req_ready(cx_req_ready[0]),
    .cx_req_save(cx_req_save[0]),
    .cx_req_old_sid(cx_req_old_sid[0]),
    .cx_req_old_pos(cx_req_old_pos[0]),
    .cx_req_old_hash(cx_req_old_hash[0]),
    .cx_req_load(cx_req_load[0]),
    .cx_req_new_sid(cx_req_new_sid[0]),
    .cx_busy(cx_busy[0]),
    .cx_anchor_drop(cx_anchor_drop[0]),
    .cx_release(cx_release[0]),
    .cx_save_valid(cx_save_valid[0]),
    .cx_save_ready(cx_save_ready[0]),
    .cx_save_line_even(cx_save_line_even[0]),
    .cx_save_line_odd(cx_save_line_odd[0]),
    .cx_save_mask(cx_save_mask[0]),
    .cx_save_swap(cx_save_swap[0]),
    .cx_save_last(cx_save_last[0]),
    .cx_rest_line_even(band_rest[0][22:13]),
    .cx_rest_line_odd(band_rest[0][12:3]),
    .cx_rest_mask(band_rest[0][2:1]),
    .cx_rest_swap(band_rest[0][0]),
    .cx_clear(cx_clear[0]),
    .cx_done(cx_done[0]),
    .cx_pos(cx_pos[0]),
    .cx_hash(cx_hash[0]),
    .cx_data_addr(cx_data_addr[0]),
    .cx_table_addr(cx_table_addr[0]),
    .cx_table_bits(cx_table_bits[0]),
    .cx_distance(cx_distance[0]),
    .cx_discard(cx_discard[0]),
    .mbist_mode(mbist_mode),
    .mbist_start(engine_mbist_start[0]),
    .mbist_done(engine_mbist_done[0]),
    .mbist_fail(engine_mbist_fail[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:0]),
    .scan_out(scan_out[15:0])
  );

  ldm_engine u_engine1 (
    .clk(clk),
    .rst_n(engine_rst_n[1]),
    .engine_id(2'd1),
    .in_valid(in_valid[1]),
    .in_ready(in_ready[1]),
    .in_data(in_data[1]),
    .in_keep(in_keep[1]),
    .in_sid(in_sid[1]),
    .in_last(in_last[1]),
    .mq_valid(mq_valid[1]),
    .mq_ready(mq_ready[1]),
    .mq_write(mq_write[1]),
    .mq_addr(mq_addr[1]),
    .mq_beats(mq_beats[1]),
    .mq_tag(mq_tag[1]),
    .mw_valid(mw_valid[1]),
    .mw_ready(mw_ready[1]),
    .mw_data(mw_data[1]),
    .mw_strb(mw_strb[1]),
    .mw_last(),
    .rd_valid(band_rd_valid[1]),
    .rd_engine(2'd1),
    .rd_tag(band_rd_tag[1]),
    .rd_data(band_rd_data[1]),
    .rd_last(1'b0),
    .rd_ready(engine_rd_ready[1]),
    .rec_valid(rec_engine_valid[1]),
    .rec_ready(rec_engine_ready[1]),
    .rec_data(rec_engine_data[1]),
    .cfg_anchor_mask(band_anchor_mask[1]),
    .cfg_min_match(band_min_match[1]),
    .cx_req_valid(cx_req_valid[1]),
    .cx_req_ready(cx_req_ready[1]),
    .cx_req_save(cx_req_save[1]),
    .cx_req_old_sid(cx_req_old_sid[1]),
    .cx_req_old_pos(cx_req_old_pos[1]),
    .cx_req_old_hash(cx_req_old_hash[1]),
    .cx_req_load(cx_req_load[1]),
    .cx_req_new_sid(cx_req_new_sid[1]),
    .cx_busy(cx_busy[1]),
    .cx_anchor_drop(cx_anchor_drop[1]),
    .cx_release(cx_release[1]),
    .cx_save_valid(cx_save_valid[1]),
    .cx_save_ready(cx_save_ready[1]),
    .cx_save_line_even(cx_save_line_even[1]),
    .cx_save_line_odd(cx_save_line_odd[1]),
    .cx_save_mask(cx_save_mask[1]),
    .cx_save_swap(cx_save_swap[1]),
    .cx_save_last(cx_save_last[1]),
    .cx_rest_line_even(band_rest[1][22:13]),
    .cx_rest_line_odd(band_rest[1][12:3]),
    .cx_rest_mask(band_rest[1][2:1]),
    .cx_rest_swap(band_rest[1][0]),
    .cx_clear(cx_clear[1]),
    .cx_done(cx_done[1]),
    .cx_pos(cx_pos[1]),
    .cx_hash(cx_hash[1]),
    .cx_data_addr(cx_data_addr[1]),
    .cx_table_addr(cx_table_addr[1]),
    .cx_table_bits(cx_table_bits[1]),
    .cx_distance(cx_distance[1]),
    .cx_discard(cx_discard[1]),
    .mbist_mode(mbist_mode),
    .mbist_start(engine_mbist_start[1]),
    .mbist_done(engine_mbist_done[1]),
    .mbist_fail(engine_mbist_fail[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[31:16]),
    .scan_out(scan_out[31:16])
  );

  ldm_engine u_engine2 (
    .clk(clk),
    .rst_n(engine_rst_n[2]),
    .engine_id(2'd2),
    .in_valid(in_valid[2]),
    .in_ready(in_ready[2]),
    .in_data(in_data[2]),
    .in_keep(in_keep[2]),
    .in_sid(in_sid[2]),
    .in_last(in_last[2]),
    .mq_valid(mq_valid[2]),
    .mq_ready(mq_ready[2]),
    .mq_write(mq_write[2]),
    .mq_addr(mq_addr[2]),
    .mq_beats(mq_beats[2]),
    .mq_tag(mq_tag[2]),
    .mw_valid(mw_valid[2]),
    .mw_ready(mw_ready[2]),
    .mw_data(mw_data[2]),
    .mw_strb(mw_strb[2]),
    .mw_last(),
    .rd_valid(band_rd_valid[2]),
    .rd_engine(2'd2),
    .rd_tag(band_rd_tag[2]),
    .rd_data(band_rd_data[2]),
    .rd_last(1'b0),
    .rd_ready(engine_rd_ready[2]),
    .rec_valid(rec_engine_valid[2]),
    .rec_ready(rec_engine_ready[2]),
    .rec_data(rec_engine_data[2]),
    .cfg_anchor_mask(band_anchor_mask[2]),
    .cfg_min_match(band_min_match[2]),
    .cx_req_valid(cx_req_valid[2]),
    .cx_req_ready(cx_req_ready[2]),
    .cx_req_save(cx_req_save[2]),
    .cx_req_old_sid(cx_req_old_sid[2]),
    .cx_req_old_pos(cx_req_old_pos[2]),
    .cx_req_old_hash(cx_req_old_hash[2]),
    .cx_req_load(cx_req_load[2]),
    .cx_req_new_sid(cx_req_new_sid[2]),
    .cx_busy(cx_busy[2]),
    .cx_anchor_drop(cx_anchor_drop[2]),
    .cx_release(cx_release[2]),
    .cx_save_valid(cx_save_valid[2]),
    .cx_save_ready(cx_save_ready[2]),
    .cx_save_line_even(cx_save_line_even[2]),
    .cx_save_line_odd(cx_save_line_odd[2]),
    .cx_save_mask(cx_save_mask[2]),
    .cx_save_swap(cx_save_swap[2]),
    .cx_save_last(cx_save_last[2]),
    .cx_rest_line_even(band_rest[2][22:13]),
    .cx_rest_line_odd(band_rest[2][12:3]),
    .cx_rest_mask(band_rest[2][2:1]),
    .cx_rest_swap(band_rest[2][0]),
    .cx_clear(cx_clear[2]),
    .cx_done(cx_done[2]),
    .cx_pos(cx_pos[2]),
    .cx_hash(cx_hash[2]),
    .cx_data_addr(cx_data_addr[2]),
    .cx_table_addr(cx_table_addr[2]),
    .cx_table_bits(cx_table_bits[2]),
    .cx_distance(cx_distance[2]),
    .cx_discard(cx_discard[2]),
    .mbist_mode(mbist_mode),
    .mbist_start(engine_mbist_start[2]),
    .mbist_done(engine_mbist_done[2]),
    .mbist_fail(engine_mbist_fail[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[47:32]),
    .scan_out(scan_out[47:32])
  );

  ldm_engine u_engine3 (
    .clk(clk),
    .rst_n(engine_rst_n[3]),
    .engine_id(2'd3),
    .in_valid(in_valid[3]),
    .in_ready(in_ready[3]),
    .in_data(in_data[3]),
    .in_keep(in_keep[3]),
    .in_sid(in_sid[3]),
    .in_last(in_last[3]),
    .mq_valid(mq_valid[3]),
    .mq_ready(mq_ready[3]),
    .mq_write(mq_write[3]),
    .mq_addr(mq_addr[3]),
    .mq_beats(mq_beats[3]),
    .mq_tag(mq_tag[3]),
    .mw_valid(mw_valid[3]),
    .mw_ready(mw_ready[3]),
    .mw_data(mw_data[3]),
    .mw_strb(mw_strb[3]),
    .mw_last(),
    .rd_valid(band_rd_valid[3]),
    .rd_engine(2'd3),
    .rd_tag(band_rd_tag[3]),
    .rd_data(band_rd_data[3]),
    .rd_last(1'b0),
    .rd_ready(engine_rd_ready[3]),
    .rec_valid(rec_engine_valid[3]),
    .rec_ready(rec_engine_ready[3]),
    .rec_data(rec_engine_data[3]),
    .cfg_anchor_mask(band_anchor_mask[3]),
    .cfg_min_match(band_min_match[3]),
    .cx_req_valid(cx_req_valid[3]),
    .cx_req_ready(cx_req_ready[3]),
    .cx_req_save(cx_req_save[3]),
    .cx_req_old_sid(cx_req_old_sid[3]),
    .cx_req_old_pos(cx_req_old_pos[3]),
    .cx_req_old_hash(cx_req_old_hash[3]),
    .cx_req_load(cx_req_load[3]),
    .cx_req_new_sid(cx_req_new_sid[3]),
    .cx_busy(cx_busy[3]),
    .cx_anchor_drop(cx_anchor_drop[3]),
    .cx_release(cx_release[3]),
    .cx_save_valid(cx_save_valid[3]),
    .cx_save_ready(cx_save_ready[3]),
    .cx_save_line_even(cx_save_line_even[3]),
    .cx_save_line_odd(cx_save_line_odd[3]),
    .cx_save_mask(cx_save_mask[3]),
    .cx_save_swap(cx_save_swap[3]),
    .cx_save_last(cx_save_last[3]),
    .cx_rest_line_even(band_rest[3][22:13]),
    .cx_rest_line_odd(band_rest[3][12:3]),
    .cx_rest_mask(band_rest[3][2:1]),
    .cx_rest_swap(band_rest[3][0]),
    .cx_clear(cx_clear[3]),
    .cx_done(cx_done[3]),
    .cx_pos(cx_pos[3]),
    .cx_hash(cx_hash[3]),
    .cx_data_addr(cx_data_addr[3]),
    .cx_table_addr(cx_table_addr[3]),
    .cx_table_bits(cx_table_bits[3]),
    .cx_distance(cx_distance[3]),
    .cx_discard(cx_discard[3]),
    .mbist_mode(mbist_mode),
    .mbist_start(engine_mbist_start[3]),
    .mbist_done(engine_mbist_done[3]),
    .mbist_fail(engine_mbist_fail[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[63:48]),
    .scan_out(scan_out[63:48])
  );

  // the top's own chains are stitched after placement
  assign scan_out[71:64] = '0;

endmodule
