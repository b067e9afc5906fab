# sbuf scan and four-state checks

CHECKS_DIR ?= build/checks
DB ?= $(or $(BUILD_DIR),build/sbuf)/5_scan.odb
CHAINS ?= $(dir $(DB))scan_chains.txt

.PHONY: scan-shift scan-shift-bad four-state four-state-bad packer-mutants packer-mutants-bad reset-order reset-order-bad

# Prove the two surviving packer mutants unobservable, and show the proof rejecting shadows that are read wrong
packer-mutants:
	PACKER_MUTANTS_DIR=$(CHECKS_DIR)/packer_mutants bash tests/formal/packer_mutants/run.sh

packer-mutants-bad:
	PACKER_MUTANTS_DIR=$(CHECKS_DIR)/packer_mutants_bad bash tests/formal/packer_mutants/run.sh bad

# Shift patterns through every scan chain of the stitched netlist
scan-shift:
	DB=$(DB) CHAINS=$(CHAINS) OUT=$(CHECKS_DIR)/scan_shift bash scripts/scan_shift.sh

# Show that the shift fails on chains 4 and 11 once their scan inputs are swapped
scan-shift-bad:
	@bad=$(CHECKS_DIR)/scan_shift_bad; rm -rf $$bad; mkdir -p $$bad; \
	echo "scan-shift-bad: swapping the scan inputs of chains 4 and 11 in a copy of $(DB)"; \
	if ! DB=$(DB) CHAINS=$(CHAINS) SWAPPED=$$bad/5_scan_swapped.odb \
	  openroad -no_init -no_splash -threads 1 -exit tests/cases/scan_swap.tcl > $$bad/swap.log 2>&1; then \
	  tail -n 3 $$bad/swap.log; echo "scan-shift-bad: FAIL, the swapped database was not written"; exit 1; \
	fi; \
	DB=$$bad/5_scan_swapped.odb CHAINS=$(CHAINS) OUT=$$bad/run bash scripts/scan_shift.sh > $$bad/run.log 2>&1; \
	status=$$?; grep -E "chain (4|11) |FAIL" $$bad/run.log; \
	if [ $$status -eq 0 ]; then \
	  echo "scan-shift-bad: FAIL, the shift passed a netlist with swapped chains"; exit 1; \
	fi; \
	if ! grep -q "chain 4 FAIL" $$bad/run.log || ! grep -q "chain 11 FAIL" $$bad/run.log || \
	  [ $$(grep -c "chain [0-9]* PASS" $$bad/run.log) -ne 14 ]; then \
	  echo "scan-shift-bad: FAIL, the shift did not fail on exactly chains 4 and 11, see $$bad/run.log"; exit 1; \
	fi; \
	echo "scan-shift-bad: the shift failed chains 4 and 11 and passed the other 14, as it must"

# Check that no control output is unknown after reset, in a four-state simulation of the RTL
four-state:
	OUT=$(CHECKS_DIR)/four_state bash scripts/four_state.sh

# Show that the check fails once the refill port's rsp_valid register has no reset
four-state-bad:
	@bad=$(CHECKS_DIR)/four_state_bad; rm -rf $$bad; mkdir -p $$bad; cp -r rtl $$bad/rtl; \
	echo "four-state-bad: applying tests/cases/four_state_unreset.patch to a copy of rtl"; \
	if ! patch -s -p1 -d $$bad < tests/cases/four_state_unreset.patch; then \
	  echo "four-state-bad: FAIL, the patch no longer applies to rtl"; exit 1; \
	fi; \
	RTL_DIR=$$bad/rtl OUT=$$bad/run bash scripts/four_state.sh > $$bad/run.log 2>&1; \
	status=$$?; grep -E "rsp_valid|FAIL" $$bad/run.log | head -n 8; \
	if [ $$status -eq 0 ]; then \
	  echo "four-state-bad: FAIL, the check passed an unreset rsp_valid"; exit 1; \
	fi; \
	if ! grep -q "rsp_valid is" $$bad/run.log; then \
	  echo "four-state-bad: FAIL, the check failed for another reason, see $$bad/run.log"; exit 1; \
	fi; \
	echo "four-state-bad: the check found the unknown rsp_valid, as it must"

# Routed inputs of the timing-target case
# DB keeps the scan database as its own default, so the routed one is taken unless DB is set.
TIMING_DB = $(if $(filter file,$(origin DB)),$(or $(BUILD_DIR),build/sbuf)/sbuf_final.odb,$(DB))
SPEF ?= build/signoff/sbuf/parasitics/SS.spef

.PHONY: timing-targets-bad

# Show clock_tree.tcl and cell_mix.tcl failing on a copy whose masters are changed, so the original SPEF still fits
timing-targets-bad:
	@bad=$(CHECKS_DIR)/timing_targets_bad; rm -rf $$bad; mkdir -p $$bad; \
	for input in $(TIMING_DB) $(SPEF); do \
	  if [ ! -f $$input ]; then echo "timing-targets-bad: FAIL, missing input $$input"; exit 1; fi; \
	done; \
	echo "timing-targets-bad: weakening a clk_sb branch, growing hold buffers and moving logic to SLVT in a copy of $(TIMING_DB)"; \
	if ! DB=$(TIMING_DB) BAD=$$bad/timing_bad.odb \
	  openroad -no_init -no_splash -threads 1 -exit tests/cases/timing_bad.tcl > $$bad/break.log 2>&1; then \
	  tail -n 3 $$bad/break.log; echo "timing-targets-bad: FAIL, the broken database was not written"; exit 1; \
	fi; \
	grep -E "^timing bad: ([0-9]|clk_sb)" $$bad/break.log; \
	echo "timing-targets-bad: running clock_tree.tcl at SS with $(SPEF)"; \
	DB=$$bad/timing_bad.odb SPEF=$(SPEF) CORNER=SS \
	  openroad -no_splash -threads 1 -exit scripts/clock_tree.tcl > $$bad/clock_tree.log 2>&1; \
	clock_status=$$?; grep -E "clk_sb|FAIL,|PASS at" $$bad/clock_tree.log; \
	echo "timing-targets-bad: running cell_mix.tcl"; \
	DB=$$bad/timing_bad.odb openroad -no_splash -threads 1 -exit scripts/cell_mix.tcl > $$bad/cell_mix.log 2>&1; \
	mix_status=$$?; grep -E "^cell_mix: (FAIL|PASS)" $$bad/cell_mix.log; \
	if [ $$clock_status -eq 0 ]; then \
	  echo "timing-targets-bad: FAIL, clock_tree.tcl passed a broken clk_sb tree"; exit 1; \
	fi; \
	if [ $$mix_status -eq 0 ]; then \
	  echo "timing-targets-bad: FAIL, cell_mix.tcl passed the broken cell mix"; exit 1; \
	fi; \
	missing=0; \
	for item in "clock_tree: FAIL insertion delay clk_sb at SS" "clock_tree: FAIL skew clk_sb at SS"; do \
	  grep -q "^$$item " $$bad/clock_tree.log || { echo "timing-targets-bad: no line \"$$item\""; missing=1; }; \
	done; \
	for item in "cell_mix: FAIL hold-cell area" "cell_mix: FAIL SLVT share"; do \
	  grep -q "^$$item " $$bad/cell_mix.log || { echo "timing-targets-bad: no line \"$$item\""; missing=1; }; \
	done; \
	if [ $$missing -ne 0 ]; then \
	  echo "timing-targets-bad: FAIL, the scripts failed for another reason, see $$bad"; exit 1; \
	fi; \
	echo "timing-targets-bad: clock_tree.tcl failed insertion and skew of clk_sb, cell_mix.tcl failed hold-cell area and SLVT share, as they must"

# Run reset_sb from the random starts whose rst_sb_n request lands just before a clk_ed edge
reset-order:
	RESET_ORDER_DIR=$(CHECKS_DIR)/reset_order bash tests/reset_order/run.sh

# Show the sweep failing every start on the bench that cleared its queues at the request
reset-order-bad:
	@mkdir -p $(CHECKS_DIR); RESET_ORDER_DIR=$(CHECKS_DIR)/reset_order_bad bash tests/reset_order/run.sh bad | tee $(CHECKS_DIR)/reset_order_bad.log; \
	if ! grep -q "^reset_order: 0 passed, [1-9][0-9]* failed" $(CHECKS_DIR)/reset_order_bad.log; then \
	  echo "reset-order-bad: FAIL, the sweep passed a start on the bench before the mend"; exit 1; \
	fi; \
	echo "reset-order-bad: every start failed on the bench before the mend, as it must"
