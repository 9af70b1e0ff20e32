# Banned cells of the first synthesis rebuilt

# Read the netlist with the installed kit, which still has the banned cells
source eco/common.tcl
read_platform SS
read_verilog $::env(NETLIST_IN)
link_design $design
set block [ord::get_db_block]
source eco/recipes.tcl

# Rebuild each banned instance by its recipe
set banned [banned_cells]
set found {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned} {
    lappend found $inst
  }
}
puts "replace: [llength $found] banned instances in the netlist"
set channel [open [file rootname $::env(NETLIST_OUT)].replaced.txt w]
foreach inst $found {
  replace_banned $inst $banned 0 $channel
}
close $channel

# Fail on a banned instance left
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned} {
    error "banned instance [$inst getName] is left"
  }
}
puts "replace: no banned instance left"
write_verilog $::env(NETLIST_OUT)
