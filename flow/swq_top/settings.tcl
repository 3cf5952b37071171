# OUTLINE
# West cap, four partition columns with plain channels between them, east cap.
# The two rows of slices face each other across the spine.
set west_cap 40.0
set channel 6.0
set east_cap 30.0
set pin_margin 1.08                 ;# pins stop short of the corners

# SPINE
# The first global route put about 3,000 wires across the spine between the
# first two columns and 2,700 across its middle, against 2,820 M4 and M6
# tracks that the router counts on in 110 um. At 140 um the same wires fill
# 84% of them.
set spine_height 140.0

# SLICES
# Slices k and k+4 share column k: the north row is drawn as hardened, with
# its pins on the spine side, and the south row is mirrored onto the spine.
set slice_master swq_slice
set slice_halo 1.0
set north_row {u_slice_0 u_slice_1 u_slice_2 u_slice_3}
set south_row {u_slice_4 u_slice_5 u_slice_6 u_slice_7}

# PINS
# Fabric on the west edge from south to north: the write port, the ingress
# across the spine, the read port. Engines on the east edge, ring, TAP and
# scan on the south edge under the west cap, and the clock in the middle
# channel.
set west_groups {
    {wr_axi_b* wr_axi_aw* wr_axi_w*}
    {ing_resp_* ing_ready ing_valid ing_wq* ing_tag* ing_pasid* ing_desc*}
    {rd_axi_ar* rd_axi_r*}
}
set east_groups {
    {eng1_ready eng1_valid eng1_wq* eng1_priv eng1_pasid* eng1_ctx* eng1_desc*}
    {eng0_ready eng0_valid eng0_wq* eng0_priv eng0_pasid* eng0_ctx* eng0_desc*}
}
set south_groups {
    {core_rst_n ring_clk ring_rst_n ring_in_* ring_out_*}
    {tap_tck tap_trst_n tap_tms tap_tdi tap_tdo}
    {scan_mode scan_en scan_in* scan_out*}
}
set edge_layers_horizontal {M4 M6}
set edge_layers_vertical {M3 M5}

# REGIONS
# Each unit is placed where its data enters or leaves the top: the fabric-side
# units in the west cap, the dispatch arbiter and the engine queues in the east
# cap, and each dispatch column, with its link of the two lanes, at its
# slices' dispatch pins. The regions are inclusive and serve global placement
# only. The cells of the west cap that drive slice pins or read slice outputs
# stand in a strip at its east edge, where the cap opens onto the spine, so
# that their wires go straight into the spine. Cells of the top itself (the
# polarity inverters behind the registers, mostly) go with their driver.
set west_cap_units {u_ctrl u_ingress u_response u_tag_pool u_cmpl_table u_axi_wr u_fetch_port
    u_done_lane u_core_reset_sync u_core_reset_mux}
set east_cap_units {u_dispatch}
set column_units {u_dispatch.u_column_%d u_read_column_%d}
set column_pins {disp_*}
set column_margin 4.0               ;# beyond the first and last dispatch pin
set column_inset 4.0                ;# column regions span the spine less this at both rows
set column_bands 16
set mouth_width 12.0                ;# strip of the west cap along the spine

# LAYERS
set top_routing_layer M7

# SPINE NETS
# Nets that run further than 110 um along the spine get their repeaters
# here, with low-Vt buffers, and keep to the upper layers, whose resistance
# is about half that of M2 and M3. The repair after placement would cut them
# every 70 um or so with small buffers, whatever the layers. Each net gets a
# trunk of stations at most a station pitch apart, at a height of its own,
# on M4 and M6, and a tap buffer at each column or cap that it serves, which
# drives the pins there across the spine on M5 and M7. A station that drove
# the pins of both rows itself carried 110 fF and more, with edges of 500 to
# 650 ps at SS. A trunk segment carries about 50 fF and a tap up to 65, which
# the x12 buffer drives in 60 ps at SS against the x6's 75.
set spine_net_length 110.0
set spine_layers M4-M7
set tap_layers M5-M7
set wide_trunk_layers M6-M7
set station_pitch 220.0             ;# one column pitch and a channel
set station_fanout 16               ;# wider taps are left to the repair
set station_cell BUFx12f_ASAP7_75t_L
set tap_cell BUFx12f_ASAP7_75t_L

# SCAN
set scan_chains 16
set scan_lockup_cell DLLx1_ASAP7_75t_R

# PLACEMENT
# Placement is not timing-driven here: its repairs would put buffers into the
# regions, where they stay, and the spine's repeaters are planned instead.
set place_density 0.60
set place_options {}
set after_placement {chains.tcl spine.tcl}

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

# ECO
# After routing, buffers on the nets that still miss the slew limit, and
# plain filler where the legalizer moved cells, since decaps carry metal that
# the routed wires do not avoid.
set eco_buffer_cell BUFx12f_ASAP7_75t_L
set eco_fill_cells {}
foreach vt {R L SL} {
    foreach cell {FILLER FILLERxp5} {
        lappend eco_fill_cells ${cell}_ASAP7_75t_$vt
    }
}

# CLOCK TREE
# As in the slice, with wider clusters over the caps' register arrays. The
# nets of the tree above its leaves are kept on M5 to M7: the router had put
# trunks of 240 um across the crowded spine on M2, which made the tree 160 ps
# later at global route than the tree builder had planned.
set clock_root_cell BUFx16f_ASAP7_75t_L
set clock_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 16
set clock_cluster_diameter 30
set clock_max_skew 0
set clock_trunk_layers M5-M7

# Each slice's clock pin must lead the top's registers by the insertion delay
# to the slice's registers that its slow view states. Balanced as sinks by
# the tree builder, the slices' registers came 52 to 64 ps late at SS, so
# each pin gets a chain of its own: strong buffers every so far, then small
# ones at the pin for the rest of the delay. The chain to the furthest slices
# needs about 100 ps more than the tree, which then starts behind delay
# buffers.
set slice_clock_cell BUFx16f_ASAP7_75t_L
set slice_clock_step 130.0
set slice_clock_pad_cell BUFx2_ASAP7_75t_L
set slice_clock_tolerance 8.0
set register_tree_delay_cell BUFx4_ASAP7_75t_L

# REPAIR
# About 1,100 input bits of the fabric ports need 60 to 100 ps of hold at FF,
# since the port budgets count from the mean arrival at the registers, which
# took 8,200 buffers. The kit's delay cells do the same with about a third as
# many cells.
set hold_margin 5
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# On global routes the top's tree reads 50 ps slower at SS and 30 at FF than
# once extracted, so hold into the west cap reads too tight there. The hold
# repair padded 3,600 to 3,900 ends that met hold, at margins of 5 and of 0,
# some on the read lane from the slices, whose far paths then missed setup by
# up to 86 ps once extracted. Just under zero, it repairs only the ends that
# miss.
set route_hold_margin -1
