# ============================================================================
# pdn.tcl : kakapo_stack M8 and M9 grid over the column
# ============================================================================

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- strips and bumps
# Rails on M1 and M2 feed the strip rows, and M5 and M6 straps in the
# strips carry them up to the M9 straps. The M9 straps run north over both
# strips and three columns of the copies, 39.312 um apart, and carry the
# assumed bumps.
set m9_width   1.6
set m9_spacing 2.0
set m9_pitch   [expr {($die_width - $strip_width) / 4}]
set m9_offset  [expr {$strip_width / 2 - ($m9_width + $m9_spacing) / 2}]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.184 -offset 2.4
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4   -offset 0.513
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch 0.114

# ---------------------------------------------------------------- copies
# The chip's M8 straps are horizontal, VDD 10 um and VSS 30 um into every
# 40 um of each copy, as the block's own IR run assumed.
define_pdn_grid -name copies -macro -cells $copy_master -voltage_domains CORE -starts_with POWER

add_pdn_stripe -grid copies -layer M8 -width 1.6 -spacing 18.4 -pitch 40 -offset 10

add_pdn_connect -grid copies -layers {M7 M8}

# The default V8 array breaks the spacing in the GDS, so the cut pitch is given.
add_pdn_connect -grid copies -layers {M8 M9} -cut_pitch 0.114

pdngen
