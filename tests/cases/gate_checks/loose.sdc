create_clock -name clk -period 8.695 [get_ports clk]
set_case_analysis 0 [get_ports test_mode]
set_input_delay -clock clk 1.0 [get_ports pixel_data]
