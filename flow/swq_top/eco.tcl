source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/swq_top/settings.tcl

load_stage 9_route slow_fast 1
set block [ord::get_db_block]

# ROUTED PARASITICS
set rules $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
write_spef $results/9_eco_before.spef
read_spef -corner slow $results/9_eco_before.spef
read_spef -corner fast $results/9_eco_before.spef

# SLEW MISSES
# The spine's trunks are kept from the repairs, and a few of their routed
# segments zigzag between M4 and M5 enough to miss the slew limit. Each load
# pin that misses gets a buffer halfway between it and its driver, and the
# buffered nets alone are routed again.
proc slew_misses {} {
    with_output_to_variable text {report_check_types -max_slew -violators -digits 2}
    set misses {}
    set inside 0
    foreach line [split $text "\n"] {
        if {[string match "max slew*" $line]} {
            set inside 1
        } elseif {[regexp {^max } $line]} {
            set inside 0
        } elseif {$inside && [regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin slack]} {
            lappend misses $pin
        }
    }
    return $misses
}

proc pin_location {iterm} {
    if {[$iterm getTypeName] eq "dbBTerm"} {
        set box [$iterm getBBox]
        return [list [expr {double([$box xMin] + [$box xMax]) / 2 / [dbu]}] \
            [expr {double([$box yMin] + [$box yMax]) / 2 / [dbu]}]]
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {double($x) / [dbu]}] [expr {double($y) / [dbu]}]
}

# The limit is taken 6% tighter here: sign-off's own extraction read up to
# 4 ps more than the flow's on the segments that this stage had left at the
# limit (run 21).
set_max_transition 300 [current_design]
set misses [slew_misses]
puts "ECO [llength $misses] pins over the slew limit after routing"

# Names in the database escape their brackets, the timer's do not. A name
# without a hierarchy separator is an output port.
proc find_iterm {block name} {
    set split [string last / $name]
    if {$split < 0} {
        return [$block findBTerm $name]
    }
    set inst_name [string range $name 0 [expr {$split - 1}]]
    set pin_name [string range $name [expr {$split + 1}] end]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
        return NULL
    }
    $inst findITerm $pin_name
}

set by_net [dict create]
foreach name $misses {
    set iterm [find_iterm $block $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "no pin $name in the database"
    }
    dict lappend by_net [[$iterm getNet] getName] $iterm
}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}

remove_fillers
global_route -start_incremental
dict for {net_name loads} $by_net {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        error "net $net_name has no driver in the database"
    }
    lassign [pin_location $driver] driver_x driver_y
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
        lassign [pin_location $load] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {($driver_x + $sum_x / [llength $loads]) / 2.0}]
    set y [expr {($driver_y + $sum_y / [llength $loads]) / 2.0}]
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
        [$iterm getInst] setDoNotTouch 0
    }
    insert_buffer -buffer_cell $eco_buffer_cell -load_pins $loads -location [list $x $y] \
        -buffer_name eco_slew -net_name eco_slew_net
}
puts "ECO [dict size $by_net] buffers for slew"

# HOLD UNDER TEST CLOCKING
# The first stages of the reset synchronisers can still miss hold by a few
# ps in shift and capture once the wires are extracted. Only ends that miss
# are padded: a margin of 3 ps padded some 650 ends that met.
set ::MODE flow_test
read_sdc $::env(SDC_FILE)
unset_path_exceptions -hold -from [get_ports {core_rst_n ring_rst_n tap_trst_n}]
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin 1

# The reset synchronisers' first stages take a delay cell where they keep
# under 5 ps: timed flat with the slices, where the port budgets count from
# the mean of all registers, core_rst_n missed by 3 ps at FF.
foreach pin [get_pins {*_reset_sync.g_stage*.u_flop/D *_rst_sync.g_stage*.u_flop/D}] {
    if {![string match {*stage\[0\]*} [get_full_name $pin]]} continue
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < 5.0} {
        set iterm [find_iterm $block [get_full_name $pin]]
        insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins [list $iterm] -buffer_name eco_reset_hold \
            -net_name eco_reset_hold_net
        puts "ECO delay cell on [get_full_name $pin], hold slack [format %.1f $slack] ps"
    }
}
set_dont_use [get_lib_cells $hold_cells]
read_constraints
unset_input_delay -clock core_clk [get_ports {core_rst_n ring_rst_n tap_trst_n}]
read_spef -corner slow $results/9_eco_before.spef
read_spef -corner fast $results/9_eco_before.spef

# The new cells, and every net that one of them touches.
set new_cells {}
set touched [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend new_cells $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
}
puts "ECO [llength $new_cells] new cells on [dict size $touched] nets"

# LEGALIZE
# Only the new buffers move: every other cell is locked meanwhile.
set moving [dict create]
foreach buffer $new_cells {
    dict set moving [$buffer getName] 1
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTE THE TOUCHED NETS
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $reports/9_eco.drc.rpt -verbose 1
filler_placement $eco_fill_cells
global_connect
set markers [detailed_route_num_drvs]
puts "ROUTE $markers violations left by the router after the ECO"

# CHECK
extract_parasitics -ext_model_file $rules
write_spef $results/9_eco_after.spef
read_spef -corner slow $results/9_eco_after.spef
read_spef -corner fast $results/9_eco_after.spef
set left [slew_misses]
puts "ECO [llength $left] pins over the slew limit after the ECO"
report_tree_stage 9_eco
save_stage 9_eco
