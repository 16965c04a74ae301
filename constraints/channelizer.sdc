# The mode files set sdc_mode: func and shift are signed off, and flow is func
# with scan_en left free, so that synthesis and layout also repair the shift paths.
# shift is the scan test at the shift period: scan_en is free there too, so it
# times the shift and capture cycles of a pattern and scan_en's own paths.
if {![info exists sdc_mode] || $sdc_mode ni {func shift flow}} {
  error "constraints: set sdc_mode to func, shift or flow"
}
set sdc_dir [file dirname [info script]]

# clocks
if {$sdc_mode eq "shift"} {
  set core_period 5000
  set hclk_period 5000
} else {
  set core_period 690
  set hclk_period 2000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk hclk}]

# test control
if {$sdc_mode eq "shift"} {
  # Scan test holds the reset bypass on and both resets inactive; scan_en
  # changes between the shift and capture cycles and is left free.
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports core_rst_n]
  set_case_analysis 1 [get_ports hresetn]
} elseif {$sdc_mode eq "func"} {
  # Functional operation has scan and the reset bypass off.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Layout keeps the reset bypass off and leaves scan_en free.
  set_case_analysis 0 [get_ports test_mode]
}

# long-life set-up
source [file join $sdc_dir long_life.sdc]

# port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set hclk_outside [at_mean_arrival hclk]
if {$sdc_mode eq "shift"} {
  set sample_input 1500
  set sample_output 1500
  set bus_input 1500
  set bus_output 1500
  set default_input 1500
  set default_output 1500
} else {
  set sample_input 345
  set sample_output 310
  set bus_input 800
  set bus_output 800
  set default_input 345
  set default_output 310
}

# sample interface, core_clk
set sample_inputs [get_ports {in_valid in_data[*] in_sob in_tag[*] out_ready}]
set sample_outputs [get_ports {in_ready out_valid out_data[*] out_subband[*] out_exponent[*] out_tag[*] out_start}]
set_input_delay {*}$core_outside -max $sample_input $sample_inputs
set_input_delay {*}$core_outside -min 0 $sample_inputs
set_output_delay {*}$core_outside -max $sample_output $sample_outputs
set_output_delay {*}$core_outside -min 0 $sample_outputs

# AHB-Lite, hclk
set bus_inputs [get_ports {hresetn hsel htrans[*] hwrite hsize[*] haddr[*] hwdata[*] hready}]
set bus_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$hclk_outside -max $bus_input $bus_inputs
set_input_delay {*}$hclk_outside -min 0 $bus_inputs
set_output_delay {*}$hclk_outside -max $bus_output $bus_outputs
set_output_delay {*}$hclk_outside -min 0 $bus_outputs

# test ports
source [file join $sdc_dir test_ports.sdc]

# core reset
source [file join $sdc_dir resets.sdc]

# crossings
source [file join $sdc_dir crossings.sdc]
