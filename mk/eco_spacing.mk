# ECO WIRES BESIDE CLOCK WIRES
# scripts/eco_clock_spacing.tcl measures every wire of the nets that the routed hold ECO changed
# against the wires of the clock nets that carry a non-default rule, on a finished top. It reads
# the database only, so it waits for no flow stage: give ECO_SPACING_ODB for another run's top.
ECO_SPACING_BUILD = build/h_ecospace
ECO_SPACING_ODB ?= $(TOP_RESULTS)/6_final.odb
ECO_SPACING_OPENROAD = openroad -no_init -no_splash -threads 1 -exit
ECO_SPACING_FAILS = $(ECO_SPACING_BUILD)/fails

.PHONY: eco-clock-spacing eco-clock-spacing-fails

eco_spacing_need = @test -f $(ECO_SPACING_ODB) || { echo "$(ECO_SPACING_ODB) is missing: finish the top" \
  "or set ECO_SPACING_ODB"; exit 1; }; mkdir -p $(ECO_SPACING_FAILS)

# $(1) database, $(2) report
eco_spacing_check = ECO_SPACING_ODB=$(1) ECO_SPACING_OUT=$(2) $(ECO_SPACING_OPENROAD) \
  scripts/eco_clock_spacing.tcl > $(basename $(2)).log 2>&1

# $(1) damage
eco_spacing_spoil = ECO_SPACING_SPOIL=$(1) ECO_SPACING_ODB=$(ECO_SPACING_ODB) \
  ECO_SPACING_SPOIL_OUT=$(ECO_SPACING_FAILS)/$(1).odb $(ECO_SPACING_OPENROAD) \
  scripts/eco_clock_spacing.tcl > $(ECO_SPACING_FAILS)/$(1)_spoil.log 2>&1 || \
  { cat $(ECO_SPACING_FAILS)/$(1)_spoil.log; exit 1; }; grep "^spoiled" $(ECO_SPACING_FAILS)/$(1)_spoil.log

eco-clock-spacing:
	$(eco_spacing_need)
	@$(call eco_spacing_check,$(ECO_SPACING_ODB),$(ECO_SPACING_BUILD)/eco_clock_spacing.txt); status=$$?; \
	  cat $(ECO_SPACING_BUILD)/eco_clock_spacing.log; exit $$status

# FAILING INPUTS
# A segment of the first ECO net laid beside the nearest clock wire at the layer's own spacing must
# be reported below the rule on that net and layer, and a top whose nets have lost their rules must
# be refused.
eco-clock-spacing-fails:
	$(eco_spacing_need)
	@$(call eco_spacing_spoil,wire)
	@set -- $$(grep "^spoiled: wire" $(ECO_SPACING_FAILS)/wire_spoil.log); net=$$3; layer=$$4; clock=$$5; \
	  if $(call eco_spacing_check,$(ECO_SPACING_FAILS)/wire.odb,$(ECO_SPACING_FAILS)/wire.txt); then \
	  cat $(ECO_SPACING_FAILS)/wire.log; echo "the check passed the moved wire"; exit 1; fi; \
	  grep -E "^$$net +$$layer +$$clock .*below rule" $(ECO_SPACING_FAILS)/wire.txt || \
	  { cat $(ECO_SPACING_FAILS)/wire.log; echo "$$net on $$layer was not reported below rule"; exit 1; }; \
	  grep "^FAIL: .* below the non-default rule's spacing" $(ECO_SPACING_FAILS)/wire.txt
	@$(call eco_spacing_spoil,rules)
	@if $(call eco_spacing_check,$(ECO_SPACING_FAILS)/rules.odb,$(ECO_SPACING_FAILS)/rules.txt); then \
	  cat $(ECO_SPACING_FAILS)/rules.log; echo "the check passed a top without rules"; exit 1; fi; \
	  grep "^FAIL: no net of the database carries a non-default rule" $(ECO_SPACING_FAILS)/rules.txt || \
	  { cat $(ECO_SPACING_FAILS)/rules.log; echo "the top without rules failed for another reason"; exit 1; }
	@echo "ECO clock spacing: the moved wire and the top without rules both failed"
