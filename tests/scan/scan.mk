# Scan chains of the final netlists: hand-off files, shift simulation and their bad inputs

SCAN_BUILD := build/scan
SCAN_TILE_NETLIST ?= $(TILE_RESULTS)/6_final.v
SCAN_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v

.PHONY: scan-tile scan-top scan-activity scan-fault scan-capture-tile scan-capture-top scan-enable-fault

scan-tile:
	python3 scripts/scan_chains.py erft_tile $(SCAN_TILE_NETLIST) --out $(SCAN_BUILD)
	tests/scan/run_shift.py --level erft_tile --chains $(SCAN_BUILD)/erft_tile_chains.json \
	  --tile-netlist $(SCAN_TILE_NETLIST)

scan-top:
	python3 scripts/scan_chains.py erft_dfe $(SCAN_TOP_NETLIST) --tile $(SCAN_TILE_NETLIST) --out $(SCAN_BUILD)
	tests/scan/run_shift.py --level erft_dfe --chains $(SCAN_BUILD)/erft_dfe_macro_chains.json \
	  --tile-netlist $(SCAN_TILE_NETLIST) --top-netlist $(SCAN_TOP_NETLIST)

# Random shift data over the whole macro, for the shift-mode IR analysis
scan-activity:
	tests/scan/run_shift.py --level erft_dfe --chains $(SCAN_BUILD)/erft_dfe_macro_chains.json \
	  --tile-netlist $(SCAN_TILE_NETLIST) --top-netlist $(SCAN_TOP_NETLIST) \
	  --random --vcd $(SCAN_BUILD)/erft_dfe_shift.vcd --work $(SCAN_BUILD)/shift_erft_dfe_random

scan-fault:
	tests/scan/bad_chains.sh $(SCAN_TILE_NETLIST) $(wildcard $(SCAN_TOP_NETLIST))
	tests/scan/bad_shift.sh $(SCAN_TILE_NETLIST)

# Load, one capture pulse and unload, with scan_en switched in the quiet
# interval, on the chain files of scan-tile and scan-top
scan-capture-tile:
	tests/scan/run_capture.py --level erft_tile --chains $(SCAN_BUILD)/erft_tile_chains.json \
	  --tile-netlist $(SCAN_TILE_NETLIST)

scan-capture-top:
	tests/scan/run_capture.py --level erft_dfe --chains $(SCAN_BUILD)/erft_dfe_macro_chains.json \
	  --tile-netlist $(SCAN_TILE_NETLIST) --top-netlist $(SCAN_TOP_NETLIST)

scan-enable-fault:
	tests/scan/bad_scan_enable.sh $(SCAN_TILE_NETLIST) $(TILE_RESULTS)/6_final.spef
