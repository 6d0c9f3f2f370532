# ------------------------------------------------------------------
# Makefile    Implementation flow of the tile and the top
# ------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME   ?= /opt/orfs/flow
PYTHON_EXE  ?= python3
OPENROAD    ?= openroad
NUM_CORES   ?= 4

export FLOW_HOME NUM_CORES

# ------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------

# A stamp holds the sha1 of a stage's inputs and settings, and is
# rewritten only when that sum changes. Stages depend on stamps, so
# a touched file with the same content redoes nothing.
define stamp_recipe
@mkdir -p $(dir $@)
@{ sha1sum $(1); echo '$(2)'; } | sha1sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp $(notdir $@) changed"; fi
endef

.PHONY: FORCE
FORCE:

# ------------------------------------------------------------------
# Tile
# ------------------------------------------------------------------

TILE_BUILD   ?= build/rtm_tile
TILE_ORFS    := $(ROOT)/$(TILE_BUILD)/orfs
TILE_STAMPS  := $(TILE_BUILD)/stamps
TILE_DESIGN  ?= designs/rtm_tile.json
TILE_CONFIG  ?= flow/tile/config.mk
TILE_RTL      = $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TILE_DESIGN))
TILE_SDC     := constraints/rtm_tile.func.sdc constraints/rtm_tile.shift.sdc
TILE_COMMON  := flow/common/platform.tcl flow/tile/settings.tcl
TILE_LOG      = $(TILE_BUILD)/logs

# The platform's list is replaced, not extended, on the command line.
# DFFHQx4 has no scan twin, so flops map to DFFHQN and the scan step
# swaps them for SDFH.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TILE_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/$(TILE_CONFIG) \
	WORK_HOME=$(TILE_ORFS) FLOW_VARIANT=base \
	TILE_ROOT=$(ROOT) TILE_VERILOG_FILES="$(addprefix $(ROOT)/,$(TILE_RTL))" \
	DONT_USE_CELLS="$(TILE_DONT_USE)" NUM_CORES=$(NUM_CORES)

TILE_RUN = mkdir -p $(TILE_LOG) $(TILE_BUILD)/reports && \
	TILE_BUILD=$(TILE_BUILD) $(OPENROAD) -exit -no_init -threads $(NUM_CORES)

# Detailed routing takes 8 threads. The count is fixed, since the
# router's result depends on it.
TILE_ROUTE_CORES ?= 8
TILE_ROUTE_RUN = mkdir -p $(TILE_LOG) $(TILE_BUILD)/reports && \
	TILE_BUILD=$(TILE_BUILD) $(OPENROAD) -exit -no_init -threads $(TILE_ROUTE_CORES)

.PHONY: tile tile-synth tile-floorplan tile-scan tile-pdn tile-place tile-ci tile-check tile-early tile-clean
.PHONY: tile-cts tile-grt tile-route tile-final tile-image

tile: tile-final

tile-synth:     $(TILE_BUILD)/1_synth.v
tile-floorplan: $(TILE_BUILD)/2_floorplan.odb
tile-scan:      $(TILE_BUILD)/3_scan.odb
tile-pdn:       $(TILE_BUILD)/3_pdn.odb
tile-place:     $(TILE_BUILD)/3_place.odb
tile-cts:       $(TILE_BUILD)/4_cts.odb
tile-grt:       $(TILE_BUILD)/5_1_grt.odb
tile-route:     $(TILE_BUILD)/5_2_route.odb
tile-final:     $(TILE_BUILD)/6_final.gds

# synthesis
$(TILE_STAMPS)/synth.sha1: FORCE
	$(call stamp_recipe,$(TILE_DESIGN) $(TILE_RTL) $(TILE_CONFIG) flow/tile/synth_report.tcl,$(TILE_DONT_USE))

$(TILE_BUILD)/1_synth.v: $(TILE_STAMPS)/synth.sha1
	rm -rf $(TILE_ORFS)
	mkdir -p $(TILE_BUILD)/reports $(TILE_LOG)
	$(TILE_ORFS_MAKE) do-yosys-canonicalize do-yosys > $(TILE_LOG)/1_synth.log 2>&1 || \
		{ tail -30 $(TILE_LOG)/1_synth.log; exit 1; }
	cp $(TILE_ORFS)/results/asap7/rtm_tile/base/1_2_yosys.v $@.tmp
	cp $(TILE_ORFS)/reports/asap7/rtm_tile/base/synth_stat.txt $(TILE_BUILD)/reports/synth_stat.txt
	TILE_BUILD=$(TILE_BUILD) TILE_NETLIST=$@.tmp yosys -q -c flow/tile/synth_report.tcl > $(TILE_LOG)/1_synth_report.log 2>&1
	mv $@.tmp $@

# floorplan, taps and pins
$(TILE_STAMPS)/floorplan.sha1: $(TILE_BUILD)/1_synth.v FORCE
	$(call stamp_recipe,$< $(TILE_COMMON) flow/tile/floorplan.tcl $(TILE_SDC),)

$(TILE_BUILD)/2_floorplan.odb: $(TILE_STAMPS)/floorplan.sha1
	$(TILE_RUN) flow/tile/floorplan.tcl > $(TILE_LOG)/2_floorplan.log 2>&1 || \
		{ tail -30 $(TILE_LOG)/2_floorplan.log; exit 1; }

# scan flop swap
$(TILE_STAMPS)/scan.sha1: $(TILE_BUILD)/2_floorplan.odb FORCE
	$(call stamp_recipe,$< $(TILE_COMMON) flow/tile/scan.tcl flow/common/scan.tcl,)

$(TILE_BUILD)/3_scan.odb: $(TILE_STAMPS)/scan.sha1
	$(TILE_RUN) flow/tile/scan.tcl > $(TILE_LOG)/3_scan.log 2>&1 || \
		{ tail -30 $(TILE_LOG)/3_scan.log; exit 1; }

# power grid
$(TILE_STAMPS)/pdn.sha1: $(TILE_BUILD)/3_scan.odb FORCE
	$(call stamp_recipe,$< $(TILE_COMMON) flow/tile/pdn.tcl,)

$(TILE_BUILD)/3_pdn.odb: $(TILE_STAMPS)/pdn.sha1
	$(TILE_RUN) flow/tile/pdn.tcl > $(TILE_LOG)/3_pdn.log 2>&1 || \
		{ tail -30 $(TILE_LOG)/3_pdn.log; exit 1; }

# placement, stitching and repair
$(TILE_STAMPS)/place.sha1: $(TILE_BUILD)/3_pdn.odb FORCE
	$(call stamp_recipe,$< $(TILE_COMMON) flow/tile/place.tcl flow/common/scan.tcl flow/common/reports.tcl $(TILE_SDC),)

$(TILE_BUILD)/3_place.odb: $(TILE_STAMPS)/place.sha1
	$(TILE_RUN) flow/tile/place.tcl > $(TILE_LOG)/3_place.log 2>&1 || \
		{ tail -30 $(TILE_LOG)/3_place.log; exit 1; }

# clock tree and repair
$(TILE_STAMPS)/cts.sha1: $(TILE_BUILD)/3_place.odb FORCE
	$(call stamp_recipe,$< $(TILE_COMMON) flow/tile/cts.tcl flow/tile/timing.tcl flow/common/reports.tcl $(TILE_SDC),)

$(TILE_BUILD)/4_cts.odb: $(TILE_STAMPS)/cts.sha1
	$(TILE_RUN) flow/tile/cts.tcl > $(TILE_LOG)/4_cts.log 2>&1 || \
		{ tail -30 $(TILE_LOG)/4_cts.log; exit 1; }

# global route and repair
$(TILE_STAMPS)/grt.sha1: $(TILE_BUILD)/4_cts.odb FORCE
	$(call stamp_recipe,$< $(TILE_COMMON) flow/tile/grt.tcl flow/tile/timing.tcl flow/common/reports.tcl $(TILE_SDC),)

$(TILE_BUILD)/5_1_grt.odb: $(TILE_STAMPS)/grt.sha1
	$(TILE_RUN) flow/tile/grt.tcl > $(TILE_LOG)/5_1_grt.log 2>&1 || \
		{ tail -30 $(TILE_LOG)/5_1_grt.log; exit 1; }

# fill and detailed route
$(TILE_STAMPS)/route.sha1: $(TILE_BUILD)/5_1_grt.odb FORCE
	$(call stamp_recipe,$< $(TILE_COMMON) flow/tile/route.tcl,)

$(TILE_BUILD)/5_2_route.odb: $(TILE_STAMPS)/route.sha1
	$(TILE_ROUTE_RUN) flow/tile/route.tcl > $(TILE_LOG)/5_2_route.log 2>&1 || \
		{ tail -30 $(TILE_LOG)/5_2_route.log; exit 1; }

# final database, DEF, GDS and extracted timing
$(TILE_STAMPS)/final.sha1: $(TILE_BUILD)/5_2_route.odb FORCE
	$(call stamp_recipe,$< $(TILE_COMMON) flow/tile/finish.tcl flow/tile/timing.tcl flow/common/reports.tcl $(TILE_SDC),)

$(TILE_BUILD)/6_final.odb $(TILE_BUILD)/6_final.def $(TILE_BUILD)/6_final.gds &: $(TILE_STAMPS)/final.sha1
	$(TILE_RUN) flow/tile/finish.tcl > $(TILE_LOG)/6_final.log 2>&1 || \
		{ tail -30 $(TILE_LOG)/6_final.log; exit 1; }

# routed picture for the documents
tile-image: $(TILE_BUILD)/6_final.gds
	$(PYTHON_EXE) flow/tile/layout_image.py $< doc/images/rtm_tile_routed.png

# layout and constraint checks for CI
tile-check: $(TILE_BUILD)/3_place.odb
	for mode in func shift; do \
		export CHECK_MODE=$$mode; \
		$(TILE_RUN) flow/tile/check.tcl > $(TILE_LOG)/check_$$mode.log 2>&1 || \
			{ grep -E '^check:' $(TILE_LOG)/check_$$mode.log | head -40; exit 1; }; \
		grep -E '^check:' $(TILE_LOG)/check_$$mode.log; \
	done
	$(PYTHON_EXE) scripts/check_floorplan.py --def $(TILE_BUILD)/3_place.def \
		--config flow/tile/config.mk --settings flow/tile/settings.tcl

# sign-off's early run: constraints and taps, with ideal clocks
tile-early: $(TILE_BUILD)/3_place.odb
	signoff run signoff/rtm_tile.toml --early $(TILE_BUILD)/3_place.odb

tile-ci: tile-check
	$(MAKE) --no-print-directory tile-early

tile-clean:
	rm -rf $(TILE_BUILD)

# ------------------------------------------------------------------
# Top
# ------------------------------------------------------------------

-include flow/top/top.mk

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

.PHONY: ci ci-tile-function ci-top-function ci-flow

ci:
	bash tests/run_ci.sh

ci-tile-function:
	signoff run signoff/rtm_tile.toml --only lock,design,bench,coverage,mutants \
		--out build/signoff/ci_tile_function -j 4

ci-top-function:
	signoff run signoff/rtm_top.toml --only lock,design,bench,coverage,mutants \
		--out build/signoff/ci_top_function -j 6

# tile through placement with its checks, then the top's synthesis for
# the early run, which needs the tile's views, and the top's pins
# against the port table of the interface document
ci-flow: tile-ci
	bash tests/test_check_floorplan.sh
	bash tests/test_tile_ci.sh
	tests/scan_shift/run.sh build/rtm_tile/3_place.odb
	bash tests/test_scan_shift.sh
	$(MAKE) --no-print-directory top-synth
	signoff run signoff/rtm_top.toml --early $(TOP_BUILD)/1_synth.v \
		--out build/signoff/ci_top_early
	$(MAKE) --no-print-directory top-floorplan
	DEF_ODB=$(TOP_BUILD)/2_floorplan.odb DEF_OUT=$(TOP_BUILD)/2_floorplan.def \
		$(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/top/write_def.tcl > $(TOP_LOG)/2_floorplan_def.log 2>&1 || \
		{ tail -30 $(TOP_LOG)/2_floorplan_def.log; exit 1; }
	$(PYTHON_EXE) scripts/check_floorplan.py --level top --def $(TOP_BUILD)/2_floorplan.def \
		--interface doc/interface.rst

# ------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------

# Both levels from RTL to GDS, the sign-off command on each, and the
# project's own checks on the final databases. A clean checkout with an
# empty build/ runs every stage.
.PHONY: signoff

signoff:
	NUM_CORES=$(NUM_CORES) bash scripts/make_signoff.sh

# No database or SPEF is named as a prerequisite here, since make
# would then bring the tile or the top up to date through its stages.
.PHONY: flat-timing check-targets

CHECKS_DIR     := build/checks
CHECK_THREADS  := 4
CHECK_TIMEOUT  ?= 3600
CHECK_DB        = $(or $(DB),build/rtm_$(LEVEL)/6_final.odb)
CHECK_VIEWS     = $(or $(TILE_VIEW_DIR),build/rtm_tile/views)
FLAT_OUT       ?= $(CHECKS_DIR)/flat_timing
CHECK_OUT      ?= $(CHECKS_DIR)/targets

# Flat timing runs in OpenSTA itself (sta), because OpenROAD's
# hierarchical link leaves the nets at the tile outputs without
# parasitics.
flat-timing:
	LEVEL=$(or $(LEVEL),top) FLAT_OUT=$(FLAT_OUT) FLAT_THREADS=$(CHECK_THREADS) \
		FLAT_TIMEOUT=$(CHECK_TIMEOUT) bash scripts/flat_timing.sh

# utilization, SLVT share and port register clocks, one corner a session
check-targets:
	@case "$(LEVEL)" in tile|top) ;; *) echo "check-targets: set LEVEL=tile or LEVEL=top"; exit 1 ;; esac
	@test -s $(CHECK_DB) || { echo "check-targets: database $(CHECK_DB) not found"; exit 1; }
	@mkdir -p $(CHECK_OUT)
	@status=0; \
	for corner in SS FF; do \
		results=$(CHECK_OUT)/$(LEVEL)_$$corner.txt; \
		log=$(CHECK_OUT)/$(LEVEL)_$$corner.log; \
		echo "check-targets: $(CHECK_DB) at $$corner"; \
		rc=0; \
		CHECK_LEVEL=$(LEVEL) CHECK_CORNER=$$corner CHECK_DB=$(CHECK_DB) CHECK_RESULTS=$$results \
			CHECK_SDC=constraints/rtm_$(LEVEL).func.sdc CHECK_TILE_VIEWS=$(CHECK_VIEWS) \
			timeout $(CHECK_TIMEOUT) $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) \
			scripts/check_targets.tcl > $$log 2>&1 || rc=$$?; \
		if [ -s $$results ]; then cat $$results; fi; \
		if [ $$rc = 124 ]; then \
			echo "check-targets: $$corner timed out after $(CHECK_TIMEOUT) s, see $$log"; status=1; \
		elif [ $$rc != 0 ]; then \
			{ grep -E '^(Error|check_targets)' $$log || tail -5 $$log; }; \
			echo "check-targets: $$corner failed (exit $$rc), see $$log"; status=1; \
		elif [ ! -s $$results ]; then \
			echo "check-targets: $$corner wrote no results, see $$log"; status=1; \
		fi; \
	done; \
	exit $$status
