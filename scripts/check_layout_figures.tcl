# ============================================================================
# check_layout_figures.tcl : SLVT share, utilization and outline of the layout
# ============================================================================

set block     $env(FLOW_BLOCK)
set build_dir $env(FLOW_BUILD)
source flow/$block/setup.tcl

set check_file [expr {[info exists env(LAYOUT_DB)] ? $env(LAYOUT_DB) : "$build_dir/final.odb"}]

set max_slvt_share    0.32
set start_utilization 0.47
set utilization_band  0.05

set failures 0
proc verdict {name ok detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    if {!$ok} { incr ::failures }
}

# ---------------------------------------------------------------- design
set lef_dir $platform_dir/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour $cell_flavours {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach sram $sram_masters {
    read_lef $lef_dir/$sram.lef
}
if {[file extension $check_file] eq ".def"} {
    read_def $check_file
} else {
    read_db $check_file
}

set db_block [ord::get_db_block]
set dbu      [$db_block getDbUnitsPerMicron]
proc area_um2 {width height} { expr {double($width) * $height / $::dbu / $::dbu} }

# ---------------------------------------------------------------- cells
# Fill, decap and tap cells are left out of the cell count. Taps count
# towards the used area, as in the floorplan's sizing.
set cells       0
set slvt_cells  0
set cell_area   0.0
set slvt_area   0.0
set tap_area    0.0
set macro_area  0.0
set macros      0
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    set area   [area_um2 [$master getWidth] [$master getHeight]]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    switch -- [$master getType] {
        CORE_SPACER  { continue }
        CORE_WELLTAP { set tap_area [expr {$tap_area + $area}]; continue }
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_cells
        set slvt_area [expr {$slvt_area + $area}]
    }
}

if {$cells == 0} {
    verdict "slvt share" 0 "no standard cells in $check_file"
} else {
    set share [expr {double($slvt_cells) / $cells}]
    verdict "slvt share" [expr {$share <= $max_slvt_share}] \
        [format "%.2f%% of %d cells (%d SLVT, %.2f%% of cell area), limit %.0f%%" \
             [expr {100.0 * $share}] $cells $slvt_cells [expr {100.0 * $slvt_area / $cell_area}] \
             [expr {100.0 * $max_slvt_share}]]
}

# ---------------------------------------------------------------- outline
set die  [$db_block getDieArea]
set core [$db_block getCoreArea]
set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set ratio [expr {$die_height / $die_width}]
verdict "aspect ratio" [expr {abs($ratio - 2.0) < 1e-3}] \
    [format "die %.2f x %.2f um, height %.4f times the width" $die_width $die_height $ratio]

# The specification sizes the outline for 47% and states no final bound, so
# the band of 5 points is this check's own.
set core_area [area_um2 [$core dx] [$core dy]]
set utilization [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
verdict "utilization" [expr {abs($utilization - $start_utilization) <= $utilization_band}] \
    [format "%.2f%% (cells %.1f, taps %.1f, %d macros %.1f over core %.1f um2), start %.0f%%, band %.0f points" \
         [expr {100.0 * $utilization}] $cell_area $tap_area $macros $macro_area $core_area \
         [expr {100.0 * $start_utilization}] [expr {100.0 * $utilization_band}]]

exit [expr {$failures ? 1 : 0}]
