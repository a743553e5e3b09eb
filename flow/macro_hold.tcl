# the SRAMs' hold checks get extra margin over the clock's own, because their typical-only views take the larger
# derate at sign-off and their inputs are the first to fail hold there
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  foreach port $macro_clock_ports {
    if {[$inst findITerm $port] ne "NULL"} {
      lappend macro_clock_pins "[$inst getName]/$port"
    }
  }
}
set_clock_uncertainty -hold [expr {$hold_uncertainty + $macro_hold_margin}] [get_pins $macro_clock_pins]
