# ECO 3 routing of the rewired nets, every other wire held

source [file dirname [info script]]/../flow/common.tcl

# Read the rewired layout from its DEF
read_lef $tech_lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $macro_lef
read_def $build_dir/patched.def
set block [ord::get_db_block]
set_thread_count 4

# Nets to route
set rerouted {}
set list [open $build_dir/rerouted_nets.txt]
foreach line [split [read $list] \n] {
  if {$line ne {} && ![string match #* $line]} {
    lappend rerouted $line
  }
}
close $list
set rerouted [lsort $rerouted]
foreach name $rerouted {
  if {[$block findNet $name] eq "NULL"} {
    stop_flow "net $name to route is not in the layout"
  }
}

# Make every other net special, its wires special wires of the same shapes,
# so that the router treats them as fixed and neither rips up nor moves them
set start [clock seconds]
set shape [odb::dbShape]
set shape_iterator [odb::dbWireShapeItr]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact -sorted $rerouted [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special_wire [odb::dbSWire_create $net ROUTED]
    $shape_iterator begin $wire
    while {[$shape_iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special_wire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco3 route: $held nets held as special wires, $held_shapes shapes, [expr {[clock seconds] - $start}] s"

# Route the rewired nets below M6, so that M6 and above and their vias stay as they are
set_routing_layers -signal M2-M5
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose
detailed_route -top_routing_layer M5 -output_drc $build_dir/reports/eco3_route_drc.rpt -verbose 1
set markers [llength [[$block findMarkerCategory DRC] getAllMarkers]]
puts "eco3 route: [llength $rerouted] nets routed, $markers markers"
if {$markers > 0} {
  stop_flow "the router left $markers markers, see $build_dir/reports/eco3_route_drc.rpt"
}
write_def $build_dir/routed.def
