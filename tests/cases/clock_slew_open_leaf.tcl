# Bad input for the clock slew check: the leaf buffer with the most register clock pins becomes a
# BUFx2, whose pins the routed wires of its nets no longer reach.
# Environment: BAD_DB (routed database), BAD_OUT (path without suffix)
read_db $::env(BAD_DB)
set block [ord::get_db_block]
set leaf NULL
set most 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  set loads [expr {[[[$inst findITerm Y] getNet] getITermCount] - 1}]
  if {$loads > $most} {
    set leaf $inst
    set most $loads
  }
}
if {$leaf eq "NULL"} {
  puts "ERROR: no leaf buffer in $::env(BAD_DB)"
  exit 1
}
set old [[$leaf getMaster] getName]
$leaf swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
puts "open leaf: [$leaf getName] $old to BUFx2_ASAP7_75t_R, $most loads"
write_db $::env(BAD_OUT).odb
