LEVEL ?= crx_lane
LEVELS := crx_lane crx_top
BUILD := build/$(LEVEL)
DESIGN := designs/$(LEVEL).json
SETTINGS := flow/settings/$(LEVEL).tcl
FLOW_HOME ?= /opt/orfs/flow
export LEVEL BUILD FLOW_HOME SETTINGS

SHELL := /bin/bash
YOSYS ?= yosys
OPENROAD ?= openroad -no_splash -exit
SIGNOFF ?= signoff
PYTHON_EXE ?= python3

design_key = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]] or []))' $(DESIGN) $(1))
VERILOG_FILES = $(call design_key,files)
VERILOG_INCLUDE = $(call design_key,inc)
HEADERS = $(foreach dir,$(VERILOG_INCLUDE),$(wildcard $(dir)/*.vh))
TOOL_VERSIONS := $(shell $(YOSYS) -V; openroad -version 2>/dev/null)

# Warnings that mean a constraint names nothing
FATAL := WARNING STA-0[0-9]{3}\] .*(not found|no valid objects)

# STAGE RUNNER
# A stage runs when the hash of its inputs differs from the one that its last
# good run left in BUILD, or when its checkpoint is missing. File dates are
# never read, so a build folder restored beside a fresh checkout stays valid.
# Each stage that runs adds its wall time to BUILD/reports/stage_times.tsv.
# Arguments: name, input files, settings sections, command, checkpoint.
define stage
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	@sum=$$( { echo "$(TOOL_VERSIONS)"; \
	  for file in $(2); do echo "== $$file"; cat $$file; done; \
	  awk '/^# [A-Z ]+$$/ { keep = ($$0 ~ /^# ($(3))$$/) } keep' $(SETTINGS); } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(5) ] && [ "$$sum" = "$$(cat $(BUILD)/$(1).sum 2>/dev/null)" ]; then \
	  echo "$(LEVEL) $(1): inputs unchanged"; \
	else \
	  rm -f $(BUILD)/$(1).sum; \
	  echo "$(LEVEL) $(1): running, log in $(BUILD)/logs/$(1).log"; \
	  start=$$(date +%s); \
	  if ! ( $(4) ) > $(BUILD)/logs/$(1).log 2>&1; then tail -n 30 $(BUILD)/logs/$(1).log; exit 1; fi; \
	  if grep -E '$(FATAL)' $(BUILD)/logs/$(1).log; then echo "$(LEVEL) $(1): a constraint matches nothing"; exit 1; fi; \
	  echo $$sum > $(BUILD)/$(1).sum; \
	  seconds=$$(( $$(date +%s) - start )); \
	  printf '%s\t%s\t%s\n' $(1) $$seconds "$$(date -u +%FT%TZ)" >> $(BUILD)/reports/stage_times.tsv; \
	  echo "$(LEVEL) $(1): done in $$seconds s"; \
	fi
endef

.PHONY: synth floorplan pdn global_place place cts global_route route repair final gds views picture early check-floorplan count-cells check-selftest ci-flow clean

# FLOW STAGES
synth:
	$(call stage,synth,$(DESIGN) $(VERILOG_FILES) $(HEADERS) flow/synth.tcl,SYNTHESIS,\
	  VERILOG_FILES="$(VERILOG_FILES)" VERILOG_INCLUDE="$(VERILOG_INCLUDE)" $(YOSYS) -c flow/synth.tcl,$(BUILD)/synth.v)

ifeq ($(LEVEL),crx_top)
# The lane's abstract and timing views by content, so that a lane rebuilt to
# the same views leaves the top as it is.
BLOCK_VIEWS := build/crx_lane/crx_lane.lef $(foreach corner,ss tt ff,build/crx_lane/crx_lane_$(corner).lib)
CTS_SCRIPT := flow/cts_top.tcl
# The mirroring session gets exactly these variables (flow/cts_mirror.tcl).
CTS_MIRROR := flow/cts_mirror.tcl
CTS_SESSIONS := $(OPENROAD) $(CTS_SCRIPT) && env -i PATH=/usr/bin:/bin LEVEL=$(LEVEL) BUILD=$(BUILD) \
  SETTINGS=$(SETTINGS) FLOW_HOME=$(FLOW_HOME) $(shell command -v openroad) -no_splash -exit $(CTS_MIRROR)
floorplan: synth
	$(MAKE) LEVEL=crx_lane BUILD=build/crx_lane DESIGN=designs/crx_lane.json views gds
else
BLOCK_VIEWS :=
CTS_SCRIPT := flow/cts.tcl
CTS_MIRROR :=
CTS_SESSIONS := $(OPENROAD) $(CTS_SCRIPT)
floorplan: synth
endif
	$(call stage,floorplan,$(BUILD)/synth.sum $(BLOCK_VIEWS) flow/common.tcl flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan.tcl,FLOORPLAN|MACROS|PINS|SCAN,\
	  $(OPENROAD) flow/floorplan.tcl,$(BUILD)/floorplan.odb)

pdn: floorplan
	$(call stage,pdn,$(BUILD)/floorplan.sum flow/common.tcl flow/pdn.tcl,POWER,\
	  $(OPENROAD) flow/pdn.tcl,$(BUILD)/pdn.odb)

global_place: pdn
	$(call stage,global_place,$(BUILD)/pdn.sum flow/common.tcl flow/global_place.tcl flow/regions.tcl flow/pins.tcl flow/scan.tcl constraints/$(LEVEL)_func.sdc,PINS|SCAN|PLACEMENT,\
	  $(OPENROAD) flow/global_place.tcl,$(BUILD)/global_place.odb)

place: global_place
	$(call stage,place,$(BUILD)/global_place.sum flow/common.tcl flow/place.tcl constraints/$(LEVEL)_func.sdc,PLACEMENT,\
	  $(OPENROAD) flow/place.tcl,$(BUILD)/place.odb)

cts: place
	$(call stage,cts,$(BUILD)/place.sum flow/common.tcl $(CTS_SCRIPT) $(CTS_MIRROR) flow/clock_balance.tcl constraints/$(LEVEL)_func.sdc,CLOCK TREE,\
	  $(CTS_SESSIONS),$(BUILD)/cts.odb)

global_route: cts
	$(call stage,global_route,$(BUILD)/cts.sum flow/common.tcl flow/global_route.tcl constraints/$(LEVEL)_func.sdc,CLOCK TREE|ROUTING,\
	  $(OPENROAD) flow/global_route.tcl,$(BUILD)/global_route.odb)

route: global_route
	$(call stage,route,$(BUILD)/global_route.sum flow/common.tcl flow/detail_route.tcl,ROUTING|DETAILED ROUTING,\
	  $(OPENROAD) flow/detail_route.tcl,$(BUILD)/route.odb)

# The repair stage times the routed database on its own extraction, repairs
# slew, setup and hold, and routes only what changed, in rounds until
# nothing is left or the rounds run out. At the top its first round also
# splits the clock leaves whose register clock pins are over the slew limit
# at TT.
SPLIT_LEAVES_crx_top := 1
SPLIT_LEAVES_crx_lane := 0
repair: route
	$(call stage,repair,$(BUILD)/route.sum flow/common.tcl flow/extract.tcl flow/route_changes.tcl flow/routed_repair.sh flow/routed_repair.tcl flow/clock_wires.tcl flow/clock_copies.tcl constraints/$(LEVEL)_func.sdc,PLACEMENT|CLOCK TREE|CLOCK WIRES|ROUTING|DETAILED ROUTING|ECO|ROUTED REPAIR,\
	  SPLIT_LEAVES=$(SPLIT_LEAVES_$(LEVEL)) bash flow/routed_repair.sh repair $(BUILD)/route.odb $(BUILD)/repair.odb,$(BUILD)/repair.odb)

final: repair
	$(call stage,final,$(BUILD)/repair.sum flow/common.tcl flow/final.tcl constraints/$(LEVEL)_func.sdc,ROUTING,\
	  DB=$(BUILD)/repair.odb $(OPENROAD) flow/final.tcl,$(BUILD)/final.odb)

# GDS
# The standard cells and the lane come from their GDS. The SRAMs have
# abstracts only, so their cells stay empty.
TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACRO_LEFS = $(foreach macro,$(call setting,black_boxes),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
# BLOCK_BUILD=build/rev/C places the lanes of revision C.
BLOCK_BUILD ?= build
BLOCK_LEFS = $(foreach block,$(call setting,hardened_blocks),$(BLOCK_BUILD)/$(block)/$(block).lef)
BLOCK_GDS = $(foreach block,$(call setting,hardened_blocks),$(BLOCK_BUILD)/$(block)/final.gds)
setting = $(shell tclsh <<< 'source $(SETTINGS); puts [set $(1)]')

gds: final
	$(call stage,gds,$(BUILD)/final.sum $(BLOCK_GDS) flow/gds_dates.py,GDS,\
	  cp $(TECH_LEF) $(BUILD)/klayout_tech.lef && \
	  $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	    --output $(BUILD)/klayout.lyt --reference-dir $(BUILD) \
	    --lef-files $(BUILD)/klayout_tech.lef $(CELL_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS) && \
	  GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(call setting,top_module) -rd in_def=$(BUILD)/final.def \
	    -rd in_files="$(CELL_GDS) $(BLOCK_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$(BUILD)/final.gds \
	    -rd tech_file=$(BUILD)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py && \
	  python3 flow/gds_dates.py $(BUILD)/final.gds,$(BUILD)/final.gds)

# LAYOUT PICTURE
PICTURE_STAGE ?= final
picture:
	BUILD=$(BUILD) STAGE=$(PICTURE_STAGE) $(OPENROAD) flow/picture.tcl
	python3 scripts/layout_picture.py $(BUILD)/reports/$(PICTURE_STAGE)_instances.tsv runs/pictures/$(LEVEL)_$(PICTURE_STAGE).png

# Each timing view is written in a session of its own, since with several
# corners loaded the fast view takes the slow clock arrivals.
# CI writes them from the placed lane for the early runs (VIEW_SOURCE=place).
VIEW_SOURCE ?= final
export VIEW_SOURCE
# The three sessions run side by side, each with its own log, and the
# stage fails if any of them fails.
view_sessions = pids=; for corner in ss tt ff; do \
	  VIEW_CORNER=$$corner $(1) flow/views.tcl > $(CURDIR)/$(BUILD)/logs/views_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in ss tt ff; do cat $(CURDIR)/$(BUILD)/logs/views_$$corner.log; done; exit $$status
views: $(VIEW_SOURCE)
	$(call stage,views,$(BUILD)/$(VIEW_SOURCE).sum flow/common.tcl flow/views.tcl constraints/$(LEVEL)_func.sdc,VIEWS,\
	  $(call view_sessions,$(OPENROAD)),$(BUILD)/$(LEVEL).lef)

crx_lane-%:
	$(MAKE) LEVEL=crx_lane $*

crx_top-%:
	$(MAKE) LEVEL=crx_top $*

# CHECKS
check-floorplan: $(addsuffix -check-floorplan,$(LEVELS))

%-check-floorplan:
	LEVEL=$* BUILD=build/$* SETTINGS=flow/settings/$*.tcl $(OPENROAD) scripts/check_floorplan.tcl

count-cells:
	python3 scripts/count_cells.py $(LEVELS)

# FLOORPLAN SELF-TEST
# Each target of check_floorplan must fail once on a bad input: a copy of the
# settings with the target broken, or a copy of the placed database that
# floorplan_fault.tcl alters. A case holds only when the log has a FAIL line
# that names the target and that the check of the unaltered database lacks.
# The outline and the channels exist at the top alone, whose placed database
# CI does not build, so those two cases run wherever it exists.
SELFTEST := build/flowtest/selftest

# Arguments: case, level, extra environment of the check, FAIL pattern
define floorplan_case
	@if env LEVEL=$(2) BUILD=build/$(2) SETTINGS=flow/settings/$(2).tcl $(3) $(OPENROAD) scripts/check_floorplan.tcl > $(SELFTEST)/$(1).log 2>&1; then \
	  echo "check_floorplan passed $(1)"; exit 1; \
	fi; \
	if grep -E '^FAIL: $(4)' $(SELFTEST)/$(1).log | grep -v -x -F -f $(SELFTEST)/$(2)_good.fail; then \
	  echo "check_floorplan failed $(1) as it must"; \
	else \
	  echo "check_floorplan failed $(1) without naming its target"; tail -n 5 $(SELFTEST)/$(1).log; exit 1; \
	fi
endef

# Arguments: case, level, target setting, broken value, FAIL pattern
define settings_case
	@sed 's/^set $(3) .*/set $(3) $(4)/' flow/settings/$(2).tcl > $(SELFTEST)/$(1).tcl
	@grep -q '^set $(3) $(4)$$' $(SELFTEST)/$(1).tcl || { echo "no setting $(3) in flow/settings/$(2).tcl"; exit 1; }
	$(call floorplan_case,$(1),$(2),SETTINGS=$(SELFTEST)/$(1).tcl,$(5))
endef

# Arguments: case, level, fault, FAIL pattern
define database_case
	@LEVEL=$(2) FAULT=$(3) DB=build/$(2)/place.odb OUT=$(SELFTEST)/$(1).odb \
	  $(OPENROAD) scripts/floorplan_fault.tcl > $(SELFTEST)/$(1).fault.log 2>&1 || \
	  { echo "floorplan_fault could not make $(1)"; tail -n 5 $(SELFTEST)/$(1).fault.log; exit 1; }
	$(call floorplan_case,$(1),$(2),DB=$(SELFTEST)/$(1).odb,$(4))
endef

# Arguments: level
define floorplan_baseline
	@mkdir -p $(SELFTEST)
	@LEVEL=$(1) BUILD=build/$(1) SETTINGS=flow/settings/$(1).tcl $(OPENROAD) scripts/check_floorplan.tcl > $(SELFTEST)/$(1)_good.log 2>&1; \
	grep '^FAIL' $(SELFTEST)/$(1)_good.log > $(SELFTEST)/$(1)_good.fail; \
	grep -q '^check_floorplan' $(SELFTEST)/$(1)_good.log || { tail -n 5 $(SELFTEST)/$(1)_good.log; exit 1; }
endef

MUTANT_SELFTESTS ?= tap_write_enable regs_refused_always
check-selftest: check-reset-selftest
	@rm -rf $(SELFTEST)
	@# The two quickest self-tests, one per kind of case (a module, and a
	@# harness above it); make signoff runs all four.
	python3 scripts/mutant_proof.py $(MUTANT_SELFTESTS) > build/checks/mutant_selftest.log 2>&1 || { tail -n 20 build/checks/mutant_selftest.log; exit 1; }
	@tail -n 1 build/checks/mutant_selftest.log
	$(call floorplan_baseline,crx_lane)
	$(call settings_case,lane_utilization,crx_lane,target_utilization_pct,60,utilization .* from 60%)
	$(call database_case,lane_pin_side,crx_lane,pin_side,pin win_data\[0\] is on the north edge)
	$(call database_case,lane_clock_pin,crx_lane,clock_pin,clk pin is not at the centre)
	$(call database_case,lane_orientation,crx_lane,orientation,.* faces its pins east into .* against the core edge)
	$(call database_case,lane_keep_out,crx_lane,keep_out,[0-9]+ cells inside the keep-out of)
	$(call database_case,lane_chain,crx_lane,chain,chain from scan_in.* reaches no scan output)
	$(call database_case,lane_slvt,crx_lane,slvt,SLVT is .* of)
	$(call settings_case,lane_signal_layer,crx_lane,max_routing_layer,M7,the flow routes up to M7)
	$(call settings_case,lane_supply_layer,crx_lane,grid_top_layer,M7,the grid reaches M7)
	$(call database_case,lane_pin_layer,crx_lane,pin_layer,pin win_data\[0\] lies on M7)
	@if [ -f build/crx_top/place.odb ]; then $(MAKE) --no-print-directory check-selftest-top; \
	else echo "check_floorplan outline and channel cases not run: build/crx_top/place.odb is missing"; fi
	sed 's/^set cell_estimate .*/set cell_estimate 12000/' flow/settings/crx_lane.tcl > $(SELFTEST)/count_cells.tcl
	@if python3 scripts/count_cells.py --settings $(SELFTEST)/count_cells.tcl crx_lane > $(SELFTEST)/count_cells.log 2>&1; then \
	  echo "count_cells passed an estimate of 12,000 cells"; exit 1; \
	elif grep 'FAIL crx_lane: .* from the estimate of 12000' $(SELFTEST)/count_cells.log; then echo "count_cells failed as it must"; \
	else tail -n 5 $(SELFTEST)/count_cells.log; exit 1; fi

.PHONY: check-selftest-top
check-selftest-top:
	$(call floorplan_baseline,crx_top)
	$(call database_case,top_outline,crx_top,outline,outline .* outside)
	$(call database_case,top_channel,crx_top,channel,channel of 12.00 um between lanes)

# ROUTE CHECK SELF-TEST
# Every stage that routes fails on a route that ends with violations. The
# check must fail once on a routed lane with one cell placed over its
# neighbour and a single router iteration. It needs a routed lane, so CI
# leaves it out.
ROUTE_FAULT_DB ?= build/crx_lane/route.odb
ROUTE_FAULT_BUILD := build/flowtest/route
.PHONY: check-route-selftest
check-route-selftest:
	@rm -rf $(ROUTE_FAULT_BUILD); mkdir -p $(ROUTE_FAULT_BUILD)/reports $(ROUTE_FAULT_BUILD)/logs
	@if LEVEL=crx_lane BUILD=$(ROUTE_FAULT_BUILD) DB=$(ROUTE_FAULT_DB) $(OPENROAD) scripts/route_fault.tcl \
	    > $(ROUTE_FAULT_BUILD)/fault.log 2>&1; then \
	  echo "the route check passed a short"; exit 1; \
	fi
	@grep "^route fault:" $(ROUTE_FAULT_BUILD)/fault.log || true
	@grep -E "^FLOW ERROR: detailed route fault_1: [1-9][0-9]* violations counted" $(ROUTE_FAULT_BUILD)/fault.log || \
	  { echo "the route check failed without counting the violations"; tail -n 20 $(ROUTE_FAULT_BUILD)/fault.log; exit 1; }
	@echo "the route check failed as it must"

# FLAT TIMING
# The final netlists of both levels linked flat, each lane copy with its own
# SPEF. CORNER in a SPEF path stands for the session's corner. Two sessions
# of two threads run at a time. A session fails on any violated endpoint,
# after it has written its report and summary.
FLAT_OUT ?= build/flat
FLAT_CORNERS ?= SS FF
FLAT_MODES ?= func shift
FLAT_CLOCKS ?= propagated
FLAT_JOBS ?= 2
FLAT_LANE_NETLIST ?= build/signoff/crx_lane/layout/final.v
FLAT_TOP_NETLIST ?= build/signoff/crx_top/layout/final.v
FLAT_LANE_SPEF ?= build/signoff/crx_lane/parasitics/CORNER.spef
FLAT_TOP_SPEF ?= build/signoff/crx_top/parasitics/CORNER.spef
FLAT_SESSIONS = $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(corner)_$(mode)))

.PHONY: flat-timing
flat-timing:
	@mkdir -p $(FLAT_OUT)
	@echo $(FLAT_SESSIONS) | tr ' ' '\n' | xargs -P $(FLAT_JOBS) -I SESSION sh -c ' \
	  corner=$${1%_*}; mode=$${1#*_}; stem=$(FLAT_OUT)/flat_$$1; \
	  rm -f $$stem.rpt $$stem.summary $$stem.status; \
	  start=$$(date +%s); \
	  CORNER=$$corner MODE=$$mode CLOCKS=$(FLAT_CLOCKS) OUT=$(FLAT_OUT) \
	  LANE_NETLIST=$(FLAT_LANE_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  LANE_SPEF=$$(echo $(FLAT_LANE_SPEF) | sed "s/CORNER/$$corner/g") \
	  TOP_SPEF=$$(echo $(FLAT_TOP_SPEF) | sed "s/CORNER/$$corner/g") \
	  sta -no_splash -exit -threads 2 scripts/flat_timing.tcl > $$stem.log 2>&1; \
	  status=$$?; echo $$status > $$stem.status; \
	  echo "flat $$corner $$mode: session ended with status $$status in $$(( $$(date +%s) - start )) s, log in $$stem.log"' sh SESSION
	@failed=0; \
	for session in $(FLAT_SESSIONS); do \
	  stem=$(FLAT_OUT)/flat_$$session; \
	  cat $$stem.summary 2>/dev/null; \
	  if [ "$$(cat $$stem.status 2>/dev/null)" != 0 ] || [ ! -s $$stem.rpt ] || [ ! -s $$stem.summary ]; then \
	    echo "flat $$session: FAILED"; \
	    grep -h -E "FLAT ERROR|^Error" $$stem.log | head -n 20; failed=1; \
	  fi; \
	done; \
	exit $$failed

# The flat check must fail on the final netlists timed at SS with the clk
# period cut to 800 ps.
FLAT_SELFTEST := $(FLAT_OUT)/selftest
.PHONY: flat-timing-selftest
flat-timing-selftest:
	@rm -rf $(FLAT_SELFTEST); mkdir -p $(FLAT_SELFTEST)
	sed 's/^set core_period 909$$/set core_period 800/' constraints/crx_top_func.sdc > $(FLAT_SELFTEST)/short_period.sdc
	@grep -q '^set core_period 800$$' $(FLAT_SELFTEST)/short_period.sdc || { echo "flat-timing-selftest: no clk period of 909 ps in the SDC"; exit 1; }
	@if CORNER=SS MODE=func CLOCKS=$(FLAT_CLOCKS) OUT=$(FLAT_SELFTEST) SDC=$(FLAT_SELFTEST)/short_period.sdc \
	    LANE_NETLIST=$(FLAT_LANE_NETLIST) TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	    LANE_SPEF=$(subst CORNER,SS,$(FLAT_LANE_SPEF)) TOP_SPEF=$(subst CORNER,SS,$(FLAT_TOP_SPEF)) \
	    sta -no_splash -exit -threads 2 scripts/flat_timing.tcl > $(FLAT_SELFTEST)/short_period.log 2>&1; then \
	  echo "flat timing passed a clk period of 800 ps"; exit 1; \
	elif grep '^FLAT ERROR: SS func violated' $(FLAT_SELFTEST)/short_period.log; then echo "flat timing failed as it must"; \
	else echo "flat timing failed without naming the violation"; tail -n 20 $(FLAT_SELFTEST)/short_period.log; exit 1; fi

# VIEW TIMING
# Each level's Liberty views in a wrapper of their own against the level on
# sign-off's netlist and parasitics, per port group, and the top with the lane
# views against flat timing at the lane edges. A view more than 5 ps
# optimistic fails. A level is given as its sign-off configuration and the
# folder of its views. Four sessions of two threads run at a time.
VIEW_OUT ?= build/view
VIEW_LANE ?= crx_lane:build/crx_lane
VIEW_TOP ?= crx_top:build/crx_top
VIEW_FLAT ?= build/flat

.PHONY: view-table view-table-selftest
view-table:
	python3 scripts/view_table.py --lane $(VIEW_LANE) --top $(VIEW_TOP) --flat $(VIEW_FLAT) --out $(VIEW_OUT)

# The views of each revision as the hand-off takes them, against the flat
# reports of flat-timing-%.
VIEW_LANE_B := crx_lane_B:build/crx_lane
VIEW_TOP_B := crx_top_B:build/rev/B/crx_top
VIEW_LANE_C := crx_lane_C:build/rev/C/crx_lane
VIEW_TOP_C := crx_top_C:build/rev/C/crx_top
view-table-%:
	$(MAKE) --no-print-directory view-table VIEW_OUT=build/view/$* VIEW_FLAT=build/flat/$* \
	  VIEW_LANE=$(VIEW_LANE_$*) VIEW_TOP=$(VIEW_TOP_$*)

# A copy of the lane's SS view with one input group's setup arcs loosened to
# 10 ps over sign-off must fail, naming that group.
view-table-selftest:
	python3 scripts/view_table.py --selftest --lane $(VIEW_LANE) --out $(VIEW_OUT)/selftest

# SCAN SHIFT
# The top links the lane netlist into its four lanes and shifts all 20 chains.
SCAN_LANE_NETLIST ?= build/signoff/crx_lane/layout/final.v
SCAN_TOP_NETLIST ?= build/signoff/crx_top/layout/final.v
.PHONY: scan-shift scan-shift-crx_lane scan-shift-crx_top scan-shift-selftest scan-netlists

scan-shift: scan-shift-crx_lane scan-shift-crx_top

SCAN_OUT ?= build/scan
scan-shift-crx_lane:
	python3 scripts/scan_shift.py check crx_lane $(SCAN_LANE_NETLIST) --out $(SCAN_OUT)/crx_lane/shift

scan-shift-crx_top:
	python3 scripts/scan_shift.py check crx_top $(SCAN_TOP_NETLIST) --lane $(SCAN_LANE_NETLIST) --out $(SCAN_OUT)/crx_top/shift

# Netlists of the placed databases, for a shift run before sign-off:
# make scan-shift SCAN_LANE_NETLIST=build/scan/crx_lane/place.v SCAN_TOP_NETLIST=build/scan/crx_top/place.v
SCAN_LEVELS ?= $(LEVELS)
scan-netlists:
	@for level in $(SCAN_LEVELS); do \
	  mkdir -p build/scan/$$level; \
	  cp build/$$level/place.odb build/scan/$$level/place.odb || exit 1; \
	  if ! LEVEL=$$level DB=build/scan/$$level/place.odb NETLIST=build/scan/$$level/place.v \
	      $(OPENROAD) scripts/scan_shift.tcl > build/scan/$$level/netlist.log 2>&1; then \
	    tail -n 20 build/scan/$$level/netlist.log; exit 1; \
	  fi; \
	  echo "$$level: build/scan/$$level/place.v written"; \
	done

# The shift check must fail on a lane netlist with the SI nets of two flops
# of one chain swapped, and on one with a flop's SE tied low, which only the
# simulation can see.
scan-shift-selftest:
	@mkdir -p build/scan/selftest
	python3 scripts/scan_shift.py corrupt swap crx_lane $(SCAN_LANE_NETLIST) build/scan/selftest/swap.v
	@if python3 scripts/scan_shift.py check crx_lane build/scan/selftest/swap.v --out build/scan/selftest/swap \
	    > build/scan/selftest/swap.log 2>&1; then \
	  echo "scan_shift passed a chain with two SI nets swapped"; exit 1; \
	elif grep 'on no chain' build/scan/selftest/swap.log; then echo "scan_shift failed as it must"; \
	else tail -n 20 build/scan/selftest/swap.log; exit 1; fi
	python3 scripts/scan_shift.py corrupt enable crx_lane $(SCAN_LANE_NETLIST) build/scan/selftest/enable.v
	@if python3 scripts/scan_shift.py check crx_lane build/scan/selftest/enable.v --out build/scan/selftest/enable \
	    > build/scan/selftest/enable.log 2>&1; then \
	  echo "scan_shift passed a chain with a flop's SE tied low"; exit 1; \
	elif grep '^FAIL chain 0: flush' build/scan/selftest/enable.log; then echo "scan_shift failed as it must"; \
	else tail -n 20 build/scan/selftest/enable.log; exit 1; fi

early:
	@for level in $(LEVELS); do \
	  for database in build/$$level/place.odb build/$$level/global_place.odb build/$$level/synth.v; do \
	    [ -f $$database ] && break; \
	  done; \
	  echo "$$level: early sign-off on $$database"; \
	  $(SIGNOFF) run signoff/$$level.toml --early $$database --out build/signoff/$$level.early || exit 1; \
	done

# The lane views let the early run of the top time the paths through the lanes.
ci-flow:
	$(MAKE) LEVEL=crx_lane VIEW_SOURCE=place views
	$(MAKE) crx_lane-check-floorplan
	python3 scripts/count_cells.py crx_lane

clean:
	rm -rf $(BUILD)

# CONTINUOUS INTEGRATION
# The README's test command: the function checks of both levels, the lane
# through placement, early sign-off of both levels and the project's own
# checks. Each signoff run gets its own folder, since a run empties it.
.PHONY: ci ci-scan ci-function ci-top-synth fourstate check-reset check-reset-selftest
ci: ci-function fourstate check-reset ci-flow ci-top-synth early check-selftest ci-scan check-eco-netlist

# The ECO netlist step on a case where the revision differs from the base in
# one input pattern of 2^17, which random words miss: its first proof must
# fail and give the counterexample, the second must pass with q's data input
# patched, and with a prover that fails the step must stop.
ECO_CASE := tests/cases/eco_netlist
ECO_LIBERTY = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120 INVBUF_$(vt)_SS_nldm_220122 OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120 SEQ_$(vt)_SS_nldm_220123,$(firstword $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group).lib*))))
.PHONY: check-eco-netlist
check-eco-netlist:
	@mkdir -p build/checks/eco_netlist
	@[ $(words $(ECO_LIBERTY)) = 15 ] || { echo "check-eco-netlist: $(words $(ECO_LIBERTY)) of 15 Liberty files found"; exit 1; }
	python3 flow/eco_netlist.py --base $(ECO_CASE)/base.tsv --netlist $(ECO_CASE)/new.v --liberty $(ECO_LIBERTY) \
	  --prefix eco_t --out build/checks/eco_netlist/changes.tsv > build/checks/eco_netlist/run.log 2>&1 || \
	  { cat build/checks/eco_netlist/run.log; exit 1; }
	@cat build/checks/eco_netlist/run.log
	@grep -q "^eco_netlist: round 1: 1 proofs failed" build/checks/eco_netlist/run.log || { echo "check-eco-netlist: the first proof did not fail"; exit 1; }
	@grep -q "^eco_netlist: proved in round 2" build/checks/eco_netlist/run.log || { echo "check-eco-netlist: not proved in round 2"; exit 1; }
	@grep -q "^reconnect	q\$$_DFF_P_	D	eco_t_net_" build/checks/eco_netlist/changes.tsv || { echo "check-eco-netlist: q's data input is not patched"; exit 1; }
	@if YOSYS=false python3 flow/eco_netlist.py --base $(ECO_CASE)/base.tsv --netlist $(ECO_CASE)/new.v --liberty $(ECO_LIBERTY) \
	  --prefix eco_t --out build/checks/eco_netlist/no_prover.tsv > build/checks/eco_netlist/no_prover.log 2>&1; then \
	  echo "check-eco-netlist: passed with no prover"; exit 1; fi
	@grep -q "proof: yosys failed" build/checks/eco_netlist/no_prover.log || { cat build/checks/eco_netlist/no_prover.log; exit 1; }
	@echo "check-eco-netlist: PASS (the false match was refused, then patched and proved; with no prover it stops)"

# Shift through the placed lane's chains, and the check's self-test.
ci-scan:
	$(MAKE) scan-netlists SCAN_LEVELS=crx_lane
	$(MAKE) scan-shift-crx_lane scan-shift-selftest SCAN_LANE_NETLIST=build/scan/crx_lane/place.v

ci-function:
	$(SIGNOFF) run signoff/crx_lane.toml --only lock,design,bench,mutants,coverage --out build/signoff/crx_lane.function -j 8
	$(SIGNOFF) run signoff/crx_top.toml --only lock,design,bench,mutants,coverage --out build/signoff/crx_top.function -j 8

fourstate:
	sh scripts/fourstate.sh

ci-top-synth:
	$(MAKE) LEVEL=crx_top synth

check-reset:
	sh scripts/check_reset_path.sh

# The reset path check must fail on a copy of the RTL whose core reset skips
# the two plain flops.
check-reset-selftest:
	rm -rf build/checks/bad_rtl
	mkdir -p build/checks/bad_rtl
	cp rtl/*.v rtl/*.vh build/checks/bad_rtl/
	sed -i 's/core_reset <= ~reset_pipe_n;/core_reset <= ~reset_sync_n;/' build/checks/bad_rtl/crx_top.v
	@if sh scripts/check_reset_path.sh build/checks/bad_rtl; then \
	  echo "check_reset_path passed a core reset taken straight from the synchronizer"; exit 1; \
	else echo "check_reset_path failed as it must"; fi

# SIGN-OFF
# Every level from its sources to GDS, then the sign-off command and the
# project's own checks on the final databases. A failing check does not stop
# the rest, and the target fails at the end if any failed.
SIGNOFF_JOBS ?= 8
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves
# the figures.
SIGNOFF_ARGS ?=
.PHONY: signoff signoff-run own-checks handoff

# Revisions B and C are built by their ECOs from the routed databases of
# the revision before, and each revision is signed off at both levels.
SIGNOFF_CONFIGS := crx_lane crx_top crx_lane_B crx_top_B crx_lane_C crx_top_C

# make signoff builds and judges everything from the sources. What does not
# need another part's result runs beside it: ECO 2 and the lane's sign-offs
# beside the top's flow, the top's sign-off and own checks beside ECO 1. The
# top's flow and then ECO 1 are the longest chain; they run at the normal
# priority and the rest under SIGNOFF_NICE, so that the chain keeps its cores.
# Each level is built by a serial make, as before. A failed sign-off does not
# stop the others, and the wall time of the whole command goes to
# build/signoff/wall_time.tsv.
SIGNOFF_NICE ?= nice -n 10 choom -n 500 --
SIGNOFF_PARTS ?= 6
signoff:
	@mkdir -p build/signoff; start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(SIGNOFF_PARTS) -k signoff-all; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	printf 'make signoff\t%s\t%s\t%s\t%s\n' $$seconds $$status "$$(git rev-parse --short HEAD 2>/dev/null)" "$$(date -u +%FT%TZ)" \
	  >> build/signoff/wall_time.tsv; \
	echo "make signoff: status $$status in $$seconds s"; exit $$status

.PHONY: signoff-all build-lane-A build-top-A build-eco-B build-eco-C build-top-C sources-B own-checks-rtl own-checks-A own-checks-BC \
  build-top-A-views build-eco-B-views build-top-C-views \
  $(addprefix signoff-config-,$(SIGNOFF_CONFIGS))
signoff-all: own-checks-rtl own-checks-A own-checks-BC $(addprefix signoff-config-,$(SIGNOFF_CONFIGS)) \
  build-top-A-views build-eco-B-views build-top-C-views
	@failed=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  if [ -f build/signoff/$$config.failed ]; then echo "$$config: not signed off"; failed=1; fi; \
	done; \
	exit $$failed

build-lane-A:
	$(MAKE) -j1 LEVEL=crx_lane views gds
build-top-A: build-lane-A
	$(MAKE) -j1 LEVEL=crx_top gds
build-eco-C: build-lane-A
	$(SIGNOFF_NICE) $(MAKE) -j1 eco-level eco-views REV=C
build-eco-B: build-top-A
	$(MAKE) -j1 eco-level REV=B
build-top-C: build-eco-B build-eco-C
	$(MAKE) -j1 top-gds-C
# No sign-off reads the top's own views, so they are written beside the
# longest chain (ECO 1, then the sign-offs of B and C).
build-top-A-views: build-top-A
	$(SIGNOFF_NICE) $(MAKE) -j1 LEVEL=crx_top views
build-eco-B-views: build-eco-B
	$(SIGNOFF_NICE) $(MAKE) -j1 eco-views REV=B
build-top-C-views: build-top-C
	$(SIGNOFF_NICE) $(MAKE) -j1 top-views-C
# The lane of revision B is the lane of A, judged against B's sources.
sources-B:
	$(MAKE) -j1 eco-sources REV=B
build-eco-B: sources-B

# The level or levels that each configuration judges.
SIGNOFF_NEEDS_crx_lane := build-lane-A
SIGNOFF_NEEDS_crx_lane_B := build-lane-A sources-B
SIGNOFF_NEEDS_crx_top := build-top-A
SIGNOFF_NEEDS_crx_lane_C := build-eco-C
SIGNOFF_NEEDS_crx_top_B := build-eco-B
SIGNOFF_NEEDS_crx_top_C := build-top-C

# A top's sign-off reads the lane's report, for its levels check and the
# lanes' power, so the lanes are judged first. Beside a detailed route of
# the top, which takes about 20 GB, one sign-off runs at a time: ECO 1's
# route was killed for memory with four beside it (run 026). The sign-offs
# of B and C run together, when no flow stage is left. SIGNOFF_NICE also
# makes the kernel take the sign-off's tools first when memory runs out.
SIGNOFF_AFTER_crx_lane_B := signoff-config-crx_lane
SIGNOFF_AFTER_crx_lane_C := signoff-config-crx_lane_B
SIGNOFF_AFTER_crx_top := signoff-config-crx_lane_C
SIGNOFF_AFTER_crx_top_B := signoff-config-crx_top
SIGNOFF_AFTER_crx_top_C := signoff-config-crx_top
define signoff_config
signoff-config-$(1): $$(SIGNOFF_NEEDS_$(1)) | $$(SIGNOFF_AFTER_$(1))
	@rm -f build/signoff/$(1).failed
	$$(SIGNOFF_NICE) $$(MAKE) --no-print-directory -j1 signoff-run SIGNOFF_CONFIGS=$(1) || touch build/signoff/$(1).failed
endef
$(foreach config,$(SIGNOFF_CONFIGS),$(eval $(call signoff_config,$(config))))

# The checks on the RTL alone run from the start, beside the lane's flow.
# Those of revisions B and C run side by side once their sign-offs have
# written the netlists and parasitics that they read, since they end the
# longest chain.
own-checks-rtl:
	$(SIGNOFF_NICE) $(MAKE) --no-print-directory -j1 rtl-checks
own-checks-A: signoff-config-crx_lane signoff-config-crx_top build-top-A-views
	$(SIGNOFF_NICE) $(MAKE) --no-print-directory -j1 own-checks
own-checks-BC: signoff-config-crx_lane_B signoff-config-crx_top_B signoff-config-crx_lane_C signoff-config-crx_top_C \
  build-eco-B-views build-top-C-views
	$(SIGNOFF_NICE) $(MAKE) --no-print-directory own-checks-revs OWN_REVS="B C"

signoff-run:
	@mkdir -p build/signoff; failed=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  $(SIGNOFF) run signoff/$$config.toml --out build/signoff/$$config -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) \
	    > build/signoff/$$config.log 2>&1 || failed=1; \
	  echo "$$config: $$(tail -n 1 build/signoff/$$config.log)"; \
	done; \
	exit $$failed

own-checks:
	@failed=0; \
	for level in $(LEVELS); do \
	  DB=build/$$level/final.odb $(MAKE) --no-print-directory $$level-check-floorplan || failed=1; \
	  for corner in ss ff; do \
	    DB=build/$$level/final.odb SPEF=build/$$level/final.spef VIEW_CORNER=$$corner LEVEL=$$level BUILD=build/$$level \
	      $(OPENROAD) scripts/clock_report.tcl > build/$$level/reports/clock_$$corner.txt 2>&1 || failed=1; \
	  done; \
	  LEVEL=$$level DB=build/$$level/final.odb SPEF=build/$$level/final.spef \
	    $(OPENROAD) scripts/eco_room.tcl > build/$$level/reports/eco_room.txt 2>&1 || failed=1; \
	  grep -h -E "^(eco_room|FAIL|ECO ROOM)" build/$$level/reports/eco_room.txt; \
	done; \
	$(MAKE) --no-print-directory count-cells || failed=1; \
	$(MAKE) --no-print-directory scan-shift || failed=1; \
	$(MAKE) --no-print-directory flat-timing || failed=1; \
	$(MAKE) --no-print-directory flat-timing-selftest || failed=1; \
	$(MAKE) --no-print-directory view-table || failed=1; \
	$(MAKE) --no-print-directory view-table-selftest || failed=1; \
	exit $$failed

.PHONY: rtl-checks
rtl-checks:
	@mkdir -p build/checks; failed=0; \
	python3 scripts/mutant_proof.py > build/checks/mutant_proof.log 2>&1 || failed=1; \
	tail -n 3 build/checks/mutant_proof.log; \
	python3 scripts/mutant_proof.py --selftest > build/checks/mutant_selftest_all.log 2>&1 || failed=1; \
	tail -n 1 build/checks/mutant_selftest_all.log; \
	$(MAKE) --no-print-directory fourstate check-reset || failed=1; \
	exit $$failed

# Scan shift and flat timing of the revisions that ECOs made, each revision
# with four flat sessions at a time.
OWN_REVS ?= B C
own-checks-revs:
	$(MAKE) --no-print-directory -j $(words $(OWN_REVS)) -k $(addprefix own-checks-rev-,$(OWN_REVS))

own-checks-rev-%:
	@failed=0; \
	$(MAKE) --no-print-directory scan-shift-$* || failed=1; \
	$(MAKE) --no-print-directory flat-timing-$* FLAT_JOBS=4 || failed=1; \
	$(MAKE) --no-print-directory view-table-$* || failed=1; \
	exit $$failed

# The netlists and parasitics of each revision as sign-off wrote them. The
# top of revision C is the top of revision B.
REV_LANE_B := crx_lane_B
REV_TOP_B := crx_top_B
REV_LANE_C := crx_lane_C
REV_TOP_C := crx_top_B
scan-shift-%:
	$(MAKE) --no-print-directory scan-shift SCAN_OUT=build/scan/$* \
	  SCAN_LANE_NETLIST=build/signoff/$(REV_LANE_$*)/layout/final.v SCAN_TOP_NETLIST=build/signoff/$(REV_TOP_$*)/layout/final.v

flat-timing-%:
	$(MAKE) --no-print-directory flat-timing FLAT_OUT=build/flat/$* \
	  FLAT_LANE_NETLIST=build/signoff/$(REV_LANE_$*)/layout/final.v FLAT_TOP_NETLIST=build/signoff/$(REV_TOP_$*)/layout/final.v \
	  FLAT_LANE_SPEF=build/signoff/$(REV_LANE_$*)/parasitics/CORNER.spef FLAT_TOP_SPEF=build/signoff/$(REV_TOP_$*)/parasitics/CORNER.spef

# HAND-OFF VIEWS
# GDS, abstract, timing views, netlist, parasitics and SDC of each level of
# one revision, with a manifest of every file, its checksum, the folder it
# came from and the commit. The kit's extraction rules have one RC corner,
# so one SPEF serves SS, TT and FF.
HANDOFF_FROM_A := crx_lane=build/crx_lane crx_top=build/crx_top
HANDOFF_FROM_B := crx_lane=build/crx_lane crx_top=build/rev/B/crx_top
HANDOFF_FROM_C := crx_lane=build/rev/C/crx_lane crx_top=build/rev/C/crx_top
HANDOFF_OUT = build/handoff/$(REV)
handoff:
	@case "$(REV)" in A|B|C) ;; *) echo "unknown revision $(REV)"; exit 1 ;; esac
	@if [ "$(REV)" = A ]; then $(MAKE) --no-print-directory LEVEL=crx_top views; fi
	@rm -rf $(HANDOFF_OUT); mkdir -p $(HANDOFF_OUT)
	@commit=$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . ':!runs' ':!doc' ':!README.md' || echo +changes); \
	printf 'file\tsha256\tfrom\tcommit\n' > $(HANDOFF_OUT)/manifest.tsv; \
	for pair in $(HANDOFF_FROM_$(REV)); do \
	  level=$${pair%%=*}; from=$${pair#*=}; out=$(HANDOFF_OUT)/$$level; mkdir -p $$out; \
	  for item in $$from/final.gds $$from/$$level.lef $$from/$${level}_ss.lib $$from/$${level}_tt.lib \
	      $$from/$${level}_ff.lib $$from/final.v $$from/final.spef $$from/final.sdc \
	      constraints/$${level}_func.sdc constraints/$${level}_shift.sdc; do \
	    [ -s $$item ] || { echo "handoff $(REV): $$item is missing"; exit 1; }; \
	    cp $$item $$out/ || exit 1; \
	    printf '%s\t%s\t%s\t%s\n' $$level/$$(basename $$item) $$(sha256sum $$item | cut -d' ' -f1) $$(dirname $$item) $$commit \
	      >> $(HANDOFF_OUT)/manifest.tsv; \
	  done; \
	  echo "handoff $(REV): $$level from $$from"; \
	done

# REVISIONS
# Revision A is rtl/ itself. B is a copy of it with eco/B applied, and C a
# copy with eco/B and then eco/C applied. The design descriptions of both
# levels in build/rev/REV point at the revision's sources.
REV ?= A
REV_BUILD := build/rev/$(REV)
REV_PATCHES_B := $(sort $(wildcard eco/B/*.patch))
REV_PATCHES_C := $(REV_PATCHES_B) $(sort $(wildcard eco/C/*.patch))

# A hunk must match exactly, and -f stops patch from taking a patch that is
# already applied for a reversed one.
.PHONY: rtl-rev
rtl-rev:
	@case "$(REV)" in A|B|C) ;; *) echo "unknown revision $(REV)"; exit 1 ;; esac
	rm -rf $(REV_BUILD)
	mkdir -p $(REV_BUILD)
ifeq ($(REV),A)
	for level in $(LEVELS); do cp designs/$$level.json $(REV_BUILD)/$$level.json || exit 1; done
else
	@[ -n "$(wildcard eco/$(REV)/*.patch)" ] || { echo "revision $(REV) has no patch in eco/$(REV)"; exit 1; }
	cp -r rtl $(REV_BUILD)/rtl
	@for patch in $(REV_PATCHES_$(REV)); do \
	  echo "revision $(REV): applying $$patch"; \
	  patch -p1 -f --fuzz=0 --no-backup-if-mismatch -d $(REV_BUILD) -i $(CURDIR)/$$patch || \
	    { echo "revision $(REV): $$patch does not apply"; exit 1; }; \
	done
	for level in $(LEVELS); do \
	  python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); folder = sys.argv[2]; \
	    moved = lambda path: folder + path[3:] if path.split("/")[0] == "rtl" else path; \
	    parts = [design, design.get("bench", {})]; \
	    [part.update({key: [moved(path) for path in part[key]]}) for part in parts for key in ("files", "inc") if key in part]; \
	    bench = design.get("bench", {}); \
	    bench.update({"plusargs": [line + " +rev=" + sys.argv[3] for line in bench.get("plusargs", [])]}) if bench else None; \
	    print(json.dumps(design, indent=2))' designs/$$level.json $(REV_BUILD)/rtl $(REV) > $(REV_BUILD)/$$level.json || exit 1; \
	done
endif

# ECO STAGES
# Revision B changes the top and revision C the lane, each on the routed
# database of revision A, since B leaves the lane and C the top as they are.
# The synth stage maps the revision's RTL into build/rev/REV/LEVEL, eco.tcl
# changes the routed database to match it, and final, gds and views follow.
# The top of revision C is the top of revision B with the lane views of C.
# rtl-rev empties build/rev/REV, so it runs only when a patch, the RTL or a
# design description changed.
ECO_LEVEL_B := crx_top
ECO_LEVEL_C := crx_lane
ECO_LEVEL = $(ECO_LEVEL_$(REV))
ECO_ARGS = LEVEL=$(ECO_LEVEL) BUILD=$(REV_BUILD)/$(ECO_LEVEL) DESIGN=$(REV_BUILD)/$(ECO_LEVEL).json \
  SETTINGS=flow/settings/$(ECO_LEVEL).tcl REV=$(REV) ECO_BASE=build/$(ECO_LEVEL)
.PHONY: eco eco-level eco-views eco-sources eco-route eco-repair eco-final

eco: eco-level eco-views
	@if [ "$(REV)" = C ]; then $(MAKE) --no-print-directory top-gds-C top-views-C; fi

# The changed level alone, and its views.
eco-level: eco-sources
	$(MAKE) $(ECO_ARGS) synth
	$(MAKE) $(ECO_ARGS) eco-final
	$(MAKE) $(ECO_ARGS) -o final gds
eco-views:
	$(MAKE) $(ECO_ARGS) -o final views

# The top of revision C is the routed top of revision B, streamed out with
# the lanes of revision C.
.PHONY: top-gds-C
top-gds-C:
	mkdir -p build/rev/C/crx_top
	ln -sfn $(CURDIR)/build/rev/B/crx_top/final.def build/rev/C/crx_top/final.def
	cp build/rev/B/crx_top/final.sum build/rev/C/crx_top/final.sum
	$(MAKE) LEVEL=crx_top BUILD=build/rev/C/crx_top BLOCK_BUILD=build/rev/C -o final gds

# Its timing views are written with the lane views of revision C, from a
# folder whose build/crx_lane is the lane of revision C, since the flow
# reads a block's views from build/BLOCK.
C_ROOT := build/rev/C/root
.PHONY: top-views-C
top-views-C:
	mkdir -p $(C_ROOT)/build
	ln -sfn $(CURDIR)/flow $(C_ROOT)/flow
	ln -sfn $(CURDIR)/constraints $(C_ROOT)/constraints
	ln -sfn $(CURDIR)/build/rev/C/crx_lane $(C_ROOT)/build/crx_lane
	for file in final.odb final.v final.spef final.sdc; do \
	  ln -sfn $(CURDIR)/build/rev/B/crx_top/$$file build/rev/C/crx_top/$$file || exit 1; \
	done
	$(MAKE) LEVEL=crx_top BUILD=build/rev/C/crx_top top-views-C-stage

top-views-C-stage:
	$(call stage,views,build/rev/B/crx_top/final.sum $(foreach corner,ss tt ff,build/rev/C/crx_lane/crx_lane_$(corner).lib) flow/common.tcl flow/views.tcl constraints/crx_top_func.sdc,VIEWS,\
	  cd $(C_ROOT) && $(call view_sessions,BUILD=$(CURDIR)/$(BUILD) SETTINGS=$(CURDIR)/$(SETTINGS) VIEW_SOURCE=final $(OPENROAD)),$(BUILD)/crx_top.lef)

eco-sources:
	@case "$(REV)" in B|C) ;; *) echo "no ECO makes revision $(REV)"; exit 1 ;; esac
	@sum=$$(cat $(REV_PATCHES_$(REV)) rtl/*.v rtl/*.vh designs/*.json | sha256sum | cut -d' ' -f1); \
	if [ -f $(REV_BUILD)/$(ECO_LEVEL).json ] && [ "$$sum" = "$$(cat $(REV_BUILD)/sources.sum 2>/dev/null)" ]; then \
	  echo "revision $(REV): sources unchanged"; \
	else \
	  $(MAKE) --no-print-directory rtl-rev REV=$(REV) && echo $$sum > $(REV_BUILD)/sources.sum; \
	fi

# eco.tcl changes and routes the database; the repair stage then times it on
# its own extracted parasitics and repairs slew and hold where the ECO moved
# them, so that a change to the repair leaves the ECO's route as it is.
eco-route:
	$(call stage,eco,$(BUILD)/synth.sum $(ECO_BASE)/final.sum flow/common.tcl flow/scan.tcl flow/eco.tcl flow/eco_netlist.py flow/spef_drop.py constraints/$(LEVEL)_func.sdc,PLACEMENT|CLOCK TREE|ROUTING|DETAILED ROUTING|ECO,\
	  REV=$(REV) DB_IN=$(ECO_BASE)/final.odb NETLIST=$(BUILD)/synth.v YOSYS=$(YOSYS) $(OPENROAD) flow/eco.tcl,$(BUILD)/eco_routed.odb)

eco-repair: eco-route
	$(call stage,eco_repair,$(BUILD)/eco.sum flow/common.tcl flow/extract.tcl flow/route_changes.tcl flow/routed_repair.sh flow/routed_repair.tcl constraints/$(LEVEL)_func.sdc,PLACEMENT|CLOCK TREE|ROUTING|DETAILED ROUTING|ROUTED REPAIR,\
	  ENDPOINTS=$(BUILD)/eco_endpoints.txt bash flow/routed_repair.sh eco_repair $(BUILD)/eco_routed.odb $(BUILD)/eco.odb,$(BUILD)/eco.odb)

eco-final: eco-repair
	$(call stage,final,$(BUILD)/eco_repair.sum flow/common.tcl flow/final.tcl constraints/$(LEVEL)_func.sdc,ROUTING,\
	  DB=$(BUILD)/eco.odb $(OPENROAD) flow/final.tcl,$(BUILD)/final.odb)
