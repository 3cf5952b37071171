set design $::env(DESIGN)
set results $::env(RESULTS)
set reports $results/reports
file mkdir $reports
set platform_dir $::env(PLATFORM_DIR)

# ASAP7 GRID
set site asap7sc7p5t
set row_height 0.270
set track_grid 0.144                ;# common pitch of M3 and M5

proc dbu {} {
    [ord::get_db_block] getDbUnitsPerMicron
}

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-6) * $grid}
}

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-6) * $grid}
}

# KIT
proc read_libraries {} {
    foreach lib [concat $::env(STD_LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
}

# From the clock tree on, setup is repaired at the slow corner and hold at
# the fast one, both in one session.
proc read_corner_libraries {} {
    define_corners slow fast
    foreach lib [concat $::env(STD_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::env(FAST_STD_LIBS) $::env(FAST_MACRO_LIBS)] {
        read_liberty -corner fast $lib
    }
}

proc read_kit {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(STD_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    read_libraries
}

# The platform prices clock wires at 51 ohm/um, while the clock is routed
# from M4 up: M5's values give the tree builder and the estimates the delays
# that the routed tree will have.
proc read_constraints {} {
    set ::MODE flow
    read_sdc $::env(SDC_FILE)
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
}

proc set_layers {} {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
        -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
}

# SLVT cells are kept for the setup repair of late paths, so that their
# share stays under its cap. Buffering and placement take RVT and LVT.
proc bar_slvt {} {
    set_dont_use [get_lib_cells *_ASAP7_75t_SL]
}

proc free_slvt {} {
    unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
    set_dont_use $::env(DONT_USE)
}

# Each stage starts from the database of the one before. Once the tree
# stands, the constraints are read with it, so that the port budgets count
# from the mean arrival at the registers.
proc load_stage {stage {corners slow} {tree_built 0}} {
    read_db $::results/$stage.odb
    if {$corners eq "slow"} {
        read_libraries
    } else {
        read_corner_libraries
    }
    set ::clock_tree_built $tree_built
    read_constraints
    set_layers
}

proc save_stage {stage} {
    write_db $::results/$stage.odb
    write_def $::results/$stage.def
    write_verilog $::results/$stage.v
}

proc report_stage {stage} {
    set file $::reports/$stage.timing.rpt
    report_checks -path_delay max -group_path_count 10 -fields {slew cap input fanout} -digits 1 > $file
    report_wns -digits 1 >> $file
    report_tns -digits 1 >> $file
    report_design_area >> $file
    puts "[string toupper $stage] wns [format %.1f [sta::worst_slack -max]] tns [format %.1f [sta::total_negative_slack -max]]"
}

# Cells by threshold voltage, taps and fill aside; SLVT must stay at most 32%.
proc report_threshold_mix {file} {
    array set count {R 0 L 0 SL 0}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set cell [[$inst getMaster] getName]
        if {[string match TAPCELL* $cell] || [string match FILL* $cell] || [string match DECAP* $cell]} continue
        if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> vt]} {
            incr count($vt)
            incr total
        }
    }
    set out [open $file w]
    foreach vt {R L SL} {
        puts $out [format "%-3s %7d %5.1f%%" $vt $count($vt) [expr {100.0 * $count($vt) / max($total, 1)}]]
    }
    close $out
    puts [format "THRESHOLDS RVT %d LVT %d SLVT %d (%.1f%% SLVT)" $count(R) $count(L) $count(SL) [expr {100.0 * $count(SL) / max($total, 1)}]]
}

# CLOCK TREE
# A clock pin's latency at one corner, midway between early and late.
proc clock_latency {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin] in corner $corner"
    }
    expr {($early + $late) / 2.0}
}

# Setup is repaired in the functional mode at the slow corner, and hold with
# scan_en free at the fast one, so that the shift paths through the scan muxes
# get hold buffers too. SLVT is offered to the setup repair alone, and the
# delay cells named in hold_cells to the hold repair alone.
proc repair_after_tree {hold_margin hold_cells} {
    set_case_analysis 0 [get_ports scan_en]
    free_slvt
    repair_timing -setup -skip_last_gasp
    bar_slvt
    unset_case_analysis [get_ports scan_en]
    if {[llength $hold_cells]} {
        unset_dont_use [get_lib_cells $hold_cells]
    }
    repair_timing -hold -hold_margin $hold_margin
    if {[llength $hold_cells]} {
        set_dont_use [get_lib_cells $hold_cells]
    }
}

# Setup at the slow corner in the functional mode and as the constraints
# stand, hold at the fast corner, the clock tree at both, and the cells.
proc report_tree_stage {stage} {
    set file $::reports/$stage.timing.rpt
    set_case_analysis 0 [get_ports scan_en]
    report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap input fanout} -digits 1 > $file
    set setup [worst_slack -max -corner slow]
    set setup_total [total_negative_slack -max -corner slow]
    unset_case_analysis [get_ports scan_en]
    set flow_setup [worst_slack -max -corner slow]
    report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew cap input fanout} -digits 1 >> $file
    set hold [worst_slack -min -corner fast]
    set hold_total [total_negative_slack -min -corner fast]
    foreach corner {slow fast} {
        report_clock_skew -corner $corner -digits 1 >> $file
        report_clock_latency -corner $corner -digits 1 >> $file
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/$stage.drv.rpt
    report_design_area >> $file
    puts [format "%s setup %.1f tns %.1f (with scan_en free %.1f) hold %.1f tns %.1f" [string toupper $stage] \
        $setup $setup_total $flow_setup $hold $hold_total]
    report_register_latency $stage
    report_threshold_mix $::reports/$stage.vt.rpt
    report_cell_count
}

# Insertion delay and skew over the registers of each clock, by the
# constraints' own helper. Clock gates are no sinks there, and the macros,
# which it counts, are left out here.
proc report_register_latency {stage} {
    set block [ord::get_db_block]
    foreach clock [all_clocks] {
        dict for {corner pins} [::clock_arrival::sinks [get_name $clock]] {
            set times {}
            dict for {pin time} $pins {
                if {![[[$block findInst [get_full_name [$pin instance]]] getMaster] isBlock]} {
                    lappend times $time
                }
            }
            set low [tcl::mathfunc::min {*}$times]
            set high [tcl::mathfunc::max {*}$times]
            puts [format "%s %s %s: %d registers, insertion %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
                [string toupper $stage] [get_name $clock] $corner [llength $times] $low $high \
                [expr {[::tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$high - $low}]]
        }
    }
}

# Cells and repeaters, taps, fill and decap aside.
proc report_cell_count {} {
    set cells 0
    set buffers 0
    set inverters 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILL|DECAP)} [$master getName]]} continue
        incr cells
        if {[string match BUF* [$master getName]]} {
            incr buffers
        } elseif {[string match INV* [$master getName]]} {
            incr inverters
        }
    }
    puts "CELLS $cells, of which $buffers buffers and $inverters inverters"
}
