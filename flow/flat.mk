# ============================================================================
# flat.mk : flat timing across levels and design metrics
# ============================================================================

FLAT          := $(BUILD)/flat
FLAT_FAULT    := $(FLAT)/fault
FLAT_THREADS  ?= 4
FLAT_SESSIONS := $(foreach mode,func shift,$(foreach corner,slow typical fast,$(mode)_$(corner)))

# The routed netlists and parasitics are timed as they stand. No rule here
# builds them, so a missing one stops make and a stale one is not rebuilt.
FLAT_INPUTS   := $(foreach l,$(LEVELS),$(BUILD)/$(l)/final.v $(BUILD)/$(l)/final.spef)
FLAT_SCRIPTS  := flow/flat_timing.tcl flow/lib/kit.tcl flow/lib/checks.tcl \
                 constraints/whaleback_l1i.sdc constraints/whaleback_l1i_func.sdc \
                 constraints/whaleback_l1i_shift.sdc
METRICS_INPUTS := $(foreach c,slow typical fast,$(FLAT)/func_$(c).tsv) flow/metrics.py flow/check_floorplan.py $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/clock.def)

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# One session a mode and corner. A session stops on an input that it cannot
# read or annotate fully, and leaves its slack to the check below, so that
# every session runs and reports even where one misses.
$(FLAT)/%.tsv: THREADS = $(FLAT_THREADS)
$(FLAT)/%.tsv: $(FLAT_INPUTS) $(FLAT_SCRIPTS)
	$(call layout,flat,flow/flat_timing.tcl,$*,SESSION=$* MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)))

# Every session must leave a passing summary line, and all must have read
# the same files, since a level can be rebuilt between two sessions.
.PHONY: flat-timing flat-timing-fault
# $(call flat_verdict,FOLDER)
define flat_verdict
	@status=0; \
	for session in $(FLAT_SESSIONS); do \
	  line=$$(grep -h "^timing: flat $$session," $(1)/$$session.log); \
	  if [ -z "$$line" ]; then echo "flat-timing: $$session left no summary line"; status=1; continue; fi; \
	  echo "$$line"; \
	  case "$$line" in *", PASS") ;; *) status=1 ;; esac; \
	done; \
	stamps=$$(for session in $(FLAT_SESSIONS); do sed -n '/^File /,/^$$/p' $(1)/$$session.rpt | md5sum; done | sort -u | wc -l); \
	if [ $$stamps -ne 1 ]; then echo "flat-timing: the sessions timed different databases"; status=1; fi; \
	if [ $$status -ne 0 ]; then echo "flat-timing: FAIL"; exit 1; fi; \
	echo "flat-timing: PASS"
endef

flat-timing: $(foreach s,$(FLAT_SESSIONS),$(FLAT)/$(s).tsv)
	$(call flat_verdict,$(FLAT))

# Two bad inputs, each of which must stop the session for its own reason: a
# slice instance whose SPEF is missing, and a program table SPEF cut after
# its first 10,000 nets. The case sessions are made by a second make.
$(FLAT_FAULT)/%.tsv: THREADS = $(FLAT_THREADS)
$(FLAT_FAULT)/%.tsv: $(FLAT_SCRIPTS)
	$(call layout,flat/fault,flow/flat_timing.tcl,$*,SESSION=$* MODE=func CORNER=slow FLAT_SPEF="$(FLAT_SPEF)")

flat-timing-fault: $(FLAT_INPUTS) $(FLAT_SCRIPTS)
	rm -f $(FLAT_FAULT)/*.tsv $(FLAT_FAULT)/*.rpt $(FLAT_FAULT)/*.log $(FLAT_FAULT)/*.spef
	mkdir -p $(FLAT_FAULT)
	awk '/^\*D_NET/ { nets++ } nets <= 10000' $(BUILD)/program_table/final.spef > $(FLAT_FAULT)/program_table_cut.spef
	! $(MAKE) --no-print-directory $(FLAT_FAULT)/missing.tsv FLAT_SPEF="u_slice2 $(FLAT_FAULT)/absent.spef"
	grep -q "FLOW FAULT: SPEF $(FLAT_FAULT)/absent.spef for u_slice2 is missing" $(FLAT_FAULT)/missing.log
	! $(MAKE) --no-print-directory $(FLAT_FAULT)/cut.tsv FLAT_SPEF="u_program_table $(FLAT_FAULT)/program_table_cut.spef"
	grep -q "FLOW FAULT: [0-9]* drivers with loads have no parasitics" $(FLAT_FAULT)/cut.log
	@echo "flat-timing-fault: both bad inputs stopped the check for their own reason"

# ----------------------------------------------------------------------------
# Metrics
# ----------------------------------------------------------------------------
.PHONY: metrics metrics-fault
metrics: $(METRICS_INPUTS)
	python3 flow/metrics.py --out $(FLAT)/metrics.rst

# A slice whose RVT and LVT cells all became SLVT must fail on its share.
metrics-fault: $(METRICS_INPUTS)
	mkdir -p $(FLAT_FAULT)
	sed -E '/TAPCELL/!s/(_ASAP7_75t_)(R|L) /\1SL /' $(BUILD)/fetch_slice/final.def > $(FLAT_FAULT)/fetch_slice_slvt.def
	! python3 flow/metrics.py --def fetch_slice=$(FLAT_FAULT)/fetch_slice_slvt.def \
	    --out $(FLAT_FAULT)/metrics.rst > $(FLAT_FAULT)/metrics.log
	grep -q "fetch_slice: .* of the cells are SLVT" $(FLAT_FAULT)/metrics.log
	grep -q "whole design has .* SLVT cells" $(FLAT_FAULT)/metrics.log
	@echo "metrics-fault: the SLVT share of the case was refused"
