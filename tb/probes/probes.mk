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

# ----------------------------------------------------------------------------
# Slice alone on one fill-buffer line
# ----------------------------------------------------------------------------
# The errors run ends with a load of failing misses on a second slice beside
# the design. The sign-off bench may not override a design parameter, so
# there it keeps three fill-buffer lines and holds two of them with the fills
# of its first misses. This copy of the bench gives that slice FILL_LINES 1
# and holds no fill, which is the tighter case. Each substitution is checked,
# so that a change to the bench stops the target instead of running the copy
# unchanged.
STARVE        := $(PROBES)/starve-fill1
STARVE_BENCH  := $(STARVE)/whaleback_tb.sv
STARVE_MODELS  = $(wildcard tb/models/*.v)
STARVE_LINES  := '^BENCH|slice alone (loaded|[0-9]+ fetches)|^  port [0-3] warp'

$(STARVE_BENCH): $(call bench_files,design.json) tb/probes/probes.mk
	mkdir -p $(STARVE)
	sed -e 's/^  fetch_slice u_alone (/  fetch_slice #(.FILL_LINES(1)) u_alone (/' \
	    -e '/OP_ALONE:/s/int.(r\[159:128\])/0/' $< > $@.tmp
	grep -q '^  fetch_slice #(.FILL_LINES(1)) u_alone ($$' $@.tmp
	grep -qE '^ +OP_ALONE: alone_start\(.*, 0\);$$' $@.tmp
	mv $@.tmp $@

.PHONY: starve-fill1 starve-fill1-fault
starve-fill1: $(STARVE_BENCH)
	@printf '%s\n' +test=errors $(STARVE_MODELS) $(whaleback_l1i_FILES) $(STARVE_BENCH) > $(STARVE)/files.f
	@$(call simulate,$(STARVE)/files.f,whaleback_tb,1,$(STARVE)/sim.log); status=$$?; \
	  grep -E $(STARVE_LINES) $(STARVE)/sim.log; \
	  test $$status -eq 0 || { tail -5 $(STARVE)/sim.log; exit 1; }; \
	  grep -qE '^cycle [0-9]+: slice alone loaded for [0-9]+ cycles, bound [0-9]+, 0 fills held$$' $(STARVE)/sim.log && \
	  grep -qE '^cycle [0-9]+: slice alone .* longest open [0-9]+ cycles$$' $(STARVE)/sim.log && \
	  ! grep -q '^BENCH FAIL' $(STARVE)/sim.log && \
	  test "$$(grep '^BENCH' $(STARVE)/sim.log | tail -1)" = "BENCH PASS"

# ----------------------------------------------------------------------------
# Planted fault
# ----------------------------------------------------------------------------
# Without retry precedence a retrying miss competes for the one line with
# newer misses and loses while the load lasts. The copy of the RTL with that
# fault must fail on the age bound of the slice alone.
STARVE_FAULT       := $(PROBES)/starve-fill1-fault
STARVE_FAULT_PATCH := tests/cases/retry_without_precedence.patch

starve-fill1-fault: $(STARVE_BENCH) $(STARVE_FAULT_PATCH)
	rm -rf $(STARVE_FAULT)
	mkdir -p $(STARVE_FAULT)
	cp -a rtl $(STARVE_FAULT)/
	patch -p1 -F0 -N -s --no-backup-if-mismatch -d $(STARVE_FAULT) -i $(CURDIR)/$(STARVE_FAULT_PATCH)
	@printf '%s\n' +test=errors $(STARVE_MODELS) $(addprefix $(STARVE_FAULT)/,$(whaleback_l1i_FILES)) \
	  $(STARVE_BENCH) > $(STARVE_FAULT)/files.f
	@$(call simulate,$(STARVE_FAULT)/files.f,whaleback_tb,1,$(STARVE_FAULT)/sim.log); status=$$?; \
	  grep -E $(STARVE_LINES) $(STARVE_FAULT)/sim.log; \
	  test $$status -eq 1 && \
	  grep -qE '^BENCH FAIL cycle [0-9]+ \(starve *\): slice alone port [0-3] warp [0-9]+ handle 0x[0-9a-f]+ line 0x[0-9a-f]+: open for [0-9]+ cycles, bound [0-9]+$$' \
	    $(STARVE_FAULT)/sim.log
	@echo "starve-fill1-fault: the age bound refused a slice without retry precedence"
