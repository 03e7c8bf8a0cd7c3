# ============================================================================
# rename_sram_clock_nets.tcl : a copy of a database with the SRAM clock feed
# and root nets renamed apart from their buffers (a diagnosis, not part of
# make)
# ============================================================================
# Run as: IN=database OUT=copy openroad -exit -no_init rename_sram_clock_nets.tcl
# Databases of commit 5eb7167 name these nets as their buffers, and a SPEF
# reader then takes the nets' inner nodes for the buffers' pins. Used on
# run 25's routed database before the skew check (run record *SRAM clock
# pins as leaves of the tree*, section 6). Commit f75e323 names them apart
# in the clock tree stage.
read_db $::env(IN)
set block [ord::get_db_block]
foreach name {sram_clock_root sram_clock_feed} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in $::env(IN)"
  }
  $net rename ${name}_net
  puts "renamed $name to ${name}_net"
}
write_db $::env(OUT)
