source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are estimated on M5, where the tree is routed, not at the platform's
# mean of 51 ohm/um.
set_wire_rc -clock -layer M5
