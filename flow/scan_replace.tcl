# SCAN FLOPS
# Every flop but a synchronizer's first stage (meta_q) becomes its scan twin before
# global placement, so that placement pads it. The new cell keeps the register's name;
# SCE goes to scan_en and SCD waits for the stitch after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

proc scan_master { db name } {
  if { ![regexp {^(sky130_fd_sc_hd__)(e?)(df[a-z]+)_([0-9]+)$} $name -> prefix enable kind drive] } {
    return ""
  }
  set base "${prefix}s${enable}${kind}"
  if { $enable ne "" } {
    set base "${prefix}se${kind}"
  }
  foreach size [list $drive 1 2 4] {
    set master [$db findMaster "${base}_$size"]
    if { $master ne "NULL" } {
      return $master
    }
  }
  utl::error FLW 950 "No scan twin for $name."
}

set replaced 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_master $db [$master getName]]
  if { $twin eq "" } {
    continue
  }
  set name [$inst getName]
  if { [regexp {(^|/)meta_q($|[^A-Za-z0-9_])} $name] } {
    lappend kept $name
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set module [$inst getModule]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  if { $module ne "NULL" && $module ne [$block getTopModule] } {
    $module addInst $scan
  }
  dict for {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  incr replaced
}
utl::info FLW 951 "Scan: $replaced flops replaced, [llength $kept] synchronizer first stages kept."
foreach name $kept {
  utl::info FLW 952 "Scan: kept $name"
}
