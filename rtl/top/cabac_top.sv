module cabac_top #(
  parameter int NUM_ENGINES = 6
) (
  input  logic         clk,
  input  logic         axil_clk,
  input  logic         rst_n,
  input  logic         axil_rst_n,

  input  logic         bs_in_valid,
  output logic [7:0]   bs_in_ready,
  input  logic [127:0] bs_in_data,
  input  logic [2:0]   bs_in_engine,
  input  logic         bs_in_first,
  input  logic         bs_in_last,

  output logic [3:0]   se_out_valid,
  input  logic [31:0]  se_out_ready,
  output logic [511:0] se_out_data,
  output logic [11:0]  se_out_engine,
  output logic [3:0]   se_out_first,
  output logic [3:0]   se_out_last,

  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic [2:0]   s_axil_awprot,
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
  input  logic [2:0]   s_axil_arprot,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         irq,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // only six or eight engines fit the two-row floorplan. any other count instantiates a module
  // that does not exist, so elaboration stops.
  if ((NUM_ENGINES != 6) && (NUM_ENGINES != 8)) begin : g_engine_count_check
    cabac_top_needs_6_or_8_engines u_engine_count_check ();
  end

  // resets
  logic clk_rst_n_ports;
  logic clk_rst_n;
  logic axil_rst_n_ports;
  logic axil_rst_n_logic;

  reset_sync u_clk_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n_ports(clk_rst_n_ports),
    .rst_n_logic(clk_rst_n)
  );

  reset_sync u_axil_reset (
    .clk(axil_clk),
    .rst_n_in(axil_rst_n),
    .rst_n_ports(axil_rst_n_ports),
    .rst_n_logic(axil_rst_n_logic)
  );

  // register access between the two clocks
  logic        req_toggle;
  logic        req_write;
  logic [9:0]  req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        ack_toggle;
  logic [31:0] ack_rdata;
  logic        ack_error;
  logic        regs_up;
  logic        irq_level;

  axil_slave u_axil_slave (
    .axil_clk(axil_clk),
    .rst_n_ports(axil_rst_n_ports),
    .rst_n(axil_rst_n_logic),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awprot(s_axil_awprot),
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
    .s_axil_arprot(s_axil_arprot),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .irq(irq),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_wstrb(req_wstrb),
    .ack_toggle(ack_toggle),
    .ack_rdata(ack_rdata),
    .ack_error(ack_error),
    .regs_up(regs_up),
    .irq_level(irq_level)
  );

  // engine status, registered beside each engine
  logic [NUM_ENGINES-1:0]      status_busy;
  logic [NUM_ENGINES-1:0]      status_done;
  logic [NUM_ENGINES-1:0]      status_error;
  logic [NUM_ENGINES-1:0][3:0] status_error_code;
  logic [NUM_ENGINES-1:0][1:0] status_bins;
  logic [NUM_ENGINES-1:0]      status_clk_running;
  logic [NUM_ENGINES-1:0]      bs_room;

  logic [NUM_ENGINES-1:0]      busy_q;
  logic [NUM_ENGINES-1:0]      done_q;
  logic [NUM_ENGINES-1:0]      error_q;
  logic [NUM_ENGINES-1:0][3:0] error_code_q;
  logic [NUM_ENGINES-1:0][1:0] bins_q;
  logic [NUM_ENGINES-1:0]      running_q;
  logic [NUM_ENGINES-1:0]      room_q;

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      busy_q <= '0;
      done_q <= '0;
      error_q <= '0;
      bins_q <= '0;
      running_q <= '0;
      room_q <= '0;
    end else begin
      busy_q <= status_busy;
      done_q <= status_done;
      error_q <= status_error;
      bins_q <= status_bins;
      running_q <= status_clk_running;
      room_q <= bs_room;
    end
  end

  always_ff @(posedge clk) begin
    error_code_q <= status_error_code;
  end

  // the checks start at the first reset, since registers hold power-up values before it
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // register file
  logic        ctrl_enable;
  logic        restart;
  logic        desc_push;
  logic [84:0] desc_push_data;
  logic        queue_overflow;
  logic [5:0]  queue_count;
  logic        queue_full;
  logic        init_pending;
  logic [7:0]  init_addr;
  logic [127:0] init_data;
  logic        init_done;
  logic [4:0]  pset_index;
  logic [31:0] pset_word;
  logic [3:0]  sets_in_use;
  logic        drop_state;
  logic        bad_tag;
  logic [NUM_ENGINES-1:0][5:0] engine_stream;

  cabac_regs #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_regs (
    .clk(clk),
    .rst_n_ports(clk_rst_n_ports),
    .rst_n(clk_rst_n),
    .test_mode(test_mode),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_wstrb(req_wstrb),
    .ack_toggle(ack_toggle),
    .ack_rdata(ack_rdata),
    .ack_error(ack_error),
    .regs_up(regs_up),
    .irq_level(irq_level),
    .ctrl_enable(ctrl_enable),
    .restart(restart),
    .desc_push(desc_push),
    .desc_push_data(desc_push_data),
    .queue_overflow(queue_overflow),
    .queue_count(queue_count),
    .queue_full(queue_full),
    .init_pending(init_pending),
    .init_addr(init_addr),
    .init_data(init_data),
    .init_done(init_done),
    .pset_index(pset_index),
    .pset_word(pset_word),
    .sets_in_use(sets_in_use),
    .drop_state(drop_state),
    .bad_tag(bad_tag),
    .engine_busy(busy_q),
    .engine_done(done_q),
    .engine_error(error_q),
    .engine_error_code(error_code_q),
    .engine_stream(engine_stream),
    .engine_bins(bins_q)
  );

  // dispatcher and descriptor bus
  logic [NUM_ENGINES-1:0] slice_present;
  logic [NUM_ENGINES-1:0] grant;
  logic [NUM_ENGINES-1:0] clock_request;
  logic [31:0]            desc_data;
  logic                   desc_last;
  logic [NUM_ENGINES-1:0] desc_valid;
  logic [NUM_ENGINES-1:0] desc_ready;

  slice_dispatcher #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_dispatcher (
    .clk(clk),
    .rst_n(clk_rst_n),
    .ctrl_enable(ctrl_enable),
    .drop_state(drop_state),
    .desc_push(desc_push),
    .desc_push_data(desc_push_data),
    .queue_overflow(queue_overflow),
    .queue_count(queue_count),
    .queue_full(queue_full),
    .init_pending(init_pending),
    .init_addr(init_addr),
    .init_data(init_data),
    .init_done(init_done),
    .pset_index(pset_index),
    .pset_word(pset_word),
    .sets_in_use(sets_in_use),
    .engine_busy(busy_q),
    .engine_done(done_q),
    .engine_clk_running(running_q),
    .engine_stream(engine_stream),
    .slice_present(slice_present),
    .grant(grant),
    .clock_request(clock_request),
    .desc_data(desc_data),
    .desc_last(desc_last),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready)
  );

  // bitstream distribution
  logic [NUM_ENGINES-1:0]        engine_active;
  logic [NUM_ENGINES-1:0]        bs_valid;
  logic [NUM_ENGINES-1:0][127:0] bs_data;
  logic [NUM_ENGINES-1:0]        bs_first;
  logic [NUM_ENGINES-1:0]        bs_last;

  inbound_dist #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_inbound (
    .clk(clk),
    .rst_n_ports(clk_rst_n_ports),
    .rst_n(clk_rst_n),
    .bs_in_valid(bs_in_valid),
    .bs_in_ready(bs_in_ready),
    .bs_in_data(bs_in_data),
    .bs_in_engine(bs_in_engine),
    .bs_in_first(bs_in_first),
    .bs_in_last(bs_in_last),
    .restart(restart),
    .drop_state(drop_state),
    .bad_tag(bad_tag),
    .slice_present(slice_present),
    .engine_clk_running(running_q),
    .engine_room(room_q),
    .engine_active(engine_active),
    .engine_valid(bs_valid),
    .engine_data(bs_data),
    .engine_first(bs_first),
    .engine_last(bs_last)
  );

  // output crossbar
  logic [NUM_ENGINES-1:0]        se_valid;
  logic [NUM_ENGINES-1:0]        se_ready;
  logic [NUM_ENGINES-1:0][127:0] se_data;
  logic [NUM_ENGINES-1:0]        se_first;
  logic [NUM_ENGINES-1:0]        se_last;
  logic [NUM_ENGINES-1:0][1:0]   se_pipe;

  output_xbar #(
    .NUM_ENGINES(NUM_ENGINES)
  ) u_xbar (
    .clk(clk),
    .rst_n_ports(clk_rst_n_ports),
    .rst_n(clk_rst_n),
    .engine_valid(se_valid),
    .engine_ready(se_ready),
    .engine_data(se_data),
    .engine_first(se_first),
    .engine_last(se_last),
    .engine_pipe(se_pipe),
    .se_out_valid(se_out_valid),
    .se_out_ready(se_out_ready),
    .se_out_data(se_out_data),
    .se_out_engine(se_out_engine),
    .se_out_first(se_out_first),
    .se_out_last(se_out_last)
  );

  // engine reset and clock enable registers, placed beside each engine
  logic [NUM_ENGINES-1:0] engine_rst_n_q;
  logic [NUM_ENGINES-1:0] clk_en_q;

  always_ff @(posedge clk) begin
    engine_rst_n_q <= {NUM_ENGINES{clk_rst_n}};
  end

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      clk_en_q <= '0;
    end else begin
      clk_en_q <= clock_request | engine_active;
    end
  end

  // engines, scan chains threaded through them in index order
  logic [NUM_ENGINES:0][7:0] scan_chain;

  assign scan_chain[0] = scan_in[7:0];

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_engine
    cabac_engine u_engine (
      .clk(clk),
      .rst_n(engine_rst_n_q[engine]),
      .clk_en(clk_en_q[engine]),
      .desc_valid(desc_valid[engine]),
      .desc_ready(desc_ready[engine]),
      .desc_data(desc_data),
      .desc_last(desc_last),
      .bs_in_valid(bs_valid[engine]),
      .bs_in_data(bs_data[engine]),
      .bs_in_first(bs_first[engine]),
      .bs_in_last(bs_last[engine]),
      .bs_in_room(bs_room[engine]),
      .se_out_valid(se_valid[engine]),
      .se_out_ready(se_ready[engine]),
      .se_out_data(se_data[engine]),
      .se_out_first(se_first[engine]),
      .se_out_last(se_last[engine]),
      .se_out_pipe(se_pipe[engine]),
      .status_busy(status_busy[engine]),
      .status_done(status_done[engine]),
      .status_error(status_error[engine]),
      .status_error_code(status_error_code[engine]),
      .status_bins(status_bins[engine]),
      .status_clk_running(status_clk_running[engine]),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .scan_in(scan_chain[engine]),
      .scan_out(scan_chain[engine + 1])
    );

    // the gated clock runs within four cycles of a grant (grant, top enable, engine enable, first
    // gated edge). the window is written with $past, which every simulator of the team takes.
    clock_start: assert property (@(posedge clk) disable iff (!clk_rst_n || !checks_on)
      ($past(grant[engine], 4) & ~$past(grant[engine], 5)) |->
      (status_clk_running[engine] | $past(status_clk_running[engine], 1) | $past(status_clk_running[engine], 2) | $past(status_clk_running[engine], 3)));

    // a beat reaches an engine only while its gated clock runs
    beat_on_running_clock: assert property (@(posedge clk) disable iff (!clk_rst_n || !checks_on)
      bs_valid[engine] |-> status_clk_running[engine]);
  end

  // the axil_clk chain is stitched in layout
  logic unused_scan;

  assign unused_scan = scan_in[8];
  assign scan_out = {1'b0, scan_chain[NUM_ENGINES]};

endmodule
