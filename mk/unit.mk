include tests/unit/codec/codec.mk
include tests/unit/slice/slice.mk
include tests/unit/top/top.mk
include tests/unit/bist/bist.mk

# UNIT BENCHES
.PHONY: unit unit-verilator model-test

unit: codec-unit unit-slice top-unit unit-bist

unit-verilator: codec-unit-verilator unit-slice-verilator top-unit-verilator unit-bist-verilator

# REFERENCE MODEL
model-test:
	python3 -m pytest -q tests/model
