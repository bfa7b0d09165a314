`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD_NS = 1.25;
  localparam logic [31:0] ID_VALUE = 32'h4342_4143;
  localparam int HANDSHAKE_LIMIT = 100;

  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;

  logic         bs_in_valid = 1'b0;
  logic [7:0]   bs_in_ready;
  logic [127:0] bs_in_data = '0;
  logic [2:0]   bs_in_engine = '0;
  logic         bs_in_first = 1'b0;
  logic         bs_in_last = 1'b0;
  logic [3:0]   se_out_valid;
  logic [31:0]  se_out_ready = '1;
  logic [511:0] se_out_data;
  logic [11:0]  se_out_engine;
  logic [3:0]   se_out_first;
  logic [3:0]   se_out_last;

  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr = '0;
  logic         s_axil_wvalid = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata = '0;
  logic [3:0]   s_axil_wstrb = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready = 1'b1;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready = 1'b1;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         irq;
  logic [8:0]   scan_out;

  cabac_top dut (
    .clk(clk),
    .axil_clk(axil_clk),
    .rst_n(rst_n),
    .axil_rst_n(axil_rst_n),
    .bs_in_valid(bs_in_valid),
    .bs_in_ready(bs_in_ready),
    .bs_in_data(bs_in_data),
    .bs_in_engine(bs_in_engine),
    .bs_in_first(bs_in_first),
    .bs_in_last(bs_in_last),
    .se_out_valid(se_out_valid),
    .se_out_ready(se_out_ready),
    .se_out_data(se_out_data),
    .se_out_engine(se_out_engine),
    .se_out_first(se_out_first),
    .se_out_last(se_out_last),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awprot(3'd0),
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
    .s_axil_arprot(3'd0),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .irq(irq),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // clocks
  // both edges come from one process, so that an axil_clk edge and its clk edge fall in the
  // same step and neither domain sees the other's update early
  int half_cycles = 0;

  always begin
    #(CLK_PERIOD_NS / 2);
    half_cycles++;
    clk = half_cycles[0];
    axil_clk = (half_cycles % 4 == 1) || (half_cycles % 4 == 2);
  end

  // control outputs
  bit checking = 1'b0;
  int checked_cycles = 0;
  int unknown_count = 0;
  int unknown_cycles [string];
  realtime first_unknown [string];

  task automatic expect_known(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (!unknown_cycles.exists(name)) begin
        unknown_cycles[name] = 0;
        first_unknown[name] = $realtime;
        $error("%s is %b at %0.3f ns", name, value, $realtime);
      end
      unknown_cycles[name]++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      checked_cycles++;
      expect_known("bs_in_ready", bs_in_ready);
      expect_known("se_out_valid", se_out_valid);
      expect_known("se_out_first", se_out_first);
      expect_known("se_out_last", se_out_last);
      expect_known("se_out_engine", se_out_engine);
      expect_known("s_axil_awready", s_axil_awready);
      expect_known("s_axil_wready", s_axil_wready);
      expect_known("s_axil_bvalid", s_axil_bvalid);
      expect_known("s_axil_bresp", s_axil_bresp);
      expect_known("s_axil_arready", s_axil_arready);
      expect_known("s_axil_rvalid", s_axil_rvalid);
      expect_known("s_axil_rresp", s_axil_rresp);
      expect_known("irq", irq);
    end
  end

  // reset, idle, one read of ID, idle
  int reset_cycles = 8;
  int axil_reset_cycles;
  int idle_cycles = 300;
  int read_errors = 0;

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    axil_reset_cycles = reset_cycles / 2;
    void'($value$plusargs("axil_reset_cycles=%d", axil_reset_cycles));
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    $display("rst_n held for %0d clk cycles, axil_rst_n for %0d axil_clk cycles", reset_cycles, axil_reset_cycles);

    fork
      begin
        repeat (reset_cycles) @(posedge clk);
        @(negedge clk) rst_n = 1'b1;
      end
      begin
        repeat (axil_reset_cycles) @(posedge axil_clk);
        @(negedge clk) axil_rst_n = 1'b1;
      end
    join
    checking = 1'b1;

    repeat (idle_cycles) @(posedge clk);

    @(negedge axil_clk);
    s_axil_araddr = 12'h000;
    s_axil_arvalid = 1'b1;
    begin
      automatic int waited = 0;
      do begin
        @(posedge axil_clk);
        waited++;
      end while (s_axil_arready !== 1'b1 && waited < HANDSHAKE_LIMIT);
      @(negedge axil_clk) s_axil_arvalid = 1'b0;
      if (waited >= HANDSHAKE_LIMIT) begin
        read_errors++;
        $error("ID read: no arready in %0d axil_clk cycles", HANDSHAKE_LIMIT);
      end
      waited = 0;
      while (s_axil_rvalid !== 1'b1 && waited < HANDSHAKE_LIMIT) begin
        @(posedge axil_clk);
        waited++;
      end
      if (s_axil_rvalid !== 1'b1) begin
        read_errors++;
        $error("ID read: no rvalid in %0d axil_clk cycles", HANDSHAKE_LIMIT);
      end else if (s_axil_rdata !== ID_VALUE || s_axil_rresp !== 2'b00) begin
        read_errors++;
        $error("ID read: data %h resp %b, expected %h OKAY", s_axil_rdata, s_axil_rresp, ID_VALUE);
      end else begin
        $display("ID read: %h OKAY", s_axil_rdata);
      end
    end

    repeat (idle_cycles) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;

    foreach (unknown_cycles[name]) begin
      $display("%s unknown in %0d of %0d cycles, first at %0.3f ns", name, unknown_cycles[name], checked_cycles,
               first_unknown[name]);
    end
    $display("%0d clk cycles checked, %0d unknown control outputs", checked_cycles, unknown_count);
    if (unknown_count != 0 || read_errors != 0) begin
      $fatal(1, "XCHECK FAIL: %0d unknown control outputs, %0d read errors", unknown_count, read_errors);
    end
    $display("XCHECK PASS: cabac_top");
    $finish;
  end

  initial begin
    #(100_000 * CLK_PERIOD_NS);
    $fatal(1, "XCHECK FAIL: time-out");
  end

endmodule
