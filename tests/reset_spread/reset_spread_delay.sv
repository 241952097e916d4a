// Reset tree delay

`timescale 1ns/1ps

module reset_spread_delay #(
  parameter int DELAY_PS = 0
) (
  input  logic a,
  output logic y
);

  assign #(DELAY_PS * 0.001) y = a;

endmodule
