# Wire RC for estimates

source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl

# Price each routing layer as sign-off's extraction does at ss
# The platform gives met1 and met2 0.893 ohm/um, and sign-off's extraction of
# run r3 gave its clock nets 1.66 and 1.62 ohm/um there. Timed with these
# figures, r3's global route predicted the extracted clock insertion within 1%.
# Capacitance includes the coupling, which sign-off grounds at its full value.
set_layer_rc -layer met1 -resistance 1.66e-3 -capacitance 1.80e-4
set_layer_rc -layer met2 -resistance 1.62e-3 -capacitance 1.68e-4
set_layer_rc -layer met3 -resistance 1.30e-4 -capacitance 2.29e-4
set_layer_rc -layer met4 -resistance 1.33e-4 -capacitance 2.16e-4

# Estimate placed wires
# Signal wires take a mix of the layers that the router uses, from the resistance
# of run r1's extracted nets of 20 um and more. Clock wires take met3 and met4,
# which hold the trunk and arms that set the insertion delay.
set_wire_rc -signal -resistance 1.3e-3 -capacitance 2.0e-4
set_wire_rc -clock -resistance 1.3e-4 -capacitance 2.3e-4
