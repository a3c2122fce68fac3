// A signal that arrives late in the cycle selects between two values formed ahead of it. The
// module boundary keeps synthesis from folding the select into the logic before it.
module slc_quad_late_select #(
  parameter int WIDTH = 1
) (
  input select,
  input [WIDTH-1:0] low,
  input [WIDTH-1:0] high,
  output [WIDTH-1:0] value
);

  assign value = select ? high : low;

endmodule
