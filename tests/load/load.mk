# load hold and latency at the top's ports; check-load-fault passes only if both bad inputs fail:
# a store that takes the fifth beat while the codeword ahead has not entered selection, and a
# vector file whose first record expects another status
LOAD_OUT ?= $(BUILD)/load
LOAD_CASE := tests/cases/worst.hex
LOAD_BENCH := $(sort $(wildcard tb/cells/*.sv)) tests/load/kiosk_load_tb.sv
LOAD_STORE := rtl/top/kiosk_llr_store.sv
LOAD_HOLD_LINE := ready_next = 1'b0;

# arguments: rtl files, vector file, log
load_run = $(call sim_bench,$(1) $(LOAD_BENCH),kiosk_load_tb,,+case=$(2),$(3))

.PHONY: check-load check-load-fault
check-load:
	@rm -rf $(LOAD_OUT)/pass && mkdir -p $(LOAD_OUT)/pass
	@echo "read: $(patsubst %/,%,$(sort $(dir $(kiosk_top_RTL)))), $(LOAD_CASE)"
	@if $(call load_run,$(kiosk_top_RTL),$(LOAD_CASE),$(LOAD_OUT)/pass/load.log) \
	  && tail -1 $(LOAD_OUT)/pass/load.log | grep -qx 'LOAD PASS'; then \
	  grep -E '^(largest|[0-9]+ (codewords|fifth))' $(LOAD_OUT)/pass/load.log; \
	else echo "check-load: FAILED"; tail -12 $(LOAD_OUT)/pass/load.log; exit 1; fi

check-load-fault:
	@rm -rf $(LOAD_OUT)/fault && mkdir -p $(LOAD_OUT)/fault/store $(LOAD_OUT)/fault/vector
	@test "$$(grep -c -F "$(LOAD_HOLD_LINE)" $(LOAD_STORE))" = 1 \
	  || { echo "check-load-fault: '$(LOAD_HOLD_LINE)' is not in $(LOAD_STORE) once"; exit 1; }
	@cp -r rtl $(LOAD_OUT)/fault/store/
	@sed -i "s/$(LOAD_HOLD_LINE)/ready_next = 1'b1;/" $(LOAD_OUT)/fault/store/$(LOAD_STORE)
	@if $(call load_run,$(addprefix $(LOAD_OUT)/fault/store/,$(kiosk_top_RTL)),$(LOAD_CASE),\
	  $(LOAD_OUT)/fault/store.log); then \
	  echo "check-load-fault: the store fault passed, but must fail"; exit 1; fi
	@for what in 'its fifth beat was taken' 'after its last beat, over'; do \
	  grep -m1 "$$what" $(LOAD_OUT)/fault/store.log \
	    || { echo "check-load-fault: the store fault did not fail the check '$$what'"; \
	         tail -12 $(LOAD_OUT)/fault/store.log; exit 1; }; \
	done
	@python3 tests/load/bad_status.py $(LOAD_CASE) $(LOAD_OUT)/fault/vector/worst.hex
	@if $(call load_run,$(kiosk_top_RTL),$(LOAD_OUT)/fault/vector/worst.hex,$(LOAD_OUT)/fault/vector.log); then \
	  echo "check-load-fault: the changed record passed, but must fail"; exit 1; fi
	@grep -m1 'record 0: output data or status' $(LOAD_OUT)/fault/vector.log \
	  || { echo "check-load-fault: the changed record did not fail the output check"; \
	       tail -12 $(LOAD_OUT)/fault/vector.log; exit 1; }
	@echo "check-load-fault: both bad inputs fail their checks, as they must"
