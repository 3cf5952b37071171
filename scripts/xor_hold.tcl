set level $::env(XOR_LEVEL)        ;# swq_slice, or swq_top with the slice's timing view
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set reports $::env(TIMING_REPORTS)
file mkdir $reports
set report $reports/$level.rpt
file delete -force $report $reports/$level.rows $reports/$level.lifted.rows $reports/$level.untimed.tsv

proc stop {reason} {
    puts "FAIL $::level $::mode $::corner: $reason"
    exit 1
}

proc note {text} {
    puts $text
    set out [open $::report a]
    puts $out $text
    close $out
}

proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e6}
}

# INPUTS
set inputs [list $::env(NETLIST) $::env(SPEF) $::env(SDC)]
if {$level eq "swq_top"} {
    lappend inputs $::env(SLICE_VIEW)
} elseif {$level ne "swq_slice"} {
    stop "unknown level"
}
if {![llength $::env(CORNER_LIBS)]} {
    stop "no libraries for the corner"
}
foreach file [concat $inputs $::env(CORNER_LIBS)] {
    if {![file isfile $file] || [file size $file] == 0} {
        stop "missing input $file"
    }
}

# LIBRARIES, NETLIST AND PARASITICS
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
if {$level eq "swq_top"} {
    read_liberty $::env(SLICE_VIEW)
}
read_verilog $::env(NETLIST)
if {[catch {link_design $level} linked] || !$linked} {
    stop "the netlist does not link: $linked"
}

# A cell that no library times may stand only where it has no pins (fill,
# decap and taps).
foreach inst [get_cells -hierarchical *] {
    if {[$inst liberty_cell] eq "NULL" && [llength [get_pins -of_objects $inst]]} {
        stop "[get_property $inst ref_name] has pins but no timing view"
    }
}

if {[catch {read_spef $::env(SPEF)} error]} {
    stop "parasitics: $error"
}

# A driver without parasitics passes only when its net reaches no load.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    stop "unreadable annotation report: [string range $text 0 200]"
}
set missing 0
foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        incr missing
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && $net ne "NULL" && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            || [llength [get_ports -quiet -of_objects $net]])} {
        incr missing
    }
}
if {$missing || $partial} {
    stop "parasitics missing on [expr {$missing + $partial}] driven nets"
}

# CONSTRAINTS
set ::MODE $mode
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} error]} {
    stop "constraints: $error"
}
set_propagated_clock [all_clocks]

# CAUSES
# An input of an XOR or XNOR cell whose hold slack is not a number has no
# timed hold path through it. The cause is sought in turn: a constant on the
# input, no arrival, no enabled arc to the output, or every path from the
# output stopped by a constant. The last is the SRAM wrappers' scan image,
# which their output mux holds off in the functional modes. Any other cause
# is left unexplained and fails the run.
proc logic_value {pin} {
    sta::pin_sim_logic_value $pin
}

proc driver_of {pin} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
        return {}
    }
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $ports]} {
        return [list port [get_full_name [lindex $ports 0]]]
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers]} {
        return [list pin [lindex $drivers 0]]
    }
    return {}
}

# Where a constant comes from: the input port or the cell (a tie cell) that
# the chain of constant pins ends at.
proc constant_origin {pin} {
    for {set depth 0} {$depth < 64} {incr depth} {
        lassign [driver_of $pin] kind driver
        if {$kind eq "port"} {
            return "port $driver"
        }
        if {$kind ne "pin"} {
            return "undriven [get_full_name $pin]"
        }
        set cell [get_cells -of_objects $driver]
        set next {}
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            if {[logic_value $input] ne "X"} {
                set next $input
                break
            }
        }
        if {$next eq ""} {
            return "cell [get_property $cell ref_name]"
        }
        set pin $next
    }
    return "beyond 64 cells"
}

proc timing_edges {from to} {
    if {[catch {get_timing_edges -from $from -to $to} edges]} {
        return {}
    }
    return $edges
}

proc enabled_edges {from to} {
    set enabled 0
    set blocked 0
    foreach edge [timing_edges $from $to] {
        if {[$edge is_disabled_constant]} {
            incr blocked
        } elseif {![$edge is_disabled_constraint] && ![$edge is_disabled_loop]} {
            incr enabled
        }
    }
    list $enabled $blocked
}

# Follow every path forward from an output pin. Gives the list of places
# where a constant stops it, each as {blocked pin, constant pin, value,
# origin}, or an empty list when some path reaches a register, a port or a
# cell without a stopped arc.
proc stopped_forward {output} {
    set queue [list $output]
    set seen [dict create [get_full_name $output] 1]
    set stops {}
    while {[llength $queue]} {
        set queue [lassign $queue pin]
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        if {[llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
            return {}
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set outputs [get_pins -of_objects $cell -filter "direction == output"]
            set passed 0
            foreach out $outputs {
                lassign [enabled_edges $load $out] enabled blocked
                if {$enabled} {
                    incr passed
                    if {![dict exists $seen [get_full_name $out]]} {
                        dict set seen [get_full_name $out] 1
                        lappend queue $out
                    }
                } elseif {$blocked} {
                    foreach side [get_pins -of_objects $cell -filter "direction == input"] {
                        set value [logic_value $side]
                        if {$value ne "X"} {
                            lappend stops [list $load $side $value [constant_origin $side]]
                            break
                        }
                    }
                    incr passed
                }
            }
            # a register, an SRAM or a cell with no arc from this pin
            if {!$passed} {
                return {}
            }
        }
        if {[dict size $seen] > 2000} {
            return {}
        }
    }
    return $stops
}

proc untimed_cause {pin output} {
    set value [logic_value $pin]
    if {$value ne "X"} {
        return [list case "constant $value from [constant_origin $pin]"]
    }
    set arrivals [lmap property {arrival_min_rise arrival_min_fall} {get_property $pin $property}]
    if {![finite [lindex $arrivals 0]] && ![finite [lindex $arrivals 1]]} {
        return [list unexplained "no arrival"]
    }
    lassign [enabled_edges $pin $output] enabled blocked
    if {!$enabled} {
        set arcs [llength [timing_edges $pin $output]]
        return [list unexplained [expr {$arcs ? "arcs to [get_property $output lib_pin_name] disabled" \
            : "no arc to [get_property $output lib_pin_name] in the library"}]]
    }
    set stops [stopped_forward $output]
    if {![llength $stops]} {
        return [list unexplained "a path from [get_full_name $output] runs on unstopped"]
    }
    set origins [lsort -unique [lmap stop $stops {lindex $stop 3}]]
    lassign [lindex $stops 0] load side value
    list case [format "held off at %s (%s), %s = %s, from %s" [get_full_name $load] \
        [get_property [get_cells -of_objects $load] ref_name] [get_property $side lib_pin_name] $value [join $origins ", "]]
}

# XOR AND XNOR CELLS
set masters [lsort -unique [lmap inst [get_cells -hierarchical -filter "ref_name =~ X*OR2*" *] {get_property $inst ref_name}]]
set masters [lsearch -all -inline -regexp $masters {^XN?OR2}]
if {![llength $masters]} {
    stop "no XOR or XNOR cells in the netlist"
}

set untimed_out [open $reports/$level.untimed.tsv w]
puts $untimed_out "instance\tmaster\tinput\tcause"
set rows [open $reports/$level.rows w]
set unexplained 0
set held {}
foreach master $masters {
    set instances [get_cells -hierarchical -filter "ref_name == $master" *]
    set timed 0
    set both 0
    set untimed 0
    set explained 0
    set worst INF
    set worst_pin -
    foreach inst $instances {
        set output [get_pins -of_objects $inst -filter "direction == output"]
        if {[llength $output] != 1} {
            stop "$master has [llength $output] outputs"
        }
        set inputs [get_pins -of_objects $inst -filter "direction == input"]
        set timed_inputs 0
        set causes {}
        foreach pin $inputs {
            set slack [get_property $pin slack_min]
            if {[finite $slack]} {
                incr timed_inputs
                if {$worst eq "INF" || $slack < $worst} {
                    set worst $slack
                    set worst_pin [get_full_name $pin]
                }
                continue
            }
            lassign [untimed_cause $pin $output] kind cause
            lappend causes $kind
            if {$kind eq "unexplained"} {
                incr unexplained
            } else {
                foreach {-> port} [regexp -all -inline {port (\S+)} $cause] {
                    dict lappend held $port $pin
                }
            }
            puts $untimed_out "[get_full_name $inst]\t$master\t[get_property $pin lib_pin_name]\t$kind: $cause"
        }
        if {$timed_inputs} {
            incr timed
        } else {
            incr untimed
            if {"unexplained" ni $causes} {
                incr explained
            }
        }
        if {$timed_inputs == [llength $inputs]} {
            incr both
        }
    }
    set worst_text [expr {$worst eq "INF" ? "-" : [format %.1f $worst]}]
    puts $rows [join [list $level $mode $corner $master [llength $instances] $timed $both $untimed $explained \
        [expr {$untimed - $explained}] $worst_text $worst_pin] "\t"]
    note [format "XOR %s %s %s %s: %d instances, %d hold-timed through an input (%d through both), %d untimed (%d held off by a constant), worst hold %s ps at %s" \
        $level $mode $corner $master [llength $instances] $timed $both $untimed $explained $worst_text $worst_pin]
}
close $untimed_out

# CONFIRMATION
# The case analysis of each input port that holds inputs off is lifted in
# turn, and every input that it holds off must then be timed. An input held
# off by two ports at once would fail here too, and needs a look of its own.
set lifted [open $reports/$level.lifted.rows w]
dict for {port pins} $held {
    set object [get_ports -quiet $port]
    set value [expr {[llength $object] ? [sta::pin_case_logic_value [sta::get_port_pin $object]] : "X"}]
    if {$value eq "X"} {
        note "CONFIRM $level $mode $corner: $port holds inputs off without a case analysis of its own"
        incr unexplained
        continue
    }
    unset_case_analysis $object
    set now_timed 0
    foreach pin $pins {
        if {[finite [get_property $pin slack_min]]} {
            incr now_timed
        }
    }
    set_case_analysis $value $object
    incr unexplained [expr {[llength $pins] - $now_timed}]
    note "CONFIRM $level $mode $corner: with the case analysis of $port ($value) lifted, $now_timed of [llength $pins] held-off inputs are hold-timed"
    puts $lifted [join [list $level $mode $corner $port $value [llength $pins] $now_timed] "\t"]
}
close $rows
close $lifted

# VERDICT
if {$unexplained} {
    stop "$unexplained XOR or XNOR inputs without a timed hold path and no constant that holds them off"
}
puts "PASS $level $mode $corner"
