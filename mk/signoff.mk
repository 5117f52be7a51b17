# SIGN-OFF
# Rebuilds both levels to GDS and their hand-off files, then runs the sign-off command on the
# slice and on the top, the project's own checks and the gate-level simulations. Every step
# runs even when one before it fails, and the target fails when any of them did.
SIGNOFF_STEPS := handoff-slice views-slice handoff-top signoff-slice signoff-top checks gate

.PHONY: signoff signoff-slice signoff-top
signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	echo "failed steps:$${failed:- none}"; \
	[ -z "$$failed" ]

# The top's run reads the slice's report, so the slice runs first.
signoff-slice:
	signoff run signoff/vqc_slice.toml

signoff-top:
	signoff run signoff/vqc_top.toml
