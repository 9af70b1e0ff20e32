# Extraction with two rule files

set platform $::env(FLOW_HOME)/platforms/asap7
set layout $::env(KIT_RC_LAYOUT)
set work $::env(KIT_RC_WORK)
set rule_files [list installed $platform/rcx_patterns.rules raised $::env(KIT_RC_RULES)]
set_thread_count 4
file mkdir $work

# Read the layout with the installed kit's LEFs
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram_256x64 fakeram7_128x64 fakeram7_64x28} {
  read_lef $platform/lef/$sram.lef
}
if {[string match *.odb $layout]} {
  read_db $layout
} else {
  read_def $layout
}
puts "kit rc: read $layout, [llength [[ord::get_db_block] getNets]] nets"

# Write the wires for their lengths by layer
write_def $work/layout.def

# Extract and write the parasitics once with each rule file
# Each pass runs in the same session, so both read exactly the same wires.
foreach {name rules} $rule_files {
  if {![file readable $rules]} {
    error "no rule file at $rules"
  }
  set start [clock seconds]
  extract_parasitics -ext_model_file $rules
  write_spef $work/$name.spef
  puts "kit rc: extracted with $rules in [expr {[clock seconds] - $start}] s"
}
