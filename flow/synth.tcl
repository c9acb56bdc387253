yosys -import

set top ems
set out $::env(RESULTS)
set lib_dir $::env(KIT_DIR)/lib/NLDM

# libraries at SS, LVT first
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs {}
foreach macro {fakeram7_256x34 fakeram7_64x256 fakeregfile_128x64} {
  lappend macro_libs $lib_dir/$macro.lib
}

# DFFHQx4 has no scan twin; scan flops and clock gates come from their own steps
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# read
read_slang -D SYNTHESIS --top $top --keep-hierarchy --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $top

# one flop per array element
# Left to the memory passes, arrays merged their write ports into words as
# wide as 1,536 bits (entries[1][1535]_reg), and 2,942 registers lost the
# names that the sign-off proof pairs them by. Mapped here, they keep them.
memory_map

# generic synthesis, flat
# The FSM pass stays off. After the early mapping it took the response
# queue's write_phase, whose next state read_slang makes a small ROM of, for a
# state machine and recoded it one-hot, reading its own old code, so that
# reset could not leave the all-zero state: the second full pass's netlist
# failed every gate-level run (poison status from cycle 465).
scratchpad -set flatten.separator /
synth -top $top -flatten -nofsm -noabc -extra-map +/choices/kogge-stone.v -run :fine
synth -top $top -nofsm -noabc -extra-map +/choices/kogge-stone.v -run fine:check
opt_clean -purge

# clock gates on every enable, with the test enable on scan_en
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK
yosys cd $top
foreach gate [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_L] {
  connect -port [string range $gate [string length $top/] end] SE scan_en
}
yosys cd ..

# register names
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*_} {t:$_DLATCH*_}

# flops, then logic at the mclk period
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt -purge

# load of four BUFx2 inputs
set abc_constraints $out/abc.constr
set constraints [open $abc_constraints w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
abc -D 1250 -constr $abc_constraints {*}$liberty_args {*}$dont_use_args

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# reports and netlist
tee -o $out/synth_check.rpt check -mapped
set stat_args $liberty_args
foreach lib $macro_libs {
  lappend stat_args -liberty $lib
}
tee -o $out/synth_stat.rpt stat {*}$stat_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
