# ============================================================================
# Makefile : synthesis, benches, layout and checks of Kereru-DCMP
# ============================================================================

.DEFAULT_GOAL := help

-include tools/synth.mk
-include tools/bench.mk
-include model/model.mk
include tools/flow.mk
include flow/check/check.mk

.PHONY: help
help:
	@echo "make lane-place | top-place | lane-views | ci"
