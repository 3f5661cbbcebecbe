# SETTINGS
FLOW ?= $(BUILD)/flow
CHECKS ?= $(BUILD)/checks
CHECKS_TIMEOUT ?= 900
CHECKS_SIM = $(SIMULATOR) sim --threads 2 --build-threads 2 --timescale 1ns/1ps

FOURSTATE_RTL ?= $(RTL_FILES)
FOURSTATE_NETLIST ?= $(FLOW)/synth/walvis_dpd.v
FOURSTATE_TB ?= tests/fourstate/fourstate_tb.sv
FOURSTATE_ARGS ?=
SCAN_NETLIST ?= $(FLOW)/detail_place/walvis_dpd.v
SCAN_RECORD ?= $(FLOW)/scan_stitch/chains.tsv
SCAN_FINAL_NETLIST ?= $(FLOW)/final/walvis_dpd.v
SCAN_FINAL_DEF ?= $(FLOW)/final/walvis_dpd.def
SCAN_FINAL_SPEF ?= $(FLOW)/final/walvis_dpd.spef
SCAN_FINAL ?= $(CHECKS)/scan_final
SCAN_SDF ?= $(SCAN_FINAL)
OPENROAD ?= openroad

.PHONY: checks fourstate-rtl fourstate-netlist scan-shift scan-shift-final

checks: fourstate-rtl fourstate-netlist scan-shift scan-shift-final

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
# are the RVT models under their own suffix, written under the build folder. The list names
# them from the project's root, so that another checkout on the same build folder reads them,
# and it is written at every call; a file is replaced only when its content changes.
KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS = $(sort $(wildcard $(KIT_VERILOG)/asap7sc7p5t_*.v)) $(KIT_VERILOG)/empty.v
CELL_MODELS = $(CHECKS)/cells/models.f

$(CELL_MODELS): FORCE
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set"; exit 1; }
	@test $(words $(KIT_MODELS)) -ge 6 || { echo "no cell models in $(KIT_VERILOG)"; exit 1; }
	@mkdir -p $(@D)
	@for model in $(KIT_MODELS); do \
	  for flavor in L SL; do \
	    copy=$(@D)/$$(basename $$model .v)_$$flavor.v; \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $$model > $$copy.new.$$$$; \
	    if cmp -s $$copy.new.$$$$ $$copy; then rm $$copy.new.$$$$; else mv $$copy.new.$$$$ $$copy; fi; \
	  done; \
	done
	@printf '%s\n' $(KIT_MODELS) $(foreach model,$(KIT_MODELS),$(foreach flavor,L SL,$(@D)/$(basename $(notdir $(model)))_$(flavor).v)) > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

# FOUR-STATE RESET
# Both resets at their minimum length from an all-X start, then a few hundred cycles in
# which no control output may be unknown.
fourstate-rtl:
	@mkdir -p $(CHECKS)/fourstate_rtl
	@printf '%s\n' tb/models/*.sv tb/cells/*.sv $(FOURSTATE_RTL) $(FOURSTATE_TB) \
	  > $(CHECKS)/fourstate_rtl/files.f
	@$(checks_simulate); status=0; \
	simulate $(CHECKS)/fourstate_rtl --top fourstate_tb -f $(CHECKS)/fourstate_rtl/files.f $(FOURSTATE_ARGS) || status=1; \
	echo "$$count"; exit $$status

# The kit's specify blocks hold only zero delays and zero limits, so the netlists run without
# them. Every cell table starts at X.
fourstate-netlist: $(FOURSTATE_NETLIST) $(CELL_MODELS)
	@mkdir -p $(CHECKS)/fourstate_netlist
	@printf '%s\n' tb/models/*.sv $(FOURSTATE_NETLIST) $(FOURSTATE_TB) \
	  > $(CHECKS)/fourstate_netlist/files.f
	@$(checks_simulate); status=0; \
	simulate $(CHECKS)/fourstate_netlist -nospecify --top fourstate_tb -f $(CELL_MODELS) \
	  -f $(CHECKS)/fourstate_netlist/files.f $(FOURSTATE_ARGS) || status=1; \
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

# SCAN SHIFT ON THE ROUTED NETLIST
# The same trace and shift on the final netlist, first at zero delay and then with the delays of
# the final layout: the SS corner's late values and the FF corner's early ones, derates included.
SCAN_CORNERS = SS:max FF:min

# One session a corner. The SDF is renamed into place only when the session has written it whole.
$(SCAN_SDF)/walvis_dpd_%.sdf: $(SCAN_FINAL_DEF) $(SCAN_FINAL_SPEF) scripts/write_sdf.tcl flow/kit.tcl $(SHIFT_SDCS)
	@mkdir -p $(@D)
	@rm -f $@.partial; start=$$(date +%s); \
	SDF_CORNER=$* SDF_DEF=$(SCAN_FINAL_DEF) SDF_SPEF=$(SCAN_FINAL_SPEF) SDF_FILE=$@.partial \
	  timeout $(CHECKS_TIMEOUT) $(OPENROAD) -threads 2 -no_init -exit scripts/write_sdf.tcl > $(@D)/sdf_$*.log 2>&1 \
	  || { tail -20 $(@D)/sdf_$*.log; rm -f $@.partial; exit 1; }; \
	mv $@.partial $@; \
	echo "SDF at $*: $$(( $$(date +%s) - start )) s, log in $(@D)/sdf_$*.log"

# A shell function that reads the simulator's annotation summary of a timed run and fails unless
# every cell, path, timing check and macro of the SDF found its place and no check was violated.
# The simulator leaves some wires from a cell to an output port unapplied when their delay is
# below half a picosecond (the 16 stubs to scan_out), so at most as many wires as there are such
# stubs in the SDF may be missing. Arguments: simulator log, SDF, min or max.
checks_annotation = annotated() { \
  log=$$1; sdf=$$2; pick=$$3; \
  summary=$$(grep -m 1 '^\[sdf\] ' $$log || true); \
  numbers="$$(echo "$$summary" | sed -nE 's/.*: cells ([0-9]+)\/([0-9]+) matched \(([0-9]+) not found, ([0-9]+) CELLTYPE mismatch\); IOPATH ([0-9]+) \(([0-9]+) applied\); INTERCONNECT\/PORT ([0-9]+) \(([0-9]+) applied, ([0-9]+) unresolved\);.*/\1 \2 \3 \4 \5 \6 \7 \8 \9/p') \
    $$(echo "$$summary" | sed -nE 's/.*; TIMINGCHECK ([0-9]+) \(([0-9]+) applied\);.* skipped constructs ([0-9]+); parse errors ([0-9]+);.* macro shells: ([0-9]+)\/([0-9]+) matched.*/\1 \2 \3 \4 \5 \6/p')"; \
  if [ $$(echo $$numbers | wc -w) -ne 15 ]; then echo "FAIL no annotation summary in $$log"; return 1; fi; \
  set -- $$numbers; \
  stubs=$$(awk -v pick=$$pick '/INTERCONNECT/ && $$3 !~ /\./ { \
    rest = $$0; small = 1; \
    while (match(rest, /\([-0-9.]*:[-0-9.]*:[-0-9.]*\)/)) { \
      split(substr(rest, RSTART + 1, RLENGTH - 2), value, ":"); \
      delay = pick == "min" ? value[1] : value[3]; \
      if (delay >= 0.5 || delay <= -0.5) small = 0; \
      rest = substr(rest, RSTART + RLENGTH); \
    } \
    stubs += small } END { print stubs + 0 }' $$sdf); \
  violations=$$(sed -nE 's/^\[tchk\] .*: ([0-9]+) violation\(s\).*/\1/p' $$log | head -n 1); \
  echo "annotation: $$1 of $$2 cells, $$6 of $$5 paths, $$8 of $$7 wires ($$stubs below 0.5 ps)," \
    "$${11} of $${10} timing checks, $${14} of $${15} macros; $${violations:-no} timing violations"; \
  good=1; \
  [ $$2 -gt 0 ] && [ $$1 -eq $$2 ] && [ $$3 -eq 0 ] && [ $$4 -eq 0 ] || { echo "FAIL cells unmatched"; good=0; }; \
  [ $$5 -gt 0 ] && [ $$5 -eq $$6 ] || { echo "FAIL paths unmatched"; good=0; }; \
  [ $$9 -eq 0 ] && [ $$(( $$7 - $$8 )) -le $$stubs ] || { echo "FAIL wires unmatched"; good=0; }; \
  [ $${10} -gt 0 ] && [ $${10} -eq $${11} ] || { echo "FAIL timing checks unmatched"; good=0; }; \
  [ $${12} -eq 0 ] && [ $${13} -eq 0 ] || { echo "FAIL SDF text skipped or unread"; good=0; }; \
  [ $${15} -gt 0 ] && [ $${14} -eq $${15} ] || { echo "FAIL macros unmatched"; good=0; }; \
  [ "$$violations" = 0 ] || { echo "FAIL timing violations, listed in $$(dirname $$log)/violations.tsv"; good=0; }; \
  [ $$good -eq 1 ]; \
  }

# The same run as checks_simulate for a timed run, after which the simulator closes the log with
# its count of timing violations. The testbench's count line must come right before that line.
checks_timed = timed() { \
  folder=$$1; shift; start=$$(date +%s); run=0; \
  timeout $(CHECKS_TIMEOUT) $(CHECKS_SIM) "$$@" > $$folder/sim.log 2>&1 || run=$$?; \
  ending=$$(tail -n 2 $$folder/sim.log); \
  count=$$(echo "$$ending" | head -n 1 | grep -E '^[0-9]+ passed, [0-9]+ failed$$' || true); \
  echo "$$ending" | tail -n 1 | grep -q '^\[tchk\] ' || count=""; \
  grep -v -E '^[0-9]+ passed, [0-9]+ failed$$' $$folder/sim.log | tail -n 40; \
  echo "$$(( $$(date +%s) - start )) s, exit $$run, log in $$folder/sim.log"; \
  if [ -z "$$count" ]; then echo "no count line from the testbench"; count="0 passed, 1 failed"; fi; \
  if [ $$run -ne 0 ]; then case "$$count" in *" 0 failed") count="$${count% 0 failed} 1 failed" ;; esac; fi; \
  case "$$count" in *" 0 failed") return 0 ;; *) return 1 ;; esac; \
  }

# Counts: the trace, then for each run the chains and, in a timed run, the annotation as one more.
scan-shift-final: $(SCAN_FINAL_NETLIST) $(CELL_MODELS) $(foreach corner,$(SCAN_CORNERS),$(SCAN_SDF)/walvis_dpd_$(firstword $(subst :, ,$(corner))).sdf)
	@mkdir -p $(SCAN_FINAL)
	@printf '%s\n' tb/models/*.sv $(SCAN_FINAL_NETLIST) tests/scan/scan_shift_tb.sv > $(SCAN_FINAL)/files.f
	@rm -f $(SCAN_FINAL)/chains.memh
	@$(checks_simulate); $(checks_timed); $(checks_annotation); status=0; passed=0; failed=0; \
	tally() { set -- $$(echo "$$1" | tr -d ','); passed=$$(( passed + $$1 )); failed=$$(( failed + $$3 )); }; \
	$(PYTHON) scripts/scan_chains.py $(SCAN_FINAL_NETLIST) --record $(SCAN_RECORD) --out $(SCAN_FINAL) \
	  > $(SCAN_FINAL)/trace.log 2>&1 || status=1; \
	cat $(SCAN_FINAL)/trace.log; \
	trace=$$(grep -E '^trace: [0-9]+ passed, [0-9]+ failed$$' $(SCAN_FINAL)/trace.log || echo "trace: 0 passed, 1 failed"); \
	tally "$${trace#trace: }"; \
	if [ -s $(SCAN_FINAL)/chains.memh ]; then \
	  echo "ZERO DELAY"; mkdir -p $(SCAN_FINAL)/zero; \
	  simulate $(SCAN_FINAL)/zero -nospecify --top scan_shift_tb -f $(CELL_MODELS) -f $(SCAN_FINAL)/files.f \
	    +chains=$(abspath $(SCAN_FINAL))/chains.memh || status=1; \
	  tally "$$count"; \
	  for corner in $(SCAN_CORNERS); do \
	    name=$${corner%:*}; pick=$${corner#*:}; sdf=$(SCAN_SDF)/walvis_dpd_$$name.sdf; folder=$(SCAN_FINAL)/$$name; \
	    echo "$$name DELAYS ($$pick)"; mkdir -p $$folder; \
	    timed $$folder --top scan_shift_tb -f $(CELL_MODELS) -f $(SCAN_FINAL)/files.f \
	      -sdf_port_wires -sdf $$pick:scan_shift_tb.dut=$$sdf -tchk_report $$folder/violations.tsv \
	      +chains=$(abspath $(SCAN_FINAL))/chains.memh || status=1; \
	    tally "$$count"; \
	    if annotated $$folder/sim.log $$sdf $$pick; then tally "1 passed, 0 failed"; else tally "0 passed, 1 failed"; status=1; fi; \
	  done; \
	else \
	  echo "no chain list, so no shift"; failed=$$(( failed + 1 )); status=1; \
	fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$status -eq 0 ] && [ $$failed -eq 0 ]
