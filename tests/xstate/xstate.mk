# FOUR-STATE RESET SIMULATION
XSTATE_BUILD ?= build/xstate
XSTATE_PYTHON ?= python3
XSTATE_OVERRIDE ?=

.PHONY: xstate

xstate:
	$(XSTATE_PYTHON) tests/xstate/run_xstate.py --build $(XSTATE_BUILD) $(if $(XSTATE_OVERRIDE),--override $(XSTATE_OVERRIDE))
