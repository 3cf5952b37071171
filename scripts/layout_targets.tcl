source $::env(FLOW_DIR)/$::env(DESIGN)/settings.tcl

set out [open $::env(TARGETS_FIGURES) w]
set failures 0

proc record {args} {
    puts $::out [join $args \t]
}

# A step that cannot be read is recorded as such, and the others still run,
# so that the table shows every figure that could be read.
proc measure {step script} {
    if {[catch {uplevel #0 $script} message]} {
        record error $step [string map {\n " " \t " "} $message]
        puts "TARGETS $step could not be read: $message"
        incr ::failures
    }
}

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc physical_only {master} {
    regexp {^(TAPCELL|FILL|DECAP)} [$master getName]
}

# INPUTS
foreach input {TARGETS_DB TARGETS_SPEF TARGETS_CHAINS} {
    if {![file isfile $::env($input)]} {
        record error inputs "$::env($input) is missing"
        incr failures
    }
}
if {$failures} {
    close $out
    puts "TARGETS inputs missing"
    exit 1
}

# DATABASE AND TIMING
# The constraints are read in the functional mode, so that the ring and TAP
# registers take their own clocks.
measure loading {
    read_db $::env(TARGETS_DB)
    define_corners slow fast
    foreach lib [concat $::env(STD_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::env(FAST_STD_LIBS) $::env(FAST_MACRO_LIBS)] {
        read_liberty -corner fast $lib
    }
    set ::MODE func
    read_sdc $::env(SDC_FILE)
    read_spef -corner slow $::env(TARGETS_SPEF)
    read_spef -corner fast $::env(TARGETS_SPEF)
    set_propagated_clock [all_clocks]
}
if {$failures} {
    close $out
    exit 1
}
set block [ord::get_db_block]
set corner_names {slow SS fast FF}

# The clock figures rest on the parasitics, so every driver of a clock net
# must have them. Other drivers without them are dangling outputs and ties.
measure parasitics {
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
        error "no count of unannotated drivers: $text"
    }
    foreach line [lrange [split $text \n] 1 end] {
        if {![regexp {^\s*(\S+)/([^/\s]+)\s*$} $line -> owner pin]} continue
        set inst [$block findInst $owner]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            error "the clock net of $owner/$pin has no parasitics"
        }
    }
    record figure unannotated_drivers $unannotated
}
set is_top [info exists slice_master]
record figure level [expr {$is_top ? "top" : "partition"}]

# SCAN CHAIN LISTS
# One row per scan element in chain order. At the top a row names a slice
# chain (u_slice_0/chain2) in place of an instance.
set chains [dict create]
measure chain_list {
    set list_file [open $::env(TARGETS_CHAINS)]
    gets $list_file header
    if {$header ne "chain\tposition\tinstance\tx_um\ty_um\thop_um"} {
        error "unexpected header in $::env(TARGETS_CHAINS): $header"
    }
    while {[gets $list_file line] >= 0} {
        lassign [split $line \t] chain position name
        if {![string is integer -strict $chain] || ![string is integer -strict $position]} {
            error "unreadable line in $::env(TARGETS_CHAINS): $line"
        }
        dict lappend chains $chain [list $position $name]
    }
    close $list_file
    dict for {chain rows} $chains {
        dict set chains $chain [lmap row [lsort -integer -index 0 $rows] {lindex $row 1}]
    }
    record figure chain_lists [dict size $chains]
}

if {[info exists ::env(TARGETS_CASE)]} {
    source $::env(TARGETS_CASE)
}

# THRESHOLD MIX
# Standard cells of this level, taps, fill and decap aside.
measure thresholds {
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [physical_only $master]} continue
        if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
            error "no threshold in the name of cell [$master getName]"
        }
        incr cells
        if {$vt eq "SL"} {
            incr slvt
        }
    }
    record figure cells $cells
    record figure slvt_cells $slvt
}

# UTILIZATION
# Standard-cell area with taps, buffers and ties, fill and decap left out,
# over the core less the blocks and their halos. The halos are those that
# the rows were cut at: the macro halo in the slice, and at the top the
# channel across and the slice halo along the spine.
measure utilization {
    if {$is_top} {
        set halo_x $channel
        set halo_y $slice_halo
    } else {
        set halo_x $macro_halo
        set halo_y $macro_halo
    }
    set core [$block getCoreArea]
    set unit [$block getDbUnitsPerMicron]
    set xs [list [$core xMin] [$core xMax]]
    set ys [list [$core yMin] [$core yMax]]
    set boxes {}
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set box [$inst getBBox]
            set x0 [expr {max([$core xMin], [$box xMin] - round($halo_x * $unit))}]
            set x1 [expr {min([$core xMax], [$box xMax] + round($halo_x * $unit))}]
            set y0 [expr {max([$core yMin], [$box yMin] - round($halo_y * $unit))}]
            set y1 [expr {min([$core yMax], [$box yMax] + round($halo_y * $unit))}]
            lappend boxes [list $x0 $y0 $x1 $y1]
            lappend xs $x0 $x1
            lappend ys $y0 $y1
        } elseif {![regexp {^(FILL|DECAP)} [$master getName]]} {
            set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }

    # Blocked area over a grid of the box edges, so that overlapping halos
    # count once.
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    set blocked 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set left [lindex $xs $i]
        set right [lindex $xs [expr {$i + 1}]]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set bottom [lindex $ys $j]
            set top [lindex $ys [expr {$j + 1}]]
            foreach box $boxes {
                lassign $box x0 y0 x1 y1
                if {$left >= $x0 && $right <= $x1 && $bottom >= $y0 && $top <= $y1} {
                    set blocked [expr {$blocked + [um [expr {$right - $left}]] * [um [expr {$top - $bottom}]]}]
                    break
                }
            }
        }
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    record figure cell_area_um2 [format %.1f $cell_area]
    record figure free_core_area_um2 [format %.1f [expr {$core_area - $blocked}]]

    set die [$block getDieArea]
    record figure outline_um [format "%.3f %.3f" [um [$die dx]] [um [$die dy]]]
    if {!$is_top} {
        record figure macro_bound_um "$slice_width $slice_height"
    }
}

# CHANNELS
# Slices of one row, west to east, and the plain channel between each pair:
# its width, and the standard cells that stand in it.
if {$is_top} {
    measure channels {
        set rows [dict create]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $slice_master} {
                dict lappend rows [[$inst getBBox] yMin] $inst
            }
        }
        if {[dict size $rows] != 2} {
            error "slices stand in [dict size $rows] rows, not 2"
        }
        foreach bottom [lsort -integer [dict keys $rows]] row_name {south north} {
            set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
                [dict get $rows $bottom]]
            for {set i 0} {$i < [llength $row] - 1} {incr i} {
                set west [[lindex $row $i] getBBox]
                set east [[lindex $row [expr {$i + 1}]] getBBox]
                set y0 [expr {max([$west yMin], [$east yMin])}]
                set y1 [expr {min([$west yMax], [$east yMax])}]
                set inside 0
                foreach inst [$block getInsts] {
                    set master [$inst getMaster]
                    if {[$master isBlock] || [physical_only $master]} continue
                    set box [$inst getBBox]
                    if {[$box xMax] > [$west xMax] && [$box xMin] < [$east xMin]
                        && [$box yMax] > $y0 && [$box yMin] < $y1} {
                        incr inside
                    }
                }
                record channel $row_name [[lindex $row $i] getName] [[lindex $row [expr {$i + 1}]] getName] \
                    [format %.3f [um [expr {[$east xMin] - [$west xMax]}]]] $inside
            }
        }
    }
}

# SCAN CHAINS
# Each chain is followed through the database in the order of its list, from
# scan_in[i] to scan_out[i]: every element must be driven by the one before,
# through any buffers, inverters and delay cells that repair put between.
# Hops are measured between element centres as placed now, and at a slice
# from and to its scan pins.
proc repeater {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

# Every input pin and port that a net reaches through repeaters.
proc reached {net {depth 0}} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[repeater $inst] && $depth < 8} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[reached [$output getNet] [expr {$depth + 1}]]
                }
            }
        } else {
            lappend found $iterm
        }
    }
    return $found
}

proc pin_centre {object} {
    set box [$object getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_centre {bterm} {
    set box [$bterm getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# An element as {kind name input output entry exit}, entry and exit being
# where its hops start and end.
proc scan_element {name} {
    set block [ord::get_db_block]
    if {[regexp {^(.+)/chain(\d+)$} $name -> slice chain]} {
        set inst [$block findInst $slice]
        if {$inst eq "NULL"} {
            error "slice $slice is not in the database"
        }
        set input [$inst findITerm "scan_in\[$chain\]"]
        set output [$inst findITerm "scan_out\[$chain\]"]
        return [list slice $name $input $output [pin_centre $input] [pin_centre $output]]
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "$name is not in the database"
    }
    set cell [[$inst getMaster] getName]
    if {[string match SDF* $cell]} {
        set kind flop
        set input [$inst findITerm SI]
        set output [$inst findITerm QN]
    } elseif {[string match DLL* $cell]} {
        set kind latch
        set input [$inst findITerm D]
        set output [$inst findITerm Q]
    } else {
        error "$name is a $cell, not a scan flop or lockup latch"
    }
    set box [$inst getBBox]
    set centre [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    list $kind $name $input $output $centre $centre
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

dict for {chain names} $chains {
    measure chain_$chain {
        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
            error "no port scan_in\[$chain\] or scan_out\[$chain\]"
        }
        set net [$scan_in getNet]
        set place [port_centre $scan_in]
        set previous "scan_in\[$chain\]"
        set flops 0
        set slices {}
        set longest 0.0
        set longest_from ""
        set longest_to ""
        set first 1
        foreach name $names {
            lassign [scan_element $name] kind name input output entry exit
            if {$net eq "NULL" || $input ni [reached $net]} {
                error "chain $chain: $name is not driven from $previous"
            }
            set hop [distance $place $entry]
            if {$first} {
                record scan_port $chain in $name [format %.3f $hop]
            } elseif {$hop > $longest} {
                set longest $hop
                set longest_from $previous
                set longest_to $name
            }
            switch $kind {
                flop { incr flops }
                slice { lappend slices $name }
            }
            set net [$output getNet]
            set place $exit
            set previous $name
            set first 0
        }
        if {$net eq "NULL" || $scan_out ni [reached $net]} {
            error "chain $chain: scan_out\[$chain\] is not driven from $previous"
        }
        record scan_port $chain out $previous [format %.3f [distance $place [port_centre $scan_out]]]
        record chain $chain $flops [format %.3f $longest] $longest_from $longest_to [join $slices " "]
    }
}

# CLOCK TREES
# The insertion delay of a register is its clock pin's arrival at its active
# edge, midway between early and late, less the time of that edge. Lockup
# latches and clock gates are no registers here. Blocks are counted apart:
# the SRAMs, whose clocks are advanced on purpose, and at the top the slices.
# The register list of a clock also holds the registers behind the test clock
# muxes, which the clock does not reach in the functional mode. These have
# no arrival of the clock, and give an empty insertion.
proc insertion {pin clock edge corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    set mark [expr {$edge eq "rise" ? {\^} : "v"}]
    set pattern "\\([get_name $clock] $mark\\) r (\\S+):(\\S+) f (\\S+):(\\S+)"
    if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
        return ""
    }
    set times {}
    foreach value [list $rise_early $rise_late $fall_early $fall_late] {
        if {[string is double -strict $value]} {
            lappend times $value
        }
    }
    if {[llength $times] != 2} {
        error "no single transition at [get_full_name $pin] in corner $corner: $text"
    }
    set waveform [$clock waveform]
    set edge_time [sta::time_sta_ui [lindex $waveform [expr {$edge eq "rise" ? 0 : 1}]]]
    expr {([lindex $times 0] + [lindex $times 1]) / 2.0 - $edge_time}
}

# The time unit that arrivals are reported in must be that of the views.
measure units {
    with_output_to_variable text {report_units}
    if {![regexp {time\s+1ps} $text]} {
        error "times are not reported in ps: $text"
    }
}

proc summarize {kind clock corner times} {
    if {![llength $times]} return
    set values [lmap entry $times {lindex $entry 1}]
    set low [lsort -real -index 1 $times]
    record $kind [get_name $clock] [dict get $::corner_names $corner] [llength $times] \
        [format %.1f [lindex $low 0 1]] \
        [format %.1f [expr {[::tcl::mathop::+ {*}$values] / [llength $values]}]] \
        [format %.1f [lindex $low end 1]] [lindex $low 0 0] [lindex $low end 0]
}

set block_pins {}
foreach clock [all_clocks] {
    if {[$clock is_virtual]} continue
    measure clock_[get_name $clock] {
        foreach corner {slow fast} {
            set registers {}
            set macros {}
            set elsewhere 0
            foreach edge {rise fall} {
                foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
                    set time [insertion $pin $clock $edge $corner]
                    if {$time eq ""} {
                        incr elsewhere
                        continue
                    }
                    set inst [$block findInst [get_full_name [$pin instance]]]
                    if {![[$inst getMaster] isBlock]} {
                        lappend registers [list [get_full_name $pin] $time]
                    } elseif {$is_top && [[$inst getMaster] getName] eq $slice_master} {
                        # The slice's view also lists the falling edge, for its
                        # lockup latches. Its registers take the rising one.
                        if {$edge eq "rise"} {
                            dict set block_pins [get_full_name $pin] [list $pin $clock $edge]
                        }
                    } else {
                        lappend macros [list [get_full_name $pin] $time]
                    }
                }
            }
            if {![llength $registers]} {
                error "[get_name $clock] reaches no register"
            }
            summarize clock $clock $corner $registers
            summarize macro_clock $clock $corner $macros
            record clock_elsewhere [get_name $clock] [dict get $corner_names $corner] $elsewhere
        }
    }
}

# SLICES AT THE TOP
# A slice's registers come after its clock pin by the insertion delay that
# its timing view states for the pin's slew (max_clock_tree_path, rising).
proc view_table {files cell} {
    foreach file $files {
        set channel [open $file]
        set text [read $channel]
        close $channel
        if {![regexp "cell\\s*\\(\\s*\"?$cell\"?\\s*\\)" $text]} continue
        if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
            error "$file does not give times in ps"
        }
        if {![regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"} \
            $text -> template values]} {
            error "no max_clock_tree_path in $file"
        }
        set pattern [string map [list TEMPLATE $template] {lu_table_template\s*\(\s*TEMPLATE\s*\)\s*\{[^\}]*index_1\s*\(\s*"([^"]+)"}]
        if {![regexp $pattern $text -> slews]} {
            error "no template $template in $file"
        }
        set slews [split [string map {" " ""} $slews] ,]
        set values [split [string map {" " ""} $values] ,]
        if {[llength $slews] != [llength $values] || [llength $slews] < 2} {
            error "the insertion table of $file has [llength $values] values for [llength $slews] slews"
        }
        return [list $slews $values]
    }
    error "no view of $cell among $files"
}

proc interpolate {table slew} {
    lassign $table slews values
    set last [expr {[llength $slews] - 2}]
    for {set i 0} {$i < $last} {incr i} {
        if {$slew <= [lindex $slews [expr {$i + 1}]]} break
    }
    lassign [lrange $slews $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

if {$is_top} {
    measure slice_clocks {
        if {![dict size $block_pins]} {
            error "no slice clock pin is reached by a clock"
        }
        set tables [dict create slow [view_table $::env(MACRO_LIBS) $slice_master] \
            fast [view_table $::env(FAST_MACRO_LIBS) $slice_master]]
        foreach corner {slow fast} {
            dict for {name entry} $block_pins {
                lassign $entry pin clock edge
                with_output_to_variable text {report_slews -corner $corner -digits 3 $pin}
                if {![regexp {\^ (\S+):(\S+)} $text -> early_slew slew] || ![string is double -strict $slew]} {
                    error "no rising slew at $name in corner $corner: $text"
                }
                set arrival [insertion $pin $clock $edge $corner]
                if {$arrival eq ""} {
                    error "no arrival of [get_name $clock] at $name in corner $corner"
                }
                set inside [interpolate [dict get $tables $corner] $slew]
                record slice_clock $name [get_name $clock] [dict get $corner_names $corner] \
                    [format %.1f $arrival] [format %.1f $slew] [format %.1f $inside]
            }
        }
    }
}

close $out
puts "TARGETS measured, $failures steps unread"
exit [expr {$failures ? 1 : 0}]
