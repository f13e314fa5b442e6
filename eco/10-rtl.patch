diff -ruN a/rtl/part/mbist.sv b/rtl/part/mbist.sv
--- a/rtl/part/mbist.sv
+++ b/rtl/part/mbist.sv
@@ -10,6 +10,7 @@
     output logic              running,
     output logic              bist_done,
     output logic              bist_fail,
+    output logic [3:0]        bist_fail_sram,
 
     output logic              list_ce,
     output logic              list_we,
@@ -42,6 +43,7 @@
     logic       check_cov;
     logic       check_value;
     logic       mismatch;
+    logic [3:0] sram_mismatch;
 
     // Element decode
     assign two_ops = (element != 3'd0) && (element != 3'd5);
@@ -136,4 +138,21 @@
         end
     end
 
+    // Fail flag per SRAM: list0, list1, cov0, cov1
+    // They clear and load with bist_fail, so bist_fail stays their OR.
+    always_comb begin
+        for (int l = 0; l < 2; l++) begin
+            sram_mismatch[l] = (list_read_data[l] != {128{check_value}});
+            sram_mismatch[2 + l] = check_cov && (cov_read_data[l] != {64{check_value}});
+        end
+    end
+
+    always_ff @(posedge clk) begin
+        if (!rst_n || bist_start) begin
+            bist_fail_sram <= 4'd0;
+        end else if (check_valid && mismatch) begin
+            bist_fail_sram <= bist_fail_sram | sram_mismatch;
+        end
+    end
+
 endmodule
diff -ruN a/rtl/part/rast_part.sv b/rtl/part/rast_part.sv
--- a/rtl/part/rast_part.sv
+++ b/rtl/part/rast_part.sv
@@ -28,6 +28,7 @@
     input  logic        bist_start,
     output logic        bist_done,
     output logic        bist_fail,
+    output logic [3:0]  bist_fail_sram,
     input  logic [2:0]  part_id,
 
     input  logic        scan_en,
@@ -140,6 +141,7 @@
         .running         (mbist_running),
         .bist_done       (bist_done),
         .bist_fail       (bist_fail),
+        .bist_fail_sram  (bist_fail_sram),
         .list_ce         (bist_list_ce),
         .list_we         (bist_list_we),
         .addr            (bist_addr),
diff -ruN a/rtl/top/apb_regs.sv b/rtl/top/apb_regs.sv
--- a/rtl/top/apb_regs.sv
+++ b/rtl/top/apb_regs.sv
@@ -41,10 +41,11 @@
     input  logic [3:0]            hold_error,
     input  logic [4:0][31:0]      hold_drop,
     input  logic [7:0][2:0][31:0] hold_part,
-    input  logic [20:0]           hold_status
+    input  logic [20:0]           hold_status,
+    input  logic [31:0]           hold_fail_sram
 );
 
-    localparam logic [31:0] ID_VALUE = 32'h5241_0001;
+    localparam logic [31:0] ID_VALUE = 32'h5241_0002;
 
     // core reset as seen from pclk
     logic core_reset_caught_n;
@@ -81,6 +82,7 @@
     logic [4:0][31:0]      snap_drop;
     logic [7:0][2:0][31:0] snap_part;
     logic [20:0]           snap_status;
+    logic [31:0]           snap_fail_sram;
 
     cdc_sync u_stale_sync (
         .clk      (pclk),
@@ -119,6 +121,7 @@
             snap_drop <= hold_drop;
             snap_part <= hold_part;
             snap_status <= hold_status;
+            snap_fail_sram <= hold_fail_sram;
         end
     end
 
@@ -157,6 +160,7 @@
     logic        is_drop;
     logic        is_part;
     logic        is_table;
+    logic        is_fail_sram;
     logic        is_core;
     logic [2:0]  drop_index;
     logic [2:0]  part_index;
@@ -179,7 +183,8 @@
     assign is_drop = aligned && (paddr >= 12'h010) && (paddr <= 12'h020);
     assign is_part = aligned && (paddr[11:7] == 5'b00010) && (paddr[3:2] != 2'b11);
     assign is_table = aligned && (paddr[11:7] == 5'b00100);
-    assign is_core = is_status || is_error || is_drop || is_part;
+    assign is_fail_sram = aligned && (paddr == 12'h024);
+    assign is_core = is_status || is_error || is_drop || is_part || is_fail_sram;
 
     assign drop_index = 3'(paddr[5:2] - 4'd4);
     assign part_index = paddr[6:4];
@@ -219,6 +224,8 @@
                 2'd1: read_value = snap_part[part_index][1];
                 default: read_value = snap_part[part_index][2];
             endcase
+        end else if (is_fail_sram) begin
+            read_value = snap_fail_sram;
         end else if (is_table) begin
             case (table_field)
                 2'd0: read_value = {{14{shadow_entry[17]}}, shadow_entry[17:0]};
diff -ruN a/rtl/top/bist_ctl.sv b/rtl/top/bist_ctl.sv
--- a/rtl/top/bist_ctl.sv
+++ b/rtl/top/bist_ctl.sv
@@ -21,13 +21,16 @@
     input  logic       core_idle,
     input  logic [7:0] bist_done_seen,
     input  logic [7:0] bist_fail_seen,
+    input  logic [7:0][3:0] bist_fail_sram_seen,
 
     output logic       bist_start,
     output logic       bist_hold,
     output logic       bist_running,
     output logic       bist_done,
     output logic       bist_fail,
-    output logic [7:0] bist_fail_part
+    output logic [7:0] bist_fail_part,
+    output logic [31:0] bist_fail_sram,
+    output logic       bist_fail_sram_load
 );
 
     // Long enough for vtx_ready to fall, for a last beat to show in core_idle,
@@ -64,6 +67,12 @@
         end
     end
 
+    // Load strobe of bist_fail_sram, for the snapshot's stale flag
+    // It repeats the conditions of the accepted start and the end of a run
+    // below, and must change with them.
+    assign bist_fail_sram_load = rst_n && ((decide && core_idle)
+                                           || (state == STATE_RUN && done_dropped == 8'hFF && bist_done_seen == 8'hFF));
+
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             state <= STATE_IDLE;
@@ -76,6 +85,7 @@
             bist_done <= 1'b0;
             bist_fail <= 1'b0;
             bist_fail_part <= 8'd0;
+            bist_fail_sram <= 32'd0;
         end else begin
             bist_start <= 1'b0;
             if (refuse_now) begin
@@ -101,6 +111,7 @@
                         bist_done <= 1'b0;
                         bist_fail <= 1'b0;
                         bist_fail_part <= 8'd0;
+                        bist_fail_sram <= 32'd0;
                         done_dropped <= 8'd0;
                         command_refused <= 1'b0;
                     end else begin
@@ -120,6 +131,7 @@
                         bist_done <= 1'b1;
                         bist_fail <= (bist_fail_seen != 8'h00);
                         bist_fail_part <= bist_fail_seen;
+                        bist_fail_sram <= bist_fail_sram_seen;
                     end
                 end
                 default: begin
diff -ruN a/rtl/top/perf.sv b/rtl/top/perf.sv
--- a/rtl/top/perf.sv
+++ b/rtl/top/perf.sv
@@ -22,13 +22,16 @@
     input  logic [7:0]            stat_stall,
 
     input  logic [20:0]           status_core,
+    input  logic [31:0]           bist_fail_sram,
+    input  logic                  bist_fail_sram_load,
 
     input  logic                  refresh,
     output logic                  snapshot_stale,
     output logic [3:0]            hold_error,
     output logic [4:0][31:0]      hold_drop,
     output logic [7:0][2:0][31:0] hold_part,
-    output logic [20:0]           hold_status
+    output logic [20:0]           hold_status,
+    output logic [31:0]           hold_fail_sram
 );
 
     // CLEAR takes effect one cycle late
@@ -125,16 +128,18 @@
             hold_drop <= drop_seen;
             hold_part <= part_seen;
             hold_status <= status_core;
+            hold_fail_sram <= bist_fail_sram;
         end
     end
 
     // snapshot staleness
-    // The snapshot_stale flag is set by any change of a counter, ERROR or a
-    // core STATUS bit and cleared by the refresh that copies it, so the APB
-    // side refreshes only while it reads stale and an idle core can stay
-    // stopped. Every register above loads on its own event only, so a change
-    // is known from the events. STATUS is compared with its value of the last
-    // cycle, because its bits come from many units.
+    // The snapshot_stale flag is set by any change of a counter, ERROR, a
+    // core STATUS bit or BIST_FAIL_SRAM and cleared by the refresh that copies
+    // it, so the APB side refreshes only while it reads stale and an idle core
+    // can stay stopped. Every register above loads on its own event only, so a
+    // change is known from the events, and bist_ctl flags each load of
+    // BIST_FAIL_SRAM. STATUS is compared with its value of the last cycle,
+    // because its bits come from many units.
     logic [20:0] status_last;
     logic        counter_change;
     logic        error_change;
@@ -155,7 +160,7 @@
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             snapshot_stale <= 1'b1;
-        end else if (counter_change || error_change || status_change) begin
+        end else if (counter_change || error_change || status_change || bist_fail_sram_load) begin
             snapshot_stale <= 1'b1;
         end else if (refresh) begin
             snapshot_stale <= 1'b0;
diff -ruN a/rtl/top/rast_top.sv b/rtl/top/rast_top.sv
--- a/rtl/top/rast_top.sv
+++ b/rtl/top/rast_top.sv
@@ -117,6 +117,7 @@
     logic [4:0][31:0]      hold_drop;
     logic [7:0][2:0][31:0] hold_part;
     logic [20:0]           hold_status;
+    logic [31:0]           hold_fail_sram;
 
     apb_regs u_apb_regs (
         .pclk                 (pclk),
@@ -149,7 +150,8 @@
         .hold_error           (hold_error),
         .hold_drop            (hold_drop),
         .hold_part            (hold_part),
-        .hold_status          (hold_status)
+        .hold_status          (hold_status),
+        .hold_fail_sram       (hold_fail_sram)
     );
 
     // requests and MBIST
@@ -164,6 +166,9 @@
     logic       bist_done;
     logic       bist_fail;
     logic [7:0] bist_fail_part;
+    logic [7:0][3:0] bist_fail_sram_seen;
+    logic [31:0] bist_fail_sram;
+    logic       bist_fail_sram_load;
 
     bist_ctl u_bist_ctl (
         .clk             (core_clk),
@@ -179,12 +184,15 @@
         .core_idle       (core_idle),
         .bist_done_seen  (bist_done_seen),
         .bist_fail_seen  (bist_fail_seen),
+        .bist_fail_sram_seen (bist_fail_sram_seen),
         .bist_start      (bist_start),
         .bist_hold       (bist_hold),
         .bist_running    (bist_running),
         .bist_done       (bist_done),
         .bist_fail       (bist_fail),
-        .bist_fail_part  (bist_fail_part)
+        .bist_fail_part  (bist_fail_part),
+        .bist_fail_sram  (bist_fail_sram),
+        .bist_fail_sram_load (bist_fail_sram_load)
     );
 
     // die table
@@ -345,6 +353,7 @@
     logic [7:0]       part_stat_stall;
     logic [7:0]       part_bist_done;
     logic [7:0]       part_bist_fail;
+    logic [7:0][3:0]  part_bist_fail_sram;
     logic [7:0]       stat_block_seen;
     logic [7:0]       stat_active_seen;
     logic [7:0]       stat_stall_seen;
@@ -377,6 +386,7 @@
         .part_stat_stall  (part_stat_stall),
         .part_bist_done   (part_bist_done),
         .part_bist_fail   (part_bist_fail),
+        .part_bist_fail_sram (part_bist_fail_sram),
         .ready_seen       (ready_seen),
         .busy_seen        (busy_seen),
         .stat_block_seen  (stat_block_seen),
@@ -384,6 +394,7 @@
         .stat_stall_seen  (stat_stall_seen),
         .bist_done_seen   (bist_done_seen),
         .bist_fail_seen   (bist_fail_seen),
+        .bist_fail_sram_seen (bist_fail_sram_seen),
         .beats_held       (spine_beats_held),
         .column_awake     (spine_awake)
     );
@@ -414,12 +425,15 @@
         .stat_active    (stat_active_seen),
         .stat_stall     (stat_stall_seen),
         .status_core    ({bist_fail_part, busy_seen, table_valid, core_idle, bist_fail, bist_done, bist_running}),
+        .bist_fail_sram (bist_fail_sram),
+        .bist_fail_sram_load (bist_fail_sram_load),
         .refresh        (refresh),
         .snapshot_stale (snapshot_stale),
         .hold_error     (hold_error),
         .hold_drop      (hold_drop),
         .hold_part      (hold_part),
-        .hold_status    (hold_status)
+        .hold_status    (hold_status),
+        .hold_fail_sram (hold_fail_sram)
     );
 
     // wake terms from the core
@@ -467,6 +481,7 @@
         .bist_start  (part_bist_start[0]),
         .bist_done   (part_bist_done[0]),
         .bist_fail   (part_bist_fail[0]),
+        .bist_fail_sram (part_bist_fail_sram[0]),
         .part_id     (3'd0),
         .scan_en     (scan_en),
         .test_mode   (test_mode),
@@ -505,6 +520,7 @@
         .bist_start  (part_bist_start[1]),
         .bist_done   (part_bist_done[1]),
         .bist_fail   (part_bist_fail[1]),
+        .bist_fail_sram (part_bist_fail_sram[1]),
         .part_id     (3'd1),
         .scan_en     (scan_en),
         .test_mode   (test_mode),
@@ -543,6 +559,7 @@
         .bist_start  (part_bist_start[2]),
         .bist_done   (part_bist_done[2]),
         .bist_fail   (part_bist_fail[2]),
+        .bist_fail_sram (part_bist_fail_sram[2]),
         .part_id     (3'd2),
         .scan_en     (scan_en),
         .test_mode   (test_mode),
@@ -581,6 +598,7 @@
         .bist_start  (part_bist_start[3]),
         .bist_done   (part_bist_done[3]),
         .bist_fail   (part_bist_fail[3]),
+        .bist_fail_sram (part_bist_fail_sram[3]),
         .part_id     (3'd3),
         .scan_en     (scan_en),
         .test_mode   (test_mode),
@@ -619,6 +637,7 @@
         .bist_start  (part_bist_start[4]),
         .bist_done   (part_bist_done[4]),
         .bist_fail   (part_bist_fail[4]),
+        .bist_fail_sram (part_bist_fail_sram[4]),
         .part_id     (3'd4),
         .scan_en     (scan_en),
         .test_mode   (test_mode),
@@ -657,6 +676,7 @@
         .bist_start  (part_bist_start[5]),
         .bist_done   (part_bist_done[5]),
         .bist_fail   (part_bist_fail[5]),
+        .bist_fail_sram (part_bist_fail_sram[5]),
         .part_id     (3'd5),
         .scan_en     (scan_en),
         .test_mode   (test_mode),
@@ -695,6 +715,7 @@
         .bist_start  (part_bist_start[6]),
         .bist_done   (part_bist_done[6]),
         .bist_fail   (part_bist_fail[6]),
+        .bist_fail_sram (part_bist_fail_sram[6]),
         .part_id     (3'd6),
         .scan_en     (scan_en),
         .test_mode   (test_mode),
@@ -733,6 +754,7 @@
         .bist_start  (part_bist_start[7]),
         .bist_done   (part_bist_done[7]),
         .bist_fail   (part_bist_fail[7]),
+        .bist_fail_sram (part_bist_fail_sram[7]),
         .part_id     (3'd7),
         .scan_en     (scan_en),
         .test_mode   (test_mode),
diff -ruN a/rtl/top/spine.sv b/rtl/top/spine.sv
--- a/rtl/top/spine.sv
+++ b/rtl/top/spine.sv
@@ -30,6 +30,7 @@
     input  logic [7:0]        part_stat_stall,
     input  logic [7:0]        part_bist_done,
     input  logic [7:0]        part_bist_fail,
+    input  logic [7:0][3:0]   part_bist_fail_sram,
 
     output logic [7:0]        ready_seen,
     output logic [7:0]        busy_seen,
@@ -38,6 +39,7 @@
     output logic [7:0]        stat_stall_seen,
     output logic [7:0]        bist_done_seen,
     output logic [7:0]        bist_fail_seen,
+    output logic [7:0][3:0]   bist_fail_sram_seen,
 
     output logic              beats_held,
     output logic              column_awake
@@ -127,16 +129,16 @@
     // Each word loads only when it differs from the one behind it. That
     // changes no value, and it gives synthesis an enable to gate on, which
     // is low while the partitions sit idle.
-    localparam int RETURN_BITS = 7;
-    localparam logic [RETURN_BITS-1:0] RETURN_RESET = 7'b0000010;
+    localparam int RETURN_BITS = 11;
+    localparam logic [RETURN_BITS-1:0] RETURN_RESET = 11'b000_0000_0010;
 
     logic [RETURN_BITS-1:0]           return_stage [4][8];
     logic [7:0][RETURN_BITS-1:0]      from_part;
 
     always_comb begin
         for (int p = 0; p < 8; p++) begin
-            from_part[p] = {part_bist_fail[p], part_bist_done[p], part_stat_stall[p], part_stat_active[p],
-                            part_stat_block[p], part_busy[p], part_tri_ready[p]};
+            from_part[p] = {part_bist_fail_sram[p], part_bist_fail[p], part_bist_done[p], part_stat_stall[p],
+                            part_stat_active[p], part_stat_block[p], part_busy[p], part_tri_ready[p]};
         end
     end
 
@@ -166,8 +168,8 @@
 
     always_comb begin
         for (int p = 0; p < 8; p++) begin
-            {bist_fail_seen[p], bist_done_seen[p], stat_stall_seen[p], stat_active_seen[p],
-             stat_block_seen[p], busy_seen[p], ready_seen[p]} = return_stage[0][p];
+            {bist_fail_sram_seen[p], bist_fail_seen[p], bist_done_seen[p], stat_stall_seen[p],
+             stat_active_seen[p], stat_block_seen[p], busy_seen[p], ready_seen[p]} = return_stage[0][p];
         end
     end
 
