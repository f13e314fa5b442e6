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
    // Every memory of the chosen kind in partition fault_part takes the fault,
    // in every partition with EVERY_PART.
    localparam int EVERY_PART = 8;

    fault_kind_t fault_kind = FAULT_NONE;
    memory_kind_t fault_memory = MEMORY_LIST;
    int fault_part = -1;
    int fault_address = 0;
    int fault_bit = 0;
    bit fault_value = 1'b0;

    function automatic void clear_faults();
        fault_kind = FAULT_NONE;
        fault_part = -1;
    endfunction

    function automatic void set_fault(fault_kind_t kind, memory_kind_t memory, int part, int address, int bit_index,
                                      bit value = 1'b0);
        fault_kind = kind;
        fault_memory = memory;
        fault_part = part;
        fault_address = address;
        fault_bit = bit_index;
        fault_value = value;
    endfunction

    // Partition index from an instance path (u_part_N), or -1 outside a partition
    function automatic int part_of(string path);
        for (int i = path.len() - 8; i >= 0; i--)
            if (path.substr(i, i + 6) == "u_part_" && path[i + 7] >= "0" && path[i + 7] <= "7")
                return path[i + 7] - "0";
        return -1;
    endfunction

    function automatic bit fault_on(fault_kind_t kind, memory_kind_t memory, int part);
        return fault_kind == kind && fault_memory == memory && part >= 0 && (fault_part == part || fault_part == EVERY_PART);
    endfunction

endpackage
