# Gooding-PEA build. Tool commands live in tools/*.mk; this file ties the
# stages together. Every result lands under build/.

SHELL := /bin/bash
ROOT := $(abspath .)
BUILD := build
JOBS ?= 8

.PHONY: all help ci early check-floorplan

all: help

help:
	@echo "make cases          regenerate the test vectors in tests/cases"
	@echo "make bench          all testbench runs on the RTL"
	@echo "make synth          synthesis of both levels"
	@echo "make place          both levels through global placement"
	@echo "make early          sign-off's early checks on each placed level"
	@echo "make ci             what CI runs"

include $(sort $(wildcard tools/*.mk))
