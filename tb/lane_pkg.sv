// Lane capture and ready controls shared by the lane model and the testbench

package lane_pkg;

    localparam int LANES = 8;
    localparam int MAX_TILES = 256;
    localparam int TILE_WORDS = 64;

    // cov_ready pattern of a lane
    typedef enum int {
        READY_ALWAYS,
        READY_RANDOM,
        READY_LOW
    } ready_mode_t;

    // Tiles received, in order of their last beat
    logic [63:0] tile_data [LANES][MAX_TILES][TILE_WORDS];
    int unsigned tile_beats [LANES][MAX_TILES];
    bit tile_blank [LANES][MAX_TILES];
    int unsigned tile_count [LANES];

    // Cycles with cov_valid high and cov_ready low, since the last clear
    int unsigned stall_count [LANES];

    // Ready controls, set by the testbench
    ready_mode_t ready_mode [LANES];
    int unsigned ready_percent [LANES];
    bit stall_armed [LANES];
    int unsigned stall_word [LANES];
    int unsigned stall_length [LANES];

    // Lane protocol errors
    int unsigned error_count;
    string first_error;

    function automatic void lane_error(int lane, string text);
        string line;
        line = $sformatf("lane %0d: %s", lane, text);
        if (error_count == 0)
            first_error = line;
        if (error_count < 10)
            $display("ERROR %s", line);
        error_count++;
    endfunction

    // Everything here starts undefined in gate-level runs, so the testbench
    // calls this before it releases the first reset.
    function automatic void init_lanes();
        for (int lane = 0; lane < LANES; lane++) begin
            tile_count[lane] = 0;
            stall_count[lane] = 0;
            ready_mode[lane] = READY_ALWAYS;
            ready_percent[lane] = 100;
            stall_armed[lane] = 0;
            stall_word[lane] = 0;
            stall_length[lane] = 0;
        end
        error_count = 0;
        first_error = "";
    endfunction

endpackage
