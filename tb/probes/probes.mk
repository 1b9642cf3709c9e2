# ============================================================================
# probes.mk : RTL bench runs with a bound probe
# ============================================================================

BUILD  ?= build
PROBES := $(BUILD)/probes

bench_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(1))

# ----------------------------------------------------------------------------
# L1.5 hit bound
# ----------------------------------------------------------------------------
# The probe reaches inside the design, which the sign-off bench may not do, so
# it is bound into that bench from its own file and runs only here. The miss
# and install_race runs are the ones that hold L1.5 hits with no other traffic.
L15_RUNS  := miss install_race
L15_FILES  = $(wildcard tb/models/*.v) $(whaleback_l1i_FILES) $(call bench_files,design.json) \
             tb/probes/l15_hit_probe.sv

.PHONY: l15-bound $(foreach r,$(L15_RUNS),l15-bound-$(r)) l15-bound-fault
l15-bound: $(foreach r,$(L15_RUNS),l15-bound-$(r))

define l15_bound_rule
l15-bound-$(1):
	mkdir -p $(PROBES)/$(1)
	@printf '%s\n' +test=$(1) $$(L15_FILES) > $(PROBES)/$(1)/files.f
	@$$(call simulate,$(PROBES)/$(1)/files.f,whaleback_tb,1,$(PROBES)/$(1)/sim.log); status=$$$$?; \
	  grep -E '^(BENCH|L15|l15:|FIGURE l15)' $(PROBES)/$(1)/sim.log; \
	  test $$$$status -eq 0 || { tail -5 $(PROBES)/$(1)/sim.log; exit 1; }; \
	  grep -q '^FIGURE l15_hit_cycles [0-9]' $(PROBES)/$(1)/sim.log && \
	  ! grep -qE '^(BENCH FAIL|L15 FAIL)' $(PROBES)/$(1)/sim.log
endef

$(foreach r,$(L15_RUNS),$(eval $(call l15_bound_rule,$(r))))

# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------
# No L1.5 hit reaches the fill port within 3 cycles, so with that bound the
# probe must stop the miss run at its first timed hit and name it.
l15-bound-fault:
	mkdir -p $(PROBES)/fault
	@printf '%s\n' +define+L15_HIT_BOUND=3 +test=miss $(L15_FILES) > $(PROBES)/fault/files.f
	@$(call simulate,$(PROBES)/fault/files.f,whaleback_tb,1,$(PROBES)/fault/sim.log); status=$$?; \
	  grep -E '^(BENCH|L15|l15:|FIGURE l15)' $(PROBES)/fault/sim.log; \
	  test $$status -eq 1 && \
	  grep -qE '^L15 FAIL: L1.5 hit at slice [0-3] handle 0x[0-9a-f]+ line 0x[0-9a-f]+ took [0-9]+ cycles, bound 3$$' \
	    $(PROBES)/fault/sim.log
	@echo "l15-bound-fault: the probe refused a bound of 3 cycles"
