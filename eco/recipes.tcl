# Banned cell recipes

# Replacements by family
# Each banned cell becomes an AND-OR stage whose output, with the last OR
# input, drives a NOR2 in the banned cell's place. The AND-OR stage takes
# the inputs with two transistors in series, so no stack of three is left.
# function is the banned cell's logic, checked against the new cells'
# Liberty functions over every input value.
set ::recipes {
  AOI211 {
    function {!((A1*A2)+B+C)}
    first AO21 first_pins {A1 A1 A2 A2 B B}
    second NOR2 second_pins {A first B C}
  }
  AOI221 {
    function {!((A1*A2)+(B1*B2)+C)}
    first AO22 first_pins {A1 A1 A2 A2 B1 B1 B2 B2}
    second NOR2 second_pins {A first B C}
  }
}

# Evaluate a Liberty function for one set of pin values
proc evaluate {function values} {
  set text [string map {* " && " + " || " ! " !"} $function]
  dict for {pin value} $values {
    regsub -all "\\m${pin}\\M" $text $value text
  }
  return [expr $text]
}

# Give the Liberty function of a cell's output Y
proc output_function {cell} {
  set pin [get_lib_pins -quiet */$cell/Y]
  if {$pin eq ""} {
    error "the kit's Liberty has no $cell"
  }
  return [get_property [lindex $pin 0] function]
}

# Fail unless the two new cells give the banned cell's logic
proc check_function {family recipe first_cell second_cell inputs} {
  set first_function [output_function $first_cell]
  set second_function [output_function $second_cell]
  set count [llength $inputs]
  for {set code 0} {$code < (1 << $count)} {incr code} {
    set values [dict create]
    foreach pin $inputs bit [split [format %0${count}b $code] {}] {
      dict set values $pin $bit
    }
    set first_values [dict create]
    foreach {new old} [dict get $recipe first_pins] {
      dict set first_values $new [dict get $values $old]
    }
    set inner [evaluate $first_function $first_values]
    set second_values [dict create]
    foreach {new old} [dict get $recipe second_pins] {
      dict set second_values $new [expr {$old eq "first" ? $inner : [dict get $values $old]}]
    }
    set expected [evaluate [dict get $recipe function] $values]
    if {[evaluate $second_function $second_values] != $expected} {
      error "$first_cell and $second_cell differ from $family at $values"
    }
  }
  puts "replace: $first_cell and $second_cell give $family on all [expr {1 << $count}] input values"
}

# Rebuild one banned instance from its recipe's two cells
# A placed instance's cells take its place side by side, and its nets lose
# their wires; a netlist's have no place.
proc replace_banned {inst banned placed channel} {
  set block [ord::get_db_block]
  set recipes $::recipes
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([A-Z]+[0-9]+)x[0-9p]+_ASAP7_75t_([A-Z]+)$} $master_name -> family vt]} {
    error "banned cell $master_name of $name is not read"
  }
  if {![dict exists $recipes $family]} {
    error "no replacement for $master_name of $name"
  }
  set recipe [dict get $recipes $family]
  set first_cell [dict get $recipe first]x1_ASAP7_75t_$vt
  set second_cell [dict get $recipe second]x1_ASAP7_75t_$vt
  foreach cell [list $first_cell $second_cell] {
    if {$cell in $banned || [[ord::get_db] findMaster $cell] eq "NULL"} {
      error "replacement $cell for $name is banned or not in the kit"
    }
  }
  set inputs {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend inputs [$mterm getName]
    }
  }
  check_function $family $recipe $first_cell $second_cell [lsort $inputs]

  # Note the old cell's nets and place, then remove it
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  # Build the AND-OR stage and the NOR2 behind it
  # The net between them is named apart from both cells, because a Verilog
  # netlist can't hold a net and an instance of one name.
  set first [odb::dbInst_create $block [[ord::get_db] findMaster $first_cell] ${name}_kit_ao]
  set inner [odb::dbNet_create $block ${name}_kit_ao_y]
  foreach {pin old} [dict get $recipe first_pins] {
    [$first findITerm $pin] connect [dict get $nets $old]
  }
  [$first findITerm Y] connect $inner
  set second [odb::dbInst_create $block [[ord::get_db] findMaster $second_cell] ${name}_kit_nor]
  foreach {pin old} [dict get $recipe second_pins] {
    [$second findITerm $pin] connect [expr {$old eq "first" ? $inner : [dict get $nets $old]}]
  }
  [$second findITerm Y] connect [dict get $nets Y]

  if {$placed} {
    # Place both where the old cell stood, side by side
    $first setOrient $orient
    $first setLocation $x $y
    $first setPlacementStatus PLACED
    $second setOrient $orient
    $second setLocation [expr {$x + [[$first getMaster] getWidth]}] $y
    $second setPlacementStatus PLACED

    # Drop the old wires of its nets
    foreach net [dict values $nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts $channel [list $name $master_name [$first getName] $first_cell [$second getName] $second_cell]
  puts "replace: $name ($master_name) by [$first getName] ($first_cell) and [$second getName] ($second_cell)"
}
