# ----------------------------------------------------------------------------
# synth_unit.tcl  One bundle transfer mapped to sky130hd cells
# ----------------------------------------------------------------------------

# yosys -c tests/transfer_reset/synth_unit.tcl, with TRANSFER, WIDTH, LIBERTY and UNIT_OUT set

yosys -import

read_verilog -sv rtl/sync_2ff.sv rtl/msd_reset_sync.sv $::env(TRANSFER)
chparam -set WIDTH $::env(WIDTH) msd_bundle_transfer
synth -flatten -top msd_bundle_transfer

# Plain flip-flops with muxed enables, as the flow maps them. Each
# flip-flop takes its register's name, so that the checks can tell the
# synchronizers' first stages.
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_PN0_} 01 -cell {$_DFF_PN1_} 01
splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $::env(LIBERTY)
abc -liberty $::env(LIBERTY) -dont_use *lpflow* -dont_use *probe*
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
opt_clean -purge

tee -o $::env(UNIT_OUT).stat stat -liberty $::env(LIBERTY)
write_verilog -noattr -noexpr -nohex -nodec $::env(UNIT_OUT)
