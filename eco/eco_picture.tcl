# Picture of an ECO layout: the cells that the ECOs added and the spares that
# they put to use, over the placed cells and macros

source [file dirname [info script]]/../flow/settings.tcl

# Read the layout
read_lef $tech_lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $macro_lef
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]

# The touched instances, from the list that eco/eco_changes.py writes
set added {}
set spares {}
set list [open $::env(ECO_TOUCHED)]
while {[gets $list line] >= 0} {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    added { lappend added [lindex $fields 1] }
    {spare used} { lappend spares [lindex $fields 1] }
  }
}
close $list
if {[llength $added] == 0 || [llength $spares] == 0} {
  error "$::env(ECO_TOUCHED) lists [llength $added] added cells and [llength $spares] spares in use"
}
puts "eco picture: [llength $added] added cells, [llength $spares] spares in use"

set draw {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach name $added {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "added cell $name is not in the layout"
    }
    gui::highlight_inst $name 0
  }
  foreach name $spares {
    if {[$block findInst $name] eq "NULL"} {
      error "spare $name is not in the layout"
    }
    gui::highlight_inst $name 2
  }
  gui::fit
  save_image -resolution $::env(FLOW_RESOLUTION) $::env(FLOW_IMAGE)
}
gui::show $draw false
