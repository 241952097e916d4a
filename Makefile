# Mirror-drive build and checks

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
THREADS ?= 8
export TMPDIR ?= /tmp

include flow/flow.mk
include flow/mirror_drive.mk
include signoff/checks.mk
include flow/eco.mk
include flow/fill.mk
include flow/handoff.mk
-include model/model.mk

.PHONY: help ci lock bench mutants coverage early-all model-test signoff images clean

help:
	@echo "make ci               the checks that CI runs (README: Test command)"
	@echo "make bench            signoff lock, design and bench on both levels"
	@echo "make coverage         signoff coverage on both levels"
	@echo "make mutants          signoff mutants on the top"
	@echo "make early-all        signoff --early on every level"
	@echo "make test-load-reset  fabric reset swept across a load's last word, on the release top's bench"
	@echo "make test-reset-spread fabric reset swept across a register access, with the bridge's resets spread"
	@echo "make model            Murphi models of the field-buffer protocol"
	@echo "make fill             fill of every level after its final stage"
	@echo "make handoff          both levels to filled GDS and every hand-off view in build/handoff"
	@echo "make handoff-sdc      stand-alone SDC of both levels for each mode and corner"
	@echo "make clock-power      the top's clock power by role at one stage"
	@echo "make own-checks       the project's own sign-off scripts on the final layouts"
	@echo "make signoff          every level to GDS, then the sign-off runs and own checks"
	@echo "make images           small layout pictures for runs/images"

# Checks that CI runs on every landing
ci: bench test-eco-sources test-load-reset test-reset-spread test-fill-gaps coverage mutants model-test place-lane_quad check-floorplan-lane_quad test-check-floorplan-lane_quad check-floorplan-mirror_drive test-check-floorplan-mirror_drive early-all own-xcheck test-own-checks-ci
	@echo "ci: all checks passed"

lock:
	signoff lock

bench: eco-sources
	signoff run -j $(THREADS) signoff/mirror_drive.toml --only lock,design,bench --out $(BUILD)/signoff/bench_mirror_drive
	signoff run -j $(THREADS) signoff/mirror_drive_eco.toml --only lock,design,bench --out $(BUILD)/signoff/bench_mirror_drive_eco
	signoff run -j $(THREADS) signoff/lane_quad.toml --only lock,design,bench --out $(BUILD)/signoff/bench_lane_quad

mutants:
	signoff run -j $(THREADS) signoff/mirror_drive.toml --only mutants --out $(BUILD)/signoff/mutants_mirror_drive

coverage:
	signoff run -j $(THREADS) signoff/mirror_drive.toml --only coverage --out $(BUILD)/signoff/coverage_mirror_drive
	signoff run -j $(THREADS) signoff/lane_quad.toml --only coverage --out $(BUILD)/signoff/coverage_lane_quad

model-test:
	python3 model/mirror_model.py --self-test

early-all: early-lane_quad early-mirror_drive early-mirror_drive_eco

# Every level to GDS and fill, then the sign-off command on each level and the own checks
# The partition is built in a make of its own first, because the top's rules
# choose between its views and an abstract when the makefiles are read. The
# sign-off runs go one level at a time, the partition first, since a top's run
# reads the partition's run (levels, LVS inside it and its power) and two tops'
# DRC runs side by side ran out of memory. The own checks run beside them, with
# a log of their own. Every step runs even when another fails.
SIGNOFF_LEVELS = lane_quad mirror_drive mirror_drive_eco

signoff:
	$(MAKE) handoff-lane_quad fill-lane_quad
	$(MAKE) gds-mirror_drive fill-mirror_drive
	$(MAKE) eco-sources gds-mirror_drive_eco fill-mirror_drive_eco
	@mkdir -p $(BUILD)/signoff
	@echo "signoff: own checks of every level, log $(BUILD)/signoff/own_checks.log"
	@{ status=0; \
	  for level in $(SIGNOFF_LEVELS); do $(MAKE) --no-print-directory own-checks-$$level || status=1; done; \
	  echo "signoff: own checks exit status $$status"; } > $(BUILD)/signoff/own_checks.log 2>&1 & \
	status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run -j $(THREADS) signoff/$$level.toml --out $(BUILD)/signoff/$$level || status=1; \
	done; \
	wait; \
	grep -E "^own checks of" $(BUILD)/signoff/own_checks.log; \
	grep -q "^signoff: own checks exit status 0$$" $(BUILD)/signoff/own_checks.log || status=1; \
	exit $$status

# Small layout pictures for runs/images from the final layouts' pictures
images:
	convert $(BUILD)/mirror_drive/reports/routed.png -resize 640x -colors 64 PNG8:runs/images/mirror_drive_routed.png
	convert $(BUILD)/mirror_drive_eco/reports/routed.png -resize 640x -colors 64 PNG8:runs/images/mirror_drive_eco_routed.png
	convert $(BUILD)/lane_quad/reports/routed.png -resize 800x -colors 64 PNG8:runs/images/lane_quad_routed.png
	klayout -zz -r scripts/fill_window.py -rd gds=$(BUILD)/mirror_drive_eco/6_fill.gds -rd layer=10 \
	  -rd box="2000 1500 2060 1560" -rd image=$(BUILD)/fill_east_metal2.png
	convert $(BUILD)/fill_east_metal2.png -resize 480x -colors 16 PNG8:runs/images/fill_east_metal2.png

clean:
	rm -rf $(BUILD)/*
