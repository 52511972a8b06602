# ============================================================================
# kakapo_1200_shift.sdc : kakapo constraints, speed grade 1200, scan shift mode
# ============================================================================
# Units are ps and fF, as in the ASAP7 libraries.

# ---------------------------------------------------------------- clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

set_clock_uncertainty -setup 35  [get_clocks clk_core]
set_clock_uncertainty -hold  8   [get_clocks clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold  8   [get_clocks clk_ring]

# Every pin of both trees, gates and clock pins included, at every corner
# (Kakapo-LDPC specification, "Clock tree and clock transition").
set_max_transition -clock_path 80 [get_clocks {clk_core clk_ring}]

# ---------------------------------------------------------------- mode
# Every scan flop takes SI, every clock gate is held open by its test enable,
# and the reset pins bypass their synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ---------------------------------------------------------------- boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10% instead of 5%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ---------------------------------------------------------------- clk_core ports
source /opt/signoff/sdc.tcl

set core_outside [at_mean_arrival clk_core]

# Chains 0 to 14 are clocked by clk_core.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

set core_in  [concat [get_ports {ch_data[*] ch_valid dec_ready rst_core_n scan_en test_mode}] $core_scan_in]
set core_out [concat [get_ports {ch_ready dec_data[*] dec_last dec_valid}] $core_scan_out]
set_input_delay  {*}$core_outside -max 4000 $core_in
set_input_delay  {*}$core_outside -min 0    $core_in
set_output_delay {*}$core_outside -max 4000 $core_out
set_output_delay {*}$core_outside -min 0    $core_out

# ---------------------------------------------------------------- clk_ring ports
set ring_outside [at_mean_arrival clk_ring]

# Chain 15 is clocked by clk_ring.
set ring_in  [get_ports {ring_in_data[*] ring_in_valid rst_ring_n scan_in[15]}]
set ring_out [get_ports {ring_out_data[*] ring_out_valid scan_out[15]}]
set_input_delay  {*}$ring_outside -max 4000 $ring_in
set_input_delay  {*}$ring_outside -min 0    $ring_in
set_output_delay {*}$ring_outside -max 4000 $ring_out
set_output_delay {*}$ring_outside -min 0    $ring_out

# ---------------------------------------------------------------- clock crossings
# clk_core and clk_ring stay asynchronous in shift. No chain crosses between
# them, and the functional crossings keep the same 833 ps bound without a hold
# check.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold                     -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold                     -from [get_clocks clk_ring] -to [get_clocks clk_core]
