module cabac_regs #(
  parameter int NUM_ENGINES = 8
) (
  input  logic        clk,
  input  logic        rst_n_ports,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [9:0]  req_addr,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_wstrb,
  output logic        ack_toggle,
  output logic [31:0] ack_rdata,
  output logic        ack_error,
  output logic        regs_up,
  output logic        irq_level,

  output logic        ctrl_enable,
  output logic        restart,
  output logic        desc_push,
  output logic [84:0] desc_push_data,
  input  logic        queue_overflow,
  input  logic [5:0]  queue_count,
  input  logic        queue_full,
  output logic        init_pending,
  output logic [7:0]  init_addr,
  output logic [127:0] init_data,
  input  logic        init_done,
  input  logic [4:0]  pset_index,
  output logic [31:0] pset_word,
  input  logic [3:0]  sets_in_use,
  input  logic        drop_state,
  input  logic        bad_tag,

  input  logic [NUM_ENGINES-1:0]      engine_busy,
  input  logic [NUM_ENGINES-1:0]      engine_done,
  input  logic [NUM_ENGINES-1:0]      engine_error,
  input  logic [NUM_ENGINES-1:0][3:0] engine_error_code,
  input  logic [NUM_ENGINES-1:0][5:0] engine_stream,
  input  logic [NUM_ENGINES-1:0][1:0] engine_bins
);

  import cabac_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h43424143;

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONFIG = 10'h001;
  localparam logic [9:0] ADDR_CTRL = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h004;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h005;
  localparam logic [9:0] ADDR_DESC0 = 10'h008;
  localparam logic [9:0] ADDR_DESC1 = 10'h009;
  localparam logic [9:0] ADDR_DESC2 = 10'h00A;
  localparam logic [9:0] ADDR_DESC_PUSH = 10'h00B;
  localparam logic [9:0] ADDR_BAD_TAG_COUNT = 10'h00C;
  localparam logic [9:0] ADDR_INIT_ADDR = 10'h010;
  localparam logic [9:0] ADDR_INIT_DATA0 = 10'h011;
  localparam logic [9:0] ADDR_INIT_WRITE = 10'h015;
  localparam logic [9:0] ADDR_ENGINE_BASE = 10'h040;
  localparam logic [9:0] ADDR_PSET_BASE = 10'h080;

  localparam int IRQ_BITS = 19;
  localparam int IRQ_OVERFLOW = 16;
  localparam int IRQ_BAD_TAG = 17;
  localparam int IRQ_INIT_DONE = 18;

  // the request fields are steady from the toggle to its echo, so any clk edge may sample them.
  // in reset the echo follows the toggle with SLVERR, so no access stays pending across the reset.
  logic        seen_q;
  logic        cmd_valid_q;
  logic        cmd_toggle_q;
  logic        cmd_write_q;
  logic [9:0]  cmd_addr_q;
  logic [31:0] cmd_wdata_q;
  logic [3:0]  cmd_wstrb_q;

  always_ff @(posedge clk) begin
    seen_q <= req_toggle;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid_q <= 1'b0;
    end else begin
      cmd_valid_q <= (req_toggle != seen_q);
    end
  end

  always_ff @(posedge clk) begin
    if (req_toggle != seen_q) begin
      cmd_toggle_q <= req_toggle;
      cmd_write_q <= req_write;
      cmd_addr_q <= req_addr;
      cmd_wdata_q <= req_wdata;
      cmd_wstrb_q <= req_wstrb;
    end
  end

  logic [31:0] strobe_mask;
  logic        write_hit;

  assign strobe_mask = {{8{cmd_wstrb_q[3]}}, {8{cmd_wstrb_q[2]}}, {8{cmd_wstrb_q[1]}}, {8{cmd_wstrb_q[0]}}};
  assign write_hit = cmd_valid_q & cmd_write_q;

  function automatic logic [31:0] merge_write(input logic [31:0] old_value, input logic [31:0] new_value, input logic [31:0] mask);
    merge_write = (old_value & ~mask) | (new_value & mask);
  endfunction

  // control, staging and init registers
  logic                  enable_q;
  logic                  restart_q;
  logic [IRQ_BITS-1:0]   irq_status_q;
  logic [IRQ_BITS-1:0]   irq_enable_q;
  logic [2:0][31:0]      desc_q;
  logic                  push_q;
  logic [31:0]           bad_tag_count;
  logic [7:0]            init_addr_q;
  logic [3:0][31:0]      init_data_q;
  logic                  init_pending_q;
  logic [31:0][31:0]     pset_q;
  logic [7:0]            pending_addr_q;
  logic [3:0][31:0]      pending_data_q;

  // refused writes answer SLVERR and change nothing
  logic init_refused;
  logic push_refused;
  logic pset_refused;
  logic pset_hit;

  assign pset_hit = (cmd_addr_q[9:5] == ADDR_PSET_BASE[9:5]);
  assign init_refused = (cmd_addr_q == ADDR_INIT_WRITE) & init_pending_q;
  assign push_refused = (cmd_addr_q == ADDR_DESC_PUSH) & (32'(desc_q[0][2:0]) >= NUM_ENGINES);
  assign pset_refused = pset_hit & sets_in_use[cmd_addr_q[4:3]];

  // the registers that software writes change only on a write and in reset, so they sit behind
  // one clock gate that opens only then; the one-cycle pulses stay on the free-running clock
  logic write_clk;

  clock_gate u_write_gate (
    .clk(clk),
    .enable(write_hit | ~rst_n),
    .test_enable(test_mode),
    .gated_clk(write_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_q <= 1'b0;
      push_q <= 1'b0;
    end else begin
      restart_q <= 1'b0;
      push_q <= 1'b0;
      if (write_hit) begin
        if ((cmd_addr_q == ADDR_CTRL) & cmd_wstrb_q[0]) begin
          restart_q <= cmd_wdata_q[1];
        end
        if ((cmd_addr_q == ADDR_DESC_PUSH) & ~push_refused) begin
          push_q <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      desc_q <= '0;
      init_addr_q <= '0;
      init_data_q <= '0;
      irq_enable_q <= '0;
    end else begin
      if (write_hit) begin
        if ((cmd_addr_q == ADDR_CTRL) & cmd_wstrb_q[0]) begin
          enable_q <= cmd_wdata_q[0];
        end
        if (cmd_addr_q == ADDR_IRQ_ENABLE) begin
          irq_enable_q <= IRQ_BITS'(merge_write({13'b0, irq_enable_q}, cmd_wdata_q, strobe_mask));
        end
        for (int word = 0; word < 3; word++) begin
          if (cmd_addr_q == ADDR_DESC0 + 10'(word)) begin
            desc_q[word] <= merge_write(desc_q[word], cmd_wdata_q, strobe_mask);
          end
        end
        if (cmd_addr_q == ADDR_INIT_ADDR) begin
          init_addr_q <= 8'(merge_write({24'b0, init_addr_q}, cmd_wdata_q, strobe_mask));
        end
        for (int word = 0; word < 4; word++) begin
          if (cmd_addr_q == ADDR_INIT_DATA0 + 10'(word)) begin
            init_data_q[word] <= merge_write(init_data_q[word], cmd_wdata_q, strobe_mask);
          end
        end
      end
    end
  end

  // parameter sets
  always_ff @(posedge write_clk) begin
    if (!rst_n) begin
      pset_q <= '0;
    end else if (write_hit & pset_hit & ~pset_refused) begin
      pset_q[cmd_addr_q[4:0]] <= merge_write(pset_q[cmd_addr_q[4:0]], cmd_wdata_q, strobe_mask);
    end
  end

  assign pset_word = pset_q[pset_index];

  // init broadcast request with its own copy of the word
  logic init_accepted;

  assign init_accepted = write_hit & (cmd_addr_q == ADDR_INIT_WRITE) & ~init_pending_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_pending_q <= 1'b0;
    end else if (init_accepted) begin
      init_pending_q <= 1'b1;
    end else if (init_done) begin
      init_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (init_accepted) begin
      pending_addr_q <= init_addr_q;
      pending_data_q <= init_data_q;
    end
  end

  // interrupt status, a set wins over a clear in the same cycle
  logic [IRQ_BITS-1:0] irq_set;
  logic [IRQ_BITS-1:0] irq_clear;

  always_comb begin
    irq_set = '0;
    irq_set[NUM_ENGINES-1:0] = engine_done;
    irq_set[8 +: NUM_ENGINES] = engine_error;
    irq_set[IRQ_OVERFLOW] = queue_overflow;
    irq_set[IRQ_BAD_TAG] = bad_tag;
    irq_set[IRQ_INIT_DONE] = init_done;
  end

  assign irq_clear = (write_hit & (cmd_addr_q == ADDR_IRQ_STATUS)) ? IRQ_BITS'(cmd_wdata_q & strobe_mask) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status_q <= '0;
      irq_level <= 1'b0;
    end else begin
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_set;
      irq_level <= |(irq_status_q & irq_enable_q);
    end
  end

  // bad tag count, saturating
  event_counter #(
    .STEP_BITS(1),
    .SATURATE(1'b1)
  ) u_bad_tag_count (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .step(bad_tag),
    .value(bad_tag_count)
  );

  // per-engine counters
  logic [NUM_ENGINES-1:0][31:0] bins_count;
  logic [NUM_ENGINES-1:0][31:0] slice_count;
  logic [NUM_ENGINES-1:0][31:0] error_count;
  logic [NUM_ENGINES-1:0][9:0]  last_error_q;

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_engine
    event_counter #(
      .STEP_BITS(2),
      .SATURATE(1'b0)
    ) u_bins (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .step(engine_bins[engine]),
      .value(bins_count[engine])
    );

    event_counter #(
      .STEP_BITS(1),
      .SATURATE(1'b0)
    ) u_slices (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .step(engine_done[engine]),
      .value(slice_count[engine])
    );

    event_counter #(
      .STEP_BITS(1),
      .SATURATE(1'b0)
    ) u_errors (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .step(engine_error[engine]),
      .value(error_count[engine])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_error_q <= '0;
    end else begin
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        if (engine_error[engine]) begin
          last_error_q[engine] <= {engine_stream[engine], engine_error_code[engine]};
        end
      end
    end
  end

  // read data
  logic [31:0] read_value;
  logic [31:0] status_value;
  logic [31:0] engine_value;
  logic [2:0]  engine_index;

  always_comb begin
    status_value = '0;
    status_value[NUM_ENGINES-1:0] = engine_busy;
    status_value[13:8] = queue_count;
    status_value[16] = drop_state;
    status_value[17] = queue_full;
    status_value[18] = init_pending_q;
    status_value[23:20] = sets_in_use;
  end

  assign engine_index = cmd_addr_q[4:2];

  always_comb begin
    engine_value = '0;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      if (engine_index == 3'(engine)) begin
        case (cmd_addr_q[1:0])
          2'd0: engine_value = bins_count[engine];
          2'd1: engine_value = slice_count[engine];
          2'd2: engine_value = error_count[engine];
          default: engine_value = {22'b0, last_error_q[engine]};
        endcase
      end
    end
  end

  always_comb begin
    read_value = '0;
    if (pset_hit) begin
      read_value = pset_q[cmd_addr_q[4:0]];
    end else if (cmd_addr_q[9:5] == ADDR_ENGINE_BASE[9:5]) begin
      read_value = engine_value;
    end else begin
      case (cmd_addr_q)
        ADDR_ID: read_value = ID_VALUE;
        ADDR_CONFIG: read_value = {22'b0, 6'(QUEUE_DEPTH), 4'(NUM_ENGINES)};
        ADDR_CTRL: read_value = {31'b0, enable_q};
        ADDR_STATUS: read_value = status_value;
        ADDR_IRQ_STATUS: read_value = {13'b0, irq_status_q};
        ADDR_IRQ_ENABLE: read_value = {13'b0, irq_enable_q};
        ADDR_DESC0: read_value = desc_q[0];
        ADDR_DESC1: read_value = desc_q[1];
        ADDR_DESC2: read_value = desc_q[2];
        ADDR_BAD_TAG_COUNT: read_value = bad_tag_count;
        ADDR_INIT_ADDR: read_value = {24'b0, init_addr_q};
        ADDR_INIT_DATA0: read_value = init_data_q[0];
        ADDR_INIT_DATA0 + 10'd1: read_value = init_data_q[1];
        ADDR_INIT_DATA0 + 10'd2: read_value = init_data_q[2];
        ADDR_INIT_DATA0 + 10'd3: read_value = init_data_q[3];
        default: read_value = '0;
      endcase
    end
  end

  // answer to the slave
  logic ack_toggle_q;
  logic [31:0] ack_rdata_q;
  logic ack_error_q;
  logic regs_up_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_toggle_q <= req_toggle;
      ack_rdata_q <= '0;
      ack_error_q <= 1'b1;
      regs_up_q <= 1'b0;
    end else begin
      regs_up_q <= 1'b1;
      if (cmd_valid_q) begin
        ack_toggle_q <= cmd_toggle_q;
        ack_rdata_q <= cmd_write_q ? 32'b0 : read_value;
        ack_error_q <= cmd_write_q & (init_refused | push_refused | pset_refused);
      end
    end
  end

  assign ack_toggle = ack_toggle_q;
  assign ack_rdata = ack_rdata_q;
  assign ack_error = ack_error_q;
  // the slave stops taking accesses from the first reset cycle of this domain
  assign regs_up = regs_up_q & rst_n_ports;

  assign ctrl_enable = enable_q;
  assign restart = restart_q;
  assign desc_push = push_q;
  // only the descriptor fields that exist are queued
  assign desc_push_data = {desc_q[2][23:0], desc_q[1][28:0], desc_q[0]};
  assign init_addr = pending_addr_q;
  assign init_data = {pending_data_q[3], pending_data_q[2], pending_data_q[1], pending_data_q[0]};
  assign init_pending = init_pending_q;

endmodule
