# ============================================================================
# tools.mk : synthesis, layout, simulation and equivalence command lines
# ============================================================================

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

SLOW_LIBS := $(foreach vt,LVT RVT SLVT, \
               $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
               $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
               $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
               $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
               $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

# DFFHQx4 has no scan twin. Negative-edge flops and latches have no place in
# the design, and the small x1p/xp cells are barred as in the kit's own flow.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL*

# $(call synthesize,LEVEL,SDC)
define synthesize
	mkdir -p $(BUILD)/$(1)
	rm -rf $(BUILD)/$(1)/stages
	SYNTH_TOP=$(1) \
	SYNTH_FILES="$($(1)_FILES)" \
	SYNTH_BLACKBOX="$($(1)_BLOCKS)" \
	SYNTH_RESETS="$($(1)_RESETS)" \
	SYNTH_LIBS="$(SLOW_LIBS)" \
	SYNTH_MACRO_LIBS="$(foreach m,$($(1)_MACROS),$(KIT_LIB_DIR)/$(m).lib)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_SDC=$(2) \
	SYNTH_OUT=$(BUILD)/$(1) \
	THREADS=$(THREADS) \
	$(GATESYN) --run-record $(BUILD)/$(1)/synth.record.json tools/synth.tcl \
	  > $(BUILD)/$(1)/synth.log 2>&1 || { tail -30 $(BUILD)/$(1)/synth.log; exit 1; }
	tools/hooks/synth_summary.sh $(BUILD)/$(1)
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# $(call layout,LEVEL,SCRIPT,LOG[,ENVIRONMENT])
define layout
	mkdir -p $(BUILD)/$(1)
	LEVEL=$(1) THREADS=$(THREADS) $(4) \
	$(LAYPNR) -exit -no_splash -threads $(THREADS) -log $(BUILD)/$(1)/$(3).log $(2) \
	  > /dev/null 2>&1 || { tail -40 $(BUILD)/$(1)/$(3).log; exit 1; }
	tools/hooks/stage_summary.sh $(BUILD)/$(1)/$(3).log
endef

# Overflow of a global route stage, from laypnr's log. The stage fails where
# the last round before a final congestion report (GRT-0096) still leaves
# edges short of tracks (GRT-9038). Overflow past the reserve alone, with
# free tracks on every edge (GRT-9010), is printed for the run record.
# $(call route_overflow,LOG)
define route_overflow
	awk '/GRT-9038\] Overflow/ { last = $$0 } \
	     /GRT-0096\]/ { if (last ~ /[1-9][0-9]* edges short of tracks/) { print "route: " last; short = 1 } } \
	     /GRT-9010\]|GRT-9011\]/ { print "route: " $$0 } \
	     END { exit short }' $(1)
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The last netlist of the flow against the RTL, in functional mode: scan_en is
# held low and the scan outputs, rewired by stitching, are left out.
# $(call equivalence,LEVEL,NETLIST)
define equivalence
	rm -rf $(BUILD)/$(1)/equiv
	mkdir -p $(BUILD)/$(1)/equiv/in
	$(GATESYN) ref --top $(1) --threads $(THREADS) \
	  $(foreach l,$(SLOW_LIBS) $(foreach m,$($(1)_MACROS),$(KIT_LIB_DIR)/$(m).lib),--lib $(l)) \
	  $(foreach m,$($(1)_BLOCKS),--blackbox $(m)) \
	  --remove-port scan_out --findings $(BUILD)/$(1)/equiv/in/ref.found \
	  -o $(BUILD)/$(1)/equiv/in/ref.v $($(1)_FILES) > $(BUILD)/$(1)/equiv/ref.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/equiv/ref.log; exit 1; }
	tools/hooks/strip_scan_out.py $(2) $(BUILD)/$(1)/equiv/in/net.v
	cp -r $(BUILD)/$(1)/stages $(BUILD)/$(1)/equiv/in/stages
	tools/hooks/equiv_job.sh $(1) "$(SLOW_LIBS) $(foreach m,$($(1)_MACROS),$(KIT_LIB_DIR)/$(m).lib)" \
	  "$($(1)_CLOCKS)" $(THREADS) > $(BUILD)/$(1)/equiv/job.yaml
	cd $$(readlink -f $(BUILD)/$(1)/equiv) && \
	  $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || { tail -30 eqcheck.log; exit 1; }
	tail -3 $(BUILD)/$(1)/equiv/eqcheck.log
endef

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# $(call simulate,FILELIST,TOP,SEED,LOG)
SIM_THREADS ?= 4

define simulate
	$(POPPY) sim -f $(1) --top $(2) --seed $(3) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) > $(4) 2>&1
endef

# Gate-level runs start every register and memory at X in four states. The
# kit's specify blocks are left out, so the cells have no delay. A bench's
# $error makes the run exit with 1.
# $(call gate_simulate,FILELIST,SEED,LOG)
GATE_SIM_THREADS ?= 4

define gate_simulate
	$(POPPY) sim -f $(1) --top tb --seed $(2) -nospecify --timescale 1ns/1ps --threads $(GATE_SIM_THREADS) > $(3) 2>&1
endef
