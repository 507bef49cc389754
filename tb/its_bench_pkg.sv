`timescale 1ns / 1ps

package its_bench_pkg;

  import its_model_pkg::*;

  // earliest edge after acceptance at which a translation can set its pending bit
  localparam int LANDING_CYCLES = 9;

  longint unsigned cycle = 0;
  bit dut_up = 0;
  longint unsigned last_command_cycle = 0;
  longint unsigned last_command_done = 0;
  bit command_active = 0;
  string test_name = "";
  bit trace = 0;

  bit failed = 0;
  bit keep_going = 0;

  // case of a test that a failure names, when the test sets it
  string test_case = "";

  // +keep_going reports every failure of a run while debugging; the run still fails
  function automatic void fail(string text);
    if (failed && !keep_going)
      return;
    failed = 1;
    if (test_case != "")
      $display("BENCH FAIL at cycle %0d (%0t ps) in %s, %s: %s", cycle, $time, test_name, test_case, text);
    else
      $display("BENCH FAIL at cycle %0d (%0t ps) in %s: %s", cycle, $time, test_name, text);
    if (!keep_going)
      $finish;
  endfunction

  class its_post;
    int              id;
    bit [15:0]       device;
    bit [15:0]       event_id;
    longint unsigned accepted;
    outcome_t        alternatives[$];
    bit              consumed;
    bit              covered;
    outcome_t        delivered_as;

    function bit required();
      return alternatives.size() == 1 && alternatives[0].delivered;
    endfunction

    function bit may_drop();
      foreach (alternatives[i])
        if (!alternatives[i].delivered)
          return 1;
      return 0;
    endfunction

    function bit has(outcome_t item);
      foreach (alternatives[i])
        if (alternatives[i] == item)
          return 1;
      return 0;
    endfunction
  endclass

  class its_scoreboard;

    its_model model;
    its_post  posts[$];
    its_post  waiting[int][$];
    int       next_id;
    int       accepted;
    int       delivered;
    int       delivered_to[32];
    longint unsigned last_delivery_cycle;
    int       lost_posts;

    // totals over drains since the last clear of each counter
    int       error_min;
    int       error_max;

    function new(its_model model_handle);
      model = model_handle;
      next_id = 0;
      clear_counts();
      forget();
    endfunction

    function void clear_counts();
      error_min = 0;
      error_max = 0;
    endfunction

    // reset of the clk domain loses every message in flight
    function void forget();
      posts.delete();
      waiting.delete();
      accepted = 0;
      delivered = 0;
      last_delivery_cycle = 0;
      for (int c = 0; c < 32; c++)
        delivered_to[c] = 0;
    endfunction

    local function int target(bit [4:0] core, bit [10:0] intid);
      return {core, intid};
    endfunction

    local function void attach(its_post post);
      int key;
      bit present;
      foreach (post.alternatives[i]) begin
        if (!post.alternatives[i].delivered)
          continue;
        key = target(post.alternatives[i].core, post.alternatives[i].intid);
        present = 0;
        if (waiting.exists(key))
          foreach (waiting[key][j])
            if (waiting[key][j] == post)
              present = 1;
        if (!present)
          waiting[key].push_back(post);
      end
    endfunction

    function its_post post(bit [15:0] device, bit [15:0] event_id);
      its_post item;
      item = new();
      item.id = next_id++;
      item.device = device;
      item.event_id = event_id;
      item.accepted = cycle;
      item.consumed = 0;
      item.covered = 0;
      model.outcomes(device, event_id, item.alternatives);
      posts.push_back(item);
      accepted++;
      attach(item);
      return item;
    endfunction

    // tables changed under traffic: unfinished messages may see either version
    function void refresh();
      outcome_t list[$];
      foreach (posts[p]) begin
        if (posts[p].consumed)
          continue;
        model.outcomes(posts[p].device, posts[p].event_id, list);
        foreach (list[i])
          if (!posts[p].has(list[i]))
            posts[p].alternatives.push_back(list[i]);
        attach(posts[p]);
      end
    endfunction

    // tables programmed while every message still waits in the queue
    function void recompute();
      foreach (posts[p]) begin
        if (posts[p].consumed)
          continue;
        model.outcomes(posts[p].device, posts[p].event_id, posts[p].alternatives);
        attach(posts[p]);
      end
    endfunction

    function void deliver(bit [4:0] core, bit [10:0] intid);
      int key;
      int chosen;
      its_post item;
      key = target(core, intid);
      chosen = -1;
      if (waiting.exists(key)) begin
        for (int i = waiting[key].size() - 1; i >= 0; i--)
          if (waiting[key][i].consumed)
            waiting[key].delete(i);
        foreach (waiting[key][i]) begin
          item = waiting[key][i];
          if (item.accepted + LANDING_CYCLES >= cycle)
            continue;
          if (item.required())
            item.covered = 1;
          if (chosen < 0 || (item.required() && !waiting[key][chosen].required()))
            chosen = i;
        end
      end
      if (chosen < 0) begin
        fail($sformatf("delivery of core %0d interrupt %0d matches no pending interrupt", core, intid));
        return;
      end
      item = waiting[key][chosen];
      item.consumed = 1;
      item.delivered_as.delivered = 1;
      item.delivered_as.core = core;
      item.delivered_as.intid = intid;
      waiting[key].delete(chosen);
      delivered++;
      delivered_to[core]++;
      last_delivery_cycle = cycle;
    endfunction

    function int required_unconsumed(bit [4:0] core, bit [10:0] intid);
      int key;
      int count;
      key = target(core, intid);
      count = 0;
      if (waiting.exists(key))
        foreach (waiting[key][i])
          if (!waiting[key][i].consumed && waiting[key][i].required())
            count++;
      return count;
    endfunction

    // every required translation has been delivered at least once after it could land
    function bit all_covered();
      foreach (posts[p])
        if (posts[p].required() && !posts[p].covered)
          return 0;
      return 1;
    endfunction

    function void check_drained();
      foreach (posts[p]) begin
        if (posts[p].required() && !posts[p].covered)
          fail($sformatf("message %0d (device 0x%04h event 0x%04h, accepted at cycle %0d) never delivered to core %0d interrupt %0d",
                         posts[p].id, posts[p].device, posts[p].event_id, posts[p].accepted,
                         posts[p].alternatives[0].core, posts[p].alternatives[0].intid));
        if (posts[p].alternatives.size() == 1 && !posts[p].alternatives[0].delivered)
          error_min++;
        if (posts[p].may_drop())
          error_max++;
      end
      posts.delete();
      waiting.delete();
    endfunction

  endclass

  its_model      model;
  its_scoreboard scoreboard;

endpackage
