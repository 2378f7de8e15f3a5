yosys -import
source flow/config.tcl

foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang --top $design --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $design

synth -top $design -flatten -noabc

# registers under the names that flow/synth.tcl gives them
yosys rename -wire -suffix _reg t:$*DFF*

splitnets
opt_clean -purge
write_verilog -noexpr -nohex -nodec $::env(GENERIC_NETLIST)
