diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-24 21:28:04.836328456 +0000
+++ b/design.json	2026-12-24 21:32:44.755624339 +0000
@@ -35,6 +35,7 @@
     "top": "tb_safflower_its",
     "files": [
       "model/its_model.sv",
+      "tb/its_fault_pkg.sv",
       "tb/its_bench_pkg.sv",
       "tb/its_msg_source.sv",
       "tb/its_axi_memory.sv",
diff -ruN a/macros/fakeram_256x64.v b/macros/fakeram_256x64.v
--- a/macros/fakeram_256x64.v	2026-12-24 21:28:04.837932535 +0000
+++ b/macros/fakeram_256x64.v	2026-12-24 21:40:07.673168358 +0000
@@ -9,6 +9,31 @@
 
   reg [63:0] mem [0:255];
 
+  // translation macro index, from gen_macro[N] in the instance name of the RTL and of the netlists
+  int index = -1;
+  int flip_address;
+  int flip_position;
+
+  initial begin
+    string path;
+    int start;
+    path = $sformatf("%m");
+    start = -1;
+    for (int i = 0; i + 10 <= path.len(); i++)
+      if (path.substr(i, i + 9) == "gen_macro[")
+        start = i + 10;
+    if (start >= 0) begin
+      index = 0;
+      for (int i = start; i < path.len() && path[i] >= "0" && path[i] <= "9"; i++)
+        index = index * 10 + (path[i] - "0");
+      if (index > 7)
+        index = -1;
+    end
+    if (index >= 0)
+      for (int a = 0; a < 256; a++)
+        its_fault_pkg::stored[index][a] = mem[a];
+  end
+
   // a write cycle also reads, and returns the word as it was before the write
   always @(posedge clk) begin
     if (ce_in) begin
@@ -16,6 +41,19 @@
       if (we_in)
         mem[addr_in] <= wd_in;
     end
+
+    if (its_fault_pkg::parity_checks && ce_in && we_in && ^wd_in)
+      $error("write of 0x%016h at address %0d has odd parity", wd_in, addr_in);
+
+    // mirror and bit flips for the testbench
+    if (index >= 0) begin
+      if (ce_in && we_in)
+        its_fault_pkg::stored[index][addr_in] = wd_in;
+      if (its_fault_pkg::take(index, (ce_in && we_in) ? int'(addr_in) : -1, flip_address, flip_position)) begin
+        mem[flip_address][flip_position] <= ~mem[flip_address][flip_position];
+        its_fault_pkg::stored[index][flip_address][flip_position] = ~its_fault_pkg::stored[index][flip_address][flip_position];
+      end
+    end
   end
 
 endmodule
diff -ruN a/model/its_model.sv b/model/its_model.sv
--- a/model/its_model.sv	2026-12-24 21:28:04.837532945 +0000
+++ b/model/its_model.sv	2026-12-24 21:29:04.603003650 +0000
@@ -48,6 +48,9 @@
     bit [4:0]  stale_collection [64][$];
     bit        stale_collection_valid [64][$];
 
+    // translation sets that hold a bad way
+    bit        bad_sets [bit [8:0]];
+
     function new();
       dt_base = 0;
       table_base = 0;
@@ -68,6 +71,7 @@
         stale_collection_valid[n].delete();
       end
       stale_words.delete();
+      bad_sets.delete();
     endfunction
 
     function bit [63:0] read_word(bit [44:0] address);
@@ -213,12 +217,43 @@
       return list[0];
     endfunction
 
+    // parity
+    function void way_corrupted(bit [8:0] set);
+      bad_sets[set] = 1;
+    endfunction
+
+    // 1 for a message that hits the device-table cache in range and misses in a set with a bad way
+    function int parity_events(bit [15:0] device, bit [15:0] event_id, bit dt_hit, bit tc_hit);
+      bit [63:0] dt_word;
+      dt_word = read_word(dt_address(dt_base, device));
+      if (!dt_hit || tc_hit || !dt_word[63] || ((event_id >> dt_word[44:40]) != 0))
+        return 0;
+      return bad_sets.exists(tc_set(ite_address(dt_word[39:0], event_id)));
+    endfunction
+
+    // a walk fills only a valid ITE read without error, and the fill writes every bad way of its set
+    function void walked(bit [15:0] device, bit [15:0] event_id);
+      bit [63:0] dt_word;
+      bit [63:0] ite_word;
+      bit [44:0] address;
+      dt_word = read_word(dt_address(dt_base, device));
+      if (!dt_word[63] || ((event_id >> dt_word[44:40]) != 0) || failing(dt_address(dt_base, device)))
+        return;
+      address = ite_address(dt_word[39:0], event_id);
+      ite_word = read_word(address);
+      if (ite_word[63] && !failing(address))
+        bad_sets.delete(tc_set(address));
+    endfunction
+
     // invalidations, applied once acknowledged
     function void invalidated_event(bit [15:0] device, bit [15:0] event_id);
       bit [63:0] dt_values[$];
       words_at(dt_address(dt_base, device), dt_values);
-      foreach (dt_values[d])
+      foreach (dt_values[d]) begin
         stale_words.delete(ite_address(dt_values[d][39:0], event_id));
+        if (dt_values[d][63] && ((event_id >> dt_values[d][44:40]) == 0))
+          bad_sets.delete(tc_set(ite_address(dt_values[d][39:0], event_id)));
+      end
     endfunction
 
     function void invalidated_device(bit [15:0] device);
@@ -237,11 +272,15 @@
       foreach (keys[k])
         stale_words.delete(keys[k]);
       stale_words.delete(dt_address(dt_base, device));
+
+      // the sweep reads every way, so it writes every bad way
+      bad_sets.delete();
     endfunction
 
     function void invalidated_all();
       stale_words.delete();
       stale_dt_base.delete();
+      bad_sets.delete();
     endfunction
 
   endclass
diff -ruN a/tb/its_fault_pkg.sv b/tb/its_fault_pkg.sv
--- a/tb/its_fault_pkg.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/tb/its_fault_pkg.sv	2026-12-24 21:28:16.430962193 +0000
@@ -0,0 +1,40 @@
+`timescale 1ns / 1ps
+
+package its_fault_pkg;
+
+  typedef struct {
+    int macro;
+    int address;
+    int position;
+  } flip_t;
+
+  // bit flips that wait for the next clock edge of their translation macro
+  flip_t flips[$];
+
+  // words of the eight translation macros, as written and flipped
+  bit [63:0] stored [8][256];
+
+  // writes are checked once the clk reset has acted, since a random start can write anything
+  bit parity_checks = 0;
+
+  function automatic void flip(int macro, int address, int position);
+    flip_t item;
+    item.macro = macro;
+    item.address = address;
+    item.position = position;
+    flips.push_back(item);
+  endfunction
+
+  // a flip waits while its macro writes the same word
+  function automatic bit take(int macro, int written, output int address, output int position);
+    foreach (flips[i])
+      if (flips[i].macro == macro && flips[i].address != written) begin
+        address = flips[i].address;
+        position = flips[i].position;
+        flips.delete(i);
+        return 1;
+      end
+    return 0;
+  endfunction
+
+endpackage
diff -ruN a/tb/tb_safflower_its.sv b/tb/tb_safflower_its.sv
--- a/tb/tb_safflower_its.sv	2026-12-24 21:28:04.837363227 +0000
+++ b/tb/tb_safflower_its.sv	2026-12-24 22:41:24.618244425 +0000
@@ -28,6 +28,9 @@
   localparam bit [39:0] TABLE_BASE = 40'h00_0010_00;
   localparam real       RESET_NS = 60.0;
 
+  // ID revision of the block with translation-cache parity
+  localparam bit [7:0] REVISION = 8'h02;
+
   // clocks and resets
   real  clk_period = 1.176;
   real  cfg_period = 10.0;
@@ -212,6 +215,7 @@
       release_edges = 0;
       if (clk_reset_edges >= 6) begin
         clk_reset_seen = 1;
+        its_fault_pkg::parity_checks = 1;
         u_memory.checks_on = 1;
         u_sink.checks_on = 1;
         if (msg_ready || m_axi_arvalid || m_axi_rready || dlv_valid)
@@ -456,7 +460,7 @@
     begin
       bit [31:0] id;
       reg_read(REG_ID, id);
-      if (id[31:16] != 16'h5AF1 || id[7:0] != 8'h01)
+      if (id[31:16] != 16'h5AF1 || id[7:0] != REVISION)
         fail($sformatf("ID reads 0x%08h", id));
       expected_depth = id[15:8];
       u_memory.depth = expected_depth;
@@ -1817,7 +1821,7 @@
     power_on();
 
     // reset values
-    expect_reg(REG_ID, {16'h5AF1, 8'(expected_depth), 8'h01}, "ID");
+    expect_reg(REG_ID, {16'h5AF1, 8'(expected_depth), REVISION}, "ID");
     expect_reg(REG_CTRL, 0, "CTRL reset");
     expect_reg(REG_STATUS, 0, "STATUS");
     expect_reg(REG_DT_BASE_LO, 0, "DT_BASE_LO reset");
@@ -1846,7 +1850,7 @@
     reg_write(REG_STATUS, 32'hFFFF_FFFF);
     reg_write(REG_ID, 0);
     expect_reg(REG_STATUS, 0, "STATUS after a write");
-    expect_reg(REG_ID, {16'h5AF1, 8'(expected_depth), 8'h01}, "ID after a write");
+    expect_reg(REG_ID, {16'h5AF1, 8'(expected_depth), REVISION}, "ID after a write");
     for (int a = REG_INV_EVENT; a <= REG_SYNC; a++)
       expect_reg(a[7:0], 0, "write-only register");
     unmapped = '{8'h03, 8'h06, 8'h07, 8'h0C, 8'h0D, 8'h0E, 8'h0F, 8'h13, 8'h20, 8'h3F, 8'h80, 8'hA5, 8'hC0, 8'hFF};
@@ -2054,6 +2058,394 @@
     check_errors("refill");
   endtask
 
+  // translation-cache parity, with bits flipped through the translation macro model
+
+  localparam bit [15:0] PARITY_DEVICE  = 16'h0B05;
+  localparam bit [15:0] SHARING_DEVICE = 16'h0B46;
+  localparam bit [15:0] OTHER_DEVICE   = 16'h0B77;
+  localparam bit [39:0] PARITY_BASE    = 40'h00_0900_0000;
+
+  // way fields
+  localparam int WAY_VALID      = 0;
+  localparam int WAY_TAG        = 1;
+  localparam int WAY_INTID      = 37;
+  localparam int WAY_COLLECTION = 48;
+  localparam int WAY_DEVICE     = 54;
+  localparam int WAY_PARITY     = 63;
+
+  // event k of the parity ITT whose ITE falls in the given translation set
+  function automatic bit [15:0] event_in_set(bit [8:0] set, int k);
+    return {k[6:0], set ^ k[8:0]};
+  endfunction
+
+  function automatic void set_parity_events(bit [8:0] set, int count);
+    for (int k = 0; k < count; k++) begin
+      if (tc_set(ite_address(PARITY_BASE, event_in_set(set, k))) != set)
+        fail("translation set arithmetic");
+      model.set_event(PARITY_BASE, event_in_set(set, k), 1, 11'((5 * set + k) % 2048), 6'((set + 3 * k) % 32), 0);
+    end
+  endfunction
+
+  function automatic bit [44:0] entry_address(bit [15:0] device, bit [15:0] event_id);
+    bit [63:0] dt_word;
+    dt_word = model.read_word(model.dt_address(model.dt_base, device));
+    return ite_address(dt_word[39:0], event_id);
+  endfunction
+
+  function automatic bit [8:0] entry_set(bit [15:0] device, bit [15:0] event_id);
+    return tc_set(entry_address(device, event_id));
+  endfunction
+
+  // way w of set s is word s[7:0] of translation macro 2w + s[8]
+  function automatic bit [63:0] way_word(bit [8:0] set, int way);
+    return its_fault_pkg::stored[2 * way + set[8]][set[7:0]];
+  endfunction
+
+  // the good way that holds an entry, or -1
+  function automatic int way_of(bit [15:0] device, bit [15:0] event_id);
+    bit [44:0] address;
+    bit [63:0] word;
+    address = entry_address(device, event_id);
+    for (int way = 0; way < 4; way++) begin
+      word = way_word(tc_set(address), way);
+      if (word[WAY_VALID] && word[36:1] == address[44:9] && !(^word))
+        return way;
+    end
+    return -1;
+  endfunction
+
+  task automatic check_way(bit [15:0] device, bit [15:0] event_id, bit [15:0] filler, string what);
+    bit [63:0] ite_word;
+    bit [63:0] word;
+    int way;
+    way = way_of(device, event_id);
+    if (way < 0) begin
+      fail($sformatf("%s: no good way of set 0x%03h holds event 0x%04h", what, entry_set(device, event_id), event_id));
+      return;
+    end
+    word = way_word(entry_set(device, event_id), way);
+    ite_word = model.read_word(entry_address(device, event_id));
+    if (word[47:37] != ite_word[10:0] || word[53:48] != ite_word[16:11] || word[61:54] != filler[7:0] || word[62])
+      fail($sformatf("%s: way %0d of set 0x%03h holds 0x%016h for ITE 0x%016h filled by device 0x%04h",
+                     what, way, entry_set(device, event_id), word, ite_word, filler));
+  endtask
+
+  task automatic expect_word(bit [8:0] set, int way, bit [63:0] expected, string what);
+    if (way_word(set, way) != expected)
+      fail($sformatf("%s: way %0d of set 0x%03h holds 0x%016h, expected 0x%016h", what, way, set,
+                     way_word(set, way), expected));
+  endtask
+
+  task automatic expect_bad(bit [8:0] set, int way, string what);
+    if (!(^way_word(set, way)))
+      fail($sformatf("%s: way %0d of set 0x%03h was written, 0x%016h", what, way, set, way_word(set, way)));
+  endtask
+
+  task automatic flip_way(bit [8:0] set, int way, int position);
+    int waited;
+    its_fault_pkg::flip(2 * way + set[8], set[7:0], position);
+    waited = 0;
+    while (its_fault_pkg::flips.size() != 0) begin
+      @(posedge clk);
+      if (++waited > 8)
+        fail($sformatf("translation macro %0d did not take its bit flip", 2 * way + set[8]));
+    end
+    model.way_corrupted(set);
+  endtask
+
+  // flip one bit of the way that holds an entry
+  task automatic corrupt(bit [15:0] device, bit [15:0] event_id, int position, output int way);
+    way = way_of(device, event_id);
+    if (way < 0) begin
+      fail($sformatf("event 0x%04h is not cached before its bit flip", event_id));
+      return;
+    end
+    flip_way(entry_set(device, event_id), way, position);
+  endtask
+
+  // one message alone, checked for its reads, misses, counts and interrupt
+  task automatic parity_message(bit [15:0] device, bit [15:0] event_id, bit dt_hit, bit tc_hit, string what);
+    its_post post;
+    outcome_t expected;
+    bit [63:0] dt_word;
+    bit early_drop;
+    int reads;
+    int walk_reads;
+    dt_word = model.read_word(model.dt_address(model.dt_base, device));
+    early_drop = !dt_word[63] || ((event_id >> dt_word[44:40]) != 0);
+    walk_reads = dt_hit ? !(early_drop || tc_hit) : (early_drop ? 1 : 2);
+    expected = model.expect_one(device, event_id);
+    expected_extra_errors += model.parity_events(device, event_id, dt_hit, tc_hit);
+    reads = u_memory.reads;
+    send_one(device, event_id, post);
+    drain();
+    if (expected.delivered)
+      expect_intid(post, expected.intid, what);
+    if (u_memory.reads - reads != walk_reads)
+      fail($sformatf("%s: %0d reads, expected %0d", what, u_memory.reads - reads, walk_reads));
+    if (walk_reads != 0)
+      model.walked(device, event_id);
+    check_misses(what, !dt_hit, dt_hit && !early_drop && !tc_hit);
+    check_errors(what);
+  endtask
+
+  task automatic fill_set(bit [8:0] set, int count, output int ways[4]);
+    for (int k = 0; k < count; k++) begin
+      parity_message(PARITY_DEVICE, event_in_set(set, k), 1, 0, "set fill");
+      check_way(PARITY_DEVICE, event_in_set(set, k), PARITY_DEVICE, "set fill");
+      ways[k] = way_of(PARITY_DEVICE, event_in_set(set, k));
+    end
+    for (int k = 0; k < count; k++)
+      for (int j = 0; j < k; j++)
+        if (ways[j] == ways[k])
+          fail($sformatf("events %0d and %0d of set 0x%03h share way %0d", j, k, set, ways[k]));
+  endtask
+
+  // the event of a set that sits in a given way
+  function automatic int entry_in(int ways[4], int count, int way);
+    for (int k = 0; k < count; k++)
+      if (ways[k] == way)
+        return k;
+    return -1;
+  endfunction
+
+  task automatic test_parity();
+    bit [8:0]  sets[12];
+    bit [8:0]  set;
+    bit [15:0] high;
+    bit [15:0] low;
+    bit [15:0] fifth;
+    bit [15:0] dropped;
+    int        ways[4];
+    int        positions[4];
+    int        way;
+    int        other;
+    int        upper;
+    int        lower;
+    int        reads;
+    bit [63:0] word;
+
+    expect_reg(REG_ID, {16'h5AF1, 8'(expected_depth), REVISION}, "ID");
+
+    // tables, with the caches emptied
+    sets = '{9'h000, 9'h033, 9'h1A7, 9'h155, 9'h0F0, 9'h0C9, 9'h1C3, 9'h02E, 9'h1D4, 9'h111, 9'h16C, 9'h07B};
+    model.set_device(PARITY_DEVICE, 1, 5'd14, PARITY_BASE, 0);
+    model.set_device(SHARING_DEVICE, 1, 5'd14, PARITY_BASE, 0);
+    foreach (sets[i])
+      set_parity_events(sets[i], 5);
+    u_memory.latency_min = 8;
+    u_memory.latency_max = 16;
+    u_memory.reorder = 0;
+    u_memory.ready_percent = 100;
+    u_sink.ready_percent = 100;
+    u_source.gap_percent = 0;
+    command(CMD_INV_ALL);
+    parity_message(PARITY_DEVICE, event_in_set(9'h000, 0), 0, 0, "parity device");
+
+    // one bit of a cached way in turn, with a lower way invalid: valid, tag, interrupt number, parity
+    set = 9'h033;
+    fill_set(set, 2, ways);
+    high = event_in_set(set, ways[0] > ways[1] ? 0 : 1);
+    low = event_in_set(set, ways[0] > ways[1] ? 1 : 0);
+    command(CMD_INV_EVENT, PARITY_DEVICE, low);
+    expect_word(set, ways[0] > ways[1] ? ways[1] : ways[0], 0, "INV_EVENT");
+    positions = '{WAY_VALID, WAY_TAG + 20, WAY_INTID + 5, WAY_PARITY};
+    foreach (positions[p]) begin
+      corrupt(PARITY_DEVICE, high, positions[p], way);
+      parity_message(PARITY_DEVICE, high, 1, 0, $sformatf("bit %0d flipped", positions[p]));
+      check_way(PARITY_DEVICE, high, PARITY_DEVICE, "refill");
+      if (way_of(PARITY_DEVICE, high) != way)
+        fail($sformatf("bit %0d flipped: refill in way %0d, not in the bad way %0d", positions[p],
+                       way_of(PARITY_DEVICE, high), way));
+      parity_message(PARITY_DEVICE, high, 1, 1, $sformatf("hit after bit %0d", positions[p]));
+    end
+
+    // a bad way in a full set is refilled in place
+    set = 9'h1A7;
+    fill_set(set, 4, ways);
+    corrupt(PARITY_DEVICE, event_in_set(set, entry_in(ways, 4, 1)), WAY_INTID + 9, way);
+    parity_message(PARITY_DEVICE, event_in_set(set, entry_in(ways, 4, 1)), 1, 0, "bad way in a full set");
+    if (way_of(PARITY_DEVICE, event_in_set(set, entry_in(ways, 4, 1))) != 1)
+      fail("bad way in a full set: not refilled in its way");
+    for (int k = 0; k < 4; k++)
+      parity_message(PARITY_DEVICE, event_in_set(set, k), 1, 1, "full set after the refill");
+
+    // a new entry takes the bad way ahead of the victim
+    corrupt(PARITY_DEVICE, event_in_set(set, entry_in(ways, 4, 2)), WAY_TAG + 3, way);
+    fifth = event_in_set(set, 4);
+    parity_message(PARITY_DEVICE, fifth, 1, 0, "new entry in a full set with a bad way");
+    check_way(PARITY_DEVICE, fifth, PARITY_DEVICE, "new entry");
+    if (way_of(PARITY_DEVICE, fifth) != 2)
+      fail($sformatf("new entry in a full set took way %0d, not the bad way 2", way_of(PARITY_DEVICE, fifth)));
+    for (int w = 0; w < 4; w++)
+      if (w != 2)
+        parity_message(PARITY_DEVICE, event_in_set(set, entry_in(ways, 4, w)), 1, 1, "good ways after the new entry");
+    parity_message(PARITY_DEVICE, event_in_set(set, entry_in(ways, 4, 2)), 1, 0, "entry of the replaced bad way");
+
+    // two bad ways in one set: the fill takes the lower and writes the other invalid
+    set = 9'h155;
+    fill_set(set, 3, ways);
+    upper = ways[0];
+    for (int k = 1; k < 3; k++)
+      if (ways[k] > upper)
+        upper = ways[k];
+    lower = -1;
+    for (int k = 0; k < 3; k++)
+      if (ways[k] != upper && ways[k] > lower)
+        lower = ways[k];
+    high = event_in_set(set, entry_in(ways, 3, upper));
+    low = event_in_set(set, entry_in(ways, 3, lower));
+    corrupt(PARITY_DEVICE, high, WAY_COLLECTION + 2, way);
+    corrupt(PARITY_DEVICE, low, WAY_PARITY, way);
+    parity_message(PARITY_DEVICE, high, 1, 0, "two bad ways");
+    check_way(PARITY_DEVICE, high, PARITY_DEVICE, "two bad ways");
+    if (way_of(PARITY_DEVICE, high) != lower)
+      fail($sformatf("two bad ways: refill in way %0d, not in the lower bad way %0d", way_of(PARITY_DEVICE, high), lower));
+    word = way_word(set, upper);
+    if (word[WAY_VALID] || ^word)
+      fail($sformatf("two bad ways: the other bad way holds 0x%016h, not written invalid", word));
+    for (int k = 0; k < 3; k++)
+      if (ways[k] != upper && ways[k] != lower)
+        parity_message(PARITY_DEVICE, event_in_set(set, k), 1, 1, "good way beside two bad ways");
+    parity_message(PARITY_DEVICE, high, 1, 1, "hit after two bad ways");
+    parity_message(PARITY_DEVICE, low, 1, 0, "second entry of two bad ways");
+
+    // a bad way in a set that keeps hitting in its other way
+    set = 9'h0F0;
+    fill_set(set, 2, ways);
+    corrupt(PARITY_DEVICE, event_in_set(set, 0), WAY_DEVICE + 2, way);
+    reads = u_memory.reads;
+    for (int k = 0; k < 16; k++)
+      u_source.send(PARITY_DEVICE, event_in_set(set, 1));
+    drain();
+    if (u_memory.reads != reads)
+      fail("hits beside a bad way read memory");
+    check_misses("hits beside a bad way", 0, 0);
+    check_errors("hits beside a bad way");
+    expect_bad(set, way, "hits beside a bad way");
+
+    // two messages on the bad entry share one walk, and each counts
+    reads = u_memory.reads;
+    u_source.send(PARITY_DEVICE, event_in_set(set, 0));
+    u_source.send(PARITY_DEVICE, event_in_set(set, 0));
+    expected_extra_errors += 2 * model.parity_events(PARITY_DEVICE, event_in_set(set, 0), 1, 0);
+    drain();
+    if (u_memory.reads - reads != 1)
+      fail($sformatf("two misses on a bad entry made %0d reads, expected 1", u_memory.reads - reads));
+    model.walked(PARITY_DEVICE, event_in_set(set, 0));
+    check_misses("two misses on a bad entry", 0, 2);
+    check_errors("two misses on a bad entry");
+    parity_message(PARITY_DEVICE, event_in_set(set, 0), 1, 1, "hit after two misses on a bad entry");
+
+    // a message dropped for its event range over a bad way counts only its drop
+    set = 9'h0C9;
+    fill_set(set, 1, ways);
+    corrupt(PARITY_DEVICE, event_in_set(set, 0), WAY_TAG + 30, way);
+    dropped = event_in_set(set, 'h25);
+    if (entry_set(PARITY_DEVICE, dropped) != set || (dropped >> 14) == 0)
+      fail("out-of-range event arithmetic");
+    parity_message(PARITY_DEVICE, dropped, 1, 0, "event out of range over a bad way");
+    expect_bad(set, way, "event out of range over a bad way");
+    parity_message(PARITY_DEVICE, event_in_set(set, 0), 1, 0, "bad way after the drop");
+
+    // INV_EVENT writes every bad way of its set and the ways of its ITE
+    set = 9'h1C3;
+    fill_set(set, 3, ways);
+    corrupt(PARITY_DEVICE, event_in_set(set, 0), WAY_INTID + 1, way);
+    command(CMD_INV_EVENT, PARITY_DEVICE, event_in_set(set, 1));
+    expect_word(set, ways[0], 0, "INV_EVENT over a bad way");
+    expect_word(set, ways[1], 0, "INV_EVENT over a bad way");
+    check_errors("INV_EVENT over a bad way");
+    parity_message(PARITY_DEVICE, event_in_set(set, 2), 1, 1, "good way after INV_EVENT");
+    parity_message(PARITY_DEVICE, event_in_set(set, 0), 1, 0, "bad entry after INV_EVENT");
+    parity_message(PARITY_DEVICE, event_in_set(set, 1), 1, 0, "INV_EVENT entry");
+    corrupt(PARITY_DEVICE, event_in_set(set, 2), WAY_PARITY, way);
+    command(CMD_INV_EVENT, PARITY_DEVICE, event_in_set(set, 2));
+    expect_word(set, way, 0, "INV_EVENT of a bad way");
+    check_errors("INV_EVENT of a bad way");
+    parity_message(PARITY_DEVICE, event_in_set(set, 2), 1, 0, "entry after INV_EVENT of its bad way");
+
+    // INV_EVENT of a device that is not cached forms the address from its read with ID 63
+    corrupt(PARITY_DEVICE, event_in_set(set, 0), WAY_TAG + 7, way);
+    reads = u_memory.command_reads;
+    command(CMD_INV_EVENT, SHARING_DEVICE, event_in_set(set, 0));
+    if (u_memory.command_reads != reads + 1)
+      fail("INV_EVENT of a device that is not cached made no read with ID 63");
+    expect_word(set, way, 0, "INV_EVENT of a device that is not cached");
+    check_errors("INV_EVENT of a device that is not cached");
+    parity_message(PARITY_DEVICE, event_in_set(set, 0), 1, 0, "entry after INV_EVENT of a device that is not cached");
+
+    // the INV_DEVICE sweep writes a bad way whatever its device field, in either half of the sets
+    set = 9'h02E;
+    fill_set(set, 2, ways);
+    fill_set(9'h1D4, 1, ways);
+    corrupt(PARITY_DEVICE, event_in_set(set, 0), WAY_DEVICE + 2, way);
+    corrupt(PARITY_DEVICE, event_in_set(9'h1D4, 0), WAY_VALID, other);
+    command(CMD_INV_DEVICE, OTHER_DEVICE);
+    expect_word(set, way, 0, "INV_DEVICE sweep");
+    expect_word(9'h1D4, other, 0, "INV_DEVICE sweep");
+    check_errors("INV_DEVICE sweep");
+    parity_message(PARITY_DEVICE, event_in_set(set, 1), 1, 1, "good way after the INV_DEVICE sweep");
+    parity_message(PARITY_DEVICE, event_in_set(set, 0), 1, 0, "entry after the INV_DEVICE sweep");
+    parity_message(PARITY_DEVICE, event_in_set(9'h1D4, 0), 1, 0, "entry after the INV_DEVICE sweep");
+
+    // INV_ALL writes every way without a read
+    set = 9'h111;
+    fill_set(set, 1, ways);
+    corrupt(PARITY_DEVICE, event_in_set(set, 0), WAY_TAG + 11, way);
+    command(CMD_INV_ALL);
+    for (int m = 0; m < 8; m++)
+      for (int a = 0; a < 256; a++)
+        if (its_fault_pkg::stored[m][a] != 0)
+          fail($sformatf("INV_ALL left 0x%016h at address %0d of translation macro %0d", its_fault_pkg::stored[m][a], a, m));
+    check_errors("INV_ALL over a bad way");
+
+    // a device-table miss counts nothing for parity, whichever set its lookup reads
+    for (int s = 0; s < 512; s++)
+      flip_way(9'(s), 3, 62);
+    parity_message(PARITY_DEVICE, event_in_set(9'h000, 0), 0, 0, "device miss with a bad way in every set");
+    if (way_of(PARITY_DEVICE, event_in_set(9'h000, 0)) != 3)
+      fail("device miss with a bad way in every set: fill not in the bad way ahead of the invalid ways");
+    command(CMD_INV_ALL);
+    parity_message(PARITY_DEVICE, event_in_set(9'h000, 0), 0, 0, "device after INV_ALL");
+    parity_message(PARITY_DEVICE, event_in_set(set, 0), 1, 0, "entry after INV_ALL");
+
+    // a device-table miss does not use its translation lookup, and its fill repairs the set
+    set = 9'h16C;
+    fill_set(set, 1, ways);
+    corrupt(PARITY_DEVICE, event_in_set(set, 0), WAY_INTID + 10, way);
+    parity_message(SHARING_DEVICE, event_in_set(set, 0), 0, 0, "device miss over a bad way");
+    check_way(PARITY_DEVICE, event_in_set(set, 0), SHARING_DEVICE, "device miss over a bad way");
+    if (way_of(PARITY_DEVICE, event_in_set(set, 0)) != way)
+      fail("device miss over a bad way: fill not in the bad way");
+    parity_message(PARITY_DEVICE, event_in_set(set, 0), 1, 1, "hit after the device miss");
+
+    // an invalid ITE behind a bad way counts the drop as well, and is not filled
+    set = 9'h07B;
+    fill_set(set, 1, ways);
+    corrupt(PARITY_DEVICE, event_in_set(set, 0), WAY_COLLECTION, way);
+    model.set_event(PARITY_BASE, event_in_set(set, 0), 0, 0, 0, 0);
+    for (int pass = 0; pass < 2; pass++) begin
+      parity_message(PARITY_DEVICE, event_in_set(set, 0), 1, 0, "invalid ITE behind a bad way");
+      expect_bad(set, way, "invalid ITE behind a bad way");
+    end
+    set_parity_events(set, 1);
+    parity_message(PARITY_DEVICE, event_in_set(set, 0), 1, 0, "valid ITE behind a bad way");
+    parity_message(PARITY_DEVICE, event_in_set(set, 0), 1, 1, "hit after the valid ITE");
+
+    // a reset of rst_n writes every way, bad ways too
+    corrupt(PARITY_DEVICE, event_in_set(set, 0), WAY_INTID, way);
+    pulse_clk_reset();
+    wait_up();
+    for (int m = 0; m < 8; m++)
+      for (int a = 0; a < 256; a++)
+        if (its_fault_pkg::stored[m][a] != 0)
+          fail($sformatf("initialization left 0x%016h at address %0d of translation macro %0d", its_fault_pkg::stored[m][a], a, m));
+    program_block();
+    parity_message(PARITY_DEVICE, event_in_set(9'h000, 0), 0, 0, "device after a reset");
+    parity_message(PARITY_DEVICE, event_in_set(set, 0), 1, 0, "entry after a reset");
+  endtask
+
   // ------------------------------------------------------------------------
 
   task automatic test_random();
@@ -2237,6 +2629,7 @@
     wait (run_started);
     if (test_name == "caches") begin
       test_caches();
+      test_parity();
       finish_run();
     end
   end
