# ============================================================================
# checks.mk : simulator and layout tool commands of the checks
# ============================================================================

# $(call simulate,TOP,FILES,PLUSARGS,LOG): four states, cells without delays
simulate = poppy sim --top $(1) -nospecify --threads $(THREADS) --build-threads $(THREADS) \
           --timescale 1ns/1ps $(2) $(3) > $(4) 2>&1 || { tail -20 $(4); exit 1; }

# $(call layout_session,SCRIPT,LOG): runs a check script on the layout and
# prints its verdict lines, N/A included
layout_session = FLOW_BLOCK=$(BLOCK) FLOW_BUILD=$(BUILD) FLOW_THREADS=$(THREADS) \
                 laypnr -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null; \
                 status=$$?; grep -E '^(PASS|FAIL|N/A|Error)' $(2); exit $$status

# $(call bench_vcd,FILES,PLUSARGS,LOG,VCD) and
# $(call bench_saif,FILES,PLUSARGS,LOG,SAIF): the block's testbench on a
# netlist, with the block started from a random state as in the sign-off's
# gate simulation, writing every signal to a VCD or the block's activity to
# a SAIF
bench_options = --top kakapo_tb -nospecify --threads $(THREADS) --build-threads $(THREADS) \
                --timescale 1ns/1ps -Itb -y tb +libext+.sv --two-state=random:1 --two-state-module $(DESIGN_TOP)
bench_vcd  = poppy sim $(bench_options) -vcd $(4) $(1) $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
bench_saif = poppy sim $(bench_options) --activity $(4) --activity-scope kakapo_tb.dut $(1) $(2) > $(3) 2>&1 \
             || { tail -20 $(3); exit 1; }

# $(call simulate_random,TOP,DUT,FILES,PLUSARGS,LOG): two states, the module
# DUT started from a random state as in the sign-off's gate simulation
simulate_random = poppy sim --top $(1) -nospecify --threads $(THREADS) --build-threads $(THREADS) \
                  --timescale 1ns/1ps --two-state=random:1 --two-state-module $(2) $(3) $(4) > $(5) 2>&1 \
                  || { tail -20 $(5); exit 1; }

# $(call simulate_within,SECONDS,TOP,FILES,PLUSARGS,LOG): four states as in
# simulate, ended after SECONDS of wall time with exit status 124
simulate_within = timeout $(1) poppy sim --top $(2) -nospecify --threads $(THREADS) --build-threads $(THREADS) \
                  --timescale 1ns/1ps $(3) $(4) > $(5) 2>&1
