# ============================================================================
# kakapo_stack_1200_shift.sdc : kakapo_stack constraints, speed grade 1200,
# scan shift mode
# ============================================================================
# Units are ps and fF, as in the ASAP7 libraries.

# ---------------------------------------------------------------- clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

set_clock_uncertainty -setup 35  [get_clocks clk_core]
set_clock_uncertainty -hold  8   [get_clocks clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold  8   [get_clocks clk_ring]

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

# ---------------------------------------------------------------- port budgets
# Every port keeps 4.0 ns, counted from the mean clock arrival at the
# registers of the copy that it serves (kakapo_stack_copies.tcl). The shared
# inputs count from u_dec0.
source constraints/kakapo_stack_1200_copies.tcl

for {set copy 0} {$copy < 8} {incr copy} {
    set_copy_budget input  [get_ports "ch${copy}_data\[*\] ch${copy}_valid dec${copy}_ready"] \
                           u_dec$copy clk_core 4000 0
    set_copy_budget output [get_ports "ch${copy}_ready dec${copy}_data\[*\] dec${copy}_last dec${copy}_valid"] \
                           u_dec$copy clk_core 4000 0
}

# Chains 0 to 14 are clocked by clk_core and chain 15 by clk_ring. They enter
# at u_dec0 and leave from u_dec7.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_copy_budget input  [concat [get_ports {rst_core_n scan_en test_mode}] $core_scan_in] u_dec0 clk_core 4000 0
set_copy_budget output $core_scan_out u_dec7 clk_core 4000 0

set_copy_budget input  [get_ports {ring_in_data[*] ring_in_valid rst_ring_n scan_in[15]}]  u_dec0 clk_ring 4000 0
set_copy_budget output [get_ports {ring_out_data[*] ring_out_valid scan_out[15]}]        u_dec7 clk_ring 4000 0
