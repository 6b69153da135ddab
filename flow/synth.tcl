yosys -import

set design $::env(DESIGN)
set out $::env(OUT_DIR)
set kit_libs $::env(KIT_LIBS)
set macro_libs $::env(MACRO_LIBS)
file mkdir $out

# DONT-USE CELLS
# DFFHQx4 has no scan twin, so every flop is mapped to DFFHQN and swapped to SDFH before placement.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# READ
foreach lib [concat $kit_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set slang_args [list -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $design]
foreach param $::env(PARAMS) {
  lappend slang_args -G $param
}
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# A hardened block is instantiated with its default parameters, which the netlist readers do not take.
foreach module $::env(BLACKBOXES) {
  set parameters {}
  foreach {line parameter} [regexp -all -inline -line {^\s+parameter \\(\S+) } [tee -q -s result.string dump t:$module]] {
    lappend parameters $parameter
  }
  foreach parameter [lsort -unique $parameters] {
    setparam -unset $parameter t:$module
  }
}

# GENERIC SYNTHESIS
# Registers are named from their own module's wires before flattening. After it, a register that drives an output
# port would take the name of the parent's wire instead.
synth -top $design -noabc -extra-map +/choices/kogge-stone.v
chformal -remove
delete t:\$print
splitnets
yosys rename -wire t:\$_*DFF*

# FLATTENING
# Names keep the hierarchy with a slash, so the SDC can name u_clock_reset/u_axi_clk_buf/Y.
scratchpad -set flatten.separator /
flatten
opt -purge
yosys cd $design
foreach cell [tee -q -s result.string select -list t:\$_*DFF*] {
  set old [string range $cell [string length $design/] end]
  if {[regexp {^(.*?)(\[[0-9]+\])?\$_[A-Z0-9_]+_$} $old -> base index]} {
    yosys rename $old ${base}_reg$index
  }
}
yosys cd ..

# FLOPS
set seq_lib [lsearch -inline -glob $kit_libs *SEQ_LVT*]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# LOGIC
set liberty_args {}
foreach lib $kit_libs {
  lappend liberty_args -liberty $lib
}
set constraints $out/abc.constr
# ABC sizes against a BUFx2 driver and four BUFx2 inputs of load (3.898 fF).
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
# ABC's delay model leaves out the register's clock-to-output (about 110 ps at SS), its setup, the clock uncertainty
# and the wires, so it maps against the clock less 150 ps. Against the whole clock it left ripple-carry subtractors on
# the tracker's window compare, 70 ps short before placement; against 850 ps the same RTL mapped to no larger area.
abc -D [expr {$::env(CLOCK_PS) - 150}] -constr $constraints {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# REPORTS AND NETLIST
check -assert -mapped
foreach lib $macro_libs {
  lappend liberty_args -liberty $lib
}
tee -q -o $out/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
