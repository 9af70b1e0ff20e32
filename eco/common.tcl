# Kit update setup

source flow/common.tcl
set start_cells $build/swap/start_cells.txt
set start_pins $build/swap/start_pins.txt

# Read the kit's banned cells, each the first word of its line
proc banned_cells {} {
  global platform
  set file $platform/banned_cells.txt
  if {[info exists ::env(KIT_BANNED)]} {
    set file $::env(KIT_BANNED)
  }
  if {![file exists $file]} {
    error "the kit has no list of banned cells at $file"
  }
  set channel [open $file]
  set cells {}
  foreach line [split [read $channel] \n] {
    set words [regsub {#.*} $line {}]
    if {[llength $words]} {
      lappend cells [lindex $words 0]
    }
  }
  close $channel
  if {![llength $cells]} {
    error "$file lists no cell"
  }
  return $cells
}

# Bar the banned cells from repair wherever the kit's Liberty still has them
proc bar_banned_cells {} {
  set cells {}
  foreach name [banned_cells] {
    lappend cells {*}[get_lib_cells -quiet */$name]
  }
  if {[llength $cells]} {
    set_dont_use $cells
  }
  puts "banned: [llength [banned_cells]] cells listed, [llength $cells] Liberty cells barred"
}

# Give a signal net's pins, each with its instance, pin and box
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PIN [$bterm getName]]
  }
  return [lsort $pins]
}

# Read a file of Tcl lists into a dictionary keyed by their first word
proc read_records {file} {
  set channel [open $file]
  set records [dict create]
  while {[gets $channel line] >= 0} {
    dict set records [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  return $records
}

# Give the nets and cells of the clock trees, as the tree builder marked them
proc clock_network {} {
  set nets {}
  set cells [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set cells [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  if {![llength $nets]} {
    error "no net is marked as a clock net"
  }
  return [list $nets [dict values $cells]]
}
