# ECO route of a metal-only change on the routed layout

ECO_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_BUILD ?= $(abspath $(BUILD))/eco
ECO_PLATFORM ?= $(abspath $(BUILD))/platform
ECO_LEFS ?= $(addprefix $(ECO_PLATFORM)/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)
ECO_THREADS ?= 4
ECO_LAYERS ?= M2-M7
ECO_ITERATIONS ?= 64

# The changed layout (.odb, or .def with the LEFs), the nets of the change, one a line with its
# reason, and the DEF of the layout before the change, which the result is compared with
ECO_IN ?=
ECO_NETS ?=
ECO_BEFORE ?=
ECO_OUT ?= $(ECO_BUILD)/correlator

.PHONY: eco-route eco-route-compare eco-route-views eco-route-xor eco-route-demo eco-route-compare-test eco-route-xor-test \
  eco-route-neighbours-test eco-function eco-route-neighbours eco-hold

eco-route:
	@mkdir -p $(ECO_BUILD)
	ECO_ROUTE_IN=$(ECO_IN) ECO_ROUTE_NETS=$(ECO_NETS) ECO_ROUTE_LEFS="$(ECO_LEFS)" ECO_ROUTE_WORK=$(ECO_BUILD)/work \
	  ECO_ROUTE_OUT_DEF=$(ECO_OUT).def ECO_ROUTE_OUT_DB=$(ECO_OUT).odb ECO_ROUTE_THREADS=$(ECO_THREADS) \
	  ECO_ROUTE_LAYERS=$(ECO_LAYERS) ECO_ROUTE_ITERATIONS=$(ECO_ITERATIONS) \
	  openroad -no_init -exit -threads $(ECO_THREADS) $(ECO_PROJECT)/flow/eco_route.tcl > $(ECO_BUILD)/eco_route.log 2>&1 || \
	  { grep -E '^eco_route|ERROR' $(ECO_BUILD)/eco_route.log; tail -20 $(ECO_BUILD)/eco_route.log; exit 1; }
	@grep -E '^eco_route' $(ECO_BUILD)/eco_route.log

eco-route-compare:
	python3 $(ECO_PROJECT)/flow/eco_route_compare.py --before $(ECO_BEFORE) --after $(ECO_OUT).def \
	  --allow $(ECO_NETS) --report $(ECO_BUILD)/changed_nets.tsv

# Extract the routed change and stream it to GDS the way the final stage does
# flow/def_tails.py drops the wire tails that the GDS writer would read short: those of the new
# wires, and in a DEF written from the database the held tails that the final stage dropped.
ECO_RCX_RULES ?= $(ECO_PLATFORM)/asap7/rcx_patterns.rules
ECO_GDS_FILES ?= $(addprefix $(ECO_PLATFORM)/asap7/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_R_220121a.gds \
  asap7sc7p5t_28_SL_220121a.gds)
# $(1) DEF, $(2) GDS, $(3) log
# The technology file's LEF paths count from the DEF's folder: with another folder KLayout takes
# every cell as an empty dummy and drops the vias, with warnings only, so those warnings fail here.
define eco_stream
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(ECO_PLATFORM)/asap7/KLayout/asap7.lyt \
	  --output $(ECO_BUILD)/klayout.lyt --lef-files $(ECO_LEFS) --reference-dir $(dir $(abspath $(1)))
	GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name=correlator -rd in_def=$(1) \
	  -rd in_files="$(ECO_GDS_FILES)" -rd seal_file="" -rd out_file=$(2) \
	  -rd tech_file=$(ECO_BUILD)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
	  > $(3) 2>&1 || { tail -20 $(3); exit 1; }
	@if grep -E '^\[ERROR\]' $(3) || [ ! -s $(2) ]; then echo "eco_stream: FAIL see $(3)"; exit 1; fi
	@if grep -m 3 -E 'Macro not found in LEF|Invalid via name|LEF file .* not found' $(3); then \
	  echo "eco_stream: FAIL $(3) lost cells or vias; see the warnings above"; exit 1; fi
	@grep -E 'No orphan' $(3)
endef

eco-route-views:
	EXTRACT_DB=$(ECO_OUT).odb EXTRACT_SPEF=$(ECO_OUT).spef RCX_RULES=$(ECO_RCX_RULES) \
	  openroad -no_init -exit -threads $(ECO_THREADS) $(ECO_PROJECT)/flow/route_extract.tcl > $(ECO_BUILD)/extract.log 2>&1 || \
	  { tail -20 $(ECO_BUILD)/extract.log; exit 1; }
	@grep -E 'RCX-0045|RCX-0443' $(ECO_BUILD)/extract.log
	cp $(ECO_OUT).def $(ECO_OUT).gds.def
	python3 $(ECO_PROJECT)/flow/def_tails.py $(ECO_OUT).gds.def
	$(call eco_stream,$(ECO_OUT).gds.def,$(ECO_OUT).gds,$(ECO_BUILD)/gds.log)
	@echo "eco-route-views: $(ECO_OUT).spef and $(ECO_OUT).gds written"

# Compare the GDS with the release's: the XOR must lie on the change's wires
ECO_RELEASE_GDS ?=
ECO_XOR_MARGIN ?= 0.1
eco-route-xor:
	python3 $(ECO_PROJECT)/flow/eco_route_def.py centre-lines --defs $(ECO_BEFORE) $(ECO_OUT).def --nets $(ECO_NETS) \
	  --out $(ECO_BUILD)/change_boxes.txt
	klayout -zz -rd before=$(ECO_RELEASE_GDS) -rd after=$(ECO_OUT).gds -rd boxes=$(ECO_BUILD)/change_boxes.txt \
	  -rd margin=$(ECO_XOR_MARGIN) -r $(ECO_PROJECT)/flow/eco_route_xor.py > $(ECO_BUILD)/xor.log 2>&1 || \
	  { cat $(ECO_BUILD)/xor.log; exit 1; }
	@grep '^eco_route_xor' $(ECO_BUILD)/xor.log

# The XOR must fail on the GDS of a DEF where a net outside the change has another wire
eco-route-xor-test:
	python3 $(ECO_PROJECT)/flow/eco_route_def.py tamper --start $(ECO_OUT).gds.def --nets $(ECO_NETS) \
	  --out $(ECO_BUILD)/tampered.def
	$(call eco_stream,$(ECO_BUILD)/tampered.def,$(ECO_BUILD)/tampered.gds,$(ECO_BUILD)/tampered_gds.log)
	@if klayout -zz -rd before=$(ECO_RELEASE_GDS) -rd after=$(ECO_BUILD)/tampered.gds \
	  -rd boxes=$(ECO_BUILD)/change_boxes.txt -rd margin=$(ECO_XOR_MARGIN) -r $(ECO_PROJECT)/flow/eco_route_xor.py \
	  > $(ECO_BUILD)/tampered_xor.log 2>&1; then \
	  cat $(ECO_BUILD)/tampered_xor.log; echo "eco-route-xor-test: FAIL the moved wire passed"; exit 1; \
	fi
	@grep -E 'FAIL .* outside the change' $(ECO_BUILD)/tampered_xor.log
	@echo "eco-route-xor-test: the moved wire of a net outside the change was found in the XOR"

# Trial change on a routed layout, routed and checked
# A database gives its DEF before the change for the comparison. ECO_RELEASE_DEF, the release's
# DEF, is compared with the DEF that is streamed to GDS, and ECO_RELEASE_GDS with the GDS, when
# they are given.
ECO_DEMO_IN ?= $(FINAL_BUILD)/correlator.odb
ECO_DEMO_SPARES ?= 0
ECO_DEMO_GATES ?= 8
ECO_DEMO_NEW_NETS ?= 2
ECO_RELEASE_DEF ?=
ECO_DEMO_CHANGED := $(ECO_BUILD)/changed$(suffix $(ECO_DEMO_IN))
ECO_DEMO_BEFORE := $(if $(filter .odb,$(suffix $(ECO_DEMO_IN))),$(ECO_BUILD)/before.def,$(ECO_DEMO_IN))
eco-route-demo:
	@mkdir -p $(ECO_BUILD)
	ECO_DEMO_IN=$(ECO_DEMO_IN) ECO_DEMO_LEFS="$(ECO_LEFS)" ECO_DEMO_BEFORE_DEF=$(ECO_DEMO_BEFORE) \
	  ECO_DEMO_SPARES=$(ECO_DEMO_SPARES) ECO_DEMO_GATES=$(ECO_DEMO_GATES) ECO_DEMO_NEW_NETS=$(ECO_DEMO_NEW_NETS) \
	  ECO_DEMO_OUT=$(ECO_DEMO_CHANGED) ECO_DEMO_NETS=$(ECO_BUILD)/changed_nets.txt \
	  openroad -no_init -exit -threads $(ECO_THREADS) $(ECO_PROJECT)/flow/eco_change_demo.tcl > $(ECO_BUILD)/change.log 2>&1 || \
	  { tail -20 $(ECO_BUILD)/change.log; exit 1; }
	@grep '^eco_change_demo' $(ECO_BUILD)/change.log
	$(MAKE) --no-print-directory eco-route ECO_IN=$(ECO_DEMO_CHANGED) ECO_NETS=$(ECO_BUILD)/changed_nets.txt
	$(MAKE) --no-print-directory eco-route-compare ECO_BEFORE=$(ECO_DEMO_BEFORE) ECO_NETS=$(ECO_BUILD)/changed_nets.txt
	$(MAKE) --no-print-directory eco-route-views
	$(if $(ECO_RELEASE_DEF),python3 $(ECO_PROJECT)/flow/eco_route_compare.py --before $(ECO_RELEASE_DEF) \
	  --after $(ECO_OUT).gds.def --allow $(ECO_BUILD)/changed_nets.txt)
	$(if $(ECO_RELEASE_GDS),$(MAKE) --no-print-directory eco-route-xor ECO_BEFORE=$(ECO_DEMO_BEFORE) \
	  ECO_NETS=$(ECO_BUILD)/changed_nets.txt)

# The comparison must fail when a net outside the change has another wire
eco-route-compare-test:
	python3 $(ECO_PROJECT)/flow/eco_route_def.py tamper --start $(ECO_OUT).def --nets $(ECO_NETS) \
	  --out $(ECO_BUILD)/tampered.def
	@if python3 $(ECO_PROJECT)/flow/eco_route_compare.py --before $(ECO_BEFORE) --after $(ECO_BUILD)/tampered.def \
	  --allow $(ECO_NETS) > $(ECO_BUILD)/tampered.log 2>&1; then \
	  cat $(ECO_BUILD)/tampered.log; echo "eco-route-compare-test: FAIL the moved wire passed"; exit 1; \
	fi
	@grep -E 'FAIL NETS .*: wiring' $(ECO_BUILD)/tampered.log
	@echo "eco-route-compare-test: the moved wire of a net outside the change was rejected"

# The release of held neighbours must fail on a violation with a supply and on one that no net of
# the change touches, and release the held signal net of run 21's violation
ECO_CASES := $(ECO_PROJECT)/tests/cases/eco
ECO_TEST := $(ECO_BUILD)/test
eco_neighbours = python3 $(ECO_PROJECT)/flow/eco_route_neighbours.py --report $(ECO_CASES)/neighbours_$(1).rpt \
  --nets $(ECO_CASES)/neighbours_nets.tsv --out $(ECO_TEST)/neighbours_$(1).tsv > $(ECO_TEST)/neighbours_$(1).log 2>&1
eco-route-neighbours-test:
	@mkdir -p $(ECO_TEST)
	@for case in supply outside; do \
	  if $(call eco_neighbours,$$case); then \
	    echo "eco-route-neighbours-test: FAIL $$case passed"; exit 1; \
	  fi; \
	  grep -m 1 FAIL $(ECO_TEST)/neighbours_$$case.log; echo "eco-route-neighbours-test: $$case fails as it should"; \
	done
	@$(call eco_neighbours,held) || { cat $(ECO_TEST)/neighbours_held.log; echo "eco-route-neighbours-test: FAIL held did not pass"; exit 1; }
	@awk -F'\t' '$$1 == "u_regs/_1300_" && $$2 ~ /^held neighbour of access_wdata/ { found = 1 } END { exit !found }' \
	  $(ECO_TEST)/neighbours_held.tsv || \
	  { echo "eco-route-neighbours-test: FAIL held did not release u_regs/_1300_"; exit 1; }
	@echo "eco-route-neighbours-test: held releases u_regs/_1300_ as it should"

# Change of function on the spare cells of a routed layout
# ECO_CHANGE names the change's own Tcl steps, which flow/eco_function.tcl sources after its survey
# of cells and spares. A spare is taken only if every cell near it keeps a free spare of its kind
# within ECO_SPARE_KEEP, unless none within ECO_SPARE_REACH does (um). The change, its nets and the
# spares it took go to ECO_CHANGE_BUILD.
ECO_CHANGE ?=
ECO_START ?= $(FINAL_BUILD)/correlator.odb
ECO_START_DEF ?= $(FINAL_BUILD)/correlator.def
ECO_CHANGE_BUILD ?= $(abspath $(BUILD))/eco_change
ECO_SPARE_KEEP ?= 25
ECO_SPARE_REACH ?= 80
eco-function:
	@for file in "$(ECO_CHANGE)" "$(ECO_START)"; do \
	  test -n "$$file" && test -f "$$file" || { echo "eco-function: FAIL missing input '$$file'"; exit 1; }; \
	done
	@mkdir -p $(ECO_CHANGE_BUILD)
	ECO_CHANGE=$(abspath $(ECO_CHANGE)) ECO_START_DB=$(ECO_START) ECO_NETS=$(ECO_CHANGE_BUILD)/nets.tsv \
	  ECO_PATCHED_DB=$(ECO_CHANGE_BUILD)/patched.odb ECO_USED=$(ECO_CHANGE_BUILD)/used_spares.tsv \
	  ECO_SPARE_KEEP=$(ECO_SPARE_KEEP) ECO_SPARE_REACH=$(ECO_SPARE_REACH) \
	  openroad -no_init -exit -threads 2 $(ECO_PROJECT)/flow/eco_function.tcl > $(ECO_CHANGE_BUILD)/function.log 2>&1 || \
	  { tail -20 $(ECO_CHANGE_BUILD)/function.log; exit 1; }
	@grep -E '^eco_function: [0-9]+' $(ECO_CHANGE_BUILD)/function.log

# Route the change, releasing held neighbours if needed
# If the router leaves violations between a net of the change and a held net, the route runs again
# with those held neighbours released too, each listed with its reason. The router cannot move a
# held wire, and spent all 64 passes on two such corners in release 1.3 (design review SP9), so the
# first attempt stops at ECO_FIRST_ITERATIONS.
ECO_FIRST_ITERATIONS ?= 20
eco-route-neighbours:
	@test -f $(ECO_CHANGE_BUILD)/patched.odb || { echo "eco-route-neighbours: FAIL no $(ECO_CHANGE_BUILD)/patched.odb, run make eco-function"; exit 1; }
	@rm -rf $(ECO_CHANGE_BUILD)/route $(ECO_CHANGE_BUILD)/route_retry
	@if $(MAKE) --no-print-directory eco-route ECO_BUILD=$(ECO_CHANGE_BUILD)/route ECO_IN=$(ECO_CHANGE_BUILD)/patched.odb \
	  ECO_NETS=$(ECO_CHANGE_BUILD)/nets.tsv ECO_OUT=$(ECO_CHANGE_BUILD)/correlator ECO_ITERATIONS=$(ECO_FIRST_ITERATIONS); then \
	  cp $(ECO_CHANGE_BUILD)/nets.tsv $(ECO_CHANGE_BUILD)/routed_nets.tsv; \
	else \
	  echo "eco-route-neighbours: violations left, releasing held neighbours"; \
	  python3 $(ECO_PROJECT)/flow/eco_route_neighbours.py --report $(ECO_CHANGE_BUILD)/route/work/eco_route_drc.rpt \
	    --nets $(ECO_CHANGE_BUILD)/nets.tsv --out $(ECO_CHANGE_BUILD)/routed_nets.tsv && \
	  $(MAKE) --no-print-directory eco-route ECO_BUILD=$(ECO_CHANGE_BUILD)/route_retry ECO_IN=$(ECO_CHANGE_BUILD)/patched.odb \
	    ECO_NETS=$(ECO_CHANGE_BUILD)/routed_nets.tsv ECO_OUT=$(ECO_CHANGE_BUILD)/correlator || exit 1; \
	fi
	$(MAKE) --no-print-directory eco-route-compare eco-route-views ECO_BUILD=$(ECO_CHANGE_BUILD)/route \
	  ECO_NETS=$(ECO_CHANGE_BUILD)/routed_nets.tsv ECO_BEFORE=$(ECO_START_DEF) ECO_OUT=$(ECO_CHANGE_BUILD)/correlator

# Repair hold from the spare hold cells alone
# The base layers take no new cell, so an endpoint of the routed change under ECO_HOLD_TARGET (ps)
# at the fast corner gets the nearest free spare HB4 ahead of it, and the nets of those cells are
# routed as the change's were. The netlist of the result is written last.
ECO_HOLD_TARGET ?= 10
eco-hold:
	@for file in $(ECO_CHANGE_BUILD)/correlator.odb $(ECO_CHANGE_BUILD)/correlator.spef $(ECO_CHANGE_BUILD)/used_spares.tsv; do \
	  test -f $$file || { echo "eco-hold: FAIL no $$file, run make eco-function eco-route-neighbours"; exit 1; }; \
	done
	ECO_HOLD_DB=$(ECO_CHANGE_BUILD)/correlator.odb ECO_HOLD_SPEF=$(ECO_CHANGE_BUILD)/correlator.spef \
	  ECO_HOLD_LIBS="$(call views_libs,FF)" ECO_HOLD_SDC=$(ECO_PROJECT)/constraints/func.sdc \
	  ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) ECO_HOLD_NETS=$(ECO_CHANGE_BUILD)/hold_nets.tsv ECO_HOLD_OUT=$(ECO_CHANGE_BUILD)/held.odb \
	  ECO_USED=$(ECO_CHANGE_BUILD)/used_spares.tsv \
	  openroad -no_init -exit -threads 4 $(ECO_PROJECT)/flow/eco_hold.tcl > $(ECO_CHANGE_BUILD)/hold.log 2>&1 || \
	  { tail -20 $(ECO_CHANGE_BUILD)/hold.log; exit 1; }
	@grep -E '^eco_hold' $(ECO_CHANGE_BUILD)/hold.log
	@if [ -s $(ECO_CHANGE_BUILD)/hold_nets.tsv ]; then \
	  cp $(ECO_CHANGE_BUILD)/correlator.def $(ECO_CHANGE_BUILD)/correlator_before_hold.def && \
	  $(MAKE) --no-print-directory eco-route eco-route-compare eco-route-views ECO_BUILD=$(ECO_CHANGE_BUILD)/hold_route \
	    ECO_IN=$(ECO_CHANGE_BUILD)/held.odb ECO_NETS=$(ECO_CHANGE_BUILD)/hold_nets.tsv \
	    ECO_BEFORE=$(ECO_CHANGE_BUILD)/correlator_before_hold.def ECO_OUT=$(ECO_CHANGE_BUILD)/correlator || exit 1; \
	else \
	  echo "eco-hold: every endpoint at or over $(ECO_HOLD_TARGET) ps, nothing to route"; \
	fi
	echo 'read_db $(ECO_CHANGE_BUILD)/correlator.odb; write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $(ECO_CHANGE_BUILD)/correlator.v' | \
	  openroad -no_init -exit -threads 2 > $(ECO_CHANGE_BUILD)/netlist.log 2>&1 || { tail -20 $(ECO_CHANGE_BUILD)/netlist.log; exit 1; }
