# Picture of the metal revision around minv_regs: the spares put to use and the rerouted nets

source [file dirname [info script]]/../flow/settings.tcl

# Read the layout
read_lef $tech_lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $macro_lef
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]

# The spares and nets, from the list that eco/eco3_changes.py writes
set spares {}
set nets {}
set list [open $::env(ECO_TOUCHED)]
while {[gets $list line] >= 0} {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    {spare used} { lappend spares [lindex $fields 1] }
    {net rerouted} - {net added} { lappend nets [lindex $fields 1] }
  }
}
close $list
if {[llength $spares] == 0 || [llength $nets] == 0} {
  error "$::env(ECO_TOUCHED) lists [llength $spares] spares in use and [llength $nets] rerouted nets"
}

# Frame the spares with a margin
set x1 1e9
set y1 1e9
set x2 -1e9
set y2 -1e9
foreach name $spares {
  set box [[$block findInst $name] getBBox]
  set x1 [expr {min($x1, [$box xMin])}]
  set y1 [expr {min($y1, [$box yMin])}]
  set x2 [expr {max($x2, [$box xMax])}]
  set y2 [expr {max($y2, [$box yMax])}]
}
set margin 6000
set area [list [expr {($x1 - $margin) / 1000.0}] [expr {($y1 - $margin) / 1000.0}] \
  [expr {($x2 + $margin) / 1000.0}] [expr {($y2 + $margin) / 1000.0}]]
puts "eco3 picture: [llength $spares] spares in use, [llength $nets] rerouted nets, area $area um"

set draw {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  foreach layer {M1 M2 M3 M4 M5 V1 V2 V3 V4} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $spares {
    gui::highlight_inst $name 2
  }
  foreach name $nets {
    if {[$block findNet $name] ne "NULL"} {
      gui::highlight_net $name 0
    }
  }
  save_image -area $area -resolution $::env(FLOW_RESOLUTION) $::env(FLOW_IMAGE)
}
gui::show $draw false
