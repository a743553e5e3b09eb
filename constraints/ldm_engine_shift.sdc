set core_period 10000
set here [file dirname [info script]]

source [file join $here ldm_engine_clocks.sdc]
source [file join $here derates.sdc]

# shift mode, chains connected
set_case_analysis 1 [get_ports scan_en]
# shift mode, collars on the functional side
set_case_analysis 0 [get_ports mbist_mode]

source [file join $here ldm_engine_ports.sdc]
