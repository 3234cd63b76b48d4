# Liberty view against flat timing

lassign $argv folder corner
set model_corner [expr {[llength $argv] > 2 ? [lindex $argv 2] : $corner}]
set tolerance 2.0
set name "compare_views_timing [string toupper $corner]"

# Read the figures of one read-back
proc figures {path} {
    if {![file readable $path]} {
        puts "$::name: missing $path"
        puts FAIL
        exit 1
    }
    set handle [open $path]
    set result {}
    foreach line [split [read $handle] "\n"] {
        if {[llength $line] >= 3 && [lindex $line 1] in {max min}} {
            dict set result [lindex $line 0],[lindex $line 1] [lindex $line 2]
        }
    }
    close $handle
    if {[dict size $result] == 0} {
        puts "$::name: no figures in $path"
        puts FAIL
        exit 1
    }
    return $result
}

# Compare port group by port group
set model [figures $folder/timing_model_$model_corner.txt]
set flat [figures $folder/timing_flat_$corner.txt]
puts "$name: Liberty view at [string toupper $model_corner] against the flat netlist at [string toupper $corner]"
puts [format "%-16s %10s %10s %8s  %s" group model_ps flat_ps diff_ps verdict]
set worst 0.0
set passed 1
dict for {key flat_slack} $flat {
    if {![dict exists $model $key]} {
        puts "$name: the Liberty view has no figure for $key"
        set passed 0
        continue
    }
    set model_slack [dict get $model $key]
    set difference [expr {$model_slack - $flat_slack}]
    set good [expr {abs($difference) <= $tolerance}]
    if {!$good} {
        set passed 0
    }
    set worst [expr {max($worst, abs($difference))}]
    puts [format "%-16s %10.2f %10.2f %8.2f  %s" [string map {, " "} $key] $model_slack $flat_slack $difference \
        [expr {$good ? "PASS" : "FAIL"}]]
}
# Derive the clock latency window of the SoC's port registers
# The read-back times the ports from the clock at the block's pins. A latency L at the SoC's registers adds L to
# input setup and output hold slack and takes it from input hold and output setup slack.
set earliest -1e9
set latest 1e9
dict for {key flat_slack} $flat {
    lassign [split $key ,] group delay
    set output [expr {$group in {stream_out lite_out irq}}]
    if {$output == ($delay eq "max")} {
        set earliest [expr {max($earliest, -$flat_slack)}]
    } else {
        set latest [expr {min($latest, $flat_slack)}]
    }
}
puts [format "soc_port_latency_ps %s from %.1f to %.1f" [string toupper $corner] $earliest $latest]

puts [format "views_timing_diff_ps %s %.2f limit %.1f %s" [string toupper $corner] $worst $tolerance [expr {$passed ? "PASS" : "FAIL"}]]
puts [expr {$passed ? "PASS" : "FAIL"}]
exit [expr {$passed ? 0 : 1}]
