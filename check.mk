# continuous integration: model, bench, tile flow through global placement, early sign-off
CHECK_OUT := $(BUILD)/check

.PHONY: check check-model check-four-state check-bench check-flow check-early
check: check-model check-four-state check-bench check-flow check-early

check-model:
	python3 -m pytest -q tests
	python3 model/gen_tables.py --check

# the tile is tested where it stands, through the top's bench
check-bench:
	signoff run signoff/kiosk_top.toml --only lock,design,bench,coverage,mutants --out $(CHECK_OUT)/kiosk_top
	signoff run signoff/kiosk_tile.toml --only lock,design,bench --out $(CHECK_OUT)/kiosk_tile

check-flow: ci-tile equivalence-tile

check-early: $(BUILD)/kiosk_tile/global_place.odb $(BUILD)/kiosk_top/synth.v
	signoff run signoff/kiosk_tile.toml --early $(BUILD)/kiosk_tile/global_place.def --out $(CHECK_OUT)/kiosk_tile.early
	signoff run signoff/kiosk_top.toml --early $(BUILD)/kiosk_top/synth.v --out $(CHECK_OUT)/kiosk_top.early

# four-state runs: no control output may be unknown after reset, which the bench checks at every port
check-four-state:
	mkdir -p $(CHECK_OUT)/four_state
	$(call four_state,tb/files.f,+test=resets_core,1,$(CHECK_OUT)/four_state/resets_core.log)
	$(call four_state,tb/files.f,+test=resets_axi,1,$(CHECK_OUT)/four_state/resets_axi.log)
	$(call four_state,tb/files.f,+test=workload,1,$(CHECK_OUT)/four_state/workload.log)
