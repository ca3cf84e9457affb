# The sixteen tiles' mean power on the workload, from each tile's own phases (review finding H2).
# tile-phases counts each tile's cycles in each phase beside the bench, on release 2.1's code, which
# the lockstep comparison shows cycle-exact with release 2.0's. The windows' power comes from the
# sign-off command's power check with a window (signoff/measure/), and the tile's whole figure from
# its sign-off run.
PHASES_OUT := $(BUILD)/phases
MEASURE_OUT := $(BUILD)/measure

.PHONY: tile-phases tile-mean-2.0 tile-mean-2.1 tile-mean-3.0
tile-phases: $(PHASES_OUT)/workload.log
$(PHASES_OUT)/workload.log: $(LP_SRC)/patched designs/kiosk_top_1100_lp.json tests/power/tile_phases.sv
	mkdir -p $(PHASES_OUT)
	python3 -c "import json; d = json.load(open('designs/kiosk_top_1100_lp.json')); \
	  files = d['files'] + d['bench']['files']; \
	  print('\n'.join([f for f in files if f.endswith('_pkg.sv')] + ['tb/cells/ICGx1_ASAP7_75t_R.sv', \
	    'tb/cells/BUFx4_ASAP7_75t_R.sv'] + [f for f in files if not f.endswith('_pkg.sv')] + \
	    ['tests/power/tile_phases.sv']))" > $(PHASES_OUT)/all.f
	$(call bench_run,$(PHASES_OUT)/all.f,+test=workload,$@.part,kiosk_tile_phases) || { tail -5 $@.part; false; }
	mv $@.part $@

# a window's power run: the command's power check alone, on the configuration that names the window
$(MEASURE_OUT)/%/report.json: signoff/measure/%.toml
	signoff run $< --only power --out $(MEASURE_OUT)/$* -j $(SIGNOFF_JOBS) > $(MEASURE_OUT)/$*.log 2>&1 \
	  || { tail -5 $(MEASURE_OUT)/$*.log; false; }

tile_mean = python3 tests/power/tile_mean.py --log $(PHASES_OUT)/workload.log --report $(BUILD)/signoff/$(1)/report.json \
  --min-sum $(MEASURE_OUT)/$(1)_min_sum/report.json --not-chosen $(MEASURE_OUT)/$(1)_not_chosen/report.json
tile-mean-2.0: $(PHASES_OUT)/workload.log $(MEASURE_OUT)/kiosk_tile_1100_min_sum/report.json \
    $(MEASURE_OUT)/kiosk_tile_1100_not_chosen/report.json
	$(call tile_mean,kiosk_tile_1100)
tile-mean-2.1: $(PHASES_OUT)/workload.log $(MEASURE_OUT)/kiosk_tile_1100_lp_min_sum/report.json \
    $(MEASURE_OUT)/kiosk_tile_1100_lp_not_chosen/report.json
	$(call tile_mean,kiosk_tile_1100_lp)
tile-mean-3.0: $(PHASES_OUT)/workload.log $(MEASURE_OUT)/kiosk_tile_compact_min_sum/report.json \
    $(MEASURE_OUT)/kiosk_tile_compact_not_chosen/report.json
	$(call tile_mean,kiosk_tile_compact)

# Each tile's own activity: sixteen power runs of the command, on configurations that differ from the
# tile's only in the bench's named instance (tests/power/tile_configs.py writes them under the build
# folder). The mean of the sixteen stands beside the command's figure, which is tile 0's.
TILE_CONFIGS := $(MEASURE_OUT)/tiles
tile_power_reports = $(foreach tile,$(shell seq 0 15),$(MEASURE_OUT)/$(1)_tile$(tile)/report.json)
$(TILE_CONFIGS)/%.stamp: signoff/%.toml designs/%.json tests/power/tile_configs.py
	python3 tests/power/tile_configs.py --config $< --out $(TILE_CONFIGS)
	touch $@
$(MEASURE_OUT)/kiosk_tile_1100_lp_tile%/report.json: $(TILE_CONFIGS)/kiosk_tile_1100_lp.stamp
	signoff run $(TILE_CONFIGS)/kiosk_tile_1100_lp_tile$*.toml --only power --out $(MEASURE_OUT)/kiosk_tile_1100_lp_tile$* \
	  -j $(SIGNOFF_JOBS) > $(MEASURE_OUT)/kiosk_tile_1100_lp_tile$*.log 2>&1 || { tail -5 $(MEASURE_OUT)/kiosk_tile_1100_lp_tile$*.log; false; }
.PHONY: tile-power-2.1
tile-power-2.1: $(call tile_power_reports,kiosk_tile_1100_lp)
	python3 tests/power/tile_mean.py --tiles $(MEASURE_OUT)/kiosk_tile_1100_lp_tile --report $(BUILD)/signoff/kiosk_tile_1100_lp/report.json
