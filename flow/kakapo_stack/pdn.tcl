# ============================================================================
# pdn.tcl : kakapo_stack M8 and M9 grid over the column
# ============================================================================

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- strips and bumps
# Rails on M1 and M2 feed the strip and margin rows, and M5 and M6 straps
# in the strips carry them up to the M9 straps. The margins' rails reach
# the strips at both ends. The M9 pairs run from the south
# edge to the north edge over both strips and seven columns of the copies,
# 19.656 um apart, and carry the assumed bumps. At twice that pitch, and
# with straps that stopped at the last M8 strap they joined, the drop from
# the bumps to the copies' M7 pins was 3.4% (VDD) and 6.6% (VSS) against
# the stack's 2% (the project's own check on the grid of run R08).
set m9_width   1.6
set m9_spacing 2.0
set m9_pitch   [expr {($die_width - $strip_width) / 8}]
set m9_offset  [expr {$strip_width / 2 - ($m9_width + $m9_spacing) / 2}]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4   -offset 2.673

# The M5 pairs stay in the strips. In the margins they would cross the ring
# and scan pins, which are on M5.
set m5_pitch 5.184
foreach strip_lx [list 0 [expr {$die_width - $strip_width}]] {
    set m5_offset [expr {2.4 + ceil(($strip_lx - 2.4) / $m5_pitch - 1e-6) * $m5_pitch}]
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset \
        -number_of_straps 2
}
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset \
    -extend_to_boundary

# Under the strips' M9 straps, M7 straps of the block's width take the M6
# straps up. A via stack straight from M6 to M9 left M7 landings wider than
# the M7 width rule allows and V6 cuts 34 nm apart (M7.W.2 and V6.S.1-2-3 in
# run R08), so each step has a strap and the cut pitches of the block's
# grid. One pair stands in each strip, centred under its M9 pair.
set m7_width   0.544
set m7_spacing [expr {$m9_width + $m9_spacing - $m7_width}]
set m7_offset  [expr {$m9_offset + ($m9_width - $m7_width) / 2}]
foreach strip {0 8} {
    add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m9_pitch \
        -offset [expr {$m7_offset + $strip * $m9_pitch}] -number_of_straps 1
}

# Horizontal M8 pairs every 20 um join the strips' M7 straps to their M9
# straps through discrete via arrays. Joined directly, each M7 strap and
# the M9 strap above it made one via array along the whole column, which
# the sign-off's solver took as one point: a spine buffer 880 um from it
# read a drop of 50.6% (run R10). The pairs stay in the strips, since the
# copies' own M8 straps take that layer over the copies. The lowest pair,
# below u_dec0's first straps, also lets pdngen carry those straps across
# both strips to the strips' M9, so that each net is one piece (without
# it, the strips and the copies were three pieces of each net).
add_pdn_stripe -grid core -layer M8 -width $m9_width -spacing $m9_spacing -pitch 20 -offset 3.16

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------- copies
# The chip's M8 straps are horizontal, VDD 10 um and VSS 30 um into every
# 40 um of each copy, as the block's own IR run assumed.
define_pdn_grid -name copies -macro -cells $copy_master -voltage_domains CORE -starts_with POWER

add_pdn_stripe -grid copies -layer M8 -width 1.6 -spacing 18.4 -pitch 40 -offset 10

add_pdn_connect -grid copies -layers {M7 M8}

# The default V8 array breaks the spacing in the GDS, so the cut pitch is given.
add_pdn_connect -grid copies -layers {M8 M9} -cut_pitch 0.114

pdngen
