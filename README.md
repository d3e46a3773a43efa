# Kangaroo-SRF

Kangaroo-SRF is the indexed stream register file and conditional-stream switch of a media stream
processor, built in ASAP7 for 1.125 GHz at the SS corner (0.63 V, 100 C). Eight arithmetic
clusters each own an SRF bank of four 256x128 SRAMs with three read stream buffers, one write
stream buffer, two index ports and a deadline-ordered sub-bank arbiter. The switch compacts and
expands conditional streams across the eight banks. The block is hardened in three levels: the top
`kangaroo_srf` (PLL, descriptor table, memory-side and register ports, clocks and resets), four
copies of the SRF partition `srf_part` and one switch partition `cs_switch`, with 32
`fakeram_256x128` SRAMs and a PLL black box `srf_pll` whose views are in `views/`.

![Routed top: four SRF partitions and the switch in a row, the PLL in the northeast corner, the top's cells in the channels and the logic column](runs/kangaroo_srf_routed.png)

The design is **not signed off**. Both partitions have been rebuilt to GDS and signed off in full
several times this pass. Their latest runs (`srf_part-route-4`, `cs_switch-route-5`) pass every
check but hold on a few switch inputs, by 3.7 ps and 0.64 ps, and `srf_part-route-2` passed
everything but two pending rows that no longer applied. The top has had two full sign-off runs:
run `kangaroo_srf-route-3` and run `kangaroo_srf-route-4`, rebuilt from its floorplan with the flow
of commit 524349c. The latter passes drop, the benches, equivalence, crossings, the grid and the
macros, and misses setup (-364 ps), hold (-38 ps), slew on `scan_en`'s tree, port-register skew and
nine routing shorts with the partitions' supply pins; flat timing and the project's checks show the
same. RTL is frozen at commit dce09b2, with one change after it for a report (commit
6566d30, `doc/plan.rst`).

## Targets and results

Each figure names its run, listed in the run table in `runs/`, and the commit of the flow that
made it. Timing is at SS with 5% OCV and 27 ps setup uncertainty; the SRAM and PLL views are
typical-only or hand-written, so every timing figure that involves them is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| setup, SS | met at every level (0.8889 ns) | in sign-off `srf_part` +2.8 ps (+3.5 ps in route-2) and `cs_switch` +4.5 ps; top -355 ps at global route and -364 ps routed in sign-off (-430 ps in route-3); flat -565.8 ps inside `u_srf0` behind its late command inputs | srf_part-route-4 (cbafc41), srf_part-route-2 (c0ae387), cs_switch-route-5 (7970c4c); kangaroo_srf-route-4 (524349c), kangaroo_srf-route-3 (6566d30 to 86bb135) |
| hold, FF | met at every level | in sign-off `srf_part` -3.7 ps on nine switch inputs (+0.4 ps in route-2), `cs_switch` -0.64 ps on two switch inputs; top -38 ps routed (84 endpoints; -30 ps in route-3) | same |
| conditional write, 1,024 records | 128 cycles | 128 | bench workload, dce09b2 and 6566d30 |
| conditional read, 1,024 records | 128 cycles | 128 | bench workload, dce09b2 and 6566d30 |
| three reads and a write per cluster, 1,024 records each | 1,024 cycles | 1,024 | bench workload, dce09b2 and 6566d30 |
| index reads beside them, 1,024 per port | 1,024 cycles | 1,024 | bench workload, dce09b2 and 6566d30 |
| mutants caught | 85% of 30, 70% of 20 in control | pass at every level | signoff mutants in CI, cbafc41 |
| coverage | 90% of lines and branches | pass at every level (99.6% of lines, 98.8% of branches at the top at b05dab6) | signoff coverage in CI, cbafc41 |
| SLVT share | at most 25% of cells | 6.8% `srf_part`, 17.9% `cs_switch`, 9.4% top, routed | make slvt on srf_part-route-4, cs_switch-route-5, kangaroo_srf-route-4 |
| utilization at RTL freeze | `srf_part` 52%, `cs_switch` 50% | 52.5% and 51.9% at placement; 53.6% and 60.3% routed with the tree and hold cells | place-4 runs; srf_part-route-4, cs_switch-route-5 |
| top channels | at most 12 um | 12.0, 12.0, 11.976, 12.0 and 11.992 um between the blocks and beside the column, 6.0 um west, 11.84 um north, 10.08 um south; die 818.400 x 243.590 um; the PLL column is the one region that is not a channel | kangaroo_srf-route-4 (floorplan check on its final database) |
| clock insertion from the PLL pin | at most 595 ps | partitions 240 ps (`srf_part`) and 200 ps (`cs_switch`) from their pins; flat design 683.9 ps mean, 833.7 ps latest (make clock-tree): **missed** | srf_part-route-4, cs_switch-route-5, kangaroo_srf-route-4 |
| clock skew | at most 100 ps | 31 ps in `srf_part`, 20 ps in `cs_switch`; 179.4 ps over the flat design's 48,498 registers: **missed** | same |
| static IR drop | 3% (0.5% a partition, 2.5% top), 2% VDDPLL | both partitions within their share in sign-off; top VDD 1.14%, VSS 1.04% in sign-off (2.70% and 8.98% in route-3); VDDPLL 0.000% (make vddpll-drop) | sign-off ir, route-2 runs, srf_part-route-4, cs_switch-route-5, kangaroo_srf-route-4 |
| scan | chains of at most 1,500 flops, shift simulation through every chain | 8 chains of 1,204 to 1,208 flops in `srf_part`, 623 to 630 in `cs_switch`, both shift clean (route-1 runs); top 40 chains of 751 to 1,328 flops through the partitions, 56 lockup latches, shift clean with the PLL configuration held | make scan-shift; kangaroo_srf-route-4 |
| four-state simulation | no unknown control output after reset | 81 control outputs known over 500 cycles | make four-state, CI at cbafc41 |
| PLL keep-out, output load, configuration timing | clear ring, at most 12 fF, 120/60 ps | make pll-keepout and make pll-load pass on the routed top; sign-off's electrical check holds `u_pll/clk_out` at 1.79 fF at SS against 12 fF | kangaroo_srf-route-4, kangaroo_srf-route-3 |
| cells | about 23,000 / 20,000 / 11,000 | 59,398 / 30,149 routed (route-2 runs); top 37,322 routed | route-2 runs, kangaroo_srf-route-4 |

## What is closed and what is open

Closed:

- The specification (`doc/interface.rst`), the plan (`doc/plan.rst`), the integration notes and
  the design review table (`doc/design_review.rst`).
- Full-size RTL of every level, frozen at commit dce09b2, with the PLL's LEF, Liberty at three
  corners and simulation model. The bench passes its runs at every level with the four
  throughput figures at their bounds.
- Both partitions from synthesis to GDS with their own clock trees, scan chains, a routed ECO and
  their hand-off views (LEF, Liberty at slow, typical and fast, netlist, SPEF), each with a full
  sign-off run (records: Partition drop, hold and the scan_en tree; First sign-off of every level).
  Their static drop now meets the 0.5% share: the clock buffers sit on their strap pairs.
- The top's global route over the SRAM rows: the global router copied the partitions' M6
  obstruction onto M7, which left no capacity over the rows (record: The top's global route over
  the SRAM rows, and its placement). With M8 named as an empty top layer the overflow fell from
  46,906 to 5,771, and the detailed router's markers from 12,741 (stopped after two rounds) to 25
  after fifteen (run `kangaroo_srf-route-3`).
- The top's placement: the column's logic in its region, the channel beside it widened to 12 um,
  the sequencer outputs' registers beside their pins, compact scan segments, and the scan joins
  false in the functional mode with a structural check.
- The top's test clock: the register port's tree is balanced to the rest in scan shift, which
  removed the hold cells that had cost the register target 650 ps of setup and the shift-mode
  port skew miss. The top's drop: the PLL's VSS straps carry bumps and the column's clock taps no
  longer stack beside the PLL ring (record: The top's test clock, slew, drop and hold).
- A full sign-off run of every level, the top's twice (runs `kangaroo_srf-route-3` and
  `kangaroo_srf-route-4`), with every miss in `signoff/pending`.
- The project's own checks, each with cases that it must fail: scan shift simulation, four-state
  simulation, flat timing, clock insertion and skew, SLVT share, PLL keep-out and load, the drop
  on VDDPLL, and the floorplan and scan check. `make signoff` runs them with the sign-off command.
- CI: lock, configurations, bench, mutants and coverage at every level, both partitions through
  placement, early sign-off of every level, the floorplan check and its cases, the four-state
  simulation and the other checks' cases.

Open (each is listed in `signoff/pending` with its figure):

- The top's setup: -364 ps routed (run `kangaroo_srf-route-4`): the command broadcast from the
  column to `u_srf0` and `u_srf1` (flat timing -565.8 ps inside `u_srf0`), the memory port's load
  control from `mem_ld_valid`, whose gates lie far from its pin, and the recovery bound to
  `seq_ready`'s synchronizer at the west edge (-316 ps). Its hold (-38 ps) waits for an ECO.
- Clock insertion (684 ps mean and 834 ps latest against 595) and skew (179 ps against 100).
- The partitions' last few ps of hold on switch inputs (3.7 ps in `srf_part`, 0.64 ps in
  `cs_switch`).
- The rest of the top's sign-off (run `kangaroo_srf-route-4`): 9 routing-rule misses, M6 shorts
  with the partitions' VSS pins over their SRAM rows, which LVS counts as one short and where DRC
  finds 4 M6 bends (410 of 2,050 windows); 81 slew misses, 72 of them on `scan_en`'s tree;
  port-register skew 52.1 ps against 44.4 and one clock pin at 60.2 ps against 60.
- `make signoff` from a clean checkout has not been run end to end in one go: each level's
  stages and checks were run by their own targets. The partition results come from the flows of
  commits cbafc41 (`srf_part`) and 7970c4c (`cs_switch`). Later commits change the shared stage
  scripts only in branches for the top, but `srf_part`'s fanout trees differ from commit 7970c4c
  on, so a clean build gives a slightly different `srf_part`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog of every level, one module per file |
| `tb/`, `model/` | the self-checking top-level testbench, its reference model and the PLL's simulation model |
| `constraints/` | SDC for each level in modes `func` and `shift` |
| `flow/`, `Makefile` | ORFS synthesis and the project's own OpenROAD stages to GDS and views |
| `views/` | the PLL's abstract and timing views, with their generator |
| `signoff/` | sign-off configuration per level, the locked limits and the pending list |
| `scripts/`, `tests/cases/` | the project's own checks and the bad inputs that each must fail |
| `doc/` | the plan, the interface, the design review and the integration notes |
| `runs/` | the run table, the records and the recorded sign-off figures |

## Tools and commands

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS at every
level signs the design off. It also needs OpenROAD-flow-scripts with its ASAP7 platform
(`$FLOW_HOME`), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog and
KLayout.

The test command, which CI runs, is

    bash .ci/run

`make LEVEL` builds a level through detailed placement (`make help` lists the stages),
`make LEVEL-backend` continues it through the clock tree, routing, ECO, GDS and views, and
`make signoff` rebuilds every level to GDS, runs the sign-off command on each into
`build/signoff/LEVEL` and then the project's own checks. `build/` is a scratch folder that can be
a link to a cache.

Figures in this file come from the runs named in the table and the commits given there; the
README itself is of the commit that carries it. The top's figures are of run
`kangaroo_srf-route-4`, built with the flow of commit 524349c.
