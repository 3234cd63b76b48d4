# Routed design check

source [file dirname [info script]]/setup.tcl
set ::clock_tree_built 1
set failures 0

# Print one result line
proc result {name passed detail {key ""}} {
    if {!$passed && $key ne "" && [dict exists $::pending $key]} {
        puts "PENDING $name: $detail ($key: [dict get $::pending $key])"
        return
    }
    puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
    if {!$passed} { incr ::failures }
}

# Read the open items
# A row whose key has no colon belongs to the project's own checks, such as flow_setup_slack.
set pending [dict create]
if {[file exists $design_root/signoff/pending]} {
    set handle [open $design_root/signoff/pending]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*([^\s:#]+)\s+(.*)$} $line -> key reason]} { dict set pending $key $reason }
    }
    close $handle
}

# Load the finished layout
# CHECK_DB and CHECK_SDC point the check at another database or constraint file, as when it is tried on a bad input.
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/final/iue.odb"}]
set constraints [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$design_root/constraints/iue_func.sdc"}]
puts "Reading $database"
read_db $database
design_settings
set block [ord::get_db_block]

# Check the placement
set placement_error [catch {check_placement} message]
result placement [expr {!$placement_error}] [expr {$placement_error ? $message : "legal"}]

# Count nets without wires
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
}
result unrouted_nets [expr {[llength $unrouted] == 0}] "[llength $unrouted] [lrange $unrouted 0 4]"

# Count supply pins off their nets
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
result supply_pins [expr {[llength $floating] == 0}] "[llength $floating] unconnected [lrange $floating 0 4]"
foreach net {VDD VSS} {
    set grid_error [catch {check_power_grid -net $net} message]
    result power_grid_$net [expr {!$grid_error}] [expr {$grid_error ? $message : "connected"}]
}

# Count the router's markers
# The report of the last detailed route holds one 'violation type' line a marker.
set report $build/[expr {$::env(FINISH_FROM) eq "7_eco" ? "eco_drc.rpt" : "route_drc.rpt"}]
if {![file exists $report]} {
    result router_drc 0 "no report $report"
} else {
    set handle [open $report]
    set text [read $handle]
    close $handle
    set markers [regexp -all -line {^\s*violation type} $text]
    if {$markers == 0 && [string trim $text] ne ""} {
        result router_drc 0 "unread report $report"
    } else {
        result router_drc [expr {$markers == 0}] "$markers markers in [file tail $report]"
    }
}

# Time the extracted wires in functional mode
# Unconstrained endpoints and names that match nothing are left to the early sign-off run, which checks every mode.
source $constraints
foreach corner $corners {
    read_spef -corner $corner $build/final/iue_$corner.spef
}
set setup [sta::worst_slack -max -corner ss]
result setup_slack [expr {$setup >= 0}] [format "%.1f ps at SS" $setup] flow_setup_slack
foreach corner $corners {
    set hold [sta::worst_slack -min -corner $corner]
    result hold_slack_$corner [expr {$hold >= 0}] [format "%.1f ps at %s" $hold [string toupper $corner]] flow_hold_slack
}

puts [expr {$failures ? "FAIL: $failures checks" : "PASS"}]
exit [expr {$failures ? 1 : 0}]
