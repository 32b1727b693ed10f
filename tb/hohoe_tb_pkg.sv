`timescale 1ns/1ps

package hohoe_tb_pkg;

  import hohoe_ref_pkg::*;

  localparam int PORTS = 4;
  localparam int WALKERS = hohoe_ptw_pkg::WALKERS;
  localparam int QUEUE_ENTRIES = 2 * WALKERS;
  localparam int PORT_SHARE = 2 * WALKERS / 4;

  // latencies the design promises, counted in core cycles at the ports
  localparam int HIT_LATENCY = 4;
  localparam int RESET_ACT_EDGES = 3;
  localparam int CLEAR_MIN = 260;
  localparam int CLEAR_MAX = 270;
  localparam int CFG_RESET_ACT_EDGES = 3;

  // core-side phase of the bench: running, reset asserted, reset acting, clearing after release
  localparam int CORE_RUNNING = 0;
  localparam int CORE_ASSERTED = 1;
  localparam int CORE_IN_RESET = 2;
  localparam int CORE_CLEARING = 3;

  real    period_ns;
  longint cycle;
  longint cycle_limit;
  int     core_phase;
  int     error_count;
  bit     verbose;
  event   core_edge;
  event   cfg_edge;

  function automatic void fail(string message);
    error_count++;
    $error("[%0d] %s", cycle, message);
  endfunction

  // resets as the bench drives them
  bit     core_reset_drive;
  bit     cfg_reset_drive;
  longint assert_cycle;
  longint release_cycle;
  longint release_edge;  // the first core edge after the reset input rises
  longint clear_cycles;
  int     core_reset_count;
  int     cfg_phase;
  longint cfg_edges;
  longint cfg_posedges;
  longint cfg_assert_edge;

  // L1 requesters and the scoreboard
  typedef struct {
    bit [35:0] vpn;
    bit [3:0]  context_id;
    int        gap;
  } send_item_t;

  typedef struct {
    bit        busy;
    bit [35:0] vpn;
    bit [3:0]  context_id;
    longint    accepted;
  } request_t;

  typedef struct {
    int           port;
    bit [7:0]     tag;
    bit [35:0]    vpn;
    bit [3:0]     context_id;
    longint       accepted;
    longint       answered;
    translation_t result;
  } response_record_t;

  send_item_t       send_queue [PORTS][$];
  request_t         requests [PORTS][256];
  bit               presenting [PORTS];
  int               gap_count [PORTS];
  int               outstanding [PORTS];
  int               max_outstanding [PORTS];
  longint           handshakes [PORTS];
  longint           responses_total;
  longint           requests_total;
  response_record_t response_log [$];
  bit               ready_seen [PORTS];
  longint           ready_at [PORTS];

  // register requester, driven on cfg_clk edges by the bench top
  bit        reg_req_drive;
  bit        reg_write_drive;
  bit [15:0] reg_addr_drive;
  bit [31:0] reg_wdata_drive;
  bit        reg_ack_seen;
  bit        cfg_reset_seen;
  bit [31:0] reg_rdata_seen;
  bit        reg_error_seen;
  bit        register_active;
  bit        register_busy;
  bit        register_abort;
  realtime   reg_req_rose;
  realtime   reg_ack_rose;

  // port levels at core edges around a core reset, from the port reset checker
  localparam int FALL_SAMPLES = 8;

  realtime core_fall_time;
  bit      arvalid_after_fall [FALL_SAMPLES];
  int      fall_samples_taken;
  longint  reset_edges_judged;
  longint  reset_windows;

  // through-bus checker results
  int     bus_latency;
  longint bus_words_checked;

  // table pages and their contexts
  int unsigned page_owner [bit [27:0]];
  bit [27:0]   next_table_page;
  bit          odd_tables;

  function automatic int unsigned context_of_address(bit [39:0] address);
    if (page_owner.exists(address[39:12]))
      return page_owner[address[39:12]];
    return 16;
  endfunction

  // AXI subordinate settings and its reads in flight
  typedef struct {
    bit [4:0]   id;
    bit [39:0]  address;
    longint     accepted;
    longint     due;
    bit         held;
    bit         presented;
    bit [1:0]   response;
    bit [511:0] data;
  } axi_read_t;

  typedef struct {
    bit [33:0] line;
    bit [1:0]  response;
    bit        invalid_data;
  } axi_override_t;

  typedef struct {
    bit [4:0]  id;
    bit [39:0] address;
    longint    accepted;
    realtime   time_accepted;
  } axi_accept_t;

  axi_read_t     axi_pending [$];
  axi_override_t axi_overrides [$];
  axi_accept_t   axi_accepts [$];
  bit            axi_hold_new;
  bit            axi_ready_at_release;
  bit            axi_ar_waiting;
  bit [4:0]      axi_ar_waiting_id;
  bit [39:0]     axi_ar_waiting_address;
  int            axi_hold_context;
  bit            axi_reorder;
  int            axi_latency_min;
  int            axi_latency_max;
  int            axi_arready_pct;
  int            axi_okay_exclusive_pct;
  longint        axi_reads_total;
  longint        axi_reads_done;
  longint        axi_reads_by_context [16];
  longint        axi_request_cycles [$];
  longint        axi_return_cycles [bit [33:0]];
  realtime       axi_return_times [bit [33:0]];

  function automatic void axi_defaults();
    axi_pending.delete();
    axi_overrides.delete();
    axi_accepts.delete();
    axi_hold_new = 1'b0;
    axi_ready_at_release = 1'b0;
    axi_ar_waiting = 1'b0;
    axi_hold_context = -1;
    axi_reorder = 1'b1;
    axi_latency_min = 2;
    axi_latency_max = 12;
    axi_arready_pct = 80;
    axi_okay_exclusive_pct = 10;
  endfunction

  function automatic int axi_release_line(bit [39:0] address);
    int released;
    released = 0;
    foreach (axi_pending[i])
      if (axi_pending[i].held && axi_pending[i].address[39:6] == address[39:6]) begin
        axi_pending[i].held = 1'b0;
        axi_pending[i].due = cycle;
        released++;
      end
    return released;
  endfunction

  // held or not, so that the R transfer falls in the cycle after due
  function automatic int axi_return_line_at(bit [39:0] address, longint due);
    int released;
    released = 0;
    foreach (axi_pending[i])
      if (!axi_pending[i].presented && axi_pending[i].address[39:6] == address[39:6]) begin
        axi_pending[i].held = 1'b0;
        axi_pending[i].due = due;
        released++;
      end
    return released;
  endfunction

  function automatic int axi_release_id(bit [4:0] id);
    int released;
    released = 0;
    foreach (axi_pending[i])
      if (axi_pending[i].held && axi_pending[i].id == id) begin
        axi_pending[i].held = 1'b0;
        axi_pending[i].due = cycle;
        released++;
      end
    return released;
  endfunction

  function automatic void axi_release_all();
    foreach (axi_pending[i])
      if (axi_pending[i].held) begin
        axi_pending[i].held = 1'b0;
        axi_pending[i].due = cycle + $urandom_range(axi_latency_max, axi_latency_min);
      end
  endfunction

  function automatic void axi_release_context(int unsigned context_id);
    axi_hold_context = -1;
    foreach (axi_pending[i])
      if (axi_pending[i].held && context_of_address(axi_pending[i].address) == context_id) begin
        axi_pending[i].held = 1'b0;
        axi_pending[i].due = cycle + $urandom_range(axi_latency_max, axi_latency_min);
      end
  endfunction

  // changes a read already accepted, so that its data or its response differs from memory
  function automatic bit axi_corrupt_pending(bit [39:0] address, bit [1:0] response, bit invalid_data);
    foreach (axi_pending[i])
      if (axi_pending[i].address[39:6] == address[39:6]) begin
        if (response != 2'b00)
          axi_pending[i].response = response;
        if (invalid_data)
          for (int k = 0; k < 8; k++)
            axi_pending[i].data[64*k] = 1'b0;
        return 1'b1;
      end
    return 1'b0;
  endfunction

  function automatic bit axi_line_pending(bit [39:0] address);
    foreach (axi_pending[i])
      if (axi_pending[i].address[39:6] == address[39:6])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int axi_held_count();
    int count;
    count = 0;
    foreach (axi_pending[i])
      if (axi_pending[i].held)
        count++;
    return count;
  endfunction

  function automatic void axi_override_next(bit [39:0] address, bit [1:0] response, bit invalid_data);
    axi_override_t item;
    item.line = address[39:6];
    item.response = response;
    item.invalid_data = invalid_data;
    axi_overrides.push_back(item);
  endfunction

  // register values as written, mirrored for read-back and the model
  bit [27:0] shadow_base [16];
  bit [31:0] shadow_config [16];

  function automatic context_config_t shadow_setting(int unsigned context_id);
    context_config_t setting;
    setting.enable = shadow_config[context_id][0];
    setting.base = shadow_base[context_id];
    setting.depth = 3'(shadow_config[context_id][5:4]) + 3'd1;
    setting.size = shadow_config[context_id][9:8];
    return setting;
  endfunction


  function automatic bit [27:0] allocate_table(int unsigned pages, int unsigned context_id);
    bit [27:0] first;
    if (odd_tables)
      next_table_page[0] = 1'b1;
    else
      next_table_page = (next_table_page + 28'(pages) - 28'd1) & ~(28'(pages) - 28'd1);
    first = next_table_page;
    for (int unsigned k = 0; k < pages; k++)
      page_owner[first + 28'(k)] = context_id;
    next_table_page = first + 28'(pages) + 28'd1;
    return first;
  endfunction

  function automatic int unsigned table_pages(context_config_t setting, int unsigned level);
    int unsigned bits;
    bits = level_bits(setting, level);
    return (bits > 9) ? (1 << (bits - 9)) : 1;
  endfunction

  // entries carry random values in every ignored bit
  function automatic bit [63:0] directory_entry(bit [27:0] next_table);
    bit [63:0] entry;
    entry = {$urandom, $urandom};
    entry[0] = 1'b1;
    entry[4] = 1'b0;
    entry[39:12] = next_table;
    return entry;
  endfunction

  function automatic bit [63:0] leaf_entry(bit [27:0] ppn, bit [2:0] perm, bit [4:0] field, bit last_level);
    bit [63:0] entry;
    entry = {$urandom, $urandom};
    entry[0] = 1'b1;
    entry[3:1] = perm;
    if (!last_level)
      entry[4] = 1'b1;
    entry[11:7] = field;
    entry[39:12] = ppn;
    return entry;
  endfunction

  function automatic bit [27:0] table_at_level(int unsigned context_id, bit [35:0] vpn, int unsigned level);
    context_config_t setting;
    bit [27:0] table_ppn;
    bit [39:0] address;
    bit [63:0] entry;
    setting = shadow_setting(context_id);
    table_ppn = setting.base;
    for (int unsigned upper = 0; upper < level; upper++) begin
      address = entry_address(table_ppn, level_index(setting, vpn, upper));
      entry = read_word(address);
      if (!entry[0] || entry[4]) begin
        entry = directory_entry(allocate_table(table_pages(setting, upper + 1), context_id));
        write_word(address, entry, context_id, cycle);
      end
      table_ppn = entry[39:12];
    end
    return table_ppn;
  endfunction

  function automatic bit [39:0] entry_address_of(int unsigned context_id, bit [35:0] vpn, int unsigned level);
    context_config_t setting;
    setting = shadow_setting(context_id);
    return entry_address(table_at_level(context_id, vpn, level), level_index(setting, vpn, level));
  endfunction

  function automatic void map_leaf(int unsigned context_id, bit [35:0] vpn, int unsigned level, bit [27:0] ppn,
                                   bit [2:0] perm, bit [4:0] field);
    context_config_t setting;
    setting = shadow_setting(context_id);
    write_word(entry_address_of(context_id, vpn, level), leaf_entry(ppn, perm, field, level == setting.depth - 1),
               context_id, cycle);
  endfunction

  function automatic void write_entry(int unsigned context_id, bit [35:0] vpn, int unsigned level, bit [63:0] entry);
    write_word(entry_address_of(context_id, vpn, level), entry, context_id, cycle);
  endfunction

  // every page of the fragment's aligned block up to 2 MB, so that a range answer or a hit agrees with a walk
  function automatic void map_fragment(int unsigned context_id, bit [35:0] vpn, bit [27:0] ppn, bit [2:0] perm,
                                       bit [4:0] field);
    context_config_t setting;
    int unsigned block_bits;
    bit [35:0] first;
    bit [35:0] page;
    setting = shadow_setting(context_id);
    block_bits = (field > 9) ? 9 : field;
    first = vpn & ~((36'd1 << block_bits) - 36'd1);
    for (int unsigned k = 0; k < (1 << block_bits); k++) begin
      page = first + 36'(k);
      map_leaf(context_id, page, setting.depth - 1, ppn + 28'(page - vpn), perm, field);
    end
  endfunction

  function automatic void reset_requesters();
    for (int p = 0; p < PORTS; p++) begin
      send_queue[p].delete();
      presenting[p] = 1'b0;
      gap_count[p] = 0;
      outstanding[p] = 0;
      for (int t = 0; t < 256; t++)
        requests[p][t].busy = 1'b0;
    end
  endfunction

  function automatic void report_outstanding();
    for (int p = 0; p < PORTS; p++)
      for (int t = 0; t < 256; t++)
        if (requests[p][t].busy)
          $display("  outstanding: port %0d tag %0d context %0d vpn %09h accepted %0d", p, t,
                   requests[p][t].context_id, requests[p][t].vpn, requests[p][t].accepted);
    foreach (axi_pending[i])
      $display("  AXI read in flight: id %0d address %010h held %0d", axi_pending[i].id, axi_pending[i].address,
               axi_pending[i].held);
  endfunction

  function automatic void reset_tables();
    memory_words.delete();
    line_errors.delete();
    stale_words.delete();
    config_history.delete();
    page_owner.delete();
    stale_tracking = 1'b0;
    next_table_page = 28'h0010001;
    odd_tables = 1'b1;
    foreach (shadow_base[c]) begin
      shadow_base[c] = '0;
      shadow_config[c] = '0;
    end
  endfunction

endpackage
