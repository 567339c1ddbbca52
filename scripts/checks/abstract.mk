# Abstract against GDS

ABSTRACT_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
ABSTRACT_CASES := $(ABSTRACT_PROJECT)/tests/cases/abstract
ABSTRACT_BUILD ?= $(ABSTRACT_PROJECT)/build/abstract
ABSTRACT_PYTHON ?= $(or $(PYTHON_EXE),python3)
ABSTRACT_KIT ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
ABSTRACT_CHECK := $(ABSTRACT_PYTHON) $(ABSTRACT_PROJECT)/scripts/checks/abstract_gds.py \
  --lyt $(ABSTRACT_KIT)/KLayout/asap7.lyt

# Views to check, and a DEF of the same layout for its DIEAREA if wanted
ABSTRACT_LEF ?= $(ABSTRACT_PROJECT)/build/views/correlator.lef
ABSTRACT_GDS ?= $(ABSTRACT_PROJECT)/build/views/correlator.gds
ABSTRACT_DEF ?=

.PHONY: check-abstract check-abstract-test

check-abstract:
	$(ABSTRACT_CHECK) --lef $(ABSTRACT_LEF) --gds $(ABSTRACT_GDS) $(if $(ABSTRACT_DEF),--def $(ABSTRACT_DEF))

# The bad inputs are made at test time from a test block of a few shapes: its GDS comes from a
# generator, and the bad abstracts are patches of its hand-written LEF. The full layout takes about a
# minute a run, and a bad copy of its GDS would be as large as the layout.

# Run the check on a bad input: it must fail, and with the expected message
# $(1) case name, $(2) expected message (grep -E), $(3) LEF, $(4) GDS
define abstract_expect_fail
	@echo "check-abstract-test: $(1)"
	@log=$(ABSTRACT_BUILD)/test/$(1).log; \
	if $(ABSTRACT_CHECK) --lef $(3) --gds $(4) > $$log 2>&1; then \
	  tail -5 $$log; echo "check-abstract-test: FAIL $(1) passed on its bad input"; exit 1; \
	elif ! grep -Eq '$(2)' $$log; then \
	  tail -5 $$log; echo "check-abstract-test: FAIL $(1) failed without '$(2)'"; exit 1; \
	else \
	  grep -E -m 2 '$(2)' $$log; echo "check-abstract-test: $(1) fails as it should"; \
	fi
endef

check-abstract-test:
	@rm -rf $(ABSTRACT_BUILD)/test
	@mkdir -p $(ABSTRACT_BUILD)/test
	$(ABSTRACT_PYTHON) $(ABSTRACT_CASES)/block_gds.py $(ABSTRACT_BUILD)/test/block.gds
	$(ABSTRACT_PYTHON) $(ABSTRACT_CASES)/block_gds.py --m8 $(ABSTRACT_BUILD)/test/block_m8.gds
	patch --quiet --output=$(ABSTRACT_BUILD)/test/moved_pin.lef $(ABSTRACT_CASES)/block.lef $(ABSTRACT_CASES)/moved_pin.patch
	patch --quiet --output=$(ABSTRACT_BUILD)/test/missing_obs.lef $(ABSTRACT_CASES)/block.lef $(ABSTRACT_CASES)/missing_obs.patch

	@# the intact block must pass, so that each failure below comes from its edit
	@echo "check-abstract-test: intact block"
	@$(ABSTRACT_CHECK) --lef $(ABSTRACT_CASES)/block.lef --gds $(ABSTRACT_BUILD)/test/block.gds \
	  > $(ABSTRACT_BUILD)/test/intact.log 2>&1 || \
	  { tail -20 $(ABSTRACT_BUILD)/test/intact.log; echo "check-abstract-test: FAIL the intact block did not pass"; exit 1; }
	@grep -E '^abstract_gds: .*(PASS|FAIL)' $(ABSTRACT_BUILD)/test/intact.log

	$(call abstract_expect_fail,moved_pin,FAIL pin data_in on M4 at .* is not covered by GDS metal labelled data_in,\
	  $(ABSTRACT_BUILD)/test/moved_pin.lef,$(ABSTRACT_BUILD)/test/block.gds)
	$(call abstract_expect_fail,missing_obs,FAIL M3: GDS metal outside the LEF obstructions,\
	  $(ABSTRACT_BUILD)/test/missing_obs.lef,$(ABSTRACT_BUILD)/test/block.gds)
	$(call abstract_expect_fail,m8_shape,FAIL GDS has shapes on M8 \(80/0\),\
	  $(ABSTRACT_CASES)/block.lef,$(ABSTRACT_BUILD)/test/block_m8.gds)
	@echo "check-abstract-test: every bad input was rejected for its own reason"
