# ----------------------------------------------------------------------------
# targets.mk  Event FIFO reset simulation and its broken copies
# ----------------------------------------------------------------------------

FIFO_RESET_CASES := fifo_read_ignores_write_hold fifo_pointer_unregistered fifo_flush_uncounted

.PHONY: fifo-reset fifo-reset-case $(addprefix fifo-reset-case-,$(FIFO_RESET_CASES))

fifo-reset:
	tests/fifo_reset/run

fifo-reset-case: $(addprefix fifo-reset-case-,$(FIFO_RESET_CASES))

$(addprefix fifo-reset-case-,$(FIFO_RESET_CASES)): fifo-reset-case-%:
	tests/fifo_reset/run_case $*
