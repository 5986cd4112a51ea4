# Sandhill-RPK build. Every stage runs through scripts/stage, which redoes it only when the content of its
# inputs changes. build/ may be a link to a cache folder.

SHELL := /bin/bash
THREADS ?= 4
export THREADS

.PHONY: all bench mutants coverage early ci signoff model model-check clean

all: channel-place top-place

# FLOW STAGES
-include flow/rpk_channel.mk
-include flow/rpk_top.mk

# MODELS AND OWN CHECKS
-include models/models.mk
-include model/model.mk
-include tests/xstate/xstate.mk
-include tests/scan/scan.mk
-include tests/fetch/fetch.mk
-include tests/formal/formal.mk
-include tests/faults/faults.mk
-include flow/targets.mk
-include flow/flat.mk
-include flow/handoff.mk

# SIGN-OFF
bench:
	signoff run signoff/rpk_top.toml --only lock,design,bench --out build/signoff/bench-rpk_top
	signoff run signoff/rpk_channel.toml --only lock,design,bench,coverage --out build/signoff/bench-rpk_channel

mutants:
	signoff run signoff/rpk_top.toml --only mutants --out build/signoff/mutants-rpk_top
	signoff run signoff/rpk_channel.toml --only mutants --out build/signoff/mutants-rpk_channel

ci:
	scripts/ci.sh

signoff:
	scripts/signoff.sh

clean:
	rm -rf build/*
