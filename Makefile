# Nootka-GTC implementation flow

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

BLOCK   := nootka_gtc
THREADS ?= 8
MACROS  := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
SCAN_OUTPUTS := scan_out

# RELEASE picks the release of the layout targets and of the ECO targets
# below. Release 2.0 is a new layout from its own RTL, so RELEASE=2.0 (or a
# target name ending in -2.0) runs synthesis, the layout stages, views and
# checks in a build folder of its own. Release 2.1 lays out 2.0's netlist
# again with spare cells, in a folder of its own, and release 2.2 is a
# metal-only ECO of that layout, made with its spares in a folder of its own
# (its block of targets follows 2.2's sources below). Release 2.3 is a new
# layout of its own RTL with 2.1's spare cells, in a folder of its own. Any
# other RELEASE leaves them on 1.0.
RELEASE ?= 1.1
LAYOUT_RELEASES := 2.0 2.1 2.3

ifeq ($(RELEASE),2.0)
BUILD   := build/$(BLOCK)-2.0
DESIGN  := release/2.0/design.json
CONFIG  := signoff/$(BLOCK)-2.0.toml
else ifeq ($(RELEASE),2.1)
BUILD   := build/$(BLOCK)-2.1
DESIGN  := release/2.0/design.json
CONFIG  := signoff/$(BLOCK)-2.1.toml
else ifeq ($(RELEASE),2.2)
BUILD   := build/$(BLOCK)-2.2
DESIGN  := release/2.2/design.json
CONFIG  := signoff/$(BLOCK)-2.2.toml
else ifeq ($(RELEASE),2.3)
BUILD   := build/$(BLOCK)-2.3
DESIGN  := release/2.3/design.json
CONFIG  := signoff/$(BLOCK)-2.3.toml
else
BUILD   := build/$(BLOCK)
DESIGN  := design.json
CONFIG  := signoff/$(BLOCK).toml
endif
STAMPS  := $(BUILD)/stamps
LOGS    := $(BUILD)/logs
SYNTH_DIR     := $(if $(filter 2.1,$(RELEASE)),build/$(BLOCK)-2.0,$(BUILD))/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(BLOCK).v
SDC_FUNC  := constraints/$(BLOCK).func.sdc
SDC_SHIFT := constraints/$(BLOCK).shift.sdc
CONSTRAINTS := $(SDC_FUNC) $(SDC_SHIFT) constraints/longlife.tcl

include tools/tools.mk

# Python for every script of the flow: numpy for the model, KLayout's
# module for the views check and the picture
PYTHON_EXE ?= python3

# RTL sources, from the release's design file once it exists
ifneq ($(wildcard $(DESIGN)),)
RTL_FILES := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
RTL_INCLUDE := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(DESIGN)")).get("inc") or []))')
ifeq ($(strip $(RTL_FILES)),)
$(error $(DESIGN) lists no RTL files)
endif
else
RTL_FILES := $(sort $(wildcard rtl/*.v rtl/*.sv))
RTL_INCLUDE :=
endif

# What a release adds to the generic targets: its sources, settings read
# after the block's own, the release whose pins and outline it keeps, its
# committed views, and further cases and checks of its own
ifeq ($(RELEASE),2.0)
RELEASE_SOURCES := build/release-2.0
SOURCES_DONE := $(RELEASE_SOURCES)/sources.done
RELEASE_SETTINGS := flow/$(BLOCK)-2.0/setup.tcl
RELEASE_SCRIPTS := $(RELEASE_SETTINGS)
# The routed macro clock lead ECO follows the router in the route stage
stage_eco_route := flow/$(BLOCK)-2.0/lead.tcl
RELEASE_START := build/$(BLOCK)_eco-1.2
START_DEF := $(RELEASE_START)/final/$(BLOCK).def
VIEWS_DEST := views/2.0
PICTURE := runs/layout_2.0.png
SCAN_CASES := tests/cases/scan tests/cases/scan/2.0
RELEASE_SIGNOFF_STEPS := lockstep lockstep-cases stats-mutant smoother-mutant-2.0 power-report
CI_SIGNOFF_ONLY := lock,design,bench
else ifeq ($(RELEASE),2.1)
RELEASE_SOURCES := build/release-2.0
SOURCES_DONE := $(RELEASE_SOURCES)/sources.done
RELEASE_SETTINGS := flow/$(BLOCK)-2.1/setup.tcl
RELEASE_SCRIPTS := flow/$(BLOCK)-2.0/setup.tcl $(wildcard flow/$(BLOCK)-2.1/*.tcl)
stage_eco_route := flow/$(BLOCK)-2.0/lead.tcl
RELEASE_START := build/$(BLOCK)-2.0
START_DEF := $(RELEASE_START)/final/$(BLOCK).def
VIEWS_DEST := views/2.1
PICTURE := runs/layout_2.1.png
PICTURE_FLAGS := --islands
SCAN_CASES := tests/cases/scan tests/cases/scan/2.0 tests/cases/scan/2.1
FLOORPLAN_CASES := tests/cases/floorplan tests/cases/floorplan/2.1
TRUNK_CASES := tests/cases/trunk tests/cases/trunk/2.1
RELEASE_SIGNOFF_STEPS := power-report spare-map
CI_SIGNOFF_ONLY := lock,design,bench
else ifeq ($(RELEASE),2.2)
RELEASE_SOURCES := build/release-2.2
SOURCES_DONE := $(RELEASE_SOURCES)/sources.done
RELEASE_SETTINGS := flow/$(BLOCK)-2.2/setup.tcl
RELEASE_SCRIPTS := flow/$(BLOCK)-2.0/setup.tcl $(wildcard flow/$(BLOCK)-2.1/*.tcl) $(wildcard flow/$(BLOCK)-2.2/*.tcl)
RELEASE_START := build/$(BLOCK)-2.1
START_DEF := $(RELEASE_START)/final/$(BLOCK).def
VIEWS_DEST := views/2.2
PICTURE := runs/layout_2.2.png
SCAN_CASES := tests/cases/scan tests/cases/scan/2.0 tests/cases/scan/2.1
RELEASE_SIGNOFF_STEPS :=
CI_SIGNOFF_ONLY := lock,design,bench
else ifeq ($(RELEASE),2.3)
RELEASE_SOURCES := build/release-2.3
SOURCES_DONE := $(RELEASE_SOURCES)/sources.done
RELEASE_SETTINGS := flow/$(BLOCK)-2.3/setup.tcl
RELEASE_SCRIPTS := flow/$(BLOCK)-2.0/setup.tcl $(wildcard flow/$(BLOCK)-2.1/*.tcl) $(wildcard flow/$(BLOCK)-2.3/*.tcl)
# The routed ECOs of 2.3 run 2.0's lead ECO first
stage_eco_route := flow/$(BLOCK)-2.3/route_eco.tcl
stage_sources_route := flow/$(BLOCK)-2.0/lead.tcl
START_DEF := $(BUILD)/pins.def
VIEWS_DEST := views/2.3
PICTURE := runs/layout_2.3.png
PICTURE_FLAGS := --islands
SCAN_CASES := tests/cases/scan tests/cases/scan/2.0 tests/cases/scan/2.1
FLOORPLAN_CASES := tests/cases/floorplan tests/cases/floorplan/2.1
TRUNK_CASES := tests/cases/trunk tests/cases/trunk/2.1
RELEASE_SIGNOFF_STEPS := power-report spare-map
CI_SIGNOFF_ONLY := lock,design,bench,coverage,mutants
else
SOURCES_DONE :=
RELEASE_SETTINGS :=
RELEASE_SCRIPTS :=
START_DEF :=
VIEWS_DEST := views
PICTURE := runs/layout_routed.png
SCAN_CASES := tests/cases/scan
RELEASE_SIGNOFF_STEPS :=
CI_SIGNOFF_ONLY := lock,design,bench,coverage,mutants
endif
FLOORPLAN_CASES ?= tests/cases/floorplan
TRUNK_CASES ?= tests/cases/trunk

.PHONY: synth floorplan place cts route finish views signoff signoff-run early equiv trunk-report clock-report macro-paths unit-buses equiv-final \
	check-derates check-floorplan scan-sim xcheck model ci ci-signoff tool-versions clean FORCE \
	picture timing-correlation

# Content stamps: a stamp is rewritten only when the digest of its inputs
# changes, so a rebuilt file with the same bytes starts nothing downstream.
# $(1) is the list of input files, $(2) extra text such as tool versions.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis. Release 2.1 takes 2.0's netlist as it is.
ifeq ($(RELEASE),2.1)
$(SYNTH_NETLIST): FORCE
	$(MAKE) --no-print-directory synth RELEASE=2.0

$(SOURCES_DONE): FORCE
	$(MAKE) --no-print-directory sources RELEASE=2.0

$(RELEASE_START)/finish.odb: FORCE
	$(MAKE) --no-print-directory finish RELEASE=2.0

$(START_DEF): $(RELEASE_START)/finish.odb
else
$(STAMPS)/synth: $(SOURCES_DONE) FORCE
	$(call stamp,$(RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT) $(wildcard $(DESIGN)),$(shell $(SYNTH_VERSION) 2>&1 | head -1))

$(SYNTH_NETLIST): $(STAMPS)/synth
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	BLOCK=$(BLOCK) SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) SDC_FUNC=$(SDC_FUNC) \
	RTL_FILES="$(RTL_FILES)" RTL_INCLUDE="$(RTL_INCLUDE)" \
	$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(SYNTH_DIR)/results.rpt

endif

synth: $(SYNTH_NETLIST)

# Layout stages, each in its own session on the previous stage's database.
# Release 2.2 has none: its finished database comes from its ECO.
STAGES := $(if $(filter 2.2,$(RELEASE)),,floorplan place cts route finish)
LAYOUT_SCRIPTS = flow/lib/common.tcl $(filter-out $(ECO_SCRIPT),$(wildcard flow/$(BLOCK)/*.tcl)) $(wildcard $(PNR_HOOKS)) $(RELEASE_SCRIPTS)
ECO_SCRIPT := flow/$(BLOCK)/eco.tcl
STAGE_ENV = BLOCK=$(BLOCK) BUILD_DIR=$(BUILD) FLOW_DIR=flow NETLIST=$(SYNTH_NETLIST) \
	SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) THREADS=$(THREADS) PNR_HOOKS=$(PNR_HOOKS) RELEASE_SETTINGS=$(RELEASE_SETTINGS) \
	SIGNOFF_MODE=func SIGNOFF_CORNER=slow_1p08V_125C SIGNOFF_ROLE=slow

input_floorplan := $(SYNTH_NETLIST) $(START_DEF)

# 2.3's pins, written back from the committed table of 2.0's final DEF. The
# sign-off holds the layout to that DEF itself, so signoff-2.3 builds 2.0,
# and make pin-table-2.3 writes the table again from it.
ifeq ($(RELEASE),2.3)
FROZEN_START := build/$(BLOCK)-2.0/final/$(BLOCK).def

.PHONY: pin-table

$(START_DEF): flow/$(BLOCK)-2.3/pins.txt scripts/pin_table.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/pin_table.py --table $< --design $(BLOCK) --out $@

build/$(BLOCK)-2.0/finish.odb: FORCE
	$(MAKE) --no-print-directory finish RELEASE=2.0

$(FROZEN_START): build/$(BLOCK)-2.0/finish.odb

# The sign-off and CI's subset run 2.3's bench
signoff-run: $(FROZEN_START) build/release-2.3/bench.done
ci-signoff: build/release-2.3/bench.done

pin-table: $(FROZEN_START)
	$(PYTHON_EXE) scripts/pin_table.py --def $(FROZEN_START) --out flow/$(BLOCK)-2.3/pins.txt
endif
input_place := $(BUILD)/floorplan.odb
input_cts   := $(BUILD)/place.odb
input_route := $(BUILD)/cts.odb
input_finish := $(BUILD)/route.odb
# Files that a stage script sources besides the shared ones
stage_sources_place := flow/lib/setup_checks.tcl

define layout_stage
$(STAMPS)/$(1): $(input_$(1)) FORCE
	$$(call stamp,$(input_$(1)) flow/lib/$(1).tcl $$(stage_sources_$(1)) $$(stage_eco_$(1)) $$(LAYOUT_SCRIPTS) $$(CONSTRAINTS),$$(shell $$(PNR_VERSION) 2>&1 | head -1))

$(BUILD)/$(1).odb: $(STAMPS)/$(1)
	@mkdir -p $(LOGS)
	$$(STAGE_ENV) $$(PNR_CMD) flow/lib/$(1).tcl > $(LOGS)/$(1).log 2>&1 \
		|| { tail -40 $(LOGS)/$(1).log; exit 1; }
	$$(if $$(stage_eco_$(1)),$$(STAGE_ENV) $$(PNR_CMD) $$(stage_eco_$(1)) > $(LOGS)/$(1)_eco.log 2>&1 \
		|| { tail -40 $(LOGS)/$(1)_eco.log; exit 1; })

$(1): $(BUILD)/$(1).odb
endef
$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(stage))))

# Views of the finished block
# Each part and each corner is written in a session of its own, since a
# session with several corners gives every model the slow clock-to-output
VIEWS := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views_work
CORNERS := slow_1p08V_125C:slow typ_1p20V_25C:typical fast_1p32V_m40C:fast
MODES := func shift

.PHONY: check-views update-views

VIEWS_COMMITTED := $(BLOCK).lef $(foreach corner,$(CORNERS),$(BLOCK).$(firstword $(subst :, ,$(corner))).lib)

$(STAMPS)/views: $(BUILD)/finish.odb FORCE
	$(call stamp,$(BUILD)/finish.odb scripts/write_views.tcl $(PNR_HOOKS) scripts/check_views.py scripts/merge_gds.py flow/lib/gds_pins.py $(CONSTRAINTS),$(CORNERS) $(MODES))

# $(1) build folder with finish.odb and finish.def, $(2) views, $(3) work folder
define write_views
	rm -rf $(2) $(3)
	mkdir -p $(2) $(3) $(1)/logs
	$(STAGE_ENV) BUILD_DIR=$(1) VIEWS_DIR=$(2) VIEWS_WORK=$(3) VIEWS_PART=physical $(PNR_CMD) scripts/write_views.tcl > $(1)/logs/views_physical.log 2>&1 \
		|| { tail -30 $(1)/logs/views_physical.log; exit 1; }
	for mode in $(MODES); do \
		$(STAGE_ENV) BUILD_DIR=$(1) VIEWS_DIR=$(2) VIEWS_WORK=$(3) VIEWS_PART=sdc SIGNOFF_MODE=$$mode $(PNR_CMD) scripts/write_views.tcl \
			> $(1)/logs/views_sdc_$$mode.log 2>&1 || { tail -30 $(1)/logs/views_sdc_$$mode.log; exit 1; }; \
	done
	for corner in $(CORNERS); do \
		$(STAGE_ENV) BUILD_DIR=$(1) VIEWS_DIR=$(2) VIEWS_WORK=$(3) VIEWS_PART=timing SIGNOFF_CORNER=$${corner%%:*} SIGNOFF_ROLE=$${corner##*:} \
		$(PNR_CMD) scripts/write_views.tcl > $(1)/logs/views_$${corner%%:*}.log 2>&1 \
			|| { tail -30 $(1)/logs/views_$${corner%%:*}.log; exit 1; }; \
		grep '^views: insertion' $(1)/logs/views_$${corner%%:*}.log; \
	done
	cp constraints/longlife.tcl $(2)/longlife.tcl
	klayout -zz -rd in_def=$(1)/finish.def -rd top=$(BLOCK) -rd out=$(3)/$(BLOCK).gds \
		-r scripts/merge_gds.py > $(1)/logs/merge_gds.log 2>&1 || { tail -30 $(1)/logs/merge_gds.log; exit 1; }
	klayout -zz -rd gds=$(3)/$(BLOCK).gds -rd top=$(BLOCK) -r flow/lib/gds_pins.py \
		>> $(1)/logs/merge_gds.log 2>&1 || { tail -30 $(1)/logs/merge_gds.log; exit 1; }
	$(PYTHON_EXE) scripts/check_views.py --views $(2) --gds $(3)/$(BLOCK).gds
	mv $(3)/$(BLOCK).gds $(2)/$(BLOCK).gds
endef

$(VIEWS)/$(BLOCK).gds: $(STAMPS)/views
	$(call write_views,$(BUILD),$(VIEWS),$(VIEWS_WORK))

views: $(VIEWS)/$(BLOCK).gds

# The base layers of a layout with spares as a listing, since its LEF and
# Liberty cannot show a moved cell, and an ECO on it must start from exactly
# these
ifneq ($(filter 2.1 2.3,$(RELEASE)),)
VIEWS_COMMITTED += $(BLOCK).base_layers.txt

$(VIEWS)/$(BLOCK).base_layers.txt: $(VIEWS)/$(BLOCK).gds scripts/base_listing.py
	$(PYTHON_EXE) scripts/base_listing.py --def $(BUILD)/final/$(BLOCK).def --out $@

views: $(VIEWS)/$(BLOCK).base_layers.txt
update-views: $(VIEWS)/$(BLOCK).base_layers.txt
signoff-run: $(VIEWS)/$(BLOCK).base_layers.txt
endif

# The views check on its bad inputs, then the committed views refreshed
check-views: $(VIEWS)/$(BLOCK).gds
	$(PYTHON_EXE) scripts/check_views.py --views $(VIEWS) --gds $(VIEWS)/$(BLOCK).gds
	for case in tests/cases/views/*; do \
		work=$(VIEWS_WORK)/cases/$$(basename $$case); \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		target=$$(sed -n 's/^# target: //p' $$case); \
		rm -rf $$work; mkdir -p $$work; \
		for file in $(VIEWS)/*; do ln -s $$(realpath $$file) $$work/; done; \
		rm $$work/$$target; \
		if [[ $$case == *.sed ]]; then \
			sed -f $$case $(VIEWS)/$$target > $$work/$$target; \
		else \
			$(PYTHON_EXE) $$case $(VIEWS)/$$target $$work/$$target; \
		fi; \
		if $(PYTHON_EXE) scripts/check_views.py --views $$work --gds $$work/$(BLOCK).gds > $$work/check.log 2>&1; then \
			echo "bad case $$case was accepted"; exit 1; \
		elif ! grep -q "$$expect" $$work/check.log; then \
			tail -20 $$work/check.log; echo "bad case $$case failed without '$$expect'"; exit 1; \
		else \
			echo "bad case $$case rejected ($$expect)"; \
		fi; \
	done

update-views: $(VIEWS)/$(BLOCK).gds
	mkdir -p $(VIEWS_DEST)
	cp $(addprefix $(VIEWS)/,$(VIEWS_COMMITTED)) $(VIEWS_DEST)/

# Port timing of two committed views at the port budgets' loads, after the
# comparison is seen to reject each of its bad inputs
PORT_TIMING_BEFORE ?= views/1.2
PORT_TIMING_AFTER ?= views/2.0
PORT_TIMING_WORK := build/port_timing

.PHONY: port-timing

port-timing:
	for case in tests/cases/port_timing/*.sed; do \
		work=$(PORT_TIMING_WORK)/cases/$$(basename $$case .sed); \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		target=$$(sed -n 's/^# target: //p' $$case); \
		rm -rf $$work; mkdir -p $$work; \
		cp $(PORT_TIMING_AFTER)/$(BLOCK).*.lib $$work/; \
		sed -f $$case $(PORT_TIMING_AFTER)/$$target > $$work/$$target; \
		if $(PYTHON_EXE) scripts/port_timing.py $(PORT_TIMING_BEFORE) $$work > $$work/check.log 2>&1; then \
			echo "bad case $$case was accepted"; exit 1; \
		elif ! grep -qF "$$expect" $$work/check.log; then \
			tail -5 $$work/check.log; echo "bad case $$case failed without '$$expect'"; exit 1; \
		else \
			echo "bad case $$case rejected ($$expect)"; \
		fi; \
	done
	$(PYTHON_EXE) scripts/port_timing.py $(PORT_TIMING_BEFORE) $(PORT_TIMING_AFTER) | tee $(PORT_TIMING_WORK)/report.txt

# Equivalence of the placed netlist, scan inserted, with the RTL
EQUIV_NAME ?= equiv
EQUIV := $(BUILD)/$(EQUIV_NAME)
EQUIV_NETLIST ?= $(BUILD)/place.odb

$(STAMPS)/$(EQUIV_NAME): $(EQUIV_NETLIST) $(SYNTH_NETLIST) FORCE
	$(call stamp,$(EQUIV_NETLIST) $(SYNTH_NETLIST) $(RTL_FILES) $(EQUIV_JOB) scripts/export_netlist.tcl,$(shell $(EQUIV_VERSION) 2>&1 | head -1))

# Equivalence of a layout's netlist with RTL: $(1) work folder, $(2) database
# or netlist, $(3) RTL files, $(4) synthesis hints
define prove_equal
	rm -rf $(1)
	mkdir -p $(1)/in
	$(REF_CMD) -o $(1)/in/ref.v --findings $(1)/in/ref.findings $(3) \
		> $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	if [[ "$(2)" == *.odb ]]; then \
		$(STAGE_ENV) STAGE_DB=$(2) NETLIST_OUT=$(1)/in/netlist.v DROP_PORTS="$(SCAN_OUTPUTS)" \
		$(PNR_CMD) scripts/export_netlist.tcl > $(1)/export.log 2>&1 || { tail -20 $(1)/export.log; exit 1; }; \
	else \
		$(PYTHON_EXE) scripts/drop_ports.py $(2) $(1)/in/netlist.v $(SCAN_OUTPUTS); \
	fi
	cp -r $(4) $(1)/in/hints
	sed -e 's|@TOP@|$(BLOCK)|' -e 's|@THREADS@|$(THREADS)|' \
		-e "s|@LIBS@|$(foreach lib,sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach macro,$(MACROS),sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib),'$(KIT_LIB)/$(lib)',)|" \
		-e 's|,\]|]|' $(EQUIV_JOB) > $(1)/job.yml
	cd $$(realpath $(1)) && $(EQUIV_CMD) job.yml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	grep -i verdict $(1)/run.log | tail -1
	touch $(1)/passed
endef

$(EQUIV)/passed: $(STAMPS)/$(EQUIV_NAME)
	$(call prove_equal,$(EQUIV),$(EQUIV_NETLIST),$(RTL_FILES),$(SYNTH_DIR)/hints)

equiv: $(EQUIV)/passed

# The same proof on the finished netlist, fill and antenna cells included
equiv-final: $(BUILD)/finish.odb
	$(MAKE) --no-print-directory equiv EQUIV_NAME=equiv_final EQUIV_NETLIST=$(BUILD)/finish.odb

# Sign-off, the whole run and the early checks of the placed design
# Every stage to GDS, the sign-off command, then our own checks; each step runs
# even after a failure and the summary says which missed
SIGNOFF_STEPS := signoff-run equiv-final check-floorplan check-derates xcheck scan-sim trunk-report clock-report macro-paths check-views \
	$(RELEASE_SIGNOFF_STEPS)

signoff: finish
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
		if $(MAKE) --no-print-directory $$step; then \
			echo "signoff: PASS $$step"; passed=$$((passed + 1)); \
		else \
			echo "signoff: FAIL $$step"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The views come first, since the sign-off holds the committed ones to them,
# and a release that keeps another's pins needs that layout built
SIGNOFF_FLAGS ?=
signoff-run: $(BUILD)/finish.odb $(VIEWS)/$(BLOCK).gds $(START_DEF)
	signoff run $(CONFIG) $(SIGNOFF_FLAGS)

early: $(BUILD)/place.def
	signoff run $(CONFIG) --early $(BUILD)/place.def --out $(BUILD)/signoff/early

$(BUILD)/place.def: $(BUILD)/place.odb
$(BUILD)/floorplan.def: $(BUILD)/floorplan.odb

# Checks of our own
check-derates: $(SYNTH_NETLIST)
	$(PYTHON_EXE) scripts/check_derates.py --netlist $(SYNTH_NETLIST)
	for case in tests/cases/derates/*.sdc; do \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		if $(PYTHON_EXE) scripts/check_derates.py --netlist $(SYNTH_NETLIST) --sdc $$case > $(BUILD)/derates_case.log 2>&1; then \
			echo "bad case $$case was accepted"; exit 1; \
		elif ! grep -q "$$expect" $(BUILD)/derates_case.log; then \
			cat $(BUILD)/derates_case.log; echo "bad case $$case failed without '$$expect'"; exit 1; \
		else \
			echo "bad case $$case rejected ($$expect)"; \
		fi; \
	done

check-floorplan: $(BUILD)/place.odb
	$(STAGE_ENV) STAGE_DB=$(BUILD)/place.odb $(PNR_CMD) scripts/check_floorplan.tcl
	for case in $(foreach folder,$(FLOORPLAN_CASES),$(wildcard $(folder)/*.tcl)); do \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		test -n "$$expect" || { echo "bad case $$case has no expect line"; exit 1; }; \
		if $(STAGE_ENV) STAGE_DB=$(BUILD)/place.odb FLOORPLAN_CASE=$$case \
			$(PNR_CMD) scripts/check_floorplan.tcl > $(BUILD)/floorplan_case.log 2>&1; then \
			echo "bad case $$case was accepted"; exit 1; \
		elif ! grep -qE "^$$expect" $(BUILD)/floorplan_case.log; then \
			tail -20 $(BUILD)/floorplan_case.log; echo "bad case $$case failed without '$$expect'"; exit 1; \
		else \
			echo "bad case $$case rejected ($$expect)"; \
		fi; \
	done

# Gate-level simulation of the placed and synthesized netlists
PLACED_NETLIST := $(BUILD)/place.v
SCAN_SIM := $(BUILD)/scan_sim
XCHECK := $(BUILD)/xcheck
SIM_ENV = SIM_CMD="$(SIM_CMD)" THREADS=$(THREADS)

$(PLACED_NETLIST): $(BUILD)/place.odb scripts/export_netlist.tcl
	@mkdir -p $(LOGS)
	$(STAGE_ENV) STAGE_DB=$(BUILD)/place.odb NETLIST_OUT=$@ \
		$(PNR_CMD) scripts/export_netlist.tcl > $(LOGS)/export_place.log 2>&1 \
		|| { tail -20 $(LOGS)/export_place.log; exit 1; }

# A bad case is a sed script on a copy of the netlist, with the line of the
# check's output that it must cause in its '# expect:' comment.
# $(1) script, $(2) netlist, $(3) work folder, $(4) cases folders
define sim_cases
	for case in $(foreach folder,$(4),$(wildcard $(folder)/*.sed)); do \
		work=$(3)/$$(basename $$case .sed); \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		mkdir -p $$work; \
		sed -f $$case $(2) > $$work/netlist.v; \
		if cmp -s $(2) $$work/netlist.v; then \
			echo "bad case $$case changed nothing"; exit 1; \
		elif $(SIM_ENV) $(PYTHON_EXE) $(1) --netlist $$work/netlist.v --work $$work \
			> $$work/check.log 2>&1; then \
			echo "bad case $$case was accepted"; exit 1; \
		elif ! grep -q "$$expect" $$work/check.log; then \
			tail -20 $$work/check.log; echo "bad case $$case failed without '$$expect'"; exit 1; \
		else \
			echo "bad case $$case rejected ($$expect)"; \
		fi; \
	done
endef

scan-sim: $(PLACED_NETLIST)
	$(SIM_ENV) $(PYTHON_EXE) scripts/scan_shift_sim.py --netlist $(PLACED_NETLIST) --work $(SCAN_SIM)/place
	$(call sim_cases,scripts/scan_shift_sim.py,$(PLACED_NETLIST),$(SCAN_SIM),$(SCAN_CASES))

xcheck: $(SYNTH_NETLIST) $(PLACED_NETLIST)
	$(SIM_ENV) $(PYTHON_EXE) scripts/xcheck_sim.py --netlist $(SYNTH_NETLIST) --work $(XCHECK)/synth
	$(SIM_ENV) $(PYTHON_EXE) scripts/xcheck_sim.py --netlist $(PLACED_NETLIST) --work $(XCHECK)/place
	$(call sim_cases,scripts/xcheck_sim.py,$(SYNTH_NETLIST),$(XCHECK),tests/cases/xcheck)

# Clock trunk wire by layer and the rule on each trunk net, then its bad case
trunk-report: $(BUILD)/route.odb
	$(STAGE_ENV) STAGE_DB=$(BUILD)/route.odb $(PNR_CMD) scripts/trunk_report.tcl
	for case in $(foreach folder,$(TRUNK_CASES),$(wildcard $(folder)/*.tcl)); do \
		if $(STAGE_ENV) STAGE_DB=$(BUILD)/route.odb TRUNK_CASE=$$case \
			$(PNR_CMD) scripts/trunk_report.tcl > $(BUILD)/trunk_case.log 2>&1; then \
			echo "bad case $$case was accepted"; exit 1; \
		else \
			echo "bad case $$case rejected"; \
		fi; \
	done

# Flops behind clock gates by unit, then skew, insertion delay and macro
# clock lead per clock, of the finished layout unless CLOCK_DB names a stage
CLOCK_DB ?= $(BUILD)/finish.odb

clock-report: $(CLOCK_DB)
	$(STAGE_ENV) STAGE_DB=$(CLOCK_DB) $(PNR_CMD) scripts/clock_report.tcl
	for case in $(wildcard tests/cases/clock/*.tcl); do \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		test -n "$$expect" || { echo "bad case $$case has no expect line"; exit 1; }; \
		if $(STAGE_ENV) STAGE_DB=$(CLOCK_DB) CLOCK_CASE=$$case \
			$(PNR_CMD) scripts/clock_report.tcl > $(BUILD)/clock_case.log 2>&1; then \
			echo "bad case $$case was accepted"; exit 1; \
		elif ! grep -q "$$expect" $(BUILD)/clock_case.log; then \
			tail -20 $(BUILD)/clock_case.log; echo "bad case $$case failed without '$$expect'"; exit 1; \
		else \
			echo "bad case $$case rejected ($$expect)"; \
		fi; \
	done

# SRAM read and write slack and the macro clock lead that timing allows
macro-paths: $(BUILD)/finish.odb
	$(STAGE_ENV) STAGE_DB=$(BUILD)/finish.odb $(PNR_CMD) scripts/macro_paths.tcl

# Where each unit's cells sit and the buses between units, then the bad
# cases; a bus is a name and the patterns of the nets that its drivers drive
UNIT_BUSES := normalizer-smoother=u_normalizer.peak_* \
	smoother-warp=u_smoother.disp_* \
	smoother-judge=u_smoother.tile_s*,u_smoother.tile_valid,u_smoother.tile_low \
	judge-smoother=u_judge.tile_req,u_judge.tile_row3*,u_judge.tile_col*
BUSES_ENV = $(STAGE_ENV) STAGE_DB=$(BUILD)/finish.odb UNIT_BUSES="$(UNIT_BUSES)"

unit-buses: $(BUILD)/finish.odb
	$(BUSES_ENV) $(PNR_CMD) scripts/unit_buses.tcl
	for case in tests/cases/buses/*.tcl; do \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		test -n "$$expect" || { echo "bad case $$case has no expect line"; exit 1; }; \
		if $(BUSES_ENV) BUS_CASE=$$case $(PNR_CMD) scripts/unit_buses.tcl > $(BUILD)/buses_case.log 2>&1; then \
			echo "bad case $$case was accepted"; exit 1; \
		elif ! grep -qF "$$expect" $(BUILD)/buses_case.log; then \
			tail -20 $(BUILD)/buses_case.log; echo "bad case $$case failed without '$$expect'"; exit 1; \
		else \
			echo "bad case $$case rejected ($$expect)"; \
		fi; \
	done

# Spare cells of the finished layout: islands, types by unit region, reach
# and the clock connection of each island, then the check on a layout
# without spares (2.0's), which it must reject
SPARE_MAP := $(BUILD)/spare_map

.PHONY: spare-map

# The bad case is a layout without spares: the release before for 2.1, the
# floorplan, before the place stage makes the spares, for 2.3
SPARE_MAP_CASE := $(if $(filter 2.3,$(RELEASE)),$(BUILD)/floorplan.def,$(RELEASE_START)/final/$(BLOCK).def)

spare-map: $(BUILD)/finish.odb $(SPARE_MAP_CASE)
	mkdir -p $(SPARE_MAP)
	$(PYTHON_EXE) scripts/spare_map.py --def $(BUILD)/final/$(BLOCK).def | tee $(SPARE_MAP)/report.txt
	if $(PYTHON_EXE) scripts/spare_map.py --def $(SPARE_MAP_CASE) > $(SPARE_MAP)/case.log 2>&1; then \
		echo "bad case $(SPARE_MAP_CASE) was accepted"; exit 1; \
	fi
	grep -q 'FAIL no spare cells' $(SPARE_MAP)/case.log
	echo "bad case $(SPARE_MAP_CASE) rejected (no spare cells)"

# Picture of the routed layout for the README, by KLayout's Python module
picture: $(BUILD)/route.odb
	$(PYTHON_EXE) scripts/layout_picture.py --def $(BUILD)/route.def --out $(PICTURE) $(PICTURE_FLAGS)

# Routed timing against sign-off's, a session for each mode and corner, on
# the layout that a slack run of the sign-off command has timed
CORRELATION := $(BUILD)/correlation
SLACK_RUN ?= build/signoff/slack

timing-correlation: $(BUILD)/finish.odb
	@test -d $(SLACK_RUN)/timing || { echo "no sign-off timing in $(SLACK_RUN)"; exit 1; }
	mkdir -p $(CORRELATION)
	for mode in func shift; do \
		for corner in $(CORNERS); do \
			name=$${mode}_$${corner%%:*}; \
			$(PYTHON_EXE) scripts/signoff_worst.py $(SLACK_RUN)/timing/$$mode/$${corner%%:*}/sta.tsv \
				> $(CORRELATION)/$$name.watch 2> $(CORRELATION)/$$name.signoff; \
			$(STAGE_ENV) STAGE_DB=$(BUILD)/finish.odb MODE_SDC=constraints/$(BLOCK).$$mode.sdc \
			SIGNOFF_MODE=$$mode SIGNOFF_CORNER=$${corner%%:*} SIGNOFF_ROLE=$${corner##*:} \
			SIGNOFF_SPEF=$(SLACK_RUN)/parasitics/$${corner%%:*}.spef WATCH_ENDPOINTS=$(CORRELATION)/$$name.watch \
			$(PNR_CMD) scripts/timing_correlation.tcl > $(CORRELATION)/$$name.log 2>&1 \
				|| { tail -20 $(CORRELATION)/$$name.log; exit 1; }; \
			grep '^reading' $(CORRELATION)/$$name.log; \
		done; \
	done

# Workload power of a layout database at the typical corner. The workload
# run of 1.2's bench on the database's own netlist gives the activity, and a
# layout session reads it with the database's parasitics. POWER_RECORD names
# the sign-off record that the figure is set against.
POWER_DB ?= $(if $(filter $(LAYOUT_RELEASES),$(RELEASE)),$(BUILD)/finish.odb,build/$(BLOCK)_eco-1.2/finish.odb)
POWER_OUT ?= build/power/$(notdir $(abspath $(dir $(POWER_DB))))-$(basename $(notdir $(POWER_DB)))
POWER_RECORD ?= $(strip $(if $(filter build/$(BLOCK)_eco-1.2/finish.odb,$(POWER_DB)),$(BLOCK)-eco-1.2,$(foreach release,$(LAYOUT_RELEASES),$(if $(filter build/$(BLOCK)-$(release)/finish.odb,$(POWER_DB)),$(BLOCK)-$(release)))))
POWER_COMPARE ?= $(if $(POWER_RECORD),$(wildcard build/signoff/$(POWER_RECORD)/power/instances.tsv))
POWER_SPEF ?=
POWER_THREADS ?= 4
POWER_BENCH := build/eco-1.2
POWER_PERIOD_NS = $(shell $(PYTHON_EXE) -c 'import json; print(json.load(open("eco/1.2/design.json"))["clocks"][0]["period_ns"])')
POWER_ENV = $(STAGE_ENV) STAGE_DB=$(POWER_DB) POWER_SCOPE=nootka_gtc_tb/dut \
	SIGNOFF_CORNER=typ_1p20V_25C SIGNOFF_ROLE=typical POWER_SPEF=$(POWER_SPEF)

.PHONY: power-report power-report-cases

$(POWER_OUT)/netlist.v: $(POWER_DB) scripts/export_netlist.tcl
	mkdir -p $(POWER_OUT)
	$(STAGE_ENV) STAGE_DB=$(POWER_DB) NETLIST_OUT=$@ $(PNR_CMD) scripts/export_netlist.tcl > $(POWER_OUT)/export.log 2>&1 \
		|| { tail -20 $(POWER_OUT)/export.log; exit 1; }

# The kit's cell models stand in for the cells, with the bench's own file
# list less its RTL
$(POWER_OUT)/workload.saif: $(POWER_OUT)/netlist.v $(wildcard $(POWER_BENCH)/sources.done)
	$(MAKE) --no-print-directory eco-sources RELEASE=1.2
	printf '`timescale 1ns/1ps\n`include "%s"\n' $(abspath $(POWER_OUT)/netlist.v) > $(POWER_OUT)/netlist_1ns.v
	{ echo '+define+FUNCTIONAL'; sed '\|^$(POWER_BENCH)/src/rtl/|d' $(POWER_BENCH)/src/tb/nootka_gtc_tb.f; \
		echo $(POWER_OUT)/netlist_1ns.v; } > $(POWER_OUT)/files.f
	timeout 7200 $(call SIM_BENCH,$(POWER_OUT)/files.f,nootka_gtc_tb,$(POWER_OUT)/sim_cache,$(POWER_THREADS)) \
		+test=workload +period_ns=$(POWER_PERIOD_NS) $(call SIM_ACTIVITY,$@.new,nootka_gtc_tb.dut) \
		> $(POWER_OUT)/workload.log 2>&1 || { tail -20 $(POWER_OUT)/workload.log; exit 1; }
	grep -q '^BENCH PASS' $(POWER_OUT)/workload.log || { tail -20 $(POWER_OUT)/workload.log; exit 1; }
	grep '^FIGURE' $(POWER_OUT)/workload.log
	mv $@.new $@

# The simulation dumps nets, since the cells are cell-defined, so each cell
# pin takes the activity of its net
$(POWER_OUT)/pins.saif: $(POWER_OUT)/workload.saif scripts/saif_pins.py
	$(PYTHON_EXE) scripts/saif_pins.py --saif $< --netlist $(POWER_OUT)/netlist.v --scope nootka_gtc_tb/dut --out $@.new
	mv $@.new $@

power-report: $(POWER_OUT)/pins.saif
	$(POWER_ENV) POWER_ACTIVITY=$< POWER_OUT=$(POWER_OUT) $(PNR_CMD) scripts/power_report.tcl \
		> $(POWER_OUT)/power.log 2>&1 || { tail -30 $(POWER_OUT)/power.log; exit 1; }
	$(PYTHON_EXE) scripts/power_breakdown.py --report $(POWER_OUT) --netlist $(POWER_OUT)/netlist.v \
		$(if $(POWER_RECORD),--record $(POWER_RECORD)) $(if $(POWER_COMPARE),--compare $(POWER_COMPARE))

# The annotation check on activity with one unit's cells taken out, which
# must fail on that unit's pins
power-report-cases: $(POWER_OUT)/pins.saif
	for case in tests/cases/power/*.py; do \
		work=$(POWER_OUT)/cases/$$(basename $$case .py); \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		rm -rf $$work; mkdir -p $$work; \
		$(PYTHON_EXE) $$case $(POWER_OUT)/pins.saif $$work/pins.saif; \
		if $(POWER_ENV) POWER_ACTIVITY=$$work/pins.saif POWER_OUT=$$work $(PNR_CMD) scripts/power_report.tcl \
			> $$work/power.log 2>&1; then \
			echo "bad case $$case was accepted"; exit 1; \
		elif ! grep -qE "$$expect" $$work/power.log; then \
			tail -20 $$work/power.log; echo "bad case $$case failed without '$$expect'"; exit 1; \
		else \
			echo "bad case $$case rejected ($$expect)"; \
		fi; \
	done

# Functional ECOs, each on the routed layout of the release before it.
# RELEASE picks one: 1.1 on 1.0's layout, or 1.2 on 1.1's. A copy of the
# sources that the ECO starts from takes the release's patches in order, and
# the patched model checks itself and writes every case of the release's
# bench. A target name ending in -1.2 runs that target for release 1.2.
%-1.2:
	$(MAKE) --no-print-directory $* RELEASE=1.2

%-2.0:
	$(MAKE) --no-print-directory $* RELEASE=2.0

%-2.1:
	$(MAKE) --no-print-directory $* RELEASE=2.1

%-2.2:
	$(MAKE) --no-print-directory $* RELEASE=2.2

%-2.3:
	$(MAKE) --no-print-directory $* RELEASE=2.3

ifeq ($(filter $(LAYOUT_RELEASES) 2.2,$(RELEASE)),)
ECO_THREADS ?= 8
ECO_UNIT_TB := tests/unit/judge_eco_tb.sv

ifeq ($(RELEASE),1.1)
ECO_SOURCES := build/eco
ECO_BASE := rtl tb model
ECO_BASE_FILES = $(sort $(wildcard rtl/*.v tb/* model/*.py))
ECO_BASE_DONE :=
ECO_PATCHES := eco/judge.patch eco/bench.patch
ECO_SOURCES_STAMP := $(STAMPS)/eco-sources
ECO_DESIGN := eco/design.json
ECO := build/$(BLOCK)_eco
ECO_START := $(BUILD)
ECO_CONFIG := signoff/$(BLOCK)_eco.toml
ECO_VIEWS_COMMITTED := views/1.1
ECO_PREFIX := eco_
ECO_PICTURE :=
ECO_FILL_PREFIX := ECO_FILL_
# The release before, whose RTL must fail the new tests with these messages
ECO_PREVIOUS := 1.0
ECO_PREVIOUS_RTL := rtl
ECO_PREVIOUS_TESTS := end_order
ECO_PREVIOUS_FAILS := after the frame-end record of its frame|with bit 29 clear
ECO_PREVIOUS_ALSO :=
ECO_UNIT_RUNS := tests/unit/judge_eco_runs.txt
ECO_UNIT_OLD := rtl/judge.v
ECO_UNIT_ARGS :=
ECO_UNIT_DEFINES :=
else ifeq ($(RELEASE),1.2)
ECO_SOURCES := build/eco-1.2
ECO_BASE := build/eco/src/rtl build/eco/src/tb build/eco/src/model
ECO_BASE_FILES = $(sort $(wildcard rtl/*.v tb/* model/*.py)) eco/judge.patch eco/bench.patch
ECO_BASE_DONE := build/eco/sources.done
ECO_PATCHES := eco/1.2/judge.patch eco/1.2/bench.patch eco/1.2/tolerance.patch
ECO_SOURCES_STAMP := $(STAMPS)/eco-sources-1.2
ECO_DESIGN := eco/1.2/design.json
ECO := build/$(BLOCK)_eco-1.2
ECO_START := build/$(BLOCK)_eco
ECO_CONFIG := signoff/$(BLOCK)_eco-1.2.toml
ECO_VIEWS_COMMITTED := views/1.2
ECO_PREFIX := eco12_
ECO_PICTURE := _1.2
ECO_FILL_PREFIX := ECO12_FILL_
ECO_PREVIOUS := 1.1
ECO_PREVIOUS_RTL := build/eco/src/rtl
ECO_PREVIOUS_TESTS := end_order
# F3 leaves bit 29 clear with a record missing, F4 sets it with none missing
ECO_PREVIOUS_FAILS := frame [0-9]+: frame-end record [0-9a-f]{8} has bit 29 clear, [0-9]+ of its [0-9]+ records received
ECO_PREVIOUS_ALSO := frame [0-9]+: frame-end record [0-9a-f]{8} has bit 29 set, [0-9]+ of its [0-9]+ records received
ECO_UNIT_RUNS := tests/unit/judge_eco12_runs.txt
ECO_UNIT_OLD := build/eco/src/rtl/judge.v
ECO_UNIT_ARGS := --older 1.1 --newer 1.2
ECO_UNIT_DEFINES := +define+JUDGE_PAIR_1_2
else
$(error RELEASE must be 1.1, 1.2, 2.0 or 2.1)
endif

ECO_SRC := $(ECO_SOURCES)/src
ECO_CASES := $(ECO_SOURCES)/cases
ECO_PERIOD_NS := $(shell $(PYTHON_EXE) -c 'import json; print(json.load(open("$(ECO_DESIGN)"))["clocks"][0]["period_ns"])' 2>/dev/null)
ECO_SIM := $(ECO_SOURCES)/bench_$(ECO_PREVIOUS)
ECO_UNIT := $(ECO_SOURCES)/unit
ECO_UNIT_OLD_NAME := judge_release_$(subst .,_,$(ECO_PREVIOUS))
ECO_UNIT_NEW_NAME := judge_release_$(subst .,_,$(RELEASE))

.PHONY: eco-sources eco-tolerance-mutant eco-bench-previous eco-bench-$(ECO_PREVIOUS) eco-judge-unit

# 1.2 starts from 1.1's sources and layout
ifneq ($(ECO_BASE_DONE),)
$(ECO_BASE_DONE): FORCE
	$(MAKE) --no-print-directory eco-sources RELEASE=1.1

$(ECO_START)/finish.odb: FORCE
	$(MAKE) --no-print-directory eco RELEASE=1.1

$(ECO_START)/final/$(BLOCK).v $(ECO_START)/final/$(BLOCK).def: $(ECO_START)/finish.odb
endif

$(ECO_SOURCES_STAMP): FORCE
	$(call stamp,$(ECO_BASE_FILES) $(ECO_PATCHES),)

$(ECO_SOURCES)/sources.done: $(ECO_SOURCES_STAMP) $(ECO_BASE_DONE)
	rm -rf $(ECO_SRC) $(ECO_CASES) $@
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_BASE) $(ECO_SRC)/
	rm -rf $(ECO_SRC)/model/__pycache__
	for patch in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch; done
	$(PYTHON_EXE) $(ECO_SRC)/model/test_model.py
	$(PYTHON_EXE) $(ECO_SRC)/model/gen_cases.py --out $(ECO_CASES)
	touch $@

eco-sources: $(ECO_SOURCES)/sources.done

# The release's bench on the RTL of the release before. Its new tests must
# fail there, and with the fault's own message, because a failure of any
# other kind shows nothing of the fault.
eco-bench-$(ECO_PREVIOUS): eco-bench-previous

eco-bench-previous: $(ECO_SOURCES)/sources.done
	@test -n "$(ECO_PERIOD_NS)" || { echo "no clock period in $(ECO_DESIGN)"; exit 1; }
	rm -rf $(ECO_SIM)
	mkdir -p $(ECO_SIM)
	sed 's|^$(ECO_SRC)/rtl/|$(ECO_PREVIOUS_RTL)/|' $(ECO_SRC)/tb/nootka_gtc_tb.f > $(ECO_SIM)/files.f
	for test in $(ECO_PREVIOUS_TESTS); do \
		if timeout 1200 $(call SIM_BENCH,$(ECO_SIM)/files.f,nootka_gtc_tb,$(ECO_SOURCES)/sim_cache,$(ECO_THREADS)) \
			+test=$$test +period_ns=$(ECO_PERIOD_NS) > $(ECO_SIM)/$$test.log 2>&1; then \
			tail -5 $(ECO_SIM)/$$test.log; echo "$$test passed on the $(ECO_PREVIOUS) RTL"; exit 1; \
		fi; \
		grep -E '^BENCH FAIL .*($(ECO_PREVIOUS_FAILS))' $(ECO_SIM)/$$test.log \
			|| { tail -20 $(ECO_SIM)/$$test.log; echo "$$test failed on the $(ECO_PREVIOUS) RTL without the fault's message"; exit 1; }; \
		if [ -n "$(ECO_PREVIOUS_ALSO)" ]; then \
			grep -E '^BENCH FAIL .*($(ECO_PREVIOUS_ALSO))' $(ECO_SIM)/$$test.log \
				|| { tail -20 $(ECO_SIM)/$$test.log; echo "$$test failed on the $(ECO_PREVIOUS) RTL without the second fault's message"; exit 1; }; \
		fi; \
	done

# Line control's fourth mutant survivor against 1.2's numerics run, which
# holds a judged line's tolerance packet back: the run passes on the sources
# and fails on a record with the mutant
eco-tolerance-mutant: $(ECO_SOURCES)/sources.done
	@test "$(RELEASE)" = 1.2 || { echo "only 1.2's bench holds a tolerance line back"; exit 1; }
	$(PYTHON_EXE) tests/tolerance_mutant.py --src $(ECO_SRC) --cases $(ECO_CASES) --work $(ECO_SOURCES)/tolerance_mutant \
		-- $(call SIM_BENCH,{files},nootka_gtc_tb,{cache},1)

# The release's judge and the one before side by side on the scenarios of
# $(ECO_UNIT_RUNS). It passes when the new judge fails nothing but the listed
# misses and the old one fails every fault scenario with the fault's message.
# A run of the simulator keeps a second thread busy beside the one it
# simulates on, so each run counts for two of ECO_THREADS.
eco-judge-unit: $(ECO_SOURCES)/sources.done
	rm -rf $(ECO_UNIT)
	mkdir -p $(ECO_UNIT)
	sed 's/^module judge (/module $(ECO_UNIT_OLD_NAME) (/' $(ECO_UNIT_OLD) > $(ECO_UNIT)/$(ECO_UNIT_OLD_NAME).v
	sed 's/^module judge (/module $(ECO_UNIT_NEW_NAME) (/' $(ECO_SRC)/rtl/judge.v > $(ECO_UNIT)/$(ECO_UNIT_NEW_NAME).v
	grep -q '^module $(ECO_UNIT_OLD_NAME) (' $(ECO_UNIT)/$(ECO_UNIT_OLD_NAME).v
	grep -q '^module $(ECO_UNIT_NEW_NAME) (' $(ECO_UNIT)/$(ECO_UNIT_NEW_NAME).v
	printf '%s\n' $(ECO_UNIT_DEFINES) '-v $(KIT_LIB)/sg13g2_stdcell/verilog/sg13g2_udp.v' '-v $(KIT_LIB)/sg13g2_stdcell/verilog/sg13g2_stdcell.v' \
		rtl/clock_gate.v $(ECO_UNIT)/$(ECO_UNIT_OLD_NAME).v $(ECO_UNIT)/$(ECO_UNIT_NEW_NAME).v $(ECO_UNIT_TB) > $(ECO_UNIT)/files.f
	$(PYTHON_EXE) tests/unit/run_judge_eco.py --runs $(ECO_UNIT_RUNS) --out $(ECO_UNIT) --jobs $$(( $(ECO_THREADS) / 2 )) $(ECO_UNIT_ARGS) \
		-- $(call SIM_BENCH,$(ECO_UNIT)/files.f,judge_eco_tb,$(ECO_UNIT)/cache,1)

# The ECO's layout. The patched RTL comes from eco-sources; the layout step
# starts from the finished database of the release before and writes its
# result as a stage named finish, so that the views and reports take it as
# they take 1.0's.
ECO_STAMPS := $(ECO)/stamps
ECO_NETLIST := $(ECO)/synth/$(BLOCK).v
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_VIEWS := $(ECO)/views
ECO_ENV = $(STAGE_ENV) BUILD_DIR=$(ECO) START_DB=$(ECO_START)/finish.odb ECO_EDITS=$(ECO)/cones.tcl \
	ECO_FILL_PREFIX=$(ECO_FILL_PREFIX)
SLOW_LIBERTY := $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: eco eco-synth eco-views eco-signoff eco-signoff-run eco-ci-signoff eco-equiv eco-scan-sim eco-xcheck \
	eco-trunk-report eco-clock-report eco-macro-paths eco-check-views update-eco-views eco-picture eco-endpoint-slack

$(ECO_STAMPS)/synth: $(ECO_SOURCES)/sources.done FORCE
	$(call stamp,$(ECO_RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT),$(shell $(SYNTH_VERSION) 2>&1 | head -1))

$(ECO_NETLIST): $(ECO_STAMPS)/synth
	rm -rf $(ECO)/synth
	mkdir -p $(ECO)/synth
	BLOCK=$(BLOCK) SYNTH_DIR=$(ECO)/synth THREADS=$(THREADS) SDC_FUNC=$(SDC_FUNC) \
	RTL_FILES="$(ECO_RTL_FILES)" RTL_INCLUDE="$(RTL_INCLUDE)" \
	$(SYNTH_CMD) > $(ECO)/synth/synth.log 2>&1 || { tail -30 $(ECO)/synth/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(ECO)/synth/results.rpt

eco-synth: $(ECO_NETLIST)

# The changed registers' cones, from the start's final netlist and the patched one
$(ECO_STAMPS)/cones: $(ECO_NETLIST) $(ECO_START)/finish.odb FORCE
	$(call stamp,$(ECO_NETLIST) $(ECO_START)/final/$(BLOCK).v scripts/eco_cones.py,$(ECO_PREFIX) $(ECO_PROVE_INPUTS))

# A start net is reused only where it is proved equal over every combination
# of up to this many inputs
ECO_PROVE_INPUTS := 24

$(ECO)/cones.tcl: $(ECO_STAMPS)/cones
	$(PYTHON_EXE) scripts/eco_cones.py --start $(ECO_START)/final/$(BLOCK).v --patched $(ECO_NETLIST) \
		--liberty $(SLOW_LIBERTY) --prefix $(ECO_PREFIX) --prove-reuse $(ECO_PROVE_INPUTS) --out $@.new | tee $(ECO)/cones.log
	mv $@.new $@

$(ECO_STAMPS)/layout: $(ECO)/cones.tcl $(ECO_START)/finish.odb FORCE
	$(call stamp,$(ECO)/cones.tcl $(ECO_START)/finish.odb $(ECO_SCRIPT) $(LAYOUT_SCRIPTS) $(CONSTRAINTS),$(shell $(PNR_VERSION) 2>&1 | head -1) $(ECO_FILL_PREFIX))

$(ECO)/finish.odb: $(ECO_STAMPS)/layout
	mkdir -p $(ECO)/logs
	$(ECO_ENV) $(PNR_CMD) $(ECO_SCRIPT) > $(ECO)/logs/eco.log 2>&1 || { tail -40 $(ECO)/logs/eco.log; exit 1; }
	grep '^== ECO' $(ECO)/logs/eco.log

eco: $(ECO)/finish.odb

# The release's views, and the committed LEF and Liberty refreshed
$(ECO_STAMPS)/views: $(ECO)/finish.odb FORCE
	$(call stamp,$(ECO)/finish.odb scripts/write_views.tcl $(PNR_HOOKS) scripts/check_views.py scripts/merge_gds.py flow/lib/gds_pins.py $(CONSTRAINTS),$(CORNERS) $(MODES))

$(ECO_VIEWS)/$(BLOCK).gds: $(ECO_STAMPS)/views
	$(call write_views,$(ECO),$(ECO_VIEWS),$(ECO)/views_work)

eco-views: $(ECO_VIEWS)/$(BLOCK).gds

eco-check-views: $(ECO_VIEWS)/$(BLOCK).gds
	$(PYTHON_EXE) scripts/check_views.py --views $(ECO_VIEWS) --gds $(ECO_VIEWS)/$(BLOCK).gds

update-eco-views: $(ECO_VIEWS)/$(BLOCK).gds
	mkdir -p $(ECO_VIEWS_COMMITTED)
	cp $(addprefix $(ECO_VIEWS)/,$(VIEWS_COMMITTED)) $(ECO_VIEWS_COMMITTED)/

# Our own checks on the ECO layout
$(ECO)/final.v: $(ECO)/finish.odb scripts/export_netlist.tcl
	$(STAGE_ENV) STAGE_DB=$(ECO)/finish.odb NETLIST_OUT=$@ \
		$(PNR_CMD) scripts/export_netlist.tcl > $(ECO)/logs/export_final.log 2>&1 \
		|| { tail -20 $(ECO)/logs/export_final.log; exit 1; }

eco-equiv: $(ECO)/finish.odb $(ECO_NETLIST)
	$(MAKE) --no-print-directory $(ECO)/equiv/passed

$(ECO_STAMPS)/equiv: $(ECO)/finish.odb $(ECO_NETLIST) FORCE
	$(call stamp,$(ECO)/finish.odb $(ECO_NETLIST) $(ECO_RTL_FILES) $(EQUIV_JOB) scripts/export_netlist.tcl,$(shell $(EQUIV_VERSION) 2>&1 | head -1))

$(ECO)/equiv/passed: $(ECO_STAMPS)/equiv
	$(call prove_equal,$(ECO)/equiv,$(ECO)/finish.odb,$(ECO_RTL_FILES),$(ECO)/synth/hints)

eco-scan-sim: $(ECO)/final.v
	$(SIM_ENV) $(PYTHON_EXE) scripts/scan_shift_sim.py --netlist $(ECO)/final.v --work $(ECO)/scan_sim

eco-xcheck: $(ECO_NETLIST) $(ECO)/final.v
	$(SIM_ENV) $(PYTHON_EXE) scripts/xcheck_sim.py --netlist $(ECO_NETLIST) --work $(ECO)/xcheck/synth
	$(SIM_ENV) $(PYTHON_EXE) scripts/xcheck_sim.py --netlist $(ECO)/final.v --work $(ECO)/xcheck/final

eco-trunk-report: $(ECO)/finish.odb
	$(STAGE_ENV) STAGE_DB=$(ECO)/finish.odb $(PNR_CMD) scripts/trunk_report.tcl

eco-clock-report: $(ECO)/finish.odb
	$(STAGE_ENV) STAGE_DB=$(ECO)/finish.odb $(PNR_CMD) scripts/clock_report.tcl

# Setup and hold slack of every endpoint that the ECO changed or added, per
# mode at the slow and fast corners, as the sign-off run timed them; then the
# check on its bad case
ECO_SIGNOFF_OUT := build/signoff/$(BLOCK)-eco$(if $(filter 1.2,$(RELEASE)),-1.2)

eco-endpoint-slack: $(ECO)/finish.odb
	$(PYTHON_EXE) scripts/eco_endpoint_slack.py --endpoints $(ECO)/eco_endpoints.txt --timing $(ECO_SIGNOFF_OUT)/timing \
		| tee $(ECO)/eco_endpoint_slack.txt
	if $(PYTHON_EXE) scripts/eco_endpoint_slack.py --endpoints tests/cases/eco_endpoints/unknown_pin.txt \
		--timing $(ECO_SIGNOFF_OUT)/timing > $(ECO)/eco_endpoint_case.log 2>&1; then \
		echo "bad case tests/cases/eco_endpoints/unknown_pin.txt was accepted"; exit 1; \
	fi
	grep -q 'have no slack in any mode or corner' $(ECO)/eco_endpoint_case.log
	echo "bad case tests/cases/eco_endpoints/unknown_pin.txt rejected"

eco-macro-paths: $(ECO)/finish.odb
	$(STAGE_ENV) STAGE_DB=$(ECO)/finish.odb $(PNR_CMD) scripts/macro_paths.tcl

eco-picture: $(ECO)/finish.odb
	$(PYTHON_EXE) scripts/layout_picture.py --def $(ECO)/finish.def --out runs/layout_eco$(ECO_PICTURE).png \
		--mark $(ECO)/eco_changes.txt
	$(PYTHON_EXE) scripts/layout_picture.py --def $(ECO)/finish.def --out runs/layout_eco$(ECO_PICTURE)_detail.png \
		--mark $(ECO)/eco_changes.txt --window marked

# The ECO's sign-off and our checks, each run even after a failure
ECO_SIGNOFF_STEPS := eco-signoff-run eco-endpoint-slack eco-equiv eco-xcheck eco-scan-sim eco-trunk-report eco-clock-report \
	eco-macro-paths eco-check-views

eco-signoff: eco
	@passed=0; failed=0; \
	for step in $(ECO_SIGNOFF_STEPS); do \
		if $(MAKE) --no-print-directory $$step; then \
			echo "eco-signoff: PASS $$step"; passed=$$((passed + 1)); \
		else \
			echo "eco-signoff: FAIL $$step"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "eco-signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

eco-signoff-run: $(ECO)/finish.odb $(ECO_VIEWS)/$(BLOCK).gds
	signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS)

# The ECO's bench as the sign-off runs it; its coverage and mutants are left
# to the ECO's whole sign-off, to keep CI short
eco-ci-signoff: $(ECO_SOURCES)/sources.done
	signoff run $(ECO_CONFIG) --only lock,design,bench --out $(ECO)/signoff/ci
endif

# Release 2.0, a new layout of 1.2's channel. Its RTL is a copy of 1.2's
# patched rtl/ with the patches of release/2.0 applied in the order of the
# series file there, and its bench is 1.2's, cases and all. The floorplan
# takes its pins from 1.2's final DEF, which the sign-off's frozen check
# holds it to as well.
ifeq ($(RELEASE),2.0)
RELEASE_SRC := $(RELEASE_SOURCES)/src
RELEASE_SERIES := release/2.0/series
RELEASE_PATCHES = $(addprefix release/2.0/,$(shell sed -e 's/#.*//' $(RELEASE_SERIES)))
BASE_SOURCES := build/eco-1.2

.PHONY: sources

$(BASE_SOURCES)/sources.done: FORCE
	$(MAKE) --no-print-directory eco-sources RELEASE=1.2

$(RELEASE_START)/finish.odb: FORCE
	$(MAKE) --no-print-directory eco RELEASE=1.2

$(START_DEF): $(RELEASE_START)/finish.odb

$(STAMPS)/sources: $(BASE_SOURCES)/sources.done FORCE
	$(call stamp,$(sort $(wildcard $(BASE_SOURCES)/src/rtl/*)) $(RELEASE_SERIES) $(RELEASE_PATCHES) $(wildcard release/2.0/*.patch),)

# A patch left out of the series, or listed but missing, stops the copy
$(SOURCES_DONE): $(STAMPS)/sources
	rm -rf $(RELEASE_SRC) $@
	for patch in $(wildcard release/2.0/*.patch); do \
		grep -qx "$$(basename $$patch)" <(sed -e 's/#.*//' -e 's/[[:space:]]*$$//' $(RELEASE_SERIES)) \
			|| { echo "$$patch is not in $(RELEASE_SERIES)"; exit 1; }; \
	done
	mkdir -p $(RELEASE_SRC)
	cp -r $(BASE_SOURCES)/src/rtl $(RELEASE_SRC)/
	for patch in $(RELEASE_PATCHES); do \
		test -f $$patch || { echo "$$patch is listed in $(RELEASE_SERIES) but missing"; exit 1; }; \
		patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(RELEASE_SRC) < $$patch; \
	done
	for file in $(RTL_FILES); do test -f $$file || { echo "$$file of $(DESIGN) is missing"; exit 1; }; done
	touch $@

sources: $(SOURCES_DONE)
endif

# Lockstep of 1.2's RTL and 2.0's under 1.2's bench, every run of its list.
# LOCKSTEP_NEWER may name another RTL folder, such as 1.2's own to compare it
# with itself. A run of the simulator counts for two threads.
LOCKSTEP := build/lockstep
LOCKSTEP_OLDER ?= build/eco-1.2/src/rtl
LOCKSTEP_NEWER ?= build/release-2.0/src/rtl
LOCKSTEP_THREADS ?= 4
LOCKSTEP_DESIGN := eco/1.2/design.json
LOCKSTEP_BENCH := build/eco-1.2/src/tb/nootka_gtc_tb.f
LOCKSTEP_WRAPPER := tests/lockstep/nootka_gtc_lockstep.sv
LOCKSTEP_TESTS ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(arg.split("=", 1)[1] for arg in json.load(open("$(LOCKSTEP_DESIGN)"))["bench"]["plusargs"] if arg.startswith("+test=")))')
LOCKSTEP_PERIOD_NS := $(shell $(PYTHON_EXE) -c 'import json; print(json.load(open("$(LOCKSTEP_DESIGN)"))["clocks"][0]["period_ns"])')
LOCKSTEP_RUN = $(PYTHON_EXE) scripts/lockstep.py --older $(LOCKSTEP_OLDER) --bench-files $(LOCKSTEP_BENCH) \
	--wrapper $(LOCKSTEP_WRAPPER) --period-ns $(LOCKSTEP_PERIOD_NS) --jobs $$(( $(LOCKSTEP_THREADS) / 2 > 0 ? $(LOCKSTEP_THREADS) / 2 : 1 ))

.PHONY: lockstep lockstep-cases

$(STAMPS)/lockstep: eco-sources-1.2 sources-2.0 FORCE
	$(call stamp,$(wildcard $(LOCKSTEP_OLDER)/*.v $(LOCKSTEP_NEWER)/*.v build/eco-1.2/src/tb/* build/eco-1.2/cases/*/*) $(LOCKSTEP_WRAPPER) scripts/lockstep.py,$(LOCKSTEP_NEWER) $(LOCKSTEP_TESTS) $(shell $(SIM_VERSION) 2>&1 | head -1))

$(LOCKSTEP)/passed: $(STAMPS)/lockstep
	@test -n "$(LOCKSTEP_TESTS)" || { echo "no bench runs in $(LOCKSTEP_DESIGN)"; exit 1; }
	rm -f $@
	$(LOCKSTEP_RUN) --newer $(LOCKSTEP_NEWER) --work $(LOCKSTEP)/runs --tests "$(LOCKSTEP_TESTS)" \
		-- $(call SIM_BENCH,{files},nootka_gtc_tb,{cache},1)
	cp $(LOCKSTEP)/runs/results.txt $(LOCKSTEP)/results.txt
	touch $@

lockstep: $(LOCKSTEP)/passed

# A bad case is a sed script on a copy of one file of the newer side, with the
# file, the bench run and the line that the run must print in its comments
lockstep-cases: $(LOCKSTEP)/passed
	rm -f $(LOCKSTEP)/cases.txt
	for case in tests/cases/lockstep/*.sed; do \
		name=$$(basename $$case .sed); \
		work=$(LOCKSTEP)/cases/$$name; \
		target=$$(sed -n 's/^# target: //p' $$case); \
		test=$$(sed -n 's/^# test: //p' $$case); \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		test -n "$$target" -a -n "$$test" -a -n "$$expect" || { echo "bad case $$case lacks a target, test or expect line"; exit 1; }; \
		rm -rf $$work; mkdir -p $$work; \
		cp -r $(LOCKSTEP_NEWER) $$work/rtl; \
		sed -f $$case $(LOCKSTEP_NEWER)/$$target > $$work/rtl/$$target; \
		if cmp -s $(LOCKSTEP_NEWER)/$$target $$work/rtl/$$target; then \
			echo "bad case $$case changed nothing"; exit 1; \
		elif $(LOCKSTEP_RUN) --newer $$work/rtl --work $$work --tests $$test \
			-- $(call SIM_BENCH,{files},nootka_gtc_tb,{cache},1) > $$work/check.log 2>&1; then \
			echo "bad case $$case was accepted"; exit 1; \
		elif ! grep -q "$$expect" $$work/logs/$$test.log; then \
			tail -20 $$work/check.log; echo "bad case $$case failed without '$$expect'"; exit 1; \
		else \
			grep -m 1 "$$expect" $$work/logs/$$test.log | sed 's/^.*LOCKSTEP/LOCKSTEP/' | tee -a $(LOCKSTEP)/cases.txt; \
			echo "bad case $$case rejected ($$expect)" | tee -a $(LOCKSTEP)/cases.txt; \
		fi; \
	done

# Line control's statistics count mutant (bit 1 of stats_ahead inverted),
# which 1.2's bench cannot reach because its statistics always arrive well
# ahead of the image. A copy of the bench with tests/stats_hold/bench.patch
# holds one statistics row of numerics back. The run must pass on 2.0 and 1.2
# with the image line that needs the row started after its release, and fail
# on a record on 2.0 with the mutant.
STATS_MUTANT := build/stats_mutant

.PHONY: stats-mutant

stats-mutant: eco-sources-1.2 sources-2.0
	@test "$(RELEASE)" = 2.0 || { echo "the statistics mutant runs on 2.0's RTL (make stats-mutant-2.0)"; exit 1; }
	$(PYTHON_EXE) tests/stats_mutant.py --bench build/eco-1.2/src --cases build/eco-1.2/cases \
		--older build/eco-1.2/src/rtl --newer $(RELEASE_SRC)/rtl --work $(STATS_MUTANT) \
		-- $(call SIM_BENCH,{files},nootka_gtc_tb,{cache},1)

# Survivor 103 of 2.0's mutant check, job_tail stuck at 1 in the smoother's
# tail branch. The prover shows on the accumulator, normalizer and smoother
# (tests/formal) that the mutant changes no port of the smoother. Two bad
# inputs must fail: totals that bypass the accumulator break the proof's
# invariant, and a fault in the job logic reaches a port. The prover's cover
# traces are replayed in the simulator with the kit's clock gate, to hold its
# model of the RTL to the simulator's. One task runs at a time on one thread.
SMOOTHER_MUTANT := build/smoother_mutant
PROVER ?= sby

.PHONY: smoother-mutant-2.0

smoother-mutant-2.0: sources-2.0
	$(PYTHON_EXE) tests/formal/run_smoother_mutant.py --rtl build/release-2.0/src/rtl \
		--work $(SMOOTHER_MUTANT) --prover $(PROVER) \
		--cell-model $(KIT_LIB)/sg13g2_stdcell/verilog/sg13g2_udp.v \
		--cell-model $(KIT_LIB)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
		-- $(call SIM_BENCH,{files},testbench,{cache},1)

# Output equivalence of 1.2's RTL and 2.0's from reset, with registers free,
# for the whole block and each unit. The older side is synthesized and the
# newer side's reference is the golden. Changed units may differ where a
# measure of 2.0 changes what a port shows (EQUIV_RELEASES_EXPECT), unchanged
# modules must come out equal, and a broken copy of 2.0's ring must differ.
# The macros are compared at their pins, so the whole block differs wherever
# 2.0 leaves an accumulator word or a tolerance read out.
EQUIV_RELEASES := build/equiv_releases
EQUIV_RELEASES_UNITS ?= line_control stream_in correlator accumulator normalizer smoother warp judge ring \
	clock_gate prefix_adder reset_sync sync_cell sram_sp_512x64 sram_tp_512x32
EQUIV_RELEASES_FILES := $(shell $(PYTHON_EXE) -c 'import json, os; print(" ".join(os.path.basename(name) for name in json.load(open("release/2.0/design.json"))["files"]))')
EQUIV_RELEASES_BUDGET ?= 1200
EQUIV_RELEASES_UNIT_BUDGET ?= 300
EQUIV_RELEASES_EXPECT := accumulator=not-equivalent:acc_a_en,acc_b_en judge=not-equivalent:tol_a_ nootka_gtc=not-equivalent:$$box.cell:RM_IHPSG13_2P_512x32
EQUIV_RELEASES_CASES := equiv_ring_hold_late:ring:tests/cases/lockstep/ring_hold_gate_late.sed
EQUIV_RELEASES_WITHOUT := accumulator_data:accumulator:acc_a_en,acc_b_en
# The input unit raises frame_take only with line_take, and a unit top with
# both free would let line control see a frame start without a line start
EQUIV_RELEASES_DRIVE := line_control:frame_take=frame_take&line_take
EQUIV_RELEASES_FLAGS ?=

.PHONY: equiv-releases

equiv-releases: eco-sources-1.2 sources-2.0
	rm -f $(EQUIV_RELEASES)/results.txt
	$(PYTHON_EXE) scripts/equiv_releases.py --older build/eco-1.2/src/rtl --newer build/release-2.0/src/rtl \
		--files "$(EQUIV_RELEASES_FILES)" --block $(BLOCK) --units "$(EQUIV_RELEASES_UNITS)" \
		--whole-budget $(EQUIV_RELEASES_BUDGET) --unit-budget $(EQUIV_RELEASES_UNIT_BUDGET) --threads $(RELEASES_THREADS) \
		$(foreach lib,$(RELEASES_LIBS),--lib $(lib)) --removed-ports $(SCAN_OUTPUTS) \
		$(foreach item,$(EQUIV_RELEASES_EXPECT),--expect '$(item)') $(foreach item,$(EQUIV_RELEASES_CASES),--bad-case $(item)) \
		$(foreach item,$(EQUIV_RELEASES_WITHOUT),--without $(item)) \
		$(foreach item,$(EQUIV_RELEASES_DRIVE),--drive '$(item)') \
		--work $(EQUIV_RELEASES) --job $(RELEASES_JOB) --job-unreset $(RELEASES_JOB_UNRESET) \
		--ref-block '$(RELEASES_REF_BLOCK)' --ref-unit '$(RELEASES_REF_UNIT)' \
		--synth '$(RELEASES_SYNTH)' --equiv '$(RELEASES_EQUIV)' --summary '$(RELEASES_SUMMARY)' \
		--drop-ports '$(PYTHON_EXE) scripts/drop_ports.py' $(EQUIV_RELEASES_FLAGS)

# Release 2.2's RTL, a metal-only change of 2.1's layout, whose RTL is 2.0's.
# Its sources are a copy of 2.0's patched RTL with release/2.2/status.patch
# applied, and its bench is 1.2's.
RELEASE_22 := build/release-2.2
RELEASE_22_PATCH := release/2.2/status.patch
RELEASE_22_DESIGN := release/2.2/design.json
RELEASE_22_FILES := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(RELEASE_22_DESIGN)"))["files"]))')

.PHONY: release-sources-2.2

$(RELEASE_22)/stamps/sources: sources-2.0 FORCE
	$(call stamp,$(sort $(wildcard build/release-2.0/src/rtl/*)) $(RELEASE_22_PATCH) $(RELEASE_22_DESIGN),)

$(RELEASE_22)/sources.done: $(RELEASE_22)/stamps/sources
	rm -rf $(RELEASE_22)/src $@
	mkdir -p $(RELEASE_22)/src
	cp -r build/release-2.0/src/rtl $(RELEASE_22)/src/
	patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(RELEASE_22)/src < $(RELEASE_22_PATCH)
	for file in $(RELEASE_22_FILES); do test -f $$file || { echo "$$file of $(RELEASE_22_DESIGN) is missing"; exit 1; }; done
	touch $@

release-sources-2.2: $(RELEASE_22)/sources.done

# Release 2.3's RTL: 2.2's sources with the repairs of release/2.3 applied in
# the order below
RELEASE_23 := build/release-2.3
RELEASE_23_PATCHES := release/2.3/line_control.patch release/2.3/ring.patch
RELEASE_23_DESIGN := release/2.3/design.json
RELEASE_23_FILES := $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(RELEASE_23_DESIGN)"))["files"]))')

.PHONY: release-sources-2.3

$(RELEASE_23)/stamps/sources: release-sources-2.2 FORCE
	$(call stamp,$(sort $(wildcard $(RELEASE_22)/src/rtl/*)) $(RELEASE_23_PATCHES) $(RELEASE_23_DESIGN),)

$(RELEASE_23)/sources.done: $(RELEASE_23)/stamps/sources
	rm -rf $(RELEASE_23)/src $@
	mkdir -p $(RELEASE_23)/src
	cp -r $(RELEASE_22)/src/rtl $(RELEASE_23)/src/
	for patch in $(RELEASE_23_PATCHES); do \
		patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(RELEASE_23)/src < $$patch; \
	done
	for file in $(RELEASE_23_FILES); do test -f $$file || { echo "$$file of $(RELEASE_23_DESIGN) is missing"; exit 1; }; done
	touch $@

release-sources-2.3: $(RELEASE_23)/sources.done

ifeq ($(RELEASE),2.3)
sources: $(SOURCES_DONE)
endif

# FRAMES and STATUS bit 5 of 2.2 held to the frame-end record's life in the
# judge, and bit 5's two flops to the status snapshot, by a checker bound into
# 1.2's bench. The bad cases of tests/cases/judge_status must each fail
# with their own line, 2.0's RTL among them. A run of the simulator counts for
# two threads.
RELEASE_22_CHECK := $(RELEASE_22)/status_check
RELEASE_22_CHECK_TESTS ?= end_order backpressure
RELEASE_22_THREADS ?= 4
RELEASE_22_PERIOD_NS := $(shell $(PYTHON_EXE) -c 'import json; print(json.load(open("$(RELEASE_22_DESIGN)"))["clocks"][0]["period_ns"])')

.PHONY: release-status-check-2.2

release-status-check-2.2: $(RELEASE_22)/sources.done
	$(PYTHON_EXE) tests/unit/run_judge_status.py --newer $(RELEASE_22)/src/rtl --older build/release-2.0/src/rtl \
		--bench-files build/eco-1.2/src/tb/nootka_gtc_tb.f --work $(RELEASE_22_CHECK) \
		--tests "$(RELEASE_22_CHECK_TESTS)" --period-ns $(RELEASE_22_PERIOD_NS) \
		--jobs $$(( $(RELEASE_22_THREADS) / 2 > 0 ? $(RELEASE_22_THREADS) / 2 : 1 )) \
		-- $(call SIM_BENCH,{files},nootka_gtc_tb,{cache},1)

# Release 2.2's bench: 1.2's testbench and model with release/2.2/model.patch
# and release/2.2/bench.patch applied. The patched model checks itself and
# writes the case of every run of release/2.2/design.json to
# build/release-2.2/cases, where the bench reads them. The frames run holds
# 1.2's frame_end, settings, edges and numerics cases one after another. The
# bench's file list names 2.2's RTL.
BENCH_22_ROOT := build/release-2.2
BENCH_22 := $(BENCH_22_ROOT)/bench
BENCH_22_CASES := $(BENCH_22_ROOT)/cases
BENCH_22_PATCHES := release/2.2/model.patch release/2.2/bench.patch
BENCH_22_FILES := $(BENCH_22)/tb/nootka_gtc_tb.f
BENCH_22_PERIOD_NS := $(shell $(PYTHON_EXE) -c 'import json; print(json.load(open("release/2.2/design.json"))["clocks"][0]["period_ns"])')
# The first run builds the simulator's cache alone, so a short one goes
# first and the longest next, for the others to fill in beside it
BENCH_22_TESTS := ring_reset saturation end_order reset_sweep frames backpressure core_reset workload frames_status ring
# A run of the simulator counts for two threads
BENCH_22_THREADS ?= 4
BENCH_22_JOBS = $$(( $(BENCH_22_THREADS) / 2 > 0 ? $(BENCH_22_THREADS) / 2 : 1 ))

.PHONY: release-bench-2.2 frames-status-2.1 frames-status-2.2 lockstep-2.2 lockstep-cases-2.2

$(BENCH_22_ROOT)/stamps/bench: eco-sources-1.2 FORCE
	$(call stamp,$(sort $(wildcard build/eco-1.2/src/tb/* build/eco-1.2/src/model/*.py)) $(BENCH_22_PATCHES),)

$(BENCH_22_ROOT)/bench.done: $(BENCH_22_ROOT)/stamps/bench
	rm -rf $(BENCH_22) $(BENCH_22_CASES) $@
	mkdir -p $(BENCH_22)
	cp -r build/eco-1.2/src/tb build/eco-1.2/src/model $(BENCH_22)/
	rm -rf $(BENCH_22)/model/__pycache__
	for patch in $(BENCH_22_PATCHES); do patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(BENCH_22) < $$patch; done
	$(PYTHON_EXE) $(BENCH_22)/model/test_model.py
	$(PYTHON_EXE) $(BENCH_22)/model/gen_cases.py --out $(BENCH_22_CASES)
	touch $@

release-bench-2.2: $(BENCH_22_ROOT)/bench.done

# The new run on 2.0's RTL, which 2.1 keeps. It must fail on FRAMES and on
# STATUS while a frame-end record waits, and on FRAMES after one is dropped,
# and on nothing else, since any other failure shows nothing of the change.
FRAMES_STATUS_21 := $(BENCH_22_ROOT)/frames_status_2.1
FRAMES_STATUS_21_LOG := $(FRAMES_STATUS_21)/frames_status.log

frames-status-2.1: $(BENCH_22_ROOT)/bench.done sources-2.0
	rm -rf $(FRAMES_STATUS_21)
	mkdir -p $(FRAMES_STATUS_21)
	sed 's|^$(BENCH_22_ROOT)/src/rtl/|build/release-2.0/src/rtl/|' $(BENCH_22_FILES) > $(FRAMES_STATUS_21)/files.f
	grep -qx 'build/release-2.0/src/rtl/judge.v' $(FRAMES_STATUS_21)/files.f
	if timeout 1200 $(call SIM_BENCH,$(FRAMES_STATUS_21)/files.f,nootka_gtc_tb,$(FRAMES_STATUS_21)/cache,2) \
		+test=frames_status +period_ns=$(BENCH_22_PERIOD_NS) > $(FRAMES_STATUS_21_LOG) 2>&1; then \
		tail -5 $(FRAMES_STATUS_21_LOG); echo "frames_status passed on 2.0's RTL"; exit 1; \
	fi
	for fault in 'FRAMES reads [0-9]+ while the frame-end record of frame [0-9]+ waits' \
		'STATUS reads [0-9a-f]{2} while the frame-end record of frame [0-9]+ waits' \
		'FRAMES reads [0-9]+ after the frame-end record of frame [0-9]+ was dropped'; do \
		grep -E "^BENCH FAIL $$fault" $(FRAMES_STATUS_21_LOG) \
			|| { tail -20 $(FRAMES_STATUS_21_LOG); echo "frames_status failed on 2.0's RTL without '$$fault'"; exit 1; }; \
	done
	if grep -E '^BENCH FAIL' $(FRAMES_STATUS_21_LOG) | grep -vE '^BENCH FAIL ((FRAMES|STATUS) reads |[0-9]+ errors$$)'; then \
		echo "frames_status failed on 2.0's RTL for another reason as well"; exit 1; \
	fi

# Every run of the bench on 2.2's RTL
frames-status-2.2: $(BENCH_22_ROOT)/bench.done release-sources-2.2
	$(PYTHON_EXE) -c 'import json, sys; runs = [word.split("=", 1)[1] for word in json.load(open("$(RELEASE_22_DESIGN)"))["bench"]["plusargs"]]; sys.exit(0 if sorted(runs) == sorted("$(BENCH_22_TESTS)".split()) else "BENCH_22_TESTS are not the runs of $(RELEASE_22_DESIGN)")'
	rm -f $(BENCH_22_ROOT)/bench_runs/results.txt
	$(PYTHON_EXE) scripts/bench_runs.py --files $(BENCH_22_FILES) --work $(BENCH_22_ROOT)/bench_runs \
		--tests "$(BENCH_22_TESTS)" --period-ns $(BENCH_22_PERIOD_NS) --jobs $(BENCH_22_JOBS) \
		-- $(call SIM_BENCH,{files},nootka_gtc_tb,{cache},1)

# Lockstep of 2.0's RTL and 2.2's under 2.2's bench, every run of it. The
# wrapper holds FRAMES of 2.2 to FRAMES of 2.0 plus STATUS bit 5, the bit
# taken from 2.0's judge, and compares everything else exactly.
LOCKSTEP_22 := build/lockstep-2.2
LOCKSTEP_22_OLDER := build/release-2.0/src/rtl
LOCKSTEP_22_NEWER := $(BENCH_22_ROOT)/src/rtl
LOCKSTEP_22_WRAPPER := tests/lockstep/nootka_gtc_lockstep_2.2.sv
LOCKSTEP_22_RUN = $(PYTHON_EXE) scripts/lockstep.py --prefixes r20_,r22_ --older $(LOCKSTEP_22_OLDER) \
	--bench-files $(BENCH_22_FILES) --wrapper $(LOCKSTEP_22_WRAPPER) --period-ns $(BENCH_22_PERIOD_NS) --jobs $(BENCH_22_JOBS)

lockstep-2.2: $(BENCH_22_ROOT)/bench.done release-sources-2.2
	rm -f $(LOCKSTEP_22)/passed
	$(LOCKSTEP_22_RUN) --newer $(LOCKSTEP_22_NEWER) --work $(LOCKSTEP_22)/runs --tests "$(BENCH_22_TESTS)" \
		-- $(call SIM_BENCH,{files},nootka_gtc_tb,{cache},1)
	cp $(LOCKSTEP_22)/runs/results.txt $(LOCKSTEP_22)/results.txt
	touch $(LOCKSTEP_22)/passed

# A bad case is a sed script on a copy of one file of 2.2's RTL, with the
# file, the bench run and the line that the run must print in its comments
lockstep-cases-2.2: $(BENCH_22_ROOT)/bench.done release-sources-2.2
	rm -f $(LOCKSTEP_22)/cases.txt
	for case in tests/cases/lockstep-2.2/*.sed; do \
		name=$$(basename $$case .sed); \
		work=$(LOCKSTEP_22)/cases/$$name; \
		target=$$(sed -n 's/^# target: //p' $$case); \
		test=$$(sed -n 's/^# test: //p' $$case); \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		test -n "$$target" -a -n "$$test" -a -n "$$expect" || { echo "bad case $$case lacks a target, test or expect line"; exit 1; }; \
		rm -rf $$work; mkdir -p $$work; \
		cp -r $(LOCKSTEP_22_NEWER) $$work/rtl; \
		sed -f $$case $(LOCKSTEP_22_NEWER)/$$target > $$work/rtl/$$target; \
		if cmp -s $(LOCKSTEP_22_NEWER)/$$target $$work/rtl/$$target; then \
			echo "bad case $$case changed nothing"; exit 1; \
		elif $(LOCKSTEP_22_RUN) --newer $$work/rtl --work $$work --tests $$test \
			-- $(call SIM_BENCH,{files},nootka_gtc_tb,{cache},1) > $$work/check.log 2>&1; then \
			echo "bad case $$case was accepted"; exit 1; \
		elif ! grep -q "$$expect" $$work/logs/$$test.log; then \
			tail -20 $$work/check.log; echo "bad case $$case failed without '$$expect'"; exit 1; \
		else \
			grep -m 1 "$$expect" $$work/logs/$$test.log | sed 's/^.*LOCKSTEP/LOCKSTEP/' | tee -a $(LOCKSTEP_22)/cases.txt; \
			echo "bad case $$case rejected ($$expect)" | tee -a $(LOCKSTEP_22)/cases.txt; \
		fi; \
	done

# Release 2.3's bench: 2.2's bench with release/2.3/model.patch and
# release/2.3/bench.patch applied. For the repairs of 2.3 the case writer
# adds the paced run, a slow camera and then pauses in a frame's last image
# line, and the ring_reset run goes on with ring resets inside message
# streams. It writes every case to build/release-2.3/cases. The bench's file
# list names 2.3's RTL.
BENCH_23_ROOT := build/release-2.3
BENCH_23 := $(BENCH_23_ROOT)/bench
BENCH_23_CASES := $(BENCH_23_ROOT)/cases
BENCH_23_PATCHES := release/2.3/model.patch release/2.3/bench.patch
BENCH_23_FILES := $(BENCH_23)/tb/nootka_gtc_tb.f
BENCH_23_PERIOD_NS := $(shell $(PYTHON_EXE) -c 'import json; print(json.load(open("release/2.3/design.json"))["clocks"][0]["period_ns"])')
# The runs of release/2.3/design.json, a short one first to build the cache
# and the longest next
BENCH_23_TESTS := ring_reset saturation paced end_order reset_sweep frames backpressure core_reset workload \
	frames_status ring
BENCH_23_THREADS ?= 4
BENCH_23_JOBS = $$(( $(BENCH_23_THREADS) / 2 > 0 ? $(BENCH_23_THREADS) / 2 : 1 ))

.PHONY: release-bench-2.3 repairs-2.2 bench-2.3

$(BENCH_23_ROOT)/stamps/bench: $(BENCH_22_ROOT)/bench.done FORCE
	$(call stamp,$(sort $(wildcard $(BENCH_22)/tb/* $(BENCH_22)/model/*.py)) $(BENCH_23_PATCHES),)

$(BENCH_23_ROOT)/bench.done: $(BENCH_23_ROOT)/stamps/bench
	rm -rf $(BENCH_23) $(BENCH_23_CASES) $@
	mkdir -p $(BENCH_23)
	cp -r $(BENCH_22)/tb $(BENCH_22)/model $(BENCH_23)/
	rm -rf $(BENCH_23)/model/__pycache__
	for patch in $(BENCH_23_PATCHES); do patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(BENCH_23) < $$patch; done
	$(PYTHON_EXE) $(BENCH_23)/model/test_model.py
	$(PYTHON_EXE) $(BENCH_23)/model/gen_cases.py --out $(BENCH_23_CASES)
	touch $@

release-bench-2.3: $(BENCH_23_ROOT)/bench.done

# The two runs with the repairs' checks on 2.2's RTL. Each must fail with
# the lines of its faults and with no other line, since any other failure
# shows nothing of the repairs. The ring_reset run's own sequence passes on
# 2.2, and only its message streams fail.
REPAIRS_22 := $(BENCH_23_ROOT)/repairs_2.2
REPAIRS_22_FAULTS_paced := \
	'slow camera, one pixel every 7 cycles: frame [0-9]+: judged line [0-9]+ ran before the frame.s last image pixel was taken' \
	'slow camera, one pixel every 7 cycles: frame [0-9]+: [0-9]+ defect and [0-9]+ tile records differ from those of the frame.s own pixels' \
	'pause of 2400 cycles in the last image line: frame [0-9]+: judged line [0-9]+ ran before the frame.s last image pixel was taken' \
	'pause of 3600 cycles in the last image line: frame [0-9]+: [0-9]+ defect and [0-9]+ tile records differ from those of the frame.s own pixels' \
	'pause of 12000 cycles in the last image line: frame [0-9]+: [0-9]+ defect and [1-9][0-9]* tile records differ from those of the frame.s own pixels'
REPAIRS_22_OTHER_paced := (slow camera, one pixel every [0-9]+ cycles|pause of [0-9]+ cycles in the last image line): frame [0-9]+
REPAIRS_22_FAULTS_ring_reset := \
	'ring reset released on byte 3 of the W/C stream: passed on 00 01 06 80 01 00 ' \
	$(foreach byte,0 1 2 4 5,'ring reset released on byte $(byte) of the W/C stream: passed on ') \
	'ring reset released on byte [0-9]+ of random stream 0: ' \
	'ring reset released with a message in the next ring_clk cycle: passed on '
REPAIRS_22_OTHER_ring_reset := ring reset released [^:]*

define repair_check
	if timeout 1200 $(call SIM_BENCH,$(REPAIRS_22)/files.f,nootka_gtc_tb,$(REPAIRS_22)/cache,2) \
		+test=$(1) +period_ns=$(BENCH_23_PERIOD_NS) > $(REPAIRS_22)/$(1).log 2>&1; then \
		tail -5 $(REPAIRS_22)/$(1).log; echo "$(1) passed on 2.2's RTL"; exit 1; \
	fi
	for fault in $(REPAIRS_22_FAULTS_$(1)); do \
		grep -E "^BENCH FAIL $$fault" $(REPAIRS_22)/$(1).log \
			|| { tail -20 $(REPAIRS_22)/$(1).log; echo "$(1) failed on 2.2's RTL without '$$fault'"; exit 1; }; \
	done
	if grep -E '^BENCH FAIL' $(REPAIRS_22)/$(1).log | grep -vE '^BENCH FAIL ($(REPAIRS_22_OTHER_$(1)): |[0-9]+ errors$$)'; then \
		echo "$(1) failed on 2.2's RTL for another reason as well"; exit 1; \
	fi
endef

repairs-2.2: $(BENCH_23_ROOT)/bench.done release-sources-2.2
	rm -rf $(REPAIRS_22)
	mkdir -p $(REPAIRS_22)
	sed 's|^$(BENCH_23_ROOT)/src/rtl/|$(BENCH_22_ROOT)/src/rtl/|' $(BENCH_23_FILES) > $(REPAIRS_22)/files.f
	grep -qx '$(BENCH_22_ROOT)/src/rtl/line_control.v' $(REPAIRS_22)/files.f
	grep -qx '$(BENCH_22_ROOT)/src/rtl/ring.v' $(REPAIRS_22)/files.f
	$(call repair_check,paced)
	$(call repair_check,ring_reset)

# Every run of the bench on 2.3's RTL
bench-2.3: $(BENCH_23_ROOT)/bench.done release-sources-2.3
	$(PYTHON_EXE) -c 'import json, sys; runs = [word.split("=", 1)[1] for word in json.load(open("$(RELEASE_23_DESIGN)"))["bench"]["plusargs"]]; sys.exit(0 if sorted(runs) == sorted("$(BENCH_23_TESTS)".split()) else "BENCH_23_TESTS are not the runs of $(RELEASE_23_DESIGN)")'
	rm -f $(BENCH_23_ROOT)/bench_runs/results.txt
	$(PYTHON_EXE) scripts/bench_runs.py --files $(BENCH_23_FILES) --work $(BENCH_23_ROOT)/bench_runs \
		--tests "$(BENCH_23_TESTS)" --period-ns $(BENCH_23_PERIOD_NS) --jobs $(BENCH_23_JOBS) \
		-- $(call SIM_BENCH,{files},nootka_gtc_tb,{cache},1)

# The interface specification's Line timing starts a frame's first tail
# judged line on its timer no earlier than 2 cycles after the frame's last
# pixel, or together with the next frame's line 0 when that line starts first,
# which it can in the cycle after the last pixel. tests/unit/tail_start_check.sv
# is bound into the block and the paced run's case runs twice: as it is, where
# no timer start may come less than 2 cycles after the last pixel and one must
# come at 2, and with no gap before any frame after the first, where every
# frame started in the cycle after the previous pixel must start the ending
# frame's first tail line in the same cycle, and at least one must. The bad
# cases of tests/cases/tail_start must each fail with their own line.
TAIL_START_23 := $(BENCH_23_ROOT)/tail_start

.PHONY: tail-start-2.3

tail-start-2.3: $(BENCH_23_ROOT)/bench.done release-sources-2.3
	$(PYTHON_EXE) tests/unit/run_tail_start.py --rtl $(BENCH_23_ROOT)/src/rtl --bench-files $(BENCH_23_FILES) \
		--case $(BENCH_23_CASES)/paced --work $(TAIL_START_23) --period-ns $(BENCH_23_PERIOD_NS) --jobs 6 \
		-- $(call SIM_BENCH,{files},nootka_gtc_tb,{cache},1)

# Release 2.2: a metal-only ECO on 2.1's routed layout, made with 2.1's spare
# cells alone. The layout session starts from 2.1's final DEF, which must
# give the committed listing of 2.1's base layers. The cones come from 2.2's
# RTL synthesized from the spare types only, and scripts/spare_eco.py maps
# them onto the nearest free spares, so the ECO adds, removes, moves and
# resizes no cell. The changed nets are routed in a session of their own on
# the three lowest metals, with every other net held, and their wires spliced
# into the edited DEF. Targets: make eco-2.2, views-2.2, signoff-2.2 and the
# checks below with the suffix -2.2.
ifeq ($(RELEASE),2.2)
ECO22_LISTING := views/2.1/$(BLOCK).base_layers.txt
ECO22_START_NETLIST := $(RELEASE_START)/final/$(BLOCK).v
# The logic types of 2.1's spare islands (flow/nootka_gtc-2.1/spares.tcl)
ECO22_GATES := sg13g2_inv_1 sg13g2_inv_4 sg13g2_buf_2 sg13g2_buf_8 sg13g2_nand2_1 sg13g2_nor2_1 \
	sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1
ECO22_PREFIX := eco22_
ECO22_PROVE_INPUTS := 24
# Start nets whose new loads take a spare buffer whatever their estimate
ECO22_REPEAT :=
# Clocks whose new flop feeds its chain through a spare buffer, for hold: in a
# first layout the ring_clk flop's scan output missed hold into the next flop
# of chain 7 by 27 ps at the fast corner
ECO22_SCAN_DELAY := ring_clk
ECO22_SPARE_SYNTH := $(BUILD)/synth_spares
ECO22_SCRIPTS := $(wildcard flow/$(BLOCK)-2.2/*.tcl)
ECO22_EDITS := $(BUILD)/eco_edits.tcl
ECO22_ENV = $(STAGE_ENV) START_DEF=$(START_DEF) BASE_LISTING=$(ECO22_LISTING) ECO_EDITS=$(ECO22_EDITS) \
	PYTHON_EXE=$(PYTHON_EXE)
ECO22_LEFS := $(KIT_LIB)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $(foreach macro,$(MACROS),$(KIT_LIB)/sg13g2_sram/lef/$(macro).lef)
ECO22_SIGNOFF_OUT ?= build/signoff/$(BLOCK)-2.2
SLOW_LIBERTY := $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: eco eco-synth eco-cones eco-spares eco-start-case eco-layers eco-scan-sim eco-xcheck eco-trunk-report \
	eco-endpoint-slack

$(RELEASE_START)/finish.odb: FORCE
	$(MAKE) --no-print-directory finish RELEASE=2.1

$(START_DEF) $(ECO22_START_NETLIST): $(RELEASE_START)/finish.odb

# The sign-off proves the final netlist against 2.2's own synthesis and runs
# 2.2's bench
signoff-run: $(SYNTH_NETLIST) $(BENCH_22_ROOT)/bench.done

# 2.2's RTL from the spare types alone, which only gives the ECO its cones;
# the sign-off's netlist is 2.2's own synthesis (make synth-2.2)
$(STAMPS)/synth_spares: $(SOURCES_DONE) FORCE
	$(call stamp,$(RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT),$(ECO22_GATES) $(shell $(SYNTH_VERSION) 2>&1 | head -1))

$(ECO22_SPARE_SYNTH)/$(BLOCK).v: $(STAMPS)/synth_spares
	rm -rf $(ECO22_SPARE_SYNTH)
	mkdir -p $(ECO22_SPARE_SYNTH)
	BLOCK=$(BLOCK) SYNTH_DIR=$(ECO22_SPARE_SYNTH) THREADS=$(THREADS) SDC_FUNC=$(SDC_FUNC) \
	RTL_FILES="$(RTL_FILES)" RTL_INCLUDE="$(RTL_INCLUDE)" SYNTH_GATES="$(ECO22_GATES)" \
	$(SYNTH_CMD) > $(ECO22_SPARE_SYNTH)/synth.log 2>&1 || { tail -30 $(ECO22_SPARE_SYNTH)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area)' $(ECO22_SPARE_SYNTH)/results.rpt

eco-synth: $(SYNTH_NETLIST) $(ECO22_SPARE_SYNTH)/$(BLOCK).v

# Cones against 2.1's final netlist, its spares left out. Changed pins are
# first settled by moving start gate inputs onto proved equal nets, and new
# registers behind a gate load through a mux on its enable.
$(STAMPS)/cones: $(ECO22_SPARE_SYNTH)/$(BLOCK).v $(ECO22_START_NETLIST) FORCE
	$(call stamp,$(ECO22_SPARE_SYNTH)/$(BLOCK).v $(ECO22_START_NETLIST) scripts/eco_cones.py,$(ECO22_PREFIX) $(ECO22_PROVE_INPUTS))

$(BUILD)/cones.json: $(STAMPS)/cones
	$(PYTHON_EXE) scripts/eco_cones.py --start $(ECO22_START_NETLIST) --patched $(ECO22_SPARE_SYNTH)/$(BLOCK).v \
		--liberty $(SLOW_LIBERTY) --prefix $(ECO22_PREFIX) --prove-reuse $(ECO22_PROVE_INPUTS) --leave-out spare_ \
		--rewire --json $@.new --out $(BUILD)/cones.tcl | tee $(BUILD)/cones.log
	mv $@.new $@

eco-cones: $(BUILD)/cones.json

# Slew and load of every start net, which the choice of nets and repeaters
# reads
$(STAMPS)/survey: $(START_DEF) FORCE
	$(call stamp,$(START_DEF) flow/$(BLOCK)-2.2/eco_survey.tcl $(LAYOUT_SCRIPTS) $(CONSTRAINTS),$(shell $(PNR_VERSION) 2>&1 | head -1))

$(BUILD)/eco_start_nets.txt: $(STAMPS)/survey
	mkdir -p $(LOGS)
	$(ECO22_ENV) $(PNR_CMD) flow/$(BLOCK)-2.2/eco_survey.tcl > $(LOGS)/eco_survey.log 2>&1 \
		|| { tail -30 $(LOGS)/eco_survey.log; exit 1; }

# Spares for the cones, the new flops' clock room, scan places and repeaters
$(STAMPS)/spares: $(BUILD)/cones.json $(START_DEF) $(BUILD)/eco_start_nets.txt FORCE
	$(call stamp,$(BUILD)/cones.json $(START_DEF) $(BUILD)/eco_start_nets.txt scripts/spare_eco.py,$(ECO22_PREFIX) $(ECO22_REPEAT) $(ECO22_SCAN_DELAY))

$(ECO22_EDITS): $(STAMPS)/spares
	$(PYTHON_EXE) scripts/spare_eco.py --def $(START_DEF) --edit $(BUILD)/cones.json --liberty $(SLOW_LIBERTY) \
		$(foreach lef,$(ECO22_LEFS),--lef $(lef)) --prefix $(ECO22_PREFIX) --start-nets $(BUILD)/eco_start_nets.txt \
		$(if $(ECO22_REPEAT),--repeat $(ECO22_REPEAT)) \
		$(if $(ECO22_SCAN_DELAY),--scan-delay $(ECO22_SCAN_DELAY)) \
		--out $@.new --report $(BUILD)/spares.txt
	mv $@.new $@

eco-spares: $(ECO22_EDITS)
	sed '/^connect /d' $(BUILD)/spares.txt

# The ECO: edits, route session, splice, then the finished files and checks
$(STAMPS)/eco: $(ECO22_EDITS) $(START_DEF) FORCE
	$(call stamp,$(ECO22_EDITS) $(START_DEF) $(ECO22_LISTING) $(ECO22_SCRIPTS) $(LAYOUT_SCRIPTS) $(CONSTRAINTS) \
		scripts/base_listing.py scripts/def_splice.py,$(shell $(PNR_VERSION) 2>&1 | head -1))

$(BUILD)/finish.odb: $(STAMPS)/eco
	mkdir -p $(LOGS)
	$(ECO22_ENV) $(PNR_CMD) flow/$(BLOCK)-2.2/eco.tcl > $(LOGS)/eco.log 2>&1 || { tail -30 $(LOGS)/eco.log; exit 1; }
	$(ECO22_ENV) $(PNR_CMD) flow/$(BLOCK)-2.2/eco_route.tcl > $(LOGS)/eco_route.log 2>&1 || { tail -30 $(LOGS)/eco_route.log; exit 1; }
	$(PYTHON_EXE) scripts/def_splice.py --into $(BUILD)/eco_edited.def --routed $(BUILD)/eco_routed.def \
		--nets $(BUILD)/eco_routed_nets.txt --branches $(BUILD)/eco_branch_nets.txt --out $(BUILD)/eco_spliced.def
	$(ECO22_ENV) $(PNR_CMD) flow/$(BLOCK)-2.2/eco_finish.tcl > $(LOGS)/eco_finish.log 2>&1 || { tail -40 $(LOGS)/eco_finish.log; exit 1; }
	grep -h '^== ECO' $(LOGS)/eco.log $(LOGS)/eco_route.log $(LOGS)/eco_finish.log

$(BUILD)/final/$(BLOCK).def $(BUILD)/final/$(BLOCK).v: $(BUILD)/finish.odb

finish: $(BUILD)/finish.odb
eco: finish

# The ECO on a start with one cell moved must stop at its first step
ECO22_START_CASE := $(BUILD)/start_case

eco-start-case: $(START_DEF) $(ECO22_EDITS)
	for case in tests/cases/eco_start/*.sed; do \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		work=$(ECO22_START_CASE)/$$(basename $$case .sed); \
		rm -rf $$work; mkdir -p $$work; \
		sed -f $$case $(START_DEF) > $$work/start.def; \
		if cmp -s $(START_DEF) $$work/start.def; then echo "bad case $$case changed nothing"; exit 1; fi; \
		if $(ECO22_ENV) BUILD_DIR=$$work START_DEF=$$work/start.def $(PNR_CMD) flow/$(BLOCK)-2.2/eco.tcl > $$work/eco.log 2>&1; then \
			echo "bad case $$case was accepted"; exit 1; \
		elif ! grep -qE "$$expect" $$work/eco.log; then \
			tail -20 $$work/eco.log; echo "bad case $$case failed without '$$expect'"; exit 1; \
		elif test -e $$work/eco_edited.def; then \
			echo "bad case $$case went on past the start check"; exit 1; \
		else \
			grep -E '^only in|differs from' $$work/eco.log; \
			echo "bad case $$case rejected ($$expect)"; \
		fi; \
	done

# Wires of the held layers in the final DEF against 2.1's, then the bad cases
ECO22_LAYERS_ALLOWED := Metal1 Via1 Metal2 Via2 Metal3
ECO22_LAYER_CASE := $(BUILD)/layer_case

eco-layers: $(BUILD)/finish.odb
	$(PYTHON_EXE) scripts/layer_compare.py --start $(START_DEF) --final $(BUILD)/final/$(BLOCK).def \
		--allowed $(ECO22_LAYERS_ALLOWED) | tee $(BUILD)/layer_compare.txt
	for case in tests/cases/eco_layers/*.sed; do \
		expect=$$(sed -n 's/^# expect: //p' $$case); \
		work=$(ECO22_LAYER_CASE)/$$(basename $$case .sed); \
		rm -rf $$work; mkdir -p $$work; \
		sed -f $$case $(BUILD)/final/$(BLOCK).def > $$work/final.def; \
		if cmp -s $(BUILD)/final/$(BLOCK).def $$work/final.def; then echo "bad case $$case changed nothing"; exit 1; fi; \
		if $(PYTHON_EXE) scripts/layer_compare.py --start $(START_DEF) --final $$work/final.def \
			--allowed $(ECO22_LAYERS_ALLOWED) > $$work/check.log 2>&1; then \
			echo "bad case $$case was accepted"; exit 1; \
		elif ! grep -q "$$expect" $$work/check.log; then \
			tail -10 $$work/check.log; echo "bad case $$case failed without '$$expect'"; exit 1; \
		else \
			echo "bad case $$case rejected ($$expect)"; \
		fi; \
	done

# Our checks on 2.2's layout
$(BUILD)/final.v: $(BUILD)/finish.odb scripts/export_netlist.tcl
	$(STAGE_ENV) STAGE_DB=$(BUILD)/finish.odb NETLIST_OUT=$@ \
		$(PNR_CMD) scripts/export_netlist.tcl > $(LOGS)/export_final.log 2>&1 \
		|| { tail -20 $(LOGS)/export_final.log; exit 1; }

eco-scan-sim: $(BUILD)/final.v
	$(SIM_ENV) $(PYTHON_EXE) scripts/scan_shift_sim.py --netlist $(BUILD)/final.v --work $(SCAN_SIM)/final \
		--rtl $(RTL_FILES)
	$(call sim_cases,scripts/scan_shift_sim.py,$(BUILD)/final.v,$(SCAN_SIM),$(SCAN_CASES))

eco-xcheck: $(SYNTH_NETLIST) $(BUILD)/final.v
	$(SIM_ENV) $(PYTHON_EXE) scripts/xcheck_sim.py --netlist $(SYNTH_NETLIST) --work $(XCHECK)/synth
	$(SIM_ENV) $(PYTHON_EXE) scripts/xcheck_sim.py --netlist $(BUILD)/final.v --work $(XCHECK)/final

eco-trunk-report: $(BUILD)/finish.odb
	$(STAGE_ENV) STAGE_DB=$(BUILD)/finish.odb $(PNR_CMD) scripts/trunk_report.tcl
	for case in $(wildcard tests/cases/trunk/*.tcl); do \
		if $(STAGE_ENV) STAGE_DB=$(BUILD)/finish.odb TRUNK_CASE=$$case \
			$(PNR_CMD) scripts/trunk_report.tcl > $(BUILD)/trunk_case.log 2>&1; then \
			echo "bad case $$case was accepted"; exit 1; \
		else \
			echo "bad case $$case rejected"; \
		fi; \
	done

# Setup and hold of every endpoint that the ECO changed, at both corners and
# in both modes, from the sign-off's timing run (ECO22_SIGNOFF_OUT)
eco-endpoint-slack: $(BUILD)/finish.odb
	$(PYTHON_EXE) scripts/eco_endpoint_slack.py --endpoints $(BUILD)/eco_endpoints.txt --timing $(ECO22_SIGNOFF_OUT)/timing \
		| tee $(BUILD)/eco_endpoint_slack.txt
	if $(PYTHON_EXE) scripts/eco_endpoint_slack.py --endpoints tests/cases/eco_endpoints/unknown_pin.txt \
		--timing $(ECO22_SIGNOFF_OUT)/timing > $(BUILD)/eco_endpoint_case.log 2>&1; then \
		echo "bad case tests/cases/eco_endpoints/unknown_pin.txt was accepted"; exit 1; \
	fi
	grep -q 'have no slack in any mode or corner' $(BUILD)/eco_endpoint_case.log
	echo "bad case tests/cases/eco_endpoints/unknown_pin.txt rejected"

# The equivalence checker of our own equiv-final pairs registers by name and
# finds no partner for the two spare flops that hold 2.2's new registers, so
# it gives no answer; the sign-off's equiv and rtl checks pair them and prove
# the finished netlist
SIGNOFF_STEPS := signoff-run eco-endpoint-slack eco-start-case eco-layers check-derates eco-xcheck eco-scan-sim \
	eco-trunk-report clock-report macro-paths check-views eco-spares
endif

# Reference model
model:
	$(PYTHON_EXE) model/test_model.py

# What CI runs, every step even after a failure
# The current release, 2.3, from its sources through placement, its bench and
# the sign-off's coverage and mutants, its new runs on 2.2's RTL, which must
# fail, and its paced run with no frame gaps. The steps of earlier releases run at their release commits.
CI_STEPS := model release-bench-2.3 ci-signoff-2.3 place-2.3 equiv-2.3 early-2.3 check-floorplan-2.3 \
	check-derates-2.3 xcheck-2.3 scan-sim-2.3 repairs-2.2 bench-2.3 tail-start-2.3

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		if $(MAKE) --no-print-directory $$step; then \
			echo "ci: PASS $$step"; passed=$$((passed + 1)); \
		else \
			echo "ci: FAIL $$step"; failed=$$((failed + 1)); \
		fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-signoff: $(SOURCES_DONE)
	signoff run $(CONFIG) --only $(CI_SIGNOFF_ONLY) --out $(BUILD)/signoff/ci

clean:
	rm -rf build/$(BLOCK) build/$(BLOCK)_eco build/$(BLOCK)_eco-1.2 build/eco build/eco-1.2 build/$(BLOCK)-2.0 build/release-2.0 \
		build/$(BLOCK)-2.1

FORCE:
