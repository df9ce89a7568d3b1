include flow/config.mk

TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["top"])')
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
INCLUDES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["inc"]))')

include tools/tools.mk

REFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_CELLS := $(REFS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
BANK_LEFS := $(REFS)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(REFS)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/common.tcl flow/settings.tcl $(CONSTRAINTS) $(PNR_SETUP)
STAGE := python3 flow/stage.py
export FLOW_THREADS := $(THREADS)
export PYTHONDONTWRITEBYTECODE := 1

.PHONY: all synth floorplan place cts grt route picture check-floorplan check-floorplan-faults early ci-flow

all: place

# SYNTHESIS
synth:
	$(STAGE) synth --folder $(BUILD)/synth --inputs $(DESIGN) $(RTL) $(SYNTH_SCRIPT) $(CONSTRAINTS) \
		--outputs $(BUILD)/synth/synth.v -- $(SYNTH)
	python3 flow/unit_cells.py $(BUILD)/synth/synth.v --liberty $(SLOW_CELLS) \
		$(addprefix --lef ,$(BANK_LEFS)) -o $(BUILD)/synth/units.txt

# FLOORPLAN, SCAN FLOPS AND POWER GRID
floorplan: synth
	$(STAGE) floorplan --folder $(BUILD)/floorplan \
		--inputs $(BUILD)/synth/synth.v $(FLOW_COMMON) flow/floorplan.tcl flow/floorplan.py flow/netlist.py \
			flow/settings.py flow/scan_swap.tcl flow/spare_cells.tcl flow/pdn.tcl views/malatya_vpc_2.0.lef \
		--outputs $(BUILD)/floorplan/floorplan.def -- \
		env FLOW_NETLIST=$(BUILD)/synth/synth.v FLOW_OUT=$(BUILD)/floorplan $(PNR) flow/floorplan.tcl

# PLACEMENT, SCAN CHAINS AND PLACED TIMING
place: floorplan
	$(STAGE) place --folder $(BUILD)/place \
		--inputs $(BUILD)/floorplan/floorplan.def $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl \
			flow/scan_chains.py flow/reset_release.tcl flow/clock_gates.tcl flow/run_enable.tcl flow/bank_reads.tcl flow/band_fences.tcl \
			flow/route_layers.tcl \
		--outputs $(BUILD)/place/place.def -- \
		env FLOW_FLOORPLAN=$(BUILD)/floorplan/floorplan.def FLOW_OUT=$(BUILD)/place $(PNR) flow/place.tcl

# CLOCK TREE AND ITS REPAIR
cts: place
	$(STAGE) cts --folder $(BUILD)/cts \
		--inputs $(BUILD)/place/place.def $(FLOW_COMMON) flow/cts.tcl flow/clock_report.tcl \
		--outputs $(BUILD)/cts/cts.def -- \
		env FLOW_PLACE=$(BUILD)/place/place.def FLOW_OUT=$(BUILD)/cts $(PNR) flow/cts.tcl

# GLOBAL ROUTE, ITS REPAIR AND ANTENNAS
grt: cts
	$(STAGE) grt --folder $(BUILD)/grt \
		--inputs $(BUILD)/cts/cts.def $(FLOW_COMMON) flow/grt.tcl flow/route_layers.tcl flow/clock_report.tcl \
		--outputs $(BUILD)/grt/grt.def -- \
		env FLOW_CTS=$(BUILD)/cts/cts.def FLOW_OUT=$(BUILD)/grt $(PNR) flow/grt.tcl

# DETAILED ROUTE, REPAIR ON REAL WIRES, HAND-OFF NETLIST AND DEF, GDS AND PICTURE
# The route stage extracts the routed layout with sign-off's RC per corner, and the repair stage
# repairs setup, recovery, hold, slew and load on those files and routes what it changed. Sign-off's
# own parasitics check then extracts that layout, and an ECO stage on its files mends what is left.
# The result is extracted again, and a second ECO stage puts repeaters on the nets that still break the
# slew limit because their wires go round a macro row; it writes the hand-off.
FINAL := $(BUILD)/final
ROUTED := $(BUILD)/repair/final
REPAIRED := $(BUILD)/eco/final
ROUTE_SPEFS := $(BUILD)/route/parasitics
SPEFS := $(BUILD)/extract/run/parasitics
SPEFS2 := $(BUILD)/extract2/run/parasitics
SIGNOFF_CONFIG := signoff/malatya_vpc.toml signoff/malatya_vpc.limits.toml
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
STREAM_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(BANK_LEFS)
STREAM_GDS := $(REFS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(REFS)/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds $(REFS)/sg13g2_sram/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds

route: grt
	$(STAGE) route --folder $(BUILD)/route \
		--inputs $(BUILD)/grt/grt.def $(FLOW_COMMON) flow/route.tcl flow/route_layers.tcl \
			flow/clock_report.tcl \
		--outputs $(BUILD)/route/route.def $(ROUTE_SPEFS)/slow_1p08V_125C.spef $(ROUTE_SPEFS)/fast_1p32V_m40C.spef -- \
		env FLOW_GRT=$(BUILD)/grt/grt.def FLOW_OUT=$(BUILD)/route FLOW_FINAL=$(BUILD)/route/final $(PNR) flow/route.tcl
	$(STAGE) repair --folder $(BUILD)/repair \
		--inputs $(BUILD)/route/route.def $(ROUTE_SPEFS)/slow_1p08V_125C.spef $(ROUTE_SPEFS)/fast_1p32V_m40C.spef \
			$(FLOW_COMMON) $(PNR_ECO_REPAIR) flow/eco.tcl flow/route_layers.tcl \
		--outputs $(BUILD)/repair/repair.def $(ROUTED)/malatya_vpc.def $(ROUTED)/malatya_vpc.v -- \
		env FLOW_ECO_STEP=repair FLOW_ROUTE=$(BUILD)/route/route.def FLOW_SPEF_DIR=$(ROUTE_SPEFS) FLOW_OUT=$(BUILD)/repair \
			FLOW_FINAL=$(ROUTED) FLOW_ECO_REPAIR=$(PNR_ECO_REPAIR) $(PNR) flow/eco.tcl
	$(STAGE) extract --folder $(BUILD)/extract \
		--inputs $(ROUTED)/malatya_vpc.def $(SIGNOFF_CONFIG) $(CONSTRAINTS) \
		--outputs $(SPEFS)/slow_1p08V_125C.spef $(SPEFS)/fast_1p32V_m40C.spef -- \
		signoff run signoff/malatya_vpc.toml --only parasitics -D layout=$(ROUTED) -j $(THREADS) --out $(BUILD)/extract/run
	$(STAGE) eco --folder $(BUILD)/eco \
		--inputs $(BUILD)/repair/repair.def $(SPEFS)/slow_1p08V_125C.spef $(SPEFS)/fast_1p32V_m40C.spef \
			$(FLOW_COMMON) $(PNR_ECO_REPAIR) flow/eco.tcl flow/route_layers.tcl \
		--outputs $(BUILD)/eco/repair.def $(REPAIRED)/malatya_vpc.def $(REPAIRED)/malatya_vpc.v -- \
		env FLOW_ECO_STEP=repair FLOW_ROUTE=$(BUILD)/repair/repair.def FLOW_SPEF_DIR=$(SPEFS) FLOW_OUT=$(BUILD)/eco \
			FLOW_FINAL=$(REPAIRED) FLOW_ECO_REPAIR=$(PNR_ECO_REPAIR) $(PNR) flow/eco.tcl
	$(STAGE) extract2 --folder $(BUILD)/extract2 \
		--inputs $(REPAIRED)/malatya_vpc.def $(SIGNOFF_CONFIG) $(CONSTRAINTS) \
		--outputs $(SPEFS2)/slow_1p08V_125C.spef $(SPEFS2)/fast_1p32V_m40C.spef -- \
		signoff run signoff/malatya_vpc.toml --only parasitics -D layout=$(REPAIRED) -j $(THREADS) --out $(BUILD)/extract2/run
	$(STAGE) detours --folder $(BUILD)/detours \
		--inputs $(BUILD)/eco/repair.def $(SPEFS2)/slow_1p08V_125C.spef $(SPEFS2)/fast_1p32V_m40C.spef \
			$(FLOW_COMMON) flow/eco.tcl flow/route_layers.tcl \
		--outputs $(BUILD)/detours/detours.def $(FINAL)/malatya_vpc.def $(FINAL)/malatya_vpc.v -- \
		env FLOW_ECO_STEP=detours FLOW_ROUTE=$(BUILD)/eco/repair.def FLOW_SPEF_DIR=$(SPEFS2) FLOW_OUT=$(BUILD)/detours \
			FLOW_FINAL=$(FINAL) $(PNR) flow/eco.tcl
	$(STAGE) gds --folder $(BUILD)/gds \
		--inputs $(FINAL)/malatya_vpc.def flow/gds.py $(STREAM_LEFS) $(STREAM_GDS) $(PLATFORM_DIR)/sg13g2.map \
		--outputs $(FINAL)/malatya_vpc.gds -- \
		$(STREAM) -rd def=$(FINAL)/malatya_vpc.def -rd out=$(FINAL)/malatya_vpc.gds -rd map=$(PLATFORM_DIR)/sg13g2.map \
			-rd lefs="$(STREAM_LEFS)" -rd gds="$(STREAM_GDS)" -r flow/gds.py
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL)/malatya_vpc.def PICTURE_PNG=$(FINAL)/malatya_vpc.png \
		PICTURE_POWER=true PICTURE_WIDTH=640 $(VIEWER) flow/picture.tcl

picture: place
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/place/place.def PICTURE_PNG=$(BUILD)/place/place.png \
		PICTURE_POWER=false PICTURE_WIDTH=1600 $(VIEWER) flow/picture.tcl

# HAND-OFF VIEWS
# The views are written from a routed layout and its extracted parasitics, and each is read back before
# it is used. LAYOUT names another layout folder and SPEF_DIR its parasitics. Without SPEF_DIR the layout
# is extracted here by sign-off's parasitics check, as in the route target.
LAYOUT ?= $(FINAL)
VIEWS := $(BUILD)/views
VIEWS_CORNERS := slow_1p08V_125C fast_1p32V_m40C
ifeq ($(origin SPEF_DIR),undefined)
SPEF_DIR := $(VIEWS)/extract/run/parasitics
VIEWS_EXTRACT := 1
endif
VIEWS_SPEFS := $(foreach corner,$(VIEWS_CORNERS),$(SPEF_DIR)/$(corner).spef)
VIEWS_WORK := $(VIEWS)/work
VIEWS_SESSION = env VIEWS_LAYOUT=$(LAYOUT) VIEWS_SPEF_DIR=$(SPEF_DIR) VIEWS_OUT=$(VIEWS_WORK) $(PNR) flow/views.tcl
VIEWS_INPUTS := $(LAYOUT)/malatya_vpc.def $(VIEWS_SPEFS) $(CONSTRAINTS) flow/views.tcl flow/settings.tcl
VIEWS_MODELS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/malatya_vpc_$(corner).lib)
.PHONY: views

views:
ifdef VIEWS_EXTRACT
	$(STAGE) views-extract --folder $(VIEWS)/extract \
		--inputs $(LAYOUT)/malatya_vpc.def $(SIGNOFF_CONFIG) $(CONSTRAINTS) --outputs $(VIEWS_SPEFS) -- \
		signoff run signoff/malatya_vpc.toml --only parasitics -D layout=$(LAYOUT) -j $(THREADS) --out $(VIEWS)/extract/run
endif
	$(STAGE) views-func --folder $(VIEWS_WORK)/func --inputs $(VIEWS_INPUTS) \
		--outputs $(VIEWS_WORK)/abstract.lef $(VIEWS_WORK)/malatya_vpc.v $(VIEWS_WORK)/malatya_vpc_pg.v \
			$(VIEWS_WORK)/malatya_vpc_func.sdc $(VIEWS_WORK)/model_func.sdc -- \
		env VIEWS_STEP=func VIEWS_CORNER=slow $(VIEWS_SESSION)
	$(STAGE) views-shift --folder $(VIEWS_WORK)/shift --inputs $(VIEWS_INPUTS) \
		--outputs $(VIEWS_WORK)/malatya_vpc_shift.sdc -- \
		env VIEWS_STEP=shift VIEWS_CORNER=slow $(VIEWS_SESSION)
	$(STAGE) views-slow --folder $(VIEWS_WORK)/slow --inputs $(VIEWS_INPUTS) $(VIEWS_WORK)/model_func.sdc \
		--outputs $(VIEWS_WORK)/model_slow_1p08V_125C.lib -- \
		env VIEWS_STEP=model VIEWS_CORNER=slow $(VIEWS_SESSION)
	$(STAGE) views-fast --folder $(VIEWS_WORK)/fast --inputs $(VIEWS_INPUTS) $(VIEWS_WORK)/model_func.sdc \
		--outputs $(VIEWS_WORK)/model_fast_1p32V_m40C.lib -- \
		env VIEWS_STEP=model VIEWS_CORNER=fast $(VIEWS_SESSION)
	python3 flow/view_mark.py $(VIEWS_WORK)/abstract.lef $(VIEWS)/malatya_vpc.lef
	$(foreach corner,$(VIEWS_CORNERS),python3 flow/view_mark.py $(VIEWS_WORK)/model_$(corner).lib $(VIEWS)/malatya_vpc_$(corner).lib;)
	cp $(VIEWS_WORK)/malatya_vpc.v $(VIEWS_WORK)/malatya_vpc_pg.v $(VIEWS_WORK)/malatya_vpc_func.sdc \
		$(VIEWS_WORK)/malatya_vpc_shift.sdc $(LAYOUT)/malatya_vpc.gds $(VIEWS)/
	$(foreach corner,$(VIEWS_CORNERS),cp $(SPEF_DIR)/$(corner).spef $(VIEWS)/malatya_vpc_$(corner).spef;)
	$(STAGE) views-lef-check --folder $(VIEWS)/check/lef --inputs $(VIEWS)/malatya_vpc.lef $(LAYOUT)/malatya_vpc.def \
			scripts/check_lef_view.py signoff/malatya_vpc.limits.toml -- \
		openroad -python -exit scripts/check_lef_view.py $(VIEWS)/malatya_vpc.lef --def $(LAYOUT)/malatya_vpc.def \
			--tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --cell-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
			$(addprefix --macro-lef ,$(BANK_LEFS)) --limits signoff/malatya_vpc.limits.toml
	$(STAGE) views-timing-check --folder $(VIEWS)/check/timing \
		--inputs $(VIEWS_MODELS) $(VIEWS)/malatya_vpc_func.sdc $(VIEWS)/malatya_vpc_shift.sdc $(LAYOUT)/malatya_vpc.def \
			$(VIEWS_SPEFS) $(CONSTRAINTS) scripts/check_timing_views.py scripts/views_flat.tcl scripts/views_model.tcl \
			signoff/malatya_vpc.limits.toml -- \
		python3 scripts/check_timing_views.py --def $(LAYOUT)/malatya_vpc.def --spef-dir $(SPEF_DIR) --views $(VIEWS) \
			--limits signoff/malatya_vpc.limits.toml --work $(VIEWS)/check/timing --jobs $(THREADS)

# CHECKS
check-floorplan: place
	python3 scripts/check_floorplan.py $(BUILD)/place/place.def --netlist $(BUILD)/synth/synth.v \
		--settings flow/settings.tcl --liberty $(SLOW_CELLS) $(addprefix --lef ,$(BANK_LEFS)) \
		--cell-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

# The spare cell check must fail on a placed DEF with one cluster removed and on one with a spare input
# taken off its tie.
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --netlist $(BUILD)/synth/synth.v --settings flow/settings.tcl \
	--liberty $(SLOW_CELLS) $(addprefix --lef ,$(BANK_LEFS)) --cell-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

check-floorplan-faults: place
	python3 scripts/spare_faults.py $(BUILD)/place/place.def --out $(CHECKS)/spare_faults
	for fault in cluster_removed input_open; do \
		$(FLOORPLAN_CHECK) $(CHECKS)/spare_faults/$$fault.def >$(CHECKS)/spare_faults/$$fault.txt; status=$$?; \
		grep -E '^FAIL +spare cells' $(CHECKS)/spare_faults/$$fault.txt || { echo "$$fault: the spare cell check passed"; exit 1; }; \
		[ $$status -eq 1 ] || { echo "$$fault: the check exited $$status"; exit 1; }; \
	done

early: place
	signoff run signoff/malatya_vpc.toml --early $(BUILD)/place/place.def

ci-flow: place check-floorplan early

# NETLIST CHECKS
CHECKS := build/checks
RESET_NETLIST ?= $(BUILD)/synth/synth.v
SCAN_DEF ?= $(BUILD)/place/place.def
POWER_NETLIST ?= $(BUILD)/synth/synth.v
POWER_SPEF ?=
.PHONY: check-reset-x check-scan-shift check-idle-power netlist-checks

check-reset-x: synth
	NETLIST_SIM=$(NETLIST_SIM) scripts/check_reset_x.sh $(RESET_NETLIST) $(CHECKS)/reset_x

check-scan-shift: place
	NETLIST_SIM=$(NETLIST_SIM) scripts/check_scan_shift.sh $(SCAN_DEF) $(BUILD)/place/scan_chains.txt $(CHECKS)/scan_shift

check-idle-power: synth
	python3 scripts/idle_power.py $(POWER_NETLIST) $(if $(POWER_SPEF),--spef $(POWER_SPEF)) --sim $(NETLIST_SIM) --work $(CHECKS)/idle_power

netlist-checks: check-reset-x check-scan-shift check-idle-power

# EQUIVALENCE OF THE FINAL NETLIST TO THE RTL
EQUIV_NETLIST ?= $(BUILD)/final/malatya_vpc.v
.PHONY: check-equiv

check-equiv:
	$(EQUIV) $(BUILD)/synth/stages $(BUILD)/synth/synth.v $(EQUIV_NETLIST) $(dir $(BUILD))equiv $(RTL)

# STALL HOLD AND STALL ENABLE TIMING
# The stall checks of the top must name every register of the RTL and of the synthesized netlist, and
# must fail on a copy of the RTL whose hold comes one cycle late. The run enable is timed on a layout
# with sign-off's parasitics at the slow corner.
STALL_DEF ?= $(BUILD)/final/malatya_vpc.def
STALL_SPEF ?= $(dir $(BUILD))signoff/run/parasitics/slow_1p08V_125C.spef
.PHONY: check-stall-hold check-stall-late stall-timing

check-stall-hold: synth
	python3 scripts/check_stall_hold.py $(RTL) --top $(TOP) --netlist $(BUILD)/synth/synth.v

check-stall-late:
	NETLIST_SIM=$(NETLIST_SIM) scripts/check_stall_late.sh $(CHECKS)/stall_late

stall-timing:
	mkdir -p $(CHECKS)/stall_timing
	env STALL_DEF=$(STALL_DEF) STALL_SPEF=$(STALL_SPEF) openroad -no_splash -threads $(THREADS) -exit \
		scripts/stall_timing.tcl >$(CHECKS)/stall_timing/timing.log 2>&1; status=$$?; \
		grep -E '^(FIGURE|stall |worst slack|Error)' $(CHECKS)/stall_timing/timing.log; \
		[ $$status -eq 0 ] && grep -q '^stall timing PASS' $(CHECKS)/stall_timing/timing.log

# POWER BY UNIT AND KIND
# Over the busy window of the idle power check's workload run, with sign-off's typical parasitics.
BREAKDOWN_NETLIST ?= $(BUILD)/final/malatya_vpc.v
BREAKDOWN_SPEF ?= $(dir $(BUILD))signoff/run/parasitics/typ_1p20V_25C.spef
BREAKDOWN_VCD ?= $(dir $(BUILD))signoff/idle_power/busy.vcd
.PHONY: power-breakdown

power-breakdown:
	python3 scripts/power_breakdown.py $(BREAKDOWN_NETLIST) --spef $(BREAKDOWN_SPEF) --vcd $(BREAKDOWN_VCD) \
		--work $(CHECKS)/power_breakdown --json $(CHECKS)/power_breakdown/figures.json

# ABSTRACT AGAINST RELEASE 2.0
# The chip sees release 2.0's outline, pins, pin order and supply pins; any other difference is listed.
.PHONY: check-abstract

check-abstract:
	python3 scripts/compare_abstract.py views/malatya_vpc_2.0.lef $(BUILD)/views/malatya_vpc.lef

# WHOLE SIGN-OFF OF THE ROUTED BLOCK, WITH THE OWN CHECKS
.PHONY: signoff
signoff: route
	env BUILD=$(BUILD) SIGNOFF_OUT=$(dir $(BUILD))signoff THREADS=$(THREADS) NETLIST_SIM=$(NETLIST_SIM) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" \
		SLOW_CELLS=$(SLOW_CELLS) LANE_LEF=$(word 1,$(BANK_LEFS)) BANK_LEF=$(word 2,$(BANK_LEFS)) \
		CELL_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef scripts/signoff.sh

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	scripts/ci.sh

include flow/picture.mk
