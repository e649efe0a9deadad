source [file join [file dirname [info script]] func.sdc]

# test controls
# scan_en is left free in layout, so that one run repairs the functional paths and the hold of the shift paths
# together. sign-off holds it in each mode by case analysis
unset_case_analysis [get_ports scan_en]
# in shift mode scan_en has 30 ns of the 40 ns shift period, which the core period cannot express. it is timed
# from the clock edge, so that its tree is still built to reach every flop within one core period
set_input_delay {*}$core_outside -max 0.0 [get_ports scan_en]
# test_mode stays at 0 as in func. in shift mode its reset bypass has 30 ns to reach every flop, which it meets
# with any buffered tree, while at the core period the tree through the north corridor to the east strip cannot
