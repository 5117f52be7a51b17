.DEFAULT_GOAL := help
-include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "targets: unit model bench synth place signoff ci"
