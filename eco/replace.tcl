# Banned AOI and OAI cells rebuilt from allowed cells

source eco/common.tcl
read_platform SS
read_db $build/swap/$design.odb
set block [ord::get_db_block]
set reports $build/replace
file mkdir $reports

source eco/recipes.tcl

# Collect the banned instances
set banned [banned_cells]
set found {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned} {
    lappend found $inst
  }
}
puts "replace: [llength $found] banned instances"

# Replace each by its two cells at its place
set channel [open $reports/replaced.txt w]
foreach inst $found {
  replace_banned $inst $banned 1 $channel
}
close $channel
global_connect

# Fail on a banned instance left
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $banned} {
    error "banned instance [$inst getName] is left"
  }
}
puts "replace: no banned instance left"

save_stage replace
