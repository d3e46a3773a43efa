# Project checks of the targets that sign-off does not measure: flat timing with the PLL
# configuration, clock insertion and skew with the phase of the forwarded clock, SLVT share, PLL
# keep-out and load, and the drop on VDDPLL, with the partitions' port budgets beside them. Each
# target reads what the flow has already built and fails when an input is missing. Reports go to
# $(CHECKS).

FLOW_HOME ?= /opt/orfs/flow
BUILD ?= build
PYTHON ?= python3
OPENROAD ?= openroad
STA ?= sta
THREADS ?= 4
ASAP7_USE_VT ?= LVT RVT SLVT
CHECKS ?= $(BUILD)/checks
CHECK_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: pd-checks pd-check-cases flat-timing port-budgets clock-tree slvt pll-keepout pll-load vddpll-drop \
	crossing-names

pd-checks: flat-timing clock-tree slvt pll-keepout pll-load vddpll-drop crossing-names

# $(1) command, $(2) report: the command's output goes to the report and the console, and its
# status is the recipe's.
define check_session
@mkdir -p $(CHECKS)
$(1) > $(2) 2>&1; status=$$?; cat $(2); exit $$status
endef

# Liberty by corner
# Kit cells of every threshold in use, then the macros, whose typical views stand in at every corner.
CHECK_CORNER_CODE_slow := SS
CHECK_CORNER_CODE_fast := FF
FLAT_MACRO_LIBS_slow ?= $(CHECK_LIB_DIR)/fakeram_256x128.lib views/srf_pll_ss.lib
FLAT_MACRO_LIBS_fast ?= $(CHECK_LIB_DIR)/fakeram_256x128.lib views/srf_pll_ff.lib
FLAT_TYPICAL_CELLS ?= fakeram_256x128

# $(1) corner
sequential_libs = $(foreach vt,$(subst VT,,$(ASAP7_USE_VT)),\
	$(CHECKS)/liberty/asap7sc7p5t_SEQ_$(vt)VT_$(CHECK_CORNER_CODE_$(1))_nldm_220123.lib)
corner_libs = $(foreach vt,$(subst VT,,$(ASAP7_USE_VT)),$(foreach family,AO_$(vt)VT_$(CHECK_CORNER_CODE_$(1))_nldm_211120.lib.gz \
	INVBUF_$(vt)VT_$(CHECK_CORNER_CODE_$(1))_nldm_220122.lib.gz OA_$(vt)VT_$(CHECK_CORNER_CODE_$(1))_nldm_211120.lib.gz \
	SIMPLE_$(vt)VT_$(CHECK_CORNER_CODE_$(1))_nldm_211120.lib.gz,$(CHECK_LIB_DIR)/asap7sc7p5t_$(family))) \
	$(call sequential_libs,$(1)) $(FLAT_MACRO_LIBS_$(1))

# Run-time copies of the kit's sequential cells
# OpenSTA passes no rising edge through an ICG whose SE is held at 1 (test_mode in shift), because
# the condition of its falling-only arc then disables the default arc, and every register behind
# the gate goes untimed. The copies leave that condition out, as sign-off's own copies do.
$(CHECKS)/liberty/%.lib: $(CHECK_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d;}' $< > $@.tmp
	@if grep -q 'cell (ICG' $< && cmp -s $< $@.tmp; then echo "FAIL no ICG arc condition found in $<"; exit 1; fi
	mv $@.tmp $@

# Flat design
# Every copy of a partition takes its level's netlist and parasitics.
FLAT_TOP ?= kangaroo_srf
FLAT_NETLISTS ?= $(BUILD)/kangaroo_srf/final.v $(BUILD)/srf_part/final.v $(BUILD)/cs_switch/final.v
FLAT_PARASITICS ?= $(BUILD)/kangaroo_srf/final.spef \
	$(foreach copy,u_srf0 u_srf1 u_srf2 u_srf3,$(copy)=$(BUILD)/srf_part/final.spef) \
	u_switch=$(BUILD)/cs_switch/final.spef
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_SDC_func ?= constraints/kangaroo_srf_func.sdc
FLAT_SDC_shift ?= constraints/kangaroo_srf_shift.sdc
CLOCK_ROOT ?= u_pll/clk_out
CLOCK_MODE ?= func
FLAT_PLL_CONFIG ?= u_pll/cfg[*]
CLOCK_FORWARDED ?= core_clk_out
CLOCK_PORTS ?= cl* seq_* mem_*

# $(1) script, $(2) mode, $(3) corner, $(4) report
# The kit's Liberty warns about its own tables; those lines are left out of the report.
flat_session = @mkdir -p $(CHECKS); \
	FLAT_TOP=$(FLAT_TOP) FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_PARASITICS="$(FLAT_PARASITICS)" \
	FLAT_SDC=$(FLAT_SDC_$(2)) FLAT_LIBS="$(strip $(call corner_libs,$(3)))" \
	FLAT_TYPICAL_CELLS="$(FLAT_TYPICAL_CELLS)" MODE=$(2) CORNER=$(3) CLOCK_ROOT=$(CLOCK_ROOT) \
	FLAT_UNTIMED=$(4).untimed FLAT_PLL_CONFIG='$(FLAT_PLL_CONFIG)' CLOCK_FORWARDED='$(CLOCK_FORWARDED)' \
	CLOCK_PORTS='$(CLOCK_PORTS)' \
	$(STA) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(4).log 2>&1; \
	status=$$?; grep -v '^Warning 1212:' $(4).log > $(4); cat $(4); exit $$status

# Setup and hold in every mode at both corners
# An endpoint or register fails only where no session times it.
FLAT_UNTIMED_LISTS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	$(CHECKS)/flat_timing_$(mode)_$(corner).rpt.untimed))
flat-timing:
	@for list in $(FLAT_UNTIMED_LISTS); do \
		[ -f $$list ] || { echo "FAIL missing input $$list"; exit 1; }; done; \
	sort $(FLAT_UNTIMED_LISTS) | uniq -c | awk '$$1 == $(words $(FLAT_UNTIMED_LISTS)) { print $$2, $$3 }' \
		> $(CHECKS)/flat_timing_untimed.rpt; \
	count=$$(wc -l < $(CHECKS)/flat_timing_untimed.rpt); \
	if [ $$count -gt 0 ]; then \
		echo "FAIL $$count endpoints and register clock pins are untimed in every mode:"; \
		head -20 $(CHECKS)/flat_timing_untimed.rpt; exit 1; fi; \
	echo "FLAT TIMING PASS $(FLAT_TOP): modes $(FLAT_MODES) at corners $(FLAT_CORNERS)"

# $(1) mode, $(2) corner
define flat_timing_rule
.PHONY: flat-timing-$(1)-$(2)
flat-timing: flat-timing-$(1)-$(2)
flat-timing-$(1)-$(2): $$(call sequential_libs,$(2))
	$$(call flat_session,scripts/flat_timing.tcl,$(1),$(2),$$(CHECKS)/flat_timing_$(1)_$(2).rpt)
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_timing_rule,$(mode),$(corner)))))

# Partition port budgets against flat timing
# Each copy's budgets are read from its partition's SDC of the same mode and measured at its pins
# in the flat design. The SRAMs' clock pins stay out of the mean clock arrival, as in the
# partition's own SDC. The budgets are the team's and no target of the specification, so this
# table for the integration notes is not part of pd-checks.
BUDGET_COPIES ?= u_srf0=srf_part u_srf1=srf_part u_srf2=srf_part u_srf3=srf_part u_switch=cs_switch
BUDGET_MODES ?= $(FLAT_MODES)
BUDGET_CORNERS ?= $(FLAT_CORNERS)
BUDGET_SDC_DIR ?= constraints
BUDGET_MACROS ?= fakeram_256x128

# $(1) mode, $(2) corner
define port_budget_rule
.PHONY: port-budgets-$(1)-$(2)
port-budgets: port-budgets-$(1)-$(2)
port-budgets-$(1)-$(2): export BUDGET_BLOCKS = $$(foreach copy,$$(BUDGET_COPIES),$$(firstword $$(subst =, ,$$(copy)))=$$(BUDGET_SDC_DIR)/$$(lastword $$(subst =, ,$$(copy)))_$(1).sdc)
port-budgets-$(1)-$(2): export BUDGET_MACROS := $$(BUDGET_MACROS)
port-budgets-$(1)-$(2): $$(call sequential_libs,$(2))
	$$(call flat_session,scripts/port_budgets.tcl,$(1),$(2),$$(CHECKS)/port_budgets_$(1)_$(2).rpt)
endef
$(foreach mode,$(BUDGET_MODES),$(foreach corner,$(BUDGET_CORNERS),$(eval $(call port_budget_rule,$(mode),$(corner)))))

# Clock insertion from the PLL pin and skew over every register, in func mode; these limits are
# judged at the slow corner, and the fast one is reported for information. The phase of the
# forwarded clock to the port registers is judged at both.
# $(1) corner
define clock_tree_rule
.PHONY: clock-tree-$(1)
clock-tree: clock-tree-$(1)
clock-tree-$(1): $$(call sequential_libs,$(1))
	$$(call flat_session,scripts/clock_tree.tcl,$$(CLOCK_MODE),$(1),$$(CHECKS)/clock_tree_$(1).rpt)
endef
$(foreach corner,slow fast,$(eval $(call clock_tree_rule,$(corner))))

# SLVT share of each level's standard cells
SLVT_LEVELS ?= srf_part cs_switch kangaroo_srf
SLVT_DB_srf_part ?= $(BUILD)/srf_part/final.odb
SLVT_DB_cs_switch ?= $(BUILD)/cs_switch/final.odb
SLVT_DB_kangaroo_srf ?= $(BUILD)/kangaroo_srf/final.odb

# $(1) level
define slvt_rule
.PHONY: slvt-$(1)
slvt: slvt-$(1)
slvt-$(1):
	$$(call check_session,LEVEL=$(1) DB=$$(SLVT_DB_$(1)) $$(OPENROAD) -no_init -no_splash \
		-threads $$(THREADS) -exit scripts/check_slvt.tcl,$$(CHECKS)/slvt_$(1).rpt)
endef
$(foreach level,$(SLVT_LEVELS),$(eval $(call slvt_rule,$(level))))

# PLL keep-out on the routed top
PLL_DB ?= $(BUILD)/kangaroo_srf/final.odb
PLL_INSTANCE ?= u_pll
pll-keepout:
	$(call check_session,DB=$(PLL_DB) PLL_INSTANCE=$(PLL_INSTANCE) $(OPENROAD) -no_init -no_splash \
		-threads $(THREADS) -exit scripts/check_pll.tcl,$(CHECKS)/pll_keepout.rpt)

# PLL output load
# Sign-off's electrical check holds u_pll/clk_out to the max_capacitance of the PLL views that
# its configuration names, so this target holds those views to the 12 fF of the specification.
PLL_SIGNOFF_CONFIG ?= signoff/kangaroo_srf.toml
pll-load:
	$(call check_session,$(PYTHON) scripts/check_pll.py $(PLL_SIGNOFF_CONFIG),$(CHECKS)/pll_load.rpt)

# Static drop on VDDPLL from the top's sign-off drop map
VDDPLL_MAP ?= $(BUILD)/signoff/kangaroo_srf/ir
vddpll-drop:
	$(call check_session,$(PYTHON) scripts/check_vddpll.py $(VDDPLL_MAP) --instance $(PLL_INSTANCE),$(CHECKS)/vddpll_drop.rpt)

# The top's crossing entries name no generated register, and each name matches its netlist
CROSSING_NETLIST ?= $(BUILD)/kangaroo_srf/synth.v
CROSSING_CONFIGS ?= signoff/kangaroo_srf.toml signoff/kangaroo_srf_early.toml
crossing-names:
	$(call check_session,$(PYTHON) scripts/check_crossing_names.py $(CROSSING_NETLIST) $(CROSSING_CONFIGS),$(CHECKS)/crossing_names.rpt)

# Good and bad inputs of every check
pd-check-cases:
	@status=0; for check in flat_timing port_budgets clock_tree slvt pll vddpll copies crossing_names; do \
		sh tests/cases/$$check/run.sh || status=1; done; exit $$status
