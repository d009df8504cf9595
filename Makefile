SHELL := /bin/bash
BUILD ?= build
NPROC ?= 8
# continuous integration's build folder, set ahead of the includes since mk/eco.mk names it in a
# prerequisite and is read before mk/synth.mk
CI_DIR := $(BUILD)/ci

.PHONY: all test ci signoff clean
all: test

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf $(BUILD)/*
