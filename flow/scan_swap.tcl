# Scan flop swap

source [file dirname [info script]]/common.tcl

load_stage floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# Find the synchronisers, whose flops stay out of the chains
set sync_names [synchroniser_names]
puts "synchroniser instances: [join $sync_names { }]"

# Find the scan enable net
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  stop_flow "no port scan_en"
}
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_enable_net
}

# Swap each flop for its scan twin
set swapped 0
set inverted 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> base vt]} {
    continue
  }
  if {![dict exists $scan_flops $base]} {
    if {[string match DFF* $base]} {
      lappend kept [$inst getName]
    }
    continue
  }
  if {[is_synchroniser [$inst getName]]} {
    lappend kept [$inst getName]
    continue
  }
  set twin [$db findMaster [dict get $scan_flops $base]_ASAP7_75t_$vt]
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set has_qn [expr {[$inst findITerm QN] ne "NULL"}]
  set output [[$inst findITerm [expr {$has_qn ? "QN" : "Q"}]] getNet]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  if {$clock eq "NULL" || $data eq "NULL"} {
    stop_flow "flop $name has no clock or data"
  }
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect $scan_enable_net

  # A flop with a true output gets an inverted input, as every scan twin drives QN only
  if {$has_qn} {
    [$flop findITerm D] connect $data
  } else {
    set inverted_net [odb::dbNet_create $block "${name}_d_n"]
    set inverter [odb::dbInst_create $block [$db findMaster ${scan_inverter}_ASAP7_75t_$vt] "${name}_d_inv"]
    [$inverter findITerm A] connect $data
    [$inverter findITerm Y] connect $inverted_net
    [$flop findITerm D] connect $inverted_net
    incr inverted
  }

  # Each flop shifts into itself until the chains are stitched by location
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_q"]
  }
  [$flop findITerm QN] connect $output
  [$flop findITerm SI] connect $output
  incr swapped
}
global_connect
puts "scan swap: $swapped flops swapped, $inverted with an inverted input, [llength $kept] kept"
foreach name $kept {
  puts "  kept $name"
  if {![is_synchroniser $name]} {
    stop_flow "flop $name has no scan twin"
  }
}

save_stage scan_swap 1
