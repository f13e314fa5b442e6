# Placed-design checks for CI

# This runs inside the stock flow's environment (its "run" target), so that
# the libraries load as in the flow.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)

set failures {}
set block [ord::get_db_block]

# constraints, with every warning kept
set sdc_files [list $::env(CHECK_SDC)]
if {[info exists ::env(CHECK_EXTRA_SDC)] && $::env(CHECK_EXTRA_SDC) ne ""} {
    lappend sdc_files $::env(CHECK_EXTRA_SDC)
}
foreach sdc $sdc_files {
    sta::redirect_string_begin
    set status [catch {read_sdc $sdc} message]
    set text [sta::redirect_string_end]
    puts $text
    if {$status} {
        lappend failures "sdc: $sdc does not read: $message"
    }
    foreach line [split $text "\n"] {
        if {[regexp -nocase {not found|matches nothing|no objects|unknown} $line]} {
            lappend failures "sdc: $line"
        }
    }
}

# unconstrained endpoints and unclocked registers
# A first timing update reads the libraries' arcs, whose warnings are not
# findings of this check, so it runs before the capture.
report_worst_slack -max
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set text [sta::redirect_string_end]
puts $text
foreach line [split [string trim $text] "\n"] {
    if {[string trim $line] ne ""} {
        lappend failures "timing setup: $line"
    }
}

# macros inside the core, on legal orientations, apart from each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED COVER}} {
        lappend failures "macro: $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro: $name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend failures "macro: $name has orientation [$inst getOrient]"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macro: [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}

# every supply pin on a supply net
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            incr unconnected
            if {$unconnected <= 20} {
                lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
        }
    }
}
if {$unconnected > 20} {
    lappend failures "supply: [expr {$unconnected - 20}] more supply pins are not on a supply net"
}

foreach failure $failures {
    puts "FAIL $failure"
}
puts "check_flow: [llength $macros] macros, [llength [$block getInsts]] instances, [llength $failures] failures"
if {[llength $failures] > 0} {
    exit 1
}
exit 0
