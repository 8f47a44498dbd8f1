read_db $::env(BREAK_SOURCE)
set block [ord::get_db_block]

# tenth flop of chain 3
set net [[$block findBTerm "scan_in\[3\]"] getNet]
set flop NULL
for {set step 0} {$step < 10} {incr step} {
  set flop NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      set flop [$iterm getInst]
    }
  }
  if {$flop eq "NULL"} { error "scan chain break: chain 3 has no scan input after [$net getName]" }
  set net [[$flop findITerm QN] getNet]
}

# Its scan input goes back to its own QN, as the scan swap leaves it, which cuts chain 3 there.
set scan_input [$flop findITerm SI]
$scan_input disconnect
$scan_input connect $net
puts "scan chain break: [$flop getName] shifts into itself"
write_db $::env(BREAK_RESULT)
