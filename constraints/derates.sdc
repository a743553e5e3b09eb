# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are characterized at the typical corner only, so they take twice the derate
foreach macro [get_lib_cells -quiet {*/fakeram* */fakeregfile*}] {
  set_timing_derate -early 0.90 -cell_delay $macro
  set_timing_derate -late 1.10 -cell_delay $macro
}
