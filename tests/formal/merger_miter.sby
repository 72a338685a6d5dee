# ----------------------------------------------------------------------------
# merger_miter.sby  Search and proof tasks of the merger miter
# ----------------------------------------------------------------------------

[tasks]
forward_full_search       search
forward_full_proof        proof
pad_walk_search           search
pad_walk_proof            proof
pad_walk_table_search     search table
pad_walk_table_proof      proof table

[options]
search: mode bmc
search: depth 12
proof:  mode prove
proof:  depth 2

[engines]
smtbmc yices

# The search compares outputs only, and with the region table the watched
# table words, so a difference is reported where it appears rather than at a
# strengthening invariant.
[script]
forward_full_search: read_slang --top merger_miter -G PAD_WALK=0 -G INVARIANTS=0 merger_miter.sv msd_merger.sv msd_merger_mutant.sv
forward_full_proof:  read_slang --top merger_miter -G PAD_WALK=0 -G INVARIANTS=1 merger_miter.sv msd_merger.sv msd_merger_mutant.sv
pad_walk_search:     read_slang --top merger_miter -G PAD_WALK=1 -G INVARIANTS=0 merger_miter.sv msd_merger.sv msd_merger_mutant.sv
pad_walk_proof:      read_slang --top merger_miter -G PAD_WALK=1 -G INVARIANTS=1 merger_miter.sv msd_merger.sv msd_merger_mutant.sv
pad_walk_table_search:     read_slang --top merger_miter -G PAD_WALK=1 -G INVARIANTS=0 -G TABLE=1 merger_miter.sv msd_merger.sv msd_merger_mutant.sv msd_region_table.sv sram_512x32.sv sram_macro_model.sv
pad_walk_table_proof:      read_slang --top merger_miter -G PAD_WALK=1 -G INVARIANTS=1 -G TABLE=1 merger_miter.sv msd_merger.sv msd_merger_mutant.sv msd_region_table.sv sram_512x32.sv sram_macro_model.sv

# The merger's own checks of its age counts are removed from both copies.
# They are protocol checks of the merger, not part of the equivalence, and
# the free inputs of the miter break them. The miter's own asserts stay.
chformal -remove a:src=*msd_merger*.sv*

# The region table's own check of its free finder is removed. It is not part
# of the equivalence, and proving it would need the merger's protocol.
table: chformal -remove a:src=*msd_region_table.sv*
prep -top merger_miter

# Paths are taken from the repository root, where the run script calls sby
[files]
tests/formal/merger_miter.sv
rtl/msd_merger.sv
msd_merger_mutant.sv ${MUTANT_DIR}/msd_merger_mutant.sv
table: msd_region_table.sv ${MUTANT_DIR}/msd_region_table.sv
table: rtl/sram_512x32.sv
table: tests/formal/sram_macro_model.sv
