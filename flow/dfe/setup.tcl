set design dfe
set build $::env(BUILD)
set threads $::env(THREADS)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist

set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_lef $sram_views/lef/$sram_master.lef

set cell_libs(slow) $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_libs(fast) $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set cell_libs(typical) $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_libs(slow) $sram_views/lib/${sram_master}_slow_1p08V_125C.lib
set sram_libs(fast) $sram_views/lib/${sram_master}_fast_1p32V_m55C.lib
set sram_libs(typical) $sram_views/lib/${sram_master}_typ_1p20V_25C.lib

set sdc_func constraints/func.sdc

# synthesis
set rtl_files $::env(RTL_FILES)

# latches and clock gates come only from the RTL wrappers
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1
  sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_slgcp_1 sg13g2_decap_4 sg13g2_decap_8}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# floorplan: the outline frozen at RTL freeze (specification, Floorplan, Outline). It was
# derived once from run 5's cell area at 52% of the L and is no longer derived again.
set site CoreSite
set die_width 2100.48
set die_height 1508.22
set notch_x 1365.12
set notch_y 903.42
set core_margin_x 10.08
set core_margin_y 11.34
# notch shares of the die, kept for the abstract's check of the L
set notch_width_share 0.35
set notch_height_share 0.40
set sram_halo 10.0
# the utilization that the outline was derived for, which the utilization check holds
set utilization 0.52

# the lane row leaves this much of the south edge east of lane 0 to the soft-symbol pins
# and the output registers, and the lane channels share the rest
set output_corridor 130.0

# routing
set min_signal_layer Metal2
set max_signal_layer Metal5
set clock_layers Metal3-Metal5
# the lane channels and the pin edge of lane 0's east SRAM overflowed with 0.65, 0.5 and
# 0.15 above, so Metal5 keeps its whole capacity over the SRAMs. With 0.5, 0.4 and 0.05,
# run 11's global route left Metal4 at 15% and Metal5 at 6% of their capacity, and its
# detailed route had 4,449 Metal2 spacing and 5,231 Metal2 short violations after the
# first pass and 53 after fourteen. On run 11's tree database, 0.6, 0.45 and 0.1 routed
# with no overflow in 2.5 minutes, with 18% less Metal2 demand (83,118 against 101,775
# tracks) and 1.4% more wire; 0.65, 0.5 and 0.15 still overflowed after 24 extra passes.
set routing_adjustments {Metal2 0.6 Metal3 0.45 Metal4 0.1 Metal5 0.0}

# estimated wire resistance and capacitance against extraction, from run 9 (specification,
# Parasitics): the placement estimate had 0.59 of the extracted resistance of signal nets
# and 1.03 of their capacitance, and 1.36 and 0.86 of the clock nets', and the global-route
# estimate had 0.76 of the signal nets' resistance. Its capacitance stays as the platform
# gives it: 1.18 times the extracted in all, but short on the crowded lane nets of the
# worst paths (_62398_: 8 fF against 25 fF).
array set estimate_scale {signal_r 1.69 signal_c 0.97 clock_r 0.73 clock_c 1.17 layer_r 1.32 layer_c 1.0}

# placement
set placement_density 0.60

# wires longer than this get buffers at every repair_design, because an xnor2_1 drove a
# 126 fF wire from lane 0's adder at a 1.7 ns slew, still inside Liberty's limit (run 6,
# at 400 um). At 400 um, run 15 found 658 long wires at placement and 585 more at global
# route, where repair_design added 4,444 buffers (55,000 um2) for wire length, fanout,
# slew and capacitance, and its standard cells reached 53.86% utilization against 52%
# within a point, with +0.445 ns of setup slack at global route. 600 um still buffers a
# wire like run 6's; slew and capacitance stay within Liberty's limits, and setup repair
# sizes what is critical.
set max_wire_length 600

# clock tree
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_fanout 8
set sram_clock_advance 1.0
# SRAM clock advance windows at the slow and fast corners (specification, Clocking), and
# the cells that set it
set sram_advance_windows {0.85 1.15 0.35 0.65}
set sram_trims {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set sram_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# slow-corner slew at the SRAM clock pins, under sign-off's 150 ps at the typical corner
set sram_clock_slew 0.2
# slow-corner delay of each balancing cell at a light load, which picks the changes that
# each round of balancing then measures
set balance_delays {sg13g2_buf_2 0.17 sg13g2_dlygate4sd1_1 0.27 sg13g2_dlygate4sd2_1 0.35 sg13g2_dlygate4sd3_1 0.63}

# filler for what the decap leaves: decap placed after routing broke Metal1 spacing next to
# some cells, so the route stage places it before detailed routing (flow/decap.tcl)
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
