diff -ruN a/tb/mbist_tb.sv b/tb/mbist_tb.sv
--- a/tb/mbist_tb.sv
+++ b/tb/mbist_tb.sv
@@ -6,11 +6,12 @@
 
     import lane_pkg::*;
 
-    localparam logic [11:0] REG_ID     = 12'h000;
-    localparam logic [11:0] REG_CTRL   = 12'h004;
-    localparam logic [11:0] REG_STATUS = 12'h008;
+    localparam logic [11:0] REG_ID        = 12'h000;
+    localparam logic [11:0] REG_CTRL      = 12'h004;
+    localparam logic [11:0] REG_STATUS    = 12'h008;
+    localparam logic [11:0] REG_FAIL_SRAM = 12'h024;
 
-    localparam logic [31:0] ID_VALUE        = 32'h5241_0001;
+    localparam logic [31:0] ID_VALUE        = 32'h5241_0002;
     localparam logic [31:0] CTRL_BIST_START = 32'h2;
 
     localparam int STATUS_BIST_RUNNING = 2;
@@ -250,6 +251,7 @@
     // Partition and SRAM of a probe from its instance path
     task automatic identify(input string path, input string group, input int first, output int part, output int sram);
         part = sram_fault_pkg::part_of(path);
+        part = part < 0 ? -1 : part / 2;
         sram = -1;
         for (int i = 0; i + group.len() < path.len(); i++)
             if (path.substr(i, i + group.len() - 1) == group) begin
@@ -378,6 +380,8 @@
         logic [31:0] status;
         logic [31:0] id;
         logic [7:0] expected_part;
+        logic [31:0] expected_sram;
+        logic [31:0] fail_sram;
         bit error;
         realtime started;
         realtime finished;
@@ -389,9 +393,11 @@
         if ($value$plusargs("fault=%s", fault_path))
             read_fault(fault_path);
         expected_part = planted ? 8'(1 << plant_part) : 8'd0;
+        expected_sram = planted ? 32'd1 << (4 * plant_part + plant_sram) : 32'd0;
 
-        // A wrong expectation, for the check's own bad case
+        // Wrong expectations, for the checks' own bad cases
         void'($value$plusargs("expect_fail_part=%h", expected_part));
+        void'($value$plusargs("expect_fail_sram=%h", expected_sram));
 
         // A stuck cell planted only after MBIST, for the read check's own bad case
         plant_late = $test$plusargs("plant_late");
@@ -457,6 +463,14 @@
                            status[STATUS_BIST_FAIL], status[23:16], expected_part != 8'd0, expected_part));
         else
             $display("BIST_FAIL %b, BIST_FAIL_PART %h as expected", status[STATUS_BIST_FAIL], status[23:16]);
+        apb_read(REG_FAIL_SRAM, fail_sram);
+        if (fail_sram !== expected_sram)
+            fail($sformatf("BIST_FAIL_SRAM after MBIST %h, expected %h", fail_sram, expected_sram));
+        else
+            $display("BIST_FAIL_SRAM %h as expected", fail_sram);
+        for (int p = 0; p < PARTS; p++)
+            if (status[16 + p] !== |fail_sram[4 * p +: 4])
+                fail($sformatf("STATUS %h and BIST_FAIL_SRAM %h disagree on partition %0d", status, fail_sram, p));
         if (running_seen == 0.0)
             fail("BIST_RUNNING never read as set, so vtx_ready went unchecked");
         else if (ready_high_at != 0.0 && ready_high_at < running_seen - SNAPSHOT_AGE_NS)
diff -ruN a/tb/rast_tb.sv b/tb/rast_tb.sv
--- a/tb/rast_tb.sv
+++ b/tb/rast_tb.sv
@@ -2,8 +2,8 @@
 
 `timescale 1ns/1ps
 
-// Filled in by tb/top_gate_probe.sv where it is bound into the design. The
-// heartbeat tells the testbench whether it is.
+// Filled in by the probes of tb/top_gate_probe.sv where they are bound into
+// the design. The heartbeat tells the testbench whether they are.
 package top_gate_probe_pkg;
 
     bit armed;
@@ -14,6 +14,12 @@
     int unsigned errors;
     string first_error;
 
+    // Snapshot probe
+    int unsigned served_snapshot;
+    realtime served_hold_at;
+    realtime served_load_at;
+    realtime bist_end_at;
+
     function automatic void probe_error(string text);
         if (errors == 0)
             first_error = text;
@@ -39,12 +45,13 @@
     localparam logic [11:0] REG_DROP_ORPHAN   = 12'h018;
     localparam logic [11:0] REG_CULLED        = 12'h01C;
     localparam logic [11:0] REG_TRIANGLES     = 12'h020;
+    localparam logic [11:0] REG_FAIL_SRAM     = 12'h024;
     localparam logic [11:0] REG_BLOCKS        = 12'h100;
     localparam logic [11:0] REG_ACTIVE        = 12'h104;
     localparam logic [11:0] REG_STALL         = 12'h108;
     localparam logic [11:0] REG_TABLE         = 12'h200;
 
-    localparam logic [31:0] ID_VALUE = 32'h5241_0001;
+    localparam logic [31:0] ID_VALUE = 32'h5241_0002;
 
     localparam logic [31:0] CTRL_COMMIT     = 32'h1;
     localparam logic [31:0] CTRL_BIST_START = 32'h2;
@@ -496,11 +503,20 @@
     bit apb_reply_error = 1'b0;
     int apb_reply_waits = 0;
 
+    // When the access was set up and completed, and which snapshot the
+    // probe saw behind its read data
+    realtime apb_reply_setup_at = 0.0;
+    realtime apb_reply_done_at = 0.0;
+    int unsigned apb_reply_snapshot = 0;
+    realtime apb_reply_hold_at = 0.0;
+    realtime apb_reply_load_at = 0.0;
+
     always begin
         wait (apb_request);
         if (!apb_request_now)
             @(negedge pclk);
         apb_psel = 1'b1;
+        apb_reply_setup_at = $realtime;
         apb_penable = 1'b0;
         apb_pwrite = apb_request_write;
         apb_paddr = apb_request_address;
@@ -523,6 +539,10 @@
             fail($sformatf("APB access (write %0d) to %h: unknown response %b %h", apb_request_write,
                            apb_request_address, apb_pslverr, apb_prdata));
         apb_reply_data = apb_prdata;
+        apb_reply_done_at = $realtime;
+        apb_reply_snapshot = top_gate_probe_pkg::served_snapshot;
+        apb_reply_hold_at = top_gate_probe_pkg::served_hold_at;
+        apb_reply_load_at = top_gate_probe_pkg::served_load_at;
         apb_reply_error = apb_pslverr === 1'b1;
         @(posedge pclk);
         #1;
@@ -931,6 +951,7 @@
         wait_pclk(4);
         expect_error(0, REG_TRIANGLES, "core register during rst_n");
         expect_error(0, REG_STATUS, "STATUS during rst_n");
+        expect_error(0, REG_FAIL_SRAM, "BIST_FAIL_SRAM during rst_n");
         expect_register(REG_ID, ID_VALUE, "ID during rst_n");
         expect_register(REG_TABLE, garbage[0], "shadow during rst_n");
         wait_clk(100);
@@ -1030,10 +1051,10 @@
     task automatic run_apb();
         logic [31:0] value;
         logic [31:0] last;
-        static logic [11:0] unmapped [10] = '{12'h024, 12'h0FC, 12'h10C, 12'h17C, 12'h180, 12'h1F0,
-                                             12'h280, 12'h300, 12'hFFC, 12'h005};
-        static logic [11:0] read_only [9] = '{REG_ID, REG_STATUS, REG_ERROR, REG_DROP_OVERSIZE, REG_DROP_DIE,
-                                              REG_DROP_ORPHAN, REG_CULLED, REG_TRIANGLES, 12'h174};
+        static logic [11:0] unmapped [11] = '{12'h028, 12'h0FC, 12'h10C, 12'h17C, 12'h180, 12'h1F0,
+                                             12'h280, 12'h300, 12'hFFC, 12'h005, 12'h026};
+        static logic [11:0] read_only [10] = '{REG_ID, REG_STATUS, REG_ERROR, REG_DROP_OVERSIZE, REG_DROP_DIE,
+                                               REG_DROP_ORPHAN, REG_CULLED, REG_TRIANGLES, REG_FAIL_SRAM, 12'h174};
 
         // Reset values
         wait_core_idle("reset");
@@ -1042,6 +1063,7 @@
         apb_read(REG_STATUS, value);
         if (value[23:0] !== 24'h000040)
             fail($sformatf("STATUS after reset: %h, expected 000040 in bits 23:0", value));
+        expect_register(REG_FAIL_SRAM, 32'd0, "BIST_FAIL_SRAM");
         check_counters("reset");
 
         // Errors
@@ -1405,10 +1427,163 @@
         if (mbist_watch && vtx_ready !== 1'b0 && ready_high_at == 0.0)
             ready_high_at = $realtime;
 
+    // vtx_ready falls in the cycle after the core takes a BIST_START and
+    // rises in the cycle after MBIST ends, so its edges time a run to the
+    // cycle. The run ends at the clk edge before the rise.
+    longint unsigned ready_fell_cycle = 0;
+    longint unsigned ready_rose_cycle = 0;
+    realtime ready_rose_at = 0.0;
+    realtime ready_rose_after = 0.0;
+    realtime clk_edge_at = 0.0;
+    realtime clk_edge_before = 0.0;
+    logic ready_then = 1'b0;
+
+    always @(posedge clk) begin
+        clk_edge_before = clk_edge_at;
+        clk_edge_at = $realtime;
+    end
+
+    always @(negedge clk) begin
+        if (ready_then === 1'b1 && vtx_ready !== 1'b1)
+            ready_fell_cycle = clk_cycles;
+        if (ready_then !== 1'b1 && vtx_ready === 1'b1) begin
+            ready_rose_cycle = clk_cycles;
+            ready_rose_at = clk_edge_at;
+            ready_rose_after = clk_edge_before;
+        end
+        ready_then = vtx_ready;
+    end
+
+    // Length of a run from that fall to that rise, measured on the runs with
+    // one faulty SRAM
+    longint unsigned bist_cycles = 0;
+    longint unsigned last_bist_cycles = 0;
+
+    function automatic logic [7:0] fail_parts(logic [31:0] fail_sram);
+        logic [7:0] parts;
+        for (int p = 0; p < 8; p++)
+            parts[p] = |fail_sram[4 * p +: 4];
+        return parts;
+    endfunction
+
+    // Reads of STATUS and BIST_FAIL_SRAM while one MBIST runs and ends
+    typedef struct {
+        logic [11:0] address;
+        logic [31:0] value;
+        bit result;
+        bit running;
+        int waits;
+        realtime setup_at;
+        realtime done_at;
+        int unsigned snapshot;
+        realtime hold_at;
+        realtime load_at;
+    } bist_read_t;
+
+    string bist_what = "";
+    logic [31:0] bist_expected = '0;
+    realtime bist_end_before = 0.0;
+    bit bist_result_read = 1'b0;
+    bist_read_t bist_reads [$];
+    bit paired_snapshots [int unsigned];
+
+    // Registers read from a snapshot whose refresh began before the end of
+    // MBIST and completed after it, as the probe saw them (bit 0 STATUS, bit
+    // 1 BIST_FAIL_SRAM)
+    logic [1:0] probe_overlap = '0;
+
+    function automatic void begin_bist_reads(string what, logic [31:0] expected);
+        bist_what = what;
+        bist_expected = expected;
+        bist_end_before = top_gate_probe_pkg::bist_end_at;
+        bist_result_read = 1'b0;
+        bist_reads.delete();
+    endfunction
+
+    function automatic string register_name(logic [11:0] address);
+        return address == REG_STATUS ? "STATUS" : "BIST_FAIL_SRAM";
+    endfunction
+
+    function automatic void check_snapshot_pair(bist_read_t first, bist_read_t second);
+        logic [31:0] status_value;
+        logic [31:0] sram_value;
+        status_value = first.address == REG_STATUS ? first.value : second.value;
+        sram_value = first.address == REG_STATUS ? second.value : first.value;
+        paired_snapshots[first.snapshot] = 1'b1;
+        if (status_value[23:16] !== fail_parts(sram_value) || status_value[STATUS_BIST_FAIL] !== (sram_value != 32'd0))
+            fail($sformatf("%s: snapshot %0d holds STATUS %h and BIST_FAIL_SRAM %h", bist_what, first.snapshot,
+                           status_value, sram_value));
+    endfunction
+
+    // Every read shows either the running MBIST (BIST_RUNNING and no result)
+    // or its whole result, and none shows the running MBIST once one has
+    // shown the result. With the probe, each read shows the core as it was
+    // when the hold copy of its snapshot was loaded, and STATUS and
+    // BIST_FAIL_SRAM from one snapshot agree.
+    task automatic bist_read(input logic [11:0] address, output logic [31:0] value);
+        bit error;
+        int waits;
+        bit ended;
+        bist_read_t read;
+        string name;
+
+        name = register_name(address);
+        apb_access(0, address, 32'd0, value, error, waits);
+        if (error) begin
+            fail($sformatf("%s: %s read ended with pslverr", bist_what, name));
+            return;
+        end
+        read.address = address;
+        read.value = value;
+        read.waits = waits;
+        read.setup_at = apb_reply_setup_at;
+        read.done_at = apb_reply_done_at;
+        read.snapshot = apb_reply_snapshot;
+        read.hold_at = apb_reply_hold_at;
+        read.load_at = apb_reply_load_at;
+        if (address == REG_STATUS) begin
+            read.result = value[STATUS_BIST_RUNNING] === 1'b0 && value[STATUS_BIST_DONE] === 1'b1
+                          && value[STATUS_BIST_FAIL] === (bist_expected != 32'd0)
+                          && value[23:16] === fail_parts(bist_expected);
+            read.running = value[STATUS_BIST_RUNNING] === 1'b1 && value[STATUS_BIST_DONE] === 1'b0
+                           && value[STATUS_BIST_FAIL] === 1'b0 && value[23:16] === 8'd0;
+        end else begin
+            read.result = value === bist_expected;
+            read.running = value === 32'd0;
+        end
+
+        if (!read.result && !read.running)
+            fail($sformatf("%s: %s read %h, neither the running MBIST nor its result (BIST_FAIL_SRAM %h)", bist_what,
+                           name, value, bist_expected));
+        else if (!read.result && bist_result_read)
+            fail($sformatf("%s: %s read %h, the running MBIST, after a read had shown its result", bist_what, name,
+                           value));
+        if (read.result && !read.running)
+            bist_result_read = 1'b1;
+
+        // Against the core
+        if (probe_bound) begin
+            ended = top_gate_probe_pkg::bist_end_at != bist_end_before && top_gate_probe_pkg::bist_end_at < read.hold_at;
+            if (ended && !read.result)
+                fail($sformatf("%s: %s read %h from snapshot %0d, whose hold copy was loaded at %0.1f ns, after the end of MBIST at %0.1f ns",
+                               bist_what, name, value, read.snapshot, read.hold_at, top_gate_probe_pkg::bist_end_at));
+            if (!ended && !read.running)
+                fail($sformatf("%s: %s read %h from snapshot %0d, whose hold copy was loaded at %0.1f ns, at or before the end of MBIST",
+                               bist_what, name, value, read.snapshot, read.hold_at));
+            if (top_gate_probe_pkg::bist_end_at != bist_end_before && read.hold_at <= top_gate_probe_pkg::bist_end_at
+                && top_gate_probe_pkg::bist_end_at < read.load_at)
+                probe_overlap[address == REG_STATUS ? 0 : 1] = 1'b1;
+            foreach (bist_reads[i])
+                if (bist_reads[i].snapshot == read.snapshot && bist_reads[i].address != address)
+                    check_snapshot_pair(bist_reads[i], read);
+        end
+        bist_reads.push_back(read);
+    endtask
+
     // One MBIST on the idle core. The first beat of phase is offered at once
     // when phase is 0 or more, and a second BIST_START is written while it
     // runs when refuse_while_running is set.
-    task automatic run_bist(input string what, input logic [7:0] fail_part, input int phase = -1,
+    task automatic run_bist(input string what, input logic [31:0] fail_sram, input int phase = -1,
                             input bit refuse_while_running = 1'b0);
         logic [31:0] value;
         bit error;
@@ -1416,9 +1591,15 @@
         realtime started;
         realtime running_seen;
         bit refused;
+        longint unsigned start_cycle;
+        longint unsigned rose;
+        longint unsigned fell;
 
+        start_cycle = clk_cycles;
         apb_access(1, REG_CTRL, CTRL_BIST_START, value, error, waits);
         started = $realtime;
+        rose = ready_rose_cycle;
+        fell = ready_fell_cycle;
         ready_high_at = 0.0;
         mbist_watch = 1'b1;
         if (error)
@@ -1428,9 +1609,10 @@
 
         // STATUS may still show the previous run until the next refresh
         wait_pclk(17);
+        begin_bist_reads(what, fail_sram);
         running_seen = 0.0;
         refused = 1'b0;
-        apb_read(REG_STATUS, status);
+        bist_read(REG_STATUS, status);
         for (int polls = 0; status[STATUS_BIST_DONE] !== 1'b1; polls++) begin
             if (status[STATUS_BIST_RUNNING])
                 running_seen = $realtime;
@@ -1445,23 +1627,27 @@
                 apb_access(1, REG_CTRL, CTRL_BIST_START, value, error, waits);
                 if (!error)
                     fail($sformatf("%s: BIST_START while MBIST ran was not refused", what));
-                apb_read(REG_STATUS, status);
+                bist_read(REG_STATUS, status);
                 if (!status[STATUS_BIST_REFUSED])
                     fail($sformatf("%s: BIST_REFUSED not set after a refusal (STATUS %h)", what, status));
                 if (status[STATUS_BIST_DONE])
                     fail($sformatf("%s: MBIST was done before the second start was decided", what));
                 continue;
             end
-            apb_read(REG_STATUS, status);
+            bist_read(REG_FAIL_SRAM, value);
+            bist_read(REG_STATUS, status);
         end
         mbist_watch = 1'b0;
 
         // Result
-        if (status[STATUS_BIST_FAIL] !== (fail_part != 8'd0) || status[23:16] !== fail_part || status[STATUS_BIST_RUNNING]
-            || status[STATUS_BIST_REFUSED] !== refused)
-            fail($sformatf("%s: STATUS after MBIST %h, expected BIST_FAIL_PART %h", what, status, fail_part));
+        if (status[STATUS_BIST_FAIL] !== (fail_sram != 32'd0) || status[23:16] !== fail_parts(fail_sram)
+            || status[STATUS_BIST_RUNNING] || status[STATUS_BIST_REFUSED] !== refused)
+            fail($sformatf("%s: STATUS after MBIST %h, expected BIST_FAIL_PART %h", what, status, fail_parts(fail_sram)));
         if (refuse_while_running && !refused)
             fail($sformatf("%s: BIST_RUNNING never read as set, so the second start went untested", what));
+        bist_read(REG_FAIL_SRAM, value);
+        if (value !== fail_sram)
+            fail($sformatf("%s: BIST_FAIL_SRAM after MBIST %h, expected %h", what, value, fail_sram));
 
         // vtx_ready stays low while MBIST is known to run
         if (running_seen == 0.0)
@@ -1469,16 +1655,261 @@
         else if (ready_high_at != 0.0 && ready_high_at < running_seen - SNAPSHOT_AGE_NS)
             fail($sformatf("%s: vtx_ready high at %0.1f ns, while MBIST ran until at least %0.1f ns", what, ready_high_at,
                            running_seen - SNAPSHOT_AGE_NS));
-        $display("%s: started at %0.1f ns, read as running at %0.1f ns, vtx_ready high at %0.1f ns, STATUS %h", what,
-                 started, running_seen, ready_high_at, status);
+        last_bist_cycles = rose > start_cycle && fell > rose && ready_rose_cycle > fell ? ready_rose_cycle - fell : 0;
+        $display("%s: started at %0.1f ns, read as running at %0.1f ns, vtx_ready high at %0.1f ns, STATUS %h, BIST_FAIL_SRAM %h, %0d cycles",
+                 what, started, running_seen, ready_high_at, status, value, last_bist_cycles);
+    endtask
+
+    // One stuck bit in each SRAM of partition 5 in turn, each run on its own.
+    // These runs also measure the length of MBIST for the runs below, each
+    // from a closed gate, where vtx_ready rises at the wake and then falls.
+    task automatic bist_each_sram();
+        localparam int PART = 5;
+        static int addresses [4] = '{3, 255, 0, 63};
+        static int bits [4] = '{100, 127, 63, 0};
+        static bit values [4] = '{1'b0, 1'b1, 1'b0, 1'b1};
+        static string names [4] = '{"list0", "list1", "cov0", "cov1"};
+        logic [31:0] srams;
+
+        for (int s = 0; s < 4; s++) begin
+            srams = 32'd1 << (4 * PART + s);
+            wait_gate_closed($sformatf("before MBIST of %s", names[s]));
+            set_fault_srams(FAULT_STUCK, srams, addresses[s], bits[s], values[s]);
+            run_bist($sformatf("MBIST with a stuck bit in %s of partition %0d", names[s], PART), srams);
+            if (last_bist_cycles == 0)
+                fail($sformatf("MBIST of %s: vtx_ready did not fall at the start and rise at the end", names[s]));
+            else if (bist_cycles != 0 && last_bist_cycles != bist_cycles)
+                fail($sformatf("MBIST of %s took %0d cycles, the one before %0d", names[s], last_bist_cycles,
+                               bist_cycles));
+            bist_cycles = last_bist_cycles;
+        end
+        clear_faults();
+    endtask
+
+    // One MBIST whose end meets a snapshot refresh. A CLEAR written lead core
+    // cycles before the end makes the snapshot stale, and the refresh behind
+    // it loads the hold copy at the seventh core edge after the CLEAR, about
+    // 33 ns after it at the nominal clock. The pclk side of the refresh takes
+    // another 20 to 30 ns.
+    // With slow set, the core clock runs at BIST_SLOW_PERIOD_NS from just
+    // before the CLEAR, and the reads start in the pclk cycle after the end.
+    // The pclk side of a refresh then fits between two core edges, so a read
+    // that completes before the first core edge after the end can only come
+    // from a hold copy loaded at or before the end. The ports show this
+    // without the probe.
+    // At the nominal clock the reads start right after the CLEAR, and the
+    // second of them waits for the refresh across which MBIST ends.
+    localparam real BIST_SLOW_PERIOD_NS = 200.0;
+    localparam int NOMINAL_LEAD = 62;
+
+    task automatic bist_refresh_trial(input int lead, input logic [11:0] first_register, input logic [31:0] fail_sram,
+                                      input bit slow, output logic [1:0] overlap);
+        string what;
+        string clock_name;
+        logic [31:0] value;
+        logic [11:0] address;
+        bit error;
+        int waits;
+        longint unsigned start_cycle;
+        longint unsigned end_cycle;
+        real nominal_ns;
+        bit status_result;
+        bit sram_result;
+
+        clock_name = slow ? "slow" : "nominal";
+        what = $sformatf("MBIST ending %0d cycles after a CLEAR at the %s clock, %s read first", lead, clock_name,
+                         register_name(first_register));
+        wait_core_idle(what);
+        wait_gate_closed(what);
+        set_fault_srams(FAULT_STUCK, fail_sram, 21, 44, 1'b1);
+        start_cycle = clk_cycles;
+        apb_access(1, REG_CTRL, CTRL_BIST_START, value, error, waits);
+        if (error || ready_rose_cycle <= start_cycle || ready_fell_cycle <= ready_rose_cycle || bist_cycles == 0) begin
+            fail($sformatf("%s: BIST_START refused (%0d), or no rise and fall of vtx_ready or run length to time the end",
+                           what, error));
+            finish_run();
+        end
+        end_cycle = ready_fell_cycle + bist_cycles - 1;
+
+        // CLEAR
+        nominal_ns = period_ns;
+        while (clk_cycles < end_cycle - lead - 2)
+            @(negedge clk);
+        if (slow)
+            period_ns = BIST_SLOW_PERIOD_NS;
+        while (clk_cycles < end_cycle - lead)
+            @(negedge clk);
+        apb_write(REG_CTRL, CTRL_CLEAR);
+        if (slow) begin
+            while (clk_cycles < end_cycle - 1)
+                @(negedge clk);
+            @(posedge clk);
+        end
+
+        // Reads in turn until both show the result
+        begin_bist_reads(what, fail_sram);
+        status_result = 1'b0;
+        sram_result = 1'b0;
+        for (int i = 0; !(status_result && sram_result); i++) begin
+            if (i == 40) begin
+                fail($sformatf("%s: the result not read after %0d reads", what, i));
+                break;
+            end
+            address = (i % 2 == 0) == (first_register == REG_FAIL_SRAM) ? REG_FAIL_SRAM : REG_STATUS;
+            bist_read(address, value);
+            if (bist_reads[$].result && address == REG_STATUS)
+                status_result = 1'b1;
+            if (bist_reads[$].result && address == REG_FAIL_SRAM)
+                sram_result = 1'b1;
+        end
+        while (clk_cycles <= end_cycle + 1)
+            @(negedge clk);
+        @(negedge clk);
+        period_ns = nominal_ns;
+
+        // The end as vtx_ready shows it, and as the probe saw it in the core
+        if (ready_rose_cycle != end_cycle + 1)
+            fail($sformatf("%s: vtx_ready rose at edge %0d, and the run length gave %0d", what, ready_rose_cycle,
+                           end_cycle + 1));
+        if (probe_bound && top_gate_probe_pkg::bist_end_at != ready_rose_after)
+            fail($sformatf("%s: MBIST ended at %0.1f ns in the core, and vtx_ready rose after the edge at %0.1f ns", what,
+                           top_gate_probe_pkg::bist_end_at, ready_rose_after));
+
+        // At the slow clock, reads before the first core edge after the end.
+        // One that waited and was set up after the end was served by a
+        // refresh that completed after the end, so the end fell inside it.
+        overlap = '0;
+        foreach (bist_reads[i]) begin
+            if (!slow || bist_reads[i].done_at >= ready_rose_at)
+                continue;
+            if (!bist_reads[i].running)
+                fail($sformatf("%s: %s read %h at %0.1f ns, before the first core edge after the end at %0.1f ns, so from a hold copy loaded at or before the end",
+                               what, register_name(bist_reads[i].address), bist_reads[i].value, bist_reads[i].done_at,
+                               ready_rose_after));
+            else if (bist_reads[i].waits > 0 && bist_reads[i].setup_at > ready_rose_after)
+                overlap[bist_reads[i].address == REG_STATUS ? 0 : 1] = 1'b1;
+        end
+        foreach (bist_reads[i])
+            $display("  %s %h, set up at %0.1f ns, %0d wait states, done at %0.1f ns, snapshot %0d (hold %0.1f ns, load %0.1f ns)",
+                     register_name(bist_reads[i].address), bist_reads[i].value, bist_reads[i].setup_at,
+                     bist_reads[i].waits, bist_reads[i].done_at, bist_reads[i].snapshot, bist_reads[i].hold_at,
+                     bist_reads[i].load_at);
+        if (slow)
+            $display("%s: ended at %0.1f ns, %0d reads, %0d of them from a refresh across the end", what,
+                     ready_rose_after, bist_reads.size(), overlap[0] + overlap[1]);
+        else
+            $display("%s: ended at %0.1f ns, %0d reads", what, ready_rose_after, bist_reads.size());
+
+        // The CLEAR emptied every counter
+        poll_status(STATUS_CLEAR_PENDING, 0, what);
+        clear_expected_counts();
+        foreach (stall_count[lane])
+            stall_count[lane] = 0;
+        clear_faults();
+    endtask
+
+    // presetn alone twice in one MBIST: briefly while it runs, after which
+    // BIST_FAIL_SRAM reads 0, and from the second half of the run until after
+    // its end, after which it reads the result. The read in the first pclk
+    // cycle after each reset waits for a refresh. The first reset comes
+    // after the stuck bit has been found, which the partitions know and the
+    // register must not show yet.
+    task automatic bist_apb_resets(input logic [31:0] fail_sram);
+        logic [31:0] value;
+        bit error;
+        int waits;
+        longint unsigned start_cycle;
+        longint unsigned fell;
+
+        wait_core_idle("MBIST across presetn");
+        wait_gate_closed("MBIST across presetn");
+        set_fault_srams(FAULT_STUCK, fail_sram, 9, 30, 1'b0);
+        start_cycle = clk_cycles;
+        apb_access(1, REG_CTRL, CTRL_BIST_START, value, error, waits);
+        fell = ready_fell_cycle;
+        if (error || ready_rose_cycle <= start_cycle || fell <= ready_rose_cycle) begin
+            fail($sformatf("MBIST across presetn: BIST_START refused (%0d), or no rise and fall of vtx_ready", error));
+            finish_run();
+        end
+        wait_pclk(120);
+        assert_apb_reset();
+        wait_pclk(5);
+        release_apb_reset_with_read(REG_FAIL_SRAM, value, error, waits);
+        if (error || waits == 0 || value !== 32'd0)
+            fail($sformatf("BIST_FAIL_SRAM right after presetn in mid-MBIST: %h (pslverr %0d, %0d wait states), expected 0 after a wait",
+                           value, error, waits));
+        $display("read after presetn in mid-MBIST: %0d wait states, BIST_FAIL_SRAM %h", waits, value);
+        apb_read(REG_STATUS, value);
+        if (value[STATUS_BIST_RUNNING] !== 1'b1 || value[STATUS_BIST_DONE] !== 1'b0)
+            fail($sformatf("STATUS after presetn in mid-MBIST: %h, MBIST not running", value));
+
+        wait_pclk(10);
+        assert_apb_reset();
+        for (int cycles = 0; ready_rose_cycle <= fell; cycles++) begin
+            if (cycles > STALL_LIMIT) begin
+                fail("MBIST across presetn: vtx_ready did not rise after the run");
+                finish_run();
+            end
+            @(negedge clk);
+        end
+        wait_pclk(10);
+        release_apb_reset_with_read(REG_FAIL_SRAM, value, error, waits);
+        if (error || waits == 0 || value !== fail_sram)
+            fail($sformatf("BIST_FAIL_SRAM right after a presetn held across the end of MBIST: %h (pslverr %0d, %0d wait states), expected %h after a wait",
+                           value, error, waits, fail_sram));
+        $display("read after presetn across the end of MBIST: %0d wait states, BIST_FAIL_SRAM %h", waits, value);
+        apb_read(REG_STATUS, value);
+        if (value[STATUS_BIST_RUNNING] !== 1'b0 || value[STATUS_BIST_DONE] !== 1'b1 || value[STATUS_BIST_FAIL] !== 1'b1
+            || value[23:16] !== fail_parts(fail_sram))
+            fail($sformatf("STATUS after a presetn held across the end of MBIST: %h, expected BIST_FAIL_PART %h", value,
+                           fail_parts(fail_sram)));
+        clear_faults();
+    endtask
+
+    // rst_n alone while MBIST runs stops the run. BIST_FAIL_SRAM answers
+    // pslverr until the core is out of reset as pclk sees it, in the first
+    // cycle after the reset too, and then reads 0 with no run done.
+    task automatic bist_core_reset(input logic [31:0] fail_sram);
+        logic [31:0] value;
+        bit error;
+        int waits;
+
+        wait_core_idle("MBIST cut by rst_n");
+        set_fault_srams(FAULT_STUCK, fail_sram, 50, 7, 1'b1);
+        apb_access(1, REG_CTRL, CTRL_BIST_START, value, error, waits);
+        if (error)
+            fail("MBIST cut by rst_n: BIST_START on the idle core was refused");
+        wait_pclk(60);
+        assert_core_reset();
+        wait_pclk(4);
+        expect_error(0, REG_FAIL_SRAM, "BIST_FAIL_SRAM during rst_n in mid-MBIST");
+        expect_error(0, REG_STATUS, "STATUS during rst_n in mid-MBIST");
+        wait_clk(100);
+        clear_expected_counts();
+        @(negedge clk);
+        rst_n = 1'b1;
+        apb_access(0, REG_FAIL_SRAM, 32'd0, value, error, waits);
+        if (!error || value !== 32'd0)
+            fail($sformatf("BIST_FAIL_SRAM in the first cycle after rst_n: %h with pslverr %0d, expected pslverr", value,
+                           error));
+        wait_core_up("MBIST cut by rst_n");
+        wait_core_idle("MBIST cut by rst_n");
+        expect_register(REG_FAIL_SRAM, 32'd0, "BIST_FAIL_SRAM after MBIST cut by rst_n");
+        apb_read(REG_STATUS, value);
+        if (value[STATUS_BIST_RUNNING] !== 1'b0 || value[STATUS_BIST_DONE] !== 1'b0 || value[STATUS_BIST_FAIL] !== 1'b0
+            || value[23:16] !== 8'd0)
+            fail($sformatf("STATUS after MBIST cut by rst_n: %h", value));
+        clear_faults();
     endtask
 
     task automatic run_mbist();
         logic [31:0] value;
+        logic [1:0] overlap;
+        logic [1:0] overlaps;
         bit error;
         int waits;
 
-        // Refused while traffic is in flight
+        // Refused while traffic is in flight, with no run before it
         begin_phase(0);
         start_stream(0, meta[0][META_BEATS]);
         while (vtx_accepted < meta[0][META_BEATS] / 2)
@@ -1491,29 +1922,95 @@
         apb_read(REG_STATUS, value);
         if (!value[STATUS_BIST_REFUSED])
             fail($sformatf("BIST_REFUSED not set after a refusal (STATUS %h)", value));
+        expect_register(REG_FAIL_SRAM, 32'd0, "BIST_FAIL_SRAM after a refusal with no run before it");
         end_phase(0);
 
-        // A list SRAM of partition 2 with one bit stuck at 1
+        // Both list SRAMs of partition 2 with one bit stuck at 1
         set_fault(FAULT_STUCK, MEMORY_LIST, 2, 100, 37, 1'b1);
-        run_bist("MBIST with a stuck bit", 8'h04, -1, 1'b1);
+        run_bist("MBIST with a stuck bit", 32'h0000_0300, -1, 1'b1);
 
         // Coverage SRAMs where a write of 1 at word 10 sets the same bit of
         // word 9, in every partition, so that every MBIST sequencer must find
         // it. Only a descending element does.
         set_fault(FAULT_COUPLING, MEMORY_COV, EVERY_PART, 10, 21);
-        run_bist("MBIST with a coupling fault", 8'hFF);
+        run_bist("MBIST with a coupling fault", 32'hCCCC_CCCC);
 
         // List SRAMs whose word 0 keeps a 1 against a write of 0, in every
         // partition. Word 0 is where every ascending element starts, so this
         // checks those starts.
         set_fault(FAULT_TRANSITION, MEMORY_LIST, EVERY_PART, 0, 90);
-        run_bist("MBIST with a transition fault", 8'hFF);
+        run_bist("MBIST with a transition fault", 32'h3333_3333);
+
+        bist_each_sram();
+
+        // cov1 of partition 0 and list0 of partition 6 at once
+        set_fault_srams(FAULT_STUCK, 32'h0100_0008, 40, 50, 1'b1);
+        run_bist("MBIST with stuck bits in two partitions", 32'h0100_0008);
         clear_faults();
 
+        // A BIST_START refused against traffic leaves the last result
+        begin_phase(0);
+        start_stream(0, meta[0][META_BEATS]);
+        while (vtx_accepted < meta[0][META_BEATS] / 2)
+            @(negedge clk);
+        apb_access(1, REG_CTRL, CTRL_BIST_START, value, error, waits);
+        if (!error)
+            fail("BIST_START during traffic after MBIST was not refused");
+        if (tiles_done())
+            fail("phase 0 finished before the second BIST_START was decided, so the refusal was not tested");
+        apb_read(REG_STATUS, value);
+        if (value[STATUS_BIST_REFUSED] !== 1'b1 || value[STATUS_BIST_DONE] !== 1'b1 || value[STATUS_BIST_FAIL] !== 1'b1
+            || value[23:16] !== fail_parts(32'h0100_0008))
+            fail($sformatf("STATUS after a refused BIST_START: %h, expected the last result", value));
+        expect_register(REG_FAIL_SRAM, 32'h0100_0008, "BIST_FAIL_SRAM after a refused BIST_START");
+        end_phase(0);
+
+        // CLEAR leaves the result
+        apb_write(REG_CTRL, CTRL_CLEAR);
+        poll_status(STATUS_CLEAR_PENDING, 0, "CLEAR after MBIST");
+        clear_expected_counts();
+        foreach (stall_count[lane])
+            stall_count[lane] = 0;
+        wait_pclk(20);
+        bist_what = "CLEAR after MBIST";
+        bist_read(REG_FAIL_SRAM, value);
+        bist_read(REG_STATUS, value);
+        expect_register(REG_FAIL_SRAM, 32'h0100_0008, "BIST_FAIL_SRAM after CLEAR");
+
+        // MBIST ending in a snapshot refresh, at the slow and the nominal clock
+        overlaps = '0;
+        probe_overlap = '0;
+        bist_refresh_trial(8, REG_FAIL_SRAM, 32'h0800_0010, 1'b1, overlap);
+        overlaps |= overlap;
+        bist_refresh_trial(7, REG_FAIL_SRAM, 32'h0004_2000, 1'b1, overlap);
+        overlaps |= overlap;
+        bist_refresh_trial(7, REG_STATUS, 32'h0004_2000, 1'b1, overlap);
+        overlaps |= overlap;
+        bist_refresh_trial(6, REG_FAIL_SRAM, 32'h1000_0008, 1'b1, overlap);
+        overlaps |= overlap;
+        if (overlaps != 2'b11)
+            fail($sformatf("MBIST ending in a refresh: no read of %s was served by a refresh that the end fell into",
+                           register_name(overlaps[1] ? REG_STATUS : REG_FAIL_SRAM)));
+        if (probe_bound && probe_overlap != 2'b11)
+            fail($sformatf("MBIST ending in a refresh at the slow clock: the probe saw no read of %s from a refresh across the end",
+                           register_name(probe_overlap[1] ? REG_STATUS : REG_FAIL_SRAM)));
+        probe_overlap = '0;
+        bist_refresh_trial(NOMINAL_LEAD, REG_STATUS, 32'h0000_0C00, 1'b0, overlap);
+        bist_refresh_trial(NOMINAL_LEAD, REG_FAIL_SRAM, 32'h0000_0C00, 1'b0, overlap);
+        if (probe_bound && probe_overlap != 2'b11)
+            fail($sformatf("MBIST ending in a refresh at the nominal clock: the probe saw no read of %s from a refresh across the end",
+                           register_name(probe_overlap[1] ? REG_STATUS : REG_FAIL_SRAM)));
+        if (!probe_bound)
+            $display("NOTE top gate probe not bound: reads around the end of MBIST are not held against the core");
+        else
+            $display("MBIST reads: STATUS and BIST_FAIL_SRAM read from each of %0d snapshots", paired_snapshots.size());
+
+        bist_apb_resets(32'h0000_9000);
+
         // BIST_START cut by rst_n
         // The start is issued and the core goes into reset before it decides,
         // so the write ends with pslverr, as a table write against a pending
-        // commit does.
+        // commit does. The reset clears the last result.
         fork
             apb_access(1, REG_CTRL, CTRL_BIST_START, value, error, waits);
             begin
@@ -1530,10 +2027,15 @@
         wait_core_up("BIST_START cut by rst_n");
         wait_core_idle("BIST_START cut by rst_n");
         $display("BIST_START cut by rst_n: pslverr %0d after %0d wait states, STATUS %h afterwards", error, waits, status);
+        if (status[STATUS_BIST_DONE] !== 1'b0 || status[STATUS_BIST_FAIL] !== 1'b0 || status[23:16] !== 8'd0)
+            fail($sformatf("STATUS after rst_n: %h, the last result not cleared", status));
+        expect_register(REG_FAIL_SRAM, 32'd0, "BIST_FAIL_SRAM after rst_n");
+
+        bist_core_reset(32'h0020_0001);
 
         // MBIST on a fault-free core, with phase 1 offered at once
         begin_phase(1);
-        run_bist("MBIST", 8'h00, 1);
+        run_bist("MBIST", 32'd0, 1);
         end_phase(1);
     endtask
 
@@ -2081,11 +2583,19 @@
         apb_reset_closed();
         ctrl_writes_closed();
 
-        // MBIST from idle, and STATUS with the gate closed afterwards
+        // MBIST from idle with a stuck bit in cov1 of partition 5, and its
+        // result read long after it with the gate closed
         wait_gate_closed("before MBIST");
-        run_bist("MBIST at idle", 8'h00);
+        set_fault_srams(FAULT_STUCK, 32'h0080_0000, 17, 5, 1'b1);
+        run_bist("MBIST at idle", 32'h0080_0000);
+        clear_faults();
         wait_gate_closed("after MBIST");
-        quiet_read(REG_STATUS, 32'h0000_00C8, "STATUS after MBIST at idle");
+        edges = top_gate_probe_pkg::core_edges;
+        watch_closed();
+        wait_clk(5000);
+        check_closed("long after MBIST", edges);
+        quiet_read(REG_STATUS, 32'h0020_00D8, "STATUS long after MBIST at idle");
+        quiet_read(REG_FAIL_SRAM, 32'h0080_0000, "BIST_FAIL_SRAM long after MBIST at idle");
 
         lane_stall_closed();
         test_mode_closed();
diff -ruN a/tb/sram_fault_pkg.sv b/tb/sram_fault_pkg.sv
--- a/tb/sram_fault_pkg.sv
+++ b/tb/sram_fault_pkg.sv
@@ -22,42 +22,61 @@
     // write of 0 leaves it at 1.
     // FAULT_NO_HOLD: the list read data is inverted in every cycle without a
     // read, where the macro would hold it.
-    // Every memory of the chosen kind in partition fault_part takes the fault,
-    // in every partition with EVERY_PART.
+    // The SRAMs that take the fault are the bits of fault_srams, numbered as
+    // in BIST_FAIL_SRAM: bit 4p + s for list0, list1, cov0 and cov1 (s = 0 to
+    // 3) of partition p. A list and a coverage SRAM can take one fault
+    // together where its word and bit fit both.
     localparam int EVERY_PART = 8;
 
     fault_kind_t fault_kind = FAULT_NONE;
-    memory_kind_t fault_memory = MEMORY_LIST;
-    int fault_part = -1;
+    logic [31:0] fault_srams = '0;
     int fault_address = 0;
     int fault_bit = 0;
     bit fault_value = 1'b0;
 
     function automatic void clear_faults();
         fault_kind = FAULT_NONE;
-        fault_part = -1;
+        fault_srams = '0;
     endfunction
 
-    function automatic void set_fault(fault_kind_t kind, memory_kind_t memory, int part, int address, int bit_index,
-                                      bit value = 1'b0);
+    function automatic void set_fault_srams(fault_kind_t kind, logic [31:0] srams, int address, int bit_index,
+                                            bit value = 1'b0);
         fault_kind = kind;
-        fault_memory = memory;
-        fault_part = part;
+        fault_srams = srams;
         fault_address = address;
         fault_bit = bit_index;
         fault_value = value;
     endfunction
 
-    // Partition index from an instance path (u_part_N), or -1 outside a partition
+    // Both memories of a kind in partition part, or in every partition with EVERY_PART
+    function automatic void set_fault(fault_kind_t kind, memory_kind_t memory, int part, int address, int bit_index,
+                                      bit value = 1'b0);
+        logic [31:0] srams;
+        srams = '0;
+        for (int p = 0; p < 8; p++)
+            if (part == p || part == EVERY_PART)
+                srams[4 * p + (memory == MEMORY_COV ? 2 : 0) +: 2] = 2'b11;
+        set_fault_srams(kind, srams, address, bit_index, value);
+    endfunction
+
+    // Place of an SRAM model from its instance path: 2p + c for copy c
+    // (g_list[c] or g_cov[c]) of partition p (u_part_p), or -1 outside a
+    // partition. The models keep it and hand it back to fault_on.
     function automatic int part_of(string path);
         for (int i = path.len() - 8; i >= 0; i--)
             if (path.substr(i, i + 6) == "u_part_" && path[i + 7] >= "0" && path[i + 7] <= "7")
-                return path[i + 7] - "0";
+                for (int j = i + 8; j + 7 < path.len(); j++) begin
+                    if (path.substr(j, j + 6) == "g_list[" && (path[j + 7] == "0" || path[j + 7] == "1"))
+                        return 2 * (path[i + 7] - "0") + (path[j + 7] - "0");
+                    if (path.substr(j, j + 5) == "g_cov[" && (path[j + 6] == "0" || path[j + 6] == "1"))
+                        return 2 * (path[i + 7] - "0") + (path[j + 6] - "0");
+                end
         return -1;
     endfunction
 
     function automatic bit fault_on(fault_kind_t kind, memory_kind_t memory, int part);
-        return fault_kind == kind && fault_memory == memory && part >= 0 && (fault_part == part || fault_part == EVERY_PART);
+        return fault_kind == kind && part >= 0 && part < 16
+               && fault_srams[4 * (part / 2) + (memory == MEMORY_COV ? 2 : 0) + part % 2];
     endfunction
 
 endpackage
diff -ruN a/tb/top_gate_probe.sv b/tb/top_gate_probe.sv
--- a/tb/top_gate_probe.sv
+++ b/tb/top_gate_probe.sv
@@ -1,4 +1,4 @@
-// Probe of the top's root clock gate, bound into rast_top for RTL runs only
+// Probes of the top's root clock gate, spine reset stages and snapshot refresh, bound into rast_top for RTL runs only
 
 module top_gate_probe (
     input  logic       clk,
@@ -155,3 +155,63 @@
     .reset_column (u_spine.reset_column),
     .test_mode    (test_mode)
 );
+
+// Snapshot refresh against the end of MBIST
+// Each pclk edge publishes the snapshot that the read data registered at it
+// comes from: its number, and when the core loaded its hold copy and pclk
+// loaded it. The testbench holds each read against the last rise of
+// BIST_DONE.
+
+module snapshot_probe (
+    input logic clk,
+    input logic pclk,
+    input logic refresh,
+    input logic refresh_done,
+    input logic bist_done
+);
+
+    import top_gate_probe_pkg::*;
+
+    // core side: the hold copy loads at the edge that ends a refresh cycle
+    realtime hold_at = 0.0;
+    bit hold_next = 1'b0;
+
+    always @(posedge clk)
+        if (hold_next)
+            hold_at = $realtime;
+
+    always @(negedge clk)
+        hold_next = refresh === 1'b1;
+
+    always @(posedge bist_done)
+        bist_end_at = $realtime;
+
+    // pclk side
+    int unsigned loads = 0;
+    realtime snapshot_hold_at = 0.0;
+    realtime snapshot_load_at = 0.0;
+    bit load_next = 1'b0;
+
+    always @(negedge pclk)
+        load_next = refresh_done === 1'b1;
+
+    always @(posedge pclk) begin
+        served_snapshot = loads;
+        served_hold_at = snapshot_hold_at;
+        served_load_at = snapshot_load_at;
+        if (load_next) begin
+            loads++;
+            snapshot_hold_at = hold_at;
+            snapshot_load_at = $realtime;
+        end
+    end
+
+endmodule
+
+bind rast_top snapshot_probe u_snapshot_probe (
+    .clk          (clk),
+    .pclk         (pclk),
+    .refresh      (refresh),
+    .refresh_done (u_apb_regs.refresh_done),
+    .bist_done    (bist_done)
+);
diff -ruN a/tb/unit/rast_part_smoke_tb.sv b/tb/unit/rast_part_smoke_tb.sv
--- a/tb/unit/rast_part_smoke_tb.sv
+++ b/tb/unit/rast_part_smoke_tb.sv
@@ -29,6 +29,7 @@
     logic        bist_start = 1'b0;
     logic        bist_done;
     logic        bist_fail;
+    logic [3:0]  bist_fail_sram;
     logic [1:0]  scan_out;
 
     always #0.444 clk = ~clk;
@@ -52,6 +53,7 @@
         .bist_start  (bist_start),
         .bist_done   (bist_done),
         .bist_fail   (bist_fail),
+        .bist_fail_sram (bist_fail_sram),
         .part_id     (3'(PART_ID)),
         .scan_en     (1'b0),
         .test_mode   (1'b0),
@@ -284,7 +286,7 @@
         end else begin
             reset_seen = 1'b0;
             if ($isunknown({tri_ready, cov_valid, cov_last, cov_blank, busy, stat_block, stat_active, stat_stall,
-                            bist_done, bist_fail, scan_out})) begin
+                            bist_done, bist_fail, bist_fail_sram, scan_out})) begin
                 $error("control output unknown after reset");
                 errors++;
             end
@@ -539,8 +541,9 @@
             @(posedge clk);
             wait_ready++;
         end
-        if (!bist_done || bist_fail) begin
-            $error("MBIST done %b, fail %b after %0d cycles", bist_done, bist_fail, wait_ready);
+        if (!bist_done || bist_fail || bist_fail_sram != 4'd0) begin
+            $error("MBIST done %b, fail %b, fail_sram %b after %0d cycles", bist_done, bist_fail, bist_fail_sram,
+                   wait_ready);
             errors++;
         end
         $display("mbist: done after %0d cycles, fail %b", wait_ready, bist_fail);
diff -ruN a/tb/unit/rast_top_smoke_tb.sv b/tb/unit/rast_top_smoke_tb.sv
--- a/tb/unit/rast_top_smoke_tb.sv
+++ b/tb/unit/rast_top_smoke_tb.sv
@@ -321,12 +321,14 @@
         apb_access(1'b0, ADDR_ERROR, 32'd0, data, error, waits);
         check(!error && data === 32'd0 && waits > 0, $sformatf("first ERROR read: 0x%08h err %0b waits %0d",
                                                                 data, error, waits));
-        expect_read(ADDR_ID, 32'h5241_0001, "ID");
+        expect_read(ADDR_ID, 32'h5241_0002, "ID");
         expect_read(ADDR_CTRL, 32'd0, "CTRL reads 0");
 
         // error responses with zero read data
         apb_read(12'h024, data, error);
-        check(error && data === 32'd0, "unmapped 0x024");
+        check(!error && data === 32'd0, "BIST_FAIL_SRAM 0 before any MBIST");
+        apb_read(12'h028, data, error);
+        check(error && data === 32'd0, "unmapped 0x028");
         apb_read(12'h10C, data, error);
         check(error && data === 32'd0, "unmapped 0x10C");
         apb_read(12'h180, data, error);
@@ -584,7 +586,7 @@
         repeat (3) @(posedge pclk);
         apb_read(ADDR_ERROR, data, error);
         check(error && data === 32'd0, "core register read during rst_n");
-        expect_read(ADDR_ID, 32'h5241_0001, "ID during rst_n");
+        expect_read(ADDR_ID, 32'h5241_0002, "ID during rst_n");
         apb_write(ADDR_CTRL, 32'h2, error);
         check(error, "BIST_START during rst_n");
         apb_write(ADDR_CTRL, 32'h1, error);
