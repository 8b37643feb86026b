set clk_period 10.85
set pclk_period 20.0
set scan_budget {}

# functional mode holds scan and test logic off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# the shared part is read from the project root, where sign-off and the flow run
source constraints/aec_interfaces.sdc
