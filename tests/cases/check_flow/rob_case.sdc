# Case constraints

# Clock and input, with output q left unconstrained
create_clock -name clk -period 909 [get_ports clk]
set_input_delay 100 -clock clk [get_ports d]

# Name a port that the case lacks
set_false_path -from [get_ports {scan_in[0]}]
