# ============================================================================
# eco_route.tcl : routes of an ECO's nets beside held wiring
# ============================================================================

# Every net that the patch left routed is special in this copy of the
# layout, so the router leaves its wires where they are and routes only the
# nets whose pins changed
source flow/common.tcl
set step $::env(ECO_ROUTE_STEP)
read_layout_lefs
read_def $build/${step}_held.def
set_routing_layers -signal $signal_layers -clock $clock_layers

set reports $build/reports
file mkdir $reports

# The guides are those of the incremental global route in the patched
# layout. A global route in this copy would take the held wiring as full
# blockages and send the nets round the congested channels.
read_guides $build/${step}_held.guide
# A metal-only ECO may keep the upper signal layers out of the route
set layers $signal_layers
if {[info exists ::env(ECO_ROUTE_LAYERS)]} {
    set layers $::env(ECO_ROUTE_LAYERS)
}
detailed_route -output_drc $reports/${step}_route_drc.rpt \
    -bottom_routing_layer [lindex [split $layers -] 0] \
    -top_routing_layer [lindex [split $layers -] 1]

# The held wiring is drawn in this copy with square ends and whole
# rectangles, so the checker can report its own joints, which the layout
# does not have. A violation that names a routed net fails the stage.
set channel [open $::env(ECO_NETS)]
set routed [split [string trim [read $channel]] \n]
close $channel
set channel [open $reports/${step}_route_drc.rpt]
set failures {}
foreach line [split [read $channel] \n] {
    if {![regexp {srcs:(.*)$} $line -> sources]} continue
    foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name] && [lsearch -exact $routed $name] >= 0} {
            lappend failures $name
        }
    }
}
close $channel
if {[llength $failures]} {
    error "ECO: routed nets with violations: [lsort -unique $failures]"
}
puts "ECO: [llength $routed] nets routed with no violation"

write_def $build/${step}_routed.def
