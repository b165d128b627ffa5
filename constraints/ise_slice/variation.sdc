# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TYPICAL-ONLY MACRO VIEWS
# The fakeram Liberty files exist at the typical corner alone, so every corner
# widens their delays by 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells
