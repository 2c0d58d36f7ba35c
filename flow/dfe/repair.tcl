# timing repair after the clock tree
set repair_setup 1
# Setup margin of the repair after the tree, where buffering is still allowed. Run 11
# read -0.056 ns there on placement parasitics and -1.030 ns at global route before its
# repair, on the same paths (lane sum, error multiplier, feedback products), and
# sign-off reads a further 0.54 ns below global route (run 9). The tree stage so repairs
# to the 0.97 ns that global route lost, rounded to 1.0 ns.
set cts_setup_margin 1.0
# SRAM outputs whose estimated net capacitance is above this share of their 64 fF limit
# get a buffer beside the pin: in run 11 the repair's long-wire buffers stood up to 370 um
# from the pin, and in run 10 six outputs read 65 to 92 fF in sign-off
set sram_output_share 0.4
set hold_margin 0.03
set hold_options [expr {$repair_setup ? {} : {-allow_setup_violations}}]

# Margins of the repair at global route, from the offset between its estimate and the
# extracted corner parasitics, which gave sign-off's own slack on run 9's routed database:
# setup 0.54 ns worse once extracted (-1.980 against -2.515 ns), on lane nets that detailed
# routing took round the crowding. Hold read 0.34 ns better once extracted, partly from the
# clock nets that were split after global routing, so it keeps a small margin only.
set grt_setup_margin 0.5
set grt_hold_margin 0.05
