module hohoe_axi_read
  import hohoe_ptw_pkg::*;
(
  input  logic clock,
  input  logic reset_n,
  input  logic open,
  input  logic port_enable,
  input  logic [CONTEXTS-1:0] context_enable,

  input  logic [WALKERS-1:0] read_request,
  output logic [WALKERS-1:0] read_grant,
  input  walker_view_t [WALKERS-1:0] walker_view,
  input  logic [WALKERS-1:0] walker_last_level,
  input  logic [WALKERS-1:0] walker_disabled,
  input  logic [WALKERS-1:0] walker_abort,
  output logic [WALKERS-1:0] read_drop,

  output logic axi_arvalid,
  input  logic axi_arready,
  output logic [AXI_ID_BITS-1:0] axi_arid,
  output logic [ADDRESS_BITS-1:0] axi_araddr,
  input  logic axi_rvalid,
  output logic axi_rready,
  input  logic [AXI_ID_BITS-1:0] axi_rid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LINE_BITS-1:0] axi_rdata,
  input  logic [1:0] axi_rresp,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic turn_valid,
  output logic [WALKER_BITS-1:0] turn_walker,
  output logic [WALKERS-1:0] close,
  output logic select_valid,
  output logic [WALKER_BITS-1:0] select_walker,
  output logic select_error,
  output table_entry_t select_entry
);

  // address issue: pick a walker, then form its line address in the next cycle
  logic stage_valid;
  logic [WALKER_BITS-1:0] stage_walker;
  logic [CTX_BITS-1:0] stage_ctx;
  logic stage_disabled;
  logic stage_move;
  logic stage_drop;
  logic stage_free;
  logic address_valid;
  logic [WALKERS-1:0] arbiter_grant;
  logic [WALKER_BITS-1:0] arbiter_walker;
  logic [PPN_BITS-1:0] stage_table;
  logic [INDEX_BITS-1:3] stage_line;
  logic [PPN_BITS-1:0] line_page;

  // padded to a power of two, so that an index past the last walker reads a defined row
  walker_view_t [2**WALKER_BITS-1:0] view_padded;
  logic [2**WALKER_BITS-1:0] last_level_padded;
  logic [2**WALKER_BITS-1:0] disabled_padded;

  for (genvar r = 0; r < 2**WALKER_BITS; r++) begin : g_padded
    assign view_padded[r] = walker_view[padded_row(r, WALKERS)];
    assign last_level_padded[r] = walker_last_level[padded_row(r, WALKERS)];
    assign disabled_padded[r] = walker_disabled[padded_row(r, WALKERS)];
  end

  // a staged read whose context has been disabled is dropped, and its walker aborts
  assign stage_disabled = !context_enable[stage_ctx];
  assign stage_move = stage_valid && !stage_disabled && !address_valid;
  assign stage_drop = stage_valid && stage_disabled;
  assign stage_free = !stage_valid || stage_move || stage_drop;

  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      read_drop[w] = stage_drop && stage_walker == WALKER_BITS'(w);
    end
  end

  hohoe_round_robin #(
    .N(WALKERS)
  ) u_read_arbiter (
    .clock(clock),
    .reset_n(reset_n),
    .request(read_request),
    .advance(stage_free),
    .grant(arbiter_grant)
  );

  assign read_grant = stage_free ? arbiter_grant : '0;

  always_comb begin
    arbiter_walker = '0;
    for (int w = 0; w < WALKERS; w++) begin
      if (arbiter_grant[w]) begin
        arbiter_walker = arbiter_walker | WALKER_BITS'(w);
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
    end else if (stage_free) begin
      stage_valid <= read_request != '0;
    end
  end

  always_ff @(posedge clock) begin
    if (stage_free && read_request != '0) begin
      stage_walker <= arbiter_walker;
      stage_ctx <= view_padded[arbiter_walker].ctx;
      stage_table <= view_padded[arbiter_walker].table_ppn;
      stage_line <= view_padded[arbiter_walker].index[INDEX_BITS-1:3];
    end
  end

  // entry address is table * 4096 + 8 * index with the carry into the page number
  assign line_page = stage_table + PPN_BITS'(stage_line[11:9]);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      address_valid <= 1'b0;
    end else if (stage_move) begin
      address_valid <= 1'b1;
    end else if (axi_arvalid && axi_arready) begin
      address_valid <= 1'b0;
    end
  end

  assign axi_arvalid = address_valid && port_enable;

  always_ff @(posedge clock) begin
    if (stage_move) begin
      axi_arid <= AXI_ID_BITS'(stage_walker);
      axi_araddr <= {line_page, stage_line[8:3], 6'd0};
    end
  end

  // read data capture along the south edge, the fields of each entry only
  logic beat_valid;
  logic beat_owned;
  logic [WALKER_BITS-1:0] beat_walker;
  logic beat_error;
  table_entry_t [7:0] beat_entries;
  logic [2:0] beat_word;
  logic beat_last;
  logic beat_disabled;
  logic read_ready;

  // a beat whose ID names no walker is taken and dropped
  assign beat_owned = axi_rid < AXI_ID_BITS'(WALKERS);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_ready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      read_ready <= open;
      beat_valid <= axi_rvalid && axi_rready && beat_owned;
    end
  end

  assign axi_rready = read_ready && port_enable;

  // both OKAY responses are taken alike; the walker's word, level and enable are looked up at capture
  // to keep the select short
  always_ff @(posedge clock) begin
    beat_walker <= axi_rid[WALKER_BITS-1:0];
    beat_error <= axi_rresp[1];
    beat_word <= view_padded[axi_rid[WALKER_BITS-1:0]].index[2:0];
    beat_last <= last_level_padded[axi_rid[WALKER_BITS-1:0]];
    beat_disabled <= disabled_padded[axi_rid[WALKER_BITS-1:0]];
  end

  always_ff @(posedge clock) begin
    for (int k = 0; k < 8; k++) begin
      beat_entries[k] <= table_entry(axi_rdata[k*WORD_BITS +: WORD_BITS]);
    end
  end

  // a walker of a disabled context ends its walk in a cycle without a beat
  logic [WALKERS-1:0] abort_first;
  logic [WALKER_BITS-1:0] abort_walker;

  assign abort_first = walker_abort & (~walker_abort + WALKERS'(1));

  always_comb begin
    abort_walker = '0;
    for (int w = 0; w < WALKERS; w++) begin
      if (abort_first[w]) begin
        abort_walker = abort_walker | WALKER_BITS'(w);
      end
    end
  end

  assign turn_valid = beat_valid || walker_abort != '0;
  assign turn_walker = beat_valid ? beat_walker : abort_walker;

  // entry select; a beat for a disabled context and a walk without a beat both end as an invalid entry
  table_entry_t entry;
  logic kept;
  logic error;
  logic ending;

  assign kept = beat_valid && !beat_disabled;

  always_comb begin
    entry = beat_entries[beat_word];
    entry.valid = kept && entry.valid;
  end

  assign error = kept && beat_error;
  assign ending = error || !entry.valid || entry.leaf || beat_last;

  // the walk closes to merges at the edge that selects its last entry
  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      close[w] = turn_valid && ending && turn_walker == WALKER_BITS'(w);
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= turn_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (turn_valid) begin
      select_walker <= turn_walker;
      select_error <= error;
      select_entry <= entry;
    end
  end

endmodule
