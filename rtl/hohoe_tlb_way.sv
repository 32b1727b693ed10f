module hohoe_tlb_way
  import hohoe_ptw_pkg::*;
#(
  parameter int SIZE_CLASS = CLASS_4K
) (
  input  logic clock,
  input  logic test_enable,

  input  logic enable,
  input  logic write,
  input  logic [TLB_SET_BITS-1:0] address,
  input  logic [WORD_BITS-1:0] write_data,

  input  logic lookup_valid,
  // each class compares and passes on its own part of the VPN
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [VPN_BITS-1:0] lookup_vpn,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [CTX_BITS-1:0] lookup_ctx,
  output logic hit,
  output logic entry_valid,
  output translation_t translation,

  input  logic [CTX_BITS-1:0] sweep_ctx,
  output logic sweep_match
);

  // the 64 KB and 2 MB words leave their top bits unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WORD_BITS-1:0] word;
  /* verilator lint_on UNUSEDSIGNAL */

  hohoe_sram_256x64 u_way (
    .clock(clock),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_data),
    .read_data(word)
  );

  // fields common to every class
  logic [PERM_BITS-1:0] perm;
  logic [CTX_BITS-1:0] ctx;
  logic valid;

  assign perm = word[3:1];
  assign ctx = word[7:4];
  assign valid = perm != '0;
  assign sweep_match = valid && ctx == sweep_ctx;

  // tag compare and response fields of this class
  logic tag_match;
  translation_t found;

  if (SIZE_CLASS == CLASS_2M) begin : g_2m
    assign tag_match = word[50:32] == lookup_vpn[35:17];
    assign found.ppn = {word[31:13], lookup_vpn[8:0]};
    assign found.frag = word[12:8];
  end else if (SIZE_CLASS == CLASS_64K) begin : g_64k
    assign tag_match = word[60:37] == lookup_vpn[35:12];
    assign found.ppn = {word[36:13], lookup_vpn[3:0]};
    assign found.frag = word[12:8];
  end else begin : g_4k
    logic small_fragment;
    logic [PPN_BITS-1:0] stored;

    assign small_fragment = word[0];
    assign stored = word[35:8];
    assign tag_match = word[63:36] == lookup_vpn[35:8];

    // the lowest set bit of the PPN's low three gives a fragment of 1 to 3
    always_comb begin
      found.ppn = stored;
      found.frag = '0;
      if (small_fragment && stored[0]) begin
        found.ppn[0] = lookup_vpn[0];
        found.frag = 5'd1;
      end else if (small_fragment && stored[1]) begin
        found.ppn[1:0] = lookup_vpn[1:0];
        found.frag = 5'd2;
      end else if (small_fragment && stored[2]) begin
        found.ppn[2:0] = lookup_vpn[2:0];
        found.frag = 5'd3;
      end
    end
  end

  assign found.perm = perm;

  // read register beside the macro, clocked only after a lookup read
  logic gated_clock;

  hohoe_clock_gate u_clock_gate (
    .clock(clock),
    .enable(lookup_valid),
    .test_enable(test_enable),
    .gated_clock(gated_clock)
  );

  always_ff @(posedge gated_clock) begin
    hit <= valid && ctx == lookup_ctx && tag_match;
    entry_valid <= valid;
    translation <= found;
  end

endmodule
