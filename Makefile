# every area adds its own targets in mk/<area>.mk
BUILD ?= build
export TMPDIR ?= /tmp

.PHONY: all test ci
all: test

include $(sort $(wildcard mk/*.mk))
