module hohoe_reg_port (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  // no register takes bits 31:28 of a write
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,
  output logic        request_level,
  output logic        held_write,
  output logic [15:0] held_address,
  output logic [31:0] held_data,
  input  logic        done_level,
  input  logic [31:0] done_rdata,
  input  logic        done_error
);

  logic done_seen;
  logic accept;
  logic complete;
  logic [27:0] held_low;

  hohoe_sync u_done_sync (
    .clock (clock),
    .d     (done_level),
    .q     (done_seen)
  );

  // a new request waits until the core has dropped the previous done,
  // which after a cfg reset can still be on its way back
  assign accept = reg_req && !request_level && !reg_ack && !done_seen;
  assign complete = request_level && done_seen;

  // held request
  always_ff @(posedge clock) begin
    if (accept) begin
      held_write <= reg_write;
      held_address <= reg_addr;
      held_low <= reg_wdata[27:0];
    end
  end

  assign held_data = {4'd0, held_low};

  // handshake
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      request_level <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= 32'd0;
      reg_error <= 1'b0;
    end
    else begin
      if (accept)
        request_level <= 1'b1;
      else if (complete)
        request_level <= 1'b0;

      if (complete)
        reg_ack <= 1'b1;
      else if (!reg_req)
        reg_ack <= 1'b0;

      if (complete) begin
        reg_rdata <= done_rdata;
        reg_error <= done_error;
      end
    end
  end

endmodule
