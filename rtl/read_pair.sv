// Read data of one pin-facing bank pair, each bank gated by its own select.
module read_pair #(
  parameter int WIDTH = 58
) (
  input  logic [WIDTH-1:0] first_data,
  input  logic [WIDTH-1:0] first_select,
  input  logic [WIDTH-1:0] second_data,
  input  logic [WIDTH-1:0] second_select,
  output logic [WIDTH-1:0] pair_data
);

  assign pair_data = (first_data & first_select) | (second_data & second_select);

endmodule
