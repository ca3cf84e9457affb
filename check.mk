# continuous integration: model, bench, tile flow through global placement, early sign-off
# The parts run side by side (make -j in .ci/run), so each sign-off run has a share of the cores and
# writes to a log of its own, printed whole if it fails. The layout keeps THREADS.
CHECK_OUT := $(BUILD)/check
CHECK_TOP_JOBS ?= 10
CHECK_TILE_JOBS ?= 2
CHECK_EARLY_JOBS ?= 2

.PHONY: check check-model check-four-state check-bench check-bench-top check-bench-tile
.PHONY: check-flow check-early check-early-tile check-early-top
check: check-model check-four-state check-bench check-flow check-early check-grade check-lp check-compact check-shift check-shift-fault check-load check-load-fault lockstep

check-model:
	@mkdir -p $(CHECK_OUT)
	{ python3 -m pytest -q tests && python3 model/gen_tables.py --check; } > $(CHECK_OUT)/model.log 2>&1 \
	  || { cat $(CHECK_OUT)/model.log; false; }

# the tile is tested where it stands, through the top's bench
check-bench: check-bench-top check-bench-tile check-bench-eco
check-bench-top:
	@mkdir -p $(CHECK_OUT)
	signoff run signoff/kiosk_top.toml --only lock,design,bench,coverage,mutants -j $(CHECK_TOP_JOBS) \
	  --out $(CHECK_OUT)/kiosk_top > $(CHECK_OUT)/kiosk_top.log 2>&1 || { cat $(CHECK_OUT)/kiosk_top.log; false; }
	tail -1 $(CHECK_OUT)/kiosk_top.log
check-bench-tile:
	@mkdir -p $(CHECK_OUT)
	signoff run signoff/kiosk_tile.toml --only lock,design,bench -j $(CHECK_TILE_JOBS) \
	  --out $(CHECK_OUT)/kiosk_tile > $(CHECK_OUT)/kiosk_tile.log 2>&1 || { cat $(CHECK_OUT)/kiosk_tile.log; false; }
	tail -1 $(CHECK_OUT)/kiosk_tile.log

# the flow runs on the tile under work, release 3.0's
CHECK_TILE ?= kiosk_tile_compact
check-flow: $(BUILD)/$(CHECK_TILE)/global_place.odb
	$(MAKE) --no-print-directory ci-tile equivalence-tile CI_TILE=$(CHECK_TILE)

check-early: check-early-tile check-early-top
check-early-tile: $(BUILD)/$(CHECK_TILE)/global_place.odb
	@mkdir -p $(CHECK_OUT)
	signoff run signoff/$(CHECK_TILE).toml --early $(BUILD)/$(CHECK_TILE)/global_place.def -j $(CHECK_EARLY_JOBS) \
	  --out $(CHECK_OUT)/$(CHECK_TILE).early > $(CHECK_OUT)/$(CHECK_TILE).early.log 2>&1 \
	  || { cat $(CHECK_OUT)/$(CHECK_TILE).early.log; false; }
	tail -1 $(CHECK_OUT)/$(CHECK_TILE).early.log
check-early-top: $(BUILD)/kiosk_top/synth.v
	@mkdir -p $(CHECK_OUT)
	signoff run signoff/kiosk_top.toml --early $(BUILD)/kiosk_top/synth.v -j $(CHECK_EARLY_JOBS) \
	  --out $(CHECK_OUT)/kiosk_top.early > $(CHECK_OUT)/kiosk_top.early.log 2>&1 \
	  || { cat $(CHECK_OUT)/kiosk_top.early.log; false; }
	tail -1 $(CHECK_OUT)/kiosk_top.early.log

# four-state runs: no control output may be unknown after reset, which the bench checks at every port
check-four-state:
	mkdir -p $(CHECK_OUT)/four_state
	$(call four_state,tb/files.f,+test=resets_core,1,$(CHECK_OUT)/four_state/resets_core.log)
	$(call four_state,tb/files.f,+test=resets_axi,1,$(CHECK_OUT)/four_state/resets_axi.log)
	$(call four_state,tb/files.f,+test=workload,1,$(CHECK_OUT)/four_state/workload.log)

# the grade's configurations: locked files and design
.PHONY: check-grade
check-grade: eco-sources
	@mkdir -p $(CHECK_OUT)
	{ signoff run signoff/kiosk_tile_1100.toml --only lock,design -j 1 --out $(CHECK_OUT)/kiosk_tile_1100 \
	  && signoff run signoff/kiosk_top_1100.toml --only lock,design -j 1 --out $(CHECK_OUT)/kiosk_top_1100; } \
	  > $(CHECK_OUT)/grade.log 2>&1 || { cat $(CHECK_OUT)/grade.log; false; }
	grep -h SIGNOFF $(CHECK_OUT)/grade.log

# release 2.1's configurations: locked files and design
.PHONY: check-lp
check-lp: lp-sources
	@mkdir -p $(CHECK_OUT)
	{ signoff run signoff/kiosk_tile_1100_lp.toml --only lock,design -j 1 --out $(CHECK_OUT)/kiosk_tile_1100_lp \
	  && signoff run signoff/kiosk_top_1100_lp.toml --only lock,design -j 1 --out $(CHECK_OUT)/kiosk_top_1100_lp; } \
	  > $(CHECK_OUT)/lp.log 2>&1 || { cat $(CHECK_OUT)/lp.log; false; }
	grep -h SIGNOFF $(CHECK_OUT)/lp.log

# release 3.0's configurations: locked files and design
.PHONY: check-compact
check-compact: cp-sources
	@mkdir -p $(CHECK_OUT)
	{ signoff run signoff/kiosk_tile_compact.toml --only lock,design -j 1 --out $(CHECK_OUT)/kiosk_tile_compact \
	  && signoff run signoff/kiosk_top_compact.toml --only lock,design -j 1 --out $(CHECK_OUT)/kiosk_top_compact; } \
	  > $(CHECK_OUT)/compact.log 2>&1 || { cat $(CHECK_OUT)/compact.log; false; }
	grep -h SIGNOFF $(CHECK_OUT)/compact.log
