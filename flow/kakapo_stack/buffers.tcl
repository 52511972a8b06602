# ============================================================================
# buffers.tcl : kakapo_stack control spines and port buffers
# ============================================================================

# The resets, test_mode and scan_en reach all eight copies. Each gets a
# buffer at its port and a balanced spine in the west strip, so that no copy
# pin hangs on 2 mm of bare wire.

# A repeater at least every 200 um keeps the slew at every pin under the
# 320 ps of the libraries. Spans of 300 um gave 525 ps at the slow corner.
foreach port {rst_core_n rst_ring_n test_mode scan_en} {
    set sinks [get_pins -of_objects [get_nets $port] -filter "direction == input"]
    build_spine $port $sinks -cell BUFx12f_ASAP7_75t_L -x 3.0 -max_span 200
}

# ---------------------------------------------------------------- port buffers
# Every other port reaches exactly one copy pin. It gets a buffer of its own
# in the row of that pin, beside the copy's edge: in the west strip for the
# channel ports, the east strip for the decoded ports, and the south and
# north margins for the ring and scan ports. Only the short wire from the
# buffer to the copy pin then hangs on the pin, and the port sees one
# buffer input whatever lies behind it.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

set port_buffer_cell BUFx4f_ASAP7_75t_L
set port_buffer_gap  0.5
set row_height 0.27

proc copy_side {iterm} {
    set pin  [$iterm getBBox]
    set copy [[$iterm getInst] getBBox]
    set to_side [list [expr {[$pin xMin] - [$copy xMin]}] west  [expr {[$copy xMax] - [$pin xMax]}] east \
                      [expr {[$pin yMin] - [$copy yMin]}] south [expr {[$copy yMax] - [$pin yMax]}] north]
    return [lindex [lsort -stride 2 -integer $to_side] 1]
}

set port_buffer_count 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] ne "SIGNAL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set iterm [lindex $iterms 0]
    if {![[[$iterm getInst] getMaster] isBlock]} continue

    set port   [$bterm getName]
    set name   port_buffer_[regsub -all {[^A-Za-z0-9]} $port _]
    set pin_box  [$iterm getBBox]
    set copy_box [[$iterm getInst] getBBox]
    set pin_x [um [$pin_box xCenter]]
    set pin_y [um [$pin_box yCenter]]
    switch [copy_side $iterm] {
        west  { set location [list [expr {[um [$copy_box xMin]] - $port_buffer_gap - 1.0}] $pin_y] }
        east  { set location [list [expr {[um [$copy_box xMax]] + $port_buffer_gap}] $pin_y] }
        south { set location [list $pin_x [expr {[um [$copy_box yMin]] - $port_buffer_gap - $row_height}]] }
        north { set location [list $pin_x [expr {[um [$copy_box yMax]] + $port_buffer_gap}]] }
    }

    if {[$bterm getIoType] eq "INPUT"} {
        set copy_pin [get_pins -quiet [$iterm getName]]
        if {[llength $copy_pin] != 1} { error "buffers: [$iterm getName] matches [llength $copy_pin] pins" }
        insert_buffer -buffer_cell $port_buffer_cell -load_pins $copy_pin -location $location \
                      -buffer_name $name -net_name ${name}_net
    } else {
        insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] -location $location \
                      -buffer_name $name -net_name ${name}_net
    }
    incr port_buffer_count
}
puts "buffers: $port_buffer_count port buffers"
