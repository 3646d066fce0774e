PYTHON ?= python3

.PHONY: ci
ci:
	$(PYTHON) tests/ci_checks.py
