set clk_period 40.0
set pclk_period 40.0
set scan_budget 16.0

# In capture mode scan_en stays free, so its paths are timed at the test clock.
set_case_analysis 1 [get_ports test_mode]

# the shared part is read from the project root, where sign-off and the flow run
source constraints/aec_interfaces.sdc
