# DRC over the whole die. Each sign-off drc run reads 40 of the die's 196 windows of about
# 10 um; `--seed N` draws others. drc-seeds runs the deck once for each seed of DRC_SEEDS, each
# with its own output folder, writes the folder's windows and markers to a table next to it and
# then removes the folder, which holds about 0.5 GB. drc-windows lists the windows that the run
# of make signoff and the seed tables read, with their markers by rule. drc-windows-test gives
# drc_windows.py a window that no square leads and a cut table, and each must fail.
#
# The seeds are chosen for one GDS: the draws follow the layout, so a new GDS needs its list
# chosen again.

DRC_SEEDS ?= 7 8 10 12 13 14 28 30 34 35 38 46 50 52 58 61 64 67 85 90 105 107 109 116 120 \
  127 128 133 144 149 150 162 163 184 186 210 446 455 483 511 533 721
DRC_SEED_PREFIX ?= $(CHECKS_PROJECT)/build/signoff/drc_seed
DRC_RUN_FOLDER ?= $(CHECKS_PROJECT)/build/signoff/correlator
DRC_JOBS ?= 4
DRC_TABLES = $(addsuffix .json,$(addprefix $(DRC_SEED_PREFIX),$(DRC_SEEDS)))

.PHONY: drc-seeds drc-windows drc-windows-test

drc-seeds:
	@status=0; for seed in $(DRC_SEEDS); do \
	  mkdir -p $(DRC_SEED_PREFIX)$$seed; \
	  $(or $(SIGNOFF),signoff) run $(CHECKS_PROJECT)/signoff/correlator.toml --only drc --seed $$seed -j $(DRC_JOBS) \
	    --out $(DRC_SEED_PREFIX)$$seed > $(DRC_SEED_PREFIX)$$seed.log 2>&1 || status=1; \
	  echo "drc-seeds: seed $$seed: $$(grep -E '^(PASS|FAIL|ERROR) +drc' $(DRC_SEED_PREFIX)$$seed.log)"; \
	  if $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/drc_windows.py --table $(DRC_SEED_PREFIX)$$seed.json \
	    $(DRC_SEED_PREFIX)$$seed >> $(DRC_SEED_PREFIX)$$seed.log 2>&1; then \
	    rm -rf $(DRC_SEED_PREFIX)$$seed; \
	  else \
	    echo "drc-seeds: seed $$seed: FAIL no table, folder kept"; status=1; \
	  fi; \
	done; exit $$status

drc-windows:
	$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/drc_windows.py $(DRC_RUN_FOLDER) $(DRC_TABLES)

# A window whose vias cover two squares alike can't be placed, and a cut table can't be read
drc-windows-test:
	@mkdir -p $(CHECKS_BUILD)/selftest
	$(call checks_expect_fail,drc_windows,window0: its vias cover 400 bins of one square and 400 of another,\
	  rm -rf $(CHECKS_BUILD)/selftest/split_window && \
	  $(CHECKS_PYTHON) $(CHECKS_CASES)/../drc/split_window.py $(CHECKS_BUILD)/selftest/split_window && \
	  $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/drc_windows.py $(CHECKS_BUILD)/selftest/split_window)
	$(call checks_expect_fail,drc_windows_table,cut_table.json: unreadable table,\
	  $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/drc_windows.py $(CHECKS_CASES)/../drc/cut_table.json)
