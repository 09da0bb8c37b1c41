# Breakpoint pod build and test entry points

PYTHON ?= python3
VENV   := build/venv
PY     := $(VENV)/bin/python
export TMPDIR ?= /tmp

.PHONY: test venv pytest model pins lint sim sim4 synth pnr pack full clean

test: pytest

venv: $(VENV)/.ok
$(VENV)/.ok: flow/requirements.txt
	$(PYTHON) -m venv $(VENV)
	$(VENV)/bin/pip install --no-cache-dir --quiet -r flow/requirements.txt
	touch $@

pytest: venv
	$(PY) -m pytest -q tests/model

pins:
	$(PYTHON) scripts/check_pins.py

model:
	$(MAKE) -C formal/murphi

clean:
	rm -rf build/*
