set port_drivers 0
set view_clocks 1
source [file join [file dirname [info script]] fpc_port_flow.sdc]
