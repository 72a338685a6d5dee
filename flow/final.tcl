# ----------------------------------------------------------------------------
# final.tcl  Filler cells and the final database, DEF and netlist
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

load_stage $::env(FINAL_FROM)

# Decaps first, then plain fill in the gaps they leave
filler_placement {
  sky130_fd_sc_hd__decap_12
  sky130_fd_sc_hd__decap_8
  sky130_fd_sc_hd__decap_6
  sky130_fd_sc_hd__decap_4
  sky130_fd_sc_hd__decap_3
  sky130_fd_sc_hd__fill_2
  sky130_fd_sc_hd__fill_1
}
check_placement -verbose

global_connect

save_stage 6_final
write_def     $pnr_dir/6_final.def
write_verilog $pnr_dir/6_final.v
