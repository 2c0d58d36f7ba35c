# timing repair after the clock tree
set repair_setup 1
set hold_margin 0.03
set hold_options [expr {$repair_setup ? {} : {-allow_setup_violations}}]
