# Feldspar-DPD fast grade, scan shift

source constraints/clocks_shift.sdc

# Hold the chains in shift and let the tester drive the resets through the bypass
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/environment.sdc
source constraints/ports_shift.sdc
source constraints/fast/crossings.sdc
