`timescale 1ns/1ps

// A DDR cell's pin is timed from the mux select alone, which holds only while each half
// changes when the mux does not select it: the rise half while clk is low, the fall half
// while clk is high. The halves load with nonblocking assignments, so each edge here still
// sees the value from before it. The run ends at the first error, so that no BENCH PASS
// follows it.
module ddr_half_order (
  input wire clk,
  input wire rise_data,
  input wire fall_data
);

  reg rise_held;
  reg fall_held;
  bit rise_seen = 1'b0;
  bit fall_seen = 1'b0;
  longint cycles = 0;

  always @(posedge clk) begin
    if (fall_seen && fall_data !== fall_held) begin
      $error("%m: fall_data changed while clk was low");
      $finish;
    end
    rise_held = rise_data;
    rise_seen = 1'b1;
  end

  always @(negedge clk) begin
    if (rise_seen && rise_data !== rise_held) begin
      $error("%m: rise_data changed while clk was high");
      $finish;
    end
    fall_held = fall_data;
    fall_seen = 1'b1;
    cycles++;
  end

  final
    $display("ddr order: %m watched %0d clock cycles", cycles);

endmodule

bind ddr_out_cell ddr_half_order u_half_order (
  .clk       (clk),
  .rise_data (rise_data),
  .fall_data (fall_data)
);
