module hohoe_walker_checker (
  input  logic        clock,
  input  logic        root_miss,
  input  logic [27:0] table_ppn,
  input  logic [27:0] base
);

  import hohoe_tb_pkg::*;

  longint root_misses;

  initial root_misses = 0;

  // The base reload at a root-level miss writes what the table PPN already holds, because the start edge
  // loads both from one snapshot and a miss above the root leaves the PPN alone.
  always @(posedge clock) begin
    if (root_miss === 1'b1) begin
      root_misses++;
      assert (table_ppn === base)
        else fail($sformatf("%m: table PPN %07h at a root-level walk-cache miss, context base %07h", table_ppn, base));
    end
  end

  final $display("%m: %0d root-level misses checked", root_misses);

endmodule

// kept out of the sign-off bench, which must reach the design through its ports only
bind hohoe_walker hohoe_walker_checker u_walker_checker (
  .clock(clock),
  .root_miss(state == PROBE_WAIT && probe_done && !probe_hit && level == 2'd0),
  .table_ppn(table_ppn),
  .base(walk_context.base)
);
