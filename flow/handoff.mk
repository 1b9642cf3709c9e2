# ============================================================================
# handoff.mk : hand-off views and generated budget tables
# ============================================================================

HANDOFF         := $(BUILD)/handoff
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift

# $(call handoff_views): every view of every level
handoff_views = $(foreach l,$(LEVELS),$(addprefix $(HANDOFF)/$(l)/$(l), \
                  .gds .lef .v $(foreach c,$(HANDOFF_CORNERS),_$(c).lib _$(c).spef) \
                  $(foreach m,$(HANDOFF_MODES),_$(m).sdc)))

$(HANDOFF)/%: THREADS = $(HANDOFF_THREADS)

# ----------------------------------------------------------------------------
# Views of one level
# ----------------------------------------------------------------------------
# The layout command names its log folder after its first argument, so the
# level is given to the script again by a later LEVEL setting, which wins.
# $(call handoff_level,LEVEL,SOURCE,VIEWS)
define handoff_level

# Timing views, one corner a session, and the LEF with the slow one. The
# top's constraints drive every input in every mode, so its views read a
# copy without the driving cell, as the partitions' abstract mode does.
$(HANDOFF)/logs/$(1)_views.sdc: constraints/$(1).sdc
	mkdir -p $$(@D)
	sed '/set_driving_cell/d' $$< > $$@

$(3)/$(1)_%.lib: $(2)/final.odb $(2)/final.spef $(HANDOFF)/logs/$(1)_views.sdc flow/abstract.tcl $(FLOW_LIB) \
                 $(foreach b,$($(1)_BLOCKS),$(HANDOFF)/$(b)/$(b)_%.lib)
	$$(call layout,handoff/logs,flow/abstract.tcl,$(1)_views_$$*,LEVEL=$(1) CORNER=$$* STAGE=final VIEWS_FROM=$(2) VIEWS_DIR=$(3) VIEWS_SDC=$(HANDOFF)/logs/$(1)_views.sdc)

$(3)/$(1).lef: $(3)/$(1)_slow.lib ;

# Constraints of each mode, with the budgets' reference register resolved
$(3)/$(1)_%.sdc: $(2)/final.odb $(2)/final.spef constraints/$(1).sdc constraints/$(1)_%.sdc flow/handoff.tcl \
                 $(FLOW_LIB) $(foreach b,$($(1)_BLOCKS),$(foreach c,slow fast,$(HANDOFF)/$(b)/$(b)_$(c).lib))
	$$(call layout,handoff/logs,flow/handoff.tcl,$(1)_sdc_$$*,LEVEL=$(1) MODE=$$* VIEWS_FROM=$(2) VIEWS_DIR=$(3))

# The kit has one set of extraction rules, so every corner gets the same
# extraction.
$(3)/$(1)_%.spef: $(2)/final.spef
	mkdir -p $$(@D)
	cp $$< $$@

$(3)/$(1).v: $(2)/final.v
	mkdir -p $$(@D)
	cp $$< $$@

# The top's stream takes in the partitions' streams.
$(3)/$(1).gds: $(2)/final.def flow/stream.py \
               $(foreach b,$($(1)_BLOCKS),$(HANDOFF)/$(b)/$(b).gds $(HANDOFF)/$(b)/$(b).lef)
	mkdir -p $$(@D) $(HANDOFF)/logs
	klayout -zz -r flow/stream.py -rd platform=$$(KIT) -rd define=$$< -rd out=$$@ \
	  -rd lefs="$$(KIT_LEFS) $(foreach m,$($(1)_MACROS),$$(KIT)/lef/$(m).lef) $(foreach b,$($(1)_BLOCKS),$(HANDOFF)/$(b)/$(b).lef)" \
	  -rd gds="$(foreach b,$($(1)_BLOCKS),$(HANDOFF)/$(b)/$(b).gds) $$(KIT_GDS)" \
	  > $(HANDOFF)/logs/$(1)_stream.log 2>&1 || { tail -20 $(HANDOFF)/logs/$(1)_stream.log; exit 1; }
	grep '^stream' $(HANDOFF)/logs/$(1)_stream.log

endef

$(foreach l,$(LEVELS),$(eval $(call handoff_level,$(l),$(BUILD)/$(l),$(HANDOFF)/$(l))))

# ----------------------------------------------------------------------------
# Hand-off targets
# ----------------------------------------------------------------------------
# A level whose routed database is not built stops the target at the first
# missing file, which make names ("No rule to make target").
.PHONY: handoff
handoff: $(handoff_views)
	@echo "handoff: $(words $^) views in $(HANDOFF)"

# ----------------------------------------------------------------------------
# Budget and pin tables
# ----------------------------------------------------------------------------
# Pins and clock arrival are read from each partition's routed database,
# one corner a session, and the tables written into doc/generated, which is
# committed.
BUDGETS       := $(BUILD)/budgets
BUDGET_TABLES := $(foreach p,$(PARTITIONS),$(foreach c,$(HANDOFF_CORNERS),$(BUDGETS)/measured/$(p)_$(c).tsv))

$(BUDGETS)/%: THREADS = $(HANDOFF_THREADS)

define budget_session
$(BUDGETS)/measured/$(1)_%.tsv: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef constraints/$(1).sdc \
    constraints/$(1)_func.sdc flow/budgets.tcl $(FLOW_LIB)
	$$(call layout,budgets/measured,flow/budgets.tcl,$(1)_$$*,LEVEL=$(1) CORNER=$$* BUDGET_FROM=$(BUILD)/$(1) BUDGET_OUT=$$@)
endef
$(foreach p,$(PARTITIONS),$(eval $(call budget_session,$(p))))

.PHONY: budgets budgets-fault
budgets: $(BUDGET_TABLES) flow/budgets.py
	python3 flow/budgets.py --measured $(BUDGETS)/measured --out doc/generated

# A slow-corner table without the slice's drain_ack pin must stop the
# generator for both of its causes, and leave nothing written.
budgets-fault: $(BUDGET_TABLES) flow/budgets.py
	rm -rf $(BUDGETS)/fault
	mkdir -p $(BUDGETS)/fault/measured
	cp $(BUDGET_TABLES) $(BUDGETS)/fault/measured/
	grep -v -P '^pin\tdrain_ack\t' $(BUDGETS)/measured/fetch_slice_slow.tsv > $(BUDGETS)/fault/measured/fetch_slice_slow.tsv
	! python3 flow/budgets.py --measured $(BUDGETS)/fault/measured --out $(BUDGETS)/fault/out \
	    > $(BUDGETS)/fault/budgets.log
	cat $(BUDGETS)/fault/budgets.log
	grep -q "fetch_slice: the budget of drain_ack names no input pin" $(BUDGETS)/fault/budgets.log
	grep -q "fetch_slice: the pins at typical differ from those at slow" $(BUDGETS)/fault/budgets.log
	test ! -e $(BUDGETS)/fault/out
	@echo "budgets-fault: the generator refused the case as it should"
