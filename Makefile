# ============================================================================
# Makefile : Whaleback-L1I build, flow and checks
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
BUILD       := build
THREADS     ?= 6
FLOW_HOME   ?= /opt/orfs/flow
export FLOW_HOME

LEVELS     := fetch_slice program_table whaleback_l1i
PARTITIONS := fetch_slice program_table

.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
# File lists come from the design descriptions that sign-off reads too.
json_files  = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

fetch_slice_FILES    ?= $(call json_files,designs/fetch_slice.json)
fetch_slice_MACROS   := fakeram_256x128 fakeram7_128x64
fetch_slice_BLOCKS   :=
fetch_slice_CLOCKS   := clk
fetch_slice_RESETS   := rst_n

program_table_FILES  ?= $(call json_files,designs/program_table.json)
program_table_MACROS := fakeram_256x64
program_table_BLOCKS :=
program_table_CLOCKS := clk
program_table_RESETS := rst_n

whaleback_l1i_FILES  ?= $(call json_files,design.json)
whaleback_l1i_MACROS := fakeram7_256x256 fakeram_256x64
whaleback_l1i_BLOCKS := fetch_slice program_table
whaleback_l1i_CLOCKS := clk ring_clk
whaleback_l1i_RESETS := rst_n ring_rst_n

FLOW_LIB := $(wildcard flow/lib/*.tcl)

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
include tools/tools.mk

# ----------------------------------------------------------------------------
# Model and testbench fragments
# ----------------------------------------------------------------------------
# Each folder's own make fragment is included here, one line a folder.
-include model/model.mk
include flow/flat.mk
include flow/handoff.mk
include tb/gate/gate.mk
include tb/probes/probes.mk

ifeq ($(wildcard model/model.mk),)
.PHONY: model
model:
	@echo "model/model.mk is missing, so there is no model to check"; exit 1
endif

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
.SECONDEXPANSION:

$(BUILD)/%/synth.v: $$($$*_FILES) constraints/%.sdc tools/synth.tcl tools/tools.mk
	$(call synthesize,$*,constraints/$*.sdc)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# Each stage starts from the database of the one before. The top floorplan
# reads the partitions' views, written again from their routed databases.
$(BUILD)/%/floorplan.odb: $(BUILD)/%/synth.v flow/%/floorplan.tcl flow/%/setup.tcl $(FLOW_LIB) \
                          $$(foreach b,$$($$*_BLOCKS),$(BUILD)/$$(b)/views.final)
	$(call layout,$*,flow/$*/floorplan.tcl,floorplan)

$(BUILD)/%/place.odb: $(BUILD)/%/floorplan.odb flow/place.tcl $(FLOW_LIB)
	$(call layout,$*,flow/place.tcl,place)

# Spare cells join after placement, so that the tree clocks their registers.
$(BUILD)/%/spares.odb: $(BUILD)/%/place.odb flow/spares.tcl flow/%/setup.tcl $(FLOW_LIB)
	$(call layout,$*,flow/spares.tcl,spares)

$(BUILD)/%/clock.odb: $(BUILD)/%/spares.odb flow/%/clock.tcl $(FLOW_LIB)
	$(call layout,$*,flow/$*/clock.tcl,clock)

$(BUILD)/%/eco.odb: $(BUILD)/%/clock.odb flow/%/eco.tcl $(FLOW_LIB)
	$(call layout,$*,flow/$*/eco.tcl,eco)

$(BUILD)/%/groute.odb: $(BUILD)/%/clock.odb flow/global_route.tcl $(FLOW_LIB)
	$(call layout,$*,flow/global_route.tcl,groute)
	$(call route_overflow,$(BUILD)/$*/groute.log)

# The router's own extraction read about 6% more capacitance on the clock
# nets than sign-off's, so the routed and final wires are extracted by the
# open extractor from the DEF, as sign-off does.
$(BUILD)/%/routed.odb: $(BUILD)/%/groute.odb flow/route.tcl flow/extract.tcl $(FLOW_LIB)
	$(call layout,$*,flow/route.tcl,route)
	$(call extract,$*,routed)

# The last hold and setup misses are repaired on the routed database, against
# its extracted wires, and the touched nets routed again.
$(BUILD)/%/final.odb: $(BUILD)/%/routed.odb flow/timing_eco.tcl flow/extract.tcl flow/final_report.tcl $(FLOW_LIB)
	$(call layout,$*,flow/timing_eco.tcl,timing_eco)
	$(call extract,$*,final)
	$(call layout,$*,flow/final_report.tcl,final_report)

$(BUILD)/fetch_slice/fetch_slice.lef: $(BUILD)/fetch_slice/clock.odb flow/abstract.tcl
	$(call layout,fetch_slice,flow/abstract.tcl,abstract_fast,CORNER=fast)
	$(call layout,fetch_slice,flow/abstract.tcl,abstract_typical,CORNER=typical)
	$(call layout,fetch_slice,flow/abstract.tcl,abstract_slow,CORNER=slow)

$(BUILD)/program_table/program_table.lef: $(BUILD)/program_table/clock.odb flow/abstract.tcl
	$(call layout,program_table,flow/abstract.tcl,abstract_fast,CORNER=fast)
	$(call layout,program_table,flow/abstract.tcl,abstract_typical,CORNER=typical)
	$(call layout,program_table,flow/abstract.tcl,abstract_slow,CORNER=slow)

.PHONY: $(foreach l,$(LEVELS),synth-$(l) floorplan-$(l) place-$(l) spares-$(l) clock-$(l) eco-$(l) groute-$(l) route-$(l))
$(foreach l,$(LEVELS),$(eval synth-$(l): $(BUILD)/$(l)/synth.v))
$(foreach l,$(LEVELS),$(eval floorplan-$(l): $(BUILD)/$(l)/floorplan.odb))
$(foreach l,$(LEVELS),$(eval place-$(l): $(BUILD)/$(l)/place.odb))
$(foreach l,$(LEVELS),$(eval spares-$(l): $(BUILD)/$(l)/spares.odb))
$(foreach l,$(LEVELS),$(eval clock-$(l): $(BUILD)/$(l)/clock.odb))
$(foreach l,$(LEVELS),$(eval eco-$(l): $(BUILD)/$(l)/eco.odb))
$(foreach l,$(LEVELS),$(eval groute-$(l): $(BUILD)/$(l)/groute.odb))
$(foreach l,$(LEVELS),$(eval route-$(l): $(BUILD)/$(l)/final.odb))

# Every stage's database is kept, so that a run restarts from the stage that
# changed.
.SECONDARY: $(foreach l,$(LEVELS),$(foreach s,floorplan place spares clock groute routed final,$(BUILD)/$(l)/$(s).odb) \
                                   $(foreach f,def v spef,$(BUILD)/$(l)/final.$(f)))

# The routed views replace the clock-stage ones under the same names, which
# the top's sign-off reads. The early checks keep the clock-stage views,
# since they run without a routed partition.
$(BUILD)/%/views.final: $(BUILD)/%/final.odb flow/abstract.tcl
	$(call layout,$*,flow/abstract.tcl,abstract_fast,CORNER=fast STAGE=final)
	$(call layout,$*,flow/abstract.tcl,abstract_typical,CORNER=typical STAGE=final)
	$(call layout,$*,flow/abstract.tcl,abstract_slow,CORNER=slow STAGE=final)
	touch $@

.PHONY: abstract-fetch_slice abstract-program_table
abstract-fetch_slice:   $(BUILD)/fetch_slice/fetch_slice.lef
abstract-program_table: $(BUILD)/program_table/program_table.lef

.PHONY: views-fetch_slice views-program_table
views-fetch_slice:      $(BUILD)/fetch_slice/views.final
views-program_table:    $(BUILD)/program_table/views.final

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# Cells stay instances of the kit's own layouts. The top takes in the
# partitions' streams, so its GDS holds the whole design.
KIT       := $(FLOW_HOME)/platforms/asap7
KIT_LEFS  := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach f,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(f)_1x_220121a.lef)
KIT_GDS   := $(foreach f,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(f)_220121a.gds)

# $(call extract,LEVEL,STAGE)
define extract
	LEFS="$(KIT_LEFS) $(foreach m,$($(1)_MACROS),$(KIT)/lef/$(m).lef) $(foreach b,$($(1)_BLOCKS),$(BUILD)/$(b)/$(b).lef)" \
	DEF=$(BUILD)/$(1)/$(2).def SPEF=$(BUILD)/$(1)/$(2).spef PLATFORM=$(KIT) \
	  openroad -no_splash -exit -threads $(THREADS) flow/extract.tcl > $(BUILD)/$(1)/$(2)_extract.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/$(2)_extract.log; exit 1; }
	grep -h 'RCX-0045' $(BUILD)/$(1)/$(2)_extract.log
endef

$(BUILD)/%/final.def: $(BUILD)/%/final.odb ;
$(BUILD)/%/final.v: $(BUILD)/%/final.odb ;
$(BUILD)/%/final.spef: $(BUILD)/%/final.odb ;

$(BUILD)/%/final.gds: $(BUILD)/%/final.def flow/stream.py $$(foreach b,$$($$*_BLOCKS),$(BUILD)/$$(b)/final.gds)
	klayout -zz -r flow/stream.py -rd platform=$(KIT) -rd define=$< -rd out=$@ \
	  -rd lefs="$(KIT_LEFS) $(foreach m,$($*_MACROS),$(KIT)/lef/$(m).lef) $(foreach b,$($*_BLOCKS),$(BUILD)/$(b)/$(b).lef)" \
	  -rd gds="$(foreach b,$($*_BLOCKS),$(BUILD)/$(b)/final.gds) $(KIT_GDS)" \
	  > $(BUILD)/$*/stream.log 2>&1 || { tail -20 $(BUILD)/$*/stream.log; exit 1; }
	grep '^stream' $(BUILD)/$*/stream.log

.PHONY: $(foreach l,$(LEVELS),gds-$(l))
$(foreach l,$(LEVELS),$(eval gds-$(l): $(BUILD)/$(l)/final.gds))

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
.PHONY: equiv-fetch_slice
equiv-fetch_slice: $(BUILD)/fetch_slice/clock.odb
	$(call equivalence,fetch_slice,$(BUILD)/fetch_slice/clock.v)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The top's early run reads its synthesized netlist, with the partitions'
# views written after their clock trees.
early_input = $(if $(filter whaleback_l1i,$(1)),$(BUILD)/$(1)/synth.v,$(BUILD)/$(1)/clock.def)

.PHONY: bench $(foreach l,$(LEVELS),bench-$(l) early-$(l))
bench: $(foreach l,$(LEVELS),bench-$(l))

$(foreach l,$(LEVELS),bench-$(l)):
	signoff run signoff/$(@:bench-%=%).toml -j $(THREADS) --only lock,design,bench \
	  --out $(BUILD)/signoff/$(@:bench-%=%).bench

early-fetch_slice:   $(BUILD)/fetch_slice/clock.odb
early-program_table: $(BUILD)/program_table/clock.odb
early-whaleback_l1i: $(BUILD)/whaleback_l1i/synth.v $(BUILD)/fetch_slice/fetch_slice.lef \
                     $(BUILD)/program_table/program_table.lef

$(foreach l,$(LEVELS),early-$(l)):
	signoff run signoff/$(@:early-%=%).toml -j $(THREADS) --early $(call early_input,$(@:early-%=%)) \
	  --out $(BUILD)/signoff/$(@:early-%=%).early

# Whole sign-off, one level at a time, the partitions first: the top's run
# needs each partition's verdict on the same GDS. The project's own checks
# follow, for what the command does not measure.
SIGNOFF_THREADS ?= 4

# The top's whole run takes the most memory (up to 18 GB on twelve cores in
# run 68), so its cores can be set apart from the partitions'.
SIGNOFF_TOP_THREADS ?= $(SIGNOFF_THREADS)
signoff_threads = $(if $(filter whaleback_l1i%,$(1)),$(SIGNOFF_TOP_THREADS),$(SIGNOFF_THREADS))

# Every check runs even where an earlier one misses (make -k), and the run
# fails at the end if any did. Each level's verdict is kept in a file, so a
# later run signs off again only the levels whose inputs changed.
.PHONY: signoff signoff-all signoff-verdicts $(foreach l,$(LEVELS),signoff-$(l))
signoff:
	$(MAKE) --no-print-directory -k signoff-all

signoff-all: signoff-verdicts flat-timing signoff-metrics scan-shift reset-x l15-bound starve-fill1 signoff-faults

# The metrics read the fetch rate from the top's sign-off bench, so they
# wait for it. The fault cases that need routed netlists run here rather
# than in CI.
.PHONY: signoff-metrics signoff-faults
signoff-metrics: $(BUILD)/signoff/whaleback_l1i.verdict $(METRICS_INPUTS)
	$(MAKE) --no-print-directory metrics

signoff-faults: $(BUILD)/signoff/whaleback_l1i.verdict $(METRICS_INPUTS)
	$(MAKE) --no-print-directory -k scan-shift-fault reset-x-fault flat-timing-fault metrics-fault

$(BUILD)/signoff/%.verdict: $(BUILD)/%/final.gds signoff/%.toml signoff/%.limits.toml signoff/pending
	mkdir -p $(BUILD)/signoff
	signoff run signoff/$*.toml -j $(call signoff_threads,$*) --record --out $(BUILD)/signoff/$*.full \
	  > $(BUILD)/signoff/$*.full.log 2>&1; tail -25 $(BUILD)/signoff/$*.full.log
	grep -h '^SIGNOFF ' $(BUILD)/signoff/$*.full.log > $@

$(BUILD)/signoff/program_table.verdict: $(BUILD)/signoff/fetch_slice.verdict
$(BUILD)/signoff/whaleback_l1i.verdict: $(BUILD)/signoff/fetch_slice.verdict $(BUILD)/signoff/program_table.verdict

$(foreach l,$(LEVELS),signoff-$(l)): signoff-%: $(BUILD)/signoff/%.verdict
	@cat $<; grep -q '^SIGNOFF PASS' $<

signoff-verdicts: $(foreach l,$(LEVELS),signoff-$(l))

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
.PHONY: check-floorplan check-floorplan-fault $(foreach l,$(LEVELS),check-floorplan-$(l))
check-floorplan: $(foreach p,$(PARTITIONS),check-floorplan-$(p))

# Utilization is judged after the clock tree and its repair, which add about
# three points to a placed partition. The top is checked on its own target,
# outside CI, since it needs the routed partitions.
$(foreach l,$(LEVELS),check-floorplan-$(l)): check-floorplan-%: $(BUILD)/%/clock.def
	python3 flow/check_floorplan.py $* $(BUILD)/$*/clock.def

# The first case is a cut-down placed slice with five planted faults, the
# second the slice's spare groups with six more. The check must fail on each
# case and name every fault.
check-floorplan-fault:
	@mkdir -p $(BUILD)
	@python3 flow/check_floorplan.py fetch_slice tests/cases/floorplan_bad.def > $(BUILD)/check_floorplan_fault.log; \
	  status=$$?; cat $(BUILD)/check_floorplan_fault.log; \
	  test $$status -eq 1 && \
	  grep -q 'stands in E' $(BUILD)/check_floorplan_fault.log && \
	  grep -q 'cells lie in the 10.00 um channel' $(BUILD)/check_floorplan_fault.log && \
	  grep -q 'fetch_req_valid\[1\] lies on the south edge' $(BUILD)/check_floorplan_fault.log && \
	  grep -q 'not swapped for scan flops' $(BUILD)/check_floorplan_fault.log && \
	  grep -q 'of the cells are SLVT' $(BUILD)/check_floorplan_fault.log && \
	  echo "check-floorplan-fault: the check refused the case as it should"
	@python3 flow/check_floorplan.py fetch_slice tests/cases/spares_bad.def > $(BUILD)/check_spares_fault.log; \
	  status=$$?; cat $(BUILD)/check_spares_fault.log; \
	  test $$status -eq 1 && \
	  grep -q 'spare group retire lacks 1 OR3x1_ASAP7_75t_[A-Z]*$$' $(BUILD)/check_spares_fault.log && \
	  grep -q 'spare_miss_queue_05_NAND2x1 B on spare_tag_west_low' $(BUILD)/check_spares_fault.log && \
	  grep -q 'from its mean place, spare_fill_buffer_14_XOR2x2 at' $(BUILD)/check_spares_fault.log && \
	  grep -q 'spare group tag_east has 1 SLVT cell' $(BUILD)/check_spares_fault.log && \
	  grep -q 'spare_retire_00_INVx1 Y driving 1 pin' $(BUILD)/check_spares_fault.log && \
	  grep -q 'spare register spare_tag_west_27_SDFHx1: clock net .* not by a buffer of the tree' $(BUILD)/check_spares_fault.log && \
	  echo "check-floorplan-fault: the check refused the spare case as it should"

# The stage gates must refuse a placed slice with a bad constraint file, a
# turned macro and a cell off its supply.
.PHONY: check-gates-fault
check-gates-fault: $(BUILD)/fetch_slice/place.odb flow/check_gates_fault.tcl
	$(call layout,fetch_slice,flow/check_gates_fault.tcl,gates_fault)
	grep -q 'refused all four planted faults' $(BUILD)/fetch_slice/gates_fault.log

$(BUILD)/%/place.def: $(BUILD)/%/place.odb ;
$(BUILD)/%/clock.def: $(BUILD)/%/clock.odb ;

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------
# One picture a level from its clock-stage database and one from its routed
# database, for the documents. The top needs a wider image, or its cells are
# too small to be drawn.
picture_width = $(if $(filter whaleback_l1i,$(1)),2400,1200)

.PHONY: pictures pictures-routed
pictures: $(foreach l,$(LEVELS),doc/images/$(l)_clock.png)
pictures-routed: $(foreach l,$(LEVELS),doc/images/$(l)_route.png)

doc/images/%_clock.png: $(BUILD)/%/clock.odb flow/picture.tcl
	mkdir -p doc/images
	LEVEL=$* STAGE=clock WIDTH=$(call picture_width,$*) IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(BUILD)/$*/picture.log 2>&1

doc/images/%_route.png: $(BUILD)/%/final.odb flow/picture.tcl
	mkdir -p doc/images
	LEVEL=$* STAGE=final WIDTH=$(call picture_width,$*) IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(BUILD)/$*/picture_route.log 2>&1


# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
.PHONY: ci
ci:
	.ci/run

# ----------------------------------------------------------------------------
# Help and cleaning
# ----------------------------------------------------------------------------
.PHONY: help clean
help:
	@echo "make synth-LEVEL | floorplan-LEVEL | place-LEVEL | clock-LEVEL   (LEVEL: $(LEVELS))"
	@echo "make groute-LEVEL | route-LEVEL | gds-LEVEL | views-PARTITION | pictures-routed"
	@echo "make bench | early-LEVEL | equiv-fetch_slice | check-floorplan | ci | model"
	@echo "make signoff | signoff-LEVEL | flat-timing | metrics | scan-shift | reset-x | l15-bound | starve-fill1"
	@echo "make handoff | budgets"

clean:
	rm -rf $(foreach l,$(LEVELS),$(BUILD)/$(l)/*)
