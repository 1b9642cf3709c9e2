# ============================================================================
# eco.mk : stale-fill ECO of the fetch slice and the top
# ============================================================================

ECO         := $(BUILD)/eco
ECO_SRC     := $(ECO)/src
ECO_SLICE   := $(ECO)/fetch_slice
ECO_TOP     := $(ECO)/whaleback_l1i
ECO_THREADS ?= 4

FROZEN_SLICE := $(BUILD)/fetch_slice

$(ECO)/%: THREADS = $(ECO_THREADS)

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# The frozen sources stay as they are. The patches are applied to a copy
# without fuzz, so that a hunk that no longer matches stops the build. The
# copy's design descriptions name its own RTL, bench and model, and its
# bench reads its own vectors, since sign-off runs it from the checkout.
ECO_COPY    := rtl tb model designs design.json
ECO_PATCHES := eco/rtl.patch eco/bench.patch

$(ECO_SRC)/patched: $(ECO_PATCHES) flow/eco.mk design.json $(wildcard rtl/*.sv designs/*.json model/*.py tb/*.sv tb/vectors/*)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -a $(ECO_COPY) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -F0 -N -s --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/$$patch || exit 1; \
	done
	sed -i -E 's#"(rtl|tb|model)/#"$(ECO_SRC)/\1/#g' $(ECO_SRC)/design.json $(ECO_SRC)/designs/*.json
	sed -i 's#"tb/vectors/"#"$(ECO_SRC)/tb/vectors/"#' $(ECO_SRC)/tb/whaleback_tb.sv
	grep -q '"$(ECO_SRC)/tb/vectors/"' $(ECO_SRC)/tb/whaleback_tb.sv
	touch $@

.PHONY: eco-source
eco-source: $(ECO_SRC)/patched

# ----------------------------------------------------------------------------
# ECO design folder
# ----------------------------------------------------------------------------
# The stage scripts read and write build/LEVEL. They run unchanged from a
# folder whose build/ links each level to the ECO design's own: the ECO
# slice, the top laid out again, and the frozen program table. Layout,
# extraction and report steps of the ECO take that build/ as BUILD.
ECO_ROOT  := $(ECO)/root
ECO_BUILD := $(ECO_ROOT)/build

$(ECO_BUILD):
	rm -rf $(ECO_ROOT)
	mkdir -p $@ $(ECO_SLICE) $(ECO_TOP)
	ln -s $(CURDIR)/flow $(CURDIR)/constraints $(CURDIR)/tools $(ECO_ROOT)/
	ln -s $(abspath $(ECO_SLICE)) $@/fetch_slice
	ln -s $(abspath $(BUILD)/program_table) $@/program_table
	ln -s $(abspath $(ECO_TOP)) $@/whaleback_l1i

# $(call eco_stage,LEVEL,SCRIPT,LOG[,ENVIRONMENT])
eco_stage = $(call layout,$(1),flow/eco_stage.tcl,$(3),STAGE_ROOT=$(abspath $(ECO_ROOT)) STAGE_SCRIPT=$(2) $(4))

# ----------------------------------------------------------------------------
# Synthesis of the patched slice
# ----------------------------------------------------------------------------
# Same script and settings as the frozen slice. The synthesis and
# equivalence command lines write under $(BUILD)/LEVEL, so these targets
# move BUILD under the ECO folder and name the patched files, for their own
# recipes alone.
ECO_SLICE_FILES := $(addprefix $(ECO_SRC)/,$(call json_files,designs/fetch_slice.json))

$(ECO_SLICE)/synth.v: private BUILD := $(ECO)
$(ECO_SLICE)/synth.v: private fetch_slice_FILES := $(ECO_SLICE_FILES)
$(ECO_SLICE)/synth.v: $(ECO_SRC)/patched constraints/fetch_slice.sdc tools/synth.tcl tools/tools.mk
	$(call synthesize,fetch_slice,constraints/fetch_slice.sdc)

.PHONY: eco-synth
eco-synth: $(ECO_SLICE)/synth.v

# ----------------------------------------------------------------------------
# Functional ECO of the routed slice
# ----------------------------------------------------------------------------
# The patch is what the patched netlist changes, as cells and connections on
# the frozen routed netlist. Where the RTL reads X (the line index of three
# fill-buffer lines never holds 3), the two syntheses chose apart, so the tag
# row's handle bits are copied with its valid bits. The ECO netlist then
# equals the patched synthesis in every state. A patch that kept the frozen
# handle bits agreed with it only below index 3, and the equivalence check
# found no proof for that one.
$(ECO_SLICE)/patch.tsv: $(FROZEN_SLICE)/final.v $(ECO_SLICE)/synth.v flow/eco_cones.py
	python3 flow/eco_cones.py --frozen $(FROZEN_SLICE)/final.v --patched $(ECO_SLICE)/synth.v \
	  --liberty $(SLOW_LIBS) $(foreach m,$(fetch_slice_MACROS),$(KIT_LIB_DIR)/$(m).lib) \
	  --ignore 'scan_out.*' --out $@

$(ECO_SLICE)/final.odb: private BUILD := $(ECO_BUILD)
$(ECO_SLICE)/final.odb: $(FROZEN_SLICE)/final.odb $(FROZEN_SLICE)/final.spef $(ECO_SLICE)/patch.tsv \
                        flow/fetch_slice/functional_eco.tcl flow/fetch_slice/setup.tcl flow/extract.tcl \
                        flow/final_report.tcl flow/eco_stage.tcl $(FLOW_LIB) | $(ECO_BUILD)
	$(call layout,fetch_slice,flow/fetch_slice/functional_eco.tcl,functional_eco, \
	  ECO_FROM=$(FROZEN_SLICE) ECO_DIR=$(ECO_SLICE) ECO_PATCH=$(ECO_SLICE)/patch.tsv)
	$(call extract,fetch_slice,final)
	$(call eco_stage,fetch_slice,flow/final_report.tcl,final_report)
	grep -h '^eco: .* changes in' $(ECO_SLICE)/functional_eco.log

.PHONY: eco-route-fetch_slice
eco-route-fetch_slice: $(ECO_SLICE)/final.odb

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The ECO netlist against the patched RTL, with the patched synthesis as hints
.PHONY: eco-equiv-fetch_slice
eco-equiv-fetch_slice: private BUILD := $(ECO)
eco-equiv-fetch_slice: private THREADS = $(ECO_THREADS)
eco-equiv-fetch_slice: private fetch_slice_FILES := $(ECO_SLICE_FILES)
eco-equiv-fetch_slice: $(ECO_SLICE)/final.odb $(ECO_SLICE)/synth.v
	$(call equivalence,fetch_slice,$(ECO_SLICE)/final.v)

# ----------------------------------------------------------------------------
# Views of the ECO slice
# ----------------------------------------------------------------------------
$(ECO_SLICE)/final.gds: $(ECO_SLICE)/final.def flow/stream.py
	klayout -zz -r flow/stream.py -rd platform=$(KIT) -rd define=$< -rd out=$@ \
	  -rd lefs="$(KIT_LEFS) $(foreach m,$(fetch_slice_MACROS),$(KIT)/lef/$(m).lef)" -rd gds="$(KIT_GDS)" \
	  > $(ECO_SLICE)/stream.log 2>&1 || { tail -20 $(ECO_SLICE)/stream.log; exit 1; }
	grep '^stream' $(ECO_SLICE)/stream.log

$(ECO_SLICE)/views.final: private BUILD := $(ECO_BUILD)
$(ECO_SLICE)/views.final: $(ECO_SLICE)/final.odb flow/abstract.tcl
	$(call eco_stage,fetch_slice,flow/abstract.tcl,abstract_fast,CORNER=fast STAGE=final)
	$(call eco_stage,fetch_slice,flow/abstract.tcl,abstract_typical,CORNER=typical STAGE=final)
	$(call eco_stage,fetch_slice,flow/abstract.tcl,abstract_slow,CORNER=slow STAGE=final)
	touch $@

# ----------------------------------------------------------------------------
# Top with the ECO slice
# ----------------------------------------------------------------------------
# The top is laid out again from its floorplan against the ECO slice's views
# and the frozen program table. Its netlist holds the partitions as black
# boxes, so the frozen one serves.
ECO_TOP_STAGES := floorplan place clock groute routed final

$(foreach s,$(ECO_TOP_STAGES),$(ECO_TOP)/$(s).odb): private BUILD := $(ECO_BUILD)

$(ECO_TOP)/synth.v: $(BUILD)/whaleback_l1i/synth.v | $(ECO_BUILD)
	cp $< $@

$(ECO_TOP)/floorplan.odb: $(ECO_TOP)/synth.v $(ECO_SLICE)/views.final $(BUILD)/program_table/views.final \
                          flow/whaleback_l1i/floorplan.tcl flow/whaleback_l1i/setup.tcl flow/eco_stage.tcl $(FLOW_LIB) \
                          | $(ECO_BUILD)
	$(call eco_stage,whaleback_l1i,flow/whaleback_l1i/floorplan.tcl,floorplan)

$(ECO_TOP)/place.odb: $(ECO_TOP)/floorplan.odb flow/place.tcl $(FLOW_LIB)
	$(call eco_stage,whaleback_l1i,flow/place.tcl,place)

$(ECO_TOP)/clock.odb: $(ECO_TOP)/place.odb flow/whaleback_l1i/clock.tcl $(FLOW_LIB)
	$(call eco_stage,whaleback_l1i,flow/whaleback_l1i/clock.tcl,clock)

$(ECO_TOP)/groute.odb: $(ECO_TOP)/clock.odb flow/global_route.tcl $(FLOW_LIB)
	$(call eco_stage,whaleback_l1i,flow/global_route.tcl,groute)
	$(call route_overflow,$(ECO_TOP)/groute.log)

$(ECO_TOP)/routed.odb: $(ECO_TOP)/groute.odb flow/route.tcl flow/extract.tcl $(FLOW_LIB)
	$(call eco_stage,whaleback_l1i,flow/route.tcl,route)
	$(call extract,whaleback_l1i,routed)

$(ECO_TOP)/final.odb: $(ECO_TOP)/routed.odb flow/timing_eco.tcl flow/extract.tcl flow/final_report.tcl $(FLOW_LIB)
	$(call eco_stage,whaleback_l1i,flow/timing_eco.tcl,timing_eco)
	$(call extract,whaleback_l1i,final)
	$(call eco_stage,whaleback_l1i,flow/final_report.tcl,final_report)

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def flow/stream.py $(ECO_SLICE)/final.gds $(BUILD)/program_table/final.gds
	klayout -zz -r flow/stream.py -rd platform=$(KIT) -rd define=$< -rd out=$@ \
	  -rd lefs="$(KIT_LEFS) $(foreach m,$(whaleback_l1i_MACROS),$(KIT)/lef/$(m).lef) $(ECO_SLICE)/fetch_slice.lef $(BUILD)/program_table/program_table.lef" \
	  -rd gds="$(ECO_SLICE)/final.gds $(BUILD)/program_table/final.gds $(KIT_GDS)" \
	  > $(ECO_TOP)/stream.log 2>&1 || { tail -20 $(ECO_TOP)/stream.log; exit 1; }
	grep '^stream' $(ECO_TOP)/stream.log

.SECONDARY: $(foreach s,$(ECO_TOP_STAGES),$(ECO_TOP)/$(s).odb)

.PHONY: eco-route-whaleback_l1i
eco-route-whaleback_l1i: $(ECO_TOP)/final.odb

# ----------------------------------------------------------------------------
# Sign-off of the ECO design
# ----------------------------------------------------------------------------
.PHONY: eco-signoff eco-signoff-fetch_slice eco-signoff-whaleback_l1i
eco-signoff: eco-signoff-whaleback_l1i

eco-signoff-fetch_slice: $(ECO_SLICE)/final.gds
eco-signoff-whaleback_l1i: $(ECO_TOP)/final.gds eco-signoff-fetch_slice signoff-program_table

eco-signoff-fetch_slice eco-signoff-whaleback_l1i: eco-signoff-%:
	mkdir -p $(BUILD)/signoff
	signoff run signoff/$*_eco.toml -j $(SIGNOFF_THREADS) --record --out $(BUILD)/signoff/$*_eco.full \
	  > $(BUILD)/signoff/$*_eco.full.log 2>&1; status=$$?; tail -25 $(BUILD)/signoff/$*_eco.full.log; exit $$status
