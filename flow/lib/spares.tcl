# ============================================================================
# spares.tcl : tied spare cell groups spread over the rows
# ============================================================================

# ---------------------------------------------------------------- area
# Rectangles less one box, each cut into up to four pieces.
proc spare_cut {rects box} {
    lassign $box bx0 by0 bx1 by1
    set kept {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$bx0 >= $x1 || $bx1 <= $x0 || $by0 >= $y1 || $by1 <= $y0} {
            lappend kept $rect
            continue
        }
        set low  [expr {max($y0, $by0)}]
        set high [expr {min($y1, $by1)}]
        if {$by0 > $y0} { lappend kept [list $x0 $y0 $x1 $by0] }
        if {$by1 < $y1} { lappend kept [list $x0 $by1 $x1 $y1] }
        if {$bx0 > $x0} { lappend kept [list $x0 $low $bx0 $high] }
        if {$bx1 < $x1} { lappend kept [list $bx1 $low $x1 $high] }
    }
    return $kept
}

# The floorplan cut the rows around each SRAM and its pin channel, so the
# rows, merged into rectangles, less hard blockages and instance halos, are
# the standard-cell area.
proc spare_area {} {
    set block [ord::get_db_block]
    set spans [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend spans [list [$box xMin] [$box xMax]] [list [$box yMin] [$box yMax]]
    }
    set rects {}
    dict for {span ranges} $spans {
        lassign $span x0 x1
        set bottom {}
        foreach range [lsort -integer -index 0 $ranges] {
            lassign $range y0 y1
            if {$bottom ne "" && $y0 == $top} {
                set top $y1
                continue
            }
            if {$bottom ne ""} { lappend rects [list $x0 $bottom $x1 $top] }
            set bottom $y0
            set top    $y1
        }
        lappend rects [list $x0 $bottom $x1 $top]
    }

    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        set rects [spare_cut $rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box  [$inst getBBox]
        set halo [$inst getHalo]
        set grow {0 0 0 0}
        if {$halo ne "NULL"} { set grow [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] }
        lassign $grow left bottom right top
        set rects [spare_cut $rects [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
                                          [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]]
    }
    return $rects
}

# ---------------------------------------------------------------- distance
proc spare_steps {low high step} {
    set values {}
    for {set value $low} {$value < $high} {incr value $step} { lappend values $value }
    lappend values $high
    return $values
}

# Largest distance from a sample of the area to its nearest point, in
# database units, and the sample where it is found.
proc spare_worst {rects points step} {
    set worst 0
    set worst_at {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        set ys [spare_steps $y0 $y1 $step]
        foreach x [spare_steps $x0 $x1 $step] {
            foreach y $ys {
                set near -1
                foreach point $points {
                    lassign $point px py
                    set square [expr {($x - $px) * ($x - $px) + ($y - $py) * ($y - $py)}]
                    if {$near < 0 || $square < $near} {
                        set near $square
                        if {$near <= $worst} break
                    }
                }
                if {$near > $worst} {
                    set worst    $near
                    set worst_at [list $x $y]
                }
            }
        }
    }
    return [list [expr {sqrt($worst)}] $worst_at]
}

# ---------------------------------------------------------------- grid
# Tiles over the area's bounding box, one group at the point of each tile's
# share of the area nearest the tile's centre. Tiles start twice the reach
# wide and high, and the longer side is split until the samples agree.
proc spare_grid {rects reach step} {
    set x0 [tcl::mathfunc::min {*}[lmap rect $rects { lindex $rect 0 }]]
    set y0 [tcl::mathfunc::min {*}[lmap rect $rects { lindex $rect 1 }]]
    set x1 [tcl::mathfunc::max {*}[lmap rect $rects { lindex $rect 2 }]]
    set y1 [tcl::mathfunc::max {*}[lmap rect $rects { lindex $rect 3 }]]
    set columns [expr {max(1, int(ceil(($x1 - $x0) / (2.0 * $reach))))}]
    set rows    [expr {max(1, int(ceil(($y1 - $y0) / (2.0 * $reach))))}]

    while 1 {
        set width  [expr {double($x1 - $x0) / $columns}]
        set height [expr {double($y1 - $y0) / $rows}]
        set points {}
        for {set row 0} {$row < $rows} {incr row} {
            for {set column 0} {$column < $columns} {incr column} {
                set tx0 [expr {$x0 + $column * $width}]
                set ty0 [expr {$y0 + $row * $height}]
                set tx1 [expr {$tx0 + $width}]
                set ty1 [expr {$ty0 + $height}]
                set cx  [expr {($tx0 + $tx1) / 2}]
                set cy  [expr {($ty0 + $ty1) / 2}]
                set best {}
                foreach rect $rects {
                    lassign $rect rx0 ry0 rx1 ry1
                    set ix0 [expr {max($rx0, $tx0)}]
                    set iy0 [expr {max($ry0, $ty0)}]
                    set ix1 [expr {min($rx1, $tx1)}]
                    set iy1 [expr {min($ry1, $ty1)}]
                    if {$ix0 >= $ix1 || $iy0 >= $iy1} continue
                    set px [expr {round(min(max($cx, $ix0), $ix1))}]
                    set py [expr {round(min(max($cy, $iy0), $iy1))}]
                    set square [expr {($px - $cx) ** 2 + ($py - $cy) ** 2}]
                    if {$best eq "" || $square < [lindex $best 2]} { set best [list $px $py $square] }
                }
                if {$best ne ""} { lappend points [lrange $best 0 1] }
            }
        }
        lassign [spare_worst $rects $points $step] worst
        if {$worst <= $reach} {
            return [list $columns $rows $width $height $points $worst]
        }
        if {$width >= $height} { incr columns } else { incr rows }
    }
}

# ---------------------------------------------------------------- groups
# Adds the groups of ::spare_cells, each input tied low by the group's own
# ::spare_tie_cell, writes their map to the build folder and returns the
# names of the new cells. It must run inside an incremental global routing
# session so that the tie nets are routed at its end. Every existing
# instance is locked while the placer legalises the spares, and the run
# fails if one of them moved.
proc place_spare_groups {} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set dbu   [$block getDbUnitsPerMicron]
    set prefix $::spare_prefix

    # masters
    set members {}
    foreach {role name} [concat $::spare_cells [list tie $::spare_tie_cell]] {
        set master [$db findMaster $name]
        if {$master eq "NULL"} { error "spares: no master $name" }
        foreach pattern $::dont_use_cells {
            if {[string match $pattern $name]} { error "spares: $name is a dont_use cell ($pattern)" }
        }
        lappend members $role $master
    }
    if {[$block findInst ${prefix}_g00_tie] ne "NULL"} {
        error "spares: the block already holds spare groups"
    }

    # grid
    set step  [expr {round($::spare_sample_step * $dbu)}]
    set reach [expr {$::spare_reach * $dbu}]
    set area  [spare_area]
    lassign [spare_grid $area $reach $step] columns rows width height points planned
    puts [format "spares: %d groups on a grid of %d x %d tiles of %.1f x %.1f um, worst distance %.1f um as planned" \
              [llength $points] $columns $rows [expr {$width / $dbu}] [expr {$height / $dbu}] [expr {$planned / $dbu}]]

    # lock
    set frozen {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
            error "spares: fillers must be removed first ([$inst getName])"
        }
        set status [$inst getPlacementStatus]
        if {$status in {NONE UNPLACED}} continue
        lappend frozen [list $inst $status [$inst getLocation] [$inst getOrient]]
    }
    foreach entry $frozen {
        [lindex $entry 0] setPlacementStatus LOCKED
    }

    # create
    set site_row [lindex [$block getRows] 0]
    set site_width  [[$site_row getSite] getWidth]
    set row_height  [[$site_row getSite] getHeight]
    set core        [$block getCoreArea]
    set spares {}
    set index 0
    foreach point $points {
        set group [format "%s_g%02d" $prefix $index]
        set net   [odb::dbNet_create $block ${group}_low]
        $net setSigType SIGNAL

        # Members go into spare_rows stacked rows of about equal width,
        # the widest first, centred on the grid point.
        set lines [lrepeat $::spare_rows {}]
        set lengths [lrepeat $::spare_rows 0]
        foreach {role master} [lsort -stride 2 -index 1 -decreasing -command spare_by_width $members] {
            set line [lsearch -exact $lengths [tcl::mathfunc::min {*}$lengths]]
            lset lines $line [concat [lindex $lines $line] [list $role $master]]
            lset lengths $line [expr {[lindex $lengths $line] + [$master getWidth]}]
        }
        lassign $point px py
        puts [format "spares: %s at (%.2f, %.2f)" $group [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]]
        set line_index 0
        foreach line $lines length $lengths {
            set y [expr {$py + ($line_index - ($::spare_rows - 1) / 2.0) * $row_height}]
            set y [expr {[$core yMin] + round(($y - [$core yMin]) / $row_height) * $row_height}]
            set x [expr {[$core xMin] + round(($px - $length / 2.0 - [$core xMin]) / $site_width) * $site_width}]
            foreach {role master} $line {
                set inst [odb::dbInst_create $block $master ${group}_$role]
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
                    if {$role eq "tie" ? [$mterm getIoType] eq "OUTPUT" : [$mterm getIoType] eq "INPUT"} {
                        $iterm connect $net
                    }
                }
                $inst setLocation [expr {int($x)}] [expr {int($y)}]
                $inst setPlacementStatus PLACED
                lappend spares [list $index $inst $px $py]
                set x [expr {$x + [$master getWidth]}]
            }
            incr line_index
        }
        incr index
    }
    global_connect

    # legalise
    detailed_placement

    set moved {}
    foreach entry $frozen {
        lassign $entry inst status location orient
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            lappend moved [$inst getName]
        }
        $inst setPlacementStatus $status
    }
    if {[llength $moved]} {
        error "spares: [llength $moved] existing instances moved, first [lindex $moved 0]"
    }
    puts "spares: [llength $frozen] existing instances checked, none moved"

    # Spare flops stay free of dont_touch, which would stop the tree builder.
    # The tie connections are made first because the database refuses to
    # change a dont_touch instance.
    set centres [dict create]
    set farthest 0.0
    foreach entry $spares {
        lassign $entry index inst px py
        if {[$inst getPlacementStatus] ne "PLACED"} { error "spares: [$inst getName] is not placed" }
        set clocked 0
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] eq "CLOCK"} { set clocked 1 }
        }
        if {!$clocked} { $inst setDoNotTouch 1 }
        set box [$inst getBBox]
        dict lappend centres $index [list [$box xCenter] [$box yCenter]]
        set farthest [expr {max($farthest, hypot([$box xCenter] - $px, [$box yCenter] - $py))}]
    }

    # distance
    set placed {}
    dict for {index centre_list} $centres {
        set count [llength $centre_list]
        lappend placed [list [expr {[tcl::mathop::+ {*}[lmap c $centre_list { lindex $c 0 }]] / $count}] \
                             [expr {[tcl::mathop::+ {*}[lmap c $centre_list { lindex $c 1 }]] / $count}]]
    }
    lassign [spare_worst $area $placed $step] worst worst_at
    puts [format "spares: cells within %.1f um of their grid point" [expr {$farthest / $dbu}]]
    puts [format "spares: worst distance to a group centre %.1f um, at (%.1f, %.1f)" \
              [expr {$worst / $dbu}] [expr {[lindex $worst_at 0] / double($dbu)}] [expr {[lindex $worst_at 1] / double($dbu)}]]
    if {$worst > $reach} {
        error "spares: the placed groups leave a point [format %.1f [expr {$worst / $dbu}]] um from the nearest one"
    }

    # map
    set map [open [stage_path spares csv] w]
    puts $map "group,instance,master,x,y"
    foreach entry $spares {
        lassign $entry index inst
        set location [$inst getLocation]
        puts $map [format "%d,%s,%s,%.3f,%.3f" $index [$inst getName] [[$inst getMaster] getName] \
                       [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
    }
    close $map
    return [lmap entry $spares { [lindex $entry 1] getName }]
}

proc spare_by_width {first second} {
    return [expr {[$first getWidth] - [$second getWidth]}]
}
