module hohoe_round_robin #(
  parameter int N = 4
) (
  input  logic clock,
  input  logic reset_n,
  input  logic [N-1:0] request,
  input  logic advance,
  output logic [N-1:0] grant
);

  logic [N-1:0] mask;
  logic [N-1:0] masked;
  logic [N-1:0] masked_first;
  logic [N-1:0] first;

  assign masked = request & mask;
  assign masked_first = masked & (~masked + N'(1));
  assign first = request & (~request + N'(1));
  assign grant = (masked != '0) ? masked_first : first;

  // after a grant, the requesters above it come first
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      mask <= '0;
    end else if (advance && request != '0) begin
      mask <= ~((grant << 1) - N'(1));
    end
  end

endmodule
