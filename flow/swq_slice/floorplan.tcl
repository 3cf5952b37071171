source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/swq_slice/settings.tcl

read_kit
read_verilog $results/1_synth.v
link_design $design
read_constraints

# MACROS BY ROLE
set block [ord::get_db_block]
foreach {role pattern} $macro_roles {
    set found [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $pattern]
    if {[llength $found] != 1} {
        error "macro role $role matches [llength $found] instances ($pattern)"
    }
    set macro($role) [lindex $found 0]
}

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}
lassign [macro_size $macro(bank0_low)] store_width store_height
lassign [macro_size $macro(pid_table)] table_width table_height

# OUTLINE
# The long side grows from its first value only when the cells need more room
# than the target utilization leaves them.
# The scan swap to come is counted in.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive vt]} {
        set master [[ord::get_db] findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
}
set height [snap_up $slice_height $row_height]
set macro_keepout [expr {2 * ($store_width + $macro_halo) * $height \
    + (2 * $store_width + 2 * $macro_halo) * ($store_height + $macro_halo) \
    + ($table_width + 2 * $macro_halo) * ($table_height + 2 * $macro_halo)}]
set width [expr {max($slice_width, ($cell_area / $target_utilization + $macro_keepout) / $height)}]
set width [snap_up $width [expr {$track_grid * 3}]]
# Two rows along the pin edge stay out of the core, so that the grid's M5
# straps stop short of the M5 pins.
set pin_margin [expr {2 * $row_height}]
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 $pin_margin $width $height" -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_layers
puts "OUTLINE $width x $height um, cells [format %.0f $cell_area] um2"

# STORE BANKS
# Bank 0 stands at the west end with its pins turned east, bank 1 at the east
# end with its pins facing west. Each pair is stacked against the north edge,
# on the M4 pitch so that the macro pins meet the tracks. A halo against the
# die edge would keep no cell away from anything. The high half's lowest pin
# lies 48 nm above its edge, so the halves stand a few M4 pitches apart, or
# the router cannot reach that pin without touching the low half.
set m4_pitch 0.048
set bank_y [snap_down [expr {$height - 2 * $store_height - $bank_gap}] $m4_pitch]
set high_y [expr {$bank_y + $store_height + $bank_gap}]
set bank1_x [snap_down [expr {$width - $store_width}] $track_grid]
place_macro -macro_name $macro(bank0_low) -location [list 0 $bank_y] -orientation MY -exact
place_macro -macro_name $macro(bank0_high) -location [list 0 $high_y] -orientation MY -exact
place_macro -macro_name $macro(bank1_low) -location [list $bank1_x $bank_y] -orientation R0 -exact
place_macro -macro_name $macro(bank1_high) -location [list $bank1_x $high_y] -orientation R0 -exact

# STAGING PAIR
# Back to back in the middle of the north edge: the low half faces west and
# the high half east, into the pockets on either side.
set middle [snap [expr {$width / 2}] $track_grid]
set stage_y [snap_down [expr {$height - $store_height}] $m4_pitch]
place_macro -macro_name $macro(stage_low) -location [list [expr {$middle - $store_width}] $stage_y] -orientation R0 -exact
place_macro -macro_name $macro(stage_high) -location [list $middle $stage_y] -orientation MY -exact

# PROCESS-ID TABLE
# In the west pocket at the foot of the staging pair, above the admission
# logic and the submission pins, with its pins turned east.
set table_x [snap [expr {$store_width + 3 * $macro_halo}] $track_grid]
set table_y $stage_y
place_macro -macro_name $macro(pid_table) -location [list $table_x $table_y] -orientation MY -exact

# PINS
# The pins span the band between the banks' halos. The scan pins go first,
# one pair in each quarter of the band, where the chain that covers that part
# of the slice begins and ends.
set pin_start [expr {$store_width + $macro_halo}]
set pin_end [expr {$bank1_x - $macro_halo}]
set reserved {}
set strip [expr {($pin_end - $pin_start) / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set foot [snap [expr {$pin_start + ($chain + 0.5) * $strip}] $track_grid]
    place_pin -pin_name "scan_in\[$chain\]" -layer M3 -location [list [expr {$foot - 0.504}] 0] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer M3 -location [list [expr {$foot + 0.504}] 0] -force_to_die_boundary
    lappend reserved [expr {$foot - 0.504}] [expr {$foot + 0.504}]
}
set placed [place_edge_pins $pin_groups south $pin_start $pin_end $pin_layers $reserved]
set left [unplaced_ports]
if {[llength $left]} {
    error "ports in no pin group: $left"
}
puts "PINS $placed on the south edge from $pin_start to $pin_end um"

# TAPS
# Rows are cut at the halos, so no cell stands in them.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# SCAN FLOPS
swap_scan_flops scan_en

save_stage 2_floorplan
