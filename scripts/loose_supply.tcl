# ==========================================================================
# loose_supply.tcl: a placed database with one supply pin left open
# ==========================================================================
# Run in the layout tool with CHECK_DB (input) and LOOSE_DB (output) in the
# environment: check_placed.tcl must fail on the result.

read_db $::env(CHECK_DB)
foreach inst [[ord::get_db_block] getInsts] {
  set iterm [$inst findITerm VDD]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    $iterm disconnect
    puts "[$inst getName]/VDD left open"
    break
  }
}
write_db $::env(LOOSE_DB)
