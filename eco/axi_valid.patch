diff -ru a/rtl/modinv_axi_slave.sv b/rtl/modinv_axi_slave.sv
--- a/rtl/modinv_axi_slave.sv
+++ b/rtl/modinv_axi_slave.sv
@@ -53,6 +53,7 @@
   logic   start_write;
   logic   start_read;
   logic   can_start;
+  logic   transfer;
   logic   accept;
   logic   answer;
   logic   request_clk;
@@ -64,7 +65,12 @@
   assign start_write = axi_awvalid && axi_wvalid && !(axi_arvalid && prefer_read);
   assign start_read = axi_arvalid && !start_write;
 
-  assign accept = state == WRITE_ACCEPT || state == READ_ACCEPT;
+  // A transfer takes place only at a handshake. An accept state whose
+  // valids are low at its edge (a master reset with the fabric reset drops
+  // them) returns to IDLE with no request and no response, and the request
+  // registers load only at the handshake.
+  assign transfer = state == WRITE_ACCEPT ? axi_awvalid && axi_wvalid : axi_arvalid;
+  assign accept = (state == WRITE_ACCEPT || state == READ_ACCEPT) && transfer;
   assign answer = state == WAIT_ACKNOWLEDGE && (acknowledge || !ready);
 
   always_ff @(posedge clk) begin
@@ -96,7 +102,12 @@
         WRITE_ACCEPT: begin
           axi_awready <= 1'b0;
           axi_wready <= 1'b0;
-          if (ready) begin
+          if (!transfer) begin
+            request <= 1'b0;
+            axi_bvalid <= 1'b0;
+            axi_rvalid <= 1'b0;
+            state <= IDLE;
+          end else if (ready) begin
             request <= 1'b1;
             state <= WAIT_ACKNOWLEDGE;
           end else begin
@@ -107,7 +118,12 @@
         end
         READ_ACCEPT: begin
           axi_arready <= 1'b0;
-          if (ready) begin
+          if (!transfer) begin
+            request <= 1'b0;
+            axi_bvalid <= 1'b0;
+            axi_rvalid <= 1'b0;
+            state <= IDLE;
+          end else if (ready) begin
             request <= 1'b1;
             state <= WAIT_ACKNOWLEDGE;
           end else begin
diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -110,7 +110,12 @@
    * - fabric_reset
      - Fabric resets of four cycles with jobs in flight and in each phase of
        a write and of a read, followed by an access in the first fabric cycle
-       after the reset
+       after the reset, then fabric resets asserted in the fabric cycle in which
+       the slave has raised awready and wready, or arready, while the master
+       drops its valids and shows a full write to another register or of
+       another value, followed by a read of every register and normal jobs
+       (the part fabric_reset_accept, which +test=fabric_reset_accept runs
+       alone)
    * - both_resets
      - Both resets together at their minimum lengths from random traffic,
        then normal operation
@@ -181,6 +186,23 @@
 results that follow them, which holds because their passing packets go on
 the job ring alone.
 
+The fabric_reset_accept part watches the readies at the falling edges of
+core_clk.
+In the fabric cycle after the edge at which they rise, it drives
+fabric_rst_n low, and the master drops every valid at once and shows a full
+write on the address and data channels, as a master in reset may.
+The next fabric edge finds the readies high and the valids low, so no
+transfer takes place, although the slave's own reset arrives only two
+fabric edges after fabric_rst_n is first sampled low.
+It checks the readies, valids, address, data and strobe before that
+edge and that the fabric reset was first sampled at it, and fails if the
+case did not occur.
+The access presented before the reset writes a register's own value, so
+whether it took effect makes no difference, and every register must read
+back unchanged.
+No ready, bvalid or rvalid may rise from that edge until three fabric
+cycles after the reset.
+
 The latency run prints ``FIGURE job_latency_cycles N``, the cycles from the
 tail flit entering at job_in to the result header leaving at res_out.
 The workload run prints ``FIGURE cycles_per_inversion N``, the mean interval
diff -ru a/tb/modinv_tb.sv b/tb/modinv_tb.sv
--- a/tb/modinv_tb.sv
+++ b/tb/modinv_tb.sv
@@ -1308,6 +1308,166 @@
       check_quiet();
     endtask
 
+    // ---------------------------------------------------------------------------
+    // Fabric reset at the accept edge
+
+    // wait for the readies that the slave raises at a fabric edge
+    static task wait_ready(bit write, output bit seen);
+      seen = 1'b0;
+      for (int waited = 0; waited < 40 && !seen; waited++) begin
+        @(negedge core_clk);
+        if (cycle[0] == 1'b1) begin
+          seen = write ? axi_awready === 1'b1 && axi_wready === 1'b1 : axi_arready === 1'b1;
+        end
+      end
+    endtask
+
+    // take a value read back into the model, so that each fault is reported once
+    static function void model_adopt(logic [11:0] address, logic [31:0] value);
+      if (address == JOBS_DONE) begin
+        port.jobs_done = int'(value);
+      end else if (address == JOBS_FAILED) begin
+        port.jobs_failed = int'(value);
+      end else begin
+        port.model_write(address, value);
+      end
+    endfunction
+
+    // read every register back against the model
+    static task check_kept(string label);
+      logic [11:0] address;
+      logic [31:0] value;
+      int resp;
+      for (int index = 0; index < 18; index++) begin
+        address = 12'(4 * index);
+        if (address == STATUS) begin
+          port.read_status(value);
+        end else begin
+          port.axi_read(address, value, resp);
+          if (resp != OKAY || value !== port.model_value(address)) begin
+            fail($sformatf("%s reads 0x%08h with response %0d after %s, expected 0x%08h", register_name(address), value, resp,
+              label, port.model_value(address)));
+            model_adopt(address, value);
+          end
+        end
+      end
+    endtask
+
+    // Present an access, and in the fabric cycle in which the slave has raised
+    // its readies assert the fabric reset, with the master dropping its valids
+    // and showing a full write of bus_data to bus_address instead. Nothing was
+    // transferred, so the slave must not respond and no register may change.
+    static task cut_at_accept(bit write, logic [11:0] address, logic [31:0] data, logic [11:0] bus_address,
+      logic [31:0] bus_data);
+      string label;
+      int access_id;
+      bit seen;
+      bit reported;
+      longint ready_edge;
+
+      if (write) begin
+        label = $sformatf("a write of %s 0x%08h cut at its accept edge with %s 0x%08h on the bus", register_name(address), data,
+          register_name(bus_address), bus_data);
+      end else begin
+        label = $sformatf("a read of %s cut at its accept edge with %s 0x%08h on the bus", register_name(address),
+          register_name(bus_address), bus_data);
+      end
+      progress(label);
+
+      // give the register the presented value, so that the cut write leaves it either way
+      if (write && port.model_value(address) != data) begin
+        port.write_expect(address, data, OKAY);
+      end
+      if (port.model_value(bus_address) == bus_data) begin
+        fail($sformatf("bench error: %s already holds 0x%08h", register_name(bus_address), bus_data));
+      end
+
+      // present the access and wait for the slave's readies
+      wait_even_slot();
+      if (write) begin
+        access_id = u_axi.queue_write(address, data, 4'hf, 0, 0);
+      end else begin
+        access_id = u_axi.queue_read(address, 0);
+      end
+      wait_ready(write, seen);
+      if (!seen) begin
+        fail($sformatf("%s: the slave never raised its readies, so the case did not run", label));
+        port.axi_wait(access_id);
+        return;
+      end
+
+      // reset the master with the fabric reset in the cycle after that edge
+      ready_edge = cycle;
+      fabric_rst_n = 1'b0;
+      u_axi.enter_reset(bus_address, bus_data, 4'hf);
+
+      // check what the next fabric edge samples
+      @(negedge core_clk);
+      if (write ? {axi_awready, axi_wready} !== 2'b11 : axi_arready !== 1'b1) begin
+        fail($sformatf("%s: awready %b wready %b arready %b before the edge, so the case did not run", label, axi_awready,
+          axi_wready, axi_arready));
+      end
+      if ({axi_awvalid, axi_wvalid, axi_arvalid} !== 3'b000 || axi_awaddr !== bus_address || axi_araddr !== bus_address ||
+        axi_wdata !== bus_data || axi_wstrb !== 4'hf) begin
+        fail($sformatf("%s: the bus shows awvalid %b wvalid %b arvalid %b awaddr 0x%03h araddr 0x%03h wdata 0x%08h wstrb %04b",
+          label, axi_awvalid, axi_wvalid, axi_arvalid, axi_awaddr, axi_araddr, axi_wdata, axi_wstrb));
+      end
+
+      // hold the reset for four fabric cycles and watch for readies and responses
+      reported = 1'b0;
+      while (cycle < ready_edge + 16) begin
+        @(negedge core_clk);
+        if (cycle == ready_edge + 8) begin
+          fabric_rst_n = 1'b1;
+        end
+        if (!reported && {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b00000) begin
+          fail($sformatf("%s: awready %b wready %b arready %b bvalid %b rvalid %b %0d cycles after the readies rose", label,
+            axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, cycle - ready_edge));
+          reported = 1'b1;
+        end
+      end
+      if (fabric_reset_start != ready_edge + 2 || fabric_reset_end != ready_edge + 10) begin
+        fail($sformatf("%s: the fabric reset was sampled from cycle %0d to %0d, not %0d to %0d", label, fabric_reset_start,
+          fabric_reset_end, ready_edge + 2, ready_edge + 10));
+      end
+      check_kept(label);
+    endtask
+
+    static task test_fabric_reset_accept();
+      // fill the counters first, so that a stray clear shows
+      progress("jobs to fill the counters");
+      port.start_engine_for(P64, 4'd13);
+      for (int index = 0; index < 4; index++) begin
+        traffic.send_computed_job(0, P64, operand_for(2'(index % 3)), 0);
+      end
+      traffic.wait_drained(8000);
+      check_quiet();
+
+      // cut accesses with the enable set and the engine idle
+      cut_at_accept(1'b1, CONTROL, 32'h0000_00d1, CONTROL, 32'h0000_0000);
+      cut_at_accept(1'b1, CONTROL, 32'h0000_00d1, CONTROL, 32'h0000_00e0);
+      cut_at_accept(1'b1, CONTROL, 32'h0000_00d1, JOBS_DONE, 32'h0000_0000);
+      cut_at_accept(1'b0, STATUS, 32'h0, JOBS_FAILED, 32'h0000_0000);
+
+      // cut them with the enable clear, so that a configuration write would be taken
+      port.set_control(1'b0, 4'd13);
+      port.wait_idle();
+      cut_at_accept(1'b1, NINV, port.ninv, MODULUS0 + 12'h014, 32'h5a5a_c3c3);
+      cut_at_accept(1'b1, MODULUS0, port.modulus[0], BATCHES, 32'h0000_002a);
+      cut_at_accept(1'b1, CONTROL, 32'h0000_00d0, CONTROL, 32'h0000_00f1);
+      cut_at_accept(1'b0, NINV, 32'h0, NINV, 32'h1234_8765);
+      cut_at_accept(1'b0, MODULUS0 + 12'h02C, 32'h0, MODULUS0 + 12'h004, 32'h0f0f_0f0f);
+
+      // run jobs on the configuration kept
+      progress("jobs after the cut accesses");
+      port.start_engine_for(P64, 4'd13);
+      for (int index = 0; index < 3; index++) begin
+        traffic.send_computed_job(0, P64, operand_for(2'(index % 3)), 0);
+      end
+      traffic.wait_drained(8000);
+      check_quiet();
+    endtask
+
     static task test_both_resets();
       int access_id;
       int other_id;
@@ -2006,7 +2166,11 @@
       "ring": Bench::test_ring();
       "registers": Bench::test_registers();
       "core_reset": Bench::test_core_reset();
-      "fabric_reset": Bench::test_fabric_reset();
+      "fabric_reset": begin
+        Bench::test_fabric_reset();
+        Bench::test_fabric_reset_accept();
+      end
+      "fabric_reset_accept": Bench::test_fabric_reset_accept();
       "both_resets": Bench::test_both_resets();
       "enable": Bench::test_enable();
       "latency": Bench::test_latency();
diff -ru a/tb/modinv_tb_axi_master.sv b/tb/modinv_tb_axi_master.sv
--- a/tb/modinv_tb_axi_master.sv
+++ b/tb/modinv_tb_axi_master.sv
@@ -87,6 +87,9 @@
   bit          write_owed = 1'b0;
   bit          read_owed = 1'b0;
 
+  // reset asserted but not yet sampled at a fabric edge
+  bit          reset_early = 1'b0;
+
   // previous cycle, for the stability rules
   logic        last_bvalid = 1'b0;
   logic        last_bready = 1'b0;
@@ -238,11 +241,25 @@
     last_rvalid = 1'b0;
   endfunction
 
+  // A master reset with the fabric reset may drop its valids as soon as the
+  // reset is asserted and drive any address and data. Drop them at once, and
+  // hold the bus in that state until the fabric reset is sampled.
+  function automatic void enter_reset(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
+    abort_all();
+    drive_idle();
+    awaddr_q = addr;
+    araddr_q = addr;
+    wdata_q = data;
+    wstrb_q = strb;
+    reset_early = 1'b1;
+  endfunction
+
   function automatic void step();
     bit ready_window;
 
     // reset with the fabric reset
     if (fabric_in_reset) begin
+      reset_early = 1'b0;
       if (!reset_seen) begin
         abort_all();
       end
@@ -260,6 +277,10 @@
     if (!armed) begin
       return;
     end
+    if (reset_early) begin
+      drive_idle();
+      return;
+    end
 
     // complete the handshakes made at this edge
     if (aw_due) begin
