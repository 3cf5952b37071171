# The mean arrival at the top's own registers at one corner, slices aside.
proc top_register_mean {corner} {
    set times {}
    dict for {pin time} [dict get [::clock_arrival::sinks core_clk] $corner] {
        if {![string match u_slice_* [get_full_name [$pin instance]]]} {
            lappend times $time
        }
    }
    expr {[::tcl::mathop::+ {*}$times] / [llength $times]}
}

# Each slice's clock pin against the mean arrival at the top's registers, at
# both corners. Balanced, the pin leads by the slice's own insertion delay.
proc report_slice_clocks {slices file} {
    set out [open $file w]
    puts $out "slice\tcorner\tpin_ps\ttop_registers_ps\tlead_ps"
    foreach corner {slow fast} {
        set mean [top_register_mean $corner]
        foreach slice $slices {
            set pin [clock_latency [get_pins $slice/core_clk] $corner]
            puts $out [format "%s\t%s\t%.1f\t%.1f\t%.1f" $slice $corner $pin $mean [expr {$mean - $pin}]]
            puts [format "SLICE %s %s clock pin %.1f ps, %.1f ps ahead of the top's registers" $slice $corner $pin \
                [expr {$mean - $pin}]]
        }
    }
    close $out
}

# The insertion delay to the registers that a view states for its clock pin
# (max_clock_tree_path, rising), as {slews delays}.
proc view_insertion_table {lib_file} {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"} \
        $text -> template delays]} {
        error "no max_clock_tree_path in $lib_file"
    }
    set start [string first "lu_table_template($template)" $text]
    if {$start < 0 || ![regexp {index_1\s*\(\s*"([^"]+)"} [string range $text $start [expr {$start + 400}]] -> slews]} {
        error "no template $template in $lib_file"
    }
    list [split [string map {" " ""} $slews] ,] [split [string map {" " ""} $delays] ,]
}

proc table_at {table slew} {
    lassign $table slews delays
    set last [expr {[llength $slews] - 1}]
    for {set index 0} {$index < $last} {incr index} {
        if {$slew <= [lindex $slews [expr {$index + 1}]]} break
    }
    set index [expr {min($index, $last - 1)}]
    lassign [lrange $slews $index [expr {$index + 1}]] x0 x1
    lassign [lrange $delays $index [expr {$index + 1}]] y0 y1
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# SLICE CLOCK CHAINS
# The tree builder took the slices' insertion delay at less than that of their
# registers, and left them 52 to 64 ps late at SS. The slices' clock pins are
# therefore taken off the clock for the tree, and each gets a chain of its own
# from a branch beside the tree's root: strong buffers in even steps, first
# along the spine and then to the pin, and small buffers at the pin that hold
# the slice back until its registers meet the mean of the top's at SS, by the
# insertion delay that the slow view states. Where even the chain alone comes
# too late, the top's register tree starts behind delay buffers at its root,
# with the branch ahead of them.
proc take_slice_clocks_off {slices} {
    foreach slice $slices {
        [[[ord::get_db_block] findInst $slice] findITerm core_clk] disconnect
    }
}

proc place_at {inst x y} {
    $inst setLocation [expr {round($x * [dbu])}] [expr {round($y * [dbu])}]
    $inst setPlacementStatus PLACED
}

# The pin's place, moved onto the spine.
proc slice_clock_place {slice} {
    set box [[[[ord::get_db_block] findInst $slice] findITerm core_clk] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [dbu]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [dbu]}]
    list $x [expr {$y < $::middle_y ? $y + 2.0 : $y - 2.0}]
}

proc build_slice_chain {slice step cell} {
    set block [ord::get_db_block]
    lassign [slice_clock_place $slice] x y
    set reach [expr {max(abs($x - $::root_x) + abs($y - $::root_y), 1e-6)}]
    set across [expr {abs($x - $::root_x) / $reach}]
    set count [expr {max(1, int(ceil($reach / $step)))}]
    set previous $::slice_branch_net
    for {set index 1} {$index <= $count} {incr index} {
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "slice_clock_${slice}_$index"]
        [$buffer findITerm A] connect $previous
        set previous [odb::dbNet_create $block "slice_clock_${slice}_${index}_net"]
        $previous setSigType CLOCK
        [$buffer findITerm Y] connect $previous
        set share [expr {double($index) / $count}]
        if {$share <= $across} {
            place_at $buffer [expr {$::root_x + ($x - $::root_x) * $share / max($across, 1e-6)}] $::root_y
        } else {
            place_at $buffer $x [expr {$::root_y + ($y - $::root_y) * ($share - $across) / (1.0 - $across)}]
        }
    }
    [[$block findInst $slice] findITerm core_clk] connect $previous
    return $count
}

# How late the slice's registers come after the mean of the top's, at SS.
proc slice_lateness {slice table mean} {
    set pin [get_pins $slice/core_clk]
    expr {[clock_latency $pin slow] + [table_at $table [get_property $pin slew_max_rise]] - $mean}
}

proc build_slice_clocks {slices lib_file chain_cell chain_step pad_cell delay_cell tolerance} {
    global slice_branch_net root_x root_y middle_y
    set block [ord::get_db_block]
    set table [view_insertion_table $lib_file]
    set die [$block getDieArea]
    set middle_y [expr {([$die yMin] + [$die yMax]) / 2.0 / [dbu]}]

    # The root is the tree's first buffer; the port also feeds the test clock
    # muxes.
    set port_net [[$block findBTerm core_clk] getNet]
    set root ""
    foreach iterm [$port_net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set root [$iterm getInst]
        }
    }
    if {$root eq ""} {
        error "no buffer at the root of the core_clk tree"
    }
    set root_box [$root getBBox]
    set root_x [expr {double([$root_box xMin]) / [dbu]}]
    set root_y [expr {double([$root_box yMax]) / [dbu]}]
    set branch [odb::dbInst_create $block [[ord::get_db] findMaster $chain_cell] slice_clock_branch]
    set slice_branch_net [odb::dbNet_create $block slice_clock_branch_net]
    $slice_branch_net setSigType CLOCK
    [$branch findITerm A] connect $port_net
    [$branch findITerm Y] connect $slice_branch_net
    place_at $branch $root_x $root_y

    set stages [dict create]
    foreach slice $slices {
        dict set stages $slice [build_slice_chain $slice $chain_step $chain_cell]
    }
    estimate_parasitics -placement

    set mean [top_register_mean slow]
    set latest [tcl::mathfunc::max {*}[lmap slice $slices {slice_lateness $slice $table $mean}]]
    set delays 0
    if {$latest > 0} {
        set start $mean
        while {$mean - $start < $latest && $delays < 12} {
            set root [insert_buffer -buffer_cell $delay_cell -load_pins [list [$root findITerm A]] \
                -location [list $root_x $root_y] -buffer_name register_tree_delay -net_name register_tree_delay]
            estimate_parasitics -placement
            set mean [top_register_mean slow]
            incr delays
        }
    }
    puts [format "SLICE register tree behind %d of %s, mean arrival %.1f ps at SS" $delays $delay_cell $mean]

    # The pads leave each slice up to one pad's delay late rather than early,
    # since the top's tree comes out 30 to 50 ps faster once extracted, the
    # chains less so, and a slice that comes early at CTS needs hold buffers
    # on its paths into the west cap that then cost setup.
    foreach slice $slices {
        set iterm [[$block findInst $slice] findITerm core_clk]
        lassign [slice_clock_place $slice] x y
        set pads 0
        set late [slice_lateness $slice $table $mean]
        while {$late < -$tolerance && $pads < 12} {
            set pad [insert_buffer -buffer_cell $pad_cell -load_pins [list $iterm] -location [list $x $y] \
                -buffer_name slice_clock_pad -net_name slice_clock_pad]
            estimate_parasitics -placement
            set late [slice_lateness $slice $table $mean]
            incr pads
        }
        puts [format "SLICE %s clock by %d of %s and %d of %s, registers %+.1f ps from the top's at SS" $slice \
            [dict get $stages $slice] $chain_cell $pads $pad_cell $late]
    }
}
