# ============================================================================
# floorplan.tcl : kakapo outline, SRAM columns and pins
# ============================================================================

set db_block [ord::get_db_block]
set dbu      [$db_block getDbUnitsPerMicron]

proc um {value} { return [expr {double($value) / $::dbu}] }
proc snap_down {value step {origin 0}} { return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}] }
proc snap_up   {value step {origin 0}} { return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}] }

# ---------------------------------------------------------------- outline
# The die is frozen. Utilization is only reported.
set cell_area  0.0
set sram_area  0.0
set cell_count 0
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}

set margin  $core_margin
set core_lx $margin
set core_ly $margin
set core_ux [expr {$die_width - $margin}]
set core_uy [expr {$die_height - $margin}]
set core_area   [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set utilization [expr {($cell_area + $sram_area) / $core_area}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
                     -core_area [list $core_lx $core_ly $core_ux $core_uy] \
                     -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

set record [open $build_dir/floorplan.txt w]
puts $record [format "%-24s %12d"     synthesized_cells  $cell_count]
puts $record [format "%-24s %12.1f"   cell_area_um2      $cell_area]
puts $record [format "%-24s %12.1f"   sram_area_um2      $sram_area]
puts $record [format "%-24s %12.2f"   die_width_um       $die_width]
puts $record [format "%-24s %12.2f"   die_height_um      $die_height]
puts $record [format "%-24s %12.1f"   core_area_um2      $core_area]
puts $record [format "%-24s %12.4f"   utilization        $utilization]
close $record

# ---------------------------------------------------------------- SRAM columns
# Macro corners sit on a 2.16 um grid from the die origin, which is a whole
# number of rows (0.27) and of M4 tracks (0.048), so every SRAM pin lands on
# a track whatever the orientation.
set macro_step 2.16
set site_width 0.054

proc find_sram {name} {
    set found {}
    foreach inst [$::db_block getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\\\\\])${name}(\[./\\\\\]|$)" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] SRAM instances match $name"
    }
    return [lindex $found 0]
}

# Each column is flush with its core edge, so no row is left beside a macro
# on the outer side. A group stacks from the core's bottom or top edge.
proc place_column {side orientation from names} {
    set y [expr {$from eq "bottom" ? [snap_up $::core_ly $::macro_step] : $::core_uy}]
    foreach name $names {
        set inst   [find_sram $name]
        set master [$inst getMaster]
        set width  [um [$master getWidth]]
        set height [um [$master getHeight]]
        if {$side eq "west"} {
            set x $::core_lx
        } else {
            set x [snap_down [expr {$::core_ux - $width}] $::site_width $::core_lx]
        }
        if {$from eq "bottom"} {
            set y [snap_up $y $::macro_step]
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
            set y [expr {$y + $height}]
        } else {
            set y [snap_down [expr {$y - $height}] $::macro_step]
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        }
        $inst setPlacementStatus FIRM
    }
}

# The variable-order memories read in every decode cycle form the east
# column with their pins facing west, abutted from the south so that the
# three sum banks, which share their read and write buses bit for bit, lie
# next to each other. The decoded pins use the section north of them.
# Check-order memories, the snapshot and the map form the west column,
# mirrored to face east, which opens at mid-height for the control and
# channel pins.
place_column east R0 bottom {u_ram_sum0 u_ram_sum1 u_ram_sum2 u_ram_ch}
place_column west MY bottom {u_ram_map u_ram_esa}
place_column west MY top    {u_ram_snp u_ram_cns u_ram_esb}

# ---------------------------------------------------------------- rows and taps
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
        -halo_width_x $sram_pin_channel -halo_width_y $sram_halo

# ---------------------------------------------------------------- pins
# The gap of a column is its longest free section along the core edge,
# less the halo.
proc column_gap {side} {
    set spans {}
    foreach inst [$::db_block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x_middle [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {($side eq "west") != ($x_middle < $::die_width / 2)} continue
        lappend spans [list [um [$box yMin]] [um [$box yMax]]]
    }
    set low  $::core_ly
    set best {0 0}
    foreach span [concat [lsort -real -index 0 $spans] [list [list $::core_uy $::core_uy]]] {
        lassign $span y_low y_high
        if {$y_low - $low > [lindex $best 1] - [lindex $best 0]} { set best [list $low $y_low] }
        set low [expr {max($low, $y_high)}]
    }
    lassign $best gap_low gap_high
    return [list [expr {$gap_low + $::sram_halo}] [expr {$gap_high - $::sram_halo}]]
}

# Innermost x of the SRAM columns, for the north and south pins.
proc column_inner_edges {} {
    set west $::core_lx
    set east $::core_ux
    foreach inst [$::db_block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[um [$box xMin]] < $::die_width / 2} {
            set west [expr {max($west, [um [$box xMax]] + $::sram_pin_channel)}]
        } else {
            set east [expr {min($east, [um [$box xMin]] - $::sram_pin_channel)}]
        }
    }
    return [list $west $east]
}

proc expand_ports {text} {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $text -> bus first last]} {
        set ports {}
        set step [expr {$last >= $first ? 1 : -1}]
        for {set bit $first} {$bit != $last + $step} {incr bit $step} {
            lappend ports "$bus\[$bit\]"
        }
        return $ports
    }
    return [list $text]
}

# Order of pins by edge and group, and north partners, from the pin file.
set pin_groups [dict create]
set partners   [dict create]
set pin_file [open $pin_order_file r]
gets $pin_file
while {[gets $pin_file line] >= 0} {
    if {[string trim $line] eq ""} continue
    lassign [split $line ,] edge group ports partner_ports
    set ports [expand_ports $ports]
    dict lappend pin_groups "$edge $group" {*}$ports
    if {$partner_ports ne ""} {
        foreach port $ports partner [expand_ports $partner_ports] {
            dict set partners $port $partner
        }
    }
}
close $pin_file

# Track grids of the pin layers (offset 0.012, pitch 0.048 on M4 and M5).
set track_offset 0.012
set track_pitch  0.048
proc on_track {value} { return [expr {$::track_offset + round(($value - $::track_offset) / $::track_pitch) * $::track_pitch}] }

# Positions spread evenly over a span, at most max_pitch apart, centred.
proc spread {count low high max_pitch} {
    set pitch [expr {min($max_pitch, ($high - $low) / $count)}]
    set pitch [expr {floor($pitch / $::track_pitch) * $::track_pitch}]
    if {$pitch < 2 * $::track_pitch} {
        error "floorplan: $count pins do not fit between $low and $high um"
    }
    set start [expr {($low + $high) / 2 - $pitch * ($count - 1) / 2.0}]
    set positions {}
    for {set index 0} {$index < $count} {incr index} {
        lappend positions [on_track [expr {$start + $index * $pitch}]]
    }
    return $positions
}

set pin_position [dict create]
proc put_pins {edge ports positions} {
    foreach port $ports position $positions {
        switch $edge {
            west  { set location [list 0 $position];               set layer $::pin_layer_horizontal }
            east  { set location [list $::die_width $position];    set layer $::pin_layer_horizontal }
            south { set location [list $position 0];               set layer $::pin_layer_vertical }
            north { set location [list $position $::die_height];   set layer $::pin_layer_vertical }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        dict set ::pin_position $port [list $edge $position]
    }
}

# West: clocks, resets and test pins at mid-height, the channel input below
# them in the gap of the west column.
lassign [column_gap west] gap_low gap_high
set control  [dict get $pin_groups "west control"]
set control_positions [spread [llength $control] [expr {$die_height / 2 - 4}] [expr {$die_height / 2 + 4}] 1.152]
if {$gap_low > [lindex $control_positions 0] - 2 || $gap_high < [lindex $control_positions end] + 2} {
    error "floorplan: mid-height of the west edge is not inside the gap of the west column"
}
put_pins west $control $control_positions

set channel [dict get $pin_groups "west channel"]
put_pins west $channel [spread [llength $channel] $gap_low [expr {[lindex $control_positions 0] - 1}] 0.384]

# East: the decoded output in the gap of the east column.
lassign [column_gap east] gap_low gap_high
set decoded [dict get $pin_groups "east decoded"]
put_pins east $decoded [spread [llength $decoded] $gap_low $gap_high 0.768]

# South: the ring pins in the middle, the core scan inputs spread on both
# sides of them, so that each chain starts below its own part of the core.
lassign [column_inner_edges] inner_west inner_east
set ring [dict get $pin_groups "south ring"]
set ring_pitch 0.96
set ring_half  [expr {$ring_pitch * [llength $ring] / 2.0 + 2}]
set middle     [expr {$die_width / 2}]
put_pins south $ring [spread [llength $ring] [expr {$middle - $ring_half}] [expr {$middle + $ring_half}] $ring_pitch]

set scan [dict get $pin_groups "south scan"]
set scan_span [expr {$inner_east - $inner_west - 2 * $ring_half}]
set scan_pitch [expr {$scan_span / [llength $scan]}]
set scan_positions {}
for {set index 0} {$index < [llength $scan]} {incr index} {
    set x [expr {$inner_west + ($index + 0.5) * $scan_pitch}]
    if {$x > $middle - $ring_half} { set x [expr {$x + 2 * $ring_half}] }
    lappend scan_positions [on_track $x]
}
put_pins south $scan $scan_positions

# North: every pin exactly above its south partner, so stacked copies abut.
foreach group {scan ring} {
    set ports [dict get $pin_groups "north $group"]
    set positions [lmap port $ports { lindex [dict get $pin_position [dict get $partners $port]] 1 }]
    put_pins north $ports $positions
}
