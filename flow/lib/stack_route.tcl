# ============================================================================
# stack_route.tcl : global and detailed route of a stack
# ============================================================================

source flow/lib/stack_common.tcl
set_thread_count $env(FLOW_THREADS)

set ::clock_tree_built 1
load_stage 3_clock
define_stack_scenes
source flow/$block/route.tcl
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- global route
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file [stage_path global_route_congestion rpt] -verbose
estimate_parasitics -global_routing
write_stack_report global_route_timing

# ---------------------------------------------------------------- detailed route
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
               -output_drc [stage_path route_drc rpt] -verbose 1

# ---------------------------------------------------------------- abutted pins
# Where two pins of a net touch, as between abutted copies, the router lays
# no wire, and extraction then leaves the net without parasitics. A wire on
# the pin layer across the touching pins is added for each such net. A
# port lying on a copy pin must not be bridged so, because the extraction
# of the sign-off stops on such a wire (ODB-0420).
proc bridge_abutted_pins {} {
    set block [ord::get_db_block]
    set bridged 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net getWire] ne "NULL"} continue
        set boxes {}
        set layer ""
        foreach iterm [$net getITerms] {
            lappend boxes [$iterm getBBox]
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach shape [$mpin getGeometry] { set layer [$shape getTechLayer] }
            }
        }
        foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
        if {[llength $boxes] < 2 || $layer eq ""} continue
        set x_low  [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
        set x_high [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
        set y_low  [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
        set y_high [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
        set half   [expr {[$layer getWidth] / 2}]
        set wire    [odb::dbWire_create $net]
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        $encoder newPath $layer ROUTED
        if {[$layer getDirection] eq "VERTICAL"} {
            set x [expr {($x_low + $x_high) / 2}]
            $encoder addPoint $x [expr {$y_low + $half}]
            $encoder addPoint $x [expr {$y_high - $half}]
        } else {
            set y [expr {($y_low + $y_high) / 2}]
            $encoder addPoint [expr {$x_low + $half}] $y
            $encoder addPoint [expr {$x_high - $half}] $y
        }
        $encoder end
        incr bridged
    }
    puts "route: $bridged nets of abutted pins bridged"
}
bridge_abutted_pins

check_antennas -report_file [stage_path route_antennas rpt]

save_stage 4_route
