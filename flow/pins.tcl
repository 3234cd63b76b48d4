# Pin placement

# Collect port names by pattern
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend names $name; break }
        }
    }
    return $names
}

set middle [expr {($core_x1 + $core_x2) / 2.0}]
set row_bottom [expr {$core_y2 - $bank_height - 2.0}]

# Streams on the south edge, output west and input east of the clock
# The input pins stop at the east columns, because the band under the columns is too low for the wires of a 128-bit bus and overflowed.
set_io_pin_constraint -pin_names [ports_matching {m_axis_*}] \
    -region [format "bottom:%.2f-%.2f" [expr {$core_x1 + 2.0}] [expr {$middle - 6.0}]]
set_io_pin_constraint -pin_names [ports_matching {s_axis_*}] \
    -region [format "bottom:%.2f-%.2f" [expr {$middle + 6.0}] [expr {$columns_x1 - 2.0}]]
set_io_pin_constraint -pin_names {clk rst_n} \
    -region [format "bottom:%.2f-%.2f" [expr {$middle - 2.0}] [expr {$middle + 2.0}]]

# Control, interrupt and scan on the west edge, below the north row
set_io_pin_constraint -pin_names [ports_matching {s_axil_* irq lite_clk lite_rst_n scan_*}] \
    -region [format "left:%.2f-%.2f" [expr {$core_y1 + 2.0}] $row_bottom]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192
