# Spoilt scan: one flop in the middle of a chain loses its scan input
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set driver [[[$inst findITerm SI] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match SDFH* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  if {[incr count] == 500} {
    [$inst findITerm SI] disconnect
    puts "note: scan input of [$inst getName] left open"
    break
  }
}
