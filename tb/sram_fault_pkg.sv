// Faults that the testbench can switch on in the SRAM models, all off by default

package sram_fault_pkg;

    typedef enum int {
        FAULT_NONE,
        FAULT_STUCK,
        FAULT_COUPLING,
        FAULT_TRANSITION,
        FAULT_NO_HOLD
    } fault_kind_t;

    typedef enum int {
        MEMORY_LIST,
        MEMORY_COV
    } memory_kind_t;

    // FAULT_STUCK: bit fault_bit of word fault_address reads as fault_value.
    // FAULT_COUPLING: a write that takes bit fault_bit of word fault_address
    // from 0 to 1 also sets that bit in the word below it.
    // FAULT_TRANSITION: once bit fault_bit of word fault_address is 1, a
    // write of 0 leaves it at 1.
    // FAULT_NO_HOLD: the list read data is inverted in every cycle without a
    // read, where the macro would hold it.
    // The SRAMs that take the fault are the bits of fault_srams, numbered as
    // in BIST_FAIL_SRAM: bit 4p + s for list0, list1, cov0 and cov1 (s = 0 to
    // 3) of partition p. A list and a coverage SRAM can take one fault
    // together where its word and bit fit both.
    localparam int EVERY_PART = 8;

    fault_kind_t fault_kind = FAULT_NONE;
    logic [31:0] fault_srams = '0;
    int fault_address = 0;
    int fault_bit = 0;
    bit fault_value = 1'b0;

    function automatic void clear_faults();
        fault_kind = FAULT_NONE;
        fault_srams = '0;
    endfunction

    function automatic void set_fault_srams(fault_kind_t kind, logic [31:0] srams, int address, int bit_index,
                                            bit value = 1'b0);
        fault_kind = kind;
        fault_srams = srams;
        fault_address = address;
        fault_bit = bit_index;
        fault_value = value;
    endfunction

    // Both memories of a kind in partition part, or in every partition with EVERY_PART
    function automatic void set_fault(fault_kind_t kind, memory_kind_t memory, int part, int address, int bit_index,
                                      bit value = 1'b0);
        logic [31:0] srams;
        srams = '0;
        for (int p = 0; p < 8; p++)
            if (part == p || part == EVERY_PART)
                srams[4 * p + (memory == MEMORY_COV ? 2 : 0) +: 2] = 2'b11;
        set_fault_srams(kind, srams, address, bit_index, value);
    endfunction

    // Place of an SRAM model from its instance path: 2p + c for copy c
    // (g_list[c] or g_cov[c]) of partition p (u_part_p), or -1 outside a
    // partition. The models keep it and hand it back to fault_on.
    function automatic int part_of(string path);
        for (int i = path.len() - 8; i >= 0; i--)
            if (path.substr(i, i + 6) == "u_part_" && path[i + 7] >= "0" && path[i + 7] <= "7")
                for (int j = i + 8; j + 7 < path.len(); j++) begin
                    if (path.substr(j, j + 6) == "g_list[" && (path[j + 7] == "0" || path[j + 7] == "1"))
                        return 2 * (path[i + 7] - "0") + (path[j + 7] - "0");
                    if (path.substr(j, j + 5) == "g_cov[" && (path[j + 6] == "0" || path[j + 6] == "1"))
                        return 2 * (path[i + 7] - "0") + (path[j + 6] - "0");
                end
        return -1;
    endfunction

    function automatic bit fault_on(fault_kind_t kind, memory_kind_t memory, int part);
        return fault_kind == kind && part >= 0 && part < 16
               && fault_srams[4 * (part / 2) + (memory == MEMORY_COV ? 2 : 0) + part % 2];
    endfunction

endpackage
