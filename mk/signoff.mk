# SIGN-OFF
# Rebuilds both levels to GDS and their hand-off views, then runs the sign-off command on the
# slice and on the top, the project's own checks, the gate-level simulations and the test
# hand-off. Every step runs even when one before it fails, and the target fails when any of
# them did.
SIGNOFF_STEPS := handoff-slice views-slice handoff-top views-top handoff-sdc signoff-slice signoff-top \
	checks gate handoff

.PHONY: signoff signoff-slice signoff-top
signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	echo "failed steps:$${failed:- none}"; \
	[ -z "$$failed" ]

# The top's run reads the slice's report, so the slice runs first. A whole run writes its figures
# to runs/signoff.csv, which its record check reads on the next run, so the file is committed with
# the run's record.
SIGNOFF_ARGS ?= --record

signoff-slice:
	signoff run signoff/vqc_slice.toml $(SIGNOFF_ARGS)

signoff-top:
	signoff run signoff/vqc_top.toml $(SIGNOFF_ARGS)
