# Chain j runs from scan_in[j] through chain c = j % 4 of the north slice of
# column k = j / 4, then the same chain of the south slice across the spine,
# then a segment of top registers that ends by its scan_out pin. Each slice
# chain already ends on a lockup latch of its own.

# The net at which a register's clock leaves the tree: followed back through
# buffers, inverters and clock gates, so that each clock mux output and the
# clock port stand apart.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set cell [[$driver getMaster] getName]
        if {[string match ICG* $cell]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV)} $cell]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    return $net
}

proc slice_pin_net {slice pin} {
    set iterm [[[ord::get_db_block] findInst $slice] findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "${slice}_$pin"]
        $iterm connect $net
    }
    return $net
}

# Moves a slice input onto the chain, off whatever the RTL tied it to.
proc drive_slice_pin {slice pin net} {
    set iterm [[[ord::get_db_block] findInst $slice] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# TOP SEGMENTS
# The top registers stand in the two caps and in the columns. A chain leaves
# its south slice's exit latch for the grant registers of that column, which
# stand beside it, since the latch gives only half a cycle. It then takes an
# equal share of the east cap, as a strip across the cap that it crosses row
# by row, and crosses the spine to an equal share of the west cap, a sector
# round the scan pins counted by angle. Inside its sector the chain works
# inward in bands of distance, one way and back in turn, and ends by the pins.
set block [ord::get_db_block]
set unit [dbu]
set pin_x 0.0
set pin_y 0.0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set box [[$block findBTerm "scan_out\[$chain\]"] getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0 / $unit / $scan_chains}]
    set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0 / $unit / $scan_chains}]
}

proc group_name {inst} {
    set group [$inst getGroup]
    expr {$group eq "NULL" ? "" : [$group getName]}
}

set column_cells {}
set east_cells {}
set west_cells {}
foreach cell [scan_cells] {
    lassign $cell inst x y
    set group [group_name $inst]
    if {[regexp {^column_(\d)_\d+$} $group -> column]} {
        dict lappend column_cells $column $cell
    } elseif {$group eq "east_cap"} {
        lappend east_cells $cell
    } else {
        set reach [expr {hypot($x - $pin_x, $y - $pin_y)}]
        set angle [expr {atan2($y - $pin_y, $x - $pin_x)}]
        lappend west_cells [list $inst $x $y $reach $angle]
    }
}

# Equal shares of a list sorted by one key.
proc share {cells index key count} {
    set cells [lsort -real -index $key $cells]
    set total [llength $cells]
    lrange $cells [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]
}

# Rows of the given height, each crossed the other way from the last, starting
# from the west end of the lowest.
proc snake {cells band} {
    set rows {}
    foreach cell $cells {
        dict lappend rows [expr {int(floor([lindex $cell 2] / $band))}] $cell
    }
    set order {}
    set east 1
    foreach key [lsort -integer [dict keys $rows]] {
        set row [lsort -real -index 1 [dict get $rows $key]]
        lappend order {*}[expr {$east ? $row : [lreverse $row]}]
        set east [expr {!$east}]
    }
    return $order
}

set band 10.0
set segments {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set column [expr {$chain / 4}]
    set column_share [share [dict get $column_cells $column] [expr {$chain % 4}] 1 4]
    set east_share [untangle [snake [share $east_cells $chain 2 $scan_chains] 2.0] 40]
    set sector [share $west_cells $chain 4 $scan_chains]
    set bands {}
    foreach cell $sector {
        dict lappend bands [expr {int([lindex $cell 3] / $band)}] $cell
    }
    set west_share {}
    set rising 1
    foreach key [lsort -integer -decreasing [dict keys $bands]] {
        set row [lsort -real -index 4 [dict get $bands $key]]
        lappend west_share {*}[expr {$rising ? $row : [lreverse $row]}]
        set rising [expr {!$rising}]
    }
    lappend segments [list [lsort -real -index 1 $column_share] $east_share $west_share]
}

# SYNCHRONISER STAGES
proc is_first_stage {name} {
    regexp {g_stage\\?\[0\\?\]\.u_flop$} $name
}
proc partner_name {name} {
    regsub {g_stage(\\?)\[0(\\?)\]\.u_flop$} $name {g_stage\1[1\2].u_flop}
}
proc cell_index {segment name} {
    set index 0
    foreach cell $segment {
        if {[[lindex $cell 0] getName] eq $name} {
            return $index
        }
        incr index
    }
    return -1
}

# ORDER
# The core register of the west share nearest the scan pins leads the
# chain, so that the long way out to the column starts at a register, not
# at the port. No synchroniser stage leads, since its partner follows it
# and would then take the south slice's half-cycle exit across the spine.
# In the west share the registers of the ring and TAP clocks come first,
# each clock together, so that a chain changes clock as seldom as it can
# and ends on core registers by its pin.
set core_root [port_net core_clk]
set chain_segments {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [lindex $segments $chain] column_share east_share west_share
    set groups {}
    foreach cell $west_share {
        set root [clock_root [lindex $cell 0]]
        dict lappend groups [expr {$root eq $core_root ? "~core" : [$root getName]}] $cell
    }
    set core_cells [dict get $groups ~core]
    set leaders {}
    foreach cell [lrange $core_cells 0 end-1] {
        if {![regexp {g_stage\\?\[\d\\?\]\.u_flop$} [[lindex $cell 0] getName]]} {
            lappend leaders $cell
        }
    }
    set nearest [lindex [lsort -real -index 3 $leaders] 0]
    dict set groups ~core [lsearch -all -inline -not -exact $core_cells $nearest]
    set segment [list $nearest {*}$column_share {*}$east_share]
    foreach key [lsort [dict keys $groups]] {
        lappend segment {*}[dict get $groups $key]
    }
    lappend chain_segments $segment
}

# A synchroniser's first stage may feed its second stage alone, so the
# second stage follows it in the chain, taken from whichever chain held it.
set place_of_cell [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    foreach cell [lindex $chain_segments $chain] {
        dict set place_of_cell [[lindex $cell 0] getName] $chain
    }
}
set paired 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    foreach cell [lindex $chain_segments $chain] {
        set name [[lindex $cell 0] getName]
        if {![is_first_stage $name]} continue
        set partner [partner_name $name]
        if {![dict exists $place_of_cell $partner]} continue
        set from [dict get $place_of_cell $partner]
        set from_segment [lindex $chain_segments $from]
        set index [cell_index $from_segment $partner]
        set partner_cell [lindex $from_segment $index]
        lset chain_segments $from [lreplace $from_segment $index $index]
        set segment [lindex $chain_segments $chain]
        lset chain_segments $chain [linsert $segment [expr {[cell_index $segment $name] + 1}] $partner_cell]
        dict set place_of_cell $partner $chain
        incr paired
    }
}
puts "SCAN $paired synchronisers with their second stage after the first"

# STITCH
set lockup_master [[ord::get_db] findMaster $scan_lockup_cell]
set out [open $reports/scan_chains.tsv w]
puts $out "chain\tposition\tinstance\tx_um\ty_um\thop_um"
set lockups 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set column [expr {$chain / 4}]
    set slice_chain [expr {$chain % 4}]
    set north [lindex $north_row $column]
    set south [lindex $south_row $column]
    set segment [lindex $chain_segments $chain]

    # A chain never ends on the first stage of a synchroniser.
    if {[is_first_stage [[lindex $segment end 0] getName]]} {
        set segment [linsert [lrange $segment 0 end-1] end-1 [lindex $segment end]]
    }
    lassign [lindex $segment 0] head head_x head_y
    [$head findITerm SI] connect [port_net "scan_in\[$chain\]"]
    puts $out "$chain\t0\t[$head getName]\t[format %.3f $head_x]\t[format %.3f $head_y]\t0.000"
    drive_slice_pin $north "scan_in\[$slice_chain\]" [output_net $head QN]
    drive_slice_pin $south "scan_in\[$slice_chain\]" [slice_pin_net $north "scan_out\[$slice_chain\]"]
    puts $out "$chain\t1\t$north/chain$slice_chain\t-\t-\t-"
    puts $out "$chain\t2\t$south/chain$slice_chain\t-\t-\t-"

    set previous [slice_pin_net $south "scan_out\[$slice_chain\]"]
    set previous_root ""
    set previous_inst ""
    set position 3
    set last_x ""
    foreach cell [lrange $segment 1 end] {
        lassign $cell inst x y
        set root [clock_root $inst]
        if {$previous_root ne "" && $root ne $previous_root} {
            set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$position"]
            [$lockup findITerm D] connect $previous
            [$lockup findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            set previous [odb::dbNet_create $block "scan_lockup_${chain}_${position}_q"]
            [$lockup findITerm Q] connect $previous
            $lockup setLocation [expr {int($last_x * $unit)}] [expr {int($last_y * $unit)}]
            $lockup setPlacementStatus PLACED
            puts $out "$chain\t$position\tscan_lockup_${chain}_$position\t[format %.3f $last_x]\t[format %.3f $last_y]\t0.000"
            incr position
            incr lockups
        }
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
        set hop [expr {$last_x eq "" ? 0.0 : abs($x - $last_x) + abs($y - $last_y)}]
        puts $out "$chain\t$position\t[$inst getName]\t[format %.3f $x]\t[format %.3f $y]\t[format %.3f $hop]"
        set previous_root $root
        set previous_inst $inst
        set last_x $x
        set last_y $y
        incr position
    }
    free_port "scan_out\[$chain\]" $previous
    puts "SCAN chain $chain: two slice chains and [llength $segment] top registers"
}
close $out
puts "SCAN $lockups lockup latches where a chain changes clock"
