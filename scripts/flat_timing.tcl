set view $::env(TIMING_VIEW)       ;# flat, top (alone, with the slice's views) or slice (alone)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set reports $::env(TIMING_REPORTS)
set slice_count 8
file mkdir $reports
set report $reports/$view.rpt
file delete -force $report $reports/$view.figures $reports/$view.boundary.tsv
if {$view eq "flat"} {
    file delete -force $reports/design.rows $reports/boundary.rows $reports/clock.rows $reports/clock_slices.rows \
        $reports/flat.clock.tsv
}

proc stop {reason} {
    puts "FAIL $::view $::mode $::corner: $reason"
    exit 1
}

proc note {text} {
    puts $text
    set out [open $::report a]
    puts $out $text
    close $out
}

# INPUTS
switch $view {
    flat {
        set inputs [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(TOP_SDC) $::env(SLICE_NETLIST) $::env(SLICE_SPEF)]
    }
    top {
        set inputs [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(TOP_SDC) $::env(SLICE_VIEW)]
    }
    slice {
        set inputs [list $::env(SLICE_NETLIST) $::env(SLICE_SPEF) $::env(SLICE_SDC)]
    }
    default {
        stop "unknown view"
    }
}
if {![llength $::env(CORNER_LIBS)]} {
    stop "no libraries for the corner"
}
foreach file [concat $inputs $::env(CORNER_LIBS)] {
    if {![file isfile $file] || [file size $file] == 0} {
        stop "missing input $file"
    }
}

# LIBRARIES AND NETLISTS
foreach lib $::env(CORNER_LIBS) {
    read_liberty $lib
}
if {$view eq "top"} {
    read_liberty $::env(SLICE_VIEW)
} else {
    read_verilog $::env(SLICE_NETLIST)
}
if {$view eq "slice"} {
    set design swq_slice
} else {
    set design swq_top
    read_verilog $::env(TOP_NETLIST)
}
if {[catch {link_design $design} linked] || !$linked} {
    stop "the netlists do not link: $linked"
}

# LINK CHECK
# Each slice copy must be the slice's netlist or its timing view, and a cell
# that no library times may stand only where it has no pins at all (fill,
# decap and taps).
set slices [get_cells -quiet -filter "ref_name == swq_slice" *]
if {$view ne "slice" && [llength $slices] != $slice_count} {
    stop "[llength $slices] slice copies in the top's netlist, not $slice_count"
}
foreach slice $slices {
    if {($view eq "flat" && ![get_property $slice is_hierarchical]) || ($view eq "top" && [$slice liberty_cell] eq "NULL")} {
        stop "[get_full_name $slice] is not linked to the slice"
    }
}
set empty_cells {}
foreach inst [get_cells -hier *] {
    if {[get_property $inst is_hierarchical] || [$inst liberty_cell] ne "NULL"} continue
    set cell [get_property $inst ref_name]
    if {![dict exists $empty_cells $cell]} {
        dict set empty_cells $cell [llength [get_pins -of_objects $inst]]
    }
}
dict for {cell pins} $empty_cells {
    if {$pins} {
        stop "$cell has pins but no timing view"
    }
}
set copies [expr {[llength $slices] ? "with [llength $slices] slice copies" : "alone"}]
note "LINK $view $mode $corner: $design $copies, [dict size $empty_cells] cell types without pins or timing view"

# PARASITICS
if {$view eq "slice"} {
    set parasitics [list $::env(SLICE_SPEF) {}]
} else {
    set parasitics [list $::env(TOP_SPEF) {}]
}
if {$view eq "flat"} {
    foreach slice $slices {
        lappend parasitics $::env(SLICE_SPEF) [get_full_name $slice]
    }
}
foreach {file path} $parasitics {
    set where [expr {$path eq "" ? {} : [list -path $path]}]
    if {[catch {read_spef {*}$where $file} error]} {
        stop "parasitics $file $path: $error"
    }
}

# ANNOTATION CHECK
# A driver without parasitics passes only when its net reaches no load,
# since the extraction writes nothing for the free outputs of adders and
# for buffers whose output was left open.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    stop "unreadable annotation report: [string range $text 0 200]"
}
set listed 0
set open_drivers 0
set missing {}
foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    incr listed
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
    set loads 0
    if {[llength $net] && $net ne "NULL"} {
        set connected [$net connected_pin_iterator]
        while {[$connected has_next]} {
            if {[[$connected next] is_load]} {
                incr loads
            }
        }
        $connected finish
    }
    if {[llength $pin] && !$loads} {
        incr open_drivers
    } else {
        lappend missing $name
    }
}
if {$listed != $unannotated + $partial} {
    stop "annotation report lists $listed drivers against $unannotated unannotated and $partial partial"
}
set drivers [llength [get_pins -hier -filter "direction == output" *]]
note [format "ANNOTATION %s %s %s: %d of %d drivers annotated, %d without a load, %d missing, %d partial" \
    $view $mode $corner [expr {$drivers - $unannotated - $partial}] $drivers $open_drivers [llength $missing] $partial]
if {[llength $missing] || $partial} {
    stop "parasitics missing on [expr {[llength $missing] + $partial}] driven nets, such as [lrange $missing 0 4]"
}

# CONSTRAINTS
# Read after the parasitics, since the port budgets count from the
# registers' mean clock arrival.
set ::MODE $mode
set ::clock_tree_built 1
set constraints [expr {$view eq "slice" ? $::env(SLICE_SDC) : $::env(TOP_SDC)}]
if {[catch {read_sdc $constraints} error]} {
    stop "constraints: $error"
}
set_propagated_clock [all_clocks]

# The slice's constraints give its SRAMs twice the derate of other cells,
# since the SRAMs have one view for every corner. The top's constraints
# do not name them, so the flat design takes the same derate here.
if {$view eq "flat"} {
    set srams [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
    set_timing_derate -cell_delay -early 0.90 $srams
    set_timing_derate -cell_delay -late 1.10 $srams
}

# CLOCK INSERTION
# Insertion delay as the layout targets count it: the arrival at a clock pin
# at its active edge, midway between early and late, less the time of that
# edge. Lockup latches and clock gates are no registers here, and the SRAMs
# are counted apart. Of a pin's two transitions, the one that the clock's
# rising edge drives is the earlier, since rise and fall delays through the
# tree differ by far less than half a period.
proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e6}
}

proc insertion_group {pin} {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        return srams
    }
    if {[regexp {^(u_slice_\d+)/} [get_full_name $pin] -> slice]} {
        return $slice
    }
    return top
}

proc insertion_row {group values} {
    if {![llength $values]} {
        stop "no core_clk sinks in the group $group"
    }
    set sorted [lsort -real -index 0 $values]
    lassign [lindex $sorted 0] low low_pin
    lassign [lindex $sorted end] high high_pin
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + [lindex $value 0]}]
    }
    list $::mode $::corner $group [llength $values] [format %.1f $low] [format %.1f $high] \
        [format %.1f [expr {$sum / [llength $values]}]] [format %.1f [expr {$high - $low}]] $low_pin $high_pin
}

if {$view eq "flat"} {
    set unclocked {}
    foreach pin [all_registers -clock_pins] {
        set arrivals [lmap property {arrival_max_rise arrival_max_fall} {get_property $pin $property}]
        if {![llength [get_property $pin clocks]] || ![finite [lindex $arrivals 0]] || ![finite [lindex $arrivals 1]]} {
            lappend unclocked [get_full_name $pin]
        }
    }
    if {[llength $unclocked]} {
        stop "[llength $unclocked] register clock pins without a clock arrival, such as [lrange $unclocked 0 4]"
    }

    set clock [get_clocks core_clk]
    set half_period [expr {[get_property $clock period] / 2.0}]
    set sinks [open $reports/flat.clock.tsv w]
    puts $sinks "pin\tgroup\tedge\tclocks\tinsertion"
    set insertion {}
    set other_clocks 0
    foreach edge {rise fall} {
        foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
            set name [get_full_name $pin]
            set group [insertion_group $pin]
            set clocks [lsort [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]]
            if {"core_clk" ni $clocks} {
                # behind a test clock mux
                incr other_clocks
                puts $sinks "$name\t$group\t$edge\t[join $clocks ,]\t-"
                continue
            }
            if {[llength $clocks] > 1} {
                stop "$name takes [join $clocks {, }], so its core_clk arrival is not its own"
            }
            set transitions {}
            foreach transition {rise fall} {
                set late [get_property $pin arrival_max_$transition]
                set early [get_property $pin arrival_min_$transition]
                if {![finite $early] || ![finite $late]} {
                    stop "no $transition arrival of core_clk at $name"
                }
                lappend transitions [list [expr {($early + $late) / 2.0}] $transition]
            }
            set transitions [lsort -real -index 0 $transitions]
            if {$edge eq "rise"} {
                set arrival [lindex $transitions 0 0]
            } else {
                set arrival [expr {[lindex $transitions 1 0] - $half_period}]
            }
            dict lappend insertion $group [list $arrival $name]
            puts $sinks [format "%s\t%s\t%s\tcore_clk\t%.1f" $name $group $edge $arrival]
        }
    }
    close $sinks

    set slice_groups [lsort -dictionary [lsearch -all -inline -glob [dict keys $insertion] u_slice_*]]
    if {[llength $slice_groups] != $slice_count} {
        stop "core_clk reaches registers in [llength $slice_groups] slice copies, not $slice_count"
    }
    foreach group {top srams} {
        if {![dict exists $insertion $group]} {
            stop "no core_clk sinks in the group $group"
        }
    }
    set slice_values [concat {*}[lmap group $slice_groups {dict get $insertion $group}]]
    set registers [concat [dict get $insertion top] $slice_values]
    set all [concat $registers [dict get $insertion srams]]
    set rows [open $reports/clock.rows w]
    foreach {group values} [list all $all registers $registers top [dict get $insertion top] slices $slice_values \
            srams [dict get $insertion srams]] {
        puts $rows [join [insertion_row $group $values] "\t"]
    }
    close $rows
    set rows [open $reports/clock_slices.rows w]
    foreach group $slice_groups {
        puts $rows [join [insertion_row $group [dict get $insertion $group]] "\t"]
    }
    close $rows
    note [format "CLOCK flat %s %s: %d core_clk sinks (%d SRAM clock pins), %d registers on other clocks" \
        $mode $corner [llength $all] [llength [dict get $insertion srams]] $other_clocks]
}

# FIGURES
proc slack_value {value what} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        stop "no slack for $what ($value)"
    }
    return $value
}

# The worst path of one side as {slack startpoint endpoint}
proc worst_path {side args} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    list [slack_value [get_property $end slack] "$side paths $args"] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]
}

proc failing_endpoints {side} {
    set failing {}
    foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
        if {[get_property $end slack] < 0} {
            dict set failing [get_full_name [get_property $end endpoint]] 1
        }
    }
    dict size $failing
}

proc record {key check worst} {
    if {![llength $worst]} {
        stop "no $check path [string map {_ " "} $key]"
    }
    dict set ::figures $key $check $worst
    note [format "%s %s %s %s %s: worst %.1f ps, %s -> %s" [string toupper $check] [string map {all design _ " "} $key] \
        $::view $::mode $::corner {*}[lrange $worst 0 2]]
}

set figures {}
foreach {check side} {setup max hold min} {
    set worst [worst_path $side]
    record all $check [concat $worst [failing_endpoints $side]]
    report_checks -path_delay $side -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
    if {[lindex $worst 0] < 0} {
        report_checks -path_delay $side -slack_max 0 -group_path_count 1000 -format end -digits 1 >> $report
    }
}

# Port paths on their own, since in the flat design the mean clock arrival
# that the port budgets count from takes in the slices' registers.
if {$view ne "slice"} {
    set inputs [all_inputs -no_clocks]
    set outputs [all_outputs]
    foreach {check side} {setup max hold min} {
        set worst [worst_path $side -from $inputs]
        set output_worst [worst_path $side -to $outputs]
        if {![llength $worst] || ([llength $output_worst] && [lindex $output_worst 0] < [lindex $worst 0])} {
            set worst $output_worst
        }
        record at_ports $check $worst
    }
}

# Paths that start and end in one slice copy
if {$view ne "top"} {
    set registers [all_registers -cells]
    set names [lmap register $registers {get_full_name $register}]
    set groups [expr {$view eq "slice" ? [list $registers] : {}}]
    foreach slice $slices {
        lappend groups [lmap index [lsearch -all -glob $names [get_full_name $slice]/*] {lindex $registers $index}]
    }
    foreach {check side} {setup max hold min} {
        set worst {}
        foreach own $groups {
            set path [worst_path $side -from $own -to $own]
            if {[llength $path] && (![llength $worst] || [lindex $path 0] < [lindex $worst 0])} {
                set worst $path
            }
        }
        record in_a_slice $check $worst
    }
}

# SLICE BOUNDARY
# Slack through each pin of each slice copy but its clock. In the flat
# design a pin is hierarchical, and its slack is the worst over the loads
# that only it reaches: the slice's own loads of an input, and the top's
# loads of an output together with those of any slice that it feeds.
proc inside_loads {pin} {
    set net [[$pin term] net]
    if {$net eq "NULL"} {
        return {}
    }
    get_pins -quiet -of_objects $net -filter "direction == input"
}

proc boundary_loads {pin} {
    if {![get_property $pin is_hierarchical]} {
        return [list $pin]
    }
    if {[get_property $pin direction] eq "input"} {
        return [inside_loads $pin]
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
        return {}
    }
    set loads [get_ports -quiet -of_objects $net]
    foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other direction] ne "input"} continue
        if {[get_property $other is_hierarchical]} {
            lappend loads {*}[inside_loads $other]
        } else {
            lappend loads $other
        }
    }
    return $loads
}

proc boundary_slack {loads side} {
    set worst INF
    foreach load $loads {
        set slack [get_property $load slack_$side]
        if {[string is double -strict $slack] && ($worst eq "INF" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

if {$view ne "slice"} {
    set boundary [open $reports/$view.boundary.tsv w]
    puts $boundary "pin\tdirection\tsetup\thold"
    set crossing {}
    foreach slice $slices {
        foreach pin [get_pins -of_objects $slice] {
            if {[get_property $pin lib_pin_name] eq "core_clk"} continue
            set direction [expr {[get_property $pin direction] eq "input" ? "top_to_slice" : "slice_to_top"}]
            set loads [boundary_loads $pin]
            set row [list [get_full_name $pin] $direction]
            foreach {check side} {setup max hold min} {
                set slack [boundary_slack $loads $side]
                lappend row [expr {$slack eq "INF" ? "-" : [format %.1f $slack]}]
                if {$slack ne "INF" && (![dict exists $crossing $direction $check]
                        || $slack < [lindex [dict get $crossing $direction $check] 0])} {
                    dict set crossing $direction $check [list $slack $pin]
                }
            }
            puts $boundary [join $row "\t"]
        }
    }
    close $boundary

    foreach direction {top_to_slice slice_to_top} {
        foreach {check side} {setup max hold min} {
            if {![dict exists $crossing $direction $check]} {
                stop "no $check path [string map {_ " "} $direction]"
            }
            lassign [dict get $crossing $direction $check] slack pin
            set through [expr {[get_property $pin is_hierarchical] || $direction eq "slice_to_top" ? "-through" : "-to"}]
            lassign [worst_path $side $through $pin] -> start end
            if {$end eq ""} {
                stop "no $check path through [get_full_name $pin], whose slack is $slack"
            }
            record $direction $check [list $slack $start $end [get_full_name $pin]]
            report_checks -path_delay $side $through $pin -fields {slew cap fanout} -digits 1 >> $report
        }
    }
}

set out [open $reports/$view.figures w]
puts $out $figures
close $out

# The levels alone are timed for the comparison only, and sign-off judges
# them.
if {$view ne "flat"} {
    puts "DONE $view $mode $corner"
    exit 0
}

# AGAINST THE LEVELS ALONE
# The sessions of the top and the slice alone in the same mode and corner
# run first. Each slice pin is compared with itself, and a positive
# difference is slack that the slice's views promise and the flat design
# does not have.
foreach file {top.figures top.boundary.tsv slice.figures} {
    if {![file isfile $reports/$file]} {
        stop "no figures of a level alone ($reports/$file)"
    }
}
proc read_lines {file} {
    set in [open $file]
    set lines [lrange [split [string trim [read $in]] "\n"] 1 end]
    close $in
    return $lines
}
set in [open $reports/top.figures]
set alone [read $in]
close $in
set in [open $reports/slice.figures]
dict set alone in_a_slice [dict get [read $in] in_a_slice]
close $in
set top_pins {}
foreach line [read_lines $reports/top.boundary.tsv] {
    lassign [split $line "\t"] pin direction setup hold
    dict set top_pins $pin [dict create setup $setup hold $hold]
}

set rows [open $reports/design.rows w]
foreach key {all at_ports in_a_slice} {
    foreach check {setup hold} {
        lassign [dict get $figures $key $check] slack start end failing
        lassign [dict get $alone $key $check] alone_slack -> -> alone_failing
        set scope [expr {$key eq "all" ? "" : ", [string map {_ " "} $key]"}]
        puts $rows [join [list $mode $corner $check$scope [format %.1f $slack] [expr {$key eq "all" ? $failing : "-"}] \
            [format %.1f $alone_slack] [expr {$key eq "all" ? $alone_failing : "-"}] "$start -> $end"] "\t"]
    }
}
close $rows

set flat_pins [read_lines $reports/flat.boundary.tsv]
set rows [open $reports/boundary.rows w]
foreach direction {top_to_slice slice_to_top} {
    foreach check {setup hold} {
        set widest -1e9
        set narrowest 1e9
        set widest_pin -
        foreach line $flat_pins {
            lassign [split $line "\t"] pin pin_direction setup hold
            if {$pin_direction ne $direction || ![dict exists $top_pins $pin]} continue
            set flat_slack [set $check]
            set top_slack [dict get $top_pins $pin $check]
            if {$flat_slack eq "-" || $top_slack eq "-"} continue
            set gap [expr {$top_slack - $flat_slack}]
            if {$gap > $widest} {
                set widest $gap
                set widest_pin $pin
            }
            set narrowest [expr {min($narrowest, $gap)}]
        }
        if {$widest_pin eq "-"} {
            stop "no slice pin timed both flat and alone for $check [string map {_ " "} $direction]"
        }
        lassign [dict get $figures $direction $check] slack start end pin
        set top_worst [lindex [dict get $alone $direction $check] 0]
        set top_at_pin [expr {[dict exists $top_pins $pin] ? [dict get $top_pins $pin $check] : "-"}]
        puts $rows [join [list $mode $corner $check [string map {_ " "} $direction] [format %.1f $slack] \
            [format %.1f $top_worst] $top_at_pin [format "%+.1f to %+.1f" $narrowest $widest] $widest_pin \
            "$start -> $end"] "\t"]
    }
}
close $rows

# VERDICT
set misses {}
foreach check {setup hold} {
    lassign [dict get $figures all $check] slack -> -> failing
    if {$slack < 0} {
        lappend misses [format "%s %.1f ps, %d failing endpoint%s" $check $slack $failing [expr {$failing == 1 ? "" : "s"}]]
    }
}
if {[llength $misses]} {
    stop [join $misses ", "]
}
puts "PASS $view $mode $corner"
