# ----------------------------------------------------------------------------
# abstract.tcl  Block abstract and netlists of the final database
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]

require_files $final_db
read_db $final_db

# Every routing layer inside the outline is taken by the block's own wires,
# so each layer it uses is one obstruction over the whole outline.
write_abstract_lef -bloat_occupied_layers $output_dir/aizawl_msd.lef

write_verilog $output_dir/aizawl_msd.v
write_verilog -include_pwr_gnd $output_dir/aizawl_msd.pwr.v
