// ----------------------------------------------------------------------------
// sdu_lane_row.sv        One row's step of the merge's lane chain
// ----------------------------------------------------------------------------

module sdu_lane_row (
  input  logic [47:0] west_data,
  input  logic [47:0] east_data,
  input  logic [3:0]  west_pick0,
  input  logic [3:0]  west_pick1,
  input  logic [3:0]  east_pick0,
  input  logic [3:0]  east_pick1,
  input  logic [11:0] check_crossing,
  input  logic [47:0] lane0_in,
  input  logic [47:0] lane1_in,
  output logic [47:0] lane0_out,
  output logic [47:0] lane1_out,
  output logic [1:0]  crossing_differs
);

  // Lane AND-OR, one pick copy for every 12 bits
  for (genvar group = 0; group < 4; group++) begin : g_group
    assign lane0_out[12*group +: 12] = lane0_in[12*group +: 12]
                                     | ({12{west_pick0[group]}} & west_data[12*group +: 12])
                                     | ({12{east_pick0[group]}} & east_data[12*group +: 12]);
    assign lane1_out[12*group +: 12] = lane1_in[12*group +: 12]
                                     | ({12{west_pick1[group]}} & west_data[12*group +: 12])
                                     | ({12{east_pick1[group]}} & east_data[12*group +: 12]);
  end

  // Marker crossing check
  assign crossing_differs[0] = west_data[11:0] != check_crossing;
  assign crossing_differs[1] = east_data[11:0] != check_crossing;

endmodule
