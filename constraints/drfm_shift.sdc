# drfm scan shift mode: both clocks at 25 MHz
set core_period 40.0
set config_period 40.0
set test_mode 1
source [file join [file dirname [info script]] drfm_ports.sdc]
