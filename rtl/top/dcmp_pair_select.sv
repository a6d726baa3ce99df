// ============================================================================
// dcmp_pair_select.sv : read select of one bank pair
// ============================================================================

module dcmp_pair_select (
  input  logic [1:0]   pick,
  input  logic [255:0] data0,
  input  logic [255:0] data1,
  output logic [255:0] out
);

  assign out = ({256{pick[0]}} & data0) | ({256{pick[1]}} & data1);

endmodule
