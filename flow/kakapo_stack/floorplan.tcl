# ============================================================================
# floorplan.tcl : kakapo_stack column, strips, rows, taps and pins
# ============================================================================

set db_block [ord::get_db_block]
set dbu      [$db_block getDbUnitsPerMicron]

proc um {value} { return [expr {double($value) / $::dbu}] }

# ---------------------------------------------------------------- copies
# The copies are found by master and sorted by the number in their name,
# which is their place from south to north.
set copies {}
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] getName] eq $copy_master} { lappend copies $inst }
}
if {[llength $copies] != $copy_count} {
    error "floorplan: [llength $copies] instances of $copy_master, expected $copy_count"
}
proc copy_number {inst} {
    if {![regexp {(\d+)$} [$inst getName] -> number]} {
        error "floorplan: [$inst getName] has no copy number"
    }
    return $number
}
set copies [lsort -command {apply {{a b} {expr {[copy_number $a] - [copy_number $b]}}}} $copies]

set copy_master_db [[lindex $copies 0] getMaster]
set copy_width     [um [$copy_master_db getWidth]]
set copy_height    [um [$copy_master_db getHeight]]

# ---------------------------------------------------------------- outline
# The column runs from the south margin to the north margin, so the end
# copies' ring and scan pins lie just inside the die edge. The strips west
# and east of it and the two margins hold the rows.
set die_width  [expr {$copy_width + 2 * $strip_width}]
set die_height [expr {$copy_count * $copy_height + 2 * $end_margin}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
                     -core_area [list 0 0 $die_width $die_height] \
                     -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

set index 0
foreach copy $copies {
    set y [expr {$end_margin + $index * $copy_height}]
    place_macro -macro_name [$copy getName] -location [list $strip_width $y] -orientation R0 -exact
    $copy setPlacementStatus FIRM
    incr index
}

# ---------------------------------------------------------------- rows and taps
# Rows stay only in the strips and in the margins, which hold the port
# buffers. The tap command leaves rows this short without taps, so each row
# gets taps at the middles of equal pieces no longer than a strip, which
# keeps every cell within half a strip of a tap. The rows keep 2 um from the
# copies' west and east edges, and one row from their south and north
# edges, where a rail on the edge would touch the copy's abstract.
cut_rows -halo_width_x 2.0 -halo_width_y 0.27

set tap [[ord::get_db] findMaster $tap_master]
set site_width [um [[[lindex [$db_block getRows] 0] getSite] getWidth]]
set site_dbu   [expr {round($site_width * $dbu)}]
set tap_count 0
foreach row [$db_block getRows] {
    set box [$row getBBox]
    set sites  [expr {round(([$box xMax] - [$box xMin]) / double($site_dbu))}]
    set pieces [expr {int(ceil($sites * $site_width / $strip_width - 1e-6))}]
    for {set piece 0} {$piece < $pieces} {incr piece} {
        set x [expr {[$box xMin] + (($sites * (2 * $piece + 1)) / (2 * $pieces)) * $site_dbu}]
        set inst [odb::dbInst_create $db_block $tap "tap_$tap_count"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus FIRM
        incr tap_count
    }
}

set record [open $build_dir/floorplan.txt w]
puts $record [format "%-24s %12d"   copies        [llength $copies]]
puts $record [format "%-24s %12.3f" copy_width_um  $copy_width]
puts $record [format "%-24s %12.3f" copy_height_um $copy_height]
puts $record [format "%-24s %12.3f" strip_width_um $strip_width]
puts $record [format "%-24s %12.3f" end_margin_um  $end_margin]
puts $record [format "%-24s %12.3f" die_width_um   $die_width]
puts $record [format "%-24s %12.3f" die_height_um  $die_height]
puts $record [format "%-24s %12d"   rows           [llength [$db_block getRows]]]
puts $record [format "%-24s %12d"   taps           $tap_count]
close $record

# ---------------------------------------------------------------- pins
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

set pin_groups [dict create]
set pin_file [open $pin_order_file r]
gets $pin_file
while {[gets $pin_file line] >= 0} {
    if {[string trim $line] eq ""} continue
    lassign [split $line ,] edge group ports
    dict lappend pin_groups "$edge $group" {*}[expand_ports $ports]
}
close $pin_file

# The copy pin that a port's net reaches, as its layer and centre.
proc copy_pin_of {port} {
    set bterm [$::db_block findBTerm $port]
    if {$bterm eq "NULL"} { error "floorplan: no port $port" }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[$iterm getInst] getMaster] ne $::copy_master_db} continue
        set box [$iterm getBBox]
        set layer ""
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] { set layer [[$shape getTechLayer] getName] }
        }
        return [list [[$iterm getInst] getName] $layer [um [$box xCenter]] [um [$box yCenter]]]
    }
    error "floorplan: port $port reaches no copy"
}

# Ports that feed one copy pin take its place on the die edge, so that a
# straight wire on the pin's own layer crosses the strip or the end margin.
set pin_count 0
dict for {key ports} $pin_groups {
    lassign $key edge group
    if {$group eq "control"} continue
    foreach port $ports {
        lassign [copy_pin_of $port] copy layer x y
        switch $edge {
            west  { set location [list 0 $y] }
            east  { set location [list $die_width $y] }
            south { set location [list $x 0] }
            north { set location [list $x $die_height] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr pin_count
    }
}

# The shared pins sit at mid-height of the west edge, between u_dec3 and
# u_dec4, where the spine of each shared net starts.
set track_offset 0.012
set track_pitch  0.048
set control_pitch 0.96
set control [dict get $pin_groups "west control"]
set first [expr {$die_height / 2 - $control_pitch * ([llength $control] - 1) / 2.0}]
set index 0
foreach port $control {
    set y [expr {$first + $index * $control_pitch}]
    set y [expr {$track_offset + round(($y - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $port -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
    incr pin_count
    incr index
}
puts "floorplan: $pin_count pins placed"
