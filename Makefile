# Kangaroo-SRF implementation flow
#
# Synthesis runs in ORFS, every later stage is a script of our own in flow/, and each stage
# writes one database. A stage reruns when the content of its inputs or its settings change:
# build/LEVEL/stamps/STAGE holds their hashes and is rewritten only when they differ.

FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
PYTHON ?= python3
RTL ?= rtl
THREADS ?= 4
# The top's stages run at 8 threads: its detailed route takes about 85 minutes at 8 and up to
# 36 GB. A run repeats exactly only at the same count, so both counts stay fixed. The setting
# is private, so the partitions that the top's stages wait for keep theirs.
TOP_THREADS ?= 8
BUILD ?= build
MODE ?= func
$(BUILD)/kangaroo_srf/%: private override THREADS = $(TOP_THREADS)

PARTITIONS := srf_part cs_switch
LEVELS := $(PARTITIONS) kangaroo_srf

# Synthesis
# The platform sets DONT_USE_CELLS outright, so the full list goes on the command line.
# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped for SDFH after floorplan.
ASAP7_USE_VT ?= LVT RVT SLVT
SYNTH_ARGS ?= -noabc
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SYNTH_SETTINGS = $(ASAP7_USE_VT)|$(SYNTH_ARGS)|$(DONT_USE_CELLS)

# Registers marked keep in the top are copies placed apart, each beside the pins it feeds. Its
# synthesis fails when the netlist holds fewer flops of any of them than the RTL.
COPIES_LEVELS := kangaroo_srf

# Stages after synthesis, in order
STAGES := floorplan power scan place stitch repair detail
floorplan_FROM := synth.v
power_FROM := floorplan.odb
scan_FROM := power.odb
place_FROM := scan.odb
stitch_FROM := place.odb
repair_FROM := stitch.odb
detail_FROM := repair.odb

# The top is built on the partitions' hand-off views, written from their final layouts, and the
# PLL's views.
PLL_VIEWS = views/srf_pll.lef $(wildcard views/srf_pll_*.lib)
VIEW_CORNERS := slow typical fast
TOP_SEQUENTIAL_LIBS = $(foreach vt,L R SL,$(foreach code,SS FF,\
	$(BUILD)/checks/liberty/asap7sc7p5t_SEQ_$(vt)VT_$(code)_nldm_220123.lib))
PARTITION_VIEWS = $(foreach part,$(PARTITIONS),$(BUILD)/$(part)/views/$(part).lef \
	$(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(part)/views/$(part)_$(corner).lib))

STAGE_SETTINGS = $(ASAP7_USE_VT)|$(MODE)
STAGE_ENV = FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) MODE=$(MODE) ASAP7_USE_VT="$(ASAP7_USE_VT)" \
	BUILD=$(BUILD) TMPDIR=/tmp

.PHONY: all help clean FORCE $(LEVELS) $(foreach level,$(LEVELS),$(level)-synth $(level)-clean) ci

all: $(LEVELS)

help:
	@echo "make LEVEL-STAGE   LEVEL: $(LEVELS)"
	@echo "                   STAGE: synth $(STAGES) $(BACKEND_STAGES) fp-route check image"
	@echo "make top-image     picture of the routed top, TOP_IMAGE_MODE=layout or density"
	@echo "make LEVEL         every stage of LEVEL through detailed placement"
	@echo "make views         hand-off views of every level in BUILD/LEVEL/views"
	@echo "make signoff       every level through sign-off, with the project's own checks"
	@echo "make signoff-LEVEL one level through sign-off, SIGNOFF_FLAGS=--record renews runs/signoff.csv"
	@echo "make pd-checks     the project's own checks on the routed levels"
	@echo "make ci            srf_part through detailed placement and its checks"
	@echo "THREADS=$(THREADS) (partitions) TOP_THREADS=$(TOP_THREADS) (top) ASAP7_USE_VT='$(ASAP7_USE_VT)'"
	@echo "SYNTH_ARGS='$(SYNTH_ARGS)' MODE=$(MODE)"

FORCE:

# $(1) level
define level_rules
$(1)_RTL = $$(shell $(PYTHON) flow/rtl_files.py $(1) --rtl $(RTL) 2>/dev/null)
$(1)_ORFS = $(abspath $(BUILD)/$(1)/orfs)

$(BUILD)/$(1)/stamps/synth: FORCE
	$$(if $$($(1)_RTL),,$$(error no RTL for $(1) in rtl/))
	@flow/stamp.sh $$@ "$$(SYNTH_SETTINGS)" $$($(1)_RTL) flow/synth.mk flow/$(1)/config.mk \
		constraints/$(1)_func.sdc

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/stamps/synth
	rm -rf $$($(1)_ORFS) && mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk \
		WORK_HOME=$$($(1)_ORFS) NUM_CORES=$$(THREADS) VERILOG_FILES="$$($(1)_RTL)" \
		ASAP7_USE_VT="$(ASAP7_USE_VT)" SYNTH_ARGS="$(SYNTH_ARGS)" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
		$$($(1)_ORFS)/results/asap7/$(1)/base/1_2_yosys.v > $(BUILD)/$(1)/logs/synth.log 2>&1 \
		|| { tail -40 $(BUILD)/$(1)/logs/synth.log; exit 1; }
	cp $$($(1)_ORFS)/results/asap7/$(1)/base/1_2_yosys.v $$@
	$(PYTHON) flow/strip_block_parameters.py $$@
	flow/synth_report.sh $$($(1)_ORFS)/reports/asap7/$(1)/base/synth_stat.txt > $(BUILD)/$(1)/reports/synth.rpt
	@cat $(BUILD)/$(1)/reports/synth.rpt
	$$(if $$(filter $(1),$(COPIES_LEVELS)),$(PYTHON) scripts/check_copies.py $(1) \
		$$($(1)_ORFS)/results/asap7/$(1)/base/1_1_yosys_canonicalize.rtlil $$@ > $(BUILD)/$(1)/reports/copies.rpt \
		|| { cat $(BUILD)/$(1)/reports/copies.rpt; rm -f $$@; exit 1; }; tail -1 $(BUILD)/$(1)/reports/copies.rpt)

$(1)-synth: $(BUILD)/$(1)/synth.v
$(1): $(BUILD)/$(1)/detail.odb
$(1)-clean:
	rm -rf $(BUILD)/$(1)
endef

# $(1) level, $(2) stage, $(3) script, $(4) other inputs
define stage_rules
$(BUILD)/$(1)/stamps/$(2): $(BUILD)/$(1)/$$($(2)_FROM) $(4) FORCE
	@flow/stamp.sh $$@ "$$(STAGE_SETTINGS)" $(BUILD)/$(1)/$$($(2)_FROM) flow/setup.tcl flow/off_blocks.tcl $(3) \
		constraints/$(1)_$(MODE).sdc $(4)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/stamps/$(2)
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "$(1) $(2)"
	$$(STAGE_ENV) LEVEL=$(1) STAGE=$(2) INPUT=$(BUILD)/$(1)/$$($(2)_FROM) OUTPUT=$$@ \
		$(OPENROAD) -no_init -no_splash -exit -threads $$(THREADS) $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
		|| { rm -f $$@; tail -40 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
	@cat $(BUILD)/$(1)/reports/$(2).rpt

$(1)-$(2): $(BUILD)/$(1)/$(2).odb
endef

# $(1) level, $(2) check, $(3) database, $(4) script
define check_rules
$(BUILD)/$(1)/reports/$(2).rpt: $(BUILD)/$(1)/stamps/$(2)
	@mkdir -p $(BUILD)/$(1)/logs
	$$(STAGE_ENV) LEVEL=$(1) STAGE=$(2) INPUT=$(BUILD)/$(1)/$(3) \
		$(OPENROAD) -no_init -no_splash -exit -threads $$(THREADS) $(4) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
		|| { rm -f $$@; tail -40 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
	@cat $$@

$(BUILD)/$(1)/stamps/$(2): $(BUILD)/$(1)/$(3) FORCE
	@flow/stamp.sh $$@ "$$(STAGE_SETTINGS)" $(BUILD)/$(1)/$(3) flow/setup.tcl flow/off_blocks.tcl $(4) \
		constraints/$(1)_$(MODE).sdc

$(1)-$(2): $(BUILD)/$(1)/reports/$(2).rpt
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

$(eval $(call stage_rules,srf_part,floorplan,flow/srf_part/floorplan.tcl,flow/pins.tcl flow/outline.tcl))
$(eval $(call stage_rules,cs_switch,floorplan,flow/cs_switch/floorplan.tcl,flow/pins.tcl flow/outline.tcl \
	$(BUILD)/srf_part/height.tcl))

# The switch is as tall as srf_part, whose floorplan writes its height.
$(BUILD)/srf_part/height.tcl: $(BUILD)/srf_part/floorplan.odb ;
$(eval $(call stage_rules,kangaroo_srf,floorplan,flow/kangaroo_srf/floorplan.tcl,flow/pins.tcl flow/outline.tcl $(PARTITION_VIEWS) $(PLL_VIEWS) \
	$(TOP_SEQUENTIAL_LIBS)))
$(foreach part,$(PARTITIONS),$(eval $(call stage_rules,$(part),power,flow/power_partition.tcl,)))
$(eval $(call stage_rules,kangaroo_srf,power,flow/kangaroo_srf/power.tcl,))
$(foreach level,$(LEVELS),$(foreach stage,scan repair detail,\
	$(eval $(call stage_rules,$(level),$(stage),flow/$(stage).tcl,))))
$(foreach part,$(PARTITIONS),$(eval $(call stage_rules,$(part),place,flow/place.tcl,)))
$(eval $(call stage_rules,kangaroo_srf,place,flow/kangaroo_srf/place.tcl,))
$(foreach part,$(PARTITIONS),$(eval $(call stage_rules,$(part),stitch,flow/stitch.tcl,flow/fanout.tcl)))
$(eval $(call stage_rules,kangaroo_srf,stitch,flow/kangaroo_srf/stitch.tcl,flow/fanout.tcl))

# Checks at floorplan: a global route of the bare floorplan, and the top's clock trunk
$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level),fp-route,power.odb,flow/floorplan_route.tcl)))
$(eval $(call check_rules,kangaroo_srf,trunk,power.odb,flow/kangaroo_srf/trunk.tcl))

# Constraints, macros and supplies on the globally placed database
$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level),check,detail.odb,flow/check.tcl)))


# Pictures of the placed levels, from an offscreen GUI session
IMAGE_WIDTH ?= 800
$(foreach level,$(LEVELS),$(eval $(level)-image: $(BUILD)/$(level).png))
$(BUILD)/%.png: $(BUILD)/%/detail.odb flow/image.tcl
	INPUT=$< OUTPUT=$@ WIDTH=$(IMAGE_WIDTH) IMAGE_MODE=density QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui -no_splash \
		flow/image.tcl > $(BUILD)/$*/logs/image.log 2>&1 || { tail -20 $(BUILD)/$*/logs/image.log; exit 1; }
	@test -s $@

# Pictures of the routed top, from the final databases as they stand: layout (SRAMs, the
# partitions' cells, the top's own cells, the PLL and its ring, each in its own colour) for the
# README, or density for a run record
TOP_IMAGE_MODE ?= layout
TOP_IMAGE_WIDTH ?= 900
TOP_IMAGE ?= $(BUILD)/kangaroo_srf_$(TOP_IMAGE_MODE).png
.PHONY: top-image
top-image:
	INPUT=$(BUILD)/kangaroo_srf/final.odb OUTPUT=$(TOP_IMAGE) WIDTH=$(TOP_IMAGE_WIDTH) IMAGE_MODE=$(TOP_IMAGE_MODE) \
		IMAGE_BLOCKS="$(foreach part,$(PARTITIONS),$(BUILD)/$(part)/final.odb)" QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -gui -no_splash flow/image.tcl > $(basename $(TOP_IMAGE)).log 2>&1 \
		|| { tail -20 $(basename $(TOP_IMAGE)).log; exit 1; }
	@tail -1 $(basename $(TOP_IMAGE)).log
	@test -s $(TOP_IMAGE)

ci: srf_part-check

clean:
	rm -rf $(foreach level,$(LEVELS),$(BUILD)/$(level))
include flow/backend.mk

# Sign-off
# Every level is built to GDS and judged by the sign-off command, each into a folder of its own,
# since a run empties its folder. The project's own checks follow. A failure of one level stops
# nothing else: make -k runs the rest and the exit status keeps the failure.
# SIGNOFF_FLAGS=--record renews the figures in runs/signoff.csv, which is then committed.
SIGNOFF ?= signoff
SIGNOFF_FLAGS ?=
.PHONY: signoff $(foreach level,$(LEVELS),signoff-$(level))
signoff: $(foreach level,$(LEVELS),signoff-$(level)) own-checks

# The project's own checks of what the sign-off command doesn't measure: floorplan and scan
# targets, scan shift and four-state simulation, flat timing, the clock tree, the SLVT share, the
# PLL's keep-out and load and the drop on VDDPLL, which reads the top's sign-off drop map.
include flow/signoff_sim.mk flow/signoff_checks.mk
.PHONY: own-checks $(foreach level,$(LEVELS),floorplan-$(level))
own-checks: $(foreach level,$(LEVELS),floorplan-$(level)) sim-checks pd-checks
vddpll-drop: signoff-kangaroo_srf
# The checks of the routed levels wait for their layouts, so that make -j signoff orders them.
ROUTED_FILES = $(foreach level,$(LEVELS),$(addprefix $(BUILD)/$(level)/final,.odb .v .spef))
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner))) \
	$(foreach corner,slow fast,clock-tree-$(corner)) $(foreach level,$(SLVT_LEVELS),slvt-$(level)) \
	pll-keepout: $(ROUTED_FILES)
crossing-names: $(BUILD)/kangaroo_srf/synth.v
# The utilization targets hold at placement, so the routed database goes with its placed one.
$(foreach level,$(LEVELS),$(eval floorplan-$(level): $(BUILD)/$(level)/final.odb $(BUILD)/$(level)/detail.odb ; \
	PLACED=$(BUILD)/$(level)/detail.odb scripts/check_floorplan.sh $(level) $(BUILD)/$(level)/final.odb))

# $(1) level
define signoff_rules
signoff-$(1): $(1)-backend
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run signoff/$(1).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(1) > $(BUILD)/signoff/$(1).log 2>&1; \
		status=$$$$?; tail -1 $(BUILD)/signoff/$(1).log; exit $$$$status
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_rules,$(level))))

