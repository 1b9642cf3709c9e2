# ============================================================================
# gate.mk : scan shift and four-state reset simulations of netlists
# ============================================================================

BUILD ?= build
GATE  := $(BUILD)/gate

GATE_LEVELS  := fetch_slice program_table whaleback_l1i
GATE_SCRIPTS := tb/gate/netlist.py tb/gate/scan_chains.py tb/gate/gate_files.py

fetch_slice_GATE_NETLISTS   := $(BUILD)/fetch_slice/final.v
program_table_GATE_NETLISTS := $(BUILD)/program_table/final.v
whaleback_l1i_GATE_NETLISTS := $(BUILD)/whaleback_l1i/final.v $(fetch_slice_GATE_NETLISTS) \
                               $(program_table_GATE_NETLISTS)

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
# The kit ships models of its RVT cells only. The LVT and SLVT cells behave
# alike, so their models are written from the RVT ones under the build folder.
$(GATE)/cells/cells.v: $(GATE_SCRIPTS) $(wildcard tb/models/*.v)
	python3 tb/gate/gate_files.py cells $(GATE)/cells

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# The chain table is counted from the netlists on every run, and the bench
# checks each chain against it.
.PHONY: scan-shift $(foreach l,$(GATE_LEVELS),scan-shift-$(l))
scan-shift: $(foreach l,$(GATE_LEVELS),scan-shift-$(l))

define gate_scan_rule
scan-shift-$(1): $(GATE)/cells/cells.v $($(1)_GATE_NETLISTS) tb/gate/scan_shift_tb.sv
	python3 tb/gate/gate_files.py scan $(1) $(GATE)/$(1)/scan $(GATE)/cells $($(1)_GATE_NETLISTS) > /dev/null
	@$$(call gate_simulate,$(GATE)/$(1)/scan/files.f,1,$(GATE)/$(1)/scan/sim.log); status=$$$$?; \
	  grep -E '^(scan:|SCAN|ERROR)' $(GATE)/$(1)/scan/sim.log; \
	  test $$$$status -eq 0 && grep -q '^SCAN PASS $(1):' $(GATE)/$(1)/scan/sim.log
endef

$(foreach l,$(GATE_LEVELS),$(eval $(call gate_scan_rule,$(l))))

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------
.PHONY: reset-x $(foreach l,$(GATE_LEVELS),reset-x-$(l))
reset-x: $(foreach l,$(GATE_LEVELS),reset-x-$(l))

define gate_reset_rule
reset-x-$(1): $(GATE)/cells/cells.v $($(1)_GATE_NETLISTS) tb/gate/reset_x_$(1)_tb.sv tb/gate/reset_checks.svh
	python3 tb/gate/gate_files.py reset $(1) $(GATE)/$(1)/reset $(GATE)/cells $($(1)_GATE_NETLISTS)
	@$$(call gate_simulate,$(GATE)/$(1)/reset/files.f,1,$(GATE)/$(1)/reset/sim.log); status=$$$$?; \
	  grep -E '^(reset:|RESET|ERROR)' $(GATE)/$(1)/reset/sim.log; \
	  test $$$$status -eq 0 && grep -q '^RESET PASS $(1):' $(GATE)/$(1)/reset/sim.log
endef

$(foreach l,$(GATE_LEVELS),$(eval $(call gate_reset_rule,$(l))))

# ----------------------------------------------------------------------------
# Planted faults
# ----------------------------------------------------------------------------
# Each check must refuse a netlist copy with a planted fault, name the chain
# or port that carries it and pass the others. Three scan faults: a slice flop
# taken out of chain 1, run against the chain table of the real netlist; a
# slice flop in chain 0 whose scan enable is tied low; and the same in the
# top's ring-domain chain 13. The reset fault leaves the register behind
# ring_out_valid unreset.
FAULT := $(GATE)/fault

.PHONY: scan-shift-fault reset-x-fault
scan-shift-fault: $(GATE)/cells/cells.v $(whaleback_l1i_GATE_NETLISTS) tb/gate/plant_fault.py tb/gate/scan_shift_tb.sv
	mkdir -p $(FAULT)
	python3 tb/gate/scan_chains.py fetch_slice $(fetch_slice_GATE_NETLISTS) --table $(FAULT)/fetch_slice_chains.tsv > /dev/null
	python3 tb/gate/plant_fault.py skip fetch_slice 1 $(FAULT)/skip.v $(fetch_slice_GATE_NETLISTS)
	python3 tb/gate/gate_files.py scan fetch_slice $(FAULT)/skip $(GATE)/cells $(FAULT)/skip.v \
	  --chains $(FAULT)/fetch_slice_chains.tsv
	@$(call gate_simulate,$(FAULT)/skip/files.f,1,$(FAULT)/skip/sim.log); status=$$?; \
	  grep -E '^(scan:|SCAN|ERROR)' $(FAULT)/skip/sim.log; \
	  test $$status -eq 1 && \
	  grep -q 'chain 1 (scan_in\[1\] to scan_out\[1\]) of fetch_slice fails' $(FAULT)/skip/sim.log && \
	  grep -q '^SCAN FAIL fetch_slice: 1 of 2 chains' $(FAULT)/skip/sim.log
	python3 tb/gate/plant_fault.py enable fetch_slice 0 $(FAULT)/enable.v $(fetch_slice_GATE_NETLISTS)
	python3 tb/gate/gate_files.py scan fetch_slice $(FAULT)/enable $(GATE)/cells $(FAULT)/enable.v > /dev/null
	@$(call gate_simulate,$(FAULT)/enable/files.f,1,$(FAULT)/enable/sim.log); status=$$?; \
	  grep -E '^(scan:|SCAN|ERROR)' $(FAULT)/enable/sim.log; \
	  test $$status -eq 1 && \
	  grep -q 'chain 0 (scan_in\[0\] to scan_out\[0\]) of fetch_slice fails' $(FAULT)/enable/sim.log && \
	  grep -q '^SCAN FAIL fetch_slice: 1 of 2 chains' $(FAULT)/enable/sim.log
	python3 tb/gate/plant_fault.py enable whaleback_l1i 13 $(FAULT)/ring_enable.v $(whaleback_l1i_GATE_NETLISTS)
	python3 tb/gate/gate_files.py scan whaleback_l1i $(FAULT)/ring_enable $(GATE)/cells $(FAULT)/ring_enable.v \
	  $(fetch_slice_GATE_NETLISTS) $(program_table_GATE_NETLISTS) > /dev/null
	@$(call gate_simulate,$(FAULT)/ring_enable/files.f,1,$(FAULT)/ring_enable/sim.log); status=$$?; \
	  grep -E '^(SCAN|ERROR)' $(FAULT)/ring_enable/sim.log; \
	  test $$status -eq 1 && \
	  grep -q 'chain 13 (scan_in\[13\] to scan_out\[13\]) of whaleback_l1i fails' $(FAULT)/ring_enable/sim.log && \
	  grep -q '^SCAN FAIL whaleback_l1i: 1 of 14 chains' $(FAULT)/ring_enable/sim.log
	@echo "scan-shift-fault: the scan check refused all three planted faults"

reset-x-fault: $(GATE)/cells/cells.v $(whaleback_l1i_GATE_NETLISTS) tb/gate/plant_fault.py \
               tb/gate/reset_x_whaleback_l1i_tb.sv tb/gate/reset_checks.svh
	mkdir -p $(FAULT)
	python3 tb/gate/plant_fault.py unreset whaleback_l1i ring_out_valid $(FAULT)/unreset.v $(whaleback_l1i_GATE_NETLISTS)
	python3 tb/gate/gate_files.py reset whaleback_l1i $(FAULT)/unreset $(GATE)/cells $(FAULT)/unreset.v \
	  $(fetch_slice_GATE_NETLISTS) $(program_table_GATE_NETLISTS)
	@$(call gate_simulate,$(FAULT)/unreset/files.f,1,$(FAULT)/unreset/sim.log); status=$$?; \
	  grep -E '^(RESET|ERROR)' $(FAULT)/unreset/sim.log; \
	  test $$status -eq 1 && \
	  grep -q 'whaleback_l1i output ring_out_valid is unknown' $(FAULT)/unreset/sim.log
	@echo "reset-x-fault: the reset check refused the unreset ring_out_valid register"
