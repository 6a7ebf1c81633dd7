# Ratchaburi-SFA build: bench, flow and sign-off of sfa_tile and sfa_top
SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4
export TMPDIR ?= /tmp

.PHONY: all test
all: signoff

include mk/bench.mk
include mk/flow.mk
include mk/views.mk
include mk/signoff.mk
include mk/checks.mk
include mk/scan.mk
include mk/sta.mk
include mk/handoff.mk
