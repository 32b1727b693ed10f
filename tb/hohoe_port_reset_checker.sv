module hohoe_port_reset_checker (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       arvalid,
  input  logic       rready,
  input  logic [3:0] req_valid,
  input  logic [3:0] req_ready,
  input  logic [3:0] rsp_valid
);

  import hohoe_tb_pkg::*;

  // the logic sees the release at the fourth edge after the rise, so the fifth still samples reset values
  localparam int RELEASE_EDGES = 4;
  localparam int POWER_ON_EDGES = 4;

  bit    quiet;
  bit    idle;
  bit    power_on;
  int    edges_since_fall;
  int    edges_since_rise;

  initial begin
    quiet = 1'b1;
    idle = 1'b1;
    power_on = 1'b1;
    edges_since_fall = 0;
    edges_since_rise = -1;
    fall_samples_taken = 0;
    reset_edges_judged = 0;
    reset_windows = 0;
  end

  function automatic bit any_high();
    return arvalid !== 1'b0 || rready !== 1'b0 || req_ready !== 4'b0000 || rsp_valid !== 4'b0000;
  endfunction

  function automatic string levels();
    return $sformatf("axi_arvalid %b axi_rready %b l1 ready %b l1 rsp_valid %b", arvalid, rready, req_ready, rsp_valid);
  endfunction

  // No transfer on a core port from the fall of core_rst_n until the clear after it has ended: the four
  // handshake outputs must be low from the fall, including a pulse that ends before the logic is reset.
  always @(negedge reset_n) begin
    if ($realtime > 0.0) begin
      quiet = 1'b1;
      idle = 1'b1;
      power_on = 1'b0;
      edges_since_fall = 0;
      edges_since_rise = -1;
      core_fall_time = $realtime;
      fall_samples_taken = 0;
      reset_windows++;
      #0.001;
      if (any_high())
        fail($sformatf("core ports not quiet 1 ps after the fall of core_rst_n: %s", levels()));
    end
  end

  always @(posedge reset_n)
    edges_since_rise = 0;

  function automatic void check_idle();
    reset_edges_judged++;
    if (arvalid !== 1'b0 || rsp_valid !== 4'b0000)
      fail($sformatf("axi_arvalid %b or l1 rsp_valid %b high after a core reset before any request was taken",
                     arvalid, rsp_valid));
    if ((req_valid & req_ready) != 4'b0000)
      idle = 1'b0;
  endfunction

  // once ready has risen, no read and no response before the first request is taken
  always @(posedge clock) begin
    if (!quiet && idle)
      check_idle();
    if (quiet) begin
      edges_since_fall++;
      if (edges_since_rise >= 0)
        edges_since_rise++;
      if (!power_on && edges_since_fall <= FALL_SAMPLES) begin
        arvalid_after_fall[edges_since_fall - 1] = arvalid === 1'b1;
        fall_samples_taken = edges_since_fall;
      end
      if (edges_since_rise > RELEASE_EDGES + 1 && req_ready !== 4'b0000 && !$isunknown(req_ready)) begin
        quiet = 1'b0;
        check_idle();
      end else if (!power_on || edges_since_fall >= POWER_ON_EDGES) begin
        reset_edges_judged++;
        if (any_high()) begin
          if (edges_since_rise < 0)
            fail($sformatf("core ports not quiet at the edge %0d after the fall of core_rst_n: %s", edges_since_fall,
                           levels()));
          else
            fail($sformatf("core ports not quiet at the edge %0d after the rise of core_rst_n (%0d after its fall): %s",
                           edges_since_rise, edges_since_fall, levels()));
        end
      end
    end
  end

  final $display("%m: %0d core resets after power-on, %0d edges judged quiet", reset_windows, reset_edges_judged);

endmodule
