source [file join [file dirname [info script]] .. .. .. .. constraints channelizer_flow.sdc]

# a port that the design does not have
set_input_delay 100 -clock core_clk [get_ports in_frame]
