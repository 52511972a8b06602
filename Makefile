# ============================================================================
# Makefile : kakapo build targets
# ============================================================================

include tools/tools.mk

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
picture:      doc/layout_placed.png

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

$(STAMPS)/clock_tree.sha: $(BUILD)/4_place.odb $(FLOW_COMMON) flow/lib/clock_tree.tcl flow/$(BLOCK)/clock.tcl FORCE
	$(content_stamp)

$(BUILD)/5_clock_tree.odb: $(STAMPS)/clock_tree.sha
	@echo "clock tree: $(BLOCK)"
	@$(call lay_out,flow/lib/clock_tree.tcl,$(BUILD)/5_clock_tree.log)
	@grep -E '^(wns|tns) ' $(BUILD)/clock_tree_timing.rpt

# The drawn picture is reduced to a palette to keep the committed file small.
doc/layout_placed.png: $(BUILD)/4_place.odb flow/lib/picture.tcl
	@$(call draw,$(BUILD)/4_place.def,$(BUILD)/layout_placed_full.png)
	@pngquant --quality=40-80 --speed 1 --force --output $@ $(BUILD)/layout_placed_full.png

# The floorplan and scan plan, held on the stitched placement unless
# CHECK_DB names another database or DEF.
CHECK_DB ?= $(BUILD)/3_scan_chains.odb

check-floorplan: $(BUILD)/3_scan_chains.odb
	@CHECK_DB=$(CHECK_DB) $(call check_layout,scripts/check_floorplan.tcl,$(BUILD)/check_floorplan.log)

equivalence: $(BUILD)/4_place.odb
	@$(call equivalence_inputs,$(BUILD)/4_place.odb,$(RTL_FILES))
	@$(call equivalence_check)
	@tail -3 $(EQUIV_DIR)/check.log

clean-layout:
	rm -rf $(BUILD)
