# Etawah-HA build
# Stage outputs live under build/ and are remade when the content of their inputs changes.

SHELL := /bin/bash
.DEFAULT_GOAL := help

TOP ?= etawah_ha
BUILD ?= build
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

help:
	@echo "targets: sim model synth floorplan place scan cts global-route route final ci signoff"
	@echo "views: views (base revision) fwd-views (final revision) all-views, and views-case"
	@echo "checks: clock-tree-report utilization slvt-share compare-revisions, each with a -case target"

# Landing checks: signoff's function group, the flow through global placement, the floorplan rules and the early checks
ci:
	THREADS=$(THREADS) scripts/ci.sh

include flow/flow.mk
include tb/bench.mk
include model/model.mk
include eco/fwd/fwd.mk

.PHONY: help ci
