# laypnr's extraction for the ECO scripts: eco/part.tcl and eco/top.tcl call
# eco_extract, and tools/eco.mk passes this file as ECO_EXTRACT. Without
# -for_timing, laypnr's timer kept its own estimate for the routed nets.
proc eco_extract {rules} {
    extract_parasitics -for_timing -ext_model_file $rules
}
