# Nets that share their name with an instance, which Verilog does not allow, get a suffix.
# Databases made before commit 033b68f have these from flow/port_clock.tcl. The renaming
# touches no geometry, so the GDS stands.
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] eq "NULL" } {
    continue
  }
  if { [$block findNet "${name}_clock"] ne "NULL" } {
    utl::error FLW 960 "Cannot rename $name: ${name}_clock exists."
  }
  $net rename "${name}_clock"
  incr renamed
}
utl::info FLW 961 "Renamed $renamed nets."

write_db $::env(ECO_OUT).odb
write_verilog $::env(ECO_OUT).v
