# release 1.1 bench on the patched sources, with its own vectors checked first
CHECK_ECO_JOBS ?= 2

.PHONY: check-bench-eco
check-bench-eco: eco-sources
	@mkdir -p $(CHECK_OUT)
	{ python3 eco/gen_cases.py --check && python3 eco/gen_survivors.py --check && signoff run signoff/kiosk_top_eco.toml --only lock,design,bench \
	  -j $(CHECK_ECO_JOBS) --out $(CHECK_OUT)/kiosk_top_eco; } > $(CHECK_OUT)/kiosk_top_eco.log 2>&1 \
	  || { cat $(CHECK_OUT)/kiosk_top_eco.log; false; }
	tail -1 $(CHECK_OUT)/kiosk_top_eco.log
