# Mendipite-TSC: top-level make file
SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
export BUILD

-include flow/tile.mk
-include flow/top.mk
-include tb/bench.mk

.PHONY: help
help:
	@echo "targets: bench bench-tile sim-x tile-gpl ... (see README)"
