# synthesis, layout, simulation and equivalence
SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = laypnr -no_splash -exit
SIMULATE = poppy
EQUIVALENCE = eqcheck

# layout steps that take the layout tool's own commands, sourced by the routing and final stages
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# layout options of the tool's own
# without -case_ports the repair leaves scan_en, which case analysis holds in every mode, with all its loads
export REPAIR_DESIGN_ARGS := -case_ports

# equivalence of a placed netlist with the rtl
# The scan outputs are taken off both designs and scan_en is held low, so the chains are not compared.
# eqcheck refuses paths through the build link and inputs in its own folder, so it runs in the real folder.
# arguments: level, netlist, rtl files, black boxes, clock ports, the build folder if not the level's,
# the reset ports held for the first cycles, where registers without a reset make the states differ,
# and the clock buffer of a clock that a register makes
# eqcheck follows clocks from input ports only, so a register-made clock leaves its registers unknown and
# keeps the synthesis stages from guiding the proof. The buffer's input is cut to the port cut_clock in the
# reference, the netlist and every stage, and the net that fed it is compared at the new output cut_source.
# The domain then runs on a free clock, which covers the divided one, and the register that makes the
# clock is still compared.
define equivalence
	rm -rf $(BUILD)/$(or $(6),$(1))/eqcheck
	mkdir -p $(BUILD)/$(or $(6),$(1))/eqcheck/in
	gatesyn ref --top $(1) --lib $(firstword $(LIB_FILES)) $(addprefix --lib ,$(wordlist 2,99,$(LIB_FILES))) \
	  $(addprefix --blackbox ,$(4)) --remove-port scan_out -o $(BUILD)/$(or $(6),$(1))/eqcheck/in/reference.v \
	  --findings $(BUILD)/$(or $(6),$(1))/eqcheck/in/findings.txt $(3)
	perl -0pe 's{^(module\s+\w+\s*\()(.*?)\);}{$$1 . join(",", grep { !/^\s*scan_out\s*$$/ } split(/,/, $$2)) . ");"}sme; \
	  s{^(\s*)output(\s*\[[^\]]*\])?\s*scan_out;}{$$1wire$$2 scan_out;}m' $(2) > $(BUILD)/$(or $(6),$(1))/eqcheck/in/netlist.v
	cp -r $(BUILD)/$(or $(6),$(1))/synth.stages $(BUILD)/$(or $(6),$(1))/eqcheck/in/stages
	$(if $(8),$(call equivalence_clock_cut,$(8),$(BUILD)/$(or $(6),$(1))/eqcheck/in))
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(LIB_FILES),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(5) $(if $(8),cut_clock),'$(clock)'))]" \
	  $(if $(word 2,$(5) $(if $(8),cut_clock)),"control_rule: off") \
	  "constants: {scan_en: 0}" \
	  $(if $(7),"reset: {$(subst ~, ,$(subst $(space),$(comma)~,$(patsubst %,%:~0,$(7))))}" "reset_cycles: 8") \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1500" \
	  "report_json: report.json" \
	  "log_file: eqcheck.log" > $(BUILD)/$(or $(6),$(1))/eqcheck/job.yaml
	cd $(realpath $(BUILD))/$(or $(6),$(1))/eqcheck && $(EQUIVALENCE) --config job.yaml
endef

# arguments: the clock buffer, the folder of the check's inputs
equivalence_clock_cut = perl -0pi -e 's{(\\\Q$(1)\E \s*\([^;]*?)\.A\(\s*([^()]*?)\s*\)}{$$1.A(cut_clock)}s or die "no $(1) in $$ARGV\n"; \
  my $$net = $$2; s{^(module\s+\w+\s*\()(.*?\);)}{$$1cut_clock, cut_source, $$2\n  input cut_clock;\n  output cut_source;}sm \
  or die "no module in $$ARGV\n"; s{(\n\s*endmodule)}{\n  BUFx2_ASAP7_75t_R cut_observe (.A($$net ), .Y(cut_source));$$1}' \
  $(2)/reference.v $(2)/netlist.v $(2)/stages/*.v

# four-state simulation of one bench run from the project root; the run passes on exit 0 with BENCH PASS last
# arguments: source list, plusargs, seed, log
define four_state
	$(SIMULATE) sim -f $(1) --top kiosk_tb --seed $(3) --threads 1 $(2) +period_ns=1 > $(4) 2>&1 || { tail -20 $(4); false; }
	tail -1 $(4) | grep -qx 'BENCH PASS' || { tail -20 $(4); false; }
endef

# one bench run of a file list on the simulator, at the grade's period, into a log; exits non-zero on a failed run
# arguments: source list, plusargs, log, and optionally more top modules beside the bench
bench_run = $(SIMULATE) sim -f $(1) --top kiosk_tb $(addprefix --top ,$(4)) --seed 1 --threads 1 $(2) +period_ns=0.909 > $(3) 2>&1

# equivalence at the outputs alone, registers unmatched, from three cycles of reset with scan held off
# arguments: golden netlist, candidate netlist, top, work folder (real, not under a link), libraries
define output_equivalence
	rm -rf $(4) && mkdir -p $(4)/in && cp $(1) $(4)/in/golden.v && cp $(2) $(4)/in/candidate.v
	cd $(4) && eqcheck in/golden.v in/candidate.v --top $(3) $(addprefix --lib ,$(5)) --mode reset --clock clk \
	  --reset rst=1 --reset-cycles 3 --const scan_en=0 --report report.txt --log eq.log --threads 4 --wall 900 \
	  > run.log 2>&1; status=$$?; grep -E '^(EQUIVALENT|NOT EQUIVALENT|INCONCLUSIVE)' run.log; exit $$status
endef

# one run of a bench on the simulator into a log; the exit status is the simulator's, non-zero on a
# failed assertion or $error
# arguments: source files, top, parameters of the top (NAME=VALUE), plusargs, log
sim_bench = $(SIMULATE) sim $(1) --top $(2) $(addprefix -G ,$(3)) --seed 1 --threads 1 $(4) > $(5) 2>&1
