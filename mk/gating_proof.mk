# release 1.1's gated units against release 1.0, cycle for cycle from reset with scan_en at 0
GATING_BASE ?= 34a926f

.PHONY: gating-proof

gating-proof:
	python3 scripts/gating_proof.py --base $(GATING_BASE) --out $(BUILD)/gating_proof --jobs $(THREADS)
