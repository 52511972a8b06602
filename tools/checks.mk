# ============================================================================
# checks.mk : how make runs the simulator and layout tool for checks
# ============================================================================

# $(call simulate,TOP,FILES,PLUSARGS,LOG): four states, cells without delays
simulate = poppy sim --top $(1) -nospecify --threads $(THREADS) --build-threads $(THREADS) \
           --timescale 1ns/1ps $(2) $(3) > $(4) 2>&1 || { tail -20 $(4); exit 1; }

# $(call simulate_dump,TOP,FILES,PLUSARGS,LOG,VCD): the same, with every
# signal of the design written to VCD
simulate_dump = poppy sim --top $(1) -nospecify --threads $(THREADS) --build-threads $(THREADS) \
                --timescale 1ns/1ps -vcd $(5) $(2) $(3) > $(4) 2>&1 || { tail -20 $(4); exit 1; }

# $(call layout_session,SCRIPT,LOG): runs a check script on the layout and
# prints its verdict lines, N/A included
layout_session = FLOW_BLOCK=$(BLOCK) FLOW_BUILD=$(BUILD) FLOW_THREADS=$(THREADS) \
                 laypnr -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null; \
                 status=$$?; grep -E '^(PASS|FAIL|N/A|Error)' $(2); exit $$status
