set clk_period 40.0
set pclk_period 40.0
set scan_budget 16.0

# shift mode loads the chains through the scan inputs
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# the shared part is read from the project root, where sign-off and the flow run
source constraints/aec_interfaces.sdc
