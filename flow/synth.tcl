yosys -import
source flow/config.tcl
file mkdir $build

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang --top $design --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $design

synth -top $design -flatten -noabc

# name each flop after the register it holds
yosys rename -wire -suffix _reg t:$*DFF*

dfflibmap -liberty $flop_lib {*}[concat {*}[lmap cell $dont_use { list -dont_use $cell }]]
opt
setundef -zero

set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $abc_driver"
puts $file "set_load $abc_load"
close $file
abc -script $abc_script -D $abc_delay_target -constr $constraints \
  {*}[concat {*}[lmap lib $map_libs { list -liberty $lib }]] \
  {*}[concat {*}[lmap cell $dont_use { list -dont_use $cell }]]

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y

tee -o $build/synth_check.txt check -assert -mapped
tee -o $build/synth_stat.txt stat {*}[concat {*}[lmap lib [concat $slow_libs $macro_libs] { list -liberty $lib }]]
write_verilog -noexpr -nohex -nodec $build/1_synth.v
