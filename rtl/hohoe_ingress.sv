module hohoe_ingress
  import hohoe_ptw_pkg::*;
(
  input  logic clock,
  input  logic reset_n,
  input  logic open,
  input  logic port_enable,

  input  logic request_valid,
  output logic request_ready,
  input  request_t request,

  output logic head_valid,
  output request_t head,
  input  logic pop
);

  logic ready;
  logic spare_valid;
  request_t spare;
  logic push;
  logic full;

  assign request_ready = ready && port_enable;
  assign push = request_valid && request_ready;
  assign full = head_valid && !pop && (spare_valid || push);

  // two entries, so ready can come from a register one cycle late
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      head_valid <= (head_valid && !pop) || spare_valid || push;
      spare_valid <= full;
      ready <= open && !full;
    end
  end

  always_ff @(posedge clock) begin
    if (!head_valid || pop) begin
      head <= spare_valid ? spare : request;
    end
  end

  always_ff @(posedge clock) begin
    if (head_valid && !pop && push) begin
      spare <= request;
    end
  end

endmodule
