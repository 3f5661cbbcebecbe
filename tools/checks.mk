# SETTINGS
FLOW ?= $(BUILD)/flow
CHECKS ?= $(BUILD)/checks
CHECKS_TIMEOUT ?= 900
CHECKS_SIM = $(SIMULATOR) sim --threads 2 --build-threads 2 --timescale 1ns/1ps

FOURSTATE_RTL ?= $(RTL_FILES)
FOURSTATE_NETLIST ?= $(FLOW)/synth/walvis_dpd.v
SCAN_NETLIST ?= $(FLOW)/detail_place/walvis_dpd.v
SCAN_RECORD ?= $(FLOW)/scan_stitch/chains.tsv

.PHONY: checks fourstate-rtl fourstate-netlist scan-shift

checks: fourstate-rtl fourstate-netlist scan-shift

# A shell function that runs the simulator with a time limit and leaves the testbench's count
# line in $count. A run that crashes, times out or prints no count line counts as a failure.
# Arguments: run folder, then the simulator's arguments.
checks_simulate = simulate() { \
  folder=$$1; shift; start=$$(date +%s); run=0; \
  timeout $(CHECKS_TIMEOUT) $(CHECKS_SIM) "$$@" > $$folder/sim.log 2>&1 || run=$$?; \
  count=$$(tail -n 1 $$folder/sim.log | grep -E '^[0-9]+ passed, [0-9]+ failed$$' || true); \
  grep -v -E '^[0-9]+ passed, [0-9]+ failed$$' $$folder/sim.log | tail -n 40; \
  echo "$$(( $$(date +%s) - start )) s, exit $$run, log in $$folder/sim.log"; \
  if [ -z "$$count" ]; then echo "no count line from the testbench"; count="0 passed, 1 failed"; fi; \
  if [ $$run -ne 0 ]; then case "$$count" in *" 0 failed") count="$${count% 0 failed} 1 failed" ;; esac; fi; \
  case "$$count" in *" 0 failed") return 0 ;; *) return 1 ;; esac; \
  }

# KIT CELL MODELS
# The kit models only its RVT cells. The LVT and SLVT cells have the same function, so they
# are the RVT models under their own suffix, written once under the build folder.
KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS = $(sort $(wildcard $(KIT_VERILOG)/asap7sc7p5t_*.v)) $(KIT_VERILOG)/empty.v
CELL_MODELS = $(CHECKS)/cells/models.f

$(CELL_MODELS): $(KIT_MODELS)
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	@test $(words $(KIT_MODELS)) -ge 6 || { echo "no cell models in $(KIT_VERILOG)"; exit 1; }
	@mkdir -p $(@D)
	@for model in $(KIT_MODELS); do \
	  for flavor in L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $$model > $(@D)/$$(basename $$model .v)_$$flavor.v; \
	  done; \
	done
	@printf '%s\n' $(KIT_MODELS) $(foreach model,$(KIT_MODELS),$(foreach flavor,L SL,$(abspath $(@D))/$(basename $(notdir $(model)))_$(flavor).v)) > $@

# FOUR-STATE RESET
# Both resets at their minimum length from an all-X start, then a few hundred cycles in
# which no control output may be unknown.
fourstate-rtl:
	@mkdir -p $(CHECKS)/fourstate_rtl
	@printf '%s\n' tb/models/*.sv tb/cells/*.sv $(FOURSTATE_RTL) tests/fourstate/fourstate_tb.sv \
	  > $(CHECKS)/fourstate_rtl/files.f
	@$(checks_simulate); status=0; \
	simulate $(CHECKS)/fourstate_rtl --top fourstate_tb -f $(CHECKS)/fourstate_rtl/files.f || status=1; \
	echo "$$count"; exit $$status

# The kit's specify blocks hold only zero delays and zero limits, so the netlists run without
# them. Every cell table starts at X.
fourstate-netlist: $(FOURSTATE_NETLIST) $(CELL_MODELS)
	@mkdir -p $(CHECKS)/fourstate_netlist
	@printf '%s\n' tb/models/*.sv $(FOURSTATE_NETLIST) tests/fourstate/fourstate_tb.sv \
	  > $(CHECKS)/fourstate_netlist/files.f
	@$(checks_simulate); status=0; \
	simulate $(CHECKS)/fourstate_netlist -nospecify --top fourstate_tb -f $(CELL_MODELS) \
	  -f $(CHECKS)/fourstate_netlist/files.f || status=1; \
	echo "$$count"; exit $$status

# SCAN SHIFT
# The trace writes the chain list that the shift testbench reads. Both run, and either one
# failing fails the target.
scan-shift: $(SCAN_NETLIST) $(CELL_MODELS)
	@mkdir -p $(CHECKS)/scan
	@printf '%s\n' tb/models/*.sv $(SCAN_NETLIST) tests/scan/scan_shift_tb.sv > $(CHECKS)/scan/files.f
	@rm -f $(CHECKS)/chains.memh
	@$(checks_simulate); status=0; \
	$(PYTHON) scripts/scan_chains.py $(SCAN_NETLIST) --record $(SCAN_RECORD) --out $(CHECKS) \
	  > $(CHECKS)/scan/trace.log 2>&1 || status=1; \
	cat $(CHECKS)/scan/trace.log; \
	trace=$$(grep -E '^trace: [0-9]+ passed, [0-9]+ failed$$' $(CHECKS)/scan/trace.log || echo "trace: 0 passed, 1 failed"); \
	if [ -s $(CHECKS)/chains.memh ]; then \
	  simulate $(CHECKS)/scan -nospecify --top scan_shift_tb -f $(CELL_MODELS) -f $(CHECKS)/scan/files.f \
	    +chains=$(abspath $(CHECKS))/chains.memh || status=1; \
	else \
	  echo "no chain list, so no shift"; count="0 passed, 1 failed"; status=1; \
	fi; \
	set -- $$(echo "$${trace#trace: } $$count" | tr -d ','); \
	echo "$$(( $$1 + $$5 )) passed, $$(( $$3 + $$7 )) failed"; \
	[ $$status -eq 0 ] && [ $$3 -eq 0 ] && [ $$7 -eq 0 ]
