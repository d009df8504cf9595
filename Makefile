SHELL := /bin/bash
BUILD ?= build
NPROC ?= 8

.PHONY: all test ci signoff clean
all: test

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))

clean:
	rm -rf $(BUILD)/*
