# DRC over the whole die. Each sign-off drc run reads 40 of the die's 196 windows of about
# 10 um; `--seed N` draws others. drc-seeds runs the deck once for each seed of DRC_SEEDS, each
# with its own output folder; drc-windows lists the windows that the run of make signoff and the
# seed runs read, with their markers by rule; drc-unread reads the windows that none of them
# drew with the flow's KLayout deck, and fails on a marker of a rule that sign-off judged or
# never showed. drc-unread-test plants an M2 spacing fault and must fail; drc-windows-test gives
# drc_windows.py a window that no square leads, and it must fail.
#
# The seeds are those of run 09 (runs/09-drc-whole-die.rst), chosen for run 07's GDS: the
# draws follow the layout, so a new GDS needs its list chosen again.

DRC_SEEDS ?= 7 8 10 12 13 14 28 30 34 35 38 46 50 52 58 61 64 67 85 90 105 107 109 116 120 \
  127 128 133 144 149 150 162 163 184 186 210 446 455 483 511 533 721
DRC_SEED_PREFIX ?= $(CHECKS_PROJECT)/build/signoff/drc_seed
DRC_RUN_FOLDER ?= $(CHECKS_PROJECT)/build/signoff/correlator
DRC_JOBS ?= 4
DRC_DECK ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/drc/asap7.lydrc
DRC_FOLDERS = $(DRC_RUN_FOLDER) $(addprefix $(DRC_SEED_PREFIX),$(DRC_SEEDS))

.PHONY: drc-seeds drc-windows drc-windows-test drc-unread drc-unread-test

drc-seeds:
	@status=0; for seed in $(DRC_SEEDS); do \
	  mkdir -p $(DRC_SEED_PREFIX)$$seed; \
	  $(or $(SIGNOFF),signoff) run $(CHECKS_PROJECT)/signoff/correlator.toml --only drc --seed $$seed -j $(DRC_JOBS) \
	    --out $(DRC_SEED_PREFIX)$$seed > $(DRC_SEED_PREFIX)$$seed.log 2>&1 || status=1; \
	  echo "drc-seeds: seed $$seed: $$(grep -E '^(PASS|FAIL|ERROR) +drc' $(DRC_SEED_PREFIX)$$seed.log)"; \
	done; exit $$status

drc-windows:
	$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/drc_windows.py $(DRC_FOLDERS)

# A window whose vias cover two squares alike can't be placed
drc-windows-test:
	@mkdir -p $(CHECKS_BUILD)/selftest
	$(call checks_expect_fail,drc_windows,window0: its vias cover 400 bins of one square and 400 of another,\
	  rm -rf $(CHECKS_BUILD)/selftest/split_window && \
	  $(CHECKS_PYTHON) $(CHECKS_CASES)/../drc/split_window.py $(CHECKS_BUILD)/selftest/split_window && \
	  $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/drc_windows.py $(CHECKS_BUILD)/selftest/split_window)

drc-unread:
	$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/drc_unread.py --gds $(CHECKS_GDS) --deck $(DRC_DECK) \
	  --out $(CHECKS_BUILD)/drc_unread $(DRC_FOLDERS)

# Window 83 (column 27, row 2) holds only fill and tap cells; the pair goes in its middle
drc-unread-test:
	@mkdir -p $(CHECKS_BUILD)/selftest
	$(call checks_expect_fail,drc_unread,FAIL window 83: [0-9]+ markers of M2\.S,\
	  $(CHECKS_PYTHON) $(CHECKS_CASES)/../drc/planted_m2_gds.py $(CHECKS_GDS) $(CHECKS_BUILD)/selftest/planted_m2.gds 273.0 24.5 && \
	  $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/drc_unread.py --gds $(CHECKS_BUILD)/selftest/planted_m2.gds --deck $(DRC_DECK) \
	  --out $(CHECKS_BUILD)/selftest/drc_unread --windows 83 $(DRC_RUN_FOLDER))
