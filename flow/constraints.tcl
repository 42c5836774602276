# Flow constraints

read_sdc $::env(PD_SDC)

# Leave the test inputs free in the flow
# Repair skips nets that case analysis holds constant, so scan_en would reach every
# scan flop unbuffered and the shift paths would get no hold repair. Sign-off holds
# both inputs by case analysis in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]
