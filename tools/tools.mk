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
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real build folder with its inputs one level below.
EQUIV_DIR = $(realpath $(BUILD))/equivalence

# The RTL instantiates clock gates, latches and SRAMs, which the reference
# takes from these views.
REFERENCE_LIBS = $(foreach lib,asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
                   fakeram_256x128.lib fakeram7_64x256.lib fakeram_256x64.lib,--lib $(PLATFORM_DIR)/lib/NLDM/$(lib))

# $(call equivalence_inputs,DB,RTL_FILES)
equivalence_inputs = mkdir -p $(EQUIV_DIR)/inputs && \
    gatesyn ref --top $(BLOCK) --remove-port scan_out --threads $(THREADS) $(REFERENCE_LIBS) \
        --findings $(EQUIV_DIR)/inputs/findings.txt -o $(EQUIV_DIR)/inputs/reference.v $(2) \
        > $(EQUIV_DIR)/reference.log 2>&1 && \
    FLOW_BLOCK=$(BLOCK) FLOW_BUILD=$(BUILD) FLOW_THREADS=$(THREADS) EQUIV_DB=$(1) \
        EQUIV_NETLIST=$(EQUIV_DIR)/inputs/layout.v \
        laypnr -exit -no_splash -threads $(THREADS) -log $(EQUIV_DIR)/netlist.log tools/equivalence_netlist.tcl > /dev/null

equivalence_check = cd $(EQUIV_DIR) && rm -rf inputs/stages && cp -r $(realpath $(BUILD))/synth_stages inputs/stages && \
    sed -e 's|@PLATFORM_DIR@|$(PLATFORM_DIR)|g' -e 's|@THREADS@|$(THREADS)|g' \
        $(CURDIR)/tools/equivalence.yaml > job.yaml && \
    eqcheck --config job.yaml > check.log 2>&1 || { tail -30 check.log; exit 1; }
