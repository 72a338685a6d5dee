# ----------------------------------------------------------------------------
# targets.mk  Equivalence proofs of surviving merger mutants
# ----------------------------------------------------------------------------

MUTANT_PROOFS := mutant-proof-forward-full mutant-proof-pad-walk mutant-proof-pad-walk-table mutant-proof-window

.PHONY: mutant-proofs mutant-proofs-case mutant-proof-window-case $(MUTANT_PROOFS)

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

# The window side of the same mutant: the window reads the insert data only
# with insert_valid, and only the window reads it
mutant-proof-window:
	tests/formal/window_proof

# ============================================================================
# Unequal mutants that the proofs must reject
# ============================================================================

mutant-proofs-case: mutant-proof-window-case
	tests/formal/run_case pad_walk_never_loaded pad_walk
	tests/formal/run_case table_written_while_idle pad_walk_table
	tests/formal/run_case oldest_age_dropped pad_walk

mutant-proof-window-case:
	tests/formal/run_case window_phantom_insertion window
	tests/formal/run_case window_insert_second_reader window
