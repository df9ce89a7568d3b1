# RELEASE 1.1: THE ECO ON RELEASE 1.0'S HAND-OFF LAYOUT
# The patched RTL is synthesized with release 1.0's synthesis settings. flow/eco_cone.py compares its
# netlist with the hand-off netlist endpoint by endpoint and plans the change, and flow/eco_apply.tcl
# makes it on the hand-off layout with every start cell locked. The result is streamed to GDS, and the
# hand-off views are built from it as for release 1.0.
ECO1 := $(dir $(BUILD))eco1
ECO1_DESIGN := $(ECO1)/src/design.json
ECO1_FINAL := $(ECO1)/final
ECO1_PLAN := $(ECO1)/plan
# Bounds of the ECO on cells added and removed, fill included
ECO1_MAX_ADDED ?= 300
ECO1_MAX_REMOVED ?= 300
ECO1_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO1_MACRO_LIBERTY := $(foreach macro,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist,\
	$(REFS)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
.PHONY: eco1 eco1-synth eco1-plan eco1-layout eco1-views eco1-signoff check-eco1-equiv

eco1-synth: eco1-source
	$(MAKE) synth DESIGN=$(ECO1_DESIGN) BUILD=$(ECO1)

eco1-plan: route eco1-synth
	$(STAGE) eco1-plan --folder $(ECO1_PLAN) \
		--inputs $(FINAL)/malatya_vpc.v $(FINAL)/malatya_vpc.def $(ECO1)/synth/synth.v flow/eco_cone.py \
			$(ECO1_LIBERTY) $(ECO1_MACRO_LIBERTY) \
		--outputs $(ECO1_PLAN)/plan.tcl $(ECO1_PLAN)/prediction.json -- \
		python3 flow/eco_cone.py --old $(FINAL)/malatya_vpc.v --def $(FINAL)/malatya_vpc.def \
			--new $(ECO1)/synth/synth.v --liberty $(ECO1_LIBERTY) --macro-liberty $(ECO1_MACRO_LIBERTY) \
			--lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --plan $(ECO1_PLAN)/plan.tcl \
			--report $(ECO1_PLAN)/prediction.json
	tail -n 3 $(ECO1_PLAN)/eco1-plan.log

eco1-layout: eco1-plan
	$(STAGE) eco1-layout --folder $(ECO1)/layout \
		--inputs $(FINAL)/malatya_vpc.def $(ECO1_PLAN)/plan.tcl $(FLOW_COMMON) flow/eco_apply.tcl flow/route_layers.tcl \
		--outputs $(ECO1_FINAL)/malatya_vpc.def $(ECO1_FINAL)/malatya_vpc.v -- \
		env FLOW_START=$(FINAL)/malatya_vpc.def FLOW_PLAN=$(ECO1_PLAN)/plan.tcl FLOW_OUT=$(ECO1)/layout \
			FLOW_ECO_MAX_ADDED=$(ECO1_MAX_ADDED) FLOW_ECO_MAX_REMOVED=$(ECO1_MAX_REMOVED) \
			FLOW_FINAL=$(ECO1_FINAL) $(PNR) flow/eco_apply.tcl
	cat $(ECO1)/layout/eco1_changes.txt
	$(STAGE) eco1-gds --folder $(ECO1)/gds \
		--inputs $(ECO1_FINAL)/malatya_vpc.def flow/gds.py $(STREAM_LEFS) $(STREAM_GDS) $(PLATFORM_DIR)/sg13g2.map \
		--outputs $(ECO1_FINAL)/malatya_vpc.gds -- \
		$(STREAM) -rd def=$(ECO1_FINAL)/malatya_vpc.def -rd out=$(ECO1_FINAL)/malatya_vpc.gds \
			-rd map=$(PLATFORM_DIR)/sg13g2.map -rd lefs="$(STREAM_LEFS)" -rd gds="$(STREAM_GDS)" -r flow/gds.py

eco1-views: eco1-layout
	$(MAKE) views BUILD=$(ECO1)

eco1: eco1-views

# EQUIVALENCE OF THE ECO'S NETLIST TO THE PATCHED RTL
check-eco1-equiv: eco1-layout
	$(EQUIV) $(ECO1)/synth/stages $(ECO1)/synth/synth.v $(ECO1_FINAL)/malatya_vpc.v $(ECO1)/equiv \
		$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO1_DESIGN)"))["files"]))' 2>/dev/null)

# WHOLE SIGN-OFF OF RELEASE 1.1, WITH THE OWN CHECKS
# Release 1.0's database is rebuilt first where its inputs changed, then the ECO is applied.
.PHONY: eco1-signoff
eco1-signoff: eco1-layout
	env BUILD=$(BUILD) ECO=$(ECO1) SIGNOFF_OUT=$(dir $(BUILD))signoff_eco1 THREADS=$(THREADS) NETLIST_SIM=$(NETLIST_SIM) \
		SIGNOFF_ARGS="$(SIGNOFF_ARGS)" SLOW_CELLS=$(SLOW_CELLS) LANE_LEF=$(word 1,$(BANK_LEFS)) \
		BANK_LEF=$(word 2,$(BANK_LEFS)) CELL_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef eco/signoff.sh

# TIMING OF THE CHANGED ENDPOINTS, BEFORE AND AFTER
# Setup and hold of the register inputs whose function the ECO changed, on release 1.0's and release
# 1.1's layouts, each at the slow and the fast corner with the parasitics that make views and make
# eco1-views extracted.
.PHONY: eco1-paths
eco1-paths:
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["endpoints_changed"]))' \
		$(ECO1_PLAN)/prediction.json > $(ECO1_PLAN)/endpoints.txt
	for release in 1.0:$(FINAL):$(BUILD)/views 1.1:$(ECO1_FINAL):$(ECO1)/views; do \
		set -- $$(echo $$release | tr : ' '); name=$$1; layout=$$2; views=$$3; \
		for corner in slow_1p08V_125C fast_1p32V_m40C; do \
			log=$(ECO1_PLAN)/paths_$${name}_$$corner.log; \
			env PATHS_CORNER=$$corner PATHS_DEF=$$layout/malatya_vpc.def \
				PATHS_SPEF=$$views/extract/run/parasitics/$$corner.spef PATHS_ENDPOINTS=$(ECO1_PLAN)/endpoints.txt \
				openroad -no_splash -threads $(THREADS) -exit eco/eco1_paths.tcl > $$log 2>&1 || { tail -n 5 $$log; exit 1; }; \
			echo "release $$name, $$corner:"; grep -E '^(FIGURE|worst)' $$log; \
		done; \
	done
