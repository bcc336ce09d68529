# drfm functional mode: samples, configuration and at-speed BIST
set core_period 8.333
set config_period 16.667
set test_mode 0
source [file join [file dirname [info script]] drfm_ports.sdc]
