// Partition smoke bench: triangles, closes, blank tiles, list overflow, lane backpressure, reset and MBIST

`timescale 1ns / 1ps

module rast_part_smoke_tb;

    parameter int BLOCK_COLS = 8;
    parameter int PART_ID = 3;

    // The spine model delays beats and the view of tri_ready by this many cycles
    localparam int SPINE_STAGES = 3;
    localparam int TIMEOUT_CYCLES = 60000;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        tri_valid = 1'b0;
    logic        tri_ready;
    logic [97:0] tri_data = '0;
    logic        cov_valid;
    logic        cov_ready = 1'b1;
    logic [63:0] cov_data;
    logic        cov_last;
    logic        cov_blank;
    logic        clk_en = 1'b1;
    logic        busy;
    logic        stat_block;
    logic        stat_active;
    logic        stat_stall;
    logic        bist_start = 1'b0;
    logic        bist_done;
    logic        bist_fail;
    logic [3:0]  bist_fail_sram;
    logic [1:0]  scan_out;

    always #0.444 clk = ~clk;

    rast_part #(.BLOCK_COLS(BLOCK_COLS)) dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .tri_valid   (tri_valid),
        .tri_ready   (tri_ready),
        .tri_data    (tri_data),
        .cov_valid   (cov_valid),
        .cov_ready   (cov_ready),
        .cov_data    (cov_data),
        .cov_last    (cov_last),
        .cov_blank   (cov_blank),
        .clk_en      (clk_en),
        .busy        (busy),
        .stat_block  (stat_block),
        .stat_active (stat_active),
        .stat_stall  (stat_stall),
        .bist_start  (bist_start),
        .bist_done   (bist_done),
        .bist_fail   (bist_fail),
        .bist_fail_sram (bist_fail_sram),
        .part_id     (3'(PART_ID)),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (2'b00),
        .scan_out    (scan_out)
    );

    // Totals
    int errors = 0;
    int tiles_sent = 0;
    int tiles_seen = 0;
    int tiles_lost = 0;
    int blocks_total = 0;
    int blank_seen = 0;
    int beats_seen = 0;
    int blocks_expected = 0;
    int blocks_seen = 0;
    int stall_cycles = 0;
    int stall_seen = 0;
    int words_checked = 0;
    int tiles_owed = 0;
    longint cycle = 0;

    // Reference coverage of the tile being filled and the tiles sent
    logic [63:0] tile_now [64];
    logic [63:0] expected [$][64];

    function automatic void clear_tile();
        for (int w = 0; w < 64; w++) begin
            tile_now[w] = '0;
        end
    endfunction

    // Rasterization rule of the interface specification, in tile coordinates
    function automatic void reference_triangle(input logic signed [15:0] gx [3], input logic signed [15:0] gy [3]);
        longint x [3];
        longint y [3];
        longint area2;
        longint a [3];
        longint b [3];
        longint e;
        bit top_left [3];
        longint x_min, x_max, y_min, y_max;
        longint i_lo, i_hi, j_lo, j_hi;
        bit covered;
        longint swap;

        for (int k = 0; k < 3; k++) begin
            x[k] = longint'(gx[k]) - 1024 * PART_ID;
            y[k] = longint'(gy[k]);
        end
        area2 = (x[1] - x[0]) * (y[2] - y[0]) - (y[1] - y[0]) * (x[2] - x[0]);
        if (area2 == 0) begin
            return;
        end
        if (area2 < 0) begin
            swap = x[1]; x[1] = x[2]; x[2] = swap;
            swap = y[1]; y[1] = y[2]; y[2] = swap;
        end

        x_min = x[0]; x_max = x[0]; y_min = y[0]; y_max = y[0];
        for (int k = 1; k < 3; k++) begin
            if (x[k] < x_min) x_min = x[k];
            if (x[k] > x_max) x_max = x[k];
            if (y[k] < y_min) y_min = y[k];
            if (y[k] > y_max) y_max = y[k];
        end
        i_lo = floor_div(x_min + 7, 16);
        i_hi = floor_div(x_max - 8, 16);
        j_lo = floor_div(y_min + 7, 16);
        j_hi = floor_div(y_max - 8, 16);
        if (i_lo > i_hi || j_lo > j_hi || i_lo > 63 || i_hi < 0 || j_lo > 63 || j_hi < 0) begin
            return;
        end
        if (i_lo < 0) i_lo = 0;
        if (i_hi > 63) i_hi = 63;
        if (j_lo < 0) j_lo = 0;
        if (j_hi > 63) j_hi = 63;
        blocks_expected += int'((i_hi / BLOCK_COLS - i_lo / BLOCK_COLS + 1) * (j_hi / 8 - j_lo / 8 + 1));

        for (int k = 0; k < 3; k++) begin
            a[k] = y[k] - y[(k + 1) % 3];
            b[k] = x[(k + 1) % 3] - x[k];
            top_left[k] = (a[k] > 0) || (a[k] == 0 && b[k] > 0);
        end
        for (longint j = j_lo; j <= j_hi; j++) begin
            for (longint i = i_lo; i <= i_hi; i++) begin
                covered = 1'b1;
                for (int k = 0; k < 3; k++) begin
                    e = a[k] * (16 * i + 8 - x[k]) + b[k] * (16 * j + 8 - y[k]);
                    if (e < 0 || (e == 0 && !top_left[k])) begin
                        covered = 1'b0;
                    end
                end
                if (covered) begin
                    tile_now[(j / 8) * 8 + i / 8][(j % 8) * 8 + i % 8] = 1'b1;
                end
            end
        end
    endfunction

    function automatic longint floor_div(input longint n, input longint d);
        longint q;
        q = n / d;
        if ((n % d != 0) && ((n < 0) != (d < 0))) begin
            q = q - 1;
        end
        return q;
    endfunction

    // Beats waiting to be sent by the spine model
    logic [97:0] beats [$];

    task automatic send_triangle(input int x0, input int y0, input int x1, input int y1, input int x2, input int y2);
        logic signed [15:0] gx [3];
        logic signed [15:0] gy [3];
        gx[0] = 16'(x0); gy[0] = 16'(y0);
        gx[1] = 16'(x1); gy[1] = 16'(y1);
        gx[2] = 16'(x2); gy[2] = 16'(y2);
        reference_triangle(gx, gy);
        beats.push_back({2'd0, gy[2], gx[2], gy[1], gx[1], gy[0], gx[0]});
    endtask

    task automatic send_close();
        logic [63:0] words [64];
        for (int w = 0; w < 64; w++) begin
            words[w] = tile_now[w];
        end
        expected.push_back(words);
        clear_tile();
        tiles_sent++;
        beats.push_back({2'd1, 96'd0});
    endtask

    // Random triangle near the partition's tile, in group coordinates
    task automatic send_random(input int span);
        int base_x;
        int cx, cy;
        base_x = 1024 * PART_ID;
        cx = base_x + $urandom_range(0, 1023 + 400) - 200;
        cy = $urandom_range(0, 1023 + 400) - 200;
        send_triangle(cx, cy,
                      cx + int'($urandom_range(0, 2 * span)) - span, cy + int'($urandom_range(0, 2 * span)) - span,
                      cx + int'($urandom_range(0, 2 * span)) - span, cy + int'($urandom_range(0, 2 * span)) - span);
    endtask

    // Spine model: beats leave when the delayed tri_ready is high and clk_en
    // has been high for two cycles
    logic [SPINE_STAGES-1:0] ready_seen = '0;
    logic [1:0]              clk_en_age = '0;
    int                      idle_since_send = 0;
    logic                    spine_valid [SPINE_STAGES];
    logic [97:0]             spine_data [SPINE_STAGES];
    logic                    gate_auto = 1'b0;
    int                      busy_low = 0;

    initial begin
        for (int s = 0; s < SPINE_STAGES; s++) begin
            spine_valid[s] = 1'b0;
            spine_data[s] = '0;
        end
    end

    always @(negedge clk) begin
        logic send;
        cycle++;
        ready_seen <= {ready_seen[SPINE_STAGES-2:0], tri_ready && rst_n};
        send = rst_n && beats.size() != 0 && ready_seen[SPINE_STAGES-1] && clk_en && clk_en_age == 2'd2;
        for (int s = SPINE_STAGES - 1; s > 0; s--) begin
            spine_valid[s] = spine_valid[s - 1] && rst_n;
            spine_data[s] = spine_data[s - 1];
        end
        spine_valid[0] = send;
        spine_data[0] = 98'd0;
        if (send) begin
            spine_data[0] = beats.pop_front();
            tiles_owed += (spine_data[0][97:96] == 2'd1) ? 1 : 0;
        end
        tri_valid <= spine_valid[SPINE_STAGES - 1];
        tri_data <= spine_data[SPINE_STAGES - 1];

        // Clock enable as the binner drives it
        idle_since_send = send ? 0 : idle_since_send + 1;
        busy_low = busy ? 0 : busy_low + 1;
        if (!rst_n || !gate_auto) begin
            clk_en <= 1'b1;
        end else if (beats.size() != 0) begin
            clk_en <= 1'b1;
        end else if (idle_since_send >= 16 && busy_low >= 2) begin
            clk_en <= 1'b0;
        end
        clk_en_age <= !clk_en ? 2'd0 : (clk_en_age == 2'd2 ? 2'd2 : clk_en_age + 2'd1);
    end

    // Lane model
    int ready_percent = 100;
    int stall_hold = 0;

    always @(negedge clk) begin
        if (stall_hold > 0) begin
            cov_ready <= 1'b0;
            stall_hold--;
        end else begin
            cov_ready <= ($urandom_range(0, 99) < ready_percent);
        end
    end

    // Lane monitor
    logic [63:0] got [64];
    int          beat_index = 0;
    logic        held_valid = 1'b0;
    logic [65:0] held_beat;
    logic        reset_seen = 1'b0;

    // The outputs are registered, so they hold their reset levels from the
    // first clock edge of a reset on, and are judged from the second.
    always @(posedge clk) begin
        if (!rst_n) begin
            beat_index = 0;
            held_valid = 1'b0;
            if (reset_seen && cov_valid !== 1'b0) begin
                $error("cov_valid is %b during reset", cov_valid);
                errors++;
            end
            if (reset_seen && (tri_ready !== 1'b0 || busy !== 1'b1)) begin
                $error("tri_ready %b, busy %b during reset", tri_ready, busy);
                errors++;
            end
            reset_seen = 1'b1;
        end else begin
            reset_seen = 1'b0;
            if ($isunknown({tri_ready, cov_valid, cov_last, cov_blank, busy, stat_block, stat_active, stat_stall,
                            bist_done, bist_fail, bist_fail_sram, scan_out})) begin
                $error("control output unknown after reset");
                errors++;
            end
            if (held_valid && !(cov_valid && {cov_last, cov_blank, cov_data} == held_beat)) begin
                $error("coverage beat changed before it was accepted");
                errors++;
            end
            // A close that has had time to arrive keeps busy high until its tile is out
            if (tiles_owed > 0 && idle_since_send >= SPINE_STAGES + 3 && !busy) begin
                $error("busy low with %0d tiles owed", tiles_owed);
                errors++;
            end
            held_valid = cov_valid && !cov_ready;
            held_beat = {cov_last, cov_blank, cov_data};
            stall_cycles += (cov_valid && !cov_ready) ? 1 : 0;
            stall_seen += stat_stall ? 1 : 0;
            blocks_seen += stat_block ? 1 : 0;
            blocks_total += stat_block ? 1 : 0;

            if (cov_valid && cov_ready) begin
                beats_seen++;
                if (cov_blank) begin
                    if (beat_index != 0 || !cov_last || cov_data != 0) begin
                        $error("blank beat at index %0d, last %b, data %h", beat_index, cov_last, cov_data);
                        errors++;
                    end
                    for (int w = 0; w < 64; w++) begin
                        got[w] = '0;
                    end
                    finish_tile(1'b1);
                end else begin
                    got[beat_index] = cov_data;
                    if (cov_last != (beat_index == 63)) begin
                        $error("cov_last %b on beat %0d", cov_last, beat_index);
                        errors++;
                    end
                    if (cov_last) begin
                        finish_tile(1'b0);
                    end else begin
                        beat_index++;
                    end
                end
            end
        end
    end

    task automatic finish_tile(input logic blank);
        bit any;
        beat_index = 0;
        tiles_seen++;
        tiles_owed--;
        blank_seen += blank ? 1 : 0;
        if (expected.size() == 0) begin
            $error("tile %0d arrived with none expected", tiles_seen);
            errors++;
            return;
        end
        any = 0;
        for (int w = 0; w < 64; w++) begin
            any |= (expected[0][w] != 0);
            words_checked++;
            if (got[w] !== expected[0][w]) begin
                if (errors < 20) begin
                    $error("tile %0d word %0d: got %h, expected %h", tiles_seen, w, got[w], expected[0][w]);
                end
                errors++;
            end
        end
        if (blank == any) begin
            $error("tile %0d: blank %b but the reference has covered pixels %b", tiles_seen, blank, any);
            errors++;
        end
        void'(expected.pop_front());
    endtask

    // Helpers
    task automatic wait_cycles(input int n);
        repeat (n) @(posedge clk);
    endtask

    task automatic wait_drained(input string what);
        int guard;
        guard = 0;
        while (beats.size() != 0 || expected.size() != 0 || busy || tri_valid || spine_valid[0]
               || spine_valid[1] || spine_valid[SPINE_STAGES - 1]) begin
            @(posedge clk);
            guard++;
            if (guard > 20000) begin
                $error("%s: not drained, %0d beats and %0d tiles left, busy %b", what, beats.size(), expected.size(), busy);
                errors++;
                return;
            end
        end
        wait_cycles(4);
        if (blocks_seen != blocks_expected) begin
            $error("%s: %0d blocks walked, %0d expected", what, blocks_seen, blocks_expected);
            errors++;
            blocks_seen = blocks_expected;
        end
        $display("%s: %0d tiles, %0d blank, %0d blocks, cycle %0d", what, tiles_seen, blank_seen, blocks_seen, cycle);
    endtask

    task automatic apply_reset(input int n);
        @(negedge clk);
        rst_n <= 1'b0;
        wait_cycles(n);
        @(negedge clk);
        beats.delete();
        tiles_lost += expected.size();
        expected.delete();
        clear_tile();
        blocks_expected = 0;
        blocks_seen = 0;
        tiles_owed = 0;
        rst_n <= 1'b1;
    endtask

    initial begin : watchdog
        wait_cycles(TIMEOUT_CYCLES);
        $error("watchdog: %0d cycles", TIMEOUT_CYCLES);
        $display("BENCH FAIL");
        $finish;
    end

    initial begin : main
        int wait_ready;
        clear_tile();
        apply_reset(8);

        // The clear after reset holds tri_ready low for 64 cycles
        wait_ready = 0;
        while (!tri_ready) begin
            @(posedge clk);
            wait_ready++;
        end
        if (wait_ready < 64) begin
            $error("tri_ready rose %0d cycles after reset, before the clear", wait_ready);
            errors++;
        end

        // Triangles waiting in the fill list count as active
        send_triangle(3072 + 100, 100, 3072 + 900, 160, 3072 + 300, 800);
        wait_cycles(40);
        if (!stat_active || !busy) begin
            $error("stat_active %b, busy %b with a triangle in the fill list", stat_active, busy);
            errors++;
        end

        // A few triangles, an empty tile and tiles whose triangles cover nothing
        send_triangle(3072 + 40, 40, 3072 + 40, 1000, 3072 + 1000, 40);
        send_triangle(3072 - 300, -50, 3072 + 1300, -50, 3072 + 512, 1200);
        send_close();
        send_close();
        send_triangle(3072 + 10, 10, 3072 + 12, 12, 3072 + 14, 10);
        send_triangle(3072 + 100, 100, 3072 + 200, 200, 3072 + 300, 300);
        send_triangle(3072 + 2000, 100, 3072 + 2400, 100, 3072 + 2200, 400);
        send_close();
        send_triangle(3072 + 8, 0, 3072 + 72, 64, 3072 + 74, 64);
        send_close();
        send_triangle(3072 + 1016, 1016, 3072 + 1200, 1016, 3072 + 1016, 1200);
        send_triangle(3072 + 0, 0, 3072 + 16384 - 1024, 0, 3072 + 0, 900);
        send_close();
        wait_drained("basic");
        if (stat_active) begin
            $error("stat_active high while idle");
            errors++;
        end

        // A lone empty tile in an idle partition
        send_close();
        wait_drained("lone close");

        // Random tiles with the clock gate in use
        gate_auto = 1'b1;
        for (int t = 0; t < 6; t++) begin
            for (int n = 0; n < 12; n++) begin
                send_random(t < 3 ? 120 : 600);
            end
            send_close();
        end
        wait_drained("random");
        wait_cycles(40);
        if (clk_en) begin
            $error("clk_en was not lowered while idle");
            errors++;
        end

        // 257 triangles overflow a list, and 256 fill one exactly
        for (int n = 0; n < 257; n++) begin
            send_random(40);
        end
        send_close();
        for (int n = 0; n < 256; n++) begin
            send_random(40);
        end
        send_close();
        send_close();
        wait_drained("overflow");

        // Lane backpressure, with a short tile behind a long one
        ready_percent = 40;
        for (int t = 0; t < 4; t++) begin
            for (int n = 0; n < 20; n++) begin
                send_random(300);
            end
            send_close();
            send_triangle(3072 + 500, 500, 3072 + 520, 500, 3072 + 510, 520);
            send_close();
        end
        wait_cycles(200);
        stall_hold = 400;
        for (int n = 0; n < 30; n++) begin
            send_random(200);
        end
        send_close();
        send_close();
        wait_drained("backpressure");
        ready_percent = 100;
        if (stall_seen != stall_cycles) begin
            $error("stat_stall counted %0d cycles, the lane stalled %0d", stall_seen, stall_cycles);
            errors++;
        end

        // Reset in mid-traffic, then a beat in the first cycle that tri_ready allows
        for (int t = 0; t < 3; t++) begin
            for (int n = 0; n < 40; n++) begin
                send_random(400);
            end
            send_close();
        end
        wait_cycles(300);
        apply_reset(5);
        wait_cycles(1);
        send_triangle(3072 + 30, 30, 3072 + 990, 70, 3072 + 500, 990);
        send_close();
        send_close();
        wait_drained("reset");

        // MBIST from a stopped clock, then traffic
        wait_cycles(40);
        @(negedge clk);
        bist_start <= 1'b1;
        @(negedge clk);
        bist_start <= 1'b0;
        wait_cycles(2);
        if (tri_ready || !busy) begin
            $error("MBIST running with tri_ready %b, busy %b", tri_ready, busy);
            errors++;
        end
        wait_ready = 0;
        while (!bist_done && wait_ready < 4000) begin
            @(posedge clk);
            wait_ready++;
        end
        if (!bist_done || bist_fail || bist_fail_sram != 4'd0) begin
            $error("MBIST done %b, fail %b, fail_sram %b after %0d cycles", bist_done, bist_fail, bist_fail_sram,
                   wait_ready);
            errors++;
        end
        $display("mbist: done after %0d cycles, fail %b", wait_ready, bist_fail);
        wait_ready = 0;
        while (!tri_ready && wait_ready < 200) begin
            @(posedge clk);
            wait_ready++;
        end
        if (wait_ready < 64 || !tri_ready) begin
            $error("tri_ready rose %0d cycles after MBIST, before the clear", wait_ready);
            errors++;
        end
        wait_cycles(40);
        if (busy || clk_en) begin
            $error("after MBIST and the clear, busy %b and clk_en %b while idle", busy, clk_en);
            errors++;
        end
        for (int n = 0; n < 30; n++) begin
            send_random(300);
        end
        send_close();
        send_close();
        wait_drained("after mbist");

        if (tiles_seen + tiles_lost != tiles_sent) begin
            $error("%0d tiles sent, %0d seen and %0d lost to reset", tiles_sent, tiles_seen, tiles_lost);
            errors++;
        end
        $display("totals: %0d tiles sent, %0d seen, %0d lost to reset, %0d blank, %0d beats, %0d words checked, %0d blocks, %0d stall cycles, %0d errors",
                 tiles_sent, tiles_seen, tiles_lost, blank_seen, beats_seen, words_checked, blocks_total, stall_cycles, errors);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
