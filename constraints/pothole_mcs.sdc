# The layout flow reads this file as it is. Each sign-off mode has a file of
# its own that sets timing_mode and then reads this one.
if {![info exists timing_mode]} {
    set timing_mode flow
}

# SPEED GRADE
# One layout serves the DDR5-6800 grade (ck_mc at 850 MHz) and the DDR5-8000
# grade (1,000 MHz). The layout is made at the faster one, which is the
# tighter for every path, and signed off at both. Every reader names the
# grade in SPEED_GRADE, a variable or the environment (Specification of
# POTHOLE-MCS, Speed grades).
if {![info exists SPEED_GRADE]} {
    if {![info exists ::env(SPEED_GRADE)]} {
        error "SPEED_GRADE is not set: 6800 or 8000"
    }
    set SPEED_GRADE $::env(SPEED_GRADE)
}
if {![dict exists {6800 . 8000 .} $SPEED_GRADE]} {
    error "SPEED_GRADE is $SPEED_GRADE, not 6800 or 8000"
}
# ck_mc period, and the mesh and sequencer budgets: 45% and 40% of it.
lassign [dict get {6800 {1176.5 530 470} 8000 {1000.0 450 400}} $SPEED_GRADE] grade_period mesh_budget seq_budget

# CLOCKS
set ck_mc_period [dict get [list flow $grade_period func $grade_period mbist $grade_period shift 10000.0] $timing_mode]
set hclk_period [dict get {flow 2500.0 func 2500.0 mbist 2500.0 shift 10000.0} $timing_mode]
create_clock -name ck_mc -period $ck_mc_period [get_ports ck_mc]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks {ck_mc hclk}]
set_clock_uncertainty -hold 8 [get_clocks {ck_mc hclk}]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# MODE PINS
# The flow leaves test_mode, scan_en and bist_mode free, so that it repairs
# the paths of every mode at once. Each sign-off mode holds them as the
# tester or the test controller does for the whole mode.
if {$timing_mode ne "flow"} {
    lassign [dict get {func {0 0 0} shift {1 1 0} mbist {0 0 1}} $timing_mode] test_value shift_value bist_value
    # Reset synchronizer bypass and macro read bypass
    set_case_analysis $test_value [get_ports test_mode]
    # Scan flops shift from scan_in only in shift mode
    set_case_analysis $shift_value [get_ports scan_en]
    # Collars follow the BIST controller only in mbist mode
    set_case_analysis $bist_value [get_ports bist_mode]
}

# DRIVERS AND LOADS
# A neighbour's port buffer drives each input, and each output sees one
# input pin of the neighbour and a short wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# Port budgets count from the mean clock arrival at the registers, which the
# sign-off procedure finds once the tree is built. Before that it names the clock alone.
source /opt/signoff/sdc.tcl
set ck_mc_edge [at_mean_arrival ck_mc]
set hclk_edge [at_mean_arrival hclk]

# MESH CROSSPOINT
set mesh_inputs [get_ports -filter "direction == input" mesh_*]
set mesh_outputs [get_ports -filter "direction == output" mesh_*]
set_input_delay {*}$ck_mc_edge -max $mesh_budget $mesh_inputs
set_input_delay {*}$ck_mc_edge -min 0 $mesh_inputs
set_output_delay {*}$ck_mc_edge -max $mesh_budget $mesh_outputs
set_output_delay {*}$ck_mc_edge -min 0 $mesh_outputs

# SEQUENCER
set seq_inputs [get_ports -filter "direction == input" seq*]
set seq_outputs [get_ports -filter "direction == output" seq*]
set_input_delay {*}$ck_mc_edge -max $seq_budget $seq_inputs
set_input_delay {*}$ck_mc_edge -min 0 $seq_inputs
set_output_delay {*}$ck_mc_edge -max $seq_budget $seq_outputs
set_output_delay {*}$ck_mc_edge -min 0 $seq_outputs

# AHB-LITE
# hresetn comes from the fabric's reset controller in step with hclk and is
# timed as an AHB input.
set ahb_inputs [get_ports -filter "direction == input" {ahb_* hresetn}]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$hclk_edge -max 1250 $ahb_inputs
set_input_delay {*}$hclk_edge -min 0 $ahb_inputs
set_output_delay {*}$hclk_edge -max 1250 $ahb_outputs
set_output_delay {*}$hclk_edge -min 0 $ahb_outputs

# SCAN AND BIST PINS
# Chains are stitched by placement, so a chain can begin or end on flops of
# either clock. The scan pins are timed against both, a fifth of the period
# each way.
set scan_budget [expr {$ck_mc_period / 5.0}]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$ck_mc_edge -max $scan_budget $scan_inputs
set_input_delay {*}$ck_mc_edge -min 0 $scan_inputs
set_output_delay {*}$ck_mc_edge -max $scan_budget $scan_outputs
set_output_delay {*}$ck_mc_edge -min 0 $scan_outputs
set_input_delay {*}$hclk_edge -max $scan_budget -add_delay $scan_inputs
set_input_delay {*}$hclk_edge -min 0 -add_delay $scan_inputs
set_output_delay {*}$hclk_edge -max $scan_budget -add_delay $scan_outputs
set_output_delay {*}$hclk_edge -min 0 -add_delay $scan_outputs
if {$timing_mode eq "flow"} {
    set_input_delay {*}$ck_mc_edge -max $scan_budget [get_ports scan_en]
    set_input_delay {*}$ck_mc_edge -min 0 [get_ports scan_en]
}
# The reset pin and bist_sel also carry a budget against ck_mc, so that every
# input is clocked; the max-delay bounds below are what binds them.
set slow_inputs [get_ports {mc_rst_n bist_sel*}]
set_input_delay {*}$ck_mc_edge -max $scan_budget $slow_inputs
set_input_delay {*}$ck_mc_edge -min 0 $slow_inputs
if {$timing_mode eq "flow"} {
    set_input_delay {*}$ck_mc_edge -max $scan_budget [get_ports {test_mode bist_mode}]
    set_input_delay {*}$ck_mc_edge -min 0 [get_ports {test_mode bist_mode}]
}
set bist_outputs [get_ports {bist_done bist_fail}]
set_output_delay {*}$ck_mc_edge -max [expr {$ck_mc_period / 2.0}] $bist_outputs
set_output_delay {*}$ck_mc_edge -min 0 $bist_outputs

# RESETS
# mc_rst_n is asynchronous at the pin. It reaches only its synchronizers
# outside test mode and stands for their output in test mode, so one ck_mc
# period bounds it in either case.
set_max_delay -ignore_clock_latency -from [get_ports mc_rst_n] $ck_mc_period
# The synchronizers give mc_rst_n its hold margin.
set_false_path -hold -from [get_ports mc_rst_n]
# hresetn is also synchronized into ck_mc. Its input delay is counted in the
# bound, which leaves the path the same time as an AHB input.
set_max_delay -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks ck_mc] $hclk_period

# STATIC SELECT
# bist_sel is set before BIST results are read and held while they are, so a
# bound of one ck_mc period replaces its timing against a clock.
set_max_delay -ignore_clock_latency -from [get_ports bist_sel*] $ck_mc_period
# bist_sel does not move while bist_fail is read, so it has no hold check.
set_false_path -hold -from [get_ports bist_sel*]

# CLOCK CROSSINGS
# Configuration moves to ck_mc over a four-phase handshake that holds the data
# until the request has passed the synchronizer, so one ck_mc period bounds
# both the data and the request.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks ck_mc] $ck_mc_period
# The synchronizers and the held data give these crossings their hold margin.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks ck_mc]
# Status and BIST results move to hclk over the same handshake, so one hclk
# period bounds them.
set_max_delay -ignore_clock_latency -from [get_clocks ck_mc] -to [get_clocks hclk] $hclk_period
# The synchronizers and the held data give these crossings their hold margin.
set_false_path -hold -from [get_clocks ck_mc] -to [get_clocks hclk]
