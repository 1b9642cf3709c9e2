# ============================================================================
# handoff.mk : hand-off views and generated budget tables
# ============================================================================

HANDOFF         := $(BUILD)/handoff
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift
HANDOFF_DESIGNS := frozen eco

# The ECO rebuilds the slice and the top against it. The program table of
# the ECO design is the frozen one.
ECO_LEVELS := fetch_slice whaleback_l1i

# $(call handoff_source,DESIGN,LEVEL): folder of the level's routed database
handoff_source = $(if $(and $(filter eco,$(1)),$(filter $(2),$(ECO_LEVELS))),$(BUILD)/eco/$(2),$(BUILD)/$(2))

# $(call handoff_views,DESIGN)
handoff_views = $(foreach l,$(LEVELS),$(addprefix $(HANDOFF)/$(1)/$(l)/$(l), \
                  .gds .lef .v $(foreach c,$(HANDOFF_CORNERS),_$(c).lib _$(c).spef) \
                  $(foreach m,$(HANDOFF_MODES),_$(m).sdc)))

$(HANDOFF)/%: THREADS = $(HANDOFF_THREADS)

# ----------------------------------------------------------------------------
# Views of one level
# ----------------------------------------------------------------------------
# The layout command names its log folder after its first argument, so the
# level is given to the script again by a later LEVEL setting, which wins.
# $(call handoff_level,DESIGN,LEVEL,SOURCE,VIEWS)
define handoff_level

# Timing views, one corner a session, and the LEF with the slow one. The
# top's constraints drive every input in every mode, so its views read a
# copy without the driving cell, as the partitions' abstract mode does.
$(HANDOFF)/$(1)/logs/$(2)_views.sdc: constraints/$(2).sdc
	mkdir -p $$(@D)
	sed '/set_driving_cell/d' $$< > $$@

$(4)/$(2)_%.lib: $(3)/final.odb $(3)/final.spef $(HANDOFF)/$(1)/logs/$(2)_views.sdc flow/abstract.tcl $(FLOW_LIB) \
                 $(foreach b,$($(2)_BLOCKS),$(HANDOFF)/$(1)/$(b)/$(b)_%.lib)
	$$(call layout,handoff/$(1)/logs,flow/abstract.tcl,$(2)_views_$$*,LEVEL=$(2) CORNER=$$* STAGE=final VIEWS_FROM=$(3) VIEWS_DIR=$(4) VIEWS_SDC=$(HANDOFF)/$(1)/logs/$(2)_views.sdc)

$(4)/$(2).lef: $(4)/$(2)_slow.lib ;

# Constraints of each mode, with the budgets' reference register resolved
$(4)/$(2)_%.sdc: $(3)/final.odb $(3)/final.spef constraints/$(2).sdc constraints/$(2)_%.sdc flow/handoff.tcl \
                 $(FLOW_LIB) $(foreach b,$($(2)_BLOCKS),$(foreach c,slow fast,$(HANDOFF)/$(1)/$(b)/$(b)_$(c).lib))
	$$(call layout,handoff/$(1)/logs,flow/handoff.tcl,$(2)_sdc_$$*,LEVEL=$(2) MODE=$$* VIEWS_FROM=$(3) VIEWS_DIR=$(4))

# The kit has one set of extraction rules, so every corner gets the same
# extraction.
$(4)/$(2)_%.spef: $(3)/final.spef
	mkdir -p $$(@D)
	cp $$< $$@

$(4)/$(2).v: $(3)/final.v
	mkdir -p $$(@D)
	cp $$< $$@

# The top's stream takes in the partitions' streams of the same design.
$(4)/$(2).gds: $(3)/final.def flow/stream.py \
               $(foreach b,$($(2)_BLOCKS),$(HANDOFF)/$(1)/$(b)/$(b).gds $(HANDOFF)/$(1)/$(b)/$(b).lef)
	mkdir -p $$(@D) $(HANDOFF)/$(1)/logs
	klayout -zz -r flow/stream.py -rd platform=$$(KIT) -rd define=$$< -rd out=$$@ \
	  -rd lefs="$$(KIT_LEFS) $(foreach m,$($(2)_MACROS),$$(KIT)/lef/$(m).lef) $(foreach b,$($(2)_BLOCKS),$(HANDOFF)/$(1)/$(b)/$(b).lef)" \
	  -rd gds="$(foreach b,$($(2)_BLOCKS),$(HANDOFF)/$(1)/$(b)/$(b).gds) $$(KIT_GDS)" \
	  > $(HANDOFF)/$(1)/logs/$(2)_stream.log 2>&1 || { tail -20 $(HANDOFF)/$(1)/logs/$(2)_stream.log; exit 1; }
	grep '^stream' $(HANDOFF)/$(1)/logs/$(2)_stream.log

endef

# A level that the ECO leaves alone is handed over as its frozen views.
define handoff_frozen_copy
$(HANDOFF)/$(1)/$(2)/%: $(HANDOFF)/frozen/$(2)/%
	mkdir -p $$(@D)
	cp $$< $$@
endef

$(foreach l,$(LEVELS),$(eval $(call handoff_level,frozen,$(l),$(BUILD)/$(l),$(HANDOFF)/frozen/$(l))))
$(foreach l,$(LEVELS),$(eval $(if $(filter $(l),$(ECO_LEVELS)), \
  $(call handoff_level,eco,$(l),$(call handoff_source,eco,$(l)),$(HANDOFF)/eco/$(l)), \
  $(call handoff_frozen_copy,eco,$(l)))))

# ----------------------------------------------------------------------------
# Hand-off targets
# ----------------------------------------------------------------------------
# A design whose routed databases are not built stops at the first missing
# one, which make names ("No rule to make target").
.PHONY: handoff $(foreach d,$(HANDOFF_DESIGNS),handoff-$(d))
handoff: $(foreach d,$(HANDOFF_DESIGNS),handoff-$(d))

$(foreach d,$(HANDOFF_DESIGNS),$(eval handoff-$(d): $(call handoff_views,$(d))))
$(foreach d,$(HANDOFF_DESIGNS),handoff-$(d)):
	@echo "handoff: $(words $^) views of the $(@:handoff-%=%) design in $(HANDOFF)/$(@:handoff-%=%)"

# ----------------------------------------------------------------------------
# Budget and pin tables
# ----------------------------------------------------------------------------
# Pins and clock arrival are read from each partition's routed database,
# one corner a session, and the tables written into doc/generated, which is
# committed. BUDGET_DESIGN=eco reads the ECO design's databases.
BUDGETS       := $(BUILD)/budgets
BUDGET_DESIGN ?= frozen
BUDGET_TABLES := $(foreach p,$(PARTITIONS),$(foreach c,$(HANDOFF_CORNERS),$(BUDGETS)/$(BUDGET_DESIGN)/$(p)_$(c).tsv))

$(BUDGETS)/%: THREADS = $(HANDOFF_THREADS)

define budget_session
$(BUDGETS)/$(BUDGET_DESIGN)/$(1)_%.tsv: $(call handoff_source,$(BUDGET_DESIGN),$(1))/final.odb \
    $(call handoff_source,$(BUDGET_DESIGN),$(1))/final.spef constraints/$(1).sdc constraints/$(1)_func.sdc \
    flow/budgets.tcl $(FLOW_LIB)
	$$(call layout,budgets/$(BUDGET_DESIGN),flow/budgets.tcl,$(1)_$$*,LEVEL=$(1) CORNER=$$* BUDGET_FROM=$(call handoff_source,$(BUDGET_DESIGN),$(1)) BUDGET_OUT=$$@)
endef
$(foreach p,$(PARTITIONS),$(eval $(call budget_session,$(p))))

.PHONY: budgets budgets-fault
budgets: $(BUDGET_TABLES) flow/budgets.py
	python3 flow/budgets.py --measured $(BUDGETS)/$(BUDGET_DESIGN) --design $(BUDGET_DESIGN) --out doc/generated

# A slow-corner table without the slice's drain_ack pin must stop the
# generator for both of its causes, and leave nothing written.
budgets-fault: $(BUDGET_TABLES) flow/budgets.py
	rm -rf $(BUDGETS)/fault
	mkdir -p $(BUDGETS)/fault/measured
	cp $(BUDGET_TABLES) $(BUDGETS)/fault/measured/
	grep -v -P '^pin\tdrain_ack\t' $(BUDGETS)/$(BUDGET_DESIGN)/fetch_slice_slow.tsv > $(BUDGETS)/fault/measured/fetch_slice_slow.tsv
	! python3 flow/budgets.py --measured $(BUDGETS)/fault/measured --design fault --out $(BUDGETS)/fault/out \
	    > $(BUDGETS)/fault/budgets.log
	cat $(BUDGETS)/fault/budgets.log
	grep -q "fetch_slice: the budget of drain_ack names no input pin" $(BUDGETS)/fault/budgets.log
	grep -q "fetch_slice: the pins at typical differ from those at slow" $(BUDGETS)/fault/budgets.log
	test ! -e $(BUDGETS)/fault/out
	@echo "budgets-fault: the generator refused the case as it should"
