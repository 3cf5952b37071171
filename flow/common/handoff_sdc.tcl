source $::env(FLOW_DIR)/common/kit.tcl

# One mode's constraints, as the sign-off configuration reads them, written
# out flat for the users of the level. The parasitics come first, and all
# three corners are loaded, so that each port budget counts from the register
# nearest the mean clock arrival at every corner.
read_db $results/final/$design.odb
define_corners SS TT FF
foreach corner {SS TT FF} {
    foreach lib $::env(${corner}_LIBS) {
        read_liberty -corner $corner $lib
    }
}
foreach corner {SS TT FF} {
    read_spef -corner $corner $results/final/$design.spef
}

set ::clock_tree_built 1
set ::MODE $::env(HANDOFF_MODE)
foreach sdc $::env(HANDOFF_SDCS) {
    read_sdc $sdc
}
write_sdc $::env(HANDOFF_SDC_OUT)
puts "HANDOFF $design mode $::env(HANDOFF_MODE) written to $::env(HANDOFF_SDC_OUT)"
