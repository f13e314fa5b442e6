// Behavioral model of the serializer lane, for simulation only

module ser_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cov_valid,
    output logic        cov_ready,
    input  logic [63:0] cov_data,
    input  logic        cov_last,
    input  logic        cov_blank,
    output logic        ser_p,
    output logic        ser_n
);

    import lane_pkg::*;

    int lane = -1;
    bit armed = 0;
    int unsigned reset_cycles = 0;
    int unsigned beat = 0;
    int unsigned stall_left = 0;
    bit waiting = 0;
    logic [63:0] held_data;
    logic held_last;
    logic held_blank;
    logic [15:0] lfsr = 16'hACE1;
    logic next_ready;

    // Lane index from the instance name (u_lane_N)
    string instance_path;

    initial begin
        instance_path = $sformatf("%m");
        for (int i = instance_path.len() - 7; i >= 0; i--) begin
            if (instance_path.substr(i, i + 6) == "u_lane_" && instance_path[i + 7] >= "0" && instance_path[i + 7] <= "7") begin
                lane = instance_path[i + 7] - "0";
                break;
            end
        end
        if (lane < 0)
            $fatal(1, "ser_lane: no lane index in instance name %s", instance_path);
        lfsr = 16'hACE1 ^ (16'(lane) << 4);
    end

    always @(posedge clk) begin
        if (rst_n !== 1'b1) begin

            // Reset: drop a tile that was cut off
            if (rst_n === 1'b0)
                armed = 1;
            if (armed) begin
                // cov_valid may fall as late as the third clk edge of the
                // reset, since the core clock can be stopped when it arrives.
                if (reset_cycles >= 3 && cov_valid !== 1'b0)
                    lane_error(lane, "cov_valid not low during reset");
                reset_cycles++;
            end
            beat = 0;
            waiting = 0;
            stall_left = 0;
            stall_count[lane] = 0;
            cov_ready <= 1'b0;

        end else if (armed) begin
            reset_cycles = 0;

            // Outputs held while a beat waits
            if ($isunknown(cov_valid))
                lane_error(lane, "cov_valid unknown after reset");
            else if (waiting && (!cov_valid || cov_data !== held_data || cov_last !== held_last || cov_blank !== held_blank))
                lane_error(lane, $sformatf("beat %0d changed while waiting for cov_ready", beat));

            // Accept a beat
            if (cov_valid === 1'b1 && cov_ready === 1'b1) begin
                if ($isunknown({cov_data, cov_last, cov_blank}))
                    lane_error(lane, $sformatf("unknown bits in beat %0d", beat));
                if (tile_count[lane] >= MAX_TILES) begin
                    lane_error(lane, "more tiles than the capture holds");
                end else if (cov_blank) begin
                    if (beat != 0)
                        lane_error(lane, $sformatf("cov_blank on beat %0d of a tile", beat));
                    if (!cov_last)
                        lane_error(lane, "blank beat without cov_last");
                    if (cov_data != 64'd0)
                        lane_error(lane, $sformatf("blank beat with data %h", cov_data));
                    tile_blank[lane][tile_count[lane]] = 1;
                    tile_beats[lane][tile_count[lane]] = 1;
                    tile_data[lane][tile_count[lane]][0] = cov_data;
                    tile_count[lane]++;
                    beat = 0;
                end else begin
                    tile_data[lane][tile_count[lane]][beat] = cov_data;
                    if (stall_armed[lane] && beat == stall_word[lane]) begin
                        stall_armed[lane] = 0;
                        stall_left = stall_length[lane];
                    end
                    if (cov_last || beat == TILE_WORDS - 1) begin
                        if (!cov_last)
                            lane_error(lane, "beat 63 without cov_last");
                        else if (beat != TILE_WORDS - 1)
                            lane_error(lane, $sformatf("cov_last on beat %0d", beat));
                        tile_blank[lane][tile_count[lane]] = 0;
                        tile_beats[lane][tile_count[lane]] = beat + 1;
                        tile_count[lane]++;
                        beat = 0;
                    end else begin
                        beat++;
                    end
                end
                ser_p <= ^cov_data;
                ser_n <= ~^cov_data;
            end

            if (cov_valid === 1'b1 && cov_ready !== 1'b1)
                stall_count[lane]++;
            waiting = cov_valid === 1'b1 && cov_ready !== 1'b1;
            held_data = cov_data;
            held_last = cov_last;
            held_blank = cov_blank;

            // Next ready
            lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
            case (ready_mode[lane])
                READY_ALWAYS: next_ready = 1'b1;
                READY_RANDOM: next_ready = (lfsr % 100) < ready_percent[lane];
                default:      next_ready = 1'b0;
            endcase
            if (stall_left != 0) begin
                next_ready = 1'b0;
                stall_left--;
            end
            cov_ready <= next_ready;
        end else begin
            cov_ready <= 1'b0;
        end
    end

    initial begin
        ser_p = 1'b0;
        ser_n = 1'b1;
    end

endmodule
