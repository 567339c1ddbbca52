# DRC over the whole die. Each sign-off drc run reads 40 of the die's 196 windows of about
# 10 um; `--seed N` draws others. drc-seeds runs the deck once for each seed of DRC_SEEDS, each
# with its own output folder, writes the folder's windows and markers to a table next to it and
# then removes the folder, which holds about 0.5 GB. drc-windows lists the windows that the run
# of make signoff and the seed tables read, with their markers by rule. drc-windows-test gives
# drc_windows.py a window that no square leads and a cut table, and each must fail.
#
# The seeds are chosen for one GDS: the draws follow the layout, so a new GDS needs its list
# chosen again.

# Chosen for run 26's GDS (release 2.0) by make drc-draws drc-cover over the look-ups of
# DRC_DRAW_SEEDS, in the cover's order; the lists of releases 1.0 to 1.3 are in their tags.
DRC_SEEDS ?= 2 12 34 26 149 105 29 85 90 13 35 446 483 71 1 8 14 23 30 56 186 511 533 5 38 44 46 50 51 \
  52 60 61 67 109 127 150 184 455 721
DRC_SEED_PREFIX ?= $(CHECKS_PROJECT)/build/signoff/drc_seed
DRC_RUN_FOLDER ?= $(CHECKS_PROJECT)/build/signoff/correlator
DRC_JOBS ?= 4
# Seed runs side by side, each with DRC_JOBS threads
DRC_SEED_LOOPS ?= 1
# The sign-off configuration whose drc runs, and whose [files] gds is DRC_GDS
DRC_CONFIG ?= $(CHECKS_PROJECT)/signoff/correlator.toml
DRC_TABLES = $(addsuffix .json,$(addprefix $(DRC_SEED_PREFIX),$(DRC_SEEDS)))

.PHONY: drc-seeds drc-windows drc-windows-test drc-draws drc-cover drc-markers-by-cell

# Seed look-ups: which windows a seed draws on the GDS at hand. Each look-up starts a sign-off drc
# run with the seed in its own folder, stops it once its DRC_WINDOWS window files are cut and
# stable, places each window on the die's grid (drc_draws.py place) and removes the folder. A
# look-up judges nothing. drc-cover then picks, from the look-ups of DRC_DRAW_SEEDS, seeds that
# read every window that the run of make signoff did not.
DRC_WINDOWS ?= 40
# Seeds looked up for the GDS of runs 14 and 18: 1 to 91 and release 1.0's list
DRC_DRAW_SEEDS ?= $(shell seq 1 91) 105 107 109 116 120 127 128 133 144 149 150 162 163 184 186 210 446 455 \
  483 511 533 721
DRC_DRAW_PREFIX ?= $(CHECKS_PROJECT)/build/signoff/drc_draw
DRC_DRAW_JOBS ?= 4
DRC_DRAW_WAIT ?= 600
# Draws follow the layout: each table names the GDS it was drawn on by its hash
DRC_GDS ?= $(CHECKS_PROJECT)/build/final/correlator.gds
drc_gds_hash = $$(sha256sum $(DRC_GDS) | cut -c1-16)

drc-draws:
	@mkdir -p $(dir $(DRC_DRAW_PREFIX))
	@test -f $(DRC_GDS) || { echo "drc-draws: FAIL no $(DRC_GDS)"; exit 1; }
	@hash=$(drc_gds_hash); echo $(DRC_DRAW_SEEDS) | tr ' ' '\n' | xargs -P $(DRC_DRAW_JOBS) -I{} sh -c '\
	  seed={}; out=$(DRC_DRAW_PREFIX)$$seed; table=$$out.json; \
	  if grep -q "\"gds\": \"'$$hash'\"" $$table 2>/dev/null; then echo "drc-draws: seed $$seed: table at hand"; exit 0; fi; \
	  rm -rf $$out; mkdir -p $$out; \
	  setsid $(or $(SIGNOFF),signoff) run $(DRC_CONFIG) --only drc --seed $$seed -j 1 \
	    --out $$out > $$out.log 2>&1 & pid=$$!; \
	  waited=0; last=; \
	  while :; do \
	    sleep 5; waited=$$((waited + 5)); \
	    now=$$(ls -l $$out/drc/window*.gds 2>/dev/null | awk "{ n++; s += \$$5 } END { print n + 0, s + 0 }"); \
	    if [ "$${now%% *}" -ge $(DRC_WINDOWS) ] && [ "$$now" = "$$last" ]; then break; fi; \
	    last=$$now; \
	    if ! kill -0 $$pid 2>/dev/null || [ $$waited -ge $(DRC_DRAW_WAIT) ]; then \
	      kill -- -$$pid 2>/dev/null; echo "drc-draws: seed $$seed: FAIL window files not cut ($$now)"; exit 1; \
	    fi; \
	  done; \
	  kill -- -$$pid 2>/dev/null; wait $$pid 2>/dev/null; \
	  $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/drc_draws.py place $$out --seed $$seed --windows $(DRC_WINDOWS) \
	    --gds '$$hash' --out $$table.partial && mv $$table.partial $$table && rm -rf $$out' || \
	  { echo "drc-draws: FAIL, see above"; exit 1; }

drc-cover:
	$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/drc_windows.py --table $(DRC_DRAW_PREFIX)_run.json $(DRC_RUN_FOLDER)
	$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/drc_draws.py cover --gds $(drc_gds_hash) --read $(DRC_DRAW_PREFIX)_run.json \
	  --draws $(addsuffix .json,$(addprefix $(DRC_DRAW_PREFIX),$(DRC_DRAW_SEEDS)))

drc-seeds:
	@echo $(DRC_SEEDS) | tr ' ' '\n' | xargs -P $(DRC_SEED_LOOPS) -I{} sh -c '\
	  seed={}; out=$(DRC_SEED_PREFIX)$$seed; status=0; mkdir -p $$out; \
	  $(or $(SIGNOFF),signoff) run $(DRC_CONFIG) --only drc --seed $$seed -j $(DRC_JOBS) \
	    --out $$out > $$out.log 2>&1 || status=1; \
	  echo "drc-seeds: seed $$seed: $$(grep -E "^(PASS|FAIL|ERROR) +drc" $$out.log)"; \
	  if $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/drc_windows.py --table $$out.json $$out >> $$out.log 2>&1; then \
	    rm -rf $$out; \
	  else \
	    echo "drc-seeds: seed $$seed: FAIL no table, folder kept"; status=1; \
	  fi; \
	  exit $$status' || { echo "drc-seeds: FAIL, see above"; exit 1; }

drc-windows:
	$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/drc_windows.py $(DRC_RUN_FOLDER) $(DRC_TABLES)

# A window whose vias cover two squares alike can't be placed, and a cut table can't be read; a
# cover that leaves windows unread fails, and so does one with a draw of another GDS
drc-windows-test:
	@mkdir -p $(CHECKS_BUILD)/selftest
	$(call checks_expect_fail,drc_windows,window0: its vias cover 400 bins of one square and 400 of another,\
	  rm -rf $(CHECKS_BUILD)/selftest/split_window && \
	  $(CHECKS_PYTHON) $(CHECKS_CASES)/../drc/split_window.py $(CHECKS_BUILD)/selftest/split_window && \
	  $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/drc_windows.py $(CHECKS_BUILD)/selftest/split_window)
	$(call checks_expect_fail,drc_windows_table,cut_table.json: unreadable table,\
	  $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/drc_windows.py $(CHECKS_CASES)/../drc/cut_table.json)
	$(call checks_expect_fail,drc_cover_gap,6 windows drawn by no candidate: 190-195,\
	  $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/drc_draws.py cover --gds 0123456789abcdef \
	  --read $(CHECKS_CASES)/../drc/cover_read.json --draws $(CHECKS_CASES)/../drc/cover_draw1.json)
	$(call checks_expect_fail,drc_cover_other_gds,drawn on GDS fedcba9876543210,\
	  $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/drc_draws.py cover --gds 0123456789abcdef \
	  --read $(CHECKS_CASES)/../drc/cover_read.json \
	  --draws $(CHECKS_CASES)/../drc/cover_draw1.json $(CHECKS_CASES)/../drc/cover_draw2.json)

# Markers of the whole die by rule and by the cells under them, against an earlier layout: its
# final DEF and its seed tables (DRC_BEFORE_DEF, DRC_BEFORE_TABLES, the run's table first). Each
# rule whose count rose is listed with the cells that carry the rise (scripts/docs).
DRC_BEFORE_DEF ?=
DRC_BEFORE_TABLES ?=
drc_lef = $(addprefix $(CHECKS_PLATFORM)/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_SRAM_1x_220121a.lef asap7sc7p5t_DFFHQNV2X.lef fakeregfile_128x64.lef)
drc-markers-by-cell:
	@test -n "$(DRC_BEFORE_DEF)" && test -n "$(DRC_BEFORE_TABLES)" || \
	  { echo "drc-markers-by-cell: FAIL DRC_BEFORE_DEF and DRC_BEFORE_TABLES name the earlier layout"; exit 1; }
	$(CHECKS_PYTHON) $(CHECKS_PROJECT)/scripts/docs/drc_markers_by_cell.py --lef $(drc_lef) \
	  --before-def $(DRC_BEFORE_DEF) --before $(DRC_BEFORE_TABLES) \
	  --after-def $(DRC_GDS:.gds=.def) --after $(DRC_DRAW_PREFIX)_run.json $(DRC_TABLES)
