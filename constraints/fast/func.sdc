# Feldspar-DPD fast grade, functional mode

source constraints/fast/clocks_func.sdc

# Hold scan shift and the reset bypass off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# The port budgets stay in ns, as on the released grade
source constraints/environment.sdc
source constraints/ports_func.sdc
source constraints/fast/resets.sdc
source constraints/fast/crossings.sdc
