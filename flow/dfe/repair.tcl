# timing repair after the clock tree
set repair_setup 1
set hold_margin 0.03
set hold_options [expr {$repair_setup ? {} : {-allow_setup_violations}}]

# Margins of the repair at global route, from the offset between its estimate and the
# extracted corner parasitics, which gave sign-off's own slack on run 9's routed database:
# setup 0.54 ns worse once extracted (-1.980 against -2.515 ns), on lane nets that detailed
# routing took round the crowding. Hold read 0.34 ns better once extracted, partly from the
# clock nets that were split after global routing, so it keeps a small margin only.
set grt_setup_margin 0.5
set grt_hold_margin 0.05
