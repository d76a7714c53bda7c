source $::env(PLATFORM_DIR)/setRC.tcl

# The platform estimates clock wires at 51 ohm/um, but the tile's tree runs on M5 at 19.
set_wire_rc -clock -layer M5
