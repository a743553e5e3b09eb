set core_period 10000
set here [file dirname [info script]]

source [file join $here ldm_engine_clocks.sdc]
source [file join $here derates.sdc]

# shift mode, chains connected
set_case_analysis 1 [get_ports scan_en]
# shift mode, collars on the functional side
set_case_analysis 0 [get_ports mbist_mode]

# every port takes the flat shares of the 10 ns period (3 ns in, 5 ns out), not the partition budgets, which are times
# at the core period
set flat_port_shares 1
source [file join $here ldm_engine_ports.sdc]
