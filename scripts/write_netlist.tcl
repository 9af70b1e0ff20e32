# Netlist of a layout stage

source flow/common.tcl
read_platform
read_db $::env(NETLIST_DB)

# Leave out taps, fill and decaps, whose pins are all supplies
set empty_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend empty_masters [$master getName]
    }
  }
}
puts "netlist: leaving out [llength $empty_masters] masters without signal pins"
write_verilog -remove_cells $empty_masters $::env(NETLIST_OUT)
