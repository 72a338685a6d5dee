# ----------------------------------------------------------------------------
# targets.mk  Timed far-side reset runs of a bundle transfer
# ----------------------------------------------------------------------------

.PHONY: transfer-reset transfer-reset-case

transfer-reset:
	tests/transfer_reset/run

# The earlier transfer, whose link reset clears the toggles at once
transfer-reset-case:
	tests/transfer_reset/run case transfer_link_reset_async
