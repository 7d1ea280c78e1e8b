source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets are routed on Metal4 and Metal5 (see fastroute.tcl), so their
# estimate uses those layers. The platform's clock estimate is close to
# Metal2 and put 0.8 ns more insertion delay on this tree.
set_wire_rc -clock -layers {Metal4 Metal5}
