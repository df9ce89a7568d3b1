# Synthesis: gatesyn, with the script tools/synth.tcl.
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = env SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL)" SYNTH_INCLUDES="$(INCLUDES)" SYNTH_PARAMS="LANES=$(LANES)" \
	SYNTH_SDC=constraints/func.sdc SYNTH_OUT=$(BUILD)/synth SYNTH_THREADS=$(THREADS) gatesyn $(SYNTH_SCRIPT)

# Floorplan, placement and routing: laypnr, which runs the flow's OpenROAD scripts. Its own options
# stand in pnr_setup.tcl, which every stage reads, and its repair of the routed design in
# pnr_routed_repair.tcl, which the route stage reads.
PNR_SETUP := tools/pnr_setup.tcl
PNR_ROUTED_REPAIR := tools/pnr_routed_repair.tcl
PNR = env FLOW_TOOL_SETUP=$(PNR_SETUP) FLOW_ROUTED_REPAIR=$(PNR_ROUTED_REPAIR) laypnr -exit

# Pictures and reading DEF: OpenROAD.
VIEWER = openroad -gui -exit

# GDS merge: KLayout in batch mode.
STREAM = klayout -zz

# Gate-level runs of the netlist checks: poppy, four states, with the kit's cell and SRAM models.
NETLIST_SIM = tools/netlist_sim.sh
