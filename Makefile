# ============================================================================
# Makefile : kakapo build targets
# ============================================================================

include tools/tools.mk
include tools/stack.mk

.PHONY: FORCE

# ============================================================================
# Physical design
# ============================================================================

BLOCK     ?= kakapo
BUILD     ?= build/$(BLOCK)
STAMPS    := $(BUILD)/stamps
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(BLOCK).json"))["files"]))' 2>/dev/null)

FLOW_COMMON := flow/lib/common.tcl flow/$(BLOCK)/setup.tcl constraints/$(BLOCK)_func.sdc

.PHONY: synth floorplan global-place scan-chains place clock-tree picture check-floorplan equivalence clean-layout

synth:        $(BUILD)/synth.v
floorplan:    $(BUILD)/1_floorplan.odb
global-place: $(BUILD)/2_global_place.odb
scan-chains:  $(BUILD)/3_scan_chains.odb
place:        $(BUILD)/4_place.odb
clock-tree:   $(BUILD)/5_clock_tree.odb
picture:      doc/layout_routed.png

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
                         flow/$(BLOCK)/floorplan.tcl flow/$(BLOCK)/pdn.tcl flow/$(BLOCK)/pins.csv FORCE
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

$(BUILD)/final.odb: $(STAMPS)/finish.sha
	@echo "fill and hand-off files: $(BLOCK)"
	@$(call lay_out,flow/lib/finish.tcl,$(BUILD)/9_finish.log)
	@$(STAGE_FIGURES) $(BUILD)/final_timing.rpt

# The GDS is merged by KLayout from the final DEF and the kit's cell
# layouts. The SRAMs have no layout and stay black boxes.
GDS_LEFS  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach flavour,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
            $(foreach sram,fakeram_256x128 fakeram7_64x256 fakeram_256x64,$(PLATFORM_DIR)/lef/$(sram).lef)
GDS_CELLS = $(foreach flavour,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(BUILD)/final.gds: $(BUILD)/final.odb flow/lib/gds.py
	@echo "GDS: $(BLOCK)"
	@klayout -zz -r flow/lib/gds.py -rd def=$(BUILD)/final.def -rd out=$@ -rd top=$(BLOCK) \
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

.PHONY: commit-views
commit-views: $(BUILD)/views/kakapo_ff.lib
	@mkdir -p views
	@for file in $(HANDOFF_VIEWS); do cp $(BUILD)/views/$$file views/$$file; done
	@ls -l $(addprefix views/,$(HANDOFF_VIEWS))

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

$(BUILD)/handoff_sdc/kakapo_%.sdc: $(BUILD)/final.odb flow/lib/handoff_sdc.tcl constraints/kakapo_%.sdc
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

# Every level from a clean checkout: the block's layout and its sign-off,
# then the stack's layout from the block's views and its sign-off, then the
# project's own checks. A level that fails does not stop the others; the
# target fails at the end if any step did.
.PHONY: signoff-block
signoff: $(BUILD)/final.gds $(BUILD)/views/kakapo_ff.lib power-sources
	@status=0; \
	$(MAKE) --no-print-directory signoff-block || status=1; \
	$(MAKE) --no-print-directory stack-gds stack-power-sources || status=1; \
	$(MAKE) --no-print-directory stack-signoff || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

# SIGNOFF_FLAGS=--record writes a run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff-block: $(BUILD)/final.gds $(BUILD)/views/kakapo_ff.lib power-sources
	signoff run signoff/$(BLOCK).toml --out build/signoff_$(BLOCK) $(SIGNOFF_FLAGS)

# The drawn picture is reduced to a palette to keep the committed file small.
doc/layout_routed.png: $(BUILD)/final.odb flow/lib/picture.tcl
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

OWN_CHECKS := check-scan check-xprop check-clock-tree check-layout-figures \
              check-idle-power check-idle-watch check-views check-stack-flat check-stack-ir \
              check-clock-slew

.PHONY: checks $(OWN_CHECKS)

CHECKS_DIR    := $(BUILD)/checks
CHECK_CORNERS := SS TT FF
CELL_MODELS   := $(CHECKS_DIR)/cells/cells.v
SIM_MODELS    := $(CELL_MODELS) $(wildcard sim/*.sv)
CORE_PERIOD   := $(shell python3 -c 'import json; print(json.load(open("designs/$(BLOCK).json"))["clocks"][0]["period_ns"])' 2>/dev/null)

SCAN_NETLIST  ?= $(BUILD)/final.v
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
	    --record $(BUILD)/scan_chains.txt --out $(CHECKS_DIR)/scan_chains.json; traced=$$?; \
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
	    --idle $(CHECKS_DIR)/power_idle.txt --load $(CHECKS_DIR)/power_workload.txt

# SRAM and clock gate enables of every copy that holds no word, in the RTL.
# The idle watch binds into the SRAM and clock gate models, which a sign-off
# bench may not do, so the benches compile it only here. The block runs from
# a random two-state start, as in the sign-off's simulations, because its
# bench fails on dec_last, which four-state RTL leaves unknown for four
# cycles of each run while dec_valid is low. IDLE_STACK_RTL and
# IDLE_BLOCK_RTL can name another RTL, and IDLE_PLUSARGS more plusargs.
IDLE_STACK_RTL   ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(BLOCK)_stack.json"))["files"]))' 2>/dev/null)
IDLE_BLOCK_RTL   ?= $(RTL_FILES)
IDLE_BLOCK_BENCH := tb/clock_reset.sv tb/ring_host.sv tb/chan_source.sv tb/dec_sink.sv tb/dec_checker.sv \
                    tb/port_protocol.sv tb/kakapo_tb.sv
IDLE_STACK_TESTS := test_mode workload
IDLE_BLOCK_TESTS := idle workload
IDLE_PLUSARGS    ?=

idle_verdict = if grep -q '^BENCH PASS$$' $(1) && ! grep -q 'BENCH FAIL' $(1) && grep -q '^idle watch: 0 errors' $(1); \
               then echo "PASS $(2): $$(grep '^idle watch:' $(1))"; \
               else echo "FAIL $(2): $$(grep -m 3 -E 'idle watch|BENCH FAIL' $(1) | tr '\n' ' ')"; false; fi

check-idle-watch:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for test in $(IDLE_STACK_TESTS); do \
	    log=$(CHECKS_DIR)/idle_watch_stack_$$test.log; \
	    ( $(call simulate,kakapo_stack_tb,+define+IDLE_WATCH $(IDLE_STACK_RTL) $(wildcard sim/*.sv) tb/idle_watch.sv \
	      tb/kakapo_stack_tb.sv,+test=$$test +period_ns=$(CORE_PERIOD) $(IDLE_PLUSARGS),$$log) ) > /dev/null; \
	    $(call idle_verdict,$$log,stack test=$$test) || status=1; \
	done; \
	for test in $(IDLE_BLOCK_TESTS); do \
	    log=$(CHECKS_DIR)/idle_watch_block_$$test.log; \
	    ( $(call simulate_random,kakapo_tb,$(BLOCK),+define+IDLE_WATCH $(IDLE_BLOCK_RTL) $(wildcard sim/*.sv) \
	      tb/idle_watch.sv $(IDLE_BLOCK_BENCH),+test=$$test +period_ns=$(CORE_PERIOD) $(IDLE_PLUSARGS),$$log) ) \
	      > /dev/null; \
	    $(call idle_verdict,$$log,block test=$$test) || status=1; \
	done; \
	exit $$status

# Boundary arcs of each timing view against the routed block at its corner.
check-views:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
	    name=$$(echo $$corner | tr A-Z a-z); \
	    python3 scripts/check_views.py --lib $(VIEWS_DIR)/$(BLOCK)_$$name.lib --corner $$corner \
	        --plan $(CHECKS_DIR)/views_$${name}_arcs.txt || { status=1; continue; }; \
	    rm -f $(CHECKS_DIR)/views_$${name}_block.txt; \
	    ( CHECK_CORNER=$$corner VIEW_PLAN=$(CHECKS_DIR)/views_$${name}_arcs.txt \
	      VIEW_FIGURES=$(CHECKS_DIR)/views_$${name}_block.txt VIEW_SLEW=$(VIEW_SLEW) VIEW_LOAD=$(VIEW_LOAD) \
	      $(call layout_session,scripts/check_views.tcl,$(CHECKS_DIR)/views_$$name.log) ) || { status=1; continue; }; \
	    python3 scripts/check_views.py --lib $(VIEWS_DIR)/$(BLOCK)_$$name.lib --corner $$corner \
	        --figures $(CHECKS_DIR)/views_$${name}_block.txt --slew $(VIEW_SLEW) --load $(VIEW_LOAD) \
	        --delay-derate $(VIEW_DERATE) || status=1; \
	done; \
	exit $$status

# Flat timing of the routed stack against timing from the block's views,
# one pair of sessions a corner. The view session runs first, because it
# writes the names of the stack's boundary nets.
STACK_INPUTS = $(STACK_BUILD)/final.v $(STACK_BUILD)/final.spef $(BUILD)/final.v $(BUILD)/final.spef \
               $(foreach corner,ss tt ff,$(VIEWS_DIR)/$(BLOCK)_$(corner).lib $(VIEWS_DIR)/$(BLOCK)_$(corner)_arrival.tcl)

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
	          STACK_NETS=$(STACK_BUILD)/checks/stack_nets_$$name.txt \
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
	@python3 scripts/check_stack_flat.py --inputs $(STACK_BUILD)/final.def signoff/$(BLOCK)_stack_power.toml $(BLOCK_REPORT)
	@python3 scripts/stack_ir.py --def $(STACK_BUILD)/final.def --sources signoff/$(BLOCK)_stack_power.toml \
	    --power-mw $$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["figures"]["power_mw"])' $(BLOCK_REPORT))

# Clock-path slew, judged only where the constraints set a limit for it.
check-clock-slew:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	for corner in $(CHECK_CORNERS); do \
	    ( CHECK_CORNER=$$corner $(call layout_session,scripts/check_clock_slew.tcl,$(CHECKS_DIR)/clock_slew_$$corner.log) ) \
	        || status=1; \
	done; \
	exit $$status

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
STACK_VIEWS  := build/kakapo/views
STACK_COPY   := $(STACK_VIEWS)/kakapo.lef $(foreach corner,ss tt ff,$(STACK_VIEWS)/kakapo_$(corner).lib \
                $(STACK_VIEWS)/kakapo_$(corner)_arrival.tcl) build/kakapo/final.gds
STACK_COMMON := flow/lib/common.tcl flow/lib/stack_common.tcl flow/kakapo_stack/setup.tcl \
                constraints/kakapo_stack_func.sdc constraints/kakapo_stack_copies.tcl
STACK_LATE   := $(STACK_COMMON) flow/kakapo_stack/route.tcl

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

$(STACK_STAMPS)/synth.sha: rtl/kakapo_stack.sv constraints/kakapo_stack_func.sdc constraints/kakapo_stack_copies.tcl \
                          tools/stack.mk FORCE
	$(stack_stamp)

$(STACK_BUILD)/synth.v: $(STACK_STAMPS)/synth.sha
	@echo "synthesis: kakapo_stack"
	@$(call synthesize_stack,$(STACK_BUILD),constraints/kakapo_stack_func.sdc,$(STACK_VIEWS)/kakapo_ss.lib,rtl/kakapo_stack.sv)
	@grep -c '^ *kakapo u_dec' $@ | sed 's/^/copies in the netlist: /'

$(STACK_STAMPS)/floorplan.sha: $(STACK_BUILD)/synth.v $(STACK_COMMON) flow/lib/stack_floorplan.tcl \
                               flow/kakapo_stack/floorplan.tcl flow/kakapo_stack/pdn.tcl flow/kakapo_stack/pins.csv FORCE
	$(stack_stamp)

$(STACK_BUILD)/1_floorplan.odb: $(STACK_STAMPS)/floorplan.sha
	@echo "floorplan: kakapo_stack"
	@$(call stack_lay_out,flow/lib/stack_floorplan.tcl,$(STACK_BUILD)/1_floorplan.log)
	@cat $(STACK_BUILD)/floorplan.txt

$(STACK_STAMPS)/place.sha: $(STACK_BUILD)/1_floorplan.odb $(STACK_LATE) flow/lib/stack_place.tcl \
                           flow/lib/stack_spine.tcl flow/kakapo_stack/buffers.tcl FORCE
	$(stack_stamp)

$(STACK_BUILD)/2_place.odb: $(STACK_STAMPS)/place.sha
	@echo "port buffers: kakapo_stack"
	@$(call stack_lay_out,flow/lib/stack_place.tcl,$(STACK_BUILD)/2_place.log)
	@$(STAGE_FIGURES) $(STACK_BUILD)/place_timing.rpt

$(STACK_STAMPS)/clock.sha: $(STACK_BUILD)/2_place.odb $(STACK_LATE) flow/lib/stack_clock.tcl \
                           flow/lib/stack_spine.tcl flow/kakapo_stack/clock.tcl FORCE
	$(stack_stamp)

$(STACK_BUILD)/3_clock.odb: $(STACK_STAMPS)/clock.sha
	@echo "clock spine: kakapo_stack"
	@$(call stack_lay_out,flow/lib/stack_clock.tcl,$(STACK_BUILD)/3_clock.log)
	@$(STAGE_FIGURES) $(STACK_BUILD)/clock_timing.rpt

$(STACK_STAMPS)/route.sha: $(STACK_BUILD)/3_clock.odb $(STACK_LATE) flow/lib/stack_route.tcl FORCE
	$(stack_stamp)

$(STACK_BUILD)/4_route.odb: $(STACK_STAMPS)/route.sha
	@echo "route: kakapo_stack"
	@$(call stack_lay_out,flow/lib/stack_route.tcl,$(STACK_BUILD)/4_route.log)
	@$(STAGE_FIGURES) $(STACK_BUILD)/global_route_timing.rpt

$(STACK_STAMPS)/finish.sha: $(STACK_BUILD)/4_route.odb $(STACK_LATE) flow/lib/stack_finish.tcl FORCE
	$(stack_stamp)

$(STACK_BUILD)/final.odb: $(STACK_STAMPS)/finish.sha
	@echo "fill and hand-off files: kakapo_stack"
	@$(call stack_lay_out,flow/lib/stack_finish.tcl,$(STACK_BUILD)/5_finish.log)
	@$(STAGE_FIGURES) $(STACK_BUILD)/final_timing.rpt

# The copies' GDS goes in with the kit's cell layouts, so each copy is drawn
# in full.
STACK_GDS_LEFS  = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach flavour,L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
                  $(STACK_VIEWS)/kakapo.lef
STACK_GDS_CELLS = $(foreach flavour,L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
                  build/kakapo/final.gds

$(STACK_BUILD)/final.gds: $(STACK_BUILD)/final.odb flow/lib/gds.py
	@echo "GDS: kakapo_stack"
	@klayout -zz -r flow/lib/gds.py -rd def=$(STACK_BUILD)/final.def -rd out=$@ -rd top=kakapo_stack \
	    -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(STACK_GDS_LEFS)" -rd cells="$(STACK_GDS_CELLS)" \
	    > $(STACK_BUILD)/gds.log 2>&1 || { tail -20 $(STACK_BUILD)/gds.log; exit 1; }
	@grep '^gds:' $(STACK_BUILD)/gds.log

# The assumed bumps stand on the M9 straps of the final DEF.
stack-power-sources: $(STACK_BUILD)/final.odb flow/kakapo_stack/bumps.py
	@python3 flow/kakapo_stack/bumps.py $(STACK_BUILD)/final.def signoff/kakapo_stack_power.toml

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
	@for file in $(HANDOFF_VIEWS); do test -e $(STACK_VIEWS)/$$file || cp views/$$file $(STACK_VIEWS)/$$file; done
	@$(MAKE) --no-print-directory $(STACK_BUILD)/synth.v STACK_COPY="$(filter-out build/kakapo/final.gds,$(STACK_COPY))"
	signoff run signoff/kakapo_stack.toml --early $(STACK_BUILD)/synth.v --out $(STACK_EARLY_OUT)

stack-signoff: $(STACK_BUILD)/final.gds
	signoff run signoff/kakapo_stack.toml --out build/signoff_stack $(SIGNOFF_FLAGS)
