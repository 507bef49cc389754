`timescale 1ns / 1ps

package its_model_pkg;

  typedef struct packed {
    bit        delivered;
    bit [4:0]  core;
    bit [10:0] intid;
  } outcome_t;

  function automatic bit [63:0] dt_entry(bit valid, bit [4:0] size, bit [39:0] base);
    return {valid, 18'd0, size, base};
  endfunction

  function automatic bit [63:0] ite_entry(bit valid, bit [10:0] intid, bit [5:0] collection);
    return {valid, 46'd0, collection, intid};
  endfunction

  // ite address bits 47:3
  function automatic bit [44:0] ite_address(bit [39:0] base, bit [15:0] event_id);
    bit [47:0] byte_address;
    byte_address = {base, 8'd0} + {29'd0, event_id, 3'd0};
    return byte_address[47:3];
  endfunction

  function automatic bit [8:0] tc_set(bit [44:0] address);
    return address[8:0] ^ address[17:9];
  endfunction

  class its_model;

    // memory as 64-bit words indexed by address bits 47:3
    bit [63:0] memory [bit [44:0]];

    // values still reachable through a cache until an invalidation is acknowledged
    bit [63:0] stale_words [bit [44:0]][$];
    bit [39:0] dt_base;
    bit [39:0] stale_dt_base [$];

    // where software keeps its device table, apart from the register
    bit [39:0] table_base;

    // 16-byte lines that the interconnect answers with an error
    bit        error_lines [bit [43:0]];

    bit        collection_valid [64];
    bit [4:0]  collection_core [64];
    bit [4:0]  stale_collection [64][$];
    bit        stale_collection_valid [64][$];

    // translation sets that hold a bad way
    bit        bad_sets [bit [8:0]];

    function new();
      dt_base = 0;
      table_base = 0;
      for (int n = 0; n < 64; n++) begin
        collection_valid[n] = 0;
        collection_core[n] = 0;
      end
    endfunction

    // reset of the clk domain
    function void reset();
      dt_base = 0;
      stale_dt_base.delete();
      for (int n = 0; n < 64; n++) begin
        collection_valid[n] = 0;
        collection_core[n] = 0;
        stale_collection[n].delete();
        stale_collection_valid[n].delete();
      end
      stale_words.delete();
      bad_sets.delete();
    endfunction

    function bit [63:0] read_word(bit [44:0] address);
      if (memory.exists(address))
        return memory[address];
      return 64'd0;
    endfunction

    function bit [127:0] read_beat(bit [47:0] byte_address);
      bit [44:0] low;
      low = {byte_address[47:4], 1'b0};
      return {read_word(low | 45'd1), read_word(low)};
    endfunction

    // software changes memory; a cached copy of the old word stays reachable
    function void write_word(bit [44:0] address, bit [63:0] value, bit keep_stale = 1);
      bit [63:0] old;
      old = read_word(address);
      if (keep_stale && old != value && old[63])
        stale_words[address].push_back(old);
      memory[address] = value;
    endfunction

    function bit [44:0] dt_address(bit [39:0] base, bit [15:0] device);
      bit [47:0] byte_address;
      byte_address = {base, 8'd0} + {29'd0, device, 3'd0};
      return byte_address[47:3];
    endfunction

    function void set_device(bit [15:0] device, bit valid, bit [4:0] size, bit [39:0] base,
                             bit keep_stale = 1);
      write_word(dt_address(table_base, device), dt_entry(valid, size, base), keep_stale);
    endfunction

    function void set_event(bit [39:0] base, bit [15:0] event_id, bit valid, bit [10:0] intid,
                            bit [5:0] collection, bit keep_stale = 1);
      write_word(ite_address(base, event_id), ite_entry(valid, intid, collection), keep_stale);
    endfunction

    function void set_dt_base(bit [39:0] base, bit keep_stale = 0);
      if (keep_stale && base != dt_base)
        stale_dt_base.push_back(dt_base);
      dt_base = base;
    endfunction

    function void set_collection(int n, bit valid, bit [4:0] core);
      stale_collection[n].push_back(collection_core[n]);
      stale_collection_valid[n].push_back(collection_valid[n]);
      collection_valid[n] = valid;
      collection_core[n] = core;
    endfunction

    // collection writes are in order with lookups once acknowledged
    function void collection_settled();
      for (int n = 0; n < 64; n++) begin
        stale_collection[n].delete();
        stale_collection_valid[n].delete();
      end
    endfunction

    function void add_error_line(bit [47:0] byte_address);
      error_lines[byte_address[47:4]] = 1;
    endfunction

    function bit failing(bit [44:0] address);
      return error_lines.exists(address[44:1]);
    endfunction

    // the first value is the one in memory, then any still cached
    local function void words_at(bit [44:0] address, ref bit [63:0] values[$]);
      values.delete();
      values.push_back(read_word(address));
      if (stale_words.exists(address))
        foreach (stale_words[address][i])
          values.push_back(stale_words[address][i]);
    endfunction

    local function void add_outcome(ref outcome_t list[$], input outcome_t item);
      foreach (list[i])
        if (list[i] == item)
          return;
      list.push_back(item);
    endfunction

    local function void collection_outcomes(bit [10:0] intid, bit [5:0] collection,
                                            ref outcome_t list[$]);
      outcome_t item;
      item.delivered = collection_valid[collection];
      item.core = item.delivered ? collection_core[collection] : 5'd0;
      item.intid = item.delivered ? intid : 11'd0;
      add_outcome(list, item);
      foreach (stale_collection[collection][i]) begin
        item.delivered = stale_collection_valid[collection][i];
        item.core = item.delivered ? stale_collection[collection][i] : 5'd0;
        item.intid = item.delivered ? intid : 11'd0;
        add_outcome(list, item);
      end
    endfunction

    // every outcome that a message may have with the tables as software left them
    function void outcomes(bit [15:0] device, bit [15:0] event_id, ref outcome_t list[$]);
      bit [39:0] bases[$];
      bit [63:0] dt_values[$];
      bit [63:0] ite_values[$];
      outcome_t  dropped;
      bit [63:0] dt_word;
      bit [63:0] ite_word;
      list.delete();
      dropped = '0;
      bases.push_back(dt_base);
      foreach (stale_dt_base[i])
        bases.push_back(stale_dt_base[i]);
      foreach (bases[b]) begin
        words_at(dt_address(bases[b], device), dt_values);
        foreach (dt_values[d]) begin
          dt_word = dt_values[d];
          if (d == 0 && failing(dt_address(bases[b], device))) begin
            add_outcome(list, dropped);
            continue;
          end
          if (!dt_word[63] || ((event_id >> dt_word[44:40]) != 0)) begin
            add_outcome(list, dropped);
            continue;
          end
          words_at(ite_address(dt_word[39:0], event_id), ite_values);
          foreach (ite_values[e]) begin
            ite_word = ite_values[e];
            if (e == 0 && failing(ite_address(dt_word[39:0], event_id)))
              add_outcome(list, dropped);
            else if (!ite_word[63])
              add_outcome(list, dropped);
            else
              collection_outcomes(ite_word[10:0], ite_word[16:11], list);
          end
        end
      end
    endfunction

    // the one outcome when nothing is stale
    function outcome_t expect_one(bit [15:0] device, bit [15:0] event_id);
      outcome_t list[$];
      outcomes(device, event_id, list);
      return list[0];
    endfunction

    // parity
    function void way_corrupted(bit [8:0] set);
      bad_sets[set] = 1;
    endfunction

    // 1 for a message that hits the device-table cache in range and misses in a set with a bad way
    function int parity_events(bit [15:0] device, bit [15:0] event_id, bit dt_hit, bit tc_hit);
      bit [63:0] dt_word;
      dt_word = read_word(dt_address(dt_base, device));
      if (!dt_hit || tc_hit || !dt_word[63] || ((event_id >> dt_word[44:40]) != 0))
        return 0;
      return bad_sets.exists(tc_set(ite_address(dt_word[39:0], event_id)));
    endfunction

    // a walk fills only a valid ITE read without error, and the fill writes every bad way of its set
    function void walked(bit [15:0] device, bit [15:0] event_id);
      bit [63:0] dt_word;
      bit [63:0] ite_word;
      bit [44:0] address;
      dt_word = read_word(dt_address(dt_base, device));
      if (!dt_word[63] || ((event_id >> dt_word[44:40]) != 0) || failing(dt_address(dt_base, device)))
        return;
      address = ite_address(dt_word[39:0], event_id);
      ite_word = read_word(address);
      if (ite_word[63] && !failing(address))
        bad_sets.delete(tc_set(address));
    endfunction

    // invalidations, applied once acknowledged
    // an entry that is invalid or out of range for the event removes nothing. A failed read with
    // ID 63 may sweep the translation cache as INV_ALL does, so every bad way is then taken as written.
    function void invalidated_event(bit [15:0] device, bit [15:0] event_id, bit read_failed = 0);
      bit [63:0] dt_values[$];
      words_at(dt_address(dt_base, device), dt_values);
      foreach (dt_values[d])
        if (dt_values[d][63] && ((event_id >> dt_values[d][44:40]) == 0)) begin
          stale_words.delete(ite_address(dt_values[d][39:0], event_id));
          bad_sets.delete(tc_set(ite_address(dt_values[d][39:0], event_id)));
        end
      if (read_failed)
        bad_sets.delete();
    endfunction

    function void invalidated_device(bit [15:0] device);
      bit [63:0] dt_values[$];
      bit [44:0] first;
      bit [44:0] last;
      bit [44:0] keys[$];
      words_at(dt_address(dt_base, device), dt_values);
      foreach (dt_values[d]) begin
        first = ite_address(dt_values[d][39:0], 16'd0);
        last = first + (45'd1 << dt_values[d][44:40]);
        foreach (stale_words[address])
          if (address >= first && address < last)
            keys.push_back(address);
      end
      foreach (keys[k])
        stale_words.delete(keys[k]);
      stale_words.delete(dt_address(dt_base, device));

      // the sweep reads every way, so it writes every bad way
      bad_sets.delete();
    endfunction

    function void invalidated_all();
      stale_words.delete();
      stale_dt_base.delete();
      bad_sets.delete();
    endfunction

  endclass

endpackage
