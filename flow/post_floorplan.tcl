source $::env(SCAN_REPLACE_TCL)

# A swapped flop loses the exceptions that name its pins, so the constraints
# are read again on the scan netlist.
read_sdc $::env(FLOW_SDC)

# The swap makes the flops anew, so the port registers join their bands after it.
source $::env(PORT_REGISTERS_TCL)
