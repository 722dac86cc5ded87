# Read-back of a hand-off database or DEF

source [file dirname [info script]]/settings.tcl

set path $::env(HANDOFF_READ_FILE)

# Read the database alone, or the DEF over the kit's LEFs
if {[file extension $path] eq ".odb"} {
  read_db $path
} else {
  read_lef $tech_lef
  foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $macro_lef
  read_def $path
}
set block [ord::get_db_block]

# Report the top, the die, the counts and every pin
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
puts "readback: top [$block getName]"
puts [format "readback: die %.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $units}] [expr {double([$die yMin]) / $units}] \
  [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
puts "readback: instances [llength [$block getInsts]]"
puts "readback: nets [llength [$block getNets]]"
foreach bterm [$block getBTerms] {
  puts "readback: pin [$bterm getName] [$bterm getIoType] [$bterm getSigType]"
}
puts "readback: done"
