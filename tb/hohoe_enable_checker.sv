module hohoe_enable_checker #(
  parameter int CONTEXTS = 16,
  parameter int WALKERS = 24
) (
  input  logic                clock,
  input  logic                reset_n,
  input  logic [CONTEXTS-1:0] context_enable,
  input  hohoe_ptw_pkg::walker_view_t [WALKERS-1:0] walker_view,
  input  logic                probe_staged,
  input  logic [3:0]          probe_staged_ctx,
  input  logic                macros_busy,
  input  logic                probe_read,
  input  logic [3:0]          probe_read_ctx,
  input  logic                arvalid,
  input  logic [4:0]          arid
);

  import hohoe_tb_pkg::fail;

  logic [CONTEXTS-1:0] enable_before;
  logic                arvalid_before;
  longint              probes;
  longint              reads;
  longint              staged_disabled;
  longint              held_disabled;

  initial begin
    probes = 0;
    reads = 0;
    staged_disabled = 0;
    held_disabled = 0;
  end

  // A probe reaches the macros at the edge after its issue and an AR rises on the port at the edge after it leaves
  // the issue stage, so both are judged one edge later against the enable of the cycle before.
  always @(posedge clock) begin
    if (reset_n === 1'b1) begin
      if (probe_read === 1'b1) begin
        probes++;
        assert (enable_before[probe_read_ctx] === 1'b1)
          else fail($sformatf("%m: walk-cache probe of context %0d issued to the macros while its enable was low",
                              probe_read_ctx));
      end
      if (arvalid === 1'b1 && arvalid_before === 1'b0) begin
        reads++;
        assert (arid < WALKERS && enable_before[walker_view[arid].ctx] === 1'b1)
          else fail($sformatf("%m: AR of walker %0d, context %0d, issued while its enable was low", arid,
                              walker_view[arid].ctx));
      end
      if (probe_staged === 1'b1 && context_enable[probe_staged_ctx] !== 1'b1) begin
        staged_disabled++;
        if (macros_busy === 1'b1)
          held_disabled++;
      end
    end
    enable_before <= context_enable;
    arvalid_before <= arvalid;
  end

  final $display("%m: %0d probes and %0d AR issues checked, %0d cycles with a probe of a disabled context staged, %0d %s",
                 probes, reads, staged_disabled, held_disabled, "of them behind a fill or an invalidation step");

endmodule

// kept out of the sign-off bench, which must reach the design through its ports only
bind hohoe_ptw hohoe_enable_checker #(
  .CONTEXTS(hohoe_ptw_pkg::CONTEXTS),
  .WALKERS(hohoe_ptw_pkg::WALKERS)
) u_enable_checker (
  .clock(core_clk),
  .reset_n(core_reset_n),
  .context_enable(context_enable),
  .walker_view(walker_view),
  .probe_staged(u_walk_cache.request_valid),
  .probe_staged_ctx(u_walk_cache.request_ctx),
  .macros_busy(u_walk_cache.fill_valid || u_walk_cache.step_request),
  .probe_read(u_walk_cache.read_valid),
  .probe_read_ctx(u_walk_cache.read_ctx),
  .arvalid(axi_arvalid),
  .arid(axi_arid)
);
