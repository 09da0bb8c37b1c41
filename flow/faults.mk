# Planted faults, included by the top-level Makefile

.PHONY: faults

faults: venv
	$(VENV)/bin/python -m pytest -q tests/faults
	$(PYTHON) scripts/plant_faults.py run
