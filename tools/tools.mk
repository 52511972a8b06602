# ============================================================================
# tools.mk : how each implementation step is run
# ============================================================================

THREADS      ?= 4
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# ---------------------------------------------------------------- synthesis
# $(call synthesize,OUT_DIR,SDC,RTL_FILES)
synthesize = gatesyn tools/synth.tcl $(1) $(THREADS) $(2) $(3) > $(1)/synth.log 2>&1 \
             || { tail -20 $(1)/synth.log; exit 1; }

# ---------------------------------------------------------------- layout
# $(call lay_out,SCRIPT,LOG)
lay_out = FLOW_BLOCK=$(BLOCK) FLOW_BUILD=$(BUILD) FLOW_THREADS=$(THREADS) \
          laypnr -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null \
          || { grep -m5 -i 'error' $(2); exit 1; }

# $(call check_layout,SCRIPT,LOG): prints the verdict lines of the check.
check_layout = FLOW_BLOCK=$(BLOCK) FLOW_BUILD=$(BUILD) FLOW_THREADS=$(THREADS) \
               laypnr -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null; \
               status=$$?; grep -E '^(PASS|FAIL|Error)' $(2); exit $$status

# $(call draw,DEF,PNG)
draw = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_FILE=$(2) \
       openroad -exit -no_splash flow/lib/picture.tcl > $(BUILD)/picture.log 2>&1 \
       || { tail -20 $(BUILD)/picture.log; exit 1; }

# ---------------------------------------------------------------- equivalence
# $(call equivalence_check,DB,RTL_FILES)
equivalence_check = FLOW_BLOCK=$(BLOCK) FLOW_TOP=$(DESIGN_TOP) FLOW_BUILD=$(BUILD) FLOW_THREADS=$(THREADS) \
                    bash tools/equivalence.sh $(1) $(2)
