# ============================================================================
# stack.mk : how the stack's steps are run
# ============================================================================

# ---------------------------------------------------------------- synthesis
# The stack has no logic of its own. Only the buffer and gate libraries and
# the copy's slow view are read, so the copies stay instances of the view.
STACK_SYNTH_LIBS = $(foreach group,INVBUF_LVT_SS_nldm_220122.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz \
                                   INVBUF_SLVT_SS_nldm_220122.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz, \
                     $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group))

# $(call synthesize_stack,OUT_DIR,SDC,COPY_LIB,RTL_FILES)
synthesize_stack = gatesyn --top kakapo_stack --threads $(THREADS) \
                   $(foreach lib,$(STACK_SYNTH_LIBS) $(3),--lib $(lib)) \
                   --dont-use '*_ASAP7_75t_R' --same-polarity --sdc $(2) --sdc-dir /opt/signoff --sdc-dir $(3:%/kakapo_ss.lib=%) \
                   -o $(1)/synth.v $(4) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }

# ---------------------------------------------------------------- layout
# $(call stack_lay_out,SCRIPT,LOG)
stack_lay_out = FLOW_BLOCK=$(STACK) FLOW_BUILD=$(STACK_BUILD) FLOW_THREADS=$(THREADS) \
                laypnr -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null \
                || { grep -m5 -i 'error' $(2); exit 1; }
