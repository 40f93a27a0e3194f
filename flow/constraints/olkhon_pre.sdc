# MODE
if {![info exists MODE]} {
    set MODE [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
}

# CLOCKS
# clk_core's functional period is one variable, CORE_PERIOD_PS, which each build must give, so that
# no grade takes another's period by default. The bounds of one clk_core cycle on the crossings and
# the reset wires follow it. Scan shifts at 100 MHz.
if {![info exists CORE_PERIOD_PS]} {
    if {![info exists ::env(CORE_PERIOD_PS)]} {
        error "constraints: CORE_PERIOD_PS is not set"
    }
    set CORE_PERIOD_PS $::env(CORE_PERIOD_PS)
}
set func_period $CORE_PERIOD_PS
if {$MODE eq "shift"} {
    set core_period 10000
} else {
    set core_period $func_period
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 10 [get_clocks {clk_core pclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# CASE ANALYSIS
# test_mode is static in each mode, and in shift the reset synchronizers are bypassed. scan_en
# stays free in shift, so that the shift and capture paths and the enable itself are timed at the
# shift clock. In func it is held off.
if {$MODE eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
} else {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {s_axis_tready apb_prdata* apb_pready apb_pslverr status_* scan_out*}]
set_load 10 [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]

source /opt/signoff/sdc.tcl
set core_ports [at_mean_arrival clk_core]
set apb_ports [at_mean_arrival pclk]

# INGEST, CLK_CORE
set ingest_in [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_ports -max 450 $ingest_in
set_input_delay {*}$core_ports -min 0 $ingest_in
set_output_delay {*}$core_ports -max 450 [get_ports s_axis_tready]
set_output_delay {*}$core_ports -min 0 [get_ports s_axis_tready]

# EGRESS, CLK_CORE
set egress_out [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$core_ports -max 550 [get_ports m_axis_tready]
set_input_delay {*}$core_ports -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_ports -max 550 $egress_out
set_output_delay {*}$core_ports -min 0 $egress_out

# SLOT STROBE, CLK_CORE
set_input_delay {*}$core_ports -max 400 [get_ports slot_start]
set_input_delay {*}$core_ports -min 0 [get_ports slot_start]

# APB AND STATUS, PCLK
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr status_irq status_busy}]
set_input_delay {*}$apb_ports -max 4000 $apb_in
set_input_delay {*}$apb_ports -min 0 $apb_in
set_output_delay {*}$apb_ports -max 4000 $apb_out
set_output_delay {*}$apb_ports -min 0 $apb_out

# SCAN
# Chains 0 to 14 shift on clk_core and chain 15 on pclk. The enable reaches both domains.
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_ports -max 4000 [concat $scan_core_in [get_ports scan_en]]
set_input_delay {*}$core_ports -min 0 [concat $scan_core_in [get_ports scan_en]]
set_input_delay {*}$apb_ports -max 4000 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_ports -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$apb_ports -max 4000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_ports -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$core_ports -max 4000 $scan_core_out
set_output_delay {*}$core_ports -min 0 $scan_core_out
set_output_delay {*}$apb_ports -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_ports -min 0 [get_ports {scan_out[15]}]

# The tester drives scan_in and samples scan_out only while shifting at 100 MHz. In func the flops
# load D, but the SI setup check of the scan flop has no condition on SE and stays timed against
# the functional clock, so only the hold checks of the scan ports are kept there.
if {$MODE ne "shift"} {
    set_false_path -setup -from [get_ports scan_in*]
    set_false_path -setup -to [get_ports scan_out*]
}

# scan_en carries the scan budget against both clocks, and the SE pins and clock gates of each
# domain are timed against their own clock. Launched against the other clock, the enable would
# meet the one-cycle bound of the synchronized crossings below, which is meant for the logic, so those
# pairs are bounded by one shift period instead: the tester's change must settle in both domains
# within the cycle. Their hold is not checked, as for every crossing.
if {$MODE eq "shift"} {
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk_core]
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks pclk]
}

# CROSSINGS
# pclk and clk_core are asynchronous. Every crossing goes through a synchronizer or a held
# handshake word, so its delay is bounded to one functional clk_core cycle and hold is not checked.
set_max_delay $func_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_max_delay $func_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# RESETS
# In func both resets are asynchronous pins that change at any time and reach the logic only
# through their own synchronizer, so only a bound on their wire to the first stage is kept. The
# input delay of 0 only names the clock that samples each pin, so that the first stage counts as
# constrained; the bound replaces its setup check.
# In shift the synchronizers are bypassed and the tester drives the resets like the scan inputs,
# so they carry the scan budget and reach every flop's reset term.
if {$MODE eq "shift"} {
    set_input_delay {*}$core_ports -max 4000 [get_ports rst_core_n]
    set_input_delay {*}$core_ports -min 0 [get_ports rst_core_n]
    set_input_delay {*}$apb_ports -max 4000 [get_ports rst_apb_n]
    set_input_delay {*}$apb_ports -min 0 [get_ports rst_apb_n]
    # The synchronizer flops still sample the pins in shift, but their outputs reach only the A1
    # inputs of the bypass AND-OR cells, whose A2 is !test_mode = 0 here, so what they capture
    # is never used and their hold from the pin is not checked.
    set_false_path -hold -from [get_ports {rst_core_n rst_apb_n}] -to [get_cells {u_core_reset.stage* u_apb_reset.stage*}]
} else {
    set_input_delay {*}$core_ports 0 [get_ports rst_core_n]
    set_input_delay {*}$apb_ports 0 [get_ports rst_apb_n]
    set_max_delay $func_period -ignore_clock_latency -from [get_ports {rst_core_n rst_apb_n}]
    set_false_path -hold -from [get_ports {rst_core_n rst_apb_n}]
}

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are characterized at the typical corner only, so their delays get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128 */fakeregfile_64x64}]
