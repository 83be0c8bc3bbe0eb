# Spoilt Vt mix: every standard cell with an SLVT twin swapped to it
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} twin]} {
    set other [[ord::get_db] findMaster $twin]
    if {$other ne "NULL" && [$inst swapMaster $other]} {
      incr swapped
    }
  }
}
puts "swapped $swapped cells to SLVT"
