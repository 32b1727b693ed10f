module hohoe_reg_core (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         test_enable,
  input  logic         request_level,
  input  logic         held_write,
  input  logic [15:0]  held_address,
  // bits 31:28 of a write are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  held_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         done_level,
  output logic [31:0]  done_rdata,
  output logic         done_error,
  output logic [15:0]  context_enable,
  output logic [447:0] context_base,
  output logic [31:0]  context_depth,
  output logic [31:0]  context_size,
  output logic [15:0]  context_frag_off,
  output logic         invalidate_request,
  output logic [3:0]   invalidate_context,
  input  logic         invalidate_done
);

  localparam logic [31:0] ID_VALUE = {16'h4850, 8'(hohoe_ptw_pkg::QUEUE_ENTRIES), 8'(hohoe_ptw_pkg::WALKERS)};

  logic        request_seen;
  logic        request_dropped;
  logic        start;
  logic        start_invalidate;
  logic        finish_invalidate;
  logic        id_hit;
  logic        invalidate_hit;
  logic        context_hit;
  logic        base_hit;
  logic        config_hit;
  logic        decode_error;
  logic [3:0]  selected_context;
  logic [31:0] read_data;

  hohoe_sync u_request_sync (
    .clock (clock),
    .d     (request_level),
    .q     (request_seen)
  );

  // decode
  assign selected_context = held_address[7:4];
  assign id_hit = held_address == 16'h0000;
  assign invalidate_hit = held_address == 16'h0004;
  assign context_hit = held_address[15:8] == 8'h01 && held_address[3] == 1'b0 && held_address[1:0] == 2'b00;
  assign base_hit = context_hit && !held_address[2];
  assign config_hit = context_hit && held_address[2];
  assign decode_error = !(id_hit && !held_write) && !invalidate_hit && !context_hit;

  // held address and data are read only once the synchronized request is seen
  assign start = request_seen && !done_level && !invalidate_request;
  assign start_invalidate = start && held_write && invalidate_hit;
  assign finish_invalidate = invalidate_request && invalidate_done;

  // read data
  always_comb begin
    read_data = 32'd0;
    if (!held_write && id_hit)
      read_data = ID_VALUE;
    if (!held_write && base_hit)
      read_data[27:0] = context_base[28*selected_context +: 28];
    if (!held_write && config_hit) begin
      read_data[0] = context_enable[selected_context];
      read_data[1] = context_frag_off[selected_context];
      read_data[5:4] = context_depth[2*selected_context +: 2];
      read_data[9:8] = context_size[2*selected_context +: 2];
    end
  end

  // operation state
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      done_level <= 1'b0;
      invalidate_request <= 1'b0;
      invalidate_context <= 4'd0;
      request_dropped <= 1'b0;
    end
    else begin
      if (start && !start_invalidate)
        done_level <= 1'b1;
      else if (finish_invalidate && !request_dropped && request_seen)
        done_level <= 1'b1;
      else if (!request_seen)
        done_level <= 1'b0;

      if (start_invalidate)
        invalidate_request <= 1'b1;
      else if (finish_invalidate)
        invalidate_request <= 1'b0;

      if (start_invalidate)
        invalidate_context <= held_data[3:0];

      // a drop during the invalidation means the cfg side was reset, so the
      // invalidation ends without done and a later request is a new one
      if (invalidate_request && !request_seen)
        request_dropped <= 1'b1;
      else if (!invalidate_request)
        request_dropped <= 1'b0;
    end
  end

  // result, stable while done is high
  always_ff @(posedge clock) begin
    if (start) begin
      done_rdata <= read_data;
      done_error <= decode_error;
    end
  end

  // context registers, one clock gate each
  for (genvar c = 0; c < 16; c++) begin : context_slot
    logic        write_base;
    logic        write_config;
    logic        gate_enable;
    logic        gated_clock;
    logic [27:0] base;
    logic        enable;
    logic [1:0]  depth;
    logic [1:0]  size;
    logic        frag_off;

    assign write_base = start && held_write && base_hit && selected_context == 4'(c);
    assign write_config = start && held_write && config_hit && selected_context == 4'(c);

    // the gate is open during reset so that the synchronous reset reaches the registers
    assign gate_enable = write_base || write_config || !reset_n;

    hohoe_clock_gate u_gate (
      .clock       (clock),
      .enable      (gate_enable),
      .test_enable (test_enable),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      if (!reset_n) begin
        base <= 28'd0;
        enable <= 1'b0;
        depth <= 2'd0;
        size <= 2'd0;
        frag_off <= 1'b0;
      end
      else begin
        if (write_base)
          base <= held_data[27:0];

        if (write_config) begin
          enable <= held_data[0];
          frag_off <= held_data[1];
          depth <= held_data[5:4];
          size <= held_data[9:8];
        end
      end
    end

    assign context_base[28*c +: 28] = base;
    assign context_enable[c] = enable;
    assign context_depth[2*c +: 2] = depth;
    assign context_size[2*c +: 2] = size;
    assign context_frag_off[c] = frag_off;
  end

endmodule
