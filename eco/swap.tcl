# Banned sequential cells to their LVT twins

source eco/common.tcl
read_platform SS
read_db $::env(ECO_START)
set block [ord::get_db_block]
set reports $build/swap
file mkdir $reports

# Take the fill out, so that changed cells find room
remove_fillers

# Note every cell and every signal pin of the start
set channel [open $start_cells w]
foreach inst [$block getInsts] {
  set location [$inst getLocation]
  puts $channel [list [$inst getName] [[$inst getMaster] getName] {*}$location [$inst getOrient]]
}
close $channel
set channel [open $start_pins w]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  puts $channel [list [$net getName] {*}[net_pins $net]]
}
close $channel
puts "swap: noted [llength [$block getInsts]] cells and [llength [$block getNets]] nets of the start"

# Swap each banned cell whose LVT twin is allowed and has the same pins
set banned [banned_cells]
set swapped 0
set channel [open $reports/swapped.txt w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name ni $banned} continue
  if {![regexp {^(.*)_ASAP7_75t_[A-Z]+$} $name -> base]} {
    error "banned cell $name has no threshold suffix"
  }
  set twin_name ${base}_ASAP7_75t_L
  if {$twin_name eq $name || $twin_name in $banned} continue
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "no LVT twin $twin_name for [$inst getName] ($name)"
  }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set twin_pins [lsort [lmap mterm [$twin getMTerms] {$mterm getName}]]
  if {$pins ne $twin_pins || [$master getWidth] != [$twin getWidth]} {
    error "$twin_name does not match the pins and width of $name"
  }
  $inst swapMaster $twin
  puts $channel [list [$inst getName] $name $twin_name]
  puts "swap: [$inst getName] $name to $twin_name"
  incr swapped
}
close $channel
puts "swap: $swapped banned sequential cells swapped to their LVT twins"

save_stage swap
