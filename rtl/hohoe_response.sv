module hohoe_response
  import hohoe_ptw_pkg::*;
(
  input  logic clock,
  input  logic reset_n,
  input  logic port_enable,

  input  logic lookup_valid,
  input  response_t lookup_response,
  input  logic drain_valid,
  input  response_t drain_response,

  output logic rsp_valid,
  output logic [TAG_BITS-1:0] rsp_tag,
  output logic [PPN_BITS-1:0] rsp_ppn,
  output logic [PERM_BITS-1:0] rsp_perm,
  output logic [FRAG_BITS-1:0] rsp_frag,
  output logic [1:0] rsp_status
);

  logic valid;
  response_t response;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      valid <= 1'b0;
    end else begin
      valid <= lookup_valid || drain_valid;
    end
  end

  // a hit or fault of the lookup pipeline goes before a queued answer
  always_ff @(posedge clock) begin
    if (lookup_valid) begin
      response <= lookup_response;
    end else if (drain_valid) begin
      response <= drain_response;
    end
  end

  assign rsp_valid = valid && port_enable;
  assign rsp_tag = response.tag;
  assign rsp_ppn = response.translation.ppn;
  assign rsp_perm = response.translation.perm;
  assign rsp_frag = response.translation.frag;
  assign rsp_status = response.status;

endmodule
