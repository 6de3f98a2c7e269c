set port_drivers 0
source [file join [file dirname [info script]] fpc_port_flow.sdc]
