module axil_slave (
  input  logic        axil_clk,
  input  logic        rst_n_ports,
  input  logic        rst_n,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic [2:0]  s_axil_awprot,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  input  logic [2:0]  s_axil_arprot,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        irq,

  output logic        req_toggle,
  output logic        req_write,
  output logic [9:0]  req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,
  input  logic        regs_up,
  input  logic        irq_level
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_WAIT,
    PHASE_WRITE_RESP,
    PHASE_READ_RESP
  } phase_t;

  phase_t phase_q;

  logic        aw_full_q;
  logic [9:0]  aw_addr_q;
  logic        w_full_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        ar_full_q;
  logic [9:0]  ar_addr_q;

  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;
  logic        irq_q;

  logic        req_toggle_q;
  logic        req_write_q;
  logic [9:0]  req_addr_q;
  logic [31:0] req_wdata_q;
  logic [3:0]  req_wstrb_q;

  // protection bits carry no meaning here
  logic unused_prot;
  assign unused_prot = ^{s_axil_awprot, s_axil_arprot, s_axil_awaddr[1:0], s_axil_araddr[1:0]};

  // port outputs, held low from the first reset cycle
  assign s_axil_awready = awready_q & rst_n_ports;
  assign s_axil_wready = wready_q & rst_n_ports;
  assign s_axil_arready = arready_q & rst_n_ports;
  assign s_axil_bvalid = bvalid_q & rst_n_ports;
  assign s_axil_bresp = bresp_q;
  assign s_axil_rvalid = rvalid_q & rst_n_ports;
  assign s_axil_rdata = rdata_q;
  assign s_axil_rresp = rresp_q;
  assign irq = irq_q;

  assign req_toggle = req_toggle_q;
  assign req_write = req_write_q;
  assign req_addr = req_addr_q;
  assign req_wdata = req_wdata_q;
  assign req_wstrb = req_wstrb_q;

  // channel handshakes
  logic aw_take;
  logic w_take;
  logic ar_take;
  logic b_done;
  logic r_done;

  assign aw_take = s_axil_awvalid & s_axil_awready;
  assign w_take = s_axil_wvalid & s_axil_wready;
  assign ar_take = s_axil_arvalid & s_axil_arready;
  assign b_done = s_axil_bvalid & s_axil_bready;
  assign r_done = s_axil_rvalid & s_axil_rready;

  // one access at a time, a complete write ahead of a read
  logic settled;
  logic start_write;
  logic start_read;

  assign settled = (req_toggle_q == ack_toggle);
  assign start_write = (phase_q == PHASE_IDLE) & settled & aw_full_q & w_full_q;
  assign start_read = (phase_q == PHASE_IDLE) & settled & ar_full_q & ~(aw_full_q & w_full_q);

  logic aw_full_next;
  logic w_full_next;
  logic ar_full_next;

  assign aw_full_next = (aw_full_q & ~start_write) | aw_take;
  assign w_full_next = (w_full_q & ~start_write) | w_take;
  assign ar_full_next = (ar_full_q & ~start_read) | ar_take;

  // channel slots
  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      aw_full_q <= 1'b0;
      w_full_q <= 1'b0;
      ar_full_q <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      aw_full_q <= aw_full_next;
      w_full_q <= w_full_next;
      ar_full_q <= ar_full_next;
      awready_q <= regs_up & ~aw_full_next;
      wready_q <= regs_up & ~w_full_next;
      arready_q <= regs_up & ~ar_full_next;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (aw_take) begin
      aw_addr_q <= s_axil_awaddr[11:2];
    end
    if (w_take) begin
      w_data_q <= s_axil_wdata;
      w_strb_q <= s_axil_wstrb;
    end
    if (ar_take) begin
      ar_addr_q <= s_axil_araddr[11:2];
    end
  end

  // the toggle and the request fields leave together from axil_clk registers and stay until the
  // register file echoes the toggle, so any clk edge in between samples a settled request. the
  // toggle is kept through a reset of this domain alone, so a handed-over access completes once.
  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      if (!regs_up) begin
        req_toggle_q <= 1'b0;
      end
    end else if ((start_write | start_read) & regs_up) begin
      req_toggle_q <= ~req_toggle_q;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (start_write) begin
      req_write_q <= 1'b1;
      req_addr_q <= aw_addr_q;
      req_wdata_q <= w_data_q;
      req_wstrb_q <= w_strb_q;
    end else if (start_read) begin
      req_write_q <= 1'b0;
      req_addr_q <= ar_addr_q;
    end
  end

  // access phase and responses
  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      phase_q <= PHASE_IDLE;
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
      rvalid_q <= 1'b0;
      rdata_q <= '0;
      rresp_q <= RESP_OKAY;
    end else begin
      case (phase_q)
        PHASE_IDLE: begin
          // with the clk logic in reset the access is answered here
          if (start_write & ~regs_up) begin
            phase_q <= PHASE_WRITE_RESP;
            bvalid_q <= 1'b1;
            bresp_q <= RESP_SLVERR;
          end else if (start_read & ~regs_up) begin
            phase_q <= PHASE_READ_RESP;
            rvalid_q <= 1'b1;
            rdata_q <= '0;
            rresp_q <= RESP_SLVERR;
          end else if (start_write | start_read) begin
            phase_q <= PHASE_WAIT;
          end
        end
        PHASE_WAIT: begin
          if (settled) begin
            if (req_write_q) begin
              phase_q <= PHASE_WRITE_RESP;
              bvalid_q <= 1'b1;
              bresp_q <= ack_error ? RESP_SLVERR : RESP_OKAY;
            end else begin
              phase_q <= PHASE_READ_RESP;
              rvalid_q <= 1'b1;
              rdata_q <= ack_rdata;
              rresp_q <= ack_error ? RESP_SLVERR : RESP_OKAY;
            end
          end
        end
        PHASE_WRITE_RESP: begin
          if (b_done) begin
            phase_q <= PHASE_IDLE;
            bvalid_q <= 1'b0;
          end
        end
        default: begin
          if (r_done) begin
            phase_q <= PHASE_IDLE;
            rvalid_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // interrupt, retimed into this domain
  always_ff @(posedge axil_clk) begin
    if (!rst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= irq_level;
    end
  end

endmodule
