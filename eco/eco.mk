# Release 1.3 by change of function

ECO_PATCH := eco/function.patch
ECO_SOURCES := $(BUILD)/eco/src
ECO_CONFIG := signoff/correlator_eco.toml
ECO_CASES := tests/cases/eco
ECO_TEST := $(BUILD)/eco/test

.PHONY: eco-sources eco-bench eco-faults eco-sources-test

# frozen sources with the patch applied, and a design.json that names them
eco-sources:
	eco/sources.sh --patch $(ECO_PATCH) --out $(ECO_SOURCES)

# bench, lock and design rules, coverage and mutants on the patched RTL
eco-bench: eco-sources
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/eco_bench

# the planted faults of the new logic, each of which the bench must catch
eco-faults: eco-sources
	$(SIGNOFF) run $(ECO_CONFIG) --only faults -j 4 --out $(BUILD)/signoff/eco_faults

# Run eco/sources.sh on a bad copy of the sources: it must fail, and with the expected message
# $(1) case name, $(2) expected message (grep -E), $(3) command that spoils the copy in $(ECO_TEST)/$(1)
define eco_expect_fail
	@echo "eco-sources-test: $(1)"
	@rm -rf $(ECO_TEST)/$(1) && mkdir -p $(ECO_TEST)/$(1) && \
	cp -r rtl model tb design.json $(ECO_TEST)/$(1)/ && $(3)
	@log=$(ECO_TEST)/$(1).log; \
	if eco/sources.sh --root $(ECO_TEST)/$(1) --patch $(ECO_PATCH) --out $(ECO_TEST)/$(1)_src > $$log 2>&1; then \
	  tail -5 $$log; echo "eco-sources-test: FAIL $(1) passed on its bad input"; exit 1; \
	elif ! grep -Eq '$(2)' $$log; then \
	  tail -5 $$log; echo "eco-sources-test: FAIL $(1) failed without '$(2)'"; exit 1; \
	else \
	  grep -E -m 2 '$(2)' $$log; echo "eco-sources-test: $(1) fails as it should"; \
	fi
endef

eco-sources-test:
	@rm -rf $(ECO_TEST)
	$(call eco_expect_fail,changed_line,FAIL eco/function.patch does not apply cleanly,\
	  sed -i -f $(ECO_CASES)/changed_line.sed $(ECO_TEST)/changed_line/rtl/control_regs.sv)
	$(call eco_expect_fail,moved_lines,FAIL eco/function.patch applies only at moved lines,\
	  sed -i -f $(ECO_CASES)/moved_lines.sed $(ECO_TEST)/moved_lines/rtl/control_regs.sv)
	$(call eco_expect_fail,missing_file,FAIL .*design.json names .*rtl/missing.sv,\
	  jq -f $(ECO_CASES)/missing_file.jq design.json > $(ECO_TEST)/missing_file/design.json)
	@echo "eco-sources-test: every bad copy was refused for its own reason"
