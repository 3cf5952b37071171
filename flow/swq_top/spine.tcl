# SPINE NETS
# A net is a spine net when its pins lie further apart along the spine than
# spine_net_length. Clock nets are left to the tree, and tied nets need no
# repeaters.
source $::env(NET_LAYERS_HOOK)
set block [ord::get_db_block]
set spine_bottom [expr {double([[[$block findInst [lindex $south_row 0]] getBBox] yMax]) / [dbu]}]
set spine_top [expr {double([[[$block findInst [lindex $north_row 0]] getBBox] yMin]) / [dbu]}]

proc pin_place {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / [dbu]}] [expr {([$box yMin] + [$box yMax]) / 2.0 / [dbu]}]
}

proc is_clock_net {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# The driver's place and the loads as {pin x y}; ports count at their pins.
proc net_pins {net} {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [pin_place $iterm]
        } else {
            lappend loads [list $iterm {*}[pin_place $iterm]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver [pin_place $bterm]
        } else {
            lappend loads [list $bterm {*}[pin_place $bterm]]
        }
    }
    list $driver $loads
}

proc is_tied_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set station_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [is_clock_net $net] || [is_tied_net $net]} continue
    lassign [net_pins $net] driver loads
    if {$driver eq "" || ![llength $loads]} continue
    set xs [concat [lindex $driver 0] [lmap load $loads {lindex $load 1}]]
    if {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= $spine_net_length} {
        lappend station_nets $net
    }
}

# PLACES
# The west cap is place 0, column k is place k + 1 from the middle of the
# channel west of it to the middle of the channel east of it, and the east cap
# is place 5. The caps end at the slices' outer sides.
set columns {}
foreach north $north_row {
    set box [[$block findInst $north] getBBox]
    lappend columns [list [expr {double([$box xMin]) / [dbu] - $channel / 2}] [expr {double([$box xMax]) / [dbu] + $channel / 2}]]
}
lset columns 0 0 [expr {[lindex $columns 0 0] + $channel / 2}]
lset columns end 1 [expr {[lindex $columns end 1] - $channel / 2}]

proc place_of {x} {
    if {$x > [lindex $::columns end 1]} {
        return [expr {[llength $::columns] + 1}]
    }
    set place 0
    foreach span $::columns {
        if {$x >= [lindex $span 0]} {
            incr place
        }
    }
    return $place
}

proc driven_by_slice {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $::slice_master} {
            return 1
        }
    }
    return 0
}

proc inside_spine {y} {
    expr {min(max($y, $::spine_bottom + 2.0), $::spine_top - 2.0)}
}

# TRUNKS AND TAPS
# The loads of a net are gathered by place into taps, and loads in the
# driver's own cap stay on the driver. On each side of the driver the net
# gets a trunk at a height of its own: a first station where the driver meets
# the spine, then a station at each tap that the trunk passes on its way to
# the last, and more between them where taps lie over a station pitch apart.
# The rise from the driver's height to the trunk's counts into the first gap,
# and the drop from the trunk to a lone load into the gap that reaches it: a
# trunk at the far side of the spine otherwise began or ended with a segment
# of up to 400 um, whose edges reached 0.5 to 0.6 ns at SS.
# A tap of more than one load gets a tap buffer on the trunk, which drives
# the loads, so that the trunk carries only the next station and the taps
# beside it. The net of a tap with more loads than station_fanout (the
# resets, the scan enable) is left to the repair, which builds its tree below
# the tap buffer, and so is the net of the driver's own cap. A net driven
# from a column's band keeps the height of its driver, since its loads stand
# in the same band of the next column. The other heights follow the golden
# ratio from net to net, so that they spread evenly, and so do the places of
# the stations between taps.
proc plan_side {driver_x driver_y taps height share} {
    set pitch $::station_pitch
    set start_y [inside_spine $driver_y]
    set rise [expr {$height >= $start_y ? 1 : -1}]
    set trunk [list [list $driver_x $start_y]]
    set served [list {}]
    set last [expr {-abs($height - $start_y)}]
    set count [llength $taps]
    for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $taps $index] reach x bin
        set drop 0.0
        if {[llength $bin] == 1} {
            set drop [expr {abs([lindex $bin 0 2] - $height)}]
        }
        set gap [expr {$reach + $drop - $last}]
        set between [expr {max(0, int(ceil($gap / $pitch - 1e-6)) - 1)}]
        set step [expr {$gap / ($between + 1)}]
        set side [expr {$x >= $driver_x ? 1 : -1}]
        for {set count_between 1} {$count_between <= $between} {incr count_between} {
            set at [expr {min($reach, $last + $step * ($count_between - 0.25 + 0.5 * $share))}]
            if {$at < 0} {
                lappend trunk [list $driver_x [expr {$height + $rise * $at}]]
            } else {
                lappend trunk [list [expr {$driver_x + $side * $at}] $height]
            }
            lappend served {}
        }
        set last [expr {min($reach, $last + $step * $between)}]
        if {$index < $count - 1 && $reach - $last > $pitch / 4} {
            lappend trunk [list $x $height]
            lappend served {}
            set last $reach
        }
        lset served end [concat [lindex $served end] [list [list $x $bin]]]
    }
    list $trunk $served
}

set stations 0
set taps 0
set wide_taps 0
set order 0
set trunk_nets {}
set wide_trunk_nets {}
set tap_nets {}
foreach net $station_nets {
    lassign [net_pins $net] driver loads
    lassign $driver driver_x driver_y
    set driver_place [place_of $driver_x]
    set share [expr {fmod([incr order] * 0.6180339887, 1.0)}]
    set height [expr {$spine_bottom + 2.0 + $share * ($spine_top - $spine_bottom - 4.0)}]
    if {$driver_place in {1 2 3 4} && ![driven_by_slice $net]} {
        set height [inside_spine $driver_y]
    }

    set by_place [dict create]
    foreach load $loads {
        set place [place_of [lindex $load 1]]
        if {$place == $driver_place && $place in {0 5}} continue
        dict lappend by_place $place $load
    }
    set sides [dict create 1 {} -1 {}]
    dict for {place bin} $by_place {
        set x [expr {[::tcl::mathop::+ {*}[lmap load $bin {lindex $load 1}]] / [llength $bin]}]
        set side [expr {$x >= $driver_x ? 1 : -1}]
        dict lappend sides $side [list [expr {abs($x - $driver_x)}] $x $bin]
    }

    set placed {}
    set wide {}
    dict for {side side_taps} $sides {
        if {![llength $side_taps]} continue
        lassign [plan_side $driver_x $driver_y [lsort -real -index 0 $side_taps] $height $share] trunk served

        # Tap buffers first, then the stations from the far end back, so that
        # every pin that a new buffer takes is still on the net.
        set drives {}
        foreach station_taps $served {
            set pins {}
            foreach tap $station_taps {
                lassign $tap x bin
                set tap_pins [lmap load $bin {lindex $load 0}]
                if {[llength $tap_pins] > 1} {
                    set buffer [insert_buffer -buffer_cell $tap_cell -load_pins $tap_pins -location [list $x $height] \
                        -buffer_name spine_tap -net_name spine_net]
                    if {[llength $tap_pins] > $station_fanout} {
                        lappend wide $buffer
                    } else {
                        lappend placed $buffer
                    }
                    incr taps
                    set tap_pins [list [$buffer findITerm A]]
                }
                lappend pins {*}$tap_pins
            }
            lappend drives $pins
        }
        set next ""
        for {set index [expr {[llength $trunk] - 1}]} {$index >= 0} {incr index -1} {
            set pins [lindex $drives $index]
            if {$next ne ""} {
                lappend pins [$next findITerm A]
            }
            set next [insert_buffer -buffer_cell $station_cell -load_pins $pins -location [lindex $trunk $index] \
                -buffer_name spine_station -net_name spine_net]
            lappend placed $next
            incr stations
        }
    }

    # The stations' and taps' nets are kept from the repairs, which would cut
    # them up again, while the driver's net, up to the first station, is left
    # to them.
    foreach buffer $placed {
        $buffer setDoNotTouch 1
        set buffer_net [[$buffer findITerm Y] getNet]
        $buffer_net setDoNotTouch 1
        if {[string match spine_tap* [$buffer getName]]} {
            lappend tap_nets $buffer_net
        } elseif {[llength $wide]} {
            lappend wide_trunk_nets $buffer_net
        } else {
            lappend trunk_nets $buffer_net
        }
    }
    foreach buffer $wide {
        $buffer setDoNotTouch 1
        incr wide_taps
    }
}
puts "SPINE $stations repeater stations and $taps tap buffers on [llength $station_nets] nets,\
    $wide_taps taps left to the repair below them"

# LAYERS
# The trunks run along the spine on M4 and M6, and the taps across it, mostly
# on M7 and M5: M5 alone could not take the taps of all the pins of the
# broadcasts over their columns. The trunks of the nets with wide taps, the
# core reset above all, keep to M6 and M7: the reset reaches the furthest
# slices through five stations, and on M4 each of its segments took 60 to
# 100 ps of wire at SS. The drivers' nets stay short and on any layer.
keep_nets_on_layers $trunk_nets $spine_layers
keep_nets_on_layers $wide_trunk_nets $wide_trunk_layers
keep_nets_on_layers $tap_nets $tap_layers
puts "SPINE [llength $trunk_nets] trunk nets on $spine_layers, [llength $wide_trunk_nets] on $wide_trunk_layers,\
    [llength $tap_nets] tap nets on $tap_layers"
