# scan_en is held low by case analysis in func mode and is timed at 10 ns in
# shift mode. The flow leaves it free, so that its tree is buffered and the
# shift hold paths are repaired, and gives it no input delay, since the
# 1.25 ns clock-gate checks it meets here with a half-period budget cannot
# close against clock gates that sit near the root of the built tree.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival mclk] -max 0 [get_ports scan_en]
