// APB slave in the pclk domain. It holds the die table shadow, sends CTRL
// requests to the core over one handshake, and keeps a snapshot of the core
// registers that a second handshake refreshes whenever the core reports it
// stale. A core read that finds it stale waits for the next refresh. Every
// response is registered in the setup cycle or in a wait cycle, so a read
// without waits completes in its first access cycle.

module apb_regs (
    input  logic                  pclk,
    input  logic                  prst_n,
    input  logic                  test_mode,

    input  logic [11:0]           paddr,
    input  logic                  psel,
    input  logic                  penable,
    input  logic                  pwrite,
    input  logic [31:0]           pwdata,
    output logic [31:0]           prdata,
    output logic                  pready,
    output logic                  pslverr,

    output logic [735:0]          shadow_table,

    input  logic                  clk,
    input  logic                  core_clk,
    input  logic                  core_rst_n,

    output logic                  command_request,
    output logic                  command_commit,
    output logic                  command_clear,
    output logic                  command_bist,
    input  logic                  command_accept,
    input  logic                  command_refused,
    output logic                  command_request_seen,
    output logic                  command_acknowledge,

    output logic                  refresh,
    output logic                  refresh_request_seen,
    output logic                  refresh_acknowledge,
    input  logic                  snapshot_stale,
    input  logic [3:0]            hold_error,
    input  logic [4:0][31:0]      hold_drop,
    input  logic [7:0][2:0][31:0] hold_part,
    input  logic [20:0]           hold_status,
    input  logic [31:0]           hold_fail_sram
);

    localparam logic [31:0] ID_VALUE = 32'h5241_0002;

    // core reset as seen from pclk
    logic core_reset_caught_n;
    logic core_up;

    // The reset synchronizer stretches a core reset shorter than a pclk
    // period. The bit synchronizer behind it takes its asynchronous assert
    // into the pclk domain.
    rst_sync u_core_reset_catch (
        .clk       (pclk),
        .arst_n    (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_reset_caught_n)
    );

    cdc_sync u_core_up_sync (
        .clk      (pclk),
        .data_in  (core_reset_caught_n),
        .data_out (core_up)
    );

    // snapshot refresh
    // A refresh starts while the core reports the snapshot stale, once after
    // either reset, and for a read that waits on a stale snapshot. The last
    // one covers a read that saw the flag just before the refresh that
    // cleared it had finished, and would otherwise wait for the next change.
    logic                  stale_seen;
    logic                  read_waiting;
    logic                  refresh_wanted;
    logic                  refresh_busy;
    logic                  refresh_done;
    logic                  snapshot_valid;
    logic [3:0]            snap_error;
    logic [4:0][31:0]      snap_drop;
    logic [7:0][2:0][31:0] snap_part;
    logic [20:0]           snap_status;
    logic [31:0]           snap_fail_sram;

    cdc_sync u_stale_sync (
        .clk      (pclk),
        .data_in  (snapshot_stale),
        .data_out (stale_seen)
    );

    assign refresh_wanted = !snapshot_valid || stale_seen || read_waiting;

    cdc_handshake u_refresh (
        .src_clk          (pclk),
        .src_rst_n        (prst_n),
        .src_start        (core_up && !refresh_busy && refresh_wanted),
        .src_busy         (refresh_busy),
        .src_done         (refresh_done),
        .dst_clk          (core_clk),
        .dst_sync_clk     (clk),
        .dst_rst_n        (core_rst_n),
        .dst_request      (refresh),
        .dst_accept       (refresh),
        .dst_request_seen (refresh_request_seen),
        .dst_acknowledge  (refresh_acknowledge)
    );

    always_ff @(posedge pclk) begin
        if (!prst_n || !core_up) begin
            snapshot_valid <= 1'b0;
        end else if (refresh_done) begin
            snapshot_valid <= 1'b1;
        end
    end

    always_ff @(posedge pclk) begin
        if (refresh_done) begin
            snap_error <= hold_error;
            snap_drop <= hold_drop;
            snap_part <= hold_part;
            snap_status <= hold_status;
            snap_fail_sram <= hold_fail_sram;
        end
    end

    // CTRL requests
    logic command_start;
    logic command_busy;
    logic command_done;
    logic commit_pending;
    logic clear_pending;
    logic bist_refused;

    cdc_handshake u_command (
        .src_clk          (pclk),
        .src_rst_n        (prst_n),
        .src_start        (command_start),
        .src_busy         (command_busy),
        .src_done         (command_done),
        .dst_clk          (core_clk),
        .dst_sync_clk     (clk),
        .dst_rst_n        (core_rst_n),
        .dst_request      (command_request),
        .dst_accept       (command_accept),
        .dst_request_seen (command_request_seen),
        .dst_acknowledge  (command_acknowledge)
    );

    // decode
    logic        setup_phase;
    logic        wait_phase;
    logic        evaluate;
    logic        aligned;
    logic        is_id;
    logic        is_ctrl;
    logic        is_status;
    logic        is_error;
    logic        is_drop;
    logic        is_part;
    logic        is_table;
    logic        is_fail_sram;
    logic        is_core;
    logic [2:0]  drop_index;
    logic [2:0]  part_index;
    logic [1:0]  part_counter;
    logic [2:0]  table_die;
    logic [1:0]  table_field;
    logic        ctrl_issued;
    logic        read_refreshed;
    logic        pready_q;

    assign setup_phase = psel && !penable;
    assign wait_phase = psel && penable && !pready_q;
    assign evaluate = setup_phase || wait_phase;

    assign aligned = (paddr[1:0] == 2'b00);
    assign is_id = aligned && (paddr == 12'h000);
    assign is_ctrl = aligned && (paddr == 12'h004);
    assign is_status = aligned && (paddr == 12'h008);
    assign is_error = aligned && (paddr == 12'h00C);
    assign is_drop = aligned && (paddr >= 12'h010) && (paddr <= 12'h020);
    assign is_part = aligned && (paddr[11:7] == 5'b00010) && (paddr[3:2] != 2'b11);
    assign is_table = aligned && (paddr[11:7] == 5'b00100);
    assign is_fail_sram = aligned && (paddr == 12'h024);
    assign is_core = is_status || is_error || is_drop || is_part || is_fail_sram;

    assign drop_index = 3'(paddr[5:2] - 4'd4);
    assign part_index = paddr[6:4];
    assign part_counter = paddr[3:2];
    assign table_die = paddr[6:4];
    assign table_field = paddr[3:2];

    // read data
    logic [31:0] status_word;
    logic [31:0] read_value;
    logic [91:0] shadow_entry;

    assign status_word = {8'd0, snap_status[20:13], snap_status[12:5], snap_status[4], snap_status[3],
                          bist_refused, snap_status[2], snap_status[1], snap_status[0],
                          clear_pending, commit_pending};
    assign shadow_entry = shadow_table[92 * table_die +: 92];

    always_comb begin
        read_value = 32'd0;
        if (is_id) begin
            read_value = ID_VALUE;
        end else if (is_status) begin
            read_value = status_word;
        end else if (is_error) begin
            read_value = {28'd0, snap_error};
        end else if (is_drop) begin
            case (drop_index)
                3'd0: read_value = snap_drop[0];
                3'd1: read_value = snap_drop[1];
                3'd2: read_value = snap_drop[2];
                3'd3: read_value = snap_drop[3];
                default: read_value = snap_drop[4];
            endcase
        end else if (is_part) begin
            case (part_counter)
                2'd0: read_value = snap_part[part_index][0];
                2'd1: read_value = snap_part[part_index][1];
                default: read_value = snap_part[part_index][2];
            endcase
        end else if (is_fail_sram) begin
            read_value = snap_fail_sram;
        end else if (is_table) begin
            case (table_field)
                2'd0: read_value = {{14{shadow_entry[17]}}, shadow_entry[17:0]};
                2'd1: read_value = {{14{shadow_entry[35]}}, shadow_entry[35:18]};
                2'd2: read_value = {{4{shadow_entry[63]}}, shadow_entry[63:36]};
                default: read_value = {{4{shadow_entry[91]}}, shadow_entry[91:64]};
            endcase
        end
    end

    // access decision: complete, error, or wait
    logic complete;
    logic error;
    logic table_write;
    logic ctrl_issue;
    logic core_read;

    always_comb begin
        complete = 1'b1;
        error = 1'b0;
        table_write = 1'b0;
        ctrl_issue = 1'b0;
        if (!pwrite) begin
            if (is_core) begin
                if (!core_up) begin
                    error = 1'b1;
                end else if (refresh_wanted && !read_refreshed) begin
                    complete = 1'b0;
                end
            end else if (!(is_id || is_ctrl || is_table)) begin
                error = 1'b1;
            end
        end else if (is_table) begin
            if (commit_pending) begin
                if (!core_up) begin
                    error = 1'b1;
                end else begin
                    complete = 1'b0;
                end
            end else begin
                table_write = 1'b1;
            end
        end else if (is_ctrl) begin
            if (ctrl_issued) begin
                // BIST_START waits for the core's decision. The core holds
                // command_refused while its ack is up, and it is sampled only
                // in the cycle that the ack arrives.
                if (command_done) begin
                    error = command_refused;
                end else if (!core_up) begin
                    error = 1'b1;
                end else begin
                    complete = 1'b0;
                end
            end else if (pwdata[2:0] != 3'd0) begin
                if (!core_up && (command_busy || pwdata[1])) begin
                    error = 1'b1;
                end else if (command_busy) begin
                    complete = 1'b0;
                end else begin
                    ctrl_issue = 1'b1;
                    complete = !pwdata[1];
                end
            end
        end else begin
            error = 1'b1;
        end
    end

    // The APB reset cuts an access at its decision edge, so that a request cut
    // before its last cycle changes no payload.
    assign command_start = prst_n && evaluate && ctrl_issue;

    // core reads waiting for a refresh
    // A core read that finds the snapshot stale, or not yet valid after a
    // reset, waits for the first refresh that completes in or after its first
    // cycle and is then served from it. The refresh in progress and one more
    // round trip bound the wait, however often the core counts.
    assign core_read = evaluate && !pwrite && is_core && core_up;

    always_ff @(posedge pclk) begin
        if (!prst_n || !core_read) begin
            read_waiting <= 1'b0;
            read_refreshed <= 1'b0;
        end else if (refresh_wanted && !read_refreshed) begin
            read_waiting <= !refresh_done;
            read_refreshed <= refresh_done;
        end
    end

    always_ff @(posedge pclk) begin
        if (!prst_n) begin
            pready_q <= 1'b0;
            pslverr <= 1'b0;
            prdata <= 32'd0;
            ctrl_issued <= 1'b0;
        end else if (evaluate) begin
            pready_q <= complete || error;
            pslverr <= error;
            prdata <= (!pwrite && complete && !error) ? read_value : 32'd0;
            ctrl_issued <= (ctrl_issue || ctrl_issued) && !complete && !error;
        end else begin
            pready_q <= 1'b0;
            pslverr <= 1'b0;
            prdata <= 32'd0;
            ctrl_issued <= 1'b0;
        end
    end

    assign pready = pready_q;

    // request payload, held while the handshake is busy
    always_ff @(posedge pclk) begin
        if (command_start) begin
            command_commit <= pwdata[0];
            command_clear <= pwdata[2];
            command_bist <= pwdata[1];
        end
    end

    always_ff @(posedge pclk) begin
        if (!prst_n) begin
            commit_pending <= 1'b0;
            clear_pending <= 1'b0;
            bist_refused <= 1'b0;
        end else begin
            if (command_start) begin
                commit_pending <= pwdata[0];
                clear_pending <= pwdata[2];
                if (pwdata[1]) begin
                    bist_refused <= 1'b0;
                end
            end else if (command_done) begin
                commit_pending <= 1'b0;
                clear_pending <= 1'b0;
                if (command_bist && command_refused) begin
                    bist_refused <= 1'b1;
                end
            end
        end
    end

    // table shadow
    // The shadow returns to the identity when the core is in reset during the
    // APB reset or in the two pclk cycles after it. The core's view of the APB
    // reset lags by its synchronizer, and this covers every overlap that the
    // core takes as power-up. presetn alone keeps the shadow. A write that the
    // APB reset cuts at its decision edge never lands. In test mode the reset
    // catcher passes rst_n straight through, so the rule is held off there.
    logic [7:0][17:0] shadow_cos;
    logic [7:0][17:0] shadow_sin;
    logic [7:0][27:0] shadow_ox;
    logic [7:0][27:0] shadow_oy;
    logic [1:0]       apb_reset_after;
    logic             table_reset;

    always_ff @(posedge pclk) begin
        apb_reset_after <= {apb_reset_after[0], !prst_n};
    end

    assign table_reset = !test_mode && !core_reset_caught_n && (!prst_n || (apb_reset_after != 2'b00));

    always_ff @(posedge pclk) begin
        if (table_reset) begin
            for (int die = 0; die < 8; die++) begin
                shadow_cos[die] <= 18'h10000;
                shadow_sin[die] <= 18'd0;
                shadow_ox[die] <= 28'd0;
                shadow_oy[die] <= 28'd0;
            end
        end else if (prst_n && evaluate && table_write) begin
            case (table_field)
                2'd0: shadow_cos[table_die] <= pwdata[17:0];
                2'd1: shadow_sin[table_die] <= pwdata[17:0];
                2'd2: shadow_ox[table_die] <= pwdata[27:0];
                default: shadow_oy[table_die] <= pwdata[27:0];
            endcase
        end
    end

    always_comb begin
        for (int die = 0; die < 8; die++) begin
            shadow_table[92 * die +: 92] = {shadow_oy[die], shadow_ox[die], shadow_sin[die], shadow_cos[die]};
        end
    end

endmodule
