# Drivers, loads and derates

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM views are typical only, so their own delays get a 10% derate
# in place of the 5% that the characterized cells get.
set sram_masters [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_64x28}]
set_timing_derate -cell_delay -early 0.90 $sram_masters
set_timing_derate -cell_delay -late 1.10 $sram_masters
