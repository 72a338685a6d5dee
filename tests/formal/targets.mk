# ----------------------------------------------------------------------------
# targets.mk  Equivalence proofs of surviving merger mutants
# ----------------------------------------------------------------------------

MUTANT_PROOFS := mutant-proof-forward-full mutant-proof-pad-walk mutant-proof-pad-walk-table

.PHONY: mutant-proofs mutant-proofs-case $(MUTANT_PROOFS)

# ============================================================================
# Proofs
# ============================================================================

# sby is held to one process, so make -j2 keeps to two threads
mutant-proofs: $(MUTANT_PROOFS)

mutant-proof-forward-full:
	tests/formal/run forward_full

mutant-proof-pad-walk:
	tests/formal/run pad_walk

# The same mutant with each copy's region table inside the miter
mutant-proof-pad-walk-table:
	tests/formal/run pad_walk_table

# ============================================================================
# Unequal mutants that the proofs must reject
# ============================================================================

mutant-proofs-case:
	tests/formal/run_case pad_walk_never_loaded pad_walk
	tests/formal/run_case table_written_while_idle pad_walk_table
	tests/formal/run_case oldest_age_dropped pad_walk
