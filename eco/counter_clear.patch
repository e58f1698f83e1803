diff -ru a/rtl/modinv_regs.sv b/rtl/modinv_regs.sv
--- a/rtl/modinv_regs.sv
+++ b/rtl/modinv_regs.sv
@@ -65,6 +65,9 @@
   logic [31:0] jobs_failed;
   logic        done_clk;
   logic        failed_clk;
+  logic        done_clear;
+  logic        failed_clear;
+  logic        failed_commit;
 
   // A request that was high when the reset ended waits until it has fallen.
   always_ff @(posedge clk) begin
@@ -120,11 +123,9 @@
           read_value = ninv;
         end
         JOBS_DONE: begin
-          read_only = 1'b1;
           read_value = jobs_done;
         end
         JOBS_FAILED: begin
-          read_only = 1'b1;
           read_value = jobs_failed;
         end
         default: begin
@@ -208,9 +209,15 @@
   end
 
   // count committed results
+  // A clear that meets a commit counts that result after it, so the
+  // counter restarts at one.
+  assign done_clear = write_allowed && word == JOBS_DONE;
+  assign failed_clear = write_allowed && word == JOBS_FAILED;
+  assign failed_commit = result_commit && result_status != STATUS_OK;
+
   modinv_clock_gate u_done_gate (
     .clk         (clk),
-    .enable      (result_commit),
+    .enable      (result_commit || done_clear),
     .reset       (reset),
     .test_enable (test_enable),
     .gated_clk   (done_clk)
@@ -219,6 +226,8 @@
   always_ff @(posedge done_clk) begin
     if (reset) begin
       jobs_done <= 32'd0;
+    end else if (done_clear) begin
+      jobs_done <= 32'(result_commit);
     end else begin
       jobs_done <= jobs_done + 32'd1;
     end
@@ -226,7 +235,7 @@
 
   modinv_clock_gate u_failed_gate (
     .clk         (clk),
-    .enable      (result_commit && result_status != STATUS_OK),
+    .enable      (failed_commit || failed_clear),
     .reset       (reset),
     .test_enable (test_enable),
     .gated_clk   (failed_clk)
@@ -235,6 +244,8 @@
   always_ff @(posedge failed_clk) begin
     if (reset) begin
       jobs_failed <= 32'd0;
+    end else if (failed_clear) begin
+      jobs_failed <= 32'(failed_commit);
     end else begin
       jobs_failed <= jobs_failed + 32'd1;
     end
diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -66,7 +66,8 @@
   clear and no slot or result stage is busy, no queue counts more than 18
   entries, and the unused bits are zero.
 - When the traffic has drained, every credit is back, both queues are empty
-  and JOBS_DONE and JOBS_FAILED match the results seen.
+  and JOBS_DONE and JOBS_FAILED match the results seen since each was last
+  cleared.
 - scan_out is zero in every cycle in which test_mode is low, and scan_en and
   test_mode each hold a level for at least eight core cycles, which the
   flow's multicycle paths from those pins assume.
@@ -94,8 +95,9 @@
        released, a job that waits for a full job queue and blocks the ring
        behind it, and round robin between passing packets and queued results
    * - registers
-     - Reset values, every register, every SLVERR rule, address and data
-       apart by one to six cycles, a read and a write waiting together, a
+     - Reset values, every register, every SLVERR rule, full writes that clear
+       JOBS_DONE and JOBS_FAILED and partial writes that keep their counts,
+       both before and after jobs, address and data apart by one to six cycles, a read and a write waiting together, a
        write waiting beside four back-to-back reads and a read beside four
        back-to-back writes, configuration writes after the enable is
        cleared in each phase of two jobs, then 400 cycles of test mode with
@@ -121,19 +123,64 @@
    * - workload
      - Twenty-two P-384 jobs back to back with two in flight and free rings,
        the activity used for power
+   * - counter_clear
+     - Partial and full writes to JOBS_DONE and JOBS_FAILED after finished
+       jobs, a read of JOBS_DONE placed cycle by cycle across the commit of a
+       lone result, a clear placed in the same way for each counter and each
+       kind of result, a clear of each counter in
+       mid-traffic, clears with the enable clear while both slots finish and
+       while jobs wait, a clear in the first fabric cycle after a core reset,
+       after a fabric reset and after both, fabric resets in each phase of a
+       clear, and a clear asked for during a fabric reset
 
 In test mode the registers run checks what the Test section of the
 Tifton-MODINV interface promises.
 CONTROL, BATCHES and STATUS are read and written and the SLVERR rules hold,
-JOBS_DONE and JOBS_FAILED advance by exactly one in every core cycle with
-test_mode high, and both resets afterwards restore the reset values and
-normal operation.
+and JOBS_FAILED advances by exactly one in every core cycle with test_mode
+high.
+A full write to JOBS_DONE in test mode gets OKAY and restarts it from zero,
+and it then advances in every cycle again.
+After test mode it must hold exactly the core cycles counted after the edge
+at which the clear is predicted to take effect, as described below.
+Both resets afterwards restore the reset values and normal operation.
 NINV, the MODULUS registers, queued results and buffered flits are not
 defined in test mode and are not checked.
 The bench drives test_mode from a process of the module, because a write
 made in a class method does not reach the design's latches through its
 combinational logic in a Verilator build.
 
+The counter_clear run predicts the core edge at which each clear takes
+effect.
+The slave accepts a write at a fabric edge, which is also a core edge because
+the clocks run 2:1 with their rising edges aligned, and the clear takes
+effect one core cycle later (Tifton-MODINV interface, Registers).
+A result committed at that edge or later must be counted after the clear, one
+committed earlier must be cleared, and no commit may be lost.
+
+The commit is not visible at the ports, so the run first finds it with reads
+of JOBS_DONE.
+Accesses start only on fabric edges, so the run moves a lone job one core
+cycle at a time and has the read accepted a set number of cycles before the
+job's result header.
+The bench takes a read to return the count from just before the edge at
+which a clear accepted with it would take effect, so the earliest read that
+sees the result was accepted at the commit's edge.
+The interface leaves open whether a read that meets a commit returns it, so
+this rule is the bench's own, and a design that samples a read in another
+cycle fails the run.
+Reads leave the counters alone, so a commit lost at a clear cannot move the
+edge that they find.
+
+The clears are then placed in the same way for both counters and both kinds
+of result, and each count is checked against the prediction.
+A clear that drops the commit at its own edge fails with ``lost the commit
+at edge N, the edge of its clear``.
+The offset at which a clear meets the commit must also be the same for both
+counters and for OK and failed results.
+The clears in mid-traffic use the predicted offset to count exactly the
+results that follow them, which holds because their passing packets go on
+the job ring alone.
+
 The latency run prints ``FIGURE job_latency_cycles N``, the cycles from the
 tail flit entering at job_in to the result header leaving at res_out.
 The workload run prints ``FIGURE cycles_per_inversion N``, the mean interval
diff -ru a/tb/modinv_tb.sv b/tb/modinv_tb.sv
--- a/tb/modinv_tb.sv
+++ b/tb/modinv_tb.sv
@@ -273,9 +273,12 @@
     test_mode <= test_mode_request;
   end
 
+  longint     test_mode_last = 0;
+
   always @(posedge core_clk) begin
     if (test_mode) begin
       test_mode_edges = test_mode_edges + 1;
+      test_mode_last = cycle;
     end
   end
 
@@ -402,6 +405,15 @@
       end
     endtask
 
+    // The slave accepts an access at a fabric edge, which is also core edge
+    // accepted because the rising edges are aligned, and a clear takes effect
+    // one core cycle later. The bench takes a read accepted at the same edge
+    // to return the counts from just before that, so that a read and a clear
+    // split the commits between them.
+    static function longint effect_edge(longint accepted);
+      return accepted + 1;
+    endfunction
+
     // every credit is back, the queues are empty and the counters agree
     static task check_quiet();
       logic [31:0] value;
@@ -726,14 +738,16 @@
       end
       port.check_configuration();
 
-      // read-only registers
-      progress("read-only registers");
+      // STATUS is read only, and a full write clears a counter
+      progress("STATUS read only, counters cleared by a full write");
       port.write_expect(STATUS, 32'hffff_ffff, SLVERR);
-      port.write_expect(JOBS_DONE, 32'h0000_0007, SLVERR);
-      port.write_expect(JOBS_FAILED, 32'h0000_0007, SLVERR);
       port.read_expect(STATUS, 32'h1, OKAY);
+      port.write_expect(JOBS_DONE, 32'h0000_0007, OKAY);
       port.read_expect(JOBS_DONE, 32'h0, OKAY);
+      port.write_expect(JOBS_FAILED, 32'hffff_ffff, OKAY);
       port.read_expect(JOBS_FAILED, 32'h0, OKAY);
+      check_partial_clears(JOBS_DONE);
+      check_partial_clears(JOBS_FAILED);
 
       // partial strobes change nothing
       progress("write strobes other than 1111");
@@ -858,20 +872,47 @@
       port.set_control(1'b1, 4'd6);
       traffic.wait_drained(4000);
       check_quiet();
+
+      // counters that hold counts keep them on a partial write
+      progress($sformatf("counter writes with JOBS_DONE %0d and JOBS_FAILED %0d", port.jobs_done, port.jobs_failed));
+      if (port.jobs_done == 0 || port.jobs_failed == 0) begin
+        fail("the jobs of the registers run left a counter at zero");
+      end
+      check_partial_clears(JOBS_DONE);
+      check_partial_clears(JOBS_FAILED);
+      port.write_expect(JOBS_FAILED, random64(), OKAY);
+      port.read_model(JOBS_FAILED);
+      port.read_model(JOBS_DONE);
+      port.write_expect(JOBS_DONE, random64(), OKAY);
+      port.read_model(JOBS_DONE);
       check_test_mode();
     endtask
 
+    // every wstrb other than 1111 gets SLVERR and leaves the count as it was
+    static task check_partial_clears(logic [11:0] address);
+      logic [3:0] strobes [9];
+      strobes = '{4'b0111, 4'b0001, 4'b1000, 4'b0000, 4'b0010, 4'b0100, 4'b1011, 4'b1101, 4'b1110};
+      foreach (strobes[index]) begin
+        port.write_strobe_expect(address, index[0] ? 32'h0 : random64(), strobes[index], SLVERR);
+        port.read_model(address);
+      end
+    endtask
+
     // With test_mode high every clock gate is open, so JOBS_DONE and
     // JOBS_FAILED count core cycles while the ungated registers keep working.
     static task check_test_mode();
       logic [31:0] first;
       logic [31:0] second;
+      logic [31:0] value;
       int resp;
       int done;
       int failed;
+      int clear_id;
       longint opened;
       longint edges;
       longint held;
+      longint accepted;
+      longint answered;
 
       progress("test mode with the instance idle");
       port.set_control(1'b0, 4'd6);
@@ -890,9 +931,21 @@
       port.read_model(CONTROL);
       port.write_expect(BATCHES, 32'h0000_0023, OKAY);
       port.read_model(BATCHES);
-      port.write_expect(JOBS_DONE, 32'h0, SLVERR);
       port.read_expect(12'h048, 32'h0, SLVERR);
+      port.write_strobe_expect(JOBS_FAILED, 32'h0, 4'b0111, SLVERR);
+
+      // a full write restarts JOBS_DONE from zero, and it advances from there
+      clear_id = u_axi.queue_write(JOBS_DONE, 32'h0, 4'hf, 0, 0);
+      port.axi_wait(clear_id);
+      accepted = u_axi.accept_edge(clear_id);
+      answered = cycle;
+      if (u_axi.response(clear_id) != OKAY) begin
+        fail($sformatf("write of JOBS_DONE in test mode: response %0d", u_axi.response(clear_id)));
+      end
       port.axi_read(JOBS_DONE, first, resp);
+      if (resp != OKAY || first > cycle - accepted) begin
+        fail($sformatf("JOBS_DONE 0x%08h in test mode %0d cycles after a clear was accepted", first, cycle - accepted));
+      end
       wait_slots(20);
       port.axi_read(JOBS_DONE, second, resp);
       if (resp != OKAY || second - first < 20) begin
@@ -904,11 +957,22 @@
       test_mode_request = 1'b0;
       wait_slots(10);
 
-      // the counters took one step in each core cycle of test mode
+      // JOBS_FAILED took one step in each core cycle of test mode
       held = test_mode_edges - edges;
-      port.read_expect(JOBS_DONE, 32'(done + held), OKAY);
       port.read_expect(JOBS_FAILED, 32'(failed + held), OKAY);
-      progress($sformatf("JOBS_DONE and JOBS_FAILED advanced by the %0d core cycles of test mode", held));
+      progress($sformatf("JOBS_FAILED advanced by the %0d core cycles of test mode", held));
+
+      // JOBS_DONE counted the edges after the clear, which took effect between acceptance and response
+      port.axi_read(JOBS_DONE, value, resp);
+      if (resp != OKAY || value < test_mode_last - answered || value > test_mode_last - accepted) begin
+        fail($sformatf("JOBS_DONE 0x%08h after test mode, expected %0d to %0d", value, test_mode_last - answered,
+          test_mode_last - accepted));
+      end
+      if (value != 32'(test_mode_last - effect_edge(accepted))) begin
+        fail($sformatf("JOBS_DONE %0d after test mode, but a clear at edge %0d leaves %0d", value, effect_edge(accepted),
+          test_mode_last - effect_edge(accepted)));
+      end
+      progress($sformatf("JOBS_DONE advanced by %0d core cycles after its clear in test mode", value));
 
       // both resets bring back the reset values and normal operation
       progress("both resets after test mode");
@@ -1389,6 +1453,482 @@
       $display("FIGURE job_latency_cycles %0d", expected_latency);
     endtask
 
+    // ---------------------------------------------------------------------------
+    // Counter clears
+
+    // A clear counts exactly the results whose header leaves at least
+    // clear_reach cycles after the write is accepted, on a free result ring.
+    static int     clear_reach = 0;
+    static longint clear_accept_delay = 0;
+    static longint read_accept_delay = 0;
+    static longint lone_header_delay = 0;
+
+    // A lone result commits at edge header - commit_lead on a free result ring.
+    static int     commit_lead = 0;
+
+    static function logic [383:0] operand_for(logic [1:0] status);
+      if (status == STATUS_NO_INVERSE) begin
+        return 384'h0;
+      end
+      if (status == STATUS_OUT_OF_RANGE) begin
+        return P64 + 1 + random_below(1000);
+      end
+      return 384'h1 + random_below_modulus(P64 - 1);
+    endfunction
+
+    // one lone job, and the counters afterwards
+    static task lone_job(logic [1:0] status);
+      traffic.send_computed_job(0, P64, operand_for(status), 0);
+      traffic.wait_drained(4000);
+      wait_slots(20);
+      port.read_model(JOBS_DONE);
+      port.read_model(JOBS_FAILED);
+    endtask
+
+    // results of this run from header index first on that a clear accepted at accepted still counts
+    static function int counted_after(int first, longint accepted, bit failed_only);
+      int count;
+      count = 0;
+      for (int index = first; index < traffic.header_slots.size(); index++) begin
+        if (traffic.header_slots[index] >= accepted + clear_reach && (!failed_only || traffic.header_statuses[index] != STATUS_OK)) begin
+          count = count + 1;
+        end
+      end
+      return count;
+    endfunction
+
+    // queue a full write to a counter
+    static task start_clear(logic [11:0] address, output int access_id);
+      access_id = u_axi.queue_write(address, random64(), 4'hf, 0, 0);
+    endtask
+
+    static task finish_clear(logic [11:0] address, int access_id);
+      port.axi_wait(access_id);
+      if (u_axi.response(access_id) != OKAY) begin
+        fail($sformatf("clear of %s: response %0d", register_name(address), u_axi.response(access_id)));
+      end
+      port.model_write(address, 32'h0);
+    endtask
+
+    // the model of a cleared counter holds the results after the clear
+    static function void model_count_after(logic [11:0] address, int first, longint accepted);
+      if (address == JOBS_DONE) begin
+        port.jobs_done = counted_after(first, accepted, 1'b0);
+      end else begin
+        port.jobs_failed = counted_after(first, accepted, 1'b1);
+      end
+    endfunction
+
+    // delays of an idle instance that place a write against a result header
+    static task measure_clear_timing();
+      int access_id;
+      longint pushed;
+
+      wait_even_slot();
+      pushed = cycle;
+      start_clear(JOBS_FAILED, access_id);
+      finish_clear(JOBS_FAILED, access_id);
+      clear_accept_delay = u_axi.accept_edge(access_id) - pushed;
+
+      wait_even_slot();
+      pushed = cycle;
+      access_id = u_axi.queue_read(JOBS_DONE, 0);
+      port.axi_wait(access_id);
+      if (u_axi.response(access_id) != OKAY || u_axi.read_data(access_id) != port.jobs_done) begin
+        fail($sformatf("JOBS_DONE read 0x%08h response %0d, expected %0d", u_axi.read_data(access_id),
+          u_axi.response(access_id), port.jobs_done));
+      end
+      read_accept_delay = u_axi.accept_edge(access_id) - pushed;
+
+      pushed = cycle;
+      traffic.send_computed_job(0, P64, operand_for(STATUS_OK), 0);
+      traffic.wait_drained(4000);
+      lone_header_delay = traffic.header_slots[traffic.header_slots.size() - 1] - pushed;
+      wait_slots(20);
+      progress($sformatf("a write is accepted %0d cycles after it is queued, a read %0d, a lone job's header leaves %0d cycles after it",
+        clear_accept_delay, read_accept_delay, lone_header_delay));
+    endtask
+
+    // push a lone job so that an access queued on return is accepted offset cycles before its header
+    static task push_against(logic [1:0] status, int offset, longint accept_delay);
+      longint pushed;
+      @(negedge core_clk);
+      if ((cycle + lone_header_delay - offset - accept_delay) % 2 != 0) begin
+        @(negedge core_clk);
+      end
+      pushed = cycle;
+      traffic.send_computed_job(0, P64, operand_for(status), 0);
+      while (cycle < pushed + lone_header_delay - offset - accept_delay) begin
+        @(negedge core_clk);
+      end
+    endtask
+
+    // The ports do not show the commit, so reads of JOBS_DONE placed cycle by
+    // cycle against a lone result find it. Reads leave the counters alone,
+    // so a commit lost at a clear cannot move what they find.
+    static task locate_commit(int highest, int lowest);
+      int access_id;
+      bit seen [int];
+      string pattern;
+      logic [31:0] prior;
+      logic [31:0] value;
+      longint header;
+      longint placed;
+
+      progress($sformatf("read of JOBS_DONE swept from %0d to %0d cycles before the header of a lone result", highest, lowest));
+      commit_lead = highest + 1;
+      for (int offset = highest; offset >= lowest; offset--) begin
+        prior = port.jobs_done;
+        push_against(STATUS_OK, offset, read_accept_delay);
+        access_id = u_axi.queue_read(JOBS_DONE, 0);
+        port.axi_wait(access_id);
+        traffic.wait_drained(4000);
+        wait_slots(20);
+        header = traffic.header_slots[traffic.header_slots.size() - 1];
+        placed = header - u_axi.accept_edge(access_id);
+        if (placed != offset) begin
+          fatal($sformatf("read accepted %0d cycles before the result header, %0d wanted", placed, offset));
+        end
+
+        // the count without the result, or with it
+        value = u_axi.read_data(access_id);
+        if (u_axi.response(access_id) != OKAY || (value != prior && value != prior + 1)) begin
+          fail($sformatf("JOBS_DONE read 0x%08h response %0d %0d cycles before a header, with %0d results before it", value,
+            u_axi.response(access_id), offset, prior));
+        end
+        seen[offset] = value == prior + 1;
+        if (seen[offset] && commit_lead > highest) begin
+          commit_lead = offset;
+        end
+        port.read_model(JOBS_DONE);
+      end
+
+      // one step from 0 to 1 across the window
+      for (int offset = highest; offset >= lowest; offset--) begin
+        pattern = {pattern, seen[offset] ? "1" : "0"};
+      end
+      progress($sformatf("reads from %0d down to %0d cycles before the header saw the result: %s", highest, lowest, pattern));
+      for (int offset = highest; offset >= lowest; offset--) begin
+        if (seen[offset] != (offset <= commit_lead)) begin
+          fail($sformatf("read %0d cycles before the header %s the result, out of step with the read %0d cycles before", offset,
+            seen[offset] ? "saw" : "missed", commit_lead));
+        end
+      end
+      if (commit_lead >= highest) begin
+        fail($sformatf("the reads from %0d to %0d did not cross the commit", highest, lowest));
+      end
+      progress($sformatf("a lone result commits at edge header - %0d, so a clear accepted %0d cycles before the header meets it",
+        commit_lead, commit_lead + int'(effect_edge(0))));
+    endtask
+
+    // Writes start only on fabric edges, so each point moves the lone job to
+    // have the clear accepted exactly offset cycles before the result header.
+    // The lowest offset that still reads 1 is the clear in the commit cycle,
+    // and it must be the same for both counters and both kinds of result.
+    // A commit lost at the clear looks like a clear one cycle later, so each
+    // count is also held to the clear's predicted edge and the commit's edge
+    // that the reads found.
+    static task sweep_clear(logic [11:0] address, logic [1:0] status, int highest, int lowest, bit prime_each, output int reach);
+      int access_id;
+      int outcome [int];
+      int expected_high;
+      int expected;
+      string pattern;
+      logic [31:0] value;
+      longint header;
+      longint placed;
+      longint clear_edge;
+      longint commit_edge;
+      int resp;
+
+      progress($sformatf("clear of %s swept from %0d to %0d cycles before the header of a result with status %0d",
+        register_name(address), highest, lowest, status));
+      expected_high = address == JOBS_FAILED && status == STATUS_OK ? 0 : 1;
+      reach = highest + 1;
+      for (int offset = highest; offset >= lowest; offset--) begin
+
+        // a failed result first, so that the cleared counter holds a count
+        if (prime_each || offset == highest) begin
+          lone_job(STATUS_NO_INVERSE);
+        end
+
+        // the lone job, pushed so that the write starts on a fabric edge
+        push_against(status, offset, clear_accept_delay);
+        start_clear(address, access_id);
+        finish_clear(address, access_id);
+        traffic.wait_drained(4000);
+        wait_slots(20);
+        header = traffic.header_slots[traffic.header_slots.size() - 1];
+        placed = header - u_axi.accept_edge(access_id);
+        if (placed != offset) begin
+          fatal($sformatf("clear accepted %0d cycles before the result header, %0d wanted", placed, offset));
+        end
+
+        // the cleared counter, and the other one counting on
+        port.axi_read(address, value, resp);
+        if (resp != OKAY || value > 32'(expected_high)) begin
+          fail($sformatf("%s 0x%08h response %0d after a clear %0d cycles before the header of a result with status %0d",
+            register_name(address), value, resp, offset, status));
+        end
+        outcome[offset] = int'(value);
+
+        // the count that the clear's edge predicts
+        clear_edge = effect_edge(u_axi.accept_edge(access_id));
+        commit_edge = header - commit_lead;
+        expected = commit_edge >= clear_edge ? expected_high : 0;
+        if (expected_high == 1 && value < 32'(expected) && commit_edge == clear_edge) begin
+          fail($sformatf("%s lost the commit at edge %0d, the edge of its clear, and reads %0d", register_name(address),
+            commit_edge, value));
+        end else if (expected_high == 1 && value < 32'(expected)) begin
+          fail($sformatf("%s lost the commit at edge %0d, %0d cycles after its clear, and reads %0d", register_name(address),
+            commit_edge, commit_edge - clear_edge, value));
+        end else if (expected_high == 1 && value > 32'(expected)) begin
+          fail($sformatf("%s kept the commit at edge %0d, %0d cycles before its clear, and reads %0d", register_name(address),
+            commit_edge, clear_edge - commit_edge, value));
+        end
+
+        if (address == JOBS_DONE) begin
+          port.jobs_done = int'(value);
+        end else begin
+          port.jobs_failed = int'(value);
+        end
+        port.read_model(JOBS_DONE);
+        port.read_model(JOBS_FAILED);
+        pattern = {pattern, value == 1 ? "1" : value == 0 ? "0" : "x"};
+        if (value == 1 && offset < reach) begin
+          reach = offset;
+        end
+      end
+
+      // one step from 1 to 0 across the window
+      progress($sformatf("offsets %0d down to %0d read %s", highest, lowest, pattern));
+      if (expected_high == 1) begin
+        for (int offset = highest; offset >= lowest; offset--) begin
+          if (outcome[offset] != int'(offset >= reach)) begin
+            fail($sformatf("clear %0d cycles before the header read %0d, but %0d cycles read 1", offset, outcome[offset], reach));
+          end
+        end
+        if (reach > highest || reach == lowest) begin
+          fail($sformatf("the sweep from %0d to %0d did not cross the commit", highest, lowest));
+        end
+        progress($sformatf("a clear accepted %0d cycles before the header meets the commit and reads 1", reach));
+      end
+    endtask
+
+    static task test_counter_clear();
+      int access_id;
+      int other_id;
+      int first;
+      int reach;
+      int jobs;
+      int resp;
+      longint accepted;
+      longint other_accepted;
+      longint reset_first;
+      longint release_edge;
+      longint first_fabric;
+      logic [31:0] value;
+      logic [31:0] kept;
+
+      // partial writes keep the counts, a full write clears one counter alone
+      progress("partial and full writes to the counters of finished jobs");
+      port.start_engine_for(P64, 4'd4);
+      for (int index = 0; index < 6; index++) begin
+        traffic.send_computed_job(0, P64, operand_for(2'(index % 3)), 0);
+      end
+      traffic.wait_drained(8000);
+      check_quiet();
+      check_partial_clears(JOBS_DONE);
+      check_partial_clears(JOBS_FAILED);
+      port.write_expect(JOBS_DONE, 32'hffff_ffff, OKAY);
+      port.read_model(JOBS_DONE);
+      port.read_model(JOBS_FAILED);
+      port.write_expect(JOBS_FAILED, 32'h0000_0000, OKAY);
+      port.read_model(JOBS_FAILED);
+      lone_job(STATUS_OUT_OF_RANGE);
+
+      // the commit found by reads, then a clear placed cycle by cycle across it
+      measure_clear_timing();
+      locate_commit(16, -8);
+
+      // a clear meets the commit when it takes effect at the commit's edge
+      clear_reach = commit_lead + int'(effect_edge(0));
+      sweep_clear(JOBS_DONE, STATUS_OK, 16, -8, 1'b0, reach);
+      if (reach != clear_reach) begin
+        fail($sformatf("a clear of JOBS_DONE meets the commit %0d cycles before the header, %0d predicted", reach, clear_reach));
+      end
+      sweep_clear(JOBS_DONE, STATUS_NO_INVERSE, clear_reach + 4, clear_reach - 4, 1'b0, reach);
+      if (reach != clear_reach) begin
+        fail($sformatf("a failed result meets a clear of JOBS_DONE %0d cycles before its header, an OK one %0d", reach, clear_reach));
+      end
+      sweep_clear(JOBS_FAILED, STATUS_OUT_OF_RANGE, clear_reach + 4, clear_reach - 4, 1'b0, reach);
+      if (reach != clear_reach) begin
+        fail($sformatf("JOBS_FAILED meets a commit %0d cycles before the header, JOBS_DONE %0d", reach, clear_reach));
+      end
+      sweep_clear(JOBS_FAILED, STATUS_OK, clear_reach + 3, clear_reach - 3, 1'b1, reach);
+      check_quiet();
+
+      // a clear of each counter while jobs run and results commit
+      for (int round = 0; round < 2; round++) begin
+        progress($sformatf("clears in mid-traffic, round %0d", round));
+        port.start_engine_for(P64, 4'(round + 5));
+        first = traffic.header_slots.size();
+        jobs = traffic.results_seen;
+        // Passing packets go on the job ring alone, so that every result
+        // leaves the same number of cycles after its commit.
+        for (int index = 0; index < 12; index++) begin
+          traffic.send_computed_job(0, P64, operand_for(random_below(3) == 0 ? 2'(1 + random_below(2)) : STATUS_OK),
+            random_below(3));
+          traffic.send_random_passing(JOB_RING, random_below(3), random_below(2), 1'b0);
+        end
+        while (traffic.results_seen < jobs + 3 + round) begin
+          wait_slots(1);
+        end
+        wait_slots(random_below(60));
+        start_clear(round == 0 ? JOBS_DONE : JOBS_FAILED, access_id);
+        finish_clear(round == 0 ? JOBS_DONE : JOBS_FAILED, access_id);
+        accepted = u_axi.accept_edge(access_id);
+        while (traffic.results_seen < jobs + 8) begin
+          wait_slots(1);
+        end
+        wait_slots(random_below(60));
+        start_clear(round == 0 ? JOBS_FAILED : JOBS_DONE, other_id);
+        finish_clear(round == 0 ? JOBS_FAILED : JOBS_DONE, other_id);
+        other_accepted = u_axi.accept_edge(other_id);
+        traffic.wait_drained(20000);
+        wait_slots(20);
+        if (counted_after(first, accepted, 1'b0) == 12 || counted_after(first, accepted, 1'b0) == 0) begin
+          fail("the first clear did not land between results");
+        end
+        model_count_after(round == 0 ? JOBS_DONE : JOBS_FAILED, first, accepted);
+        model_count_after(round == 0 ? JOBS_FAILED : JOBS_DONE, first, other_accepted);
+        port.read_model(JOBS_DONE);
+        port.read_model(JOBS_FAILED);
+        progress($sformatf("JOBS_DONE %0d and JOBS_FAILED %0d after the clears", port.jobs_done, port.jobs_failed));
+        check_quiet();
+      end
+
+      // with the enable clear while both slots finish, and while jobs wait
+      progress("clears with the enable clear");
+      first = traffic.header_slots.size();
+      for (int index = 0; index < 5; index++) begin
+        traffic.send_computed_job(0, P64, operand_for(index < 2 ? STATUS_NO_INVERSE : STATUS_OK), 0);
+      end
+      value = 0;
+      while (!(value[1] && value[2])) begin
+        port.read_status(value);
+      end
+      port.set_control(1'b0, 4'd6);
+      start_clear(JOBS_DONE, access_id);
+      finish_clear(JOBS_DONE, access_id);
+      accepted = u_axi.accept_edge(access_id);
+      port.read_status(value);
+      if (value[0]) begin
+        fail("STATUS.idle was already set after the clear, so the clear met no busy slot");
+      end
+      port.wait_idle();
+      wait_slots(100);
+      model_count_after(JOBS_DONE, first, accepted);
+      port.read_model(JOBS_DONE);
+      port.read_model(JOBS_FAILED);
+      port.write_expect(JOBS_FAILED, random64(), OKAY);
+      port.read_model(JOBS_FAILED);
+      port.read_expect(STATUS, 32'h0000_0301, OKAY);
+      port.set_control(1'b1, 4'd6);
+      traffic.wait_drained(8000);
+      check_quiet();
+
+      // in the first fabric cycle after a core reset alone
+      progress("clear in the first fabric cycle after a core reset");
+      lone_job(STATUS_NO_INVERSE);
+      reset_first = cycle + 1;
+      core_reset(8);
+      release_edge = reset_first + 8;
+      first_fabric = release_edge[0] ? release_edge : release_edge + 1;
+      while (cycle < first_fabric - 1) begin
+        @(negedge core_clk);
+      end
+      start_clear(JOBS_DONE, access_id);
+      start_clear(JOBS_FAILED, other_id);
+      finish_clear(JOBS_DONE, access_id);
+      finish_clear(JOBS_FAILED, other_id);
+      if (u_axi.accept_edge(access_id) < release_edge) begin
+        fail($sformatf("clear accepted in cycle %0d of the core reset", u_axi.accept_edge(access_id) - reset_first));
+      end
+      port.check_reset_values();
+      port.start_engine_for(P64, 4'd7);
+      lone_job(STATUS_OUT_OF_RANGE);
+
+      // in the first fabric cycle after a fabric reset alone, with the counts kept
+      progress("clear in the first fabric cycle after a fabric reset");
+      lone_job(STATUS_OK);
+      fabric_reset(4);
+      start_clear(JOBS_DONE, access_id);
+      finish_clear(JOBS_DONE, access_id);
+      port.read_model(JOBS_DONE);
+      port.read_model(JOBS_FAILED);
+      fabric_reset(4);
+      start_clear(JOBS_FAILED, access_id);
+      finish_clear(JOBS_FAILED, access_id);
+      port.read_model(JOBS_FAILED);
+      port.read_model(JOBS_DONE);
+
+      // A fabric reset resets the master too, so a clear in flight gets no
+      // response and may or may not have cleared the counter.
+      progress("fabric reset in each phase of a clear");
+      jobs = 0;
+      for (int offset = 0; offset < 16; offset++) begin
+        if (port.jobs_done == 0) begin
+          lone_job(STATUS_OK);
+        end
+        kept = port.jobs_done;
+        wait_even_slot();
+        start_clear(JOBS_DONE, access_id);
+        wait_slots(offset);
+        fabric_reset(4);
+        port.axi_wait(access_id);
+        port.axi_read(JOBS_DONE, value, resp);
+        if (resp != OKAY || u_axi.response(access_id) == SLVERR || value != 0 && (value != kept || u_axi.response(access_id) == OKAY)) begin
+          fail($sformatf("JOBS_DONE 0x%08h after a clear with response %0d cut by a fabric reset %0d cycles in", value,
+            u_axi.response(access_id), offset));
+        end
+        port.jobs_done = int'(value);
+        jobs = jobs + int'(value == 0);
+      end
+      progress($sformatf("%0d of 16 clears cut by a fabric reset took effect", jobs));
+      port.read_model(JOBS_FAILED);
+
+      // a clear asked for during a fabric reset waits for its end
+      progress("clear asked for during a fabric reset");
+      lone_job(STATUS_NO_INVERSE);
+      wait_even_slot();
+      fabric_rst_n = 1'b0;
+      wait_slots(4);
+      start_clear(JOBS_FAILED, access_id);
+      wait_slots(4);
+      fabric_rst_n = 1'b1;
+      finish_clear(JOBS_FAILED, access_id);
+      if (u_axi.accept_edge(access_id) <= fabric_reset_end) begin
+        fail("clear accepted during the fabric reset");
+      end
+      port.read_model(JOBS_FAILED);
+      port.read_model(JOBS_DONE);
+
+      // in the first fabric cycle after both resets
+      progress("clear in the first fabric cycle after both resets");
+      lone_job(STATUS_OUT_OF_RANGE);
+      both_resets();
+      start_clear(JOBS_DONE, access_id);
+      finish_clear(JOBS_DONE, access_id);
+      port.check_reset_values();
+
+      // counting goes on from zero
+      port.start_engine_for(P64, 4'd8);
+      lone_job(STATUS_NO_INVERSE);
+      lone_job(STATUS_OK);
+      check_quiet();
+    endtask
+
     // sustained P-384 stream with two inversions in flight
     static task test_workload();
       int jobs;
@@ -1471,6 +2011,7 @@
       "enable": Bench::test_enable();
       "latency": Bench::test_latency();
       "workload": Bench::test_workload();
+      "counter_clear": Bench::test_counter_clear();
       default: fatal($sformatf("unknown test '%s'", test_name));
     endcase
 
diff -ru a/tb/modinv_tb_pkg.sv b/tb/modinv_tb_pkg.sv
--- a/tb/modinv_tb_pkg.sv
+++ b/tb/modinv_tb_pkg.sv
@@ -228,6 +228,10 @@
         ninv = data;
       end else if (addr >= MODULUS0 && addr <= MODULUS11) begin
         modulus[(addr - MODULUS0) >> 2] = data;
+      end else if (addr == JOBS_DONE) begin
+        jobs_done = 0;
+      end else if (addr == JOBS_FAILED) begin
+        jobs_failed = 0;
       end
     endfunction
 
@@ -497,6 +501,7 @@
     int           passing_seen;
     longint       header_slots [$];
     int           header_sides [$];
+    logic [1:0]   header_statuses [$];
     longint       job_latencies [$];
     byte          packet_order [$];
     int           crossing_min;
@@ -757,6 +762,7 @@
         end
         header_slots.push_back(slot);
         header_sides.push_back(result_current.side);
+        header_statuses.push_back(result_current.status);
         job_latencies.push_back(slot - slot_of(JOB_RING, result_current.tail_seq));
       end else begin
         expected = make_flit(1'b0, result_index == 6, KIND_RESULT, result_instance, flit[63:0]);
diff -ru a/tb/pair/modinv_pair_tb.sv b/tb/pair/modinv_pair_tb.sv
--- a/tb/pair/modinv_pair_tb.sv
+++ b/tb/pair/modinv_pair_tb.sv
@@ -855,11 +855,11 @@
         end
       end
 
-      progress("read-only registers on both ports");
+      progress("STATUS read only and the counters cleared on both ports");
       for (int side = 0; side < 2; side++) begin
         ports[side].write_expect(STATUS, 32'hffff_ffff, SLVERR);
-        ports[side].write_expect(JOBS_DONE, 32'h0000_0007, SLVERR);
-        ports[side].write_expect(JOBS_FAILED, 32'h0000_0007, SLVERR);
+        ports[side].write_expect(JOBS_DONE, 32'h0000_0007, OKAY);
+        ports[side].write_expect(JOBS_FAILED, 32'h0000_0007, OKAY);
         ports[side].read_expect(STATUS, 32'h1, OKAY);
         ports[side].read_model(JOBS_DONE);
         ports[side].read_model(JOBS_FAILED);
@@ -872,6 +872,7 @@
           ports[side].write_strobe_expect(NINV, 32'h0bad_0000 + 32'(index), strobes[index], SLVERR);
           ports[side].write_strobe_expect(MODULUS0 + 12'h014, 32'h0bad_0100 + 32'(index), strobes[index], SLVERR);
           ports[side].write_strobe_expect(CONTROL, 32'h0000_00f1, strobes[index], SLVERR);
+          ports[side].write_strobe_expect(JOBS_DONE, 32'h0bad_0200 + 32'(index), strobes[index], SLVERR);
         end
       end
       for (int side = 0; side < 2; side++) begin
