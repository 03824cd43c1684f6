# Layer parasitics

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires on M5, where the trees are routed. The platform's clock
# default of 51 ohm/um is nearly three times M5's resistance.
set_wire_rc -clock -layer M5

# Give M8 and M9 the extraction rules' sheet resistance, which the platform leaves at
# zero, so that the power grid analysis can run at every stage.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
