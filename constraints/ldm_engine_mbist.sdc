set core_period 740.7
set here [file dirname [info script]]

source [file join $here ldm_engine_clocks.sdc]
source [file join $here derates.sdc]

# BIST mode, no shift
set_case_analysis 0 [get_ports scan_en]
# BIST mode, collars on the BIST side
set_case_analysis 1 [get_ports mbist_mode]

source [file join $here ldm_engine_ports.sdc]
