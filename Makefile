# Inanga-HIZ hiz_cull implementation
SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD := build

-include tools/tools.mk
-include model/model.mk
-include tb/tb.mk
-include flow/flow.mk

.PHONY: help
help:
	@echo "targets: model sim synth equiv floorplan place picture check-floorplan ci signoff"
