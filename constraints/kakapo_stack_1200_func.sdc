# ============================================================================
# kakapo_stack_1200_func.sdc : kakapo_stack constraints, speed grade 1200,
# functional mode
# ============================================================================
# Units are ps and fF, as in the ASAP7 libraries.
#
# The 1200 grade runs the core at 1,200 MHz (833 ps), with the block's port
# budgets of that grade (375 ps on the channel, 416 ps on the decoded
# output) and one core period on the asynchronous inputs (Kakapo-LDPC
# specification, "Speed grade 1200").

# ---------------------------------------------------------------- clocks
create_clock -name clk_core -period 833   [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]

set_clock_uncertainty -setup 35  [get_clocks clk_core]
set_clock_uncertainty -hold  8   [get_clocks clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold  8   [get_clocks clk_ring]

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

# ---------------------------------------------------------------- port budgets
# Each budget counts from the mean clock arrival at the registers of the copy
# that the port serves (kakapo_stack_copies.tcl). It is the copy's own budget
# less the stack's port stage, the buffer and wires between the port and the
# copy pin, at its slowest at SS.
source constraints/kakapo_stack_1200_copies.tcl
set port_stage_in  80
set port_stage_out 50

for {set copy 0} {$copy < 8} {incr copy} {
    set_copy_budget input  [get_ports "ch${copy}_data\[*\] ch${copy}_valid"] u_dec$copy clk_core \
                           [expr {375 - $port_stage_in}] 0
    set_copy_budget output [get_ports "ch${copy}_ready"] u_dec$copy clk_core \
                           [expr {375 - $port_stage_out}] 0
    set_copy_budget input  [get_ports "dec${copy}_ready"] u_dec$copy clk_core \
                           [expr {416 - $port_stage_in}] 0
    set_copy_budget output [get_ports "dec${copy}_data\[*\] dec${copy}_last dec${copy}_valid"] u_dec$copy clk_core \
                           [expr {416 - $port_stage_out}] 0
}

# The ring enters u_dec0 and leaves u_dec7, whose pins are the stack's.
set_copy_budget input  [get_ports {ring_in_data[*] ring_in_valid}]   u_dec0 clk_ring [expr {4000 - $port_stage_in}] 0
set_copy_budget output [get_ports {ring_out_data[*] ring_out_valid}] u_dec7 clk_ring [expr {4000 - $port_stage_out}] 0

# ---------------------------------------------------------------- scan ports
# scan_in reaches only the SI pins of the first scan flops in u_dec0, which
# load nothing while scan_en is held at 0, and scan_out of u_dec7 is held at
# 0 by its gate while scan_en is 0. Both ends keep the block's port delays,
# less the port stage, on the clock of their chain (chains 0 to 14 on
# clk_core, chain 15 on clk_ring).
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_copy_budget input  $core_scan_in  u_dec0 clk_core [expr {375 - $port_stage_in}] 0
set_copy_budget output $core_scan_out u_dec7 clk_core [expr {187 - $port_stage_out}] 0
set_copy_budget input  [get_ports {scan_in[15]}]  u_dec0 clk_ring [expr {4000 - $port_stage_in}] 0
set_copy_budget output [get_ports {scan_out[15]}] u_dec7 clk_ring [expr {4000 - $port_stage_out}] 0

# With scan_en at 0, the AND gate at the end of each chain in u_dec7 holds
# scan_out at 0. The copy's view holds the arcs of both modes and cannot
# show that, so the paths to the stack's scan_out ports are false in this
# mode. The stack's testbench checks that every scan_out stays 0 while
# scan_en is 0, on the RTL and on the netlists.
set_false_path -to [get_ports scan_out*]

# The same gate holds the scan_out pin of chains 0 to 14 at 0 in every copy
# while scan_en is 0, so the hops from one copy to the next carry no data in
# this mode. Their setup is checked one period later, and hold stays at its
# own edge; the shift mode times the hops in full. The block's testbench
# checks the gate on the block's RTL and netlist: scan_out[14:0] stays 0
# while scan_en is 0 (its port protocol check). Chain 15, on clk_ring,
# keeps its single-cycle check.
for {set copy 0} {$copy < 7} {incr copy} {
    for {set chain 0} {$chain < 15} {incr chain} {
        set hop [get_pins "u_dec$copy/scan_out\[$chain\]"]
        set_multicycle_path 2 -setup -through $hop
        set_multicycle_path 1 -hold  -through $hop
    }
}

# ---------------------------------------------------------------- asynchronous resets
# rst_core_n and rst_ring_n are asynchronous to both clocks and enter only the
# reset synchronizers of the copies, so their delay is bounded (833 ps) like a
# crossing and hold is not checked. The crossings between the two clocks lie
# inside the copies, whose own constraints bound them; the copies' views hold
# no path from one clock to the other.
set reset_pins [get_ports {rst_core_n rst_ring_n}]
set_max_delay 833 -ignore_clock_latency -from $reset_pins
set_false_path -hold                     -from $reset_pins
