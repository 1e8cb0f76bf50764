# Functional mode with its one clock on a test clock port, which the clock
# selects do not pass while test_mode is low
create_clock -name core_clk -period 1000 [get_ports test_clk1]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports test_scan_en]
