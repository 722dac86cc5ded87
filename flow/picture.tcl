# Layout picture

source [file dirname [info script]]/settings.tcl

# Read the layout
read_lef $tech_lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $macro_lef
read_def $::env(FLOW_DEF)

# Draw cells, macros and pins in a session of the viewer
set draw {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Highlight selected" visible true
  if {[info exists ::env(FLOW_MARKERS)]} {
    gui::load_drc $::env(FLOW_MARKERS)
  }
  set group 0
  foreach unit $picture_units {
    puts "highlight $unit: [select -type Inst -name "${unit}*" -highlight $group]"
    incr group
  }
  gui::clear_selections
  gui::fit
  save_image -resolution $::env(FLOW_RESOLUTION) $::env(FLOW_IMAGE)
}
gui::show $draw false
