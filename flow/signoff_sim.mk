# Scan shift and four-state simulations in Icarus, and the bench with its internal probes in Verilator
# Each target prints one line a check and fails when a check fails or cannot run. Logs and
# benches go to $(SIM_CHECKS), and each target's lines to a report there.

BUILD ?= build
PYTHON ?= python3
SIM_CHECKS ?= $(BUILD)/sim_checks
SIM_LEVELS := srf_part cs_switch kangaroo_srf
SIM_BLOCKS := srf_part cs_switch

# Routed netlist and stitch report of each level; the top also reads its blocks' netlists.
$(foreach level,$(SIM_LEVELS),$(eval SCAN_SHIFT_NETLIST_$(level) ?= $(BUILD)/$(level)/final.v))
$(foreach level,$(SIM_LEVELS),$(eval SCAN_SHIFT_STITCH_$(level) ?= $(BUILD)/$(level)/reports/stitch.rpt))
SCAN_SHIFT_BLOCKS_kangaroo_srf = $(foreach block,$(SIM_BLOCKS),$(SCAN_SHIFT_NETLIST_$(block)))
SCAN_SHIFT_ARGS_kangaroo_srf = $(foreach block,$(SIM_BLOCKS),--block $(block)=$(SCAN_SHIFT_NETLIST_$(block)))

.PHONY: sim-checks sim-check-cases scan-shift four-state bench-probes mem-port-equiv stream-depth \
	scan-shift-cases four-state-cases bench-probes-cases mem-port-equiv-cases stream-depth-cases \
	$(foreach level,$(SIM_LEVELS),scan-shift-$(level))

sim-checks: scan-shift four-state bench-probes mem-port-equiv stream-depth
sim-check-cases: scan-shift-cases four-state-cases bench-probes-cases mem-port-equiv-cases \
	stream-depth-cases
scan-shift: $(foreach level,$(SIM_LEVELS),scan-shift-$(level))

# $(1) command, $(2) report: the lines go to the report and the console, and the command's
# status is the recipe's.
define sim_session
@mkdir -p $(SIM_CHECKS)
$(1) > $(2) 2>&1; status=$$?; cat $(2); exit $$status
endef

# $(1) level
define scan_shift_rules
scan-shift-$(1): $$(SCAN_SHIFT_NETLIST_$(1)) $$(SCAN_SHIFT_BLOCKS_$(1))
	$$(call sim_session,$$(PYTHON) scripts/scan_shift.py $(1) $$(SCAN_SHIFT_NETLIST_$(1)) \
		--stitch-report $$(SCAN_SHIFT_STITCH_$(1)) $$(SCAN_SHIFT_ARGS_$(1)) --work $$(SIM_CHECKS)/scan_shift,\
		$$(SIM_CHECKS)/scan_shift_$(1).rpt)
endef
$(foreach level,$(SIM_LEVELS),$(eval $(call scan_shift_rules,$(level))))

four-state:
	$(call sim_session,$(PYTHON) scripts/four_state.py --work $(SIM_CHECKS)/four_state,$(SIM_CHECKS)/four_state.rpt)

bench-probes:
	$(call sim_session,scripts/bench_probes.sh --work $(SIM_CHECKS)/bench_probes,$(SIM_CHECKS)/bench_probes.rpt)

# The store beat control against its RTL before its cone was rebuilt on registered flags
mem-port-equiv:
	$(call sim_session,scripts/mem_port_equiv.sh --work $(SIM_CHECKS)/mem_port_equiv,$(SIM_CHECKS)/mem_port_equiv.rpt)

# srf_part elaborates only at the stream depth of 3
stream-depth:
	$(call sim_session,scripts/check_stream_depth.sh --work $(SIM_CHECKS)/stream_depth,$(SIM_CHECKS)/stream_depth.rpt)

# Planted faults, each of which must fail its check
scan-shift-cases:
	SCRATCH=$(SIM_CHECKS)/scan_shift_cases tests/cases/scan_shift/run.sh

four-state-cases:
	SCRATCH=$(SIM_CHECKS)/four_state_cases tests/cases/four_state/run.sh

bench-probes-cases:
	SCRATCH=$(SIM_CHECKS)/bench_probes_cases tests/cases/bench_probes/run.sh

mem-port-equiv-cases:
	SCRATCH=$(SIM_CHECKS)/mem_port_equiv_cases tests/cases/mem_port_equiv/run.sh

stream-depth-cases:
	SCRATCH=$(SIM_CHECKS)/stream_depth_cases tests/cases/stream_depth/run.sh
