# PORT BUDGETS OF EACH COPY
# Every copy's budgets count from the mean clock arrival at its own registers, as the block's do.
# One mean over both copies would move each copy's budgets by half of any difference between
# their trees, and the block was never timed that way.
#
# In a session on the timing views the copy's registers are inside its view. The budgets then
# count from the copy's clock pin, later by the block's own latency from its clock port to the
# register that its constraints take as the mean (top_offsets, measured flat on the block alone
# at the same corner and mode). A delay with a reference pin launches from its late arrival on
# setup paths and its early arrival on hold paths, so both are kept.

# {words {-clock CLOCK -reference_pin PIN} late PS early PS}
proc copy_reference {clock copy} {
    global top_offsets
    if {[info exists top_offsets]} {
        if {![dict exists $top_offsets $clock]} {
            error "copy_reference: no offset for $clock from the block alone"
        }
        set pin [get_pins -quiet $copy/$clock]
        if {$pin eq ""} {
            error "copy_reference: no pin $copy/$clock"
        }
        return [dict create words [list -clock $clock -reference_pin $pin] \
            late [dict get $top_offsets $clock late] early [dict get $top_offsets $clock early]]
    }

    # Same rule as at_mean_arrival, on the copy's registers alone. A copy that holds hardened
    # units (top_units) counts from its own registers without theirs, as its constraints do
    # where the units are macros.
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    set units [lmap unit $::top_units {string cat $copy/$unit/*}]
    set pins {}
    if {[dict exists $latencies $clock]} {
        dict for {pin corners} [dict get $latencies $clock] {
            set name [get_full_name $pin]
            if {[string match $copy/* $name] && ![in_units $name $units]} {
                dict set pins $pin $corners
            }
        }
    }
    if {![dict size $pins]} {
        error "copy_reference: $clock reaches no register of $copy"
    }
    set sums {}
    dict for {pin corners} $pins {
        dict for {corner time} $corners {
            set sum [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
            dict set sums $corner [expr {$sum + $time}]
        }
    }
    set ranked {}
    dict for {pin corners} $pins {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $clock]} continue
        set off 0
        dict for {corner time} [dict get $rising $clock] {
            set mean [expr {[dict get $sums $corner] / [dict size $pins]}]
            set off [expr {max($off, abs($time - $mean))}]
        }
        lappend ranked [list $off [get_full_name $pin] $pin]
    }
    set pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
    return [dict create words [list -clock $clock -reference_pin $pin] late 0 early 0]
}

proc in_units {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc budget_inputs {reference budget ports args} {
    set words [dict get $reference words]
    set_input_delay {*}$words -max [expr {$budget + [dict get $reference late]}] {*}$args $ports
    set_input_delay {*}$words -min [dict get $reference early] {*}$args $ports
}

proc budget_outputs {reference budget ports} {
    set words [dict get $reference words]
    set_output_delay {*}$words -max [expr {$budget - [dict get $reference late]}] $ports
    set_output_delay {*}$words -min [expr {-[dict get $reference early]}] $ports
}
