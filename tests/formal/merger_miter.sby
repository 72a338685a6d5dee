# ----------------------------------------------------------------------------
# merger_miter.sby  Search and proof tasks of the merger miter
# ----------------------------------------------------------------------------

[tasks]
forward_full_search search
forward_full_proof  proof
pad_walk_search     search
pad_walk_proof      proof

[options]
search: mode bmc
search: depth 12
proof:  mode prove
proof:  depth 2

[engines]
smtbmc yices

# The search compares outputs only, so a difference is reported at the port
# where it appears rather than at a strengthening invariant.
[script]
forward_full_search: read_slang --top merger_miter -G PAD_WALK=0 -G INVARIANTS=0 merger_miter.sv msd_merger.sv msd_merger_mutant.sv
forward_full_proof:  read_slang --top merger_miter -G PAD_WALK=0 -G INVARIANTS=1 merger_miter.sv msd_merger.sv msd_merger_mutant.sv
pad_walk_search:     read_slang --top merger_miter -G PAD_WALK=1 -G INVARIANTS=0 merger_miter.sv msd_merger.sv msd_merger_mutant.sv
pad_walk_proof:      read_slang --top merger_miter -G PAD_WALK=1 -G INVARIANTS=1 merger_miter.sv msd_merger.sv msd_merger_mutant.sv
prep -top merger_miter

# Paths are taken from the repository root, where the run script calls sby
[files]
tests/formal/merger_miter.sv
rtl/msd_merger.sv
msd_merger_mutant.sv ${MUTANT_DIR}/msd_merger_mutant.sv
