# Spoilt scan: the scan input of one flop in the middle of chain 0 left open
set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[0]}] getNet]
for {set step 0} {$step < 10} {incr step} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set flop [$iterm getInst]
    }
  }
  set net [[$flop findITerm QN] getNet]
}
[$flop findITerm SI] disconnect
