# capua-vq build and test entry points

BUILD   ?= build
SHELL   := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR ?= /tmp

UNIT_TESTS :=
TOP_TESTS  :=

include mk/sources.mk
include $(sort $(filter-out mk/sources.mk,$(wildcard mk/*.mk)))

.PHONY: all lint test unit synth pack mutate model full ci clean

all: ci

unit: $(UNIT_TESTS)

test: unit $(TOP_TESTS)

ci: lint test synth pack mutate coverage

clean:
	rm -rf $(BUILD)/*
