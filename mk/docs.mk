# DOCUMENTS
# The pin map of the integration notes, generated from the routed top's DEF. Another top can be
# read with TOP_RESULTS or PIN_MAP_DEF.
DOCS_BUILD = build/h_docs
PIN_MAP_DEF ?= $(TOP_RESULTS)/6_final.def
PIN_MAP = python3 scripts/pin_map.py

.PHONY: pin-map pin-map-fails

pin-map:
	$(PIN_MAP) $(PIN_MAP_DEF) --out doc/pin_map.rst

# A pin moved into the die and a DEF cut short inside its PINS section must each be refused.
pin-map-fails:
	mkdir -p $(DOCS_BUILD)
	awk '/^DIEAREA/ {x = int($$7 / 2); y = int($$8 / 2)} \
	  /^ *- clk / {moved = 1} \
	  moved && /FIXED/ {sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( " x " " y " )"); moved = 0} \
	  {print} /^END PINS/ {exit}' $(PIN_MAP_DEF) > $(DOCS_BUILD)/moved_clk.def
	! $(PIN_MAP) $(DOCS_BUILD)/moved_clk.def --out $(DOCS_BUILD)/moved_clk.rst 2> $(DOCS_BUILD)/moved_clk.log
	grep "pin clk at .* is on no die edge" $(DOCS_BUILD)/moved_clk.log
	awk '/^ *- clk / {exit} {print}' $(PIN_MAP_DEF) > $(DOCS_BUILD)/cut.def
	! $(PIN_MAP) $(DOCS_BUILD)/cut.def --out $(DOCS_BUILD)/cut.rst 2> $(DOCS_BUILD)/cut.log
	grep "has no complete PINS section" $(DOCS_BUILD)/cut.log
	@echo "pin map: the moved pin and the cut DEF were both refused"
