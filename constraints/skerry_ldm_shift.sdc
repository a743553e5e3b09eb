set core_period 10000
set test_share 0.4
# the test controller drives one shift clock into both clock ports
set lite_divide 1
set here [file dirname [info script]]

source [file join $here skerry_ldm_clocks.sdc]
source [file join $here derates.sdc]

# shift mode, chains connected
set_case_analysis 1 [get_ports scan_en]
# shift mode, collars on the functional side
set_case_analysis 0 [get_ports mbist_mode]

source [file join $here skerry_ldm_ports.sdc]
