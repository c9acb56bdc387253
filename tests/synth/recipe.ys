# the generic steps of flow/synth.tcl on the response queue's write_phase
# logic, proved against the RTL from any start state through a reset;
# @OPTIONS@ is replaced by the options under test
read_slang tests/synth/write_phase.sv --top write_phase
hierarchy -top write_phase
rename write_phase gold
design -stash gold

read_slang tests/synth/write_phase.sv --top write_phase
hierarchy -top write_phase
memory_map
synth -top write_phase -flatten @OPTIONS@ -noabc -run :fine
synth -top write_phase @OPTIONS@ -noabc -run fine:check
rename write_phase gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
memory_map
opt_clean
miter -equiv -flatten -make_outputs -ignore_gold_x gold gate miter
hierarchy -top miter
flatten
sat -verify -seq 20 -set-at 1 in_reset 1 -prove-skip 1 -prove trigger 0 miter
sat -verify -tempinduct -prove trigger 0 -set-at 1 in_reset 1 -seq 1 miter
