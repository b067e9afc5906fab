# sbuf implementation flow

export BUILD_DIR ?= build/sbuf
export RTL_LIST ?= rtl/files.f
export FLOW_SDC ?= constraints/sbuf_flow.sdc
export PLACE_TIMING_DRIVEN ?= 1
export NUM_ENGINES ?= 4
# Defaults here, since make exports an unset variable as an empty one
export THREADS ?= 4
export ROUTE_TRIAL ?= 0
export ROUTE_FIRST_PASSES ?= 64
export REPAIR_PASSES ?= 60
export REPAIR_HOP_PASSES ?= 4
export ECO_PASSES ?= 64
export ECO_REROUTE ?= touched
export ECO ?= 1
export TMPDIR ?= /tmp

OPENROAD := openroad -no_init -no_splash -exit
STAGE := flow/stage.sh
COMMON := flow/config.tcl flow/kit.tcl
TIMED := $(COMMON) flow/load.tcl $(FLOW_SDC)
LATE := $(TIMED) flow/config_route.tcl
RTL_FILES = $(shell grep -v -E '^[[:space:]]*(//|\#|$$)' $(RTL_LIST))

.PHONY: synth floorplan pdn place scan cts grt droute repair route extract eco eco_route extract_eco fix_vt finish flow-to-place picture picture-layers picture-routed check-floorplan check-floorplan-bad

# Stages, each rerun only when its inputs' content changes
synth:
	@$(STAGE) synth $(BUILD_DIR)/1_synth.v -- yosys -c flow/synth.tcl -- \
	  flow/synth.tcl flow/unit_cells.py $(COMMON) $(RTL_LIST) $(RTL_FILES)

floorplan: synth
	@$(STAGE) floorplan $(BUILD_DIR)/2_floorplan.odb -- $(OPENROAD) flow/floorplan.tcl -- \
	  flow/floorplan.tcl flow/read_level.tcl $(COMMON) $(BUILD_DIR)/1_synth.v

pdn: floorplan
	@$(STAGE) pdn $(BUILD_DIR)/3_pdn.odb -- $(OPENROAD) flow/pdn.tcl -- \
	  flow/pdn.tcl $(COMMON) $(BUILD_DIR)/2_floorplan.odb

place: pdn
	@$(STAGE) place $(BUILD_DIR)/4_place.odb -- $(OPENROAD) flow/place.tcl -- \
	  flow/place.tcl flow/read_level.tcl $(TIMED) $(BUILD_DIR)/3_pdn.odb

scan: place
	@$(STAGE) scan $(BUILD_DIR)/5_scan.odb -- $(OPENROAD) flow/scan.tcl -- \
	  flow/scan.tcl $(TIMED) $(BUILD_DIR)/4_place.odb

cts: scan
	@$(STAGE) cts $(BUILD_DIR)/6_cts.odb -- $(OPENROAD) flow/cts.tcl -- \
	  flow/cts.tcl flow/cts_build.tcl flow/cts_trunk.tcl flow/scan_restitch.tcl $(LATE) $(BUILD_DIR)/5_scan.odb

grt: cts
	@$(STAGE) grt $(BUILD_DIR)/7_1_grt.odb -- $(OPENROAD) flow/grt.tcl -- \
	  flow/grt.tcl flow/grt_hold.tcl flow/route_layers.tcl $(LATE) $(BUILD_DIR)/6_cts.odb

droute: grt
	@$(STAGE) droute $(BUILD_DIR)/7_2_droute.odb -- $(OPENROAD) flow/droute.tcl -- \
	  flow/droute.tcl $(LATE) $(BUILD_DIR)/7_1_grt.odb

# Repair passes in hops, each in a process of its own, so that a stopped stage goes on from its last hop
repair: droute
	@$(STAGE) repair $(BUILD_DIR)/7_3_repair.odb -- flow/route_repair.sh -- \
	  flow/route_repair.sh flow/route_repair.tcl flow/route_prescan.py $(COMMON) $(BUILD_DIR)/7_2_droute.odb

route: repair
	@$(STAGE) route $(BUILD_DIR)/7_route.odb -- $(OPENROAD) flow/route.tcl -- \
	  flow/route.tcl $(COMMON) $(BUILD_DIR)/7_3_repair.odb

# Extract the routed wires with the kit's via resistances, in a process that writes no database
extract: route
	@$(STAGE) extract $(BUILD_DIR)/7_route.spef -- env CHECKPOINT=7_route.odb SPEF=7_route.spef $(OPENROAD) \
	  flow/extract_vias.tcl -- flow/extract_vias.tcl $(COMMON) $(BUILD_DIR)/7_route.odb

# The ECO round on the routed wires, and the detailed routes for its edits in a process of its own. A round that
# touches no net keeps its database without routing.
eco: extract
	@$(STAGE) eco $(BUILD_DIR)/8_1_eco_grt.odb -- env FIX_CHECKPOINT=7_route.odb FIX_SPEF=7_route.spef \
	  FIX_OUT=8_1_eco_grt.odb FIX_NETS=8_1_eco_nets.txt FIX_TAG=eco FIX_SETUP_MARGIN=5 $(OPENROAD) flow/fix_round.tcl -- \
	  flow/fix_round.tcl flow/eco_threshold.tcl flow/route_layers.tcl $(LATE) $(BUILD_DIR)/7_route.odb $(BUILD_DIR)/7_route.spef

eco_route: eco
	@$(STAGE) eco_route $(BUILD_DIR)/8_eco.odb -- env ROUTE_BASE=8_1_eco_grt.odb ROUTE_NETS=8_1_eco_nets.txt \
	  ROUTE_OUT=8_eco.odb ROUTE_TAG=eco flow/route_round.sh -- \
	  flow/route_round.sh flow/route_touched.tcl flow/route_prescan.py $(COMMON) $(BUILD_DIR)/8_1_eco_grt.odb \
	  $(BUILD_DIR)/8_1_eco_nets.txt

# Threshold swaps alone on the ECO route, with its wires extracted again: nothing is routed after them
extract_eco: eco_route
	@$(STAGE) extract_eco $(BUILD_DIR)/8_eco.spef -- env CHECKPOINT=8_eco.odb SPEF=8_eco.spef $(OPENROAD) \
	  flow/extract_vias.tcl -- flow/extract_vias.tcl $(COMMON) $(BUILD_DIR)/8_eco.odb

fix_vt: extract_eco
	@$(STAGE) fix_vt $(BUILD_DIR)/9_fix_vt.odb -- env FIX_CHECKPOINT=8_eco.odb FIX_SPEF=8_eco.spef \
	  FIX_OUT=9_fix_vt.odb FIX_TAG=fix_vt $(OPENROAD) flow/fix_vt.tcl -- \
	  flow/fix_vt.tcl flow/eco_threshold.tcl $(LATE) $(BUILD_DIR)/8_eco.odb $(BUILD_DIR)/8_eco.spef

# ECO=0 streams the routed database without the ECO stages
ifeq ($(ECO),0)
finish: route
	@$(STAGE) finish $(BUILD_DIR)/sbuf.gds -- env FINISH_CHECKPOINT=7_route.odb $(OPENROAD) flow/finish.tcl -- \
	  flow/finish.tcl $(LATE) $(BUILD_DIR)/7_route.odb
else
finish: fix_vt
	@$(STAGE) finish $(BUILD_DIR)/sbuf.gds -- env FINISH_CHECKPOINT=9_fix_vt.odb $(OPENROAD) flow/finish.tcl -- \
	  flow/finish.tcl $(LATE) $(BUILD_DIR)/9_fix_vt.odb
endif

# Placement with scan chains stitched, as CI runs it
flow-to-place: scan

# Draw the placed design
picture:
	$(OPENROAD) flow/picture.tcl
	klayout -zz -rd boxes=$(BUILD_DIR)/picture_boxes.txt -rd out=$(BUILD_DIR)/sbuf_placed.png -r flow/picture.py

# Draw the macros, the cells and the M7 routes from the GDS
picture-layers:
	klayout -zz -rd gds=$(BUILD_DIR)/sbuf.gds -rd out=$(BUILD_DIR)/sbuf_layers.png \
	  -rd lefs=$$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef,$$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef \
	  -r flow/picture_layers.py

# Draw the routed layout from the GDS
picture-routed:
	klayout -zz -rd gds=$(BUILD_DIR)/sbuf.gds -rd out=$(BUILD_DIR)/sbuf_routed.png -r flow/picture_routed.py

# Hold the placed design to the floorplan and scan targets
check-floorplan:
	$(OPENROAD) scripts/check_floorplan.tcl

# Show that the check fails on a floorplan that breaks the targets
check-floorplan-bad:
	@if CHECK_LAYOUT=tests/cases/floorplan_bad.def CHECK_SETTINGS=tests/cases/floorplan_bad.tcl \
	  $(OPENROAD) scripts/check_floorplan.tcl; then \
	  echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; \
	else \
	  echo "check-floorplan-bad: the check failed the bad floorplan, as it must"; \
	fi

# Hand-off views
VIEWS_DIR ?= build/views

.PHONY: views views-bad

# Build the views from the final database and the sign-off parasitics, and read each back
views:
	VIEWS_DIR=$(VIEWS_DIR) bash scripts/views.sh

# Show that the read-back fails on an abstract without refill2_req_valid and on a func FF model cut short
views-bad:
	@bad=$(VIEWS_DIR)_bad; rm -rf $$bad; mkdir -p $$bad; \
	for view in sbuf.lef sbuf_func_FF.lib; do \
	  if [ ! -s $(VIEWS_DIR)/$$view ]; then echo "views-bad: FAIL, no $(VIEWS_DIR)/$$view, run make views first"; exit 1; fi; \
	done; \
	for view in $(VIEWS_DIR)/*.*; do ln -s "$$(realpath $$view)" $$bad/; done; \
	rm $$bad/sbuf.lef $$bad/sbuf_func_FF.lib; \
	echo "views-bad: removing pin refill2_req_valid from a copy of sbuf.lef and cutting a copy of sbuf_func_FF.lib at half its lines"; \
	awk '$$1 == "PIN" && $$2 == "refill2_req_valid" {skip = 1} !skip {print} $$1 == "END" && $$2 == "refill2_req_valid" {skip = 0}' \
	  $(VIEWS_DIR)/sbuf.lef > $$bad/sbuf.lef; \
	head -n $$(( $$(wc -l < $(VIEWS_DIR)/sbuf_func_FF.lib) / 2 )) $(VIEWS_DIR)/sbuf_func_FF.lib > $$bad/sbuf_func_FF.lib; \
	VIEWS_DIR=$$bad bash scripts/views_check.sh > $$bad/read.log 2>&1; \
	status=$$?; grep -E "^views: (error|FAIL|PASS)" $$bad/read.log; \
	if [ $$status -eq 0 ]; then \
	  echo "views-bad: FAIL, the read-back passed the broken views"; exit 1; \
	fi; \
	if ! grep -q "^views: error pins of lef .*missing refill2_req_valid" $$bad/read.log || \
	  ! grep -q "^views: error lef/obstruction/M4: " $$bad/read.log || \
	  ! grep -q "^views: error sbuf_func_FF.lib: OpenSTA cannot read it" $$bad/read.log || \
	  ! grep -q "^views: error Yosys cannot read sbuf_func_FF.lib" $$bad/read.log || \
	  [ $$(grep -c "^views: error" $$bad/read.log) -ne 4 ]; then \
	  echo "views-bad: FAIL, the read-back did not fail on exactly the two broken views, see $$bad/read.log"; exit 1; \
	fi; \
	echo "views-bad: the read-back found the missing LEF pin, its unused opening and the cut Liberty file, as it must"
