# Modes func, bist, shift and capture come from the sign-off configuration as
# MODE. The layout flow reads this file with MODE flow: functional clocking
# with scan_en left free, so that shift paths get hold repair. It reads it
# again with MODE flow_test, test clocking with scan_en free, for hold repair
# on the registers that the test clock muxes hand to core_clk.
if {![info exists MODE]} {
    set MODE [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
}
set test_mode [expr {$MODE in {shift capture flow_test}}]

# CLOCKS
# In shift and capture the test clock muxes hand the ring and TAP registers
# to core_clk, so ring_clk and tap_tck clock nothing and are not created.
if {$test_mode} {
    set core_period 10000
    create_clock -name core_clk -period $core_period [get_ports core_clk]
} else {
    set core_period 1176
    create_clock -name core_clk -period $core_period [get_ports core_clk]
    create_clock -name ring_clk -period 5000 [get_ports ring_clk]
    create_clock -name tap_tck -period 20000 [get_ports tap_tck]
}
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST CONTROLS
switch $MODE {
    func -
    bist {
        # Functional clocking: test clock muxes, SRAM bypass and reset
        # bypass select their functional inputs.
        set_case_analysis 0 [get_ports scan_mode]
        # Scan muxes pass functional data.
        set_case_analysis 0 [get_ports scan_en]
    }
    shift {
        # Test clocking, SRAM bypass on, reset synchronisers bypassed.
        set_case_analysis 1 [get_ports scan_mode]
        # Scan muxes pass the chain.
        set_case_analysis 1 [get_ports scan_en]
    }
    capture {
        # Test clocking, SRAM bypass on, reset synchronisers bypassed.
        set_case_analysis 1 [get_ports scan_mode]
        # Scan muxes pass functional data for the capture cycle.
        set_case_analysis 0 [get_ports scan_en]
    }
    flow {
        # Functional clocking; scan_en stays free so that the layout flow
        # repairs hold on the shift paths too.
        set_case_analysis 0 [get_ports scan_mode]
    }
    flow_test {
        # Test clocking with scan_en free, for hold repair in the layout flow.
        set_case_analysis 1 [get_ports scan_mode]
    }
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# CLOCK DOMAIN CROSSINGS
# The ring stop, the TAP and the core meet only through synchronisers and
# held data. Each crossing keeps a one-core-cycle bound on its data and no
# hold check, since the receiving side samples it only after the
# synchronised control has settled.
if {!$test_mode} {
    foreach {from to} {ring_clk core_clk core_clk ring_clk tap_tck core_clk core_clk tap_tck} {
        set_max_delay 1176 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
}

# RESETS
# core_rst_n and ring_rst_n are asynchronous to their clocks and enter
# two-stage synchronisers. tap_trst_n clears the TAP controller directly,
# as IEEE 1149.1 asks, and is released while TMS holds the controller in
# Test-Logic-Reset. In shift and capture the synchronisers are bypassed,
# TRST is held off, and each reset is an ordinary input of the test clock.
set async_resets [get_ports {core_rst_n ring_rst_n tap_trst_n}]
if {$test_mode} {
    set_input_delay {*}$core_outside -max [expr {0.40 * $core_period}] $async_resets
    set_input_delay {*}$core_outside -min 0 $async_resets
} else {
    set_max_delay 1176 -ignore_clock_latency -from $async_resets
    set_false_path -hold -from $async_resets
}

# INGRESS AND RESPONSE
set ingress_in [get_ports {ing_valid ing_desc[*] ing_pasid[*] ing_wq[*] ing_tag[*]}]
set ingress_out [get_ports {ing_ready ing_resp_valid ing_resp_retry ing_resp_tag[*]}]

# AXI4 READ AND WRITE
set axi_in [get_ports {rd_axi_arready rd_axi_rvalid rd_axi_rid[*] rd_axi_rdata[*] rd_axi_rresp[*] rd_axi_rlast
    wr_axi_awready wr_axi_wready wr_axi_bvalid wr_axi_bid[*] wr_axi_bresp[*]}]
set axi_out [get_ports {rd_axi_arvalid rd_axi_arid[*] rd_axi_araddr[*] rd_axi_arlen[*] rd_axi_arsize[*] rd_axi_arburst[*]
    rd_axi_rready wr_axi_awvalid wr_axi_awid[*] wr_axi_awaddr[*] wr_axi_awlen[*] wr_axi_awsize[*] wr_axi_awburst[*]
    wr_axi_wvalid wr_axi_wdata[*] wr_axi_wstrb[*] wr_axi_wlast wr_axi_bready}]

# ENGINE DISPATCH
set engine_in [get_ports {eng0_ready eng1_ready}]
set engine_out [get_ports {eng0_valid eng0_desc[*] eng0_pasid[*] eng0_priv eng0_ctx[*] eng0_wq[*]
    eng1_valid eng1_desc[*] eng1_pasid[*] eng1_priv eng1_ctx[*] eng1_wq[*]}]

# REGISTER RING
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]

# TEST ACCESS PORT
set tap_in [get_ports {tap_tms tap_tdi}]
set tap_out [get_ports tap_tdo]

# SCAN
set scan_in [get_ports {scan_in[*] scan_en scan_mode}]
set scan_out [get_ports {scan_out[*]}]

if {$test_mode} {
    # Every port has 40% of the test clock's period outside.
    set budget [expr {0.40 * $core_period}]
    set inputs [list $ingress_in $axi_in $engine_in $ring_in $tap_in $scan_in]
    set outputs [list $ingress_out $axi_out $engine_out $ring_out $tap_out $scan_out]
    foreach group $inputs {
        set_input_delay {*}$core_outside -max $budget $group
        set_input_delay {*}$core_outside -min 0 $group
    }
    foreach group $outputs {
        set_output_delay {*}$core_outside -max $budget $group
        set_output_delay {*}$core_outside -min 0 $group
    }
} else {
    set ring_outside [at_mean_arrival ring_clk]
    set tap_outside [at_mean_arrival tap_tck]
    set scan_budget [expr {0.40 * $core_period}]

    set_input_delay {*}$core_outside -max 640 $ingress_in
    set_input_delay {*}$core_outside -min 0 $ingress_in
    set_output_delay {*}$core_outside -max 640 $ingress_out
    set_output_delay {*}$core_outside -min 0 $ingress_out

    set_input_delay {*}$core_outside -max 530 $axi_in
    set_input_delay {*}$core_outside -min 0 $axi_in
    set_output_delay {*}$core_outside -max 530 $axi_out
    set_output_delay {*}$core_outside -min 0 $axi_out

    set_input_delay {*}$core_outside -max 420 $engine_in
    set_input_delay {*}$core_outside -min 0 $engine_in
    set_output_delay {*}$core_outside -max 420 $engine_out
    set_output_delay {*}$core_outside -min 0 $engine_out

    set_input_delay {*}$ring_outside -max 2000 $ring_in
    set_input_delay {*}$ring_outside -min 0 $ring_in
    set_output_delay {*}$ring_outside -max 2000 $ring_out
    set_output_delay {*}$ring_outside -min 0 $ring_out

    # The processor's TAP network captures TDO on its falling edge, so its
    # budget counts against the falling edge.
    set_input_delay {*}$tap_outside -max 10000 $tap_in
    set_input_delay {*}$tap_outside -min 0 $tap_in
    set_output_delay {*}$tap_outside -clock_fall -max 10000 $tap_out
    set_output_delay {*}$tap_outside -clock_fall -min 0 $tap_out

    set_input_delay {*}$core_outside -max $scan_budget $scan_in
    set_input_delay {*}$core_outside -min 0 $scan_in
    set_output_delay {*}$core_outside -max $scan_budget $scan_out
    set_output_delay {*}$core_outside -min 0 $scan_out
}
