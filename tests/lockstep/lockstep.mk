# Lockstep comparison of release 2.0's and 2.1's register-transfer code: every locked bench run on
# both copies at once, comparing the top's outputs and every tile's output pin registers in every
# cycle. lockstep-fault runs the same on a copy whose broadcast gate opens a cycle late, and passes
# only if that run fails.
LOCKSTEP_OUT := $(BUILD)/lockstep
LOCKSTEP_MODULES = $(1)/rtl/common/kiosk_clock_gate.sv $(addprefix $(1)/,$(TILE_RTL) $(TOP_RTL))
LOCKSTEP_RUNS := $(shell python3 -c "import json; print(' '.join(a.replace(' ', '~') for a in json.load(open('designs/kiosk_top_1100.json'))['bench']['plusargs']))")

define lockstep_build
	rm -rf $(2) && mkdir -p $(2)
	python3 tests/lockstep/lockstep.py --ref $(call LOCKSTEP_MODULES,$(ECO_SRC)) --lp $(call LOCKSTEP_MODULES,$(1)) --out $(2)
	{ echo $(ECO_SRC)/rtl/common/kiosk_pkg.sv; echo $(ECO_SRC)/rtl/common/kiosk_code_pkg.sv; \
	  echo tb/cells/ICGx1_ASAP7_75t_R.sv; echo tb/cells/BUFx4_ASAP7_75t_R.sv; cat $(2)/modules.f; \
	  echo $(ECO_SRC)/tb/kiosk_tb.sv; } > $(2)/all.f
endef

.PHONY: lockstep lockstep-fault
lockstep: eco-sources lp-sources
	$(call lockstep_build,$(LP_SRC),$(LOCKSTEP_OUT)/pass)
	@failed=0; for run in $(LOCKSTEP_RUNS); do \
	  log=$(LOCKSTEP_OUT)/pass/$$(echo $$run | tr -c 'a-z0-9\n' '_').log; \
	  $(call bench_run,$(LOCKSTEP_OUT)/pass/all.f,$$(echo $$run | tr "~" " "),$$log) || failed=1; \
	  grep -q 'LOCKSTEP cycles [1-9][0-9]* differences 0$$' $$log || { echo "lockstep: $$run: no clean comparison"; failed=1; }; \
	  echo "$$(echo $$run | tr '~' ' '): $$(grep -h '^LOCKSTEP cycles' $$log)"; \
	done; exit $$failed

lockstep-fault: eco-sources lp-sources
	rm -rf $(LOCKSTEP_OUT)/late && mkdir -p $(LOCKSTEP_OUT)/late && cp -r $(LP_SRC)/rtl $(LOCKSTEP_OUT)/late/
	sed -i 's/\.enable(bc_valid),/.enable(bc_valid_q),/' $(LOCKSTEP_OUT)/late/rtl/tile/kiosk_tile.sv
	grep -q 'enable(bc_valid_q)' $(LOCKSTEP_OUT)/late/rtl/tile/kiosk_tile.sv
	$(call lockstep_build,$(LOCKSTEP_OUT)/late,$(LOCKSTEP_OUT)/late/out)
	@if $(call bench_run,$(LOCKSTEP_OUT)/late/out/all.f,+test=workload,$(LOCKSTEP_OUT)/late/workload.log); then \
	  echo "lockstep-fault: the late gate was not seen"; exit 1; fi
	@grep -m1 'LOCKSTEP .* differs' $(LOCKSTEP_OUT)/late/workload.log
	@echo "lockstep-fault: the late gate fails the comparison, as it must"
