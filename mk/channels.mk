# BENCH AT EVERY CHANNELS_PER_CYCLE
# The layout is built at the package's value (4). The specification allows 4 to 8, so the bench
# also runs on copies of the sources with the package value changed and every other file as it is
# (scripts/channels_bench.sh, through the signoff command's bench check). CI runs all five.
CHANNELS_BUILD = build/channels
CHANNELS_VALUES = 4 5 6 7 8

.PHONY: channels-bench $(addprefix channels-bench-,$(CHANNELS_VALUES))

channels-bench: $(addprefix channels-bench-,$(CHANNELS_VALUES))

$(addprefix channels-bench-,$(CHANNELS_VALUES)): channels-bench-%:
	bash scripts/channels_bench.sh $* $(CHANNELS_BUILD)/$*

# The bench at 8 channels a cycle must fail on the result unit of commit 8ca9470, which took the
# point fields from the interpolator with the first group at every value and so gave each result
# of a back-to-back run the next point's index, depth and outside flag.
CHANNELS_FAILS_SRC = $(CHANNELS_BUILD)/fails_src

.PHONY: channels-bench-fails

channels-bench-fails:
	rm -rf $(CHANNELS_FAILS_SRC)
	mkdir -p $(CHANNELS_FAILS_SRC)
	cp -r design.json rtl sim tb tests model doc signoff constraints $(CHANNELS_FAILS_SRC)/
	git show 8ca9470:rtl/lane_result.sv > $(CHANNELS_FAILS_SRC)/rtl/lane_result.sv
	! bash scripts/channels_bench.sh 8 $(CHANNELS_BUILD)/fails $(CHANNELS_FAILS_SRC)
	grep -q "BENCH FAIL cycle [0-9]*: \(result of index\|unexpected result\)" $(CHANNELS_BUILD)/fails/signoff.log
	@echo "bench at 8 channels a cycle caught the result unit of 8ca9470"
