# ============================================================================
# Makefile : kakapo build targets
# ============================================================================

include tools/tools.mk
include tools/stack.mk

.PHONY: FORCE

# ============================================================================
# Physical design
# ============================================================================

# GRADE=1200 builds the speed grade 1200 beside the 900 MHz grade: its own
# design file, constraints, flow settings and build folders, laid out from
# the synthesized netlist in full (LAYOUT=full) rather than by the release
# 1.1 ECO. The 900 MHz grade is the default.
GRADE ?= 900
ifeq ($(GRADE),1200)
BLOCK     := kakapo_1200
LAYOUT    := full
PIN_ORDER := flow/kakapo/pins.csv
STACK_PIN_ORDER := flow/kakapo_stack/pins.csv
# Release 1.1's views stand in views/, the grade's in views/kakapo_1200/.
COMMITTED_VIEWS := views/kakapo_1200
PICTURE   := doc/layout_routed_1200.png
STACK_SIGNOFF_OUT := build/signoff_stack_1200
# Crossings and asynchronous inputs are bounded by one core period (ps).
CROSSING_MAX_DELAY := 833
RELEASE_DIR := build/release_1200
HANDOFF_DIR := build/handoff_1200
# The grade's views are compared with release 1.1's committed views.
VIEWS_BASE := views
# Standard-cell power on the workload, at TT (Kakapo-LDPC specification,
# "Register-group clock gates").
LOAD_POWER_LIMIT := 30.2
# The grade's layout runs at a thread count of its own, pinned so that
# every run of it repeats.
THREADS   := 8
else ifneq ($(GRADE),900)
$(error GRADE is 900 or 1200, not $(GRADE))
endif

BLOCK     ?= kakapo
BUILD     ?= build/$(BLOCK)
STAMPS    := $(BUILD)/stamps
PIN_ORDER ?= flow/$(BLOCK)/pins.csv
# The stack of eight copies of the block: kakapo_stack, or kakapo_stack_1200
# for the grade.
STACK     := $(patsubst kakapo%,kakapo_stack%,$(BLOCK))
# Both grades keep the top module's name.
DESIGN_TOP := kakapo
STACK_PIN_ORDER ?= flow/$(STACK)/pins.csv
COMMITTED_VIEWS ?= views
PICTURE   ?= doc/layout_routed.png
STACK_SIGNOFF_OUT ?= build/signoff_stack
CROSSING_MAX_DELAY ?= 1000
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(BLOCK).json"))["files"]))' 2>/dev/null)

FLOW_COMMON := flow/lib/common.tcl flow/$(BLOCK)/setup.tcl constraints/$(BLOCK)_func.sdc

.PHONY: synth floorplan global-place scan-chains place clock-tree picture check-floorplan equivalence clean-layout

synth:        $(BUILD)/synth.v
floorplan:    $(BUILD)/1_floorplan.odb
global-place: $(BUILD)/2_global_place.odb
scan-chains:  $(BUILD)/3_scan_chains.odb
place:        $(BUILD)/4_place.odb
clock-tree:   $(BUILD)/5_clock_tree.odb
picture:      $(PICTURE)

# Each stage depends on a stamp that holds the hashes of its inputs. The
# stamp is rewritten only when a hash changes, so a stage is redone when the
# content of an input changes, not its date.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth.sha: $(RTL_FILES) tools/synth.tcl constraints/$(BLOCK)_func.sdc FORCE
	$(content_stamp)

$(BUILD)/synth.v: $(STAMPS)/synth.sha
	@echo "synthesis: $(BLOCK)"
	@test -n "$(RTL_FILES)" || { echo "synthesis: no RTL files, designs/$(BLOCK).json is missing or unreadable"; exit 1; }
	@mkdir -p $(BUILD)
	@$(call synthesize,$(BUILD),constraints/$(BLOCK)_func.sdc,$(RTL_FILES))
	@grep -m1 -E '^ +[0-9]+ +[0-9.]+ cells$$' $(BUILD)/synth_cells.txt

$(STAMPS)/floorplan.sha: $(BUILD)/synth.v $(FLOW_COMMON) flow/lib/floorplan.tcl flow/lib/scan_swap.tcl \
                         flow/$(BLOCK)/floorplan.tcl flow/$(BLOCK)/pdn.tcl $(PIN_ORDER) FORCE
	$(content_stamp)

$(BUILD)/1_floorplan.odb: $(STAMPS)/floorplan.sha
	@echo "floorplan: $(BLOCK)"
	@$(call lay_out,flow/lib/floorplan.tcl,$(BUILD)/1_floorplan.log)
	@cat $(BUILD)/floorplan.txt

$(STAMPS)/global_place.sha: $(BUILD)/1_floorplan.odb $(FLOW_COMMON) flow/lib/global_place.tcl FORCE
	$(content_stamp)

$(BUILD)/2_global_place.odb: $(STAMPS)/global_place.sha
	@echo "global placement: $(BLOCK)"
	@$(call lay_out,flow/lib/global_place.tcl,$(BUILD)/2_global_place.log)

$(STAMPS)/scan_chains.sha: $(BUILD)/2_global_place.odb $(FLOW_COMMON) flow/lib/scan_chains.tcl FORCE
	$(content_stamp)

$(BUILD)/3_scan_chains.odb: $(STAMPS)/scan_chains.sha
	@echo "scan chains: $(BLOCK)"
	@$(call lay_out,flow/lib/scan_chains.tcl,$(BUILD)/3_scan_chains.log)

$(STAMPS)/place.sha: $(BUILD)/3_scan_chains.odb $(FLOW_COMMON) flow/lib/detail_place.tcl FORCE
	$(content_stamp)

$(BUILD)/4_place.odb: $(STAMPS)/place.sha
	@echo "detailed placement: $(BLOCK)"
	@$(call lay_out,flow/lib/detail_place.tcl,$(BUILD)/4_place.log)
	@grep -E '^(wns|tns) ' $(BUILD)/place_timing.rpt

.PHONY: route eco finish gds views power-sources signoff

route:   $(BUILD)/7_route.odb
eco:     $(BUILD)/8_eco.odb
finish:  $(BUILD)/final.odb
gds:     $(BUILD)/final.gds
views:   $(BUILD)/views/kakapo_ff.lib

FLOW_LATE  := $(FLOW_COMMON) flow/lib/corners.tcl flow/lib/reports.tcl
STAGE_FIGURES = grep -E '^(setup|hold)_wns_|_latency_max_|_spread_|^cells|^slvt_share'

$(STAMPS)/clock_tree.sha: $(BUILD)/4_place.odb $(FLOW_LATE) flow/lib/clock_tree.tcl flow/$(BLOCK)/clock.tcl FORCE
	$(content_stamp)

$(BUILD)/5_clock_tree.odb: $(STAMPS)/clock_tree.sha
	@echo "clock tree: $(BLOCK)"
	@$(call lay_out,flow/lib/clock_tree.tcl,$(BUILD)/5_clock_tree.log)
	@$(STAGE_FIGURES) $(BUILD)/clock_tree_timing.rpt

$(STAMPS)/route.sha: $(BUILD)/5_clock_tree.odb $(FLOW_LATE) flow/lib/route.tcl flow/$(BLOCK)/route.tcl FORCE
	$(content_stamp)

$(BUILD)/7_route.odb: $(STAMPS)/route.sha
	@echo "global and detailed route: $(BLOCK)"
	@$(call lay_out,flow/lib/route.tcl,$(BUILD)/7_route.log)
	@$(STAGE_FIGURES) $(BUILD)/global_route_timing.rpt

$(STAMPS)/eco.sha: $(BUILD)/7_route.odb $(FLOW_LATE) flow/lib/eco.tcl flow/$(BLOCK)/route.tcl flow/$(BLOCK)/eco.tcl FORCE
	$(content_stamp)

$(BUILD)/8_eco.odb: $(STAMPS)/eco.sha
	@echo "routed repair: $(BLOCK)"
	@$(call lay_out,flow/lib/eco.tcl,$(BUILD)/8_eco.log)
	@$(STAGE_FIGURES) $(BUILD)/eco_timing.rpt

$(STAMPS)/finish.sha: $(BUILD)/8_eco.odb $(FLOW_LATE) flow/lib/finish.tcl flow/$(BLOCK)/route.tcl FORCE
	$(content_stamp)

# ============================================================================
# Release 1.1: functional ECO on the routed release 1.0 layout
# ============================================================================
# Release 1.0's layout is rebuilt as the base, by the unchanged flow above
# on the release 1.0 RTL, which is recovered from the current RTL and the
# committed change. Its final DEF must equal release 1.0's. The new RTL's
# netlist then gives the fan-in cones of the changed registers, which the
# ECO stage copies into the routed base. LAYOUT=base builds the base alone.

LAYOUT       ?= eco
BASE_BUILD   := build/$(BLOCK)_base
BASE_SOURCES := $(BASE_BUILD)/sources
BASE_RTL     := $(addprefix $(BASE_SOURCES)/,$(RTL_FILES))
BASE_DEF_SHA := flow/$(BLOCK)/release_1_0_def.sha256

# The registers whose next state the release 1.1 change alters.
ECO_REGISTERS := u_dec_out.dec_data* u_dec_out.dec_last*

.PHONY: base base-rtl base-views

ifeq ($(LAYOUT),base)

$(BUILD)/final.odb: $(STAMPS)/finish.sha
	@echo "fill and hand-off files: $(BLOCK)"
	@$(call lay_out,flow/lib/finish.tcl,$(BUILD)/9_finish.log)
	@$(STAGE_FIGURES) $(BUILD)/final_timing.rpt
	@sha256sum $(BUILD)/final.def | sed 's|  .*|  final.def|' | cmp -s - $(BASE_DEF_SHA) \
	    && echo "base: final DEF sha256 $$(cut -c1-16 $(BASE_DEF_SHA))..., equal to release 1.0" \
	    || { echo "base: final DEF sha256 $$(sha256sum $(BUILD)/final.def | cut -c1-64) differs from release 1.0"; exit 1; }

else ifeq ($(LAYOUT),full)

# The speed grade 1200 is laid out in full by the flow above.
$(BUILD)/final.odb: $(STAMPS)/finish.sha
	@echo "fill and hand-off files: $(BLOCK)"
	@$(call lay_out,flow/lib/finish.tcl,$(BUILD)/9_finish.log)
	@$(STAGE_FIGURES) $(BUILD)/final_timing.rpt

else

base-rtl:
	@rm -rf $(BASE_SOURCES)
	@mkdir -p $(BASE_SOURCES)
	@cp -r rtl $(BASE_SOURCES)/
	@cd $(BASE_SOURCES) && patch -s -p1 -R < rtl/changes/release_1_1.patch
	@cd $(BASE_SOURCES) && grep -v '^#' rtl/changes/release_1_0.sha256 | sha256sum -c --quiet \
	    || { echo "base: recovered RTL differs from release 1.0"; exit 1; }
	@echo "base: release 1.0 RTL recovered in $(BASE_SOURCES)"

$(BASE_BUILD)/final.odb: base-rtl FORCE
	@$(MAKE) --no-print-directory LAYOUT=base BUILD=$(BASE_BUILD) RTL_FILES="$(BASE_RTL)" $@

base: $(BASE_BUILD)/final.odb
	@$(MAKE) --no-print-directory LAYOUT=base BUILD=$(BASE_BUILD) RTL_FILES="$(BASE_RTL)" $(BASE_BUILD)/final.gds

base-views: $(BASE_BUILD)/final.odb
	@$(MAKE) --no-print-directory LAYOUT=base BUILD=$(BASE_BUILD) RTL_FILES="$(BASE_RTL)" $(BASE_BUILD)/views/kakapo_ff.lib

$(BUILD)/eco_cone.tcl: $(BUILD)/synth.v scripts/eco_cone.py scripts/netlist.py
	@python3 scripts/eco_cone.py --netlist $(BUILD)/synth.v --top $(BLOCK) \
	    --lef $(foreach flavour,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	          $(foreach sram,fakeram_256x128 fakeram7_64x256 fakeram_256x64,$(PLATFORM_DIR)/lef/$(sram).lef) \
	    --macros fakeram_256x128 fakeram7_64x256 fakeram_256x64 --registers $(ECO_REGISTERS) --out $@

$(STAMPS)/func_eco.sha: $(BASE_BUILD)/final.odb $(BUILD)/eco_cone.tcl $(FLOW_LATE) flow/lib/func_eco.tcl \
                        flow/$(BLOCK)/func_eco.tcl flow/lib/spares.tcl flow/$(BLOCK)/spares.tcl flow/$(BLOCK)/route.tcl FORCE
	$(content_stamp)

$(BUILD)/final.odb: $(STAMPS)/func_eco.sha
	@echo "functional ECO on the release 1.0 layout: $(BLOCK)"
	@ECO_BASE_DB=$(BASE_BUILD)/final.odb ECO_CONE=$(BUILD)/eco_cone.tcl \
	    $(call lay_out,flow/lib/func_eco.tcl,$(BUILD)/10_func_eco.log)
	@grep -E '^(eco|spares): ' $(BUILD)/10_func_eco.log
	@$(STAGE_FIGURES) $(BUILD)/final_timing.rpt

# The sign-off's frozen check lists the base cells that the ECO removed,
# in a table written from the ECO's own list.
.PHONY: frozen-except
frozen-except: $(BUILD)/final.odb scripts/frozen_except.py
	@python3 scripts/frozen_except.py --removed $(BUILD)/func_eco_removed.txt --start $(BASE_BUILD)/final.def \
	    --out signoff/$(BLOCK)_frozen.toml

endif

# The GDS is merged by KLayout from the final DEF and the kit's cell
# layouts. The SRAMs have no layout and stay black boxes.
GDS_LEFS  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach flavour,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
            $(foreach sram,fakeram_256x128 fakeram7_64x256 fakeram_256x64,$(PLATFORM_DIR)/lef/$(sram).lef)
GDS_CELLS = $(foreach flavour,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(BUILD)/final.gds: $(BUILD)/final.odb flow/lib/gds.py
	@echo "GDS: $(BLOCK)"
	@klayout -zz -r flow/lib/gds.py -rd def=$(BUILD)/final.def -rd out=$@ -rd top=$(DESIGN_TOP) \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" \
	    > $(BUILD)/gds.log 2>&1 || { tail -20 $(BUILD)/gds.log; exit 1; }
	@grep '^gds:' $(BUILD)/gds.log

# One session a corner, so that each timing view holds its own corner's
# delays. The slow session also writes the abstract and the hand-off files.
$(BUILD)/views/kakapo_%.lib: $(BUILD)/final.odb flow/lib/views.tcl flow/lib/corners.tcl
	@mkdir -p $(BUILD)/views
	@echo "views at $(shell echo $* | tr a-z A-Z): $(BLOCK)"
	@VIEW_CORNER=$(shell echo $* | tr a-z A-Z) $(call lay_out,flow/lib/views.tcl,$(BUILD)/views/kakapo_$*.log)

$(BUILD)/views/kakapo_ff.lib: $(BUILD)/views/kakapo_tt.lib
$(BUILD)/views/kakapo_tt.lib: $(BUILD)/views/kakapo_ss.lib

# The feed points of the IR run, where the M7 straps meet the assumed M8
# straps, follow the outline, so they are written again with each layout.
power-sources: $(BUILD)/final.odb scripts/power_sources.py
	@python3 scripts/power_sources.py $(BUILD)/final.def signoff/$(BLOCK)_power.toml

# The block's sign-off, then the project's own checks on the same layout.
# The committed hand-off views: abstract, timing views, mean clock arrivals,
# constraints and pin order, copied from the last build. The sign-off's
# rebuilt check holds them to the ones that make builds.
HANDOFF_VIEWS := kakapo.lef kakapo.sdc kakapo_pins.csv \
                 $(foreach corner,ss tt ff,kakapo_$(corner).lib kakapo_$(corner)_arrival.tcl)

# The speed grade 1200 keeps release 1.1's abstract and pin order, which its
# sign-off holds it to, so only its timing views, arrivals and constraints
# are committed, in views/kakapo_1200/.
SHARED_VIEWS := $(if $(filter full,$(LAYOUT)),kakapo.lef kakapo_pins.csv)
OWN_VIEWS    := $(filter-out $(SHARED_VIEWS),$(HANDOFF_VIEWS))

.PHONY: commit-views
commit-views: $(BUILD)/views/kakapo_ff.lib
	@mkdir -p $(COMMITTED_VIEWS)
	@for file in $(OWN_VIEWS); do cp $(BUILD)/views/$$file $(COMMITTED_VIEWS)/$$file; done
	@ls -l $(addprefix $(COMMITTED_VIEWS)/,$(OWN_VIEWS))

# ============================================================================
# Hand-off set
# ============================================================================
# What chip integration takes, in one folder: GDS, abstract, timing views
# and mean clock arrivals at SS, TT and FF, netlist, parasitics for each
# corner, constraints for each mode and the pin order. ASAP7 has one set of
# extraction rules, so the three parasitics files hold the same extraction.
HANDOFF_DIR   ?= build/handoff
HANDOFF_MODES := func shift
HANDOFF_SDC   := $(foreach mode,$(HANDOFF_MODES),$(BUILD)/handoff_sdc/kakapo_$(mode).sdc)

$(BUILD)/handoff_sdc/kakapo_%.sdc: $(BUILD)/final.odb flow/lib/handoff_sdc.tcl constraints/$(BLOCK)_%.sdc
	@echo "hand-off constraints, mode $*: $(BLOCK)"
	@HANDOFF_MODE=$* $(call lay_out,flow/lib/handoff_sdc.tcl,$(BUILD)/handoff_sdc_$*.log)

.PHONY: handoff
handoff: $(BUILD)/final.gds $(BUILD)/views/kakapo_ff.lib $(HANDOFF_SDC)
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)
	@cp $(BUILD)/final.gds $(HANDOFF_DIR)/kakapo.gds
	@cp $(BUILD)/views/kakapo.v $(HANDOFF_DIR)/kakapo.v
	@for file in kakapo.lef kakapo_pins.csv $(foreach corner,ss tt ff,kakapo_$(corner).lib kakapo_$(corner)_arrival.tcl); do \
	    cp $(BUILD)/views/$$file $(HANDOFF_DIR)/$$file; \
	done
	@for corner in ss tt ff; do cp $(BUILD)/final.spef $(HANDOFF_DIR)/kakapo_$$corner.spef; done
	@cp $(HANDOFF_SDC) $(HANDOFF_DIR)/
	@ls -l $(HANDOFF_DIR)

# Every level from a clean checkout: the base layout, the ECO and the
# block's sign-off, then the stack's layout from the block's views and its
# sign-off, then the project's own checks and the release figures. A level
# that fails does not stop the others; the target fails at the end if any
# step did.
.PHONY: signoff-block
signoff: $(BUILD)/final.gds $(BUILD)/views/kakapo_ff.lib power-sources
	@status=0; \
	$(MAKE) --no-print-directory signoff-block || status=1; \
	$(MAKE) --no-print-directory stack-gds stack-power-sources || status=1; \
	$(MAKE) --no-print-directory stack-signoff || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory release-figures || status=1; \
	exit $$status

# SIGNOFF_FLAGS=--record writes a run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff-block: $(BUILD)/final.gds $(BUILD)/views/kakapo_ff.lib power-sources
	signoff run signoff/$(BLOCK).toml --out build/signoff_$(BLOCK) $(SIGNOFF_FLAGS)

# The drawn picture is reduced to a palette to keep the committed file small.
$(PICTURE): $(BUILD)/final.odb flow/lib/picture.tcl
	@$(call draw,$(BUILD)/final.def,$(BUILD)/layout_routed_full.png)
	@pngquant --quality=40-80 --speed 1 --force --output $@ $(BUILD)/layout_routed_full.png

# The floorplan and scan plan, held on the stitched placement unless
# CHECK_DB names another database or DEF.
CHECK_DB ?= $(BUILD)/3_scan_chains.odb

check-floorplan: $(BUILD)/3_scan_chains.odb
	@CHECK_DB=$(CHECK_DB) $(call check_layout,scripts/check_floorplan.tcl,$(BUILD)/check_floorplan.log)

# ============================================================================
# Continuous integration
# ============================================================================

.PHONY: place-ci ci

# The landing checks, one verdict line each.
ci:
	@bash scripts/ci_steps.sh

# Synthesis through scan stitching, then the constraints, macros and
# supplies of the stitched placement.
place-ci: $(BUILD)/3_scan_chains.odb
	@CHECK_DB=$(BUILD)/3_scan_chains.odb $(call check_layout,scripts/check_place.tcl,$(BUILD)/check_place.log)

# The netlist of the last stage in CI against the RTL. EQUIV_STAGE=4_place
# takes the detailed placement instead.
EQUIV_STAGE ?= 3_scan_chains

equivalence: $(BUILD)/$(EQUIV_STAGE).odb
	@$(call equivalence_check,$(BUILD)/$(EQUIV_STAGE).odb,$(RTL_FILES))

clean-layout:
	rm -rf $(BUILD)

# ============================================================================
# Netlist and layout checks
# ============================================================================
# Each check prints a PASS or FAIL line for every item it judges and fails on
# any FAIL or on anything it cannot read or run. SCAN_NETLIST, XPROP_NETLIST,
# POWER_NETLIST, LAYOUT_DB, VIEWS_DIR and STACK_BUILD hold other inputs to the
# same checks.

include tools/checks.mk

OWN_CHECKS := check-scan check-xprop check-four-state check-clock-tree check-layout-figures \
              check-idle-power check-idle-watch check-views check-stack-flat check-stack-ir \
              check-stack-scan check-clock-slew

.PHONY: checks $(OWN_CHECKS)

CHECKS_DIR    := $(BUILD)/checks
CHECK_CORNERS := SS TT FF
CELL_MODELS   := $(CHECKS_DIR)/cells/cells.v
SIM_MODELS    := $(CELL_MODELS) $(wildcard sim/*.sv)
CORE_PERIOD   := $(shell python3 -c 'import json; print(json.load(open("designs/$(BLOCK).json"))["clocks"][0]["period_ns"])' 2>/dev/null)

SCAN_NETLIST  ?= $(BUILD)/final.v
# The ECO changes no scan chain, so release 1.1 keeps the chain record that
# the base layout's stitching wrote.
SCAN_RECORD   ?= $(if $(filter base full,$(LAYOUT)),$(BUILD),$(BASE_BUILD))/scan_chains.txt
XPROP_NETLIST ?= $(BUILD)/final.v
POWER_NETLIST ?= $(BUILD)/final.v
LAYOUT_DB     ?= $(BUILD)/final.odb
VIEWS_DIR     ?= $(BUILD)/views
STACK_BUILD   ?= build/$(BLOCK)_stack
VIEW_SLEW     ?= 10
VIEW_LOAD     ?= 23.04
# The late cell-delay derate of the constraints, which the level above puts
# on the views' delay arcs (Kakapo-LDPC specification, "Timing").
VIEW_DERATE   ?= 1.05

checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	    echo "== $$check"; \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks: all passed"

$(CELL_MODELS): scripts/cell_models.sh $(wildcard sim/*.sv)
	@scripts/cell_models.sh $(CHECKS_DIR)/cells

# Scan shift through every chain, with the chains traced in the netlist and
# a pattern longer than twice the longest chain.
check-scan: $(CELL_MODELS)
	@rm -f $(CHECKS_DIR)/scan_chains.json
	@python3 scripts/scan_trace.py --netlist $(SCAN_NETLIST) --models $(SIM_MODELS) \
	    --record $(SCAN_RECORD) --out $(CHECKS_DIR)/scan_chains.json; traced=$$?; \
	cycles=$$(python3 -c 'import json, sys; print(2 * max(c["length"] for c in json.load(open(sys.argv[1]))) + 100)' \
	    $(CHECKS_DIR)/scan_chains.json) || { echo "FAIL scan: no chain traced"; exit 1; }; \
	( $(call simulate,scan_flush_tb,$(SIM_MODELS) $(SCAN_NETLIST) tests/scan/scan_flush_tb.sv,+cycles=$$cycles,$(CHECKS_DIR)/scan_flush.log) ) \
	    || { echo "FAIL scan: simulation failed"; exit 1; }; \
	python3 scripts/scan_flush.py --chains $(CHECKS_DIR)/scan_chains.json --log $(CHECKS_DIR)/scan_flush.log \
	    && exit $$traced

XPROP_ITEMS := ch_ready dec_valid dec_last ring_out_valid $(foreach chain,$(shell seq 0 15),scan_out[$(chain)]) \
               "ch_ready after enable"

# Unknown control outputs after both resets, on the RTL and on the netlist.
check-xprop: $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	( $(call simulate,xprop_tb,$(wildcard sim/*.sv) $(RTL_FILES) tb/xprop_tb.sv,,$(CHECKS_DIR)/xprop_rtl.log) ) || status=1; \
	python3 scripts/sim_verdict.py --log $(CHECKS_DIR)/xprop_rtl.log --label rtl --done "XPROP DONE" \
	    --items $(XPROP_ITEMS) || status=1; \
	( $(call simulate,xprop_tb,$(SIM_MODELS) $(XPROP_NETLIST) tb/xprop_tb.sv,,$(CHECKS_DIR)/xprop_netlist.log) ) || status=1; \
	python3 scripts/sim_verdict.py --log $(CHECKS_DIR)/xprop_netlist.log --label netlist --done "XPROP DONE" \
	    --items $(XPROP_ITEMS) || status=1; \
	exit $$status

# Insertion delay and skew of both clocks, one session a corner.
check-clock-tree:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
	    ( CHECK_CORNER=$$corner $(call layout_session,scripts/check_clock_tree.tcl,$(CHECKS_DIR)/clock_tree_$$corner.log) ) \
	        || status=1; \
	done; \
	exit $$status

check-layout-figures:
	@mkdir -p $(CHECKS_DIR)
	@LAYOUT_DB=$(LAYOUT_DB) $(call layout_session,scripts/check_layout_figures.tcl,$(CHECKS_DIR)/layout_figures.log)

# Idle against full-load standard-cell power, from the testbench's idle and
# workload runs on the netlist. The idle dump is large and is removed once read.
check-idle-power: $(CELL_MODELS)
	@mkdir -p $(CHECKS_DIR)
	@$(call bench_vcd,$(SIM_MODELS) $(POWER_NETLIST) tb/kakapo_tb.sv,+test=idle +period_ns=$(CORE_PERIOD),$(CHECKS_DIR)/power_idle.log,$(CHECKS_DIR)/power_idle.vcd)
	@$(call bench_saif,$(SIM_MODELS) $(POWER_NETLIST) tb/kakapo_tb.sv,+test=workload +period_ns=$(CORE_PERIOD),$(CHECKS_DIR)/power_workload.log,$(CHECKS_DIR)/power_workload.saif)
	@span=$$(python3 scripts/idle_power.py --window $(CHECKS_DIR)/power_idle.log) || { echo "$$span"; exit 1; }; \
	( POWER_ACTIVITY=$(CHECKS_DIR)/power_idle.vcd POWER_WINDOW=idle POWER_SPAN_NS=$$span \
	  POWER_FIGURES=$(CHECKS_DIR)/power_idle.txt \
	  $(call layout_session,scripts/check_power_window.tcl,$(CHECKS_DIR)/power_idle_session.log) ) || exit 1; \
	rm -f $(CHECKS_DIR)/power_idle.vcd; \
	( POWER_ACTIVITY=$(CHECKS_DIR)/power_workload.saif POWER_WINDOW=workload \
	  POWER_FIGURES=$(CHECKS_DIR)/power_workload.txt \
	  $(call layout_session,scripts/check_power_window.tcl,$(CHECKS_DIR)/power_workload_session.log) ) || exit 1; \
	python3 scripts/idle_power.py --logs $(CHECKS_DIR)/power_idle.log $(CHECKS_DIR)/power_workload.log \
	    --idle $(CHECKS_DIR)/power_idle.txt --load $(CHECKS_DIR)/power_workload.txt \
	    $(if $(LOAD_POWER_LIMIT),--load-limit $(LOAD_POWER_LIMIT))

# Setup, hold, insertion and skew of the built tree in both modes, before
# routing; CHECK_STAGE names another stage's database.
.PHONY: check-tree-modes
check-tree-modes:
	@status=0; \
	for mode in func shift; do \
	    ( CHECK_MODE=$$mode $(call layout_session,scripts/check_tree_modes.tcl,$(BUILD)/tree_modes_$$mode.log) ) \
	        || status=1; \
	done; \
	exit $$status

# Standard-cell power of the workload split by kind, unit and register
# group, with each clock gate's duty, from the activity that
# check-idle-power writes. A figure of the run record, not a check.
.PHONY: power-split
power-split:
	@POWER_ACTIVITY=$(CHECKS_DIR)/power_workload.saif POWER_SPLIT=$(CHECKS_DIR)/power_split.txt \
	    $(call layout_session,scripts/power_split.tcl,$(CHECKS_DIR)/power_split.log)
	@cat $(CHECKS_DIR)/power_split.txt

# SRAM and clock gate enables of every copy that holds no word, in the RTL.
# The idle watch binds into the SRAM and clock gate models, which a sign-off
# bench may not do, so the benches compile it only here. The block runs from
# a random two-state start, as in the sign-off's simulations. IDLE_STACK_RTL and
# IDLE_BLOCK_RTL can name another RTL, and IDLE_PLUSARGS more plusargs.
IDLE_STACK_RTL   ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(STACK).json"))["files"]))' 2>/dev/null)
IDLE_BLOCK_RTL   ?= $(RTL_FILES)
IDLE_BLOCK_BENCH := tb/clock_reset.sv tb/ring_host.sv tb/chan_source.sv tb/dec_sink.sv tb/dec_checker.sv \
                    tb/port_protocol.sv tb/kakapo_tb.sv
IDLE_STACK_TESTS := test_mode workload
IDLE_BLOCK_TESTS := idle workload
IDLE_PLUSARGS    ?=

idle_verdict = if grep -q '^BENCH PASS$$' $(1) && ! grep -q 'BENCH FAIL' $(1) && grep -q '^idle watch: 0 errors' $(1); \
               then echo "PASS $(2): $$(grep '^idle watch:' $(1))"; \
               else echo "FAIL $(2): $$(grep -m 3 -E 'idle watch|BENCH FAIL' $(1) | tr '\n' ' ')"; false; fi

# A grade whose RTL has leaf clock gates also runs the leaf gate watch, in
# these runs and in the four-state runs, and each run needs its line.
LEAF_WATCH := $(if $(filter rtl/kakapo_1200/leaf_gate.sv,$(RTL_FILES)),tests/power/leaf_gate_watch.sv)

leaf_verdict = if grep -q '^leaf gate watch: 0 errors' $(1); \
               then echo "PASS $(2): $$(grep -m 1 '^leaf gate watch:' $(1))"; \
               else echo "FAIL $(2): $$(grep -m 1 '^leaf gate watch:' $(1) || echo 'no leaf gate watch line')"; false; fi

check-idle-watch:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for test in $(IDLE_STACK_TESTS); do \
	    log=$(CHECKS_DIR)/idle_watch_stack_$$test.log; \
	    ( $(call simulate,kakapo_stack_tb,+define+IDLE_WATCH $(IDLE_STACK_RTL) $(wildcard sim/*.sv) tb/idle_watch.sv \
	      $(LEAF_WATCH) tb/kakapo_stack_tb.sv,+test=$$test +period_ns=$(CORE_PERIOD) $(IDLE_PLUSARGS),$$log) ) > /dev/null; \
	    $(call idle_verdict,$$log,stack test=$$test) || status=1; \
	    $(if $(LEAF_WATCH),$(call leaf_verdict,$$log,stack test=$$test leaf gates) || status=1;) \
	done; \
	for test in $(IDLE_BLOCK_TESTS); do \
	    log=$(CHECKS_DIR)/idle_watch_block_$$test.log; \
	    ( $(call simulate_random,kakapo_tb,$(DESIGN_TOP),+define+IDLE_WATCH $(IDLE_BLOCK_RTL) $(wildcard sim/*.sv) \
	      tb/idle_watch.sv $(LEAF_WATCH) $(IDLE_BLOCK_BENCH),+test=$$test +period_ns=$(CORE_PERIOD) $(IDLE_PLUSARGS),$$log) ) \
	      > /dev/null; \
	    $(call idle_verdict,$$log,block test=$$test) || status=1; \
	    $(if $(LEAF_WATCH),$(call leaf_verdict,$$log,block test=$$test leaf gates) || status=1;) \
	done; \
	exit $$status

.PHONY: check-four-state

# Every test of the block's testbench, its two-copy chain bench and the
# stack's testbench on the RTL in four states, so that a flop which no reset
# or write reaches stays unknown. The benches fail on a control output that
# is unknown after its reset. Each run gets the core period and the time
# that the sign-off gives its bench. FOUR_STATE_RTL_DIR can name another RTL
# folder, and FOUR_STATE_BLOCK_RTL, FOUR_STATE_CHAIN_RTL and
# FOUR_STATE_STACK_RTL other file lists.
design_field = $(shell python3 -c 'import json, sys; from functools import reduce; \
               value = reduce(lambda node, key: node[key], sys.argv[2:], json.load(open(sys.argv[1]))); \
               print(" ".join(value) if isinstance(value, list) else value)' designs/$(1).json $(2) 2>/dev/null)

FOUR_STATE_DIR       ?= $(CHECKS_DIR)/four_state
FOUR_STATE_RTL_DIR   ?= rtl
FOUR_STATE_BLOCK_RTL ?= $(patsubst rtl/%,$(FOUR_STATE_RTL_DIR)/%,$(call design_field,$(BLOCK),files))
FOUR_STATE_STACK_RTL ?= $(patsubst rtl/%,$(FOUR_STATE_RTL_DIR)/%,$(call design_field,$(STACK),files))

FOUR_STATE_BLOCK_TOP     := $(call design_field,$(BLOCK),bench top)
FOUR_STATE_BLOCK_SECONDS := $(call design_field,$(BLOCK),bench seconds)
FOUR_STATE_BLOCK_BENCH   := $(call design_field,$(BLOCK),bench files)
FOUR_STATE_BLOCK_TESTS   := $(patsubst +test=%,%,$(call design_field,$(BLOCK),bench plusargs))
# The two-copy chain bench is an extra bench of the block's sign-off
# configuration, and gets the block bench's time.
extra_bench_field = $(shell python3 -c 'import sys, tomllib; \
                    bench = [b for b in tomllib.load(open(sys.argv[1], "rb"))["extra_bench"] if b["top"] == sys.argv[2]]; \
                    print(" ".join(bench[0][sys.argv[3]]) if len(bench) == 1 else "")' signoff/$(1).toml $(2) $(3) 2>/dev/null)

FOUR_STATE_CHAIN_RTL     ?= $(FOUR_STATE_BLOCK_RTL)
FOUR_STATE_CHAIN_TOP     := kakapo_chain_tb
FOUR_STATE_CHAIN_SECONDS := $(FOUR_STATE_BLOCK_SECONDS)
FOUR_STATE_CHAIN_BENCH   := $(call extra_bench_field,$(BLOCK),kakapo_chain_tb,files)
FOUR_STATE_CHAIN_TESTS   := $(patsubst +test=%,%,$(call extra_bench_field,$(BLOCK),kakapo_chain_tb,plusargs))
FOUR_STATE_STACK_TOP     := $(call design_field,$(STACK),bench top)
FOUR_STATE_STACK_SECONDS := $(call design_field,$(STACK),bench seconds)
FOUR_STATE_STACK_BENCH   := $(call design_field,$(STACK),bench files)
FOUR_STATE_STACK_TESTS   := $(patsubst +test=%,%,$(call design_field,$(STACK),bench plusargs))

# $(call four_state_verdict,STATUS,LOG,ITEM,SECONDS)
four_state_verdict = \
    if [ $(1) -eq 0 ] && grep -q '^BENCH PASS$$' $(2) && ! grep -q -E '^ERROR|BENCH FAIL' $(2); then \
        echo "PASS $(3): $$(sed -n '/^test .* errors at/{s/^test [^:]*: //p;q;}' $(2) | grep . || echo 'BENCH PASS'), $(4) s"; \
    elif [ $(1) -eq 124 ]; then \
        echo "FAIL $(3): no verdict after $(4) s, see $(2)"; false; \
    else \
        summary=$$(sed -n -e 's/^test [^:]*: \(.* errors at .*\)/\1, /p' \
                          -e 's/^BENCH FAIL: \([0-9]* errors\) in .*/\1, /p' $(2) | head -n 1); \
        first=$$(grep -m 1 -E '^ERROR|^BENCH FAIL: ' $(2) || tail -n 1 $(2)); \
        echo "FAIL $(3): $${summary}first $$first (exit status $(1), $(4) s)"; false; \
    fi

# $(call four_state_runs,LABEL,SET): every test of one set of the variables above
four_state_runs = \
    if [ -z "$(FOUR_STATE_$(2)_TOP)" ] || [ -z "$(FOUR_STATE_$(2)_SECONDS)" ] || [ -z "$(FOUR_STATE_$(2)_RTL)" ] || \
       [ -z "$(FOUR_STATE_$(2)_BENCH)" ] || [ -z "$(FOUR_STATE_$(2)_TESTS)" ]; then \
        echo "FAIL $(1): no top, time limit, RTL, bench files or tests"; status=1; \
    fi; \
    for test in $(FOUR_STATE_$(2)_TESTS); do \
        log=$(FOUR_STATE_DIR)/$(1)_$$test.log; \
        start=$$(date +%s); \
        $(call simulate_within,$(FOUR_STATE_$(2)_SECONDS),$(FOUR_STATE_$(2)_TOP),$(FOUR_STATE_$(2)_RTL) \
            $(LEAF_WATCH) $(FOUR_STATE_$(2)_BENCH),+test=$$test +period_ns=$(CORE_PERIOD),$$log); \
        ran=$$?; \
        $(call four_state_verdict,$$ran,$$log,$(1) test=$$test,$$(($$(date +%s) - start))) || status=1; \
        $(if $(LEAF_WATCH),$(call leaf_verdict,$$log,$(1) test=$$test leaf gates) || status=1;) \
    done

check-four-state:
	@mkdir -p $(FOUR_STATE_DIR)
	@rm -f $(FOUR_STATE_DIR)/*.log
	@status=0; \
	$(call four_state_runs,block,BLOCK); \
	$(call four_state_runs,chain,CHAIN); \
	$(call four_state_runs,stack,STACK); \
	exit $$status

# Boundary arcs of each timing view against the routed block at its corner.
check-views:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
	    name=$$(echo $$corner | tr A-Z a-z); \
	    python3 scripts/check_views.py --lib $(VIEWS_DIR)/kakapo_$$name.lib --corner $$corner \
	        --plan $(CHECKS_DIR)/views_$${name}_arcs.txt || { status=1; continue; }; \
	    rm -f $(CHECKS_DIR)/views_$${name}_block.txt; \
	    ( CHECK_CORNER=$$corner VIEW_PLAN=$(CHECKS_DIR)/views_$${name}_arcs.txt \
	      VIEW_FIGURES=$(CHECKS_DIR)/views_$${name}_block.txt VIEW_SLEW=$(VIEW_SLEW) VIEW_LOAD=$(VIEW_LOAD) \
	      $(call layout_session,scripts/check_views.tcl,$(CHECKS_DIR)/views_$$name.log) ) || { status=1; continue; }; \
	    python3 scripts/check_views.py --lib $(VIEWS_DIR)/kakapo_$$name.lib --corner $$corner \
	        --figures $(CHECKS_DIR)/views_$${name}_block.txt --slew $(VIEW_SLEW) --load $(VIEW_LOAD) \
	        --delay-derate $(VIEW_DERATE) || status=1; \
	done; \
	exit $$status

# Flat timing of the routed stack against timing from the block's views,
# one pair of sessions a corner. The view session runs first, because it
# writes the names of the stack's boundary nets.
STACK_INPUTS = $(STACK_BUILD)/final.v $(STACK_BUILD)/final.spef $(BUILD)/final.v $(BUILD)/final.spef \
               $(foreach corner,ss tt ff,$(VIEWS_DIR)/kakapo_$(corner).lib $(VIEWS_DIR)/kakapo_$(corner)_arrival.tcl)

check-stack-flat:
	@python3 scripts/check_stack_flat.py --inputs $(STACK_INPUTS)
	@mkdir -p $(STACK_BUILD)/checks
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
	  for sdc in func shift; do \
	    name=$$(echo $$corner | tr A-Z a-z)_$$sdc; \
	    rm -f $(STACK_BUILD)/checks/stack_*_$$name.txt; \
	    for mode in liberty flat; do \
	        ( CHECK_CORNER=$$corner STACK_MODE=$$mode STACK_SDC_MODE=$$sdc STACK_DIR=$(STACK_BUILD) \
	          STACK_NETS=$(STACK_BUILD)/checks/stack_nets_$$name.txt CROSSING_MAX_DELAY=$(CROSSING_MAX_DELAY) \
	          STACK_FIGURES=$(STACK_BUILD)/checks/stack_$${mode}_$$name.txt \
	          $(call layout_session,scripts/stack_timing.tcl,$(STACK_BUILD)/checks/stack_$${mode}_$$name.log) ) \
	            || status=1; \
	    done; \
	    python3 scripts/check_stack_flat.py --corner "$$corner $$sdc" --flat $(STACK_BUILD)/checks/stack_flat_$$name.txt \
	        --liberty $(STACK_BUILD)/checks/stack_liberty_$$name.txt || status=1; \
	  done; \
	done; \
	exit $$status

# The stack's share of the static drop, from the assumed bumps to the
# copies' M7 pins, with each copy at the power of the block's own sign-off
# run. It stands in for the sign-off's ir at the stack, whose solver draws
# each copy's current from the middle of its M7 pins.
BLOCK_REPORT ?= build/signoff_$(BLOCK)/report.json
check-stack-ir:
	@python3 scripts/check_stack_flat.py --inputs $(STACK_BUILD)/final.def signoff/$(STACK)_power.toml $(BLOCK_REPORT)
	@python3 scripts/stack_ir.py --def $(STACK_BUILD)/final.def --sources signoff/$(STACK)_power.toml \
	    --power-mw $$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(BLOCK_REPORT))

# Scan shift through every chain of the routed stack, from scan_in through
# the eight copies to scan_out, each copy simulated from the block's routed
# netlist. The expected shift count of a chain is the sum of the copies'
# chain lengths, traced in the block, and the scan flops that the stack puts
# between copies, traced in the stack. The hops between copies are timed by
# the stack's shift constraints, so the cells run without delays. Of the
# block's own trace only the chains and their record are judged here.
# stack-scan-cut runs the same check on a scratch copy of the stack's
# netlist with one hop cut (open) or bypassing one copy (bypass), and must
# fail.
STACK_SCAN_DIR       ?= $(STACK_BUILD)/checks/stack_scan
STACK_SCAN_NETLIST   ?= $(STACK_BUILD)/final.v
STACK_SCAN_BLOCK     ?= $(BUILD)/final.v
STACK_SCAN_MODELS    := $(SIM_MODELS)
STACK_SCAN_PATTERN   := 256
STACK_SCAN_CUT_COPY  ?= 4
STACK_SCAN_CUT_CHAIN ?= 5
STACK_SCAN_CUT_MODE  ?= open
STACK_SCAN_CUT_DIR   := $(STACK_SCAN_DIR)/cut_u_dec$(STACK_SCAN_CUT_COPY)_$(STACK_SCAN_CUT_CHAIN)_$(STACK_SCAN_CUT_MODE)

.PHONY: check-stack-scan stack-scan-cut

# $(call stack_scan,NETLIST,DIR)
define stack_scan
	@rm -f $(2)/block_chains.json $(2)/stack_chains.json $(2)/shift.log
	@mkdir -p $(2)
	@status=0; \
	python3 scripts/scan_trace.py --netlist $(STACK_SCAN_BLOCK) --models $(STACK_SCAN_MODELS) \
	    --record $(SCAN_RECORD) --out $(2)/block_chains.json > $(2)/block_trace.log; \
	python3 scripts/stack_scan.py trace --netlist $(1) --block-netlist $(STACK_SCAN_BLOCK) \
	    --block-chains $(2)/block_chains.json --block-log $(2)/block_trace.log --models $(STACK_SCAN_MODELS) \
	    --out $(2)/stack_chains.json || status=1; \
	cycles=$$(python3 -c 'import json, sys; print(max(c["length"] for c in json.load(open(sys.argv[1]))) + int(sys.argv[2]) + 100)' \
	    $(2)/stack_chains.json $(STACK_SCAN_PATTERN)) || { echo "FAIL stack scan: no chain traced"; exit 1; }; \
	start=$$(date +%s); \
	( $(call simulate,stack_scan_tb,$(STACK_SCAN_MODELS) $(STACK_SCAN_BLOCK) $(1) \
	  tests/scan/stack_scan_tb.sv,+cycles=$$cycles +pattern=$(STACK_SCAN_PATTERN),$(2)/shift.log) ) \
	    || { echo "FAIL stack scan: simulation failed"; exit 1; }; \
	echo "simulation: $$cycles cycles in $$(( $$(date +%s) - start )) s"; \
	python3 scripts/stack_scan.py verdict --chains $(2)/stack_chains.json --log $(2)/shift.log \
	    --pattern $(STACK_SCAN_PATTERN) || status=1; \
	exit $$status
endef

check-stack-scan: $(CELL_MODELS)
	$(call stack_scan,$(STACK_SCAN_NETLIST),$(STACK_SCAN_DIR))

stack-scan-cut: $(CELL_MODELS)
	@mkdir -p $(STACK_SCAN_CUT_DIR)
	@python3 scripts/stack_scan.py cut --netlist $(STACK_SCAN_NETLIST) --copy $(STACK_SCAN_CUT_COPY) \
	    --chain $(STACK_SCAN_CUT_CHAIN) --mode $(STACK_SCAN_CUT_MODE) --out $(STACK_SCAN_CUT_DIR)/final.v
	$(call stack_scan,$(STACK_SCAN_CUT_DIR)/final.v,$(STACK_SCAN_CUT_DIR))

# Clock-path transition at every pin of both trees, one session for each
# corner and mode, judged where the mode's constraints set a limit and
# measured everywhere. CHECK_SDC names the constraints read, % standing for
# the mode.
CHECK_SDC        ?= constraints/$(BLOCK)_%.sdc
CLOCK_SLEW_MODES := func shift

check-clock-slew:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
	  for mode in $(CLOCK_SLEW_MODES); do \
	    log=$(CHECKS_DIR)/clock_slew_$${corner}_$$mode.log; \
	    ( CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_SDC=$(subst %,$$mode,$(CHECK_SDC)) \
	      $(call layout_session,scripts/check_clock_slew.tcl,$$log) ) || status=1; \
	    grep '^INFO ' $$log; \
	  done; \
	done; \
	exit $$status

# ============================================================================
# Release figures
# ============================================================================
# The worst path of each kind at each level, and the hand-off views against
# release 1.0's, for the release notes. They report and do not judge: only
# a session or file that can't be read fails them.

# One session for each level, corner and mode, one after another. Setup is
# judged at SS and hold at FF. The tables of both modes are joined into one
# file for each level and corner (build/path_kinds/block_ss.txt and so on).
RELEASE_DIR       ?= build/release
PATH_KINDS_DIR    ?= $(RELEASE_DIR)/path_kinds
PATH_KINDS_LEVELS := block stack
PATH_KINDS_CHECKS := SS:setup FF:hold
PATH_KINDS_MODES  := func shift

.PHONY: path-kinds path-kinds-block path-kinds-stack

path-kinds-block: PATH_KINDS_LEVELS := block
path-kinds-stack: PATH_KINDS_LEVELS := stack

path-kinds path-kinds-block path-kinds-stack:
	@mkdir -p $(PATH_KINDS_DIR)
	@status=0; \
	for level in $(PATH_KINDS_LEVELS); do \
	  for scene in $(PATH_KINDS_CHECKS); do \
	    corner=$${scene%:*}; check=$${scene#*:}; \
	    table=$(PATH_KINDS_DIR)/$${level}_$$(echo $$corner | tr A-Z a-z).txt; \
	    rm -f $$table; \
	    for mode in $(PATH_KINDS_MODES); do \
	        part=$(PATH_KINDS_DIR)/$${level}_$${corner}_$$mode; \
	        rm -f $$part.txt; \
	        ( PATH_LEVEL=$$level PATH_CORNER=$$corner PATH_CHECK=$$check PATH_MODE=$$mode \
	          PATH_TABLE=$$part.txt STACK_DIR=$(STACK_BUILD) \
	          $(call layout_session,scripts/path_kinds.tcl,$$part.log) ) || status=1; \
	        if [ -s $$part.txt ]; then cat $$part.txt >> $$table; echo >> $$table; \
	        else echo "# $$level $$corner $$check $$mode: no table, see $$part.log" >> $$table; status=1; fi; \
	    done; \
	  done; \
	done; \
	exit $$status

# The views of this build against the base layout's, built by the same
# flow. Differences are listed and exit 1, which is a result here; a file,
# pin or arc that is missing or unreadable exits 2 and fails.
VIEWS_BASE ?= $(BASE_BUILD)/views
COMPARE_VIEWS_NEEDS := $(if $(filter full,$(LAYOUT)),,base-views)

.PHONY: compare-views release-figures path-kinds-base

# The same kinds on release 1.0's base layout, to show what the ECO moved.
path-kinds-base:
	@$(MAKE) --no-print-directory path-kinds-block LAYOUT=base BUILD=$(BASE_BUILD) PATH_KINDS_DIR=$(RELEASE_DIR)/path_kinds_base

compare-views: $(COMPARE_VIEWS_NEEDS) $(BUILD)/views/kakapo_ff.lib
	@mkdir -p $(RELEASE_DIR)
	@python3 scripts/compare_views.py $(VIEWS_BASE) $(VIEWS_DIR) > $(RELEASE_DIR)/compare_views.txt; \
	status=$$?; cat $(RELEASE_DIR)/compare_views.txt; [ $$status -le 1 ]

release-figures: compare-views path-kinds $(if $(filter full,$(LAYOUT)),,path-kinds-base)

# ============================================================================
# Stack of eight copies
# ============================================================================
# The stack's stages run from STACK_BUILD and take the block's views from
# build/kakapo/views. Each stage restarts from the database of the one
# before it. The block's views and GDS are hashed into the stamps but are
# no prerequisites, so that a stack target never starts the block's flow.

.PHONY: stack-synth stack-floorplan stack-place stack-clock stack-route stack-finish stack-gds \
        stack-power-sources stack-signoff stack-early stack-port-stage

STACK_STAMPS := $(STACK_BUILD)/stamps
STACK_VIEWS  := $(BUILD)/views
STACK_COPY   := $(STACK_VIEWS)/kakapo.lef $(foreach corner,ss tt ff,$(STACK_VIEWS)/kakapo_$(corner).lib \
                $(STACK_VIEWS)/kakapo_$(corner)_arrival.tcl) $(BUILD)/final.gds
STACK_COMMON := flow/lib/common.tcl flow/lib/stack_common.tcl flow/$(STACK)/setup.tcl \
                constraints/$(STACK)_func.sdc constraints/$(STACK)_copies.tcl
STACK_LATE   := $(STACK_COMMON) flow/$(STACK)/route.tcl

define stack_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(STACK_COPY) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

stack-synth:     $(STACK_BUILD)/synth.v
stack-floorplan: $(STACK_BUILD)/1_floorplan.odb
stack-place:     $(STACK_BUILD)/2_place.odb
stack-clock:     $(STACK_BUILD)/3_clock.odb
stack-route:     $(STACK_BUILD)/4_route.odb
stack-finish:    $(STACK_BUILD)/final.odb
stack-gds:       $(STACK_BUILD)/final.gds

$(STACK_STAMPS)/synth.sha: rtl/kakapo_stack.sv constraints/$(STACK)_func.sdc constraints/$(STACK)_copies.tcl \
                          tools/stack.mk FORCE
	$(stack_stamp)

$(STACK_BUILD)/synth.v: $(STACK_STAMPS)/synth.sha
	@echo "synthesis: $(STACK)"
	@$(call synthesize_stack,$(STACK_BUILD),constraints/$(STACK)_func.sdc,$(STACK_VIEWS)/kakapo_ss.lib,rtl/kakapo_stack.sv)
	@grep -c '^ *kakapo u_dec' $@ | sed 's/^/copies in the netlist: /'

$(STACK_STAMPS)/floorplan.sha: $(STACK_BUILD)/synth.v $(STACK_COMMON) flow/lib/stack_floorplan.tcl \
                               flow/$(STACK)/floorplan.tcl flow/$(STACK)/pdn.tcl $(STACK_PIN_ORDER) FORCE
	$(stack_stamp)

$(STACK_BUILD)/1_floorplan.odb: $(STACK_STAMPS)/floorplan.sha
	@echo "floorplan: $(STACK)"
	@$(call stack_lay_out,flow/lib/stack_floorplan.tcl,$(STACK_BUILD)/1_floorplan.log)
	@cat $(STACK_BUILD)/floorplan.txt

$(STACK_STAMPS)/place.sha: $(STACK_BUILD)/1_floorplan.odb $(STACK_LATE) flow/lib/stack_place.tcl \
                           flow/lib/stack_spine.tcl flow/$(STACK)/buffers.tcl FORCE
	$(stack_stamp)

$(STACK_BUILD)/2_place.odb: $(STACK_STAMPS)/place.sha
	@echo "port buffers: $(STACK)"
	@$(call stack_lay_out,flow/lib/stack_place.tcl,$(STACK_BUILD)/2_place.log)
	@$(STAGE_FIGURES) $(STACK_BUILD)/place_timing.rpt

$(STACK_STAMPS)/clock.sha: $(STACK_BUILD)/2_place.odb $(STACK_LATE) flow/lib/stack_clock.tcl \
                           flow/lib/stack_spine.tcl flow/$(STACK)/clock.tcl FORCE
	$(stack_stamp)

$(STACK_BUILD)/3_clock.odb: $(STACK_STAMPS)/clock.sha
	@echo "clock spine: $(STACK)"
	@$(call stack_lay_out,flow/lib/stack_clock.tcl,$(STACK_BUILD)/3_clock.log)
	@$(STAGE_FIGURES) $(STACK_BUILD)/clock_timing.rpt

$(STACK_STAMPS)/route.sha: $(STACK_BUILD)/3_clock.odb $(STACK_LATE) flow/lib/stack_route.tcl FORCE
	$(stack_stamp)

$(STACK_BUILD)/4_route.odb: $(STACK_STAMPS)/route.sha
	@echo "route: $(STACK)"
	@$(call stack_lay_out,flow/lib/stack_route.tcl,$(STACK_BUILD)/4_route.log)
	@$(STAGE_FIGURES) $(STACK_BUILD)/global_route_timing.rpt

$(STACK_STAMPS)/finish.sha: $(STACK_BUILD)/4_route.odb $(STACK_LATE) flow/lib/stack_finish.tcl FORCE
	$(stack_stamp)

$(STACK_BUILD)/final.odb: $(STACK_STAMPS)/finish.sha
	@echo "fill and hand-off files: $(STACK)"
	@$(call stack_lay_out,flow/lib/stack_finish.tcl,$(STACK_BUILD)/5_finish.log)
	@$(STAGE_FIGURES) $(STACK_BUILD)/final_timing.rpt

# The copies' GDS goes in with the kit's cell layouts, so each copy is drawn
# in full.
STACK_GDS_LEFS  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach flavour,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                  $(STACK_VIEWS)/kakapo.lef
STACK_GDS_CELLS = $(foreach flavour,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
                  $(BUILD)/final.gds

$(STACK_BUILD)/final.gds: $(STACK_BUILD)/final.odb flow/lib/gds.py
	@echo "GDS: $(STACK)"
	@klayout -zz -r flow/lib/gds.py -rd def=$(STACK_BUILD)/final.def -rd out=$@ -rd top=kakapo_stack \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(STACK_GDS_LEFS)" -rd cells="$(STACK_GDS_CELLS)" \
	    > $(STACK_BUILD)/gds.log 2>&1 || { tail -20 $(STACK_BUILD)/gds.log; exit 1; }
	@grep '^gds:' $(STACK_BUILD)/gds.log

# The assumed bumps stand on the M9 straps of the final DEF.
stack-power-sources: $(STACK_BUILD)/final.odb flow/kakapo_stack/bumps.py
	@python3 flow/kakapo_stack/bumps.py $(STACK_BUILD)/final.def signoff/$(STACK)_power.toml

# The slowest stage from each group of stack ports to its copy pins, from
# which the stack's port budgets are derived (Kakapo-LDPC specification,
# "Stack").
stack-port-stage: $(STACK_BUILD)/final.odb scripts/stack_port_stage.tcl
	@$(call stack_lay_out,scripts/stack_port_stage.tcl,$(STACK_BUILD)/port_stage.log)
	@grep '^stage' $(STACK_BUILD)/port_stage.log

# The stack's early sign-off on its synthesized netlist, as CI runs it. In
# a clean checkout the committed views stand in for the block's build,
# which they equal (the block's rebuilt check).
STACK_EARLY_OUT ?= build/signoff_stack_early

stack-early:
	@mkdir -p $(STACK_VIEWS)
	@for file in $(OWN_VIEWS); do test -e $(STACK_VIEWS)/$$file || cp $(COMMITTED_VIEWS)/$$file $(STACK_VIEWS)/$$file; done
	@for file in $(SHARED_VIEWS); do test -e $(STACK_VIEWS)/$$file || cp views/$$file $(STACK_VIEWS)/$$file; done
	@$(MAKE) --no-print-directory $(STACK_BUILD)/synth.v STACK_COPY="$(filter-out $(BUILD)/final.gds,$(STACK_COPY))"
	signoff run signoff/$(STACK).toml --early $(STACK_BUILD)/synth.v -j $(THREADS) --out $(STACK_EARLY_OUT)

stack-signoff: $(STACK_BUILD)/final.gds
	signoff run signoff/$(STACK).toml --out $(STACK_SIGNOFF_OUT) $(SIGNOFF_FLAGS)
