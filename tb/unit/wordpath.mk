WORDPATH_LIST = tb/unit/wordpath.f
WORDPATH_BUILD = build/wp_unit

.PHONY: wordpath-unit

wordpath-unit: $(WORDPATH_BUILD)/wordpath_tb
	$(WORDPATH_BUILD)/wordpath_tb | tee $(WORDPATH_BUILD)/run.log
	grep -q "^WORDPATH PASS" $(WORDPATH_BUILD)/run.log

$(WORDPATH_BUILD)/wordpath_tb: $(WORDPATH_LIST) $(shell cat $(WORDPATH_LIST))
	mkdir -p $(WORDPATH_BUILD)
	verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint --top-module wordpath_tb \
		--Mdir $(WORDPATH_BUILD)/obj -o ../wordpath_tb -f $(WORDPATH_LIST)
