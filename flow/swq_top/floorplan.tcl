source $::env(FLOW_DIR)/common/kit.tcl
source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/swq_top/settings.tcl

read_kit
read_verilog $results/1_synth.v
link_design $design
read_constraints

# SLICES
set block [ord::get_db_block]
set found {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        lappend found [$inst getName]
    }
}
if {[lsort $found] ne [lsort [concat $north_row $south_row]]} {
    error "slices in the netlist ([lsort $found]) differ from the rows"
}
set master [[ord::get_db] findMaster $slice_master]
set slice_width [expr {double([$master getWidth]) / [dbu]}]
set slice_height [expr {double([$master getHeight]) / [dbu]}]

# OUTLINE
# Column origins stand on the common M3 and M5 pitch and the rows on the row
# pitch, so the slices' pins meet the top's tracks.
set first_column [snap_up $west_cap $track_grid]
set column_pitch [snap_up [expr {$slice_width + $channel}] $track_grid]
set width [snap_up [expr {$first_column + 3 * $column_pitch + $slice_width + $east_cap}] [expr {3 * $track_grid}]]
set height [snap_up [expr {2 * $slice_height + $spine_height}] $row_height]
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site $site
source $platform_dir/openRoad/make_tracks.tcl
set_layers
puts "OUTLINE $width x $height um, columns every $column_pitch um from $first_column um"

# ROWS OF SLICES
set north_y [expr {$height - $slice_height}]
set column 0
foreach north $north_row south $south_row {
    set x [expr {$first_column + $column * $column_pitch}]
    place_macro -macro_name $north -location [list $x $north_y] -orientation R0 -exact
    place_macro -macro_name $south -location [list $x 0] -orientation MX -exact
    incr column
}
puts "SPINE [format %.2f [expr {$north_y - $slice_height}]] um high"

# PINS
# The clock comes up the middle channel from the south edge.
set middle [snap [expr {$first_column + 2 * $column_pitch - ($column_pitch - $slice_width) / 2}] $track_grid]
place_pin -pin_name core_clk -layer M5 -location [list $middle 0] -force_to_die_boundary
set edge_start $pin_margin
set placed [place_edge_pins $west_groups west $edge_start [expr {$height - $edge_start}] $edge_layers_horizontal]
incr placed [place_edge_pins $east_groups east $edge_start [expr {$height - $edge_start}] $edge_layers_horizontal]
incr placed [place_edge_pins $south_groups south $edge_start [expr {$first_column - $edge_start}] $edge_layers_vertical]
set left [unplaced_ports]
if {[llength $left]} {
    error "ports in no pin group: $left"
}
puts "PINS [expr {$placed + 1}] on the west, east and south edges"

# TAPS
# Rows stop a channel's width short of each slice's side, so the channels
# between the columns hold no cells. Along the spine the halo is narrow.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $channel -halo_width_y $slice_halo

# SCAN FLOPS
swap_scan_flops scan_en

# Names in the database escape their brackets.
proc plain_name {inst} {
    string map {\\ ""} [$inst getName]
}

# REGIONS
# The caps take the whole height at either end, and the mouth of the west cap
# is a strip along its east edge as high as the spine. Each column's cells
# stand over its slices' dispatch pins, in bands across the height of the
# spine: the gates of a lane bit go to the band that the bit's pin position
# gives, so that the lanes pass the columns at heights spread evenly over the
# spine. Left to themselves, the gates of all four columns gathered in 20 um
# at the middle, and with them the lanes, their stations and repeaters.
set east_x [expr {$first_column + 3 * $column_pitch + $slice_width}]
set spine_bottom $slice_height
set spine_top $north_y
set mouth_x [expr {$first_column - $mouth_width}]
set boxes [dict create \
    west_cap [list [list 0 0 $mouth_x $height] [list $mouth_x 0 $first_column $spine_bottom] \
        [list $mouth_x $spine_top $first_column $height]] \
    west_mouth [list [list $mouth_x $spine_bottom $first_column $spine_top]] \
    east_cap [list [list $east_x 0 $width $height]]]
set pin_low $slice_width
set pin_high 0.0
foreach mterm [$master getMTerms] {
    if {![string match $column_pins [$mterm getName]]} continue
    set box [$mterm getBBox]
    set pin_low [expr {min($pin_low, double([$box xMin]) / [dbu])}]
    set pin_high [expr {max($pin_high, double([$box xMax]) / [dbu])}]
}
set band_height [expr {($spine_top - $spine_bottom - 2 * $column_inset) / $column_bands}]
for {set column 0} {$column < 4} {incr column} {
    set x [expr {$first_column + $column * $column_pitch}]
    for {set band 0} {$band < $column_bands} {incr band} {
        set y [expr {$spine_bottom + $column_inset + $band * $band_height}]
        dict set boxes column_${column}_$band [list [list [expr {$x + $pin_low - $column_margin}] $y \
            [expr {$x + $pin_high + $column_margin}] [expr {$y + $band_height}]]]
    }
}

set groups {}
dict for {name region_boxes} $boxes {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    foreach box $region_boxes {
        lassign [lmap value $box {expr {round($value * [dbu])}}] x0 y0 x1 y1
        odb::dbBox_create $region $x0 $y0 $x1 $y1
    }
    dict set groups $name [odb::dbGroup_create $region $name]
}

proc in_unit {name units} {
    foreach unit $units {
        if {[string equal -length [string length "$unit."] "$unit." $name]} {
            return 1
        }
    }
    return 0
}

# The band of a column's cell, from the place of the dispatch pin that feeds
# it along the pin row. Cells that no dispatch pin feeds take the middle band.
proc column_band {inst} {
    global pin_low pin_high column_bands slice_master
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} continue
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] getName] ne $slice_master} continue
            set box [[$other getMTerm] getBBox]
            set share [expr {(double([$box xMin]) / [dbu] - $pin_low) / ($pin_high - $pin_low)}]
            return [expr {min($column_bands - 1, max(0, int($share * $column_bands)))}]
        }
    }
    expr {$column_bands / 2}
}

# Columns first, since their unit lies inside the east cap's.
set place {}
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    for {set column 0} {$column < 4} {incr column} {
        if {[in_unit $name [lmap unit $column_units {format $unit $column}]]} {
            dict set place $inst column_${column}_[column_band $inst]
        }
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $place $inst]} continue
    set name [plain_name $inst]
    if {[in_unit $name $west_cap_units]} {
        dict set place $inst west_cap
    } elseif {[in_unit $name $east_cap_units]} {
        dict set place $inst east_cap
    }
}

# Cells of the top itself follow a cell that drives them, through chains of
# them, so that an inverter stays by the register whose output it turns and
# the reset's buffers by its synchroniser. A driver that has a region already
# is taken first.
proc driver_cell {inst {place {}}} {
    set found ""
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} continue
        foreach other [$net getITerms] {
            if {![$other isOutputSignal]} continue
            if {[dict exists $place [$other getInst]]} {
                return [$other getInst]
            }
            if {$found eq ""} {
                set found [$other getInst]
            }
        }
    }
    return $found
}

set glue {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $place $inst] || [$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    if {![string match u_* [plain_name $inst]]} {
        lappend glue $inst
    }
}
for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $glue {
        if {[dict exists $place $inst]} continue
        set driver [driver_cell $inst $place]
        if {$driver ne "" && [dict exists $place $driver]} {
            dict set place $inst [dict get $place $driver]
        }
    }
}
# Constant outputs come from a tie cell through a buffer for each port.
# Neither has a driver with a region, so the buffers go to the cap on their
# port's side and the ties with their loads. Left free, a tie and its
# buffers stood in the spine, 130 um from their west-edge ports, and missed
# the slew limit there.
set half_width [expr {round($width / 2 * [dbu])}]
foreach inst $glue {
    if {[dict exists $place $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            set side [expr {[[$bterm getBBox] xMin] < $half_width ? "west_cap" : "east_cap"}]
            dict set place $inst $side
        }
    }
}
foreach inst $glue {
    if {[dict exists $place $inst] || ![string match TIE* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        foreach other [$net getITerms] {
            if {[dict exists $place [$other getInst]]} {
                dict set place $inst [dict get $place [$other getInst]]
                break
            }
        }
    }
}

set joined 0
foreach inst $glue {
    if {[dict exists $place $inst]} {
        incr joined
    }
}
puts "REGION $joined of [llength $glue] cells of the top placed with their drivers"

# The mouth takes the west cap's cells on the spine's wires: those that drive
# slice pins, with the cells of the top behind them back to a unit's cell, and
# those that read slice outputs.
proc is_slice {inst} {
    expr {[[$inst getMaster] getName] eq $::slice_master}
}

set mouth {}
foreach slice [concat $north_row $south_row] {
    foreach iterm [[$block findInst $slice] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {[is_slice $inst] || ![dict exists $place $inst] || [dict get $place $inst] ne "west_cap"} continue
            if {[$iterm isInputSignal] && [$other isOutputSignal]} {
                while {$inst ne "" && [dict exists $place $inst] && [dict get $place $inst] eq "west_cap"} {
                    dict set mouth $inst 1
                    if {[string match u_* [plain_name $inst]]} break
                    set inst [driver_cell $inst]
                }
            } elseif {[$iterm isOutputSignal] && [$other isInputSignal]} {
                dict set mouth $inst 1
            }
        }
    }
}
foreach inst [dict keys $mouth] {
    dict set place $inst west_mouth
}

dict for {inst name} $place {
    [dict get $groups $name] addInst $inst
}
foreach name [dict keys $groups] {
    set count [llength [[dict get $groups $name] getInsts]]
    set area 0.0
    foreach box [dict get $boxes $name] {
        lassign $box x0 y0 x1 y1
        set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    lassign [lindex [dict get $boxes $name] 0] x0 y0
    puts [format "REGION %-10s %6d cells in %.0f um2 from (%.1f, %.1f)" $name $count $area $x0 $y0]
}

save_stage 2_floorplan
