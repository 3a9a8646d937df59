# Bowline-WGC: build, test and sign-off entry points

SIGNOFF_CONFIG = signoff/bowline_wgc.toml

include flow/flow.mk

.PHONY: ci test model-test cases bench lock counter-equiv

# The test command of the README, and what CI runs
ci: ci-flow

test: model-test bench counter-equiv

model-test:
	python3 -m pytest -q model

cases:
	python3 -m model.cases

bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench --out build/signoff/bench

lock:
	signoff lock

# Sequential equivalence of the blocked event counter with its one-sum reference, for every amount width in use
counter-equiv:
	scripts/counter_equiv.sh

# Memory BIST on the RTL, by register and by pin, with a stuck cell in one SRAM model and without
.PHONY: bist-fault
bist-fault:
	scripts/bist_fault.sh
