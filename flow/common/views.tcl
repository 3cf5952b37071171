source $::env(FLOW_DIR)/common/kit.tcl

# Each corner's view is written in a session of its own: with several corners
# loaded, every view would take the slow corner's clock-to-output, which hides
# hold misses at the top.
set corner $::env(VIEW_CORNER)
read_db $results/final/$design.odb
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
set ::MODE flow
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef $results/final/$design.spef
set views $results/views
file mkdir $views

# TIMING VIEW
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# ABSTRACT
# Pins, the supply straps and obstructions over the whole outline, once.
# Above its signal layers a level carries only the supply straps that the
# bumps feed. Those straps, every one in whole, become its supply pins in
# place of the grid's own, which mark some layers only at the die edge, and
# the obstructions stop below them, so that the level above can land on every
# strap.
if {$corner eq "SS"} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set signal_top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    set supply_layers {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $signal_top} {
            lappend supply_layers [$layer getName]
        }
    }

    set raised 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        set straps {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] in $supply_layers} {
                    lappend straps $box
                }
            }
        }
        if {![llength $straps]} continue
        set bterm [$block findBTerm [$net getName]]
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        foreach box $straps {
            odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
        $bpin setPlacementStatus FIRM
        incr raised
        puts "VIEWS [$net getName] pins: [llength $straps] straps above $::env(MAX_ROUTING_LAYER)"
    }

    write_abstract_lef -bloat_occupied_layers $views/$design.lef

    # Obstructions on the supply layers out
    if {$raised} {
        set file [open $views/$design.lef]
        set lines [split [read -nonewline $file] "\n"]
        close $file
        set kept {}
        set obstructions 0
        set skipping 0
        foreach line $lines {
            if {[regexp {^\s*OBS\s*$} $line]} {
                set obstructions 1
            } elseif {$obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
                set skipping [expr {$layer in $supply_layers}]
            } elseif {$obstructions && [regexp {^\s*END\s*$} $line]} {
                set obstructions 0
                set skipping 0
            }
            if {!$skipping} {
                lappend kept $line
            }
        }
        set file [open $views/$design.lef w]
        puts $file [join $kept "\n"]
        close $file
    }
}
