# CLOCK LEAVES
# The tree builder leaves leaf nets of 15 to 22 registers spread over up to 430 um in channel B
# and 160 um in the flag search's table, whose edges reached 278 ps at the typical corner against
# the 150 ps allowed (run 43). A leaf net whose estimated slew at the slow corner is over
# CLOCK_LEAF_SLEW is split in two: a copy of its buffer, fed from the same net and placed at the
# centre of its registers, takes the half of them beyond the median of the longer side of their
# bounding box. Nets with a macro or clock gate among their loads keep their shape, because the
# SRAM clock pins share their wrapper registers' leaf on purpose.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set limit $::env(CLOCK_LEAF_SLEW)

# Register clock pins on a leaf net and the slowest edge among them, or nothing where the net
# reaches a macro, a clock gate or another kind of pin. The tree builder's dummy loads
# (clkload) stay on the net.
proc leaf_loads { net } {
  set loads {}
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    if { [string match "clkload*" [[$iterm getInst] getName]] } {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if { [$master isBlock] || [regexp {dlclkp} [$master getName]] || [[$iterm getMTerm] getName] ne "CLK" } {
      return {}
    }
    lappend loads $iterm
    set slew [get_property $pin slew_max]
    if { $slew ne "" && $slew > $worst } {
      set worst $slew
    }
  }
  return [list $worst $loads]
}

proc leaf_split { driver loads index } {
  set block [ord::get_db_block]
  set master [$driver getMaster]
  set source [[$driver findITerm A] getNet]

  # Halves along the longer side of the registers' bounding box
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set sorted_x [lsort -integer $xs]
  set sorted_y [lsort -integer $ys]
  set axis [expr { [lindex $sorted_x end] - [lindex $sorted_x 0] >= [lindex $sorted_y end] - [lindex $sorted_y 0] ? 0 : 1 }]
  set keyed {}
  foreach iterm $loads x $xs y $ys {
    lappend keyed [list [expr { $axis == 0 ? $x : $y }] $iterm]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set moved [lrange $keyed [expr { [llength $keyed] / 2 }] end]

  set name "clkleaf_$index"
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $source
  [$inst findITerm X] connect $net
  set x 0
  set y 0
  foreach item $moved {
    set iterm [lindex $item 1]
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
    $iterm disconnect
    $iterm connect $net
  }
  $inst setLocation [expr { $x / [llength $moved] }] [expr { $y / [llength $moved] }]
  $inst setPlacementStatus PLACED
  return $inst
}

set index 0
set split 0
for { set pass 1 } { $pass <= 3 } { incr pass } {
  set candidates {}
  foreach cell [get_cells * -filter "ref_name =~ *clkbuf*"] {
    if { [string match "clkload*" [get_full_name $cell]] } {
      continue
    }
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set net [get_nets -quiet -of_objects $output]
    if { $net eq "" } {
      continue
    }
    lassign [leaf_loads $net] worst loads
    if { [llength $loads] >= 4 && $worst > $limit } {
      lappend candidates [list [sta::sta_to_db_inst $cell] $loads]
    }
  }
  if { [llength $candidates] == 0 } {
    break
  }
  foreach item $candidates {
    while { [$block findInst "clkleaf_$index"] ne "NULL" || [$block findNet "clkleaf_${index}_clock"] ne "NULL" } {
      incr index
    }
    leaf_split {*}$item $index
    incr split
  }
  estimate_parasitics -placement
  utl::info FLW 943 "Clock leaves, pass $pass: [llength $candidates] leaf nets over [format %.3f $limit] ns split."
}
utl::info FLW 944 "Clock leaves: $split splits."
