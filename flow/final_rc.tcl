# supply layers above the signal stack
# the platform gives M8 and M9 no resistance, which stops the drop analysis of the final report (PSM-0021);
# the values are the sheet resistances of the kit's extraction rules for those layers
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# the clock gates once more, on the routed database
source $::env(FLOW_DIR)/clock_gate_check.tcl
check_clock_gates "before the final report"
