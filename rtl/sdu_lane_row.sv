// ----------------------------------------------------------------------------
// sdu_lane_row.sv        One row's step of the merge's lane chain
// ----------------------------------------------------------------------------

module sdu_lane_row (
  input  logic [47:0] west_data,
  input  logic [47:0] east_data,
  input  logic [1:0]  west_pick,
  input  logic [1:0]  east_pick,
  input  logic [11:0] check_crossing,
  input  logic [47:0] lane0_in,
  input  logic [47:0] lane1_in,
  output logic [47:0] lane0_out,
  output logic [47:0] lane1_out,
  output logic [1:0]  crossing_differs
);

  // Lane AND-OR
  assign lane0_out = lane0_in | ({48{west_pick[0]}} & west_data) | ({48{east_pick[0]}} & east_data);
  assign lane1_out = lane1_in | ({48{west_pick[1]}} & west_data) | ({48{east_pick[1]}} & east_data);

  // Marker crossing check
  assign crossing_differs[0] = west_data[11:0] != check_crossing;
  assign crossing_differs[1] = east_data[11:0] != check_crossing;

endmodule
