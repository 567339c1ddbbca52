# Project checks on the final layout

CHECKS_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
CHECKS_SCRIPTS := $(CHECKS_PROJECT)/scripts/checks
CHECKS_CASES := $(CHECKS_PROJECT)/tests/cases/checks
CHECKS_BUILD ?= $(CHECKS_PROJECT)/build/checks
CHECKS_PYTHON ?= $(or $(PYTHON_EXE),python3)

# Final files
CHECKS_FINAL ?= $(CHECKS_PROJECT)/build/final
CHECKS_ODB ?= $(CHECKS_FINAL)/correlator.odb
CHECKS_DEF ?= $(CHECKS_FINAL)/correlator.def
CHECKS_GDS ?= $(CHECKS_FINAL)/correlator.gds
CHECKS_NETLIST ?= $(CHECKS_FINAL)/correlator.v
# The kit has one set of extraction rules, so one SPEF serves both corners
CHECKS_SPEF_SLOW ?= $(CHECKS_FINAL)/correlator.spef
CHECKS_SPEF_FAST ?= $(CHECKS_FINAL)/correlator.spef

# Kit and cut-stack platform
CHECKS_KIT ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
CHECKS_PLATFORM ?= $(CHECKS_PROJECT)/build/platform
CHECKS_LIB_DIR ?= $(CHECKS_PLATFORM)/asap7/lib/NLDM
CHECKS_MACRO_LIB ?= $(CHECKS_PLATFORM)/macros/fakeregfile_128x64.lib

# Limits
CHECKS_STRAP_LIMITS ?= M6=20 M7=25
CHECKS_SLVT_LIMIT ?= 35
CHECKS_LATENCY_SLOW ?= 350
CHECKS_LATENCY_FAST ?= 200

# Clock tree: "built" on the final layout, "none" on a placed database without SPEF
CHECKS_CLOCK_TREE ?= built
CHECKS_MODES ?= func=$(CHECKS_PROJECT)/constraints/func.sdc shift=$(CHECKS_PROJECT)/constraints/shift.sdc

.PHONY: checks check-top-layer check-strap-share check-vt-share check-clock-tree check-xstate checks-selftest

checks: check-top-layer check-strap-share check-vt-share check-clock-tree check-xstate

check-top-layer:
	$(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/top_layer.py --gds $(CHECKS_GDS) --def $(CHECKS_DEF) \
	  --lef $(CHECKS_KIT)/lef/asap7_tech_1x_201209.lef \
	  --lyt $(CHECKS_KIT)/KLayout/asap7.lyt --lyp $(CHECKS_KIT)/KLayout/asap7.lyp

check-strap-share:
	python3 $(CHECKS_SCRIPTS)/strap_share.py --def $(CHECKS_DEF) \
	  --lef $(CHECKS_PLATFORM)/asap7/lef/asap7_tech_1x_201209.lef $(addprefix --limit ,$(CHECKS_STRAP_LIMITS))

# A database needs OpenROAD's Python, a netlist only Python
check-vt-share:
	case "$(CHECKS_NETLIST)" in \
	  *.odb) openroad -python -exit -threads 1 $(CHECKS_SCRIPTS)/vt_share.py $(CHECKS_NETLIST) --limit $(CHECKS_SLVT_LIMIT) ;; \
	  *) python3 $(CHECKS_SCRIPTS)/vt_share.py $(CHECKS_NETLIST) --limit $(CHECKS_SLVT_LIMIT) ;; \
	esac

# Empty SPEF variables make the check estimate parasitics from placement
check-clock-tree:
	$(CHECKS_SCRIPTS)/clock_tree.sh --db $(CHECKS_ODB) --lib-dir $(CHECKS_LIB_DIR) --macro-lib $(CHECKS_MACRO_LIB) \
	  $(addprefix --mode ,$(CHECKS_MODES)) --wire-rc $(CHECKS_PLATFORM)/asap7/setRC.tcl \
	  $(if $(strip $(CHECKS_SPEF_SLOW)$(CHECKS_SPEF_FAST)),--spef-slow "$(CHECKS_SPEF_SLOW)" --spef-fast "$(CHECKS_SPEF_FAST)") \
	  --tree $(CHECKS_CLOCK_TREE) --limit-slow $(CHECKS_LATENCY_SLOW) --limit-fast $(CHECKS_LATENCY_FAST) \
	  --out $(CHECKS_BUILD)/clock_tree

check-xstate:
	$(CHECKS_SCRIPTS)/xstate.sh --root $(CHECKS_PROJECT) --netlist $(CHECKS_NETLIST) --lib-dir $(CHECKS_LIB_DIR) \
	  --out $(CHECKS_BUILD)/xstate

checks_comma := ,

# Run a check on its bad input: it must fail, and with the expected message
# $(1) case name, $(2) expected message (grep -E), $(3) command
define checks_expect_fail
	@echo "checks-selftest: $(1)"
	@log=$(CHECKS_BUILD)/selftest/$(1).log; \
	if ( $(3) ) > $$log 2>&1; then \
	  tail -5 $$log; echo "checks-selftest: FAIL $(1) passed on its bad input"; exit 1; \
	elif ! grep -Eq '$(2)' $$log; then \
	  tail -5 $$log; echo "checks-selftest: FAIL $(1) failed without '$(2)'"; exit 1; \
	else \
	  grep -E -m 2 '$(2)' $$log; echo "checks-selftest: $(1) fails as it should"; \
	fi
endef

checks-selftest:
	@rm -rf $(CHECKS_BUILD)/selftest
	@mkdir -p $(CHECKS_BUILD)/selftest/rtl_copy
	$(call checks_expect_fail,top_layer_def,FAIL DEF has .* on M8,\
	  $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/top_layer.py --def $(CHECKS_CASES)/m8_wire.def \
	  --lef $(CHECKS_KIT)/lef/asap7_tech_1x_201209.lef)
	$(call checks_expect_fail,top_layer_gds,FAIL GDS layer 80/0 \(M8\),\
	  $(CHECKS_PYTHON) $(CHECKS_CASES)/m8_shape_gds.py $(CHECKS_BUILD)/selftest/m8_shape.gds && \
	  $(CHECKS_PYTHON) $(CHECKS_SCRIPTS)/top_layer.py --gds $(CHECKS_BUILD)/selftest/m8_shape.gds \
	  --lyt $(CHECKS_KIT)/KLayout/asap7.lyt --lyp $(CHECKS_KIT)/KLayout/asap7.lyp)
	$(call checks_expect_fail,strap_share,FAIL M7: straps take,\
	  python3 $(CHECKS_SCRIPTS)/strap_share.py --def $(CHECKS_CASES)/wide_straps.def \
	  --lef $(CHECKS_PLATFORM)/asap7/lef/asap7_tech_1x_201209.lef $(addprefix --limit ,$(CHECKS_STRAP_LIMITS)))
	$(call checks_expect_fail,vt_share,FAIL SLVT is,\
	  python3 $(CHECKS_SCRIPTS)/vt_share.py $(CHECKS_CASES)/slvt_heavy.v --limit $(CHECKS_SLVT_LIMIT))
	$(call checks_expect_fail,clock_tree,insertion delay .* over the limit.*|over their slew limit,\
	  $(CHECKS_SCRIPTS)/clock_tree.sh --db $(CHECKS_ODB) --lib-dir $(CHECKS_LIB_DIR) --macro-lib $(CHECKS_MACRO_LIB) \
	  --mode tight=$(CHECKS_PROJECT)/constraints/func.sdc$(checks_comma)$(CHECKS_CASES)/clock_slew_tight.sdc \
	  --wire-rc $(CHECKS_PLATFORM)/asap7/setRC.tcl \
	  $(if $(strip $(CHECKS_SPEF_SLOW)$(CHECKS_SPEF_FAST)),--spef-slow "$(CHECKS_SPEF_SLOW)" --spef-fast "$(CHECKS_SPEF_FAST)") \
	  --tree $(CHECKS_CLOCK_TREE) --limit-slow 1 --limit-fast 1 --out $(CHECKS_BUILD)/selftest/clock_tree)
	$(call checks_expect_fail,xstate,FAIL export_tvalid was X or Z,\
	  cp -r $(CHECKS_PROJECT)/rtl $(CHECKS_BUILD)/selftest/rtl_copy/ && \
	  patch -s -p1 -d $(CHECKS_BUILD)/selftest/rtl_copy < $(CHECKS_CASES)/xstate_no_valid_reset.patch && \
	  $(CHECKS_SCRIPTS)/xstate.sh --root $(CHECKS_PROJECT) --rtl-root $(CHECKS_BUILD)/selftest/rtl_copy \
	  --out $(CHECKS_BUILD)/selftest/xstate)
	@echo "checks-selftest: every check fails on its bad input"
