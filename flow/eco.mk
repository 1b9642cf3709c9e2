# ============================================================================
# eco.mk : stale-fill ECO of the fetch slice and the top
# ============================================================================

# The Makefile does not include this file, since the stale-fill fix is part
# of the RTL. It builds release 1.1's ECO design at commit 6037576, where the
# Makefile includes it and the RTL is the frozen one.

ECO         := $(BUILD)/eco
ECO_SRC     := $(ECO)/src
ECO_SLICE   := $(ECO)/fetch_slice
ECO_TOP     := $(ECO)/whaleback_l1i
ECO_THREADS ?= 4

FROZEN_SLICE := $(BUILD)/fetch_slice
FROZEN_TOP   := $(BUILD)/whaleback_l1i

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

$(ECO_SRC)/patched: $(ECO_PATCHES) design.json $(wildcard rtl/*.sv designs/*.json model/*.py tb/*.sv tb/vectors/*)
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
# Metal-only ECO of the routed slice
# ----------------------------------------------------------------------------
# The patch is what the patched netlist changes, as cells and connections on
# the base routed netlist. Both syntheses fix the values that the RTL leaves
# open in the same way, so the patch holds only the stale-fill block. Its
# cells are then mapped onto the spare cells of the base, and the layout
# stage changes only connections and wires.
$(ECO_SLICE)/patch.tsv: $(FROZEN_SLICE)/final.v $(ECO_SLICE)/synth.v flow/eco_cones.py
	python3 flow/eco_cones.py --frozen $(FROZEN_SLICE)/final.v --patched $(ECO_SLICE)/synth.v \
	  --liberty $(SLOW_LIBS) $(foreach m,$(fetch_slice_MACROS),$(KIT_LIB_DIR)/$(m).lib) \
	  --ignore 'scan_out.*' --spares 'spare_.*' --out $@

$(ECO_SLICE)/spare_patch.tsv: $(ECO_SLICE)/patch.tsv $(FROZEN_SLICE)/final.v $(FROZEN_SLICE)/final.def flow/eco_spares.py
	python3 flow/eco_spares.py --patch $< --netlist $(FROZEN_SLICE)/final.v --def $(FROZEN_SLICE)/final.def --out $@

$(ECO_SLICE)/final.odb: private BUILD := $(ECO_BUILD)
$(ECO_SLICE)/final.odb: $(FROZEN_SLICE)/final.odb $(FROZEN_SLICE)/final.spef $(ECO_SLICE)/spare_patch.tsv \
                        flow/fetch_slice/metal_eco.tcl flow/fetch_slice/setup.tcl flow/extract.tcl \
                        flow/final_report.tcl flow/eco_stage.tcl $(FLOW_LIB) | $(ECO_BUILD)
	$(call layout,fetch_slice,flow/fetch_slice/metal_eco.tcl,metal_eco, \
	  ECO_FROM=$(FROZEN_SLICE) ECO_DIR=$(ECO_SLICE) ECO_PATCH=$(ECO_SLICE)/spare_patch.tsv)
	$(call extract,fetch_slice,final)
	$(call eco_stage,fetch_slice,flow/final_report.tcl,final_report)
	grep -h '^eco: .*base layers kept' $(ECO_SLICE)/metal_eco.log

.PHONY: eco-route-fetch_slice
eco-route-fetch_slice: $(ECO_SLICE)/final.odb

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The ECO netlist against the patched RTL, with the patched synthesis as hints.
# The proof pairs registers by name, so it reads a copy of the netlist in
# which the spare register that the ECO uses takes the name of the register
# that it stands for.
$(ECO_SLICE)/final_named.v: $(ECO_SLICE)/final.odb $(ECO_SLICE)/spare_patch.tsv tools/hooks/name_spares.py
	tools/hooks/name_spares.py $(ECO_SLICE)/final.v $(ECO_SLICE)/spare_patch.tsv $@

.PHONY: eco-equiv-fetch_slice
eco-equiv-fetch_slice: private BUILD := $(ECO)
eco-equiv-fetch_slice: private THREADS = $(ECO_THREADS)
eco-equiv-fetch_slice: private fetch_slice_FILES := $(ECO_SLICE_FILES)
eco-equiv-fetch_slice: $(ECO_SLICE)/final_named.v $(ECO_SLICE)/synth.v
	$(call equivalence,fetch_slice,$(ECO_SLICE)/final_named.v)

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
# The ECO changes no pin, supply pin or blockage of the slice, so its
# abstract is the base's, and the top keeps the base top's routed database
# as it is: its base layers and its wires. A slice abstract that differs
# stops here, since the top would then need laying out again.
$(ECO_TOP)/final.odb: $(BUILD)/whaleback_l1i/final.odb $(ECO_SLICE)/views.final $(BUILD)/program_table/views.final \
                      | $(ECO_BUILD)
	cmp $(FROZEN_SLICE)/fetch_slice.lef $(ECO_SLICE)/fetch_slice.lef
	for f in odb def v spef sdc; do cp $(FROZEN_TOP)/final.$$f $(ECO_TOP)/final.$$f.part && \
	  mv $(ECO_TOP)/final.$$f.part $(ECO_TOP)/final.$$f || exit 1; done

$(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.spef: $(ECO_TOP)/final.odb ;

# The top's RTL is not changed by the ECO, so its synthesized netlist, which
# sign-off reads for the cell count, equivalence and gate-level runs, is the
# base top's. The ECO top's sign-off waits for the copy.
$(ECO_TOP)/synth.v: $(BUILD)/whaleback_l1i/synth.v | $(ECO_BUILD)
	mkdir -p $(@D)
	cp $< $@.part && mv $@.part $@

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def flow/stream.py $(ECO_SLICE)/final.gds $(BUILD)/program_table/final.gds
	klayout -zz -r flow/stream.py -rd platform=$(KIT) -rd define=$< -rd out=$@ \
	  -rd lefs="$(KIT_LEFS) $(foreach m,$(whaleback_l1i_MACROS),$(KIT)/lef/$(m).lef) $(ECO_SLICE)/fetch_slice.lef $(BUILD)/program_table/program_table.lef" \
	  -rd gds="$(ECO_SLICE)/final.gds $(BUILD)/program_table/final.gds $(KIT_GDS)" \
	  > $(ECO_TOP)/stream.log 2>&1 || { tail -20 $(ECO_TOP)/stream.log; exit 1; }
	grep '^stream' $(ECO_TOP)/stream.log

.PHONY: eco-route-whaleback_l1i
eco-route-whaleback_l1i: $(ECO_TOP)/final.odb

# ----------------------------------------------------------------------------
# Sign-off of the ECO design
# ----------------------------------------------------------------------------
# make signoff judges the ECO configurations with the release bars
# (--release): nothing may be open, and the main figures must lie within 2%
# of runs/signoff.csv. The ECO configuration's own rows must then be the
# committed ones, so that the ECO design is judged against the record and not
# against a run that just wrote it. The base levels' runs ahead of it write
# their own rows again (--record); a clean build on another core count may
# move their figures a little, which does not touch the ECO's rows.
# After a change that moves the ECO design's figures, make eco-record renews
# its rows (--record), and the file is committed before the next run.
.PHONY: eco-signoff eco-signoff-verdicts eco-signoff-fetch_slice eco-signoff-whaleback_l1i release eco-record
eco-signoff: eco-signoff-verdicts eco-equiv-fetch_slice eco-flat-timing eco-scan-shift eco-reset-x eco-l15-bound
release: eco-signoff-verdicts

ECO_SLICE_SIGNOFF_INPUTS := $(ECO_SLICE)/final.gds $(ECO_SLICE)/synth.v \
                            signoff/fetch_slice_eco.toml signoff/fetch_slice.limits.toml signoff/pending
ECO_TOP_SIGNOFF_INPUTS   := $(ECO_TOP)/final.gds $(ECO_TOP)/synth.v signoff/whaleback_l1i_eco.toml \
                            signoff/whaleback_l1i.limits.toml signoff/pending $(BUILD)/signoff/program_table.verdict

# One whole sign-off runs at a time, so the ECO's wait for the frozen top's,
# and the ECO top's for the ECO slice's.
$(BUILD)/signoff/fetch_slice_eco.verdict:  $(ECO_SLICE_SIGNOFF_INPUTS) | $(BUILD)/signoff/whaleback_l1i.verdict
$(BUILD)/signoff/whaleback_l1i_eco.verdict: $(ECO_TOP_SIGNOFF_INPUTS) $(BUILD)/signoff/fetch_slice_eco.verdict
$(BUILD)/signoff/fetch_slice_eco.recorded:  $(ECO_SLICE_SIGNOFF_INPUTS) | $(BUILD)/signoff/whaleback_l1i.verdict
$(BUILD)/signoff/whaleback_l1i_eco.recorded: $(ECO_TOP_SIGNOFF_INPUTS) $(BUILD)/signoff/fetch_slice_eco.recorded

# $(call eco_signoff,CONFIGURATION,FLAGS,RUN): one whole sign-off of an ECO
# configuration into build/signoff/CONFIGURATION.RUN
define eco_signoff
	mkdir -p $(BUILD)/signoff
	signoff run signoff/$(1).toml -j $(call signoff_threads,$(1)) $(2) --out $(BUILD)/signoff/$(1).$(3) \
	  > $(BUILD)/signoff/$(1).$(3).log 2>&1; tail -25 $(BUILD)/signoff/$(1).$(3).log
endef

$(BUILD)/signoff/fetch_slice_eco.verdict $(BUILD)/signoff/whaleback_l1i_eco.verdict: $(BUILD)/signoff/%.verdict:
	mkdir -p $(BUILD)/signoff
	git show HEAD:runs/signoff.csv | grep '^$*,' > $(BUILD)/signoff/$*.committed.csv
	grep '^$*,' runs/signoff.csv | cmp -s - $(BUILD)/signoff/$*.committed.csv || \
	  { echo "release: the rows of $* in runs/signoff.csv differ from the committed record"; \
	    grep '^$*,' runs/signoff.csv | diff $(BUILD)/signoff/$*.committed.csv -; exit 1; }
	test -s $(BUILD)/signoff/$*.committed.csv || { echo "release: the committed record has no rows of $*"; exit 1; }
	$(call eco_signoff,$*,--release,full)
	grep -h '^SIGNOFF ' $(BUILD)/signoff/$*.full.log > $@

# The record runs write into the same folder as the release runs, since the
# ECO top's sign-off reads the ECO slice's report from there.
$(BUILD)/signoff/fetch_slice_eco.recorded $(BUILD)/signoff/whaleback_l1i_eco.recorded: $(BUILD)/signoff/%.recorded:
	$(call eco_signoff,$*,--record,full)
	grep -h '^SIGNOFF ' $(BUILD)/signoff/$*.full.log > $@

eco-signoff-fetch_slice eco-signoff-whaleback_l1i: eco-signoff-%: $(BUILD)/signoff/%_eco.verdict
	@cat $<; grep -q '^SIGNOFF PASS' $<

eco-signoff-verdicts: eco-signoff-fetch_slice eco-signoff-whaleback_l1i

eco-record: $(BUILD)/signoff/whaleback_l1i_eco.recorded
	@cat $(BUILD)/signoff/fetch_slice_eco.recorded $<

# ----------------------------------------------------------------------------
# Flat timing of the ECO design
# ----------------------------------------------------------------------------
# The flat sessions run from the ECO design's folder, whose build/ holds the
# ECO slice, the frozen program table and the top laid out again.
ECO_FLAT        := $(ECO_BUILD)/flat
ECO_FLAT_INPUTS := $(foreach f,v spef,$(ECO_SLICE)/final.$(f) $(BUILD)/program_table/final.$(f) $(ECO_TOP)/final.$(f))

$(ECO_FLAT)/%.tsv: THREADS = $(FLAT_THREADS)
$(ECO_FLAT)/%.tsv: private BUILD := $(ECO_BUILD)
$(ECO_FLAT)/%.tsv: $(ECO_FLAT_INPUTS) $(FLAT_SCRIPTS) flow/eco_stage.tcl | $(ECO_BUILD)
	$(call eco_stage,flat,flow/flat_timing.tcl,$*,SESSION=$* MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)))

.PHONY: eco-flat-timing
eco-flat-timing: $(foreach s,$(FLAT_SESSIONS),$(ECO_FLAT)/$(s).tsv)
	$(call flat_verdict,$(ECO_FLAT))

# ----------------------------------------------------------------------------
# Scan shift and four-state reset of the ECO netlists
# ----------------------------------------------------------------------------
# The slice's and the top's ECO netlists. The program table is unchanged, so
# its own runs of the frozen design stand for it.
# The cell models are the frozen design's (tb/gate/gate.mk, included later).
ECO_GATE       := $(ECO)/gate
ECO_GATE_CELLS := $(BUILD)/gate/cells
eco_fetch_slice_NETLISTS   := $(ECO_SLICE)/final.v
eco_whaleback_l1i_NETLISTS := $(ECO_TOP)/final.v $(ECO_SLICE)/final.v $(BUILD)/program_table/final.v

.PHONY: eco-scan-shift eco-reset-x
eco-scan-shift: eco-scan-shift-fetch_slice eco-scan-shift-whaleback_l1i
eco-reset-x: eco-reset-x-fetch_slice eco-reset-x-whaleback_l1i

define eco_gate_rule
.PHONY: eco-scan-shift-$(1) eco-reset-x-$(1)
eco-scan-shift-$(1): $(ECO_GATE_CELLS)/cells.v $(eco_$(1)_NETLISTS) tb/gate/scan_shift_tb.sv
	python3 tb/gate/gate_files.py scan $(1) $(ECO_GATE)/$(1)/scan $(ECO_GATE_CELLS) $(eco_$(1)_NETLISTS) > /dev/null
	@$$(call gate_simulate,$(ECO_GATE)/$(1)/scan/files.f,1,$(ECO_GATE)/$(1)/scan/sim.log); status=$$$$?; \
	  grep -E '^(scan:|SCAN|ERROR)' $(ECO_GATE)/$(1)/scan/sim.log; \
	  test $$$$status -eq 0 && grep -q '^SCAN PASS $(1):' $(ECO_GATE)/$(1)/scan/sim.log

eco-reset-x-$(1): $(ECO_GATE_CELLS)/cells.v $(eco_$(1)_NETLISTS) tb/gate/reset_x_$(1)_tb.sv tb/gate/reset_checks.svh
	python3 tb/gate/gate_files.py reset $(1) $(ECO_GATE)/$(1)/reset $(ECO_GATE_CELLS) $(eco_$(1)_NETLISTS)
	@$$(call gate_simulate,$(ECO_GATE)/$(1)/reset/files.f,1,$(ECO_GATE)/$(1)/reset/sim.log); status=$$$$?; \
	  grep -E '^(reset:|RESET|ERROR)' $(ECO_GATE)/$(1)/reset/sim.log; \
	  test $$$$status -eq 0 && grep -q '^RESET PASS $(1):' $(ECO_GATE)/$(1)/reset/sim.log
endef

$(foreach l,fetch_slice whaleback_l1i,$(eval $(call eco_gate_rule,$(l))))

# ----------------------------------------------------------------------------
# L1.5 hit bound on the patched RTL
# ----------------------------------------------------------------------------
# The same probe and runs on the ECO's patched copy, whose bench reads its own
# vectors.
ECO_PROBES     := $(BUILD)/eco/probes
ECO_L15_FILES   = $(wildcard tb/models/*.v) $(call json_files,$(ECO_SRC)/design.json) \
                  $(call bench_files,$(ECO_SRC)/design.json) tb/probes/l15_hit_probe.sv

.PHONY: eco-l15-bound $(foreach r,$(L15_RUNS),eco-l15-bound-$(r))
eco-l15-bound: $(foreach r,$(L15_RUNS),eco-l15-bound-$(r))

define eco_l15_bound_rule
eco-l15-bound-$(1): $(ECO_SRC)/patched
	mkdir -p $(ECO_PROBES)/$(1)
	@printf '%s\n' +test=$(1) $$(ECO_L15_FILES) > $(ECO_PROBES)/$(1)/files.f
	@grep -q '^$(ECO_SRC)/rtl/fs_tag_sequencer.sv$$$$' $(ECO_PROBES)/$(1)/files.f || \
	  { echo "eco-l15-bound: the file list does not name the patched slice RTL"; exit 1; }
	@$$(call simulate,$(ECO_PROBES)/$(1)/files.f,whaleback_tb,1,$(ECO_PROBES)/$(1)/sim.log); status=$$$$?; \
	  grep -E '^(BENCH|L15|l15:|FIGURE l15)' $(ECO_PROBES)/$(1)/sim.log; \
	  test $$$$status -eq 0 || { tail -5 $(ECO_PROBES)/$(1)/sim.log; exit 1; }; \
	  grep -q '^FIGURE l15_hit_cycles [0-9]' $(ECO_PROBES)/$(1)/sim.log && \
	  ! grep -qE '^(BENCH FAIL|L15 FAIL)' $(ECO_PROBES)/$(1)/sim.log
endef

$(foreach r,$(L15_RUNS),$(eval $(call eco_l15_bound_rule,$(r))))
