# ----------------------------------------------------------------------------
# synth_clean.tcl  Dead logic removal across module boundaries
# ----------------------------------------------------------------------------

# yosys -c flow/synth_clean.tcl, with SYNTH_IN, SYNTH_OUT and LIBERTY set

yosys -import

foreach liberty $::env(LIBERTY) {
  read_liberty -lib $liberty
}
read_verilog $::env(SYNTH_IN)
hierarchy -check -top aizawl_msd
tee -o $::env(SYNTH_OUT).before.stat stat -top aizawl_msd

# Hierarchical synthesis keeps logic behind module outputs that the parent
# never reads (FIFO words, track buffer read muxes, merger and builder
# fields). Each round removes one module level of such logic: the chain
# from the event builder through the FIFO to the track writer needed five.
for {set round 1} {$round <= 10} {incr round} {
  opt_hier
  opt_clean -purge
}

tee -o $::env(SYNTH_OUT).after.stat stat -top aizawl_msd
write_verilog -nohex -nodec $::env(SYNTH_OUT)
