create_clock -name clk -period 300 [get_ports clk]
set_input_delay 60 -clock clk [get_ports in]
set_output_delay 0 -clock clk [get_ports out]
set_load 1 [get_ports out]
