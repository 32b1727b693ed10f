module hohoe_through_bus (
  input  logic         clock,
  input  logic [575:0] bus_in,
  output logic [575:0] bus_out
);

  logic [575:0] stage_west;
  logic [575:0] stage_east;

  // no reset and no enable, so the bus keeps its latency through a core reset
  always_ff @(posedge clock) begin
    stage_west <= bus_in;
    stage_east <= stage_west;
  end

  assign bus_out = stage_east;

endmodule
