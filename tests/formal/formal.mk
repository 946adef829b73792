# ==============================================================================
# formal.mk : equivalence proofs of surviving mutants
# ==============================================================================

PYTHON_EXE ?= /opt/eda/bin/python3
FORMAL_DIR ?= build/formal

.PHONY: formal formal_selftest formal_open

# Each proof passes only on a proved miter; a counterexample, a time-out or
# an undecided engine fails it.
formal:
	$(PYTHON_EXE) tests/formal/prove.py --out $(FORMAL_DIR)

# Each self-test miter holds a mutant that is not equivalent, and passes only
# on a counterexample.
formal_selftest:
	$(PYTHON_EXE) tests/formal/prove.py --out $(FORMAL_DIR) --selftest

# Proofs whose invariant is not yet inductive. Each still passes only on a
# proved miter, so this target fails until the proof closes.
formal_open:
	$(PYTHON_EXE) tests/formal/prove.py --out $(FORMAL_DIR) --open
