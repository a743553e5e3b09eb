set core_period 740.7
set test_share 0.1
set lite_divide 2
set here [file dirname [info script]]

source [file join $here skerry_ldm_clocks.sdc]
source [file join $here derates.sdc]

# functional mode, no shift
set_case_analysis 0 [get_ports scan_en]
# functional mode, collars on the functional side
set_case_analysis 0 [get_ports mbist_mode]

source [file join $here skerry_ldm_ports.sdc]
