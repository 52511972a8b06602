# ============================================================================
# pdn.tcl : kakapo power grid, speed grade 1200
# ============================================================================

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- core grid
# Rails on M1 and M2 follow the rows. M5 and M6 straps make the block mesh,
# and M7 straps carry it to the chip's horizontal M8 straps. The M7 straps
# are the abstract's supply pins, so they stand exactly as in the 900 MHz
# grade.
#
# The grade's SRAM power is a third higher. M5 straps stand at half the
# 900 MHz grade's pitch because the rails are the weak part for the cells:
# at 5.4 um the hold buffers at the row ends beside the east column dropped
# 0.89% on VSS (run R26). M6 straps are 0.544 um wide so that they carry the
# west column's current to the M7 straps east of it.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48  -pitch 5.4  -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's own M6 to M7 vias stand 34 nm apart, which breaks the V6 spacing
# rule of the ASAP7 deck, so the cut pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# ---------------------------------------------------------------- SRAM grid
# The SRAM supply pins are M4 bars across each macro. M5 straps at 1.35 um
# cross them over every macro, which halves the run along each bar and
# doubles its vias, and join the core's M6.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { lappend macro_masters [$master getName] }
}
set macro_masters [lsort -unique $macro_masters]

define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells $macro_masters -halo {1.0 1.0 1.0 1.0}

add_pdn_stripe  -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 1.2
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
