# ============================================================================
# kakapo_1200_func.sdc : kakapo constraints, speed grade 1200, functional mode
# ============================================================================
# Units are ps and fF, as in the ASAP7 libraries.
#
# The 1200 grade runs the core at 1,200 MHz (833 ps). The core ports keep
# the 900 MHz grade's share of the period: 45% on the channel (375 ps) and
# 50% on the decoded output (416 ps). Crossings and asynchronous inputs are
# bounded by one core period (Kakapo-LDPC specification, "Speed grade
# 1200"). Everything else is the 900 MHz grade's.

# ---------------------------------------------------------------- clocks
create_clock -name clk_core -period 833   [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

set_clock_uncertainty -setup 35  [get_clocks clk_core]
set_clock_uncertainty -hold  8   [get_clocks clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold  8   [get_clocks clk_ring]

# Every pin of both trees, gates and clock pins included, at every corner
# (Kakapo-LDPC specification, "Clock tree and clock transition").
set_max_transition -clock_path 80 [get_clocks {clk_core clk_ring}]

# ---------------------------------------------------------------- mode
# Scan shift is off and the reset synchronizers are in circuit, so every
# scan multiplexer and clock-gate test enable selects the functional path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

set channel_in  [get_ports {ch_data[*] ch_valid}]
set channel_out [get_ports ch_ready]
set_input_delay  {*}$core_outside -max 375 $channel_in
set_input_delay  {*}$core_outside -min 0   $channel_in
set_output_delay {*}$core_outside -max 375 $channel_out
set_output_delay {*}$core_outside -min 0   $channel_out

set decoded_in  [get_ports dec_ready]
set decoded_out [get_ports {dec_data[*] dec_last dec_valid}]
set_input_delay  {*}$core_outside -max 416 $decoded_in
set_input_delay  {*}$core_outside -min 0   $decoded_in
set_output_delay {*}$core_outside -max 416 $decoded_out
set_output_delay {*}$core_outside -min 0   $decoded_out

# ---------------------------------------------------------------- clk_ring ports
set ring_outside [at_mean_arrival clk_ring]

set ring_in  [get_ports {ring_in_data[*] ring_in_valid}]
set ring_out [get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay  {*}$ring_outside -max 4000 $ring_in
set_input_delay  {*}$ring_outside -min 0    $ring_in
set_output_delay {*}$ring_outside -max 4000 $ring_out
set_output_delay {*}$ring_outside -min 0    $ring_out

# ---------------------------------------------------------------- scan ports
# scan_in reaches only the SI pins of scan flops, which load nothing while
# scan_en is held at 0, and nothing outside samples scan_out unless scan_en
# is 1. Both ends are still given port delays on the clock of their chain,
# so that every scan path is timed in this mode too (chains 0 to 14 on
# clk_core, chain 15 on clk_ring).
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

# Each scan_out follows a negative-level lockup latch, which opens half a
# period after the launching edge, so its budget is under half the period:
# the 900 MHz grade's share of the period, 22.5% (187 ps). The inputs take
# the channel's 375 ps.
set_input_delay  {*}$core_outside -max 375 $core_scan_in
set_input_delay  {*}$core_outside -min 0   $core_scan_in
set_output_delay {*}$core_outside -max 187 $core_scan_out
set_output_delay {*}$core_outside -min 0   $core_scan_out

set_input_delay  {*}$ring_outside -max 4000 [get_ports {scan_in[15]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {scan_out[15]}]

# ---------------------------------------------------------------- clock crossings
# clk_core and clk_ring are asynchronous. Every signal between them passes a
# two-flop synchronizer or is held stable by a request/acknowledge handshake
# until it is sampled, so only the wire and cell delay is bounded (833 ps) and
# hold is not checked.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold                     -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold                     -from [get_clocks clk_ring] -to [get_clocks clk_core]

# ---------------------------------------------------------------- asynchronous resets
# rst_core_n and rst_ring_n are asynchronous to both clocks and enter only the
# reset synchronizers, so their delay is bounded (833 ps) like a crossing and
# hold is not checked.
set reset_pins [get_ports {rst_core_n rst_ring_n}]
set_max_delay 833 -ignore_clock_latency -from $reset_pins
set_false_path -hold                     -from $reset_pins
