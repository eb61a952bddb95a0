--- a/tb/emt_tb.sv
+++ b/tb/emt_tb.sv
@@ -519,6 +519,7 @@
   localparam int AXI_WAIT = 64;
 
   int        write_accept_cycle;
+  int        write_offer_cycle;
   int        read_accept_cycle;
   bit        log_known;
   bit        command_pending;
@@ -534,11 +535,19 @@
   insert_t   last_insert;
 
   // AXI rules before each aclk edge
+  // Both resets reach the slave through an aclk register, so the readies
+  // are judged against the resets as the aclk edge before sampled them.
+  bit reset_sampled;
+  bit reset_before;
+
   initial begin
+    reset_sampled = 1'b1;
     forever begin
       @(negedge clk);
       while (aclk !== 1'b0) @(negedge clk);
       #(quarter_ns);
+      reset_before = reset_sampled;
+      reset_sampled = !rst_n || !aresetn;
       if (!judging) continue;
       if (trace_axi)
         $display("trace: cycle %0d aw %0d/%0d %03x w %0d/%0d %08x %x b %0d/%0d %0d ar %0d/%0d %03x r %0d/%0d %08x %0d",
@@ -546,8 +555,9 @@
                  axi_bready, axi_bresp, axi_arvalid, axi_arready, axi_araddr, axi_rvalid, axi_rready, axi_rdata, axi_rresp);
       if (!axi_bvalid && axi_bresp != 0) fail("axi_bresp not 0 while axi_bvalid is low");
       if (!axi_rvalid && (axi_rresp != 0 || axi_rdata != 0)) fail("axi_rresp or axi_rdata not 0 while axi_rvalid is low");
-      if ((!rst_n || !aresetn) && (axi_awready || axi_wready || axi_arready))
-        fail($sformatf("a ready is high during a reset (rst_n %0d aresetn %0d)", rst_n, aresetn));
+      if (reset_before && (axi_awready || axi_wready || axi_arready))
+        fail($sformatf("a ready is high after an aclk edge that sampled a reset low (rst_n %0d aresetn %0d now)", rst_n,
+                       aresetn));
       if (axi_awready !== axi_wready) fail("axi_awready and axi_wready differ");
     end
   end
@@ -664,6 +674,7 @@
       axi_wvalid = 1'b1;
       axi_wdata = data;
       axi_wstrb = strobe;
+      write_offer_cycle = cycle;
       waited = 0;
       #(quarter_ns);
       while (!(axi_awready && axi_wready)) begin
@@ -874,6 +885,88 @@
                        data[0], mirror::location_text(data[14:1]), data[31:16], log_valid, mirror::location_text(log_location), log_count));
     endtask
 
+    // Log clear (release 1.1)
+
+    // Check every bit of ERR_LOG against the log model
+    task automatic expect_log(string what);
+      expect_read(REG_ERR_LOG, mirror::log_word(), what);
+    endtask
+
+    // Clear the log by a write to ERR_LOG, then check that it reads empty
+    task automatic clear_log(string what, input bit [31:0] data = 32'h1, input bit [3:0] strobe = 4'h1,
+                             input bit [11:0] addr = REG_ERR_LOG);
+      reg_write(addr, data, strobe);
+      mirror::log_clear();
+      log_known = 1'b1;
+      expect_log(what);
+    endtask
+
+    // Make a key that is not stored and whose first candidate word, in
+    // stage 0 bank 0, holds one or two uncorrectable slots, so that every
+    // delete of the key logs that word
+    task automatic error_word(int slots, output bit [103:0] key);
+      bit [7:0] index;
+      bit [255:0] mask;
+      do begin
+        key = mirror::fresh_key();
+        index = mirror::index_of(mirror::key_indices(key), 0);
+      end while (image[0][index] != '0);
+      mask = double_error(0);
+      if (slots == 2) mask |= double_error(1);
+      flip_bits(0, index, mask);
+    endtask
+
+    // Log the error word of a key by a delete of the key
+    task automatic log_error(bit [103:0] key, string what);
+      int span;
+      run_command(CMD_DELETE, key, '0, what, span);
+      if (!log_valid || expect_result != RES_NOT_FOUND)
+        fail($sformatf("%s: the expected table gives result %0d and an empty log", what, expect_result));
+    endtask
+
+    // Offer a clear of ERR_LOG with axi_bready low, and return at once. A
+    // forked process notes the accepting edge c in write_accept_cycle and
+    // drops the valids at the falling edge of clk after it.
+    task automatic offer_clear();
+      axi_bready = 1'b0;
+      to_aclk_edge();
+      axi_awvalid = 1'b1;
+      axi_awaddr = REG_ERR_LOG;
+      axi_wvalid = 1'b1;
+      axi_wdata = 32'h1;
+      axi_wstrb = 4'h1;
+      write_offer_cycle = cycle;
+      write_accept_cycle = NEVER;
+      fork
+        begin
+          #(quarter_ns);
+          for (int waited = 0; waited < AXI_WAIT && !(axi_awready && axi_wready); waited++) begin
+            to_aclk_edge();
+            #(quarter_ns);
+          end
+          if (axi_awready && axi_wready) write_accept_cycle = cycle;
+          else fail("clear of ERR_LOG with the response held not accepted");
+          @(negedge clk);
+          axi_awvalid = 1'b0;
+          axi_wvalid = 1'b0;
+        end
+      join_none
+    endtask
+
+    // Edge at which the engine sees a probe's response, from the bank edges
+    // of the probe in the eight tiles. Tile k's response register takes the
+    // record four edges after its bank edge (after the read, corrected-slot
+    // and output registers), or one edge after tile k + 1's if that is
+    // later, and the engine sees tile 0's register one edge after it
+    // loads ("Tile pipeline", "Maintenance chains", "Maintenance timing",
+    // and the 7-cycle pipeline of "Worst-case insert" in the specification).
+    function automatic int response_edge(int bank_edge [8]);
+      int taken;
+      taken = bank_edge[7] + 4;
+      for (int k = 6; k >= 0; k--) taken = bank_edge[k] + 4 > taken + 1 ? bank_edge[k] + 4 : taken + 1;
+      return taken + 1;
+    endfunction
+
     task automatic check_table(string what);
       string first;
       int count;
@@ -1572,6 +1665,10 @@
 
       // No core reset comes between these runs, so only the BIST start can
       // clear the fail bits that the run before left set
+      phase("error word logged before the next BIST");
+      error_word(1, key);
+      log_error(key, "delete that logs an error word before BIST");
+
       phase("BIST with a stuck bit in stage 0 bank 3 only");
       mask = '0;
       mask[200] = 1'b1;
@@ -1579,6 +1676,12 @@
       start_command(CMD_BIST, '0, '0);
       repeat (200) @(negedge clk);
       expect_status(1, -1, "STATUS while the next BIST runs");
+
+      // Clear the log while BIST runs; BIST goes on and logs nothing
+      clear_log("ERR_LOG cleared while BIST runs");
+      expect_status(1, -1, "STATUS after a clear of ERR_LOG during BIST");
+      note($sformatf("ERR_LOG cleared at edge %0d, %0d cycles into BIST", write_accept_cycle,
+                     write_accept_cycle - command_start));
       expect_read(REG_BIST_FAIL, 32'h0040_0000, "fail map while the next BIST runs");
       finish_command("BIST with a stuck bit after a failed BIST", span, 6000);
       set_stuck(3, 8'hC3, '0, '0, 1'b0);
@@ -2041,6 +2144,8 @@
       bit [255:0] mask;
       bit [103:0] key;
       bit [103:0] other;
+      bit [103:0] one_key;
+      bit [103:0] two_key;
       bit [103:0] path [$];
       probe_t found;
       slot_t info;
@@ -2162,6 +2267,198 @@
       run_command(CMD_DELETE, key, '0, "delete of an entry with a stuck check bit", span);
       set_stuck(n, index, '0, '0, 1'b0);
       repeat (100) @(negedge clk);
+
+      phase("error words in stage 0 bank 0 for clears of the log");
+      error_word(1, one_key);
+      error_word(2, two_key);
+      log_error(two_key, "delete of a missing key whose first candidate word has two uncorrectable slots");
+
+      phase("log cleared between the two probes of an insert walk");
+      clear_in_walk();
+
+      // The count stops at 65,535. A probe adds at most two, so the stop
+      // takes some 32,768 probes, over a million cycles, and is not run.
+      phase("log cleared against a delete's response: seen at c + 1 or later kept, at c or before cleared");
+      for (int shift = 0; shift < 2 && (errors == 0 || keep_going); shift++) begin
+        log_error(one_key, "delete that fills the log before the clears");
+        for (int offset = -1; offset <= 2; offset++)
+          clear_near_probe((offset + 2) % 2 == 0 ? one_key : two_key, shift, offset);
+      end
+
+      // Each of two clears accepted as close as the slave allows acts on its own
+      phase("two clears of the log back to back, the response seen between them");
+      log_error(one_key, "delete that fills the log before the clears");
+      clear_near_probe(two_key, 0, -1, 1'b1);
+      key_mode = KEYS_RANDOM;
+    endtask
+
+    // Clear the log between the two probes of a one-move insert whose
+    // second probe returns an uncorrectable free slot
+    task automatic clear_in_walk();
+      int span;
+      int first_seen;
+      int second_seen;
+      int clear_at;
+      bit done;
+      bit built;
+      bit [1:0] resp;
+      bit [103:0] key;
+      bit [103:0] path [$];
+      bit [13:0] loc;
+      probe_t found;
+
+      // Build the walk, with the displaced entry's free slot made uncorrectable
+      built = 1'b0;
+      for (int tries = 0; tries < 40 && !built; tries++) begin
+        key = mirror::fresh_key();
+        if (!mirror::build_walk(key, 1, 0, path)) continue;
+        found = mirror::probe(path[0], 1'b1, 0, 0);
+        loc = found.free_loc;
+        if (image[loc[13:9]][loc[8:1]][128 * loc[0] +: 128] != '0) continue;
+        image[loc[13:9]][loc[8:1]] ^= double_error(loc[0]);
+        built = 1'b1;
+      end
+      if (!built) begin
+        fail("no table for a clear of the log during an insert walk");
+        return;
+      end
+      preload_table();
+      focus.delete();
+      add_focus(path[0]);
+      add_focus(key);
+
+      // A walk's first probe returns its victim's word, which holds no
+      // uncorrectable slot, since such a slot would be free. So the model
+      // may take the clear before it predicts the insert.
+      mirror::log_clear();
+      start_command(CMD_INSERT, key, random_action());
+      if (expect_moves != 1 || !log_valid)
+        fail($sformatf("walk with a clear: the expected table gives %0d moves and log valid %0d", expect_moves, log_valid));
+
+      // Wait for the first probe in every tile
+      sync_plan();
+      do begin
+        @(negedge clk);
+        done = 1'b1;
+        for (int k = 0; k < 8; k++) if (probes_done[k] < 1) done = 1'b0;
+      end while (!done);
+      first_seen = response_edge(probe_edge);
+
+      // Clear at the first aclk edge after the engine has seen the first response
+      while (cycle <= first_seen) to_aclk_edge();
+      axi_write(REG_ERR_LOG, 32'h1, 4'h1, resp, 1'b1);
+      clear_at = write_accept_cycle;
+      if (resp != 2'b00) fail($sformatf("clear of the log during an insert walk answered %0d, expected OKAY", resp));
+      finish_command("one-move insert with the log cleared between its probes", span);
+
+      // Check that the clear fell between the two responses
+      second_seen = response_edge(probe_edge);
+      note($sformatf("walk: first response seen at edge %0d, clear taken at edge %0d, second response seen at edge %0d",
+                     first_seen, clear_at, second_seen));
+      if (clear_at <= first_seen || clear_at + 1 >= second_seen)
+        fail($sformatf("walk: the clear at edge %0d does not fall between the responses seen at edges %0d and %0d",
+                       clear_at, first_seen, second_seen));
+      expect_log("ERR_LOG after a walk whose second probe logged into the cleared log");
+    endtask
+
+    // Delete a missing key whose probe returns an error word, with every key
+    // slot busy but one, so that each tile runs the probe in that slot and
+    // the engine sees the response at the edge that response_edge derives
+    // from the specification. The clear is placed from that edge rather
+    // than found by trial: offset 0 is the last aclk edge c at which the
+    // clear keeps the response (seen at c + 1 or c + 2, as shift gives),
+    // offset 1 the first at which it drops it (seen at c or c - 1), and
+    // offsets -1 and 2 lie one aclk cycle further out. The bench then checks
+    // that the tiles read their banks at the planned edges, and judges the
+    // log by the edge that took the clear.
+    task automatic clear_near_probe(bit [103:0] key, int shift, int offset, bit twice = 1'b0);
+      int span;
+      int first_at;
+      int edge_at;
+      int idle_at;
+      int planned [8];
+      int seen;
+      int clear_at;
+      int latency;
+      bit keeps;
+      bit [1:0] resp;
+      bit [1:0] second_resp;
+      string what;
+      string outcome;
+      if (!log_known) adopt_log();
+      write_key(key, '0);
+
+      // Plan the one idle slot from two latencies ahead
+      to_aclk_edge();
+      edge_at = cycle + 2 * LATENCY;
+      idle_at = edge_at + 32 + shift;
+      idle_planned.delete();
+      idle_planned[idle_at] = 1'b1;
+      planned_to = idle_at + 1;
+      key_mode = KEYS_PLANNED;
+
+      // Place the clear against the edge at which the engine sees the response
+      for (int k = 0; k < 8; k++) planned[k] = idle_at + 3 + 6 * k;
+      seen = response_edge(planned);
+      clear_at = seen - 1 - (seen - 1 - edge_at) % 2 + 2 * offset;
+
+      // Predict the delete on an empty log; the clear decides later whether it stays
+      mirror::log_clear();
+      expect_result = mirror::delete_key(key);
+      expect_moves = -1;
+      volatile_key = key;
+      volatile_action = '0;
+      drain_active = 1'b1;
+      command_code = CMD_DELETE;
+
+      // Start the delete
+      while (cycle < edge_at) to_aclk_edge();
+      axi_write(REG_CTRL, CMD_DELETE, 4'hF, resp, 1'b1);
+      if (resp != 2'b00) fail($sformatf("start of a delete answered %0d, expected OKAY", resp));
+      command_start = write_accept_cycle;
+      command_pending = 1'b1;
+      latency = write_accept_cycle - write_offer_cycle;
+
+      // Offer the clear so that the slave takes it at the planned edge
+      while (cycle < clear_at - latency) to_aclk_edge();
+      axi_write(REG_ERR_LOG, 32'h1, 4'h1, resp, 1'b1);
+      first_at = write_accept_cycle;
+
+      // Clear again as soon as the slave takes another write
+      second_resp = 2'b00;
+      if (twice) begin
+        axi_write(REG_ERR_LOG, 32'h1, 4'h1, second_resp);
+        note($sformatf("two clears of the log taken at edges %0d and %0d, the response seen at edge %0d", first_at,
+                       write_accept_cycle, seen));
+        if (write_accept_cycle - first_at < 6)
+          fail($sformatf("two writes taken at edges %0d and %0d, less than three aclk edges apart", first_at,
+                         write_accept_cycle));
+        if (seen < first_at + 1 || seen > write_accept_cycle)
+          fail($sformatf("the response seen at edge %0d does not fall between the clears at edges %0d and %0d", seen,
+                         first_at, write_accept_cycle));
+      end
+      keeps = seen >= write_accept_cycle + 1;
+      outcome = "kept";
+      if (!keeps) begin
+        mirror::log_clear();
+        outcome = "cleared";
+      end
+      what = $sformatf("clear at edge c = %0d, response seen at c %s %0d, %s", write_accept_cycle,
+                       seen >= write_accept_cycle ? "+" : "-",
+                       seen >= write_accept_cycle ? seen - write_accept_cycle : write_accept_cycle - seen, outcome);
+      if (resp != 2'b00 || second_resp != 2'b00)
+        fail($sformatf("%s: the clear answered %0d and %0d, expected OKAY", what, resp, second_resp));
+      if (first_at != clear_at) fail($sformatf("%s: the clear at edge %0d was planned for edge %0d", what, first_at, clear_at));
+      finish_command(what, span);
+      expect_log(what);
+
+      // Check that every tile ran the probe in the planned slot
+      for (int k = 0; k < 8; k++)
+        if (probe_edge[k] != planned[k]) begin
+          fail($sformatf("%s: the probe reads tile %0d's banks at edge %0d, planned for edge %0d", what, k,
+                         probe_edge[k], planned[k]));
+          break;
+        end
     endtask
 
     // Look up the queued keys one a cycle and count the hits
@@ -2442,6 +2739,10 @@
       mirror::fill_table('{60, 60, 60, 60, 60, 60, 60, 60});
       preload_table();
 
+      phase("error word logged before a core reset");
+      error_word(1, key);
+      log_error(key, "delete that logs an error word before a core reset");
+
       phase("core reset in mid-command, with a write response held");
       build_insert(8, 28, "insert to be aborted", key);
       start_command(CMD_INSERT, key, random_action());
@@ -2460,7 +2761,14 @@
         fail($sformatf("first STATUS after the core reset %08x (%0d), expected busy and not ready", status, resp));
       expect_write_error(REG_CTRL, CMD_INSERT, "start during the clear");
       expect_write_error(REG_KEY0, 32'hFFFF_FFFF, "key write during the clear");
+
+      // Clear ERR_LOG during the clear of the banks; the reset has emptied it
+      expect_read(REG_ERR_LOG, 32'h0, "ERR_LOG during the clear after a core reset");
+      clear_log("ERR_LOG cleared during the clear after a core reset");
+      reg_read(REG_STATUS, status);
+      if (status[1]) fail($sformatf("STATUS %08x after the clear of ERR_LOG, expected the clear of the banks still running", status));
       wait_ready("clear after a core reset in mid-command");
+      expect_log("ERR_LOG once the clear after a core reset has ended");
       reg_read(REG_STATUS, status);
       if (status_result(status) != RES_ABORTED || status[0])
         fail($sformatf("STATUS %08x after a core reset in mid-command, expected result aborted and not busy", status));
@@ -2506,6 +2814,21 @@
       expect_status(0, RES_INSERTED, "STATUS after a reset with no command");
       run_command(CMD_DELETE, key, '0, "delete of a key inserted before a reset", span);
 
+      phase("clear of ERR_LOG offered during a core reset of 4 cycles, taken in the first cycle after it");
+      clear_after_reset(4);
+
+      phase("one-cycle core reset at edge c - 1 of a clear of ERR_LOG, its response held");
+      clear_meets_reset(-1);
+
+      phase("two-cycle core reset sampled first at edge c, which takes a clear of ERR_LOG, its response held");
+      clear_meets_reset(0);
+
+      phase("one-cycle core reset from edge c + 1 of a clear of ERR_LOG, its response held");
+      clear_meets_reset(1);
+
+      phase("two-cycle core reset from edge c + 2 of a clear of ERR_LOG, its response held");
+      clear_meets_reset(2);
+
       phase("three-cycle core reset between aclk edges, keys at full rate in a loaded table");
       mirror::fill_table('{50, 50, 50, 50, 50, 50, 50, 50});
       preload_table();
@@ -2525,6 +2848,130 @@
       key_mode = KEYS_IDLE16;
     endtask
 
+    // Log an error word, then offer a clear of ERR_LOG while rst_n is low.
+    // The slave takes the first transfer after a reset at the aclk edge
+    // after the first one that samples both resets high. The log, which the
+    // reset emptied, stays empty.
+    task automatic clear_after_reset(int length);
+      bit [1:0] resp;
+      bit [103:0] key;
+      error_word(1, key);
+      log_error(key, "delete that logs an error word before a core reset");
+
+      // Offer the clear from the reset's first cycle on
+      reset_begin(1'b1);
+      fork
+        axi_write(REG_ERR_LOG, 32'h1, 4'h1, resp, 1'b1);
+      join_none
+      reset_release(length);
+      wait fork;
+      if (resp != 2'b00) fail($sformatf("clear of ERR_LOG after a core reset answered %0d, expected OKAY", resp));
+      if (write_accept_cycle != reset_end + 2)
+        fail($sformatf("clear of ERR_LOG taken at edge %0d, expected %0d, the aclk edge after the first that samples rst_n high",
+                       write_accept_cycle, reset_end + 2));
+      note($sformatf("clear of ERR_LOG taken at edge %0d, the core reset ending at edge %0d", write_accept_cycle,
+                     reset_end));
+
+      // Check the log empty during and after the clear of the banks
+      mirror::log_clear();
+      log_known = 1'b1;
+      expect_log("ERR_LOG after a clear in the first cycle after a core reset");
+      wait_ready("clear after a core reset with a clear of ERR_LOG");
+      expect_log("ERR_LOG after the clear of the banks");
+    endtask
+
+    // Log an error word, offer a clear of ERR_LOG with its response held, and
+    // reset the core from edge c + offset, c being the edge that takes the
+    // clear without a reset. A reset at c - 1, between aclk edges, is
+    // sampled by no aclk edge, and one sampled first at c still lets c take
+    // the clear, since rst_n reaches the slave through a register. The
+    // response waits until it is taken, and the log is empty after the reset
+    // either way.
+    task automatic clear_meets_reset(int offset);
+      int latency;
+      int clear_at;
+      int planned;
+      int reset_from;
+      bit [1:0] resp;
+      bit [103:0] key;
+      error_word(1, key);
+      log_error(key, "delete that logs an error word before a core reset");
+      latency = write_accept_cycle - write_offer_cycle;
+
+      // Offer the clear, and reset the core from the planned edge
+      offer_clear();
+      clear_at = write_offer_cycle + latency;
+      planned = clear_at + offset;
+      while (cycle < planned - 1) @(negedge clk);
+      reset_begin((planned - clear_at) % 2 == 0);
+      reset_from = cycle;
+      if (reset_from != planned) fail($sformatf("core reset from edge %0d, planned for edge %0d", reset_from, planned));
+      reset_release((planned - clear_at) % 2 == 0 ? 2 : 1);
+
+      // Take the held response, then check the edges and the log
+      wait fork;
+      take_response(resp);
+      if (resp != 2'b00) fail($sformatf("clear of ERR_LOG met by a core reset answered %0d, expected OKAY", resp));
+      if (write_accept_cycle != clear_at)
+        fail($sformatf("clear of ERR_LOG taken at edge %0d, expected %0d with the core reset from edge %0d", write_accept_cycle,
+                       clear_at, reset_from));
+      note($sformatf("clear of ERR_LOG taken at edge %0d, core reset from edge %0d to edge %0d", write_accept_cycle,
+                     reset_from, reset_end));
+      mirror::log_clear();
+      log_known = 1'b1;
+      expect_log("ERR_LOG after a core reset that met a clear");
+      wait_ready("clear after a core reset that met a clear of ERR_LOG");
+      expect_log("ERR_LOG after the clear of the banks");
+    endtask
+
+    // Log an error word, offer a clear of ERR_LOG, and reset the AXI side
+    // from the aclk edge c + offset, c being the edge that takes the clear.
+    // A reset sampled first at c still lets c take the clear. The clear acts
+    // on the log either way; its response is taken at c + 2 only if
+    // axi_bready is high there, and is lost otherwise.
+    task automatic clear_meets_axi_reset(bit [103:0] key, int offset, bit take);
+      int latency;
+      int clear_at;
+      string fate;
+      log_error(key, "delete that logs an error word before an AXI reset");
+      latency = write_accept_cycle - write_offer_cycle;
+
+      // Offer the clear, and drive aresetn low for the planned aclk edge
+      offer_clear();
+      axi_bready = take;
+      clear_at = write_offer_cycle + latency;
+      while (cycle < clear_at + offset) to_aclk_edge();
+      aresetn = 1'b0;
+
+      // Look for the response at the aclk edge after c
+      while (cycle < clear_at + 2) to_aclk_edge();
+      #(quarter_ns);
+      if (take && !(axi_bvalid && axi_bresp == 2'b00))
+        fail($sformatf("no OKAY response to the clear of ERR_LOG at edge %0d (bvalid %0d bresp %0d)", cycle, axi_bvalid,
+                       axi_bresp));
+
+      // Release the reset after two aclk edges, then check the response gone
+      repeat (2) to_aclk_edge();
+      aresetn = 1'b1;
+      axi_awvalid = 1'b0;
+      axi_wvalid = 1'b0;
+      wait fork;
+      if (write_accept_cycle != clear_at)
+        fail($sformatf("clear of ERR_LOG taken at edge %0d, expected %0d with aresetn low from edge %0d", write_accept_cycle,
+                       clear_at, clear_at + offset));
+      if (axi_bvalid) fail("the clear's write response survived the AXI reset");
+      axi_bready = 1'b1;
+      fate = "lost";
+      if (take) fate = "taken at the next aclk edge";
+      note($sformatf("clear of ERR_LOG taken at edge %0d, aresetn low from edge %0d, response %s", write_accept_cycle,
+                     clear_at + offset, fate));
+
+      // Check that the clear acted
+      mirror::log_clear();
+      log_known = 1'b1;
+      expect_log("ERR_LOG after an AXI reset that met a clear");
+    endtask
+
     // AXI resets
     task automatic run_axi_reset();
       int span;
@@ -2577,6 +3024,32 @@
       expect_read(REG_KEY0, 32'hC0FF_EE11, "KEY0 written in the first cycle after an AXI reset");
       expect_status(0, RES_NONE, "STATUS after an AXI reset with the engine idle");
       run_command(CMD_DELETE, key, '0, "delete after an AXI reset", span);
+
+      phase("AXI reset alone keeps the log, and a clear in the first cycle after it empties it");
+      error_word(1, key);
+      log_error(key, "delete that logs an error word before an AXI reset");
+      axi_reset(1);
+      expect_log("ERR_LOG after an AXI reset");
+      axi_reset(2);
+
+      // Offer the clear to the first aclk edge that samples aresetn high; the edge after takes it
+      start = cycle;
+      axi_write(REG_ERR_LOG, 32'h1, 4'h1, resp, 1'b1);
+      if (resp != 2'b00 || write_accept_cycle != start + 2)
+        fail($sformatf("clear of ERR_LOG in the first cycle after an AXI reset answered %0d at edge %0d, expected OKAY at %0d",
+                       resp, write_accept_cycle, start + 2));
+      mirror::log_clear();
+      expect_log("ERR_LOG after a clear in the first cycle after an AXI reset");
+      note($sformatf("clear of ERR_LOG taken at edge %0d, the AXI reset ending at edge %0d", write_accept_cycle, start));
+
+      phase("AXI reset sampled first at edge c, which takes a clear of ERR_LOG, response taken at c + 2");
+      clear_meets_axi_reset(key, 0, 1'b1);
+
+      phase("AXI reset sampled first at edge c, which takes a clear of ERR_LOG, response not taken");
+      clear_meets_axi_reset(key, 0, 1'b0);
+
+      phase("AXI reset sampled first at edge c + 2 after a clear of ERR_LOG, response held");
+      clear_meets_axi_reset(key, 2, 1'b0);
     endtask
 
     // Read and write one unused address
@@ -2627,15 +3100,194 @@
       check_table("unused writes");
     endtask
 
+    // Writes to ERR_LOG. Only strobe 0 with data bit 0 clears; every write
+    // answers OKAY, and the others change nothing.
+    task automatic clear_writes(bit [103:0] one_key, bit [103:0] two_key);
+      bit [31:0] data [9];
+      bit [3:0] strobe [9];
+      bit [31:0] status;
+
+      // Write every other combination of bits and strobes
+      data = '{32'h0000_0000, 32'hFFFF_FFFE, 32'h0000_0001, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0101_0100,
+               32'hFFFF_FFFE, 32'h0000_0002, 32'h8000_0000};
+      strobe = '{4'b1111, 4'b1111, 4'b1110, 4'b1110, 4'b0000, 4'b1110, 4'b0001, 4'b0001, 4'b1000};
+      foreach (data[i]) begin
+        reg_write(REG_ERR_LOG, data[i], strobe[i]);
+        expect_log($sformatf("ERR_LOG after a write of %08x with strobes %b, which clears nothing", data[i], strobe[i]));
+      end
+
+      // Clear with bit 0 and strobe 0, alone or among others
+      clear_log("ERR_LOG after a write of 00000001 with strobes 0001", 32'h0000_0001, 4'b0001);
+      log_error(one_key, "delete that logs an error word");
+      clear_log("ERR_LOG after a write of ffffffff with strobes 1111", 32'hFFFF_FFFF, 4'b1111);
+      log_error(two_key, "delete that logs an error word");
+      clear_log("ERR_LOG after a write of 80000001 with strobes 1001", 32'h8000_0001, 4'b1001);
+
+      // Clear through address bits 1:0, and change nothing else
+      log_error(one_key, "delete that logs an error word");
+      reg_read(REG_STATUS, status);
+      clear_log("ERR_LOG after a clear at address 0x02B", 32'h0000_0001, 4'b0001, REG_ERR_LOG + 3);
+      expect_read(REG_STATUS, status, "STATUS after clears of ERR_LOG");
+      expect_read(REG_KEY0, one_key[31:0], "KEY0 after clears of ERR_LOG");
+      expect_read(REG_ACTION, 32'h0, "ACTION after clears of ERR_LOG");
+      check_table("clears of ERR_LOG");
+    endtask
+
+    // Show the address, data and strobe of a clear on the write channels
+    // with both valids low, then with each valid alone. Nothing is written
+    // until both channels complete their handshakes, so the log keeps its
+    // contents. The master holds each channel's own fields once its valid
+    // is up, so a lone valid ends in a write that clears nothing.
+    task automatic clear_without_handshake(bit [103:0] key);
+      bit [1:0] valids [3];
+      string how [3];
+      bit [1:0] resp;
+      valids = '{2'b00, 2'b10, 2'b01};
+      how = '{"with both valids low", "with axi_awvalid alone", "with axi_wvalid alone"};
+      log_error(key, "delete that logs an error word before clears without a handshake");
+
+      foreach (valids[i]) begin
+        // Hold the clear on the bus
+        to_aclk_edge();
+        axi_awaddr = REG_ERR_LOG;
+        axi_wdata = 32'h0000_0001;
+        axi_wstrb = 4'b0001;
+        {axi_awvalid, axi_wvalid} = valids[i];
+        repeat (8) begin
+          #(quarter_ns);
+          if (axi_awready || axi_wready) fail($sformatf("write accepted %s", how[i]));
+          to_aclk_edge();
+        end
+
+        // Read the log with the clear still shown
+        expect_log($sformatf("ERR_LOG with a clear on the bus %s for eight aclk cycles", how[i]));
+
+        // Put idle values back, or complete the write without a clear
+        case (i)
+          0: begin
+            axi_awaddr = 12'($urandom);
+            axi_wdata = $urandom;
+            axi_wstrb = 4'($urandom);
+          end
+          1: begin
+            axi_write(REG_ERR_LOG, 32'hFFFF_FFFE, 4'hF, resp);
+            if (resp != 2'b00) fail($sformatf("write of fffffffe to ERR_LOG after axi_awvalid alone answered %0d", resp));
+          end
+          default: begin
+            axi_write(REG_ID, 32'h0000_0001, 4'b0001, resp);
+            if (resp != 2'b10) fail($sformatf("write to ID after axi_wvalid alone answered %0d, expected SLVERR", resp));
+          end
+        endcase
+        expect_log($sformatf("ERR_LOG after a clear shown %s", how[i]));
+      end
+    endtask
+
+    // Offer a clear of ERR_LOG while the response to a write that clears
+    // nothing is held, and read the log back to back meanwhile. No write is
+    // taken while its response waits, and a read taken at the clear's edge
+    // c or at c + 2 returns the log before the clear, so every read up to
+    // c + 2 must return the old log and every later one the empty log.
+    task automatic clear_behind_response(bit [103:0] key);
+      int clear_at;
+      int old_reads;
+      int new_reads;
+      bit [31:0] old_log;
+      bit [31:0] data;
+      bit [31:0] expected;
+      bit [1:0] resp;
+      bit [1:0] held_resp;
+      bit [1:0] read_resp;
+      log_error(key, "delete that logs an error word before a clear behind a held response");
+      old_log = mirror::log_word();
+
+      // Hold the response of a write that clears nothing
+      write_and_hold(REG_ERR_LOG, 32'hFFFF_FFFE);
+      clear_at = NEVER;
+      old_reads = 0;
+      new_reads = 0;
+      resp = 2'b11;
+      held_resp = 2'b11;
+
+      fork
+        begin
+          // Offer the clear behind the held response
+          to_aclk_edge();
+          axi_awvalid = 1'b1;
+          axi_awaddr = REG_ERR_LOG;
+          axi_wvalid = 1'b1;
+          axi_wdata = 32'h0000_0001;
+          axi_wstrb = 4'b0001;
+          repeat (6) begin
+            #(quarter_ns);
+            if (!axi_bvalid) fail("axi_bvalid fell before axi_bready");
+            if (axi_awready || axi_wready) fail("clear of ERR_LOG accepted while a write response waits");
+            to_aclk_edge();
+          end
+
+          // Take the held response, and wait for the clear's handshake
+          axi_bready = 1'b1;
+          #(quarter_ns);
+          if (axi_bvalid) held_resp = axi_bresp;
+          for (int waited = 0; waited < AXI_WAIT && !(axi_awready && axi_wready); waited++) begin
+            to_aclk_edge();
+            #(quarter_ns);
+          end
+          if (axi_awready && axi_wready) clear_at = cycle;
+          else fail("clear of ERR_LOG not accepted once the held response was taken");
+
+          // Drop the valids and take the clear's response
+          to_aclk_edge();
+          axi_awvalid = 1'b0;
+          axi_wvalid = 1'b0;
+          axi_awaddr = 12'($urandom);
+          axi_wdata = $urandom;
+          axi_wstrb = 4'($urandom);
+          #(quarter_ns);
+          if (axi_bvalid) resp = axi_bresp;
+          @(negedge clk);
+        end
+
+        // Read the log until a read is taken two aclk edges after the clear
+        for (int reads = 0; reads < 40 && (clear_at == NEVER || read_accept_cycle <= clear_at + 2); reads++) begin
+          axi_read(REG_ERR_LOG, data, read_resp);
+          if (clear_at == NEVER || read_accept_cycle <= clear_at + 2) begin
+            expected = old_log;
+            old_reads++;
+          end else begin
+            expected = 32'h0;
+            new_reads++;
+          end
+          if (read_resp != 2'b00 || data != expected)
+            fail($sformatf("ERR_LOG read at edge %0d, %s, returned %08x (%0d), expected %08x", read_accept_cycle,
+                           clear_at == NEVER ? "the clear not yet taken" : $sformatf("the clear taken at edge %0d", clear_at),
+                           data, read_resp, expected));
+        end
+      join
+
+      // Check the responses and that both kinds of read were seen
+      if (held_resp != 2'b00 || resp != 2'b00)
+        fail($sformatf("held write to ERR_LOG and the clear behind it answered %0d and %0d, expected OKAY", held_resp, resp));
+      if (old_reads == 0 || new_reads == 0)
+        fail($sformatf("%0d reads of ERR_LOG before the clear's edge and %0d after it, expected some of each", old_reads,
+                       new_reads));
+      note($sformatf("clear of ERR_LOG behind a held response taken at edge %0d: %0d reads gave the old log, %0d the empty log",
+                     clear_at, old_reads, new_reads));
+      mirror::log_clear();
+      expect_log("ERR_LOG after a clear taken behind a held response");
+    endtask
+
     // AXI4-Lite register semantics
     task automatic run_axi();
       int span;
       bit [31:0] data;
       bit [31:0] status;
       bit [31:0] old_status;
+      bit [31:0] old_log;
       bit [1:0] resp;
       bit [1:0] other_resp;
       bit [103:0] key;
+      bit [103:0] one_key;
+      bit [103:0] two_key;
       key_mode = KEYS_IDLE16;
       idle_phase = 3;
       present_share = 50;
@@ -2657,13 +3309,59 @@
       expect_write_error(REG_STATUS, 32'hFFFF_FFFF, "read-only STATUS");
       expect_write_error(REG_CYCLES, 32'hFFFF_FFFF, "read-only CYCLES");
       expect_write_error(REG_BIST_FAIL, 32'hFFFF_FFFF, "read-only BIST_FAIL");
-      expect_write_error(REG_ERR_LOG, 32'hFFFF_FFFF, "read-only ERR_LOG");
+      reg_write(REG_ERR_LOG, 32'hFFFF_FFFF);
+      expect_read(REG_ERR_LOG, 32'h0, "ERR_LOG after a clear of the empty log");
       expect_read(REG_ID, ID_VALUE, "ID after a write");
       expect_status(0, RES_NONE, "STATUS after writes to read-only registers");
       expect_read(REG_BIST_FAIL, 32'h0, "BIST_FAIL after a write");
 
+      phase("ERR_LOG: the write that clears, and writes that change nothing");
+      error_word(1, one_key);
+      error_word(2, two_key);
+      log_error(one_key, "delete that logs an error word");
+      log_error(two_key, "delete that logs an error word");
+      clear_writes(one_key, two_key);
+
+      phase("ERR_LOG read in the cycle of a clear, and one and two aclk edges after it");
+      for (int later = 0; later < 3; later++) begin
+        log_error(later % 2 == 0 ? one_key : two_key, "delete that logs an error word before a clear");
+        old_log = mirror::log_word();
+
+        // Offer the read at the clear's edge or a number of aclk edges later
+        fork
+          axi_write(REG_ERR_LOG, 32'h1, 4'h1, resp);
+          begin
+            repeat (later + 1) to_aclk_edge();
+            axi_read(REG_ERR_LOG, data, other_resp, 1'b1);
+          end
+        join
+        mirror::log_clear();
+        if (read_accept_cycle - write_accept_cycle != 2 * later)
+          fail($sformatf("ERR_LOG read taken %0d edges after the clear, planned %0d", read_accept_cycle - write_accept_cycle,
+                         2 * later));
+        if (resp != 2'b00 || other_resp != 2'b00)
+          fail($sformatf("clear and read of ERR_LOG answered %0d and %0d, expected OKAY", resp, other_resp));
+        if (later == 2) old_log = 32'h0;
+        if (data != old_log)
+          fail($sformatf("ERR_LOG read %0d aclk edges after the clear's edge returned %08x, expected %08x", later, data,
+                         old_log));
+        else
+          note($sformatf("ERR_LOG read %0d aclk edges after the clear's edge returned %08x", later, data));
+        expect_log("ERR_LOG after the clear");
+      end
+
+      phase("ERR_LOG: a clear on the write channels without a handshake");
+      clear_without_handshake(one_key);
+
+      phase("ERR_LOG: a clear offered while the response to an earlier write is held");
+      clear_behind_response(two_key);
+
+      // The unused sweep writes every alias of ERR_LOG and must leave the log alone
+      log_error(two_key, "delete that logs an error word before the unused addresses");
+
       phase("unused addresses across the address space");
       unused_sweep();
+      expect_log("ERR_LOG after writes to unused addresses");
 
       phase("key and action registers, strobes and unused bits");
       for (int i = 0; i < 4; i++) reg_write(REG_KEY0 + 12'(4 * i), 32'hFFFF_FFFF);
@@ -2734,6 +3432,7 @@
       expect_write_error(REG_CTRL, CMD_BIST, "BIST start while busy");
       expect_write_error(REG_CTRL, CMD_INSERT, "insert start while busy");
       reg_write(REG_CTRL, 32'h0);
+      reg_write(REG_ERR_LOG, 32'hFFFF_FFFE);
       expect_read(REG_KEY0, key[31:0], "KEY0 after a refused write");
       expect_read(REG_ACTION, 32'h2A55, "ACTION after a refused write");
       expect_status(1, -1, "STATUS while busy after refused starts");
--- a/tb/emt_tb_pkg.sv
+++ b/tb/emt_tb_pkg.sv
@@ -484,6 +484,18 @@
         end
     endfunction
 
+    // Empty the log, as a write of 1 to ERR_LOG does (release 1.1)
+    static function void log_clear();
+      log_valid = 1'b0;
+      log_location = '0;
+      log_count = 0;
+    endfunction
+
+    // ERR_LOG as the log model gives it
+    static function bit [31:0] log_word();
+      return {16'(log_count), 1'b0, log_location, log_valid};
+    endfunction
+
     // Designate the victim pair at the pointer. The slot bit toggles only
     // where the pointer wraps, so 64 designations in a row name every slot.
     static function int next_victim(inout int pointer, inout bit slot_now, output bit slot_used);
