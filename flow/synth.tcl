yosys -import
source flow/dfe/setup.tcl

foreach lib [list $cell_libs(slow) $sram_libs(slow)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang --top $design --ignore-assertions {*}$rtl_files
hierarchy -check -top $design

synth -top $design -flatten -run :coarse
yosys proc

# replicated registers are split to single bits and kept, or opt_merge folds the
# per-lane copies into one flop and wreduce the equal bits of a vector
set copies {w:*_copy* %ci1:+[Q] t:$dff t:$adff t:$dffe t:$adffe t:$sdff t:$sdffe t:$aldff %u %u %u %u %u %u %i}
simplemap {*}$copies
set copy_bits {w:*_copy* %ci1:+[Q] {t:$_*DFF*} %i}
setattr -set keep 1 {*}$copy_bits
select -count {*}$copy_bits
set kept [scratchpad -copy select.count result.string]
log "replicated registers: kept $kept flops"

synth -top $design -flatten -run coarse:fine
synth -top $design -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete {t:$print}
opt -purge

# register names survive mapping, so equivalence matches registers by name
splitnets
renames -wire t:*DFF*

set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_libs(slow) {*}$dont_use_args
opt

setundef -zero

set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints

# the period sets abc's delay target in ps
abc -script flow/abc.script -liberty $cell_libs(slow) {*}$dont_use_args -constr $build/abc.constr -D 7272

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X

select -count a:keep t:sg13g2_*df* %i
set survived [scratchpad -copy select.count result.string]
if {$survived != $kept} {
  error "replicated registers: $survived of $kept flops survived"
}

tee -o $build/reports/synth_check.txt check
tee -o $build/reports/synth_stat.txt stat -liberty $cell_libs(slow) -liberty $sram_libs(slow)
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
