package hohoe_ref_pkg;

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_FAULT = 2'd1;
  localparam logic [1:0] STATUS_BUS_ERROR = 2'd2;

  localparam longint FOREVER = 64'h7fff_ffff_ffff_ffff;

  typedef struct packed {
    logic        enable;
    logic [27:0] base;
    logic [2:0]  depth;
    logic [1:0]  size;
  } context_config_t;

  typedef struct packed {
    logic [1:0]  status;
    logic [27:0] ppn;
    logic [2:0]  perm;
    logic [4:0]  frag;
  } translation_t;

  // a register setting of one context and the core cycles in which it may have been in use
  typedef struct {
    int unsigned     context_id;
    context_config_t setting;
    longint          valid_from;
    longint          valid_to;
  } config_epoch_t;

  // A frag_off value stays in the TLB's entries after it is replaced, until an invalidation of the context that
  // starts after the replacing write has been acknowledged.
  typedef struct {
    int unsigned context_id;
    bit          frag_off;
    longint      valid_from;
    longint      replaced;
    longint      valid_to;
  } frag_off_epoch_t;

  // an overwritten table word that the TLB or the walk cache may still hold
  typedef struct {
    bit [36:0]   word_address;
    bit [63:0]   value;
    int unsigned context_id;
    longint      created;
    longint      expiry;
  } stale_word_t;

  bit [63:0]     memory_words [bit [36:0]];
  bit [1:0]      line_errors [bit [33:0]];
  config_epoch_t config_history [$];
  frag_off_epoch_t frag_off_history [$];
  stale_word_t   stale_words [$];
  bit            stale_tracking;

  // page-table memory

  function automatic bit [63:0] read_word(bit [39:0] address);
    bit [36:0] key;
    key = address[39:3];
    if (memory_words.exists(key))
      return memory_words[key];
    return 64'd0;
  endfunction

  function automatic bit word_written(bit [39:0] address);
    return memory_words.exists(address[39:3]);
  endfunction

  function automatic void write_word(bit [39:0] address, bit [63:0] value, int unsigned context_id, longint now);
    bit [63:0] old_value;
    stale_word_t stale;
    old_value = read_word(address);
    if (stale_tracking && old_value != value) begin
      stale.word_address = address[39:3];
      stale.value = old_value;
      stale.context_id = context_id;
      stale.created = now;
      stale.expiry = FOREVER;
      stale_words.push_back(stale);
    end
    memory_words[address[39:3]] = value;
  endfunction

  function automatic void set_line_error(bit [39:0] address, bit [1:0] response);
    line_errors[address[39:6]] = response;
  endfunction

  function automatic bit [1:0] line_response(bit [39:0] address);
    if (line_errors.exists(address[39:6]))
      return line_errors[address[39:6]];
    return 2'b00;
  endfunction

  // an invalidation started at cycle started and acknowledged at cycle finished ends what was stale before it
  function automatic void expire_stale(int unsigned context_id, longint started, longint finished);
    foreach (stale_words[i])
      if (stale_words[i].context_id == context_id && stale_words[i].created < started && stale_words[i].expiry == FOREVER)
        stale_words[i].expiry = finished;
    // A bench sequence requests the invalidation in the cycle in which the write's access ends, so a value
    // replaced in that cycle counts as replaced before it.
    foreach (frag_off_history[i])
      if (frag_off_history[i].context_id == context_id && frag_off_history[i].replaced <= started &&
          frag_off_history[i].valid_to == FOREVER)
        frag_off_history[i].valid_to = finished;
  endfunction

  function automatic void expire_all_stale(longint now);
    foreach (stale_words[i])
      if (stale_words[i].expiry == FOREVER)
        stale_words[i].expiry = now;
  endfunction

  function automatic void prune_stale(longint oldest_open);
    for (int i = stale_words.size() - 1; i >= 0; i--)
      if (stale_words[i].expiry < oldest_open)
        stale_words.delete(i);
  endfunction

  // register history

  function automatic void reset_configs(longint now);
    config_epoch_t epoch;
    foreach (config_history[i])
      if (config_history[i].valid_to == FOREVER)
        config_history[i].valid_to = now;
    for (int c = 0; c < 16; c++) begin
      epoch.context_id = c;
      epoch.setting = '0;
      epoch.setting.depth = 3'd1;
      epoch.valid_from = now;
      epoch.valid_to = FOREVER;
      config_history.push_back(epoch);
    end
    reset_frag_off(now);
  endfunction

  // a register write is in effect somewhere between its request and its acknowledge
  function automatic void begin_config(int unsigned context_id, context_config_t setting, longint now);
    config_epoch_t epoch;
    epoch.context_id = context_id;
    epoch.setting = setting;
    epoch.valid_from = now;
    epoch.valid_to = FOREVER;
    config_history.push_back(epoch);
  endfunction

  function automatic void end_config(int unsigned context_id, longint now);
    int newest;
    newest = -1;
    foreach (config_history[i])
      if (config_history[i].context_id == context_id && config_history[i].valid_to == FOREVER)
        newest = i;
    foreach (config_history[i])
      if (config_history[i].context_id == context_id && config_history[i].valid_to == FOREVER && i != newest)
        config_history[i].valid_to = now;
  endfunction

  function automatic void prune_configs(longint oldest_open);
    for (int i = config_history.size() - 1; i >= 0; i--)
      if (config_history[i].valid_to < oldest_open)
        config_history.delete(i);
    for (int i = frag_off_history.size() - 1; i >= 0; i--)
      if (frag_off_history[i].valid_to < oldest_open)
        frag_off_history.delete(i);
  endfunction

  // frag_off history

  // a core reset clears frag_off and the TLB together
  function automatic void reset_frag_off(longint now);
    frag_off_epoch_t epoch;
    foreach (frag_off_history[i]) begin
      if (frag_off_history[i].replaced == FOREVER)
        frag_off_history[i].replaced = now;
      if (frag_off_history[i].valid_to == FOREVER)
        frag_off_history[i].valid_to = now;
    end
    for (int c = 0; c < 16; c++) begin
      epoch.context_id = c;
      epoch.frag_off = 1'b0;
      epoch.valid_from = now;
      epoch.replaced = FOREVER;
      epoch.valid_to = FOREVER;
      frag_off_history.push_back(epoch);
    end
  endfunction

  // a CTX_CONFIG write is in effect somewhere between its request and its acknowledge
  function automatic void begin_frag_off(int unsigned context_id, bit frag_off, longint now);
    frag_off_epoch_t epoch;
    epoch.context_id = context_id;
    epoch.frag_off = frag_off;
    epoch.valid_from = now;
    epoch.replaced = FOREVER;
    epoch.valid_to = FOREVER;
    frag_off_history.push_back(epoch);
  endfunction

  function automatic void end_frag_off(int unsigned context_id, longint now);
    int newest;
    newest = -1;
    foreach (frag_off_history[i])
      if (frag_off_history[i].context_id == context_id && frag_off_history[i].replaced == FOREVER)
        newest = i;
    foreach (frag_off_history[i])
      if (frag_off_history[i].context_id == context_id && frag_off_history[i].replaced == FOREVER && i != newest)
        frag_off_history[i].replaced = now;
  endfunction

  // the frag_off values that a request accepted at one cycle and answered at another may have met, bit v for v
  function automatic bit [1:0] frag_off_choices(int unsigned context_id, longint accepted, longint answered);
    bit [1:0] choices;
    choices = 2'b00;
    foreach (frag_off_history[i])
      if (frag_off_history[i].context_id == context_id && frag_off_history[i].valid_from <= answered &&
          frag_off_history[i].valid_to >= accepted)
        choices[frag_off_history[i].frag_off] = 1'b1;
    return choices;
  endfunction

  // walk geometry

  function automatic int unsigned root_bits(context_config_t setting);
    int unsigned remaining;
    if (setting.depth <= 1)
      return 9 + setting.size;
    remaining = 36 - (9 + setting.size) - 9 * (setting.depth - 2);
    return (remaining > 9) ? 9 : remaining;
  endfunction

  function automatic int unsigned level_bits(context_config_t setting, int unsigned level);
    if (level == 0)
      return root_bits(setting);
    if (level == setting.depth - 1)
      return 9 + setting.size;
    return 9;
  endfunction

  function automatic int unsigned level_span(context_config_t setting, int unsigned level);
    if (level >= setting.depth - 1)
      return 0;
    return (9 + setting.size) + 9 * (setting.depth - 2 - level);
  endfunction

  function automatic bit vpn_in_range(context_config_t setting, bit [35:0] vpn);
    int unsigned covered;
    covered = level_span(setting, 0) + root_bits(setting);
    if (covered >= 36)
      return 1'b1;
    return (vpn >> covered) == 36'd0;
  endfunction

  function automatic bit [11:0] level_index(context_config_t setting, bit [35:0] vpn, int unsigned level);
    bit [35:0] shifted;
    shifted = vpn >> level_span(setting, level);
    return 12'(shifted & ((36'd1 << level_bits(setting, level)) - 36'd1));
  endfunction

  function automatic bit [39:0] entry_address(bit [27:0] table_ppn, bit [11:0] index);
    return {table_ppn, 12'd0} + {25'd0, index, 3'd0};
  endfunction

  // leaves

  function automatic bit [4:0] effective_fragment(bit [35:0] vpn, bit [27:0] ppn, int unsigned limit);
    int unsigned fragment;
    fragment = 0;
    for (int unsigned k = 1; k <= limit; k++) begin
      if (vpn[k-1] != ppn[k-1])
        break;
      fragment = k;
    end
    return 5'(fragment);
  endfunction

  // with frag_off the leaf's fragment field counts as 0, so the entry covers the level's span alone
  function automatic translation_t leaf_translation(bit [63:0] entry, bit [35:0] vpn, int unsigned span,
                                                    bit frag_off = 1'b0);
    translation_t result;
    bit [27:0] low_mask;
    int unsigned field;
    low_mask = (span >= 28) ? 28'hfff_ffff : 28'((28'd1 << span) - 28'd1);
    result.status = STATUS_OK;
    result.ppn = (entry[39:12] & ~low_mask) | (vpn[27:0] & low_mask);
    result.perm = entry[3:1];
    field = frag_off ? 0 : entry[11:7];
    if (span > field)
      field = span;
    if (field > 27)
      field = 27;
    result.frag = effective_fragment(vpn, result.ppn, field);
    return result;
  endfunction

  function automatic translation_t fault_translation(bit [1:0] status);
    translation_t result;
    result = '0;
    result.status = status;
    return result;
  endfunction

  // the stale words that one request may see, gathered before its walks
  stale_word_t applicable [$];

  // one walk, in which choice[level] picks the current word (0) or one of its applicable stale values
  function automatic bit walk(context_config_t setting, bit frag_off, bit [35:0] vpn, int unsigned choice [4],
                              output translation_t result);
    bit [27:0] table_ppn;
    bit [39:0] address;
    bit [63:0] entry;
    int unsigned option;
    bit found;
    if (!setting.enable || !vpn_in_range(setting, vpn)) begin
      result = fault_translation(STATUS_FAULT);
      return 1'b1;
    end
    table_ppn = setting.base;
    for (int unsigned level = 0; level < setting.depth; level++) begin
      address = entry_address(table_ppn, level_index(setting, vpn, level));
      if (line_response(address) >= 2'b10) begin
        result = fault_translation(STATUS_BUS_ERROR);
        return choice[level] == 0;
      end
      entry = read_word(address);
      if (choice[level] != 0) begin
        option = 0;
        found = 1'b0;
        foreach (applicable[i])
          if (!found && applicable[i].word_address == address[39:3]) begin
            option++;
            if (option == choice[level]) begin
              entry = applicable[i].value;
              found = 1'b1;
            end
          end
        if (!found)
          return 1'b0;
      end
      if (!entry[0]) begin
        result = fault_translation(STATUS_FAULT);
        return 1'b1;
      end
      if (level == setting.depth - 1 || entry[4]) begin
        result = leaf_translation(entry, vpn, level_span(setting, level), frag_off);
        return 1'b1;
      end
      table_ppn = entry[39:12];
    end
    result = fault_translation(STATUS_FAULT);
    return 1'b1;
  endfunction

  function automatic translation_t translate(context_config_t setting, bit [35:0] vpn, bit frag_off = 1'b0);
    translation_t result;
    int unsigned choice [4];
    foreach (choice[i])
      choice[i] = 0;
    applicable.delete();
    void'(walk(setting, frag_off, vpn, choice, result));
    return result;
  endfunction

  function automatic context_config_t current_config(int unsigned context_id);
    context_config_t setting;
    setting = '0;
    foreach (config_history[i])
      if (config_history[i].context_id == context_id && config_history[i].valid_to == FOREVER)
        setting = config_history[i].setting;
    return setting;
  endfunction

  // every response that a request accepted at one cycle and answered at another may receive
  function automatic void acceptable(int unsigned context_id, bit [35:0] vpn, longint accepted, longint answered,
                                     ref translation_t results [$]);
    int unsigned per_word [bit [36:0]];
    int unsigned radix;
    int unsigned combinations;
    int unsigned choice [4];
    int unsigned code;
    translation_t result;
    bit [1:0] frag_off_seen;
    bit duplicate;
    results.delete();
    applicable.delete();
    radix = 1;
    foreach (stale_words[i])
      if (stale_words[i].context_id == context_id && stale_words[i].expiry >= accepted) begin
        applicable.push_back(stale_words[i]);
        if (per_word.exists(stale_words[i].word_address))
          per_word[stale_words[i].word_address]++;
        else
          per_word[stale_words[i].word_address] = 1;
        if (per_word[stale_words[i].word_address] + 1 > radix)
          radix = per_word[stale_words[i].word_address] + 1;
      end
    if (radix > 4)
      radix = 4;
    combinations = radix ** 4;
    frag_off_seen = frag_off_choices(context_id, accepted, answered);
    foreach (config_history[i]) begin
      if (config_history[i].context_id != context_id || config_history[i].valid_from > answered ||
          config_history[i].valid_to < accepted)
        continue;
      for (int frag_off = 0; frag_off < 2; frag_off++) begin
        if (!frag_off_seen[frag_off])
          continue;
        for (int unsigned combination = 0; combination < combinations; combination++) begin
          code = combination;
          for (int level = 0; level < 4; level++) begin
            choice[level] = code % radix;
            code = code / radix;
          end
          if (!walk(config_history[i].setting, 1'(frag_off), vpn, choice, result))
            continue;
          duplicate = 1'b0;
          foreach (results[k])
            if (results[k] == result)
              duplicate = 1'b1;
          if (!duplicate)
            results.push_back(result);
        end
      end
    end
  endfunction

  function automatic string describe(translation_t result);
    return $sformatf("status %0d ppn %07h perm %0d frag %0d", result.status, result.ppn, result.perm, result.frag);
  endfunction

endpackage
