# Hand-off outline check

set design feldspar_dpd
# With --new-outline the second folder is a derivative in another outline:
# ports, edges, pin order and layers must agree, while the places along the
# edges, the SIZE and the pin shapes are only reported
set new_outline 0
if {[lindex $argv end] eq "--new-outline"} {
  set new_outline 1
  set argv [lrange $argv 0 end-1]
  incr argc -1
}
if {$argc != 2} {
  puts "usage: tclsh scripts/check_handoff.tcl FIRST_FOLDER SECOND_FOLDER \[--new-outline\]"
  puts "0 passed, 1 failed"
  exit 1
}
lassign $argv first second
set first_name [file tail $first]
set second_name [file tail $second]

set failures 0
set passes 0
proc fail {text} {
  global failures
  incr failures
  puts "FAIL: $text"
}
proc pass {text} {
  global passes
  incr passes
  puts "ok:   $text"
}

# Stop on a file that can't be read as a whole, since a part read is no pass
proc give_up {text} {
  global passes failures
  puts "FAIL: $text"
  puts "check_handoff: FAIL, the check could not run to its end"
  puts "$passes passed, [incr failures] failed"
  exit 1
}

proc read_text {file} {
  if {![file readable $file] || [file size $file] == 0} {
    give_up "$file is missing or empty"
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# Read a pin order file into a dictionary of pin to edge, order, layer and place
proc read_pin_order {file} {
  set lines [split [string trimright [read_text $file] \n] \n]
  if {[regexp -all -inline {\S+} [lindex $lines 0]] ne {edge order pin layer at um}} {
    give_up "$file: the first line is not the header edge, order, pin, layer, at um"
  }
  set pins [dict create]
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [regexp -all -inline {\S+} $line]
    lassign $fields edge order pin layer along
    if {[llength $fields] != 5 || $edge ni {west east south north} || ![string is integer -strict $order]
        || ![string is double -strict $along]} {
      give_up "$file line $number can't be read: $line"
    }
    if {[dict exists $pins $pin]} {
      give_up "$file line $number lists $pin a second time"
    }
    dict set pins $pin [format "%s %d %s at %.3f" $edge $order $layer $along]
  }
  if {![dict size $pins]} {
    give_up "$file lists no pins"
  }
  return $pins
}

# Give a LEF statement with each number in its shortest form, so that 71.640
# and 71.64 compare equal
proc normal_statement {words} {
  set normal {}
  foreach word $words {
    if {[string is double -strict $word]} {
      set word [expr {double($word)}]
    }
    lappend normal $word
  }
  return [join $normal]
}

proc count_of {count noun} {
  if {$count == 1} {
    return "1 $noun"
  }
  return "$count ${noun}s"
}

# Read the one macro of a LEF abstract: SIZE, ORIGIN and each pin's shapes,
# each shape as its layer and statement
proc read_abstract {file} {
  set text [regsub -all -line {#.*$} [read_text $file] {}]
  set words [regexp -all -inline {\S+} $text]
  set macros [lsearch -all -exact $words MACRO]
  if {[llength $macros] != 1} {
    give_up "$file holds [llength $macros] macros, not one"
  }
  set index [expr {[lindex $macros 0] + 1}]
  set macro [lindex $words $index]
  set abstract [dict create name $macro origin [normal_statement {0 0}] origin_written 0]
  set pins [dict create]
  set pin {}
  set in_port 0
  set in_obs 0
  set layer {}
  set statement {}
  set closed 0
  for {incr index} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$statement ne {}} {
      if {$word eq ";"} {
        set head [lindex $statement 0]
        if {$in_port && $head eq "LAYER"} {
          set layer [lindex $statement 1]
        } elseif {$in_port} {
          if {$layer eq {}} {
            give_up "$file: pin $pin has a shape before any layer"
          }
          dict lappend pins $pin [list $layer [normal_statement $statement]]
        } elseif {$pin eq {} && !$in_obs && $head eq "SIZE"} {
          if {[llength $statement] != 4 || [lindex $statement 2] ne "BY"} {
            give_up "$file: SIZE can't be read: $statement"
          }
          dict set abstract size [normal_statement [lrange $statement 1 end]]
        } elseif {$pin eq {} && !$in_obs && $head eq "ORIGIN"} {
          if {[llength $statement] != 3} {
            give_up "$file: ORIGIN can't be read: $statement"
          }
          dict set abstract origin [normal_statement [lrange $statement 1 end]]
          dict set abstract origin_written 1
        }
        set statement {}
      } else {
        lappend statement $word
      }
      continue
    }
    if {$word eq "END"} {
      set name [lindex $words [expr {$index + 1}]]
      if {$in_port || $in_obs} {
        set in_port 0
        set in_obs 0
      } elseif {$pin ne {}} {
        if {$name ne $pin} {
          give_up "$file: pin $pin ends as $name"
        }
        set pin {}
        incr index
      } elseif {$name eq $macro} {
        set closed 1
        break
      } else {
        give_up "$file: END $name inside macro $macro"
      }
    } elseif {$word eq "PIN" && $pin eq {} && !$in_obs} {
      set pin [lindex $words [incr index]]
      if {[dict exists $pins $pin]} {
        give_up "$file: pin $pin is written twice"
      }
      dict set pins $pin {}
    } elseif {$word eq "PORT" && $pin ne {}} {
      set in_port 1
      set layer {}
    } elseif {$word eq "OBS" && $pin eq {}} {
      set in_obs 1
    } else {
      lappend statement $word
    }
  }
  if {!$closed} {
    give_up "$file: macro $macro has no END"
  }
  if {![dict exists $abstract size]} {
    give_up "$file: macro $macro has no SIZE"
  }
  if {![dict size $pins]} {
    give_up "$file: macro $macro has no pins"
  }
  dict set abstract pins $pins
  return $abstract
}

# Compare the pin order
set first_file $first/${design}_pins.txt
set second_file $second/${design}_pins.txt
puts "check_handoff: pin order of $first_file against $second_file"
set first_pins [read_pin_order $first_file]
set second_pins [read_pin_order $second_file]

# In another outline the supplies' M9 pins fall on whichever edge their
# mesh is nearest, so the signal pins are ranked along each edge without them
set supplies {VDD VSS}
proc rank_signals {pins} {
  global supplies
  set ranked [dict create]
  foreach edge {west east south north} {
    set listed {}
    dict for {pin entry} $pins {
      if {$pin ni $supplies && [lindex $entry 0] eq $edge} {
        lappend listed [list [lindex $entry 1] $pin $entry]
      }
    }
    set rank 0
    foreach item [lsort -integer -index 0 $listed] {
      lassign $item order pin entry
      dict set ranked $pin [lreplace $entry 1 1 [incr rank]]
    }
  }
  return $ranked
}
if {$new_outline} {
  foreach supply $supplies {
    foreach pins [list $first_pins $second_pins] name [list $first_name $second_name] {
      if {[dict exists $pins $supply]} {
        puts "      supply $supply: [dict get $pins $supply] in $name, not compared"
      }
    }
  }
  set first_pins [rank_signals $first_pins]
  set second_pins [rank_signals $second_pins]
}
foreach pin [lsort -dictionary [lsort -unique [concat [dict keys $first_pins] [dict keys $second_pins]]]] {
  if {![dict exists $second_pins $pin]} {
    fail "pin order $pin: only in $first_name"
  } elseif {![dict exists $first_pins $pin]} {
    fail "pin order $pin: only in $second_name"
  } elseif {[dict get $first_pins $pin] eq [dict get $second_pins $pin]} {
    pass "pin order $pin: [dict get $first_pins $pin]"
  } elseif {$new_outline && [lrange [dict get $first_pins $pin] 0 2] eq [lrange [dict get $second_pins $pin] 0 2]} {
    pass "pin order $pin: [lrange [dict get $first_pins $pin] 0 2], [lrange [dict get $first_pins $pin] 3 end]\
      in $first_name, [lrange [dict get $second_pins $pin] 3 end] in $second_name"
  } else {
    fail "pin order $pin: [dict get $first_pins $pin] in $first_name, [dict get $second_pins $pin] in $second_name"
  }
}

# Compare the abstracts' outlines
set first_file $first/$design.lef
set second_file $second/$design.lef
puts "check_handoff: abstract of $first_file against $second_file"
set first_lef [read_abstract $first_file]
set second_lef [read_abstract $second_file]
foreach lef [list $first_lef $second_lef] file [list $first_file $second_file] {
  if {[dict get $lef name] ne $design} {
    give_up "$file describes macro [dict get $lef name], not $design"
  }
}

if {[dict get $first_lef size] eq [dict get $second_lef size]} {
  pass "LEF SIZE [dict get $first_lef size]"
} elseif {$new_outline} {
  puts "      LEF SIZE [dict get $first_lef size] in $first_name, [dict get $second_lef size] in $second_name"
} else {
  fail "LEF SIZE [dict get $first_lef size] in $first_name, [dict get $second_lef size] in $second_name"
}

# A LEF without ORIGIN has its origin at 0 0
proc origin_text {lef} {
  if {[dict get $lef origin_written]} {
    return [dict get $lef origin]
  }
  return "[dict get $lef origin] (not written, so the default)"
}
if {[dict get $first_lef origin] eq [dict get $second_lef origin]} {
  pass "LEF ORIGIN [origin_text $first_lef]"
} else {
  fail "LEF ORIGIN [origin_text $first_lef] in $first_name, [origin_text $second_lef] in $second_name"
}

set first_shapes [dict get $first_lef pins]
set second_shapes [dict get $second_lef pins]
foreach pin [lsort -dictionary [lsort -unique [concat [dict keys $first_shapes] [dict keys $second_shapes]]]] {
  if {![dict exists $second_shapes $pin]} {
    fail "LEF pin $pin: only in $first_name"
    continue
  } elseif {![dict exists $first_shapes $pin]} {
    fail "LEF pin $pin: only in $second_name"
    continue
  }
  set these [lsort [dict get $first_shapes $pin]]
  set those [lsort [dict get $second_shapes $pin]]
  set layers [lsort -unique [lmap shape $these {lindex $shape 0}]]
  if {![llength $these] || ![llength $those]} {
    fail "LEF pin $pin: [count_of [llength $these] shape] in $first_name, [count_of [llength $those] shape] in $second_name"
    continue
  }
  if {$these eq $those} {
    pass "LEF pin $pin: [count_of [llength $these] shape] on [join $layers {, }]"
    continue
  }
  set other_layers [lsort -unique [lmap shape $those {lindex $shape 0}]]
  if {$new_outline && $layers eq $other_layers} {
    pass "LEF pin $pin: on [join $layers {, }] in both, [count_of [llength $these] shape] and [llength $those]"
    continue
  }
  set only_first {}
  foreach shape $these {
    if {$shape ni $those} {
      lappend only_first [join $shape]
    }
  }
  set only_second {}
  foreach shape $those {
    if {$shape ni $these} {
      lappend only_second [join $shape]
    }
  }
  fail "LEF pin $pin: [llength $only_first] of [count_of [llength $these] shape] only in $first_name\
    ([join [lrange $only_first 0 1] {; }]), [llength $only_second] of [llength $those] only in $second_name\
    ([join [lrange $only_second 0 1] {; }])"
}

if {$failures} {
  puts "check_handoff: FAIL ($failures differences)"
} else {
  puts "check_handoff: PASS"
}
puts "$passes passed, $failures failed"
exit [expr {$failures > 0}]
