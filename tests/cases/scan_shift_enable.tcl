# Spoilt scan: one group's scan enable buffer tied low, so its 32 flops capture in shift mode
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match TIELO* [[$inst getMaster] getName]] && [[$inst findITerm L] getNet] ne "NULL"} {
    set low [[$inst findITerm L] getNet]
    break
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^scan_enable_[0-9]+_[0-9]+$} [$inst getName]]} {
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $low
    puts "note: input of [$inst getName] tied low"
    break
  }
}
