# OUTLINE
# The short side is set by the stacked store bank, which stands against the
# north edge with its halo facing the core only. The long side is twice that,
# and may grow only if the cells do not fit at the target.
set slice_width 191.808
set slice_height 95.85
set target_utilization 0.56
set macro_halo 2.0
set bank_gap 0.144                  ;# between the stacked halves of a bank

# MACROS
# Each macro is found by the wrapper that holds it (m0 to m6 in order). A store
# bank is a wrapper pair stacked with its low half below.
set macro_roles {
    bank0_low   *u_store0_low.u_macro
    bank0_high  *u_store0_high.u_macro
    bank1_low   *u_store1_low.u_macro
    bank1_high  *u_store1_high.u_macro
    stage_low   *u_staging_low.u_macro
    stage_high  *u_staging_high.u_macro
    pid_table   *u_table.u_macro
}

# PINS
# Every signal pin sits on the south edge, which faces the spine, in the order
# of the data flow from west to east.
set pin_layers {M3 M5}
set pin_groups {
    {core_rst_n cfg_slice_id* cfg_valid cfg_write cfg_addr* cfg_wdata* cfg_rvalid cfg_rdata*}
    {bist_* scan_mode scan_en}
    {sub_valid sub_wq* sub_tag* sub_pasid* sub_desc*}
    {resp_valid resp_accept}
    {fetch_valid fetch_len* fetch_addr* fetch_grant fetch_rvalid fetch_rerr fetch_rdata*}
    {core_clk}
    {done_valid done_grant done_tag* done_status* done_count*}
    {disp_push disp_grant disp_grant_beat disp_valid disp_wq* disp_pasid* disp_priv disp_ctx* disp_desc*}
}

# LAYERS
set top_routing_layer M6

# SCAN
# Each chain covers an equal share of the slice along the U of the west
# pocket, the band and the east pocket, and its scan input and output stand on
# the pin edge at the foot of that share. Chains are stitched to 60% of the
# longest hop, to leave room for the moves of repair and legalization.
set scan_chains 4
set scan_max_hop 25.0
set scan_lockup_cell DLLx1_ASAP7_75t_R

# PLACEMENT
# Near the utilization, so that the cells spread over the band and both
# pockets and no register stands alone, more than a scan hop from the rest.
set place_density 0.50
set place_options {-timing_driven}
set after_placement {chains.tcl}

# CLOCK TREE
# LVT buffers, clustered tightly enough for the kit's 60 ps clock slew. The
# tree is balanced with no skew on purpose, which also keeps the repairs from
# changing it, so the macros' clock advance stays as it is set.
set clock_root_cell BUFx16f_ASAP7_75t_L
set clock_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 16
set clock_cluster_diameter 25
set clock_max_skew 0

# Each SRAM's clock pin leads its launching registers by this much at the
# fast corner, which covers the macros' 50 ps input hold. The chain to each
# macro has up to three buffers, all of one size from the list.
set macro_clock_pin clk
set macro_branch_cell BUFx16f_ASAP7_75t_L
set register_tree_delay {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set macro_clock_cells {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set macro_clock_advance 50.0
set macro_clock_stages 3
set macro_clock_rounds 2

# REPAIR
# Hold inside the slice is kept this far above zero, since flat timing of the
# top reads it a few picoseconds worse than the slice alone.
set hold_margin 10
set hold_cells {}                   ;# plain buffers, which the repair picks itself
set route_hold_margin $hold_margin

# ROUTING
# The kit's own adjustment on every layer, and fill of every row, decaps
# first, before the detailed route. Each threshold's rows take fill of their
# own threshold.
set routing_adjustment 0.25
set fill_cells {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
set final_reports {final_reports.tcl}
