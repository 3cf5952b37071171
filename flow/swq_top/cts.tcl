source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/swq_top/settings.tcl

load_stage 5_place slow_fast
set_dont_use $::env(DONT_USE)

# PORT BUFFERS
# Kept from the repairs from here on. In run 31 the setup repair after the
# tree took out the buffer of ring_rst_n, which left the port driving the
# reset mux and a delay cell directly.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
}
puts "PORT BUFFERS $kept kept from the repairs"
bar_slvt

# CLOCK TREE
# The tree serves the top's own registers, and the ring and TAP clocks get
# trees of their own. The slices' clock pins get chains of their own once it
# stands.
source $::env(FLOW_DIR)/swq_top/slice_clocks.tcl
set slices [concat $north_row $south_row]
take_slice_clocks_off $slices
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_cells \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $clock_max_skew
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# SLICE CLOCK PINS
set slice_view [lsearch -inline -glob $::env(MACRO_LIBS) *${slice_master}*]
build_slice_clocks $slices $slice_view $slice_clock_cell $slice_clock_step $slice_clock_pad_cell \
    $register_tree_delay_cell $slice_clock_tolerance

# CLOCK TRUNKS
# Every net of the trees that reaches no clock pin of a register or slice.
source $::env(NET_LAYERS_HOOK)
set block [ord::get_db_block]
set trunks {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            set leaf 1
        }
    }
    if {!$leaf} {
        lappend trunks $net
    }
}
keep_nets_on_layers $trunks $clock_trunk_layers
puts "CLOCK [llength $trunks] nets of the trees above the leaves on $clock_trunk_layers"

# CONSTRAINTS WITH THE TREE
# Read again, since the port budgets count from the tree as it now stands.
read_constraints
estimate_parasitics -placement

# REPAIR AND LEGALIZE
repair_after_tree $hold_margin $hold_cells

# TEST CLOCKING
# In shift and capture the test clock muxes hand the ring and TAP registers
# to core_clk about 75 ps after the core's own registers, so their inputs
# need hold under test clocking as well. The resets are plain inputs of the
# test clock there, so the functional mode's hold exception on them goes,
# and their test-mode input delays go again once the flow's constraints are
# back, which time them by their bound alone.
set ::MODE flow_test
read_sdc $::env(SDC_FILE)
unset_path_exceptions -hold -from [get_ports {core_rst_n ring_rst_n tap_trst_n}]
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells $hold_cells]
read_constraints
unset_input_delay -clock core_clk [get_ports {core_rst_n ring_rst_n tap_trst_n}]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tree_stage 6_cts
report_slice_clocks $slices $reports/6_cts.slice_clock.rpt
save_stage 6_cts
