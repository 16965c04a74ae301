source [file join [file dirname [info script]] .. .. .. .. constraints channelizer_flow.sdc]

# out_start loses its output budget
unset_output_delay -clock core_clk [get_ports out_start]
