module hohoe_reset_sync (
  input  logic clock,
  input  logic async_reset_n,
  output logic reset_n,
  output logic port_enable
);

  logic [1:0] release_stage;
  logic [1:0] settle_stage;

  // asynchronous assertion, synchronous release
  always_ff @(posedge clock or negedge async_reset_n) begin
    if (!async_reset_n)
      release_stage <= 2'b00;
    else
      release_stage <= {release_stage[0], 1'b1};
  end

  // two more flops without reset, so that the logic, which resets
  // synchronously, never sees a reset that fell close to a clock edge
  always_ff @(posedge clock) begin
    settle_stage <= {settle_stage[0], release_stage[1]};
  end

  assign reset_n = settle_stage[1];

  // Port handshakes are forced low from the fall of the reset input until the logic has left reset,
  // because the logic sees the reset only two edges later. Only one of the three terms changes at any edge.
  assign port_enable = release_stage[1] && settle_stage[0] && settle_stage[1];

endmodule
