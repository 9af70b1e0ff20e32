# Feldspar-DPD functional mode

source constraints/clocks_func.sdc

# Hold scan shift and the reset bypass off in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/environment.sdc
source constraints/ports_func.sdc
source constraints/resets.sdc
source constraints/crossings.sdc
