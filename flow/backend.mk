# Stages after detailed placement: clock tree, hold in scan shift, global route, detailed route,
# final database and GDS, and the hand-off views of every level. Included by the
# Makefile, whose variables and stamps it shares.

# CPUS=8-11 pins every run of these stages to those cores.
CPUS ?=
PIN = $(if $(CPUS),taskset -c $(CPUS))
KLAYOUT ?= klayout

BACKEND_STAGES := cts hold_shift groute droute eco final
cts_FROM := detail.odb
hold_shift_FROM := cts.odb
groute_FROM := hold_shift.odb
droute_FROM := groute.odb
eco_FROM := droute.odb
final_FROM := eco.odb
cts_MODE := func
hold_shift_MODE := shift
groute_MODE := func
droute_MODE := func
eco_MODE := func
final_MODE := func
# The top balances its taps on a first global route between the shift stage and its global route
# (flow/kangaroo_srf/balance.tcl), and then the register port's test clock on that route
# (flow/kangaroo_srf/test_balance.tcl).
balance_FROM := hold_shift.odb
balance_MODE := func
test_balance_FROM := balance.odb
test_balance_MODE := shift
kangaroo_srf_groute_FROM := test_balance.odb
# A level's own input of a stage, if it has one, else the stage's
stage_from = $(or $($(1)_$(2)_FROM),$($(2)_FROM))

PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
GDS_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
GDS_CELLS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
srf_part_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
cs_switch_MACRO_LEFS =
kangaroo_srf_MACRO_LEFS = $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/views/$(part).lef) views/srf_pll.lef
kangaroo_srf_MACRO_GDS = $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/final.gds)

# The top's tree balances to the partitions' own insertion, read from their final reports.
kangaroo_srf_cts_INPUTS = $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/reports/final.rpt) \
	flow/kangaroo_srf/taps.tcl
# Its balance stage reads the same insertion.
kangaroo_srf_balance_INPUTS = $(kangaroo_srf_cts_INPUTS)
# The top's shift stage balances the register port's test clock first, and its test clock stage
# again on the global route.
kangaroo_srf_hold_shift_INPUTS = flow/kangaroo_srf/test_clock.tcl
kangaroo_srf_test_balance_INPUTS = flow/kangaroo_srf/test_clock.tcl
# The top's global route runs the shared stage on its own estimate (flow/kangaroo_srf/groute.tcl).
kangaroo_srf_groute_INPUTS = flow/groute.tcl

.PHONY: $(foreach level,$(LEVELS),$(level)-backend $(level)-gds $(level)-final-shift) \
	$(foreach level,$(LEVELS),$(level)-views)

# A level's own script for a stage, if it has one, else the shared one
stage_script = $(firstword $(wildcard flow/$(1)/$(2).tcl) flow/$(2).tcl)

# $(1) level, $(2) stage
define backend_stage_rules
$(BUILD)/$(1)/stamps/$(2): $(BUILD)/$(1)/$(call stage_from,$(1),$(2)) $$($(1)_$(2)_INPUTS) FORCE
	@flow/stamp.sh $$@ "$$(ASAP7_USE_VT)|$$($(2)_MODE)" $(BUILD)/$(1)/$(call stage_from,$(1),$(2)) flow/setup.tcl flow/off_blocks.tcl \
		flow/backend.tcl $(call stage_script,$(1),$(2)) constraints/$(1)_$$($(2)_MODE).sdc \
		$$($(1)_$(2)_INPUTS)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/stamps/$(2)
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "$(1) $(2)"
	$$(STAGE_ENV) MODE=$$($(2)_MODE) LEVEL=$(1) STAGE=$(2) INPUT=$(BUILD)/$(1)/$(call stage_from,$(1),$(2)) OUTPUT=$$@ \
		$(PIN) $(OPENROAD) -no_init -no_splash -exit -threads $$(THREADS) $(call stage_script,$(1),$(2)) \
		> $(BUILD)/$(1)/logs/$(2).log 2>&1 || { rm -f $$@; tail -40 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
	@cat $(BUILD)/$(1)/reports/$(2).rpt

$(1)-$(2): $(BUILD)/$(1)/$(2).odb
endef

# $(1) level
define backend_rules
$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef: $(BUILD)/$(1)/final.odb ;

# Scan shift timing of the final layout, from its parasitics
$(BUILD)/$(1)/reports/final_shift.rpt: $(BUILD)/$(1)/final.spef flow/timing.tcl
	$$(STAGE_ENV) MODE=shift LEVEL=$(1) STAGE=final_shift INPUT=$(BUILD)/$(1)/final.odb \
		SPEF=$(BUILD)/$(1)/final.spef $(PIN) $(OPENROAD) -no_init -no_splash -exit -threads $$(THREADS) \
		flow/timing.tcl > $(BUILD)/$(1)/logs/final_shift.log 2>&1 \
		|| { rm -f $$@; tail -40 $(BUILD)/$(1)/logs/final_shift.log; exit 1; }
	@cat $$@

# GDS: the platform's KLayout merge of the DEF with the cells' and the partitions' GDS. The
# fakeram and the PLL have no GDS, so their cells stay empty (GDS_ALLOW_EMPTY) and sign-off takes
# them as black boxes.
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def $$($(1)_MACRO_GDS)
	@mkdir -p $(BUILD)/$(1)/gds
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(BUILD)/$(1)/gds/klayout.lyt --lef-files $(GDS_LEFS) $$($(1)_MACRO_LEFS) \
		--reference-dir $(BUILD)/$(1)
	GDS_ALLOW_EMPTY='fakeram.*|srf_pll' $(PIN) $(KLAYOUT) -zz -rd design_name=$(1) \
		-rd in_def=$(BUILD)/$(1)/final.def -rd in_files="$(GDS_CELLS) $$($(1)_MACRO_GDS)" -rd seal_file="" -rd out_file=$$@ \
		-rd tech_file=$(BUILD)/$(1)/gds/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
		> $(BUILD)/$(1)/logs/gds.log 2>&1 || { rm -f $$@; tail -40 $(BUILD)/$(1)/logs/gds.log; exit 1; }

$(1)-gds: $(BUILD)/$(1)/final.gds
$(1)-final-shift: $(BUILD)/$(1)/reports/final_shift.rpt
$(BUILD)/$(1)/reports/final.rpt: $(BUILD)/$(1)/final.odb ;
endef

# Hand-off views of every level, from its final database
# The kit has one set of extraction rules, so one SPEF serves every corner.
VIEW_MODES := func shift
VIEW_CORNER_CODE_slow := SS
VIEW_CORNER_CODE_typical := TT
VIEW_CORNER_CODE_fast := FF

# The top's timing views read its partitions' views and the PLL's at the same corner, and the
# run-time copies of the kit's sequential cells (flow/setup.tcl).
# $(1) level, $(2) corner
view_libs = $(if $(filter kangaroo_srf,$(1)),$(foreach part,$(PARTITIONS),$(BUILD)/$(part)/views/$(part)_$(2).lib) \
	$(PLL_VIEWS) $(foreach vt,$(subst VT,,$(ASAP7_USE_VT)),\
	$(BUILD)/checks/liberty/asap7sc7p5t_SEQ_$(vt)VT_$(VIEW_CORNER_CODE_$(2))_nldm_220123.lib))

# $(1) level, $(2) corner
define view_lib_rule
$(BUILD)/$(1)/views/$(1)_$(2).lib: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef flow/views.tcl \
		constraints/$(1)_func.sdc $(call view_libs,$(1),$(2))
	@mkdir -p $$(@D) $(BUILD)/$(1)/logs
	$$(STAGE_ENV) LEVEL=$(1) STAGE=views VIEW=lib CORNERS=$(2) INPUT=$$< SPEF=$(BUILD)/$(1)/final.spef \
		OUTPUT=$$@ $(PIN) $(OPENROAD) -no_init -no_splash -exit -threads $$(THREADS) flow/views.tcl \
		> $(BUILD)/$(1)/logs/views_$(2).log 2>&1 || { rm -f $$@; tail -40 $(BUILD)/$(1)/logs/views_$(2).log; exit 1; }
endef

# Constraints of one mode
# $(1) level, $(2) mode
define view_sdc_rule
$(BUILD)/$(1)/views/$(1)_$(2).sdc: $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef flow/views.tcl \
		constraints/$(1)_$(2).sdc $(call view_libs,$(1),slow) $(call view_libs,$(1),fast)
	@mkdir -p $$(@D) $(BUILD)/$(1)/logs
	$$(STAGE_ENV) LEVEL=$(1) STAGE=views VIEW=sdc MODE=$(2) INPUT=$$< SPEF=$(BUILD)/$(1)/final.spef \
		OUTPUT=$$@ $(PIN) $(OPENROAD) -no_init -no_splash -exit -threads $$(THREADS) flow/views.tcl \
		> $(BUILD)/$(1)/logs/views_$(2)_sdc.log 2>&1 || { rm -f $$@; tail -40 $(BUILD)/$(1)/logs/views_$(2)_sdc.log; exit 1; }
endef

# $(1) level
define view_rules
# The session loads the slow and fast corners, whatever view it writes.
$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/final.odb flow/views.tcl flow/block_lef.tcl \
		$(call view_libs,$(1),slow) $(call view_libs,$(1),fast)
	@mkdir -p $$(@D) $(BUILD)/$(1)/logs
	$$(STAGE_ENV) LEVEL=$(1) STAGE=views VIEW=lef INPUT=$$< OUTPUT=$$@ \
		$(PIN) $(OPENROAD) -no_init -no_splash -exit -threads $$(THREADS) flow/views.tcl \
		> $(BUILD)/$(1)/logs/views_lef.log 2>&1 || { rm -f $$@; tail -40 $(BUILD)/$(1)/logs/views_lef.log; exit 1; }

$(BUILD)/$(1)/views/$(1).v: $(BUILD)/$(1)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(BUILD)/$(1)/views/$(1).spef: $(BUILD)/$(1)/final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(BUILD)/$(1)/views/$(1).gds: $(BUILD)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(1)_VIEWS = $(addprefix $(BUILD)/$(1)/views/$(1),.gds .lef $(foreach corner,$(VIEW_CORNERS),_$(corner).lib) .v .spef \
	$(foreach mode,$(VIEW_MODES),_$(mode).sdc))
$(1)-views: $$($(1)_VIEWS)
$(1)-backend: $(1)-gds $(1)-views $(1)-final-shift
endef

$(foreach level,$(LEVELS),$(foreach stage,$(BACKEND_STAGES),$(eval $(call backend_stage_rules,$(level),$(stage)))))
$(eval $(call backend_stage_rules,kangaroo_srf,balance))
$(eval $(call backend_stage_rules,kangaroo_srf,test_balance))
$(foreach level,$(LEVELS),$(eval $(call backend_rules,$(level))))
$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))
$(foreach level,$(LEVELS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_lib_rule,$(level),$(corner)))))
$(foreach level,$(LEVELS),$(foreach mode,$(VIEW_MODES),$(eval $(call view_sdc_rule,$(level),$(mode)))))

.PHONY: views
views: $(foreach level,$(LEVELS),$(level)-views)
