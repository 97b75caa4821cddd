# Clock pins moved up the tree
# A clock pin moves from the net of the buffer that drives it to that buffer's input net, one buffer earlier,
# as many times as asked. A buffer left with no load goes too.

proc twrx_advance_clock_pin {pin levels} {
  for {set level 0} {$level < $levels} {incr level} {
    set net [$pin getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      puts "Clock advance: [[$pin getInst] getName]/[[$pin getMTerm] getName] stops after $level of $levels levels"
      return $level
    }
    set upstream [[$driver findITerm A] getNet]
    $pin disconnect
    $pin connect $upstream
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }
  return $levels
}

# SRAM clocks ahead of their read-data registers
# The tree builder gives the SRAMs' clock pins about the same arrival as the registers around them, and the
# registers that take an SRAM's read data may then see the clock first. Each SRAM clock pin moves one buffer up.
proc twrx_advance_sram_clocks {} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin_name {A_CLK A_BIST_CLK} {
      set pin [$inst findITerm $pin_name]
      if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
      incr moved [twrx_advance_clock_pin $pin 1]
    }
  }
  puts "SRAM clock: $moved pins moved one buffer earlier"
}
