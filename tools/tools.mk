# TOOLS
SYNTH ?= gatesyn
PNR ?= laypnr
EQUIV ?= eqcheck
SIMULATOR ?= poppy

# The router stops at a constraint that matches nothing, and each stage's hook names the
# checks that end its run (every register clocked, every endpoint timed, the grid whole).
PNR_RUN = $(PNR) --no-guess -exit
PNR_HOOKS = tools/hooks

# The FF corner's RVT logic Liberty leaves out the XOR and XNOR A-to-Y arcs (STA-1122), and the
# closing checks with two corners loaded report STA-1556; both are let through after the tree.
# The technology LEF has density rules on the M5 pad layer that the detailed router cannot hold
# (DRT-9890); they are not signal rules, and the GDS deck checks density. The LEF has no antenna
# rules either, which check_antennas reports as ANT-9700.
PNR_ALLOW_cts = --allow STA-1122,STA-1556
PNR_ALLOW_route = --allow STA-1122,STA-1556,DRT-9890,ANT-9700
PNR_ALLOW_eco = $(PNR_ALLOW_route)

# SYNTHESIS
# The RTL is copied first, so that the equivalence check reads the very text that was synthesized.
SYNTH_RTL = $(addprefix $(FLOW)/synth/rtl/,$(RTL_FILES))

define synth_recipe
	rm -rf $(FLOW)/synth/rtl && mkdir -p $(FLOW)/synth/rtl && cp --parents $(RTL_FILES) $(FLOW)/synth/rtl/
	$(SYNTH) tools/synth.tcl $(FLOW)/synth $(SDC_DIR)/func.sdc $(SYNTH_RTL) > $(FLOW)/synth.log 2>&1 \
	  || { tail -20 $(FLOW)/synth.log; exit 1; }
	grep -h "FLOW-040\|PROOF-001" $(FLOW)/synth.log
endef

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it runs in the real
# folder with its inputs one level down. Scan outputs are taken off both sides and scan_en is held.
EQUIV_DIR = $(realpath $(BUILD))/$(patsubst $(BUILD)/%,%,$(FLOW))/eqcheck
EQUIV_INPUTS = tools/eqcheck.yaml tools/tools.mk
EQUIV_LIBS = $(shell echo 'source flow/kit.tcl; puts [concat [kit_liberty SS $$flavors] $$macro_libs]' | tclsh)

define equiv_recipe
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp $(EQUIV_LIBS) $(EQUIV_DIR)/in/
	cp -r $(FLOW)/synth/stages $(EQUIV_DIR)/in/stages
	$(SYNTH) ref --top walvis_dpd $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/findings.txt -o $(EQUIV_DIR)/in/reference.v $(SYNTH_RTL) > $(FLOW)/eqcheck_ref.log 2>&1 \
	  || { tail -20 $(FLOW)/eqcheck_ref.log; exit 1; }
	$(PYTHON) scripts/flow_strip_ports.py scan_out $(FLOW)/detail_place/walvis_dpd.v $(EQUIV_DIR)/in/netlist.v
	{ cat tools/eqcheck.yaml; \
	  printf "liberty_files: [%s]\n" "$$(cd $(EQUIV_DIR) && ls in/*.lib* | paste -sd, | sed 's/,/, /g')"; } \
	  > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > $(EQUIV_DIR)/../eqcheck.log 2>&1 \
	  || { tail -30 $(EQUIV_DIR)/../eqcheck.log; exit 1; }
	tail -3 $(FLOW)/eqcheck.log
endef

# UNITS AND LANES
# The flow's synthesis with every cell named by its instance path, for the count by unit, at
# LANES_TRIAL lanes (4 is the design; 3 and 5 are the trials of the specification's Size section).
# The netlist is a record only and feeds no stage.
LANES_TRIAL ?= 4
LANES_DIR = $(BUILD)/lanes/$(LANES_TRIAL)

.PHONY: unit-cells
unit-cells:
	rm -rf $(LANES_DIR) && mkdir -p $(LANES_DIR)/rtl && cp --parents $(RTL_FILES) $(LANES_DIR)/rtl/
	{ echo "read_rtl -parameter LANES=$(LANES_TRIAL)"; \
	  echo "set_keep_hierarchy -all -across"; \
	  echo "rename write_netlist write_flat_netlist"; \
	  echo "proc write_netlist {args} { write_flat_netlist -paths {*}\$$args }"; \
	  echo "set argv [list $(LANES_DIR)/out $(SDC_DIR)/func.sdc $(addprefix $(LANES_DIR)/rtl/,$(RTL_FILES))]"; \
	  echo "source tools/synth.tcl"; } > $(LANES_DIR)/synth.tcl
	$(SYNTH) -e "source $(LANES_DIR)/synth.tcl" > $(LANES_DIR)/synth.log 2>&1 || { tail -20 $(LANES_DIR)/synth.log; exit 1; }
	$(PYTHON) scripts/unit_cells.py --split u_solver --split u_solver.u_core $(LANES_DIR)/out/walvis_dpd.v | tee $(LANES_DIR)/units.txt
