# Base-layer digest of the final layout

DIGEST_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
DIGEST_CASES := $(DIGEST_PROJECT)/tests/cases/checks
DIGEST_BUILD ?= $(DIGEST_PROJECT)/build/checks
DIGEST_DEF ?= $(DIGEST_PROJECT)/build/final/correlator.def
DIGEST_NETLIST ?= $(DIGEST_PROJECT)/build/final/correlator.v

# Write the digests, and compare them with a base release's where a metal-only change names its
# file (runs/18-base-digest.txt for release 1.2's base, which release 1.3 kept)
BASE_DIGEST_EXPECT ?=

.PHONY: base-digest base-digest-test

base-digest:
	@mkdir -p $(DIGEST_BUILD)
	python3 $(DIGEST_PROJECT)/scripts/checks/base_digest.py --def $(DIGEST_DEF) --netlist $(DIGEST_NETLIST) \
	  --out $(DIGEST_BUILD)/base_digest.txt $(if $(BASE_DIGEST_EXPECT),--expect $(BASE_DIGEST_EXPECT))

# The comparison must fail on a moved cell and on a DEF without components
base-digest-test:
	@mkdir -p $(DIGEST_BUILD)/selftest
	@if python3 $(DIGEST_PROJECT)/scripts/checks/base_digest.py --def $(DIGEST_CASES)/digest_moved.def \
	  --netlist $(DIGEST_CASES)/digest_netlist.v --expect $(DIGEST_CASES)/digest_expect.txt \
	  > $(DIGEST_BUILD)/selftest/digest_moved.log 2>&1; then \
	  echo "base-digest-test: FAIL the moved cell passed"; exit 1; \
	fi
	@grep "FAIL components .* is not the release's" $(DIGEST_BUILD)/selftest/digest_moved.log
	@if python3 $(DIGEST_PROJECT)/scripts/checks/base_digest.py --def $(DIGEST_CASES)/digest_netlist.v \
	  --netlist $(DIGEST_CASES)/digest_netlist.v > $(DIGEST_BUILD)/selftest/digest_empty.log 2>&1; then \
	  echo "base-digest-test: FAIL a DEF without components passed"; exit 1; \
	fi
	@grep "FAIL .* has no COMPONENTS section" $(DIGEST_BUILD)/selftest/digest_empty.log
	@python3 $(DIGEST_PROJECT)/scripts/checks/base_digest.py --def $(DIGEST_CASES)/digest_base.def \
	  --netlist $(DIGEST_CASES)/digest_netlist.v --expect $(DIGEST_CASES)/digest_expect.txt \
	  > $(DIGEST_BUILD)/selftest/digest_base.log 2>&1 || { cat $(DIGEST_BUILD)/selftest/digest_base.log; \
	  echo "base-digest-test: FAIL the unchanged layout did not pass"; exit 1; }
	@echo "base-digest-test: both bad inputs were rejected, the unchanged layout passed"
