# Layer parasitics for the flow's estimates
# The platform's values, with Metal5's capacitance replaced: fitted per layer against the extraction of run 10's
# routed partition (scripts/layer_rc_fit.py, 56,222 nets), Metal2 to Metal4 came within 1% of the platform's, and
# Metal5 at 0.179 fF/um, 2.1 times the platform's 0.0857. Long nets on Metal5 were estimated at half their extracted
# load, and their drivers left unrepaired.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 1.79E-04
