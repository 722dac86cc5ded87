# Netlist update of a routed block

# Take on the patched netlist: new cells are placed, repaired and routed globally.
# The stage holds the spares that it has wired (dont_touch). Where the update
# would rather change one of them (ECO-0017), for instance to take an input
# from an equal net that is there already, that spare is freed and the update
# runs again. An error takes the whole update back, so each try starts from
# the same layout.
set eco_update_args [list -extract_args [list -ext_model_file $platform/rcx_patterns.rules] $eco_netlist]
set eco_block [ord::get_db_block]
while 1 {
  utl::teeStringBegin
  set eco_failed [catch {update_layout {*}$eco_update_args} eco_error]
  set eco_output [utl::teeStringEnd]
  if {!$eco_failed} {
    break
  }
  if {![regexp {ECO-0017\] The new netlist changes (\S+), which is under dont_touch} $eco_output -> eco_cell]} {
    error $eco_error
  }
  set eco_inst [$eco_block findInst $eco_cell]
  if {$eco_inst eq "NULL" || ![$eco_inst isDoNotTouch]} {
    error "the update refuses to change $eco_cell, which the stage did not hold"
  }
  puts "eco_netlist: the update changes $eco_cell, which is freed for another try"
  $eco_inst setDoNotTouch 0
}
