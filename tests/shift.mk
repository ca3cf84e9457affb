# shift mode entered after functional operation, with the design's assertions on
# Each run powers the block up, takes one codeword and enters shift mode at one point (the bench's
# header lists them). Runs are named TILES:ENTRY:CASE, the case being a vector file of tests/cases.
SHIFT_OUT ?= $(BUILD)/shift
SHIFT_RUNS := 16:powerup:- 16:idle:bf 16:decoding:fail 12:powerup:- 12:idle:bf 12:decoding:fail
# the runs that halt tiles before shift mode starts, which the sources before release 3.0's fail
SHIFT_FAULT_RUNS := 16:idle:bf 16:decoding:fail 12:idle:bf 12:decoding:fail

.PHONY: check-shift check-shift-fault

# arguments: rtl files, run, log
shift_run = $(call sim_bench,$(1) $(sort $(wildcard tb/cells/*.sv)) tests/shift/kiosk_shift_tb.sv,kiosk_shift_tb,\
  TILES=$(word 1,$(subst :, ,$(2))),+entry=$(word 2,$(subst :, ,$(2))) +case=tests/cases/$(word 3,$(subst :, ,$(2))).hex,$(3))
shift_log = $(SHIFT_OUT)/$(1)/$(subst :,_,$(2)).log

# release 3.0's sources: every run passes
check-shift: cp-sources
	@rm -rf $(SHIFT_OUT)/pass && mkdir -p $(SHIFT_OUT)/pass
	@echo "read: rtl $(CP_SRC)"
	@status=0; $(foreach run,$(SHIFT_RUNS),\
	  if $(call shift_run,$(CP_TOP_RTL),$(run),$(call shift_log,pass,$(run))) \
	    && tail -1 $(call shift_log,pass,$(run)) | grep -qx 'SHIFT PASS'; then \
	    echo "shift $(run): $$(grep -m1 'shift mode from' $(call shift_log,pass,$(run))), passed"; \
	  else echo "shift $(run): FAILED"; tail -12 $(call shift_log,pass,$(run)); status=1; fi;) exit $$status

# Release 2.1's sources, whose halt assertion is not disabled in shift mode, must fail every run that
# halts tiles first, on that assertion: the simulator exits non-zero and names its line in kiosk_tile.sv.
check-shift-fault: lp-sources
	@rm -rf $(SHIFT_OUT)/fault && mkdir -p $(SHIFT_OUT)/fault
	@line=$$(grep -n 'assert property (halt_freezes_decoding)' $(LP_SRC)/rtl/tile/kiosk_tile.sv | cut -d: -f1); \
	test -n "$$line" || { echo "check-shift-fault: no halt assertion in $(LP_SRC)"; exit 1; }; \
	status=0; $(foreach run,$(SHIFT_FAULT_RUNS),\
	  if $(call shift_run,$(LP_TOP_RTL),$(run),$(call shift_log,fault,$(run))); then \
	    echo "shift $(run) on release 2.1's sources: passed, but must fail"; status=1; \
	  elif ! grep -q 'shift mode from' $(call shift_log,fault,$(run)); then \
	    echo "shift $(run) on release 2.1's sources: failed before shift mode"; tail -12 $(call shift_log,fault,$(run)); status=1; \
	  elif ! grep -q "kiosk_tile.sv:$$line\b" $(call shift_log,fault,$(run)); then \
	    echo "shift $(run) on release 2.1's sources: failed, but not on the halt assertion"; tail -12 $(call shift_log,fault,$(run)); status=1; \
	  else echo "shift $(run) on release 2.1's sources: the halt assertion failed in $$(grep -c "kiosk_tile.sv:$$line\b" $(call shift_log,fault,$(run))) checks, as it must"; fi;) \
	exit $$status
