include flow/config.mk

TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["top"])')
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
INCLUDES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["inc"]))')

include tools/tools.mk

REFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_CELLS := $(REFS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
BANK_LEFS := $(REFS)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(REFS)/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/common.tcl flow/settings.tcl $(CONSTRAINTS)
STAGE := python3 flow/stage.py
export FLOW_THREADS := $(THREADS)
export PYTHONDONTWRITEBYTECODE := 1

.PHONY: all synth floorplan place picture check-floorplan early ci-flow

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
			flow/settings.py flow/scan_swap.tcl flow/pdn.tcl \
		--outputs $(BUILD)/floorplan/floorplan.def -- \
		env FLOW_NETLIST=$(BUILD)/synth/synth.v FLOW_OUT=$(BUILD)/floorplan $(PNR) flow/floorplan.tcl

# PLACEMENT, SCAN CHAINS AND PLACED TIMING
place: floorplan
	$(STAGE) place --folder $(BUILD)/place \
		--inputs $(BUILD)/floorplan/floorplan.def $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl \
			flow/scan_chains.py flow/clock_gates.tcl flow/route_layers.tcl \
		--outputs $(BUILD)/place/place.def -- \
		env FLOW_FLOORPLAN=$(BUILD)/floorplan/floorplan.def FLOW_OUT=$(BUILD)/place $(PNR) flow/place.tcl

picture: place
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/place/place.def PICTURE_PNG=$(BUILD)/place/place.png \
		PICTURE_POWER=false PICTURE_WIDTH=1600 $(VIEWER) flow/picture.tcl

# CHECKS
check-floorplan: place
	python3 scripts/check_floorplan.py $(BUILD)/place/place.def --netlist $(BUILD)/synth/synth.v \
		--settings flow/settings.tcl --liberty $(SLOW_CELLS) $(addprefix --lef ,$(BANK_LEFS)) \
		--cell-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

early: place
	signoff run signoff/malatya_vpc.toml --early $(BUILD)/place/place.def

ci-flow: place check-floorplan early
