# -----------------------------------------------------------------------------
# pre_grt.tcl  Setup margin for repair at global route
# -----------------------------------------------------------------------------

# The flow times both corners in one session and picks the port budgets'
# reference register for both at once, while sign-off times one corner at a
# time. The worst core_clk input path read +2 ps in the flow and -10 ps with
# SS alone, so repair at this stage keeps 25 ps of setup margin.
set ::env(SETUP_SLACK_MARGIN) 25
