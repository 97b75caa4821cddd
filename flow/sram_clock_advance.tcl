# SRAM clocks ahead of their read-data registers
# The tree builder gives the SRAMs' clock pins about the same arrival as the registers around them, and the
# registers that take an SRAM's read data may then see the clock first. Each SRAM clock pin is moved here from
# its leaf buffer's output to that buffer's input, one buffer earlier. A buffer left with no load goes too.

proc twrx_advance_sram_clocks {} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin_name {A_CLK A_BIST_CLK} {
      set pin [$inst findITerm $pin_name]
      if {$pin eq "NULL"} continue
      set net [$pin getNet]
      if {$net eq "NULL"} continue
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        puts "SRAM clock: [$inst getName]/$pin_name is not driven by a clock buffer, left as it is"
        continue
      }
      set upstream [[$driver findITerm A] getNet]
      $pin disconnect
      $pin connect $upstream
      incr moved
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
  }
  puts "SRAM clock: $moved pins moved one buffer earlier"
}
