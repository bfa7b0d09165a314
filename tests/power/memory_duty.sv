package memory_duty_pkg;
  longint unsigned core_cycles;
endpackage

module memory_duty_clock (
  input wire clk
);
  always @(posedge clk) memory_duty_pkg::core_cycles <= memory_duty_pkg::core_cycles + 1;
endmodule

module memory_duty #(
  parameter string KIND = ""
) (
  input wire clk,
  input wire active
);
  longint unsigned active_cycles;
  // time of the last edge with the enable high, -1 for none
  realtime last_active_ns = -1.0;

  always @(posedge clk) begin
    if (active) begin
      active_cycles <= active_cycles + 1;
      last_active_ns <= $realtime;
    end
  end

  final begin
    $display("DUTY %s %m %0d %0d", KIND, active_cycles, memory_duty_pkg::core_cycles);
    $display("LAST_ACCESS %s %m %0.3f", KIND, last_active_ns);
  end
endmodule

bind cabac_top memory_duty_clock u_duty_clock (.clk(clk));
bind fakeram_256x128 memory_duty #(.KIND("fakeram_256x128")) u_duty (.clk(clk), .active(ce_in));
bind fakeregfile_128x64 memory_duty #(.KIND("fakeregfile_128x64")) u_duty (.clk(rclk), .active(ren_in | wen_in));
bind fakeregfile_64x64 memory_duty #(.KIND("fakeregfile_64x64")) u_duty (.clk(rclk), .active(ren_in | wen_in));
