# Kangaroo-SRF

Kangaroo-SRF is the indexed stream register file and conditional-stream switch of a media stream
processor, built in ASAP7 for 1.125 GHz at the SS corner (0.63 V, 100 C). Eight arithmetic
clusters each own an SRF bank of four 256x128 SRAMs with three read stream buffers, one write
stream buffer, two index ports and a deadline-ordered sub-bank arbiter. The switch compacts and
expands conditional streams across the eight banks. The block is hardened in three levels: the top
`kangaroo_srf` (PLL, descriptor table, memory-side and register ports, clocks and resets), four
copies of the SRF partition `srf_part` and one switch partition `cs_switch`, with 32
`fakeram_256x128` SRAMs and a PLL black box `srf_pll` whose views are in `views/`.

![Routed top of run kangaroo_srf-route-11: the four SRF partitions (blue) and the switch (green) in a row with their SRAM rows (grey) along their north edges, the top's cells (orange) in the channels and the logic column, with the memory port's store lanes in the north channel, and the PLL (red) with its keep-out ring in the northeast corner](runs/kangaroo_srf_layout.png)

The design is **not signed off**. Both partitions give **SIGNOFF PASS** on the current flow,
rebuilt by `make` in a fresh clone with an empty build folder (runs `srf_part-route-9`, 28
checks, setup +14.5 ps, hold +1.2 ps, and `cs_switch-route-9`, 27 checks, setup +2.8 ps, hold
+4.5 ps, commit 35fcc85). Their netlists and reports are byte for byte those of runs
`srf_part-route-8` and `cs_switch-route-8`, so the flow repeats at its fixed thread counts.

The top does not pass. Its best routed run, `kangaroo_srf-route-11` (commit 2d9dd1d, on those
partitions), is routed with 24 markers and no net across a partition, and `core_clk_out` now
leaves with the port registers (-5.8 ps from their mean at SS, -25.9 ps at FF). In the flow's
extraction it misses setup by 260 ps and hold by 71 ps, and the clock tree misses its insertion
(760.7 ps latest against 595 ps) and skew (205.9 ps against 100 ps). Three trunks have been
tried. In this kit's extraction the wide one is no faster than the narrow one, so `u_srf0`'s pin
is reached at 457 ps and its registers at 646 ps mean, which no balance below the pins can bring
to 595 ps. In sign-off the top passes 22 checks and misses routing, DRC and LVS (the router's
wires on the partitions' supply pins at their east edges, 2 LVS shorts), slack, clocks,
electrical and the record.

Its latest run, `kangaroo_srf-route-12`, is route-11's routed database through the top's first
ECO (commit 3bd1e51): 3,002 cells resized and 2,328 hold cells, which took the failing setup
endpoints from 1,288 to 367 but left the worst path (-265 ps) and made the worst hold worse
(-83 ps at FF, on cluster inputs into `g_tap[3]`, whose registers are clocked 180 ps after the
port budgets' reference). That ECO kept the unchanged nets' wires, and beside the kept 0.16 um
clock wires the router left four clock nets open and 980 spacing faults, so the ECO routes every
net again from commit 3ba36ac on. In sign-off route-12 passes DRC on the deck's windows, counts
its partitions' own runs (levels) and records its figures, and misses parasitics, routing, LVS,
slack, clocks and electrical, each listed in `signoff/pending`. The tree's balance now prices the trunk at its extracted resistance (commit 4eff076); that tree (run
`kangaroo_srf-route-13`) has been judged at global route only.

The latest runs, `kangaroo_srf-route-14` to `kangaroo_srf-route-16`, place the top anew and are
judged at global route (record: The top's cells beside their nets). Global placement no longer
keeps its timing-driven buffers, and every cell left over a partition moves beside its nets
before legalization (commits 385f6ae and 94fa5f4), where the legalizer had moved each to the
nearest free site and route-12's worst path had run through the south channel under `u_srf1`.
The first global route of the top now has no overflow (route-11: 596, route-13: 1,008) and 21%
less wire, in 10 minutes against an hour. At the end of the setup repair at global route, route-14
reads -112.7 ps on 415 endpoints against route-13's -127.0 ps on 789 with the same tree; its
worst path is `mem_st_ready` to the westernmost store slice. Route-15, with the sequencer's
active-flag stages placed along the south channel, ends its global route at -148 ps on 542
endpoints with no overflow, and route-16, its global route repeated with hold repaired only where
it fails (commit b3bfcf0), at -147 ps on 502 with 24 hold cells against 2,496, in 1 h 28 min
against 2 h 34 min. None of these runs has been routed in detail; route-15's detailed
route was started for the extracted clock figures.

The RTL was changed after its freeze (commit dce09b2) for the top's structural misses, each
change reviewed once against the requirements and the plan (`doc/design_review.rst`, C-1 to
C-20):

- The command, reset and status copies are kept apart in synthesis, which fails if one is merged.
- The core reset leaves the column through a release pipeline of equal depth to every group.
- The memory port's handshakes end and start in registers beside its pins.
- The register port's behaviour around a core reset is stated exactly at the pins.

The bench, coverage and mutants pass at every level on this RTL.

## Release

Release 1.0 has not been made. Its run is `make -k signoff` in a fresh clone with an empty build
folder, which builds every level and its views and runs sign-off and the project's own checks.
Measured in pieces on this machine, it took more than 10 hours: the partitions 64 and 105
minutes to their verdicts (runs `cs_switch-route-9`, `srf_part-route-9`), then the top about 5.5
hours to its views (run `kangaroo_srf-route-11`: synthesis to the tree 20 minutes, global route
3 hours, detailed route 1 h 45 min, final and views 20 minutes) plus its ECO, which routes the
top again (3 hours in run `kangaroo_srf-route-12`, 1 h 45 min for a full route), and 78 minutes
for its sign-off (route-12). With the placement of commit 385f6ae and the global route of commit
b3bfcf0, the top's global route takes 1 h 28 min at 8 threads (run `kangaroo_srf-route-16`), which
takes about 1.5 hours off the whole, about 8.5 hours with a full route in the ECO. That
run has not yet been made in one piece, and it does not fit a working session.

## Targets and results

Each figure names its run, listed in the run table in `runs/`, and the commit of the flow that
made it. Timing is at SS with 5% OCV and 27 ps setup uncertainty; the SRAM and PLL views are
typical-only or hand-written, so every timing figure that involves them is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| setup, SS | met at every level (0.8889 ns) | in sign-off `srf_part` +14.5 ps and `cs_switch` +2.8 ps; top -259.7 ps routed on 1,281 endpoints (route-11: the memory port's `st_push` and the store slices behind `mem_st_ready`), -264.7 ps on 364 after its ECO (route-12: the switch's write-back data into `u_srf3`); flat -243.8 ps inside `u_srf3` (route-11; route-10: -344.8 ps inside `u_srf0`) | srf_part-route-9 and cs_switch-route-9 (35fcc85), kangaroo_srf-route-11 (2d9dd1d), kangaroo_srf-route-12 (3bd1e51) |
| hold, FF | met at every level | in sign-off `srf_part` +1.2 ps and `cs_switch` +4.5 ps; top -70.8 ps routed on 99 endpoints (route-11, no ECO), -82.2 ps on 24 after its ECO (route-12: cluster inputs into `g_tap[3]`, whose registers are clocked late); flat -89.0 ps at the top and +8.3 ps inside every partition (route-11; flat timing cannot run on route-12, whose ECO left four clock nets open) | as above |
| conditional write, 1,024 records | 128 cycles | 128 | bench workload, dce09b2 and 5f2b69f |
| conditional read, 1,024 records | 128 cycles | 128 | bench workload, dce09b2 and 5f2b69f |
| three reads and a write per cluster, 1,024 records each | 1,024 cycles | 1,024 | bench workload, dce09b2 and 5f2b69f |
| index reads beside them, 1,024 per port | 1,024 cycles | 1,024 | bench workload, dce09b2 and 5f2b69f |
| mutants caught | 85% of 30, 70% of 20 in control | pass at every level; top 29 of 30 and 20 of 20 in control, `srf_part` 28 and 17, `cs_switch` 27 and 18 | signoff mutants, bench of commit 0b6d3b3 |
| coverage | 90% of lines and branches | pass at every level (99.60% of lines, 98.84% of branches at the top) | signoff coverage, 7584ecc |
| SLVT share | at most 25% of cells | 6.8% `srf_part`, 17.9% `cs_switch`, 9.4% top, routed; top 13.8% in run kangaroo_srf-route-8 (flow report) | make slvt on srf_part-route-4, cs_switch-route-5, kangaroo_srf-route-4 |
| utilization at RTL freeze | `srf_part` 52%, `cs_switch` 50% | 52.5% and 52.0% at placement, which the floorplan check holds; 53.3% and 55.8% routed (`cs_switch` was 60.3% before its shift stage stopped giving every input 40 ps of hold) | srf_part-route-8, cs_switch-route-8 (flow reports) |
| top channels | at most 12 um | 12.0, 12.0, 11.976, 12.0 and 11.992 um between the blocks and beside the column, 6.0 um west, 11.84 um north, 10.08 um south; die 818.400 x 243.590 um (243.320 um in run kangaroo_srf-route-8, whose partitions are one row shorter); the PLL column is the one region that is not a channel | kangaroo_srf-route-4 (floorplan check on its final database), kangaroo_srf-route-8 (its abstract) |
| clock insertion from the PLL pin | at most 595 ps | flat design 613.3 ps mean, 760.7 ps latest routed (`scan_lockup_2_core`); partitions' registers 561.9 to 662.6 ps; **missed** (route-10: 632.7 and 757.5 ps) | make clock-tree on kangaroo_srf-route-11 |
| clock skew | at most 100 ps | 205.9 ps over the flat design's 48,908 registers routed at SS (route-10: 163.0 ps): **missed** | make clock-tree on kangaroo_srf-route-11 |
| static IR drop | 3% (0.5% a partition, 2.5% top), 2% VDDPLL | both partitions within their share in sign-off; top VDD 1.36%, VSS 1.34%, VDDPLL 0.00% in sign-off (route-8: 1.28% each) | sign-off ir on srf_part-route-6, cs_switch-route-6, kangaroo_srf-route-11 and -8 |
| scan | chains of at most 1,500 flops, shift simulation through every chain | 8 chains of 1,204 to 1,208 flops in `srf_part`, 623 to 630 in `cs_switch`, both shift clean (route-1 runs); top 40 chains of 751 to 1,328 flops through the partitions, 56 lockup latches, shift clean with the PLL configuration held | make scan-shift; kangaroo_srf-route-4 |
| phase of `core_clk_out` | within 5% of the period of the port registers' clock (review finding DR-12) | -5.8 ps at SS and -25.9 ps at FF from the mean of the 3,632 port registers, against 44.4 ps (route-10: +61.4 ps at SS) | make clock-tree on kangaroo_srf-route-11 |
| four-state simulation | no unknown control output after reset | 81 control outputs known over 500 cycles | make four-state, CI at cbafc41 |
| PLL keep-out, output load, configuration timing | clear ring, at most 12 fF, 120/60 ps | make pll-keepout and make pll-load pass on the routed top (route-4); `u_pll/cfg` setup slack +7,494.9 ps at SS and hold slack +37.9 ps at FF beyond the view's 120 and 60 ps (make flat-timing, route-11) | kangaroo_srf-route-4, kangaroo_srf-route-11 |
| cells | about 23,000 / 20,000 / 11,000 | 59,398 / 30,149 routed (route-2 runs); top 46,832 routed, 49,160 after its ECO | route-2 runs, kangaroo_srf-route-11 and -12 |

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
- A full sign-off run of every level, the top's five times (runs `kangaroo_srf-route-3`,
  `kangaroo_srf-route-4`, `kangaroo_srf-route-8`, `kangaroo_srf-route-11` and
  `kangaroo_srf-route-12`), with every miss in `signoff/pending`. Route-12's run counts the
  partitions' own runs and recorded the top's figures in `runs/signoff.csv`.
- The project's own checks, each with cases that it must fail: scan shift simulation, four-state
  simulation, flat timing, clock insertion and skew, SLVT share, PLL keep-out and load, the drop
  on VDDPLL, and the floorplan and scan check. `make signoff` runs them with the sign-off command.
- The partitions' hold cells: `cs_switch`'s shift stage no longer gives every input 40 ps of hold
  (2,897 cells), hold cells stand near a path's start, and every stage reads the SDC after its
  parasitics, as sign-off does (record: Partition hold cells, input hold and the fanout trees'
  spans). `cs_switch` went from 6,568 hold cells to 2,784 and from 60.3% to 55.9% routed.
- The fanout trees are cut by span as well as count (widest net 149.7 um in `srf_part`).
- The closure's RTL changes: copies kept apart with a synthesis check, the reset release
  pipeline, the registered memory port and the register port's rules around a core reset, with
  new bench tests for each review finding and the two mutants that had survived.
- Flat timing reports the PLL configuration's slack, the clock-tree check the phase of
  `core_clk_out`, and `make top-image` draws the plain picture above.
- `srf_part` on the new RTL: SIGNOFF PASS in run `srf_part-route-6` (28 checks, setup +8.5 ps,
  hold +2.1 ps), once its design description calls its reset asynchronous, which the reset entry
  stage made it.
- The top's store path: the store lanes and output slices stand in the north channel under their
  pins, which took the global route from 10,930 overflows to 4,543 and the store slices from
  -212 ps to -59 ps at the end of the global route (record: The store path in the north channel,
  and the first routed top on the new RTL).
- The top's crossings with the reset release pipeline and the PLL write flag: 13 of 13 in
  sign-off on run `kangaroo_srf-route-8` with the entries of commit 211b16b.
- Both partitions on the current flow: SIGNOFF PASS in runs `cs_switch-route-8` and
  `srf_part-route-8` (record: Measured hold cells and the switch's reset budget), rebuilt the
  same from a fresh clone with an empty build folder and recorded in runs `srf_part-route-9` and
  `cs_switch-route-9`.
- The top's nets across the partitions: its first global route takes ten extra rounds, so no net
  runs straight across a partition any more, and route-11's detailed router left 24 markers
  (route-10: 65, most on one such net).
- The phase of `core_clk_out`: its buffer has a tap of its own on the trunk and a drop beside the
  port, -5.8 ps at SS and -25.9 ps at FF from the port registers' mean in route-11.
- The hand-off views of every level, the top's among them: `make views` (record: Hand-off views
  and partition budgets of the routed hierarchy).
- The top's cells beside their nets: global placement keeps none of its timing-driven buffers,
  every cell over a partition moves beside its nets before each legalization, and the
  sequencer's active-flag stages stand along the south channel. The first global route has no
  overflow (run `kangaroo_srf-route-14`), and the top's global route repairs only the hold that
  fails, after 2,720 passes of margin repair had ended in a crash of the global router.
- CI: lock, configurations, bench, mutants and coverage at every level, both partitions through
  placement, early sign-off of every level, the floorplan check and its cases, the four-state
  simulation, the bench with its internal probes and the other checks' cases.

Open (the misses of sign-off and of the project's own checks are listed in `signoff/pending`
with their figures):

- The top's timing on the routed database (run `kangaroo_srf-route-11`): setup -260 ps at SS on
  1,281 endpoints, worst from `u_srf0`'s `mem0_st_valid` to the memory port's `st_push` and on the
  store slices behind `mem_st_ready`, which must stay unregistered (C-3); hold -71 ps at FF on 99
  endpoints; flat -244 ps inside `u_srf3` on the switch's write-back data. Recovery and removal
  pass. The top's first ECO (run `kangaroo_srf-route-12`) took the failing setup endpoints to 364
  but not the worst (-264.7 ps, the switch's write-back data into `u_srf3`), and left hold at
  -82.2 ps on 24 endpoints: cluster inputs into `g_tap[3]`, whose registers are clocked about
  180 ps after the port budgets' reference at FF, where no hold cell fits the path's setup. The
  cause is the tree's spread over the port registers (below), which an ECO cannot mend.
- Route-12's ECO kept the wires of unchanged nets, and the router left four clock nets open and
  980 spacing faults beside the kept 0.16 um clock wires (sign-off's parasitics, routing and LVS
  checks), in 3 hours of routing. The ECO routes every net again from commit 3ba36ac on, as in the
  partitions; that flow has not yet been run on the top.
- Clock insertion (613 ps mean and 761 ps latest routed) and skew (206 ps), run
  `kangaroo_srf-route-11`. Three trunks have missed the 595 ps: single width (route-8), 0.064 um
  (route-10) and 0.16 um (route-11). Extracted, each 128.5 um segment of the trunk takes about
  60 ps at any of these widths, half of it wire, so `u_srf0`'s pin is reached at 457 ps, and with
  about 100 ps of PLL path before the trunk and 190 ps of tree inside the partition its registers
  sit at 646 ps mean. The balance priced the wide trunk at a fifth of the resistance, so the west
  partitions come out late and the skew grew. The 0.064 um width of route-10 would also have
  failed the kit's DRC (M6.W.3, M7.W.3), which route-11's 0.16 um does not. The plan's fallback,
  the partitions' clock pins at the centre of their logic, which would take about 40 ps of wire
  out of each partition's tree, has not been tried. A trunk on M8 is ruled out, since the limits
  hold the top's routing to M7.
- The partitions' port budgets in flat timing (route-8): missed on 10 of 14 port groups. Since
  commit 733c617 the partitions' views carry their load and slew budgets (10 fF, 28 ps), and the
  top's repair buffers those nets at a cost of 1,150 um² of cells (route-11). `make port-budgets`
  has not been run on route-11.
- The rest of the top's sign-off. Route-11: 8 routing shorts and 24 markers where top wires
  meet the partitions' supply pins at their east edges (the top's M7 runs over a partition's
  outermost tracks and drops to M6 inside its edge, in the crowded north channel, review finding
  C-2) and where the 0.16 um clock taps meet their VSS pins at the north edges, 6 DRC bends
  (M6.AUX.3) and 2 LVS shorts there. Route-12: slew on 85 pins (worst 0.658 ns) and 6 over their
  load; port-register skew 126.5 ps at SS and 117.0 ps at FF against 44.4 ps (route-11: 71.0 and
  95.7 ps). The partition taps keep the default rule from commit 4eff076 on.
- The tree's balance takes the trunk's extracted figures from commit 4eff076 on (15 ohm/um and
  0.155 fF/um, where route-11 took 3.0 ohm/um and 0.23 fF/um). Its tree (run
  `kangaroo_srf-route-13`) balances to 688.2 ps, 86 ps later than route-11's, since the latest
  register is now in the top's western port group; at global route the estimate reads 206.2 ps of
  skew and setup 16 ps worse than route-11's. Global route's estimate is no judge of the tree
  (route-11's 89.2 ps came out at 205.9 ps extracted), and route-13 has not been extracted.
- The memory load rate beside the aligned workload fell from 0.981 to 0.717 beats a cycle with the
  load lanes' seven-place flag (C-13). The specification gives no bound, and the four throughput
  figures are unchanged.
- `srf_part`'s switch inputs `sw0_wb_data[*]` keep only +1 to +2 ps of hold at FF in its own
  sign-off, where no hold cell fits with 15 ps of setup to spare. In the flat design of run
  `kangaroo_srf-route-11` every partition input keeps 8.3 ps of hold.
- The top's detailed router peaked at 22.3 GB in run `kangaroo_srf-route-11` with nothing else
  running (35.4 GB in route-10, where it was killed with a partition run beside it), so no other
  large run should share the machine with that stage.
- One mutant of sign-off's run at the top survives (29 of 30, 20 of 20 in control, on the
  bench of commit 0b6d3b3). The bench now catches the other two: a STOP that meets
  the end of its own stream must leave another engine's stream running (`srf_stream_control.sv:280`,
  `streams` run), and a stopped store sends no further beat (`srf_mem_port.sv:320`, `memory` run).
  The survivor at `srf_arbiter.sv:80` gives a load's merge read with slack the rank of an urgent
  memory line, so that read goes ahead of a write line with slack on the same sub-bank. The
  interface leaves the order of lines with slack free, so no rule at the pins can catch it.
- The write buffer's urgency forecast (`free - open` in `srf_write_buffer`) wraps to 31 when the
  buffer is open with no free place, so a full buffer stops asking for an urgent line. A
  conditional write cannot be held off, so the stream write buffer must keep at least one free
  place while it is open. The probe `srf_write_buffer_probe`, which `make bench-probes` binds to
  both write buffers of every bank, fails the run in any cycle below that. With the bench of commit
  79564e2 it saw no fewer than three free places in any of the 12 runs, and the planted case
  `late_urgency` (urgency at one free place instead of four) fails it. The load lane is allowed to
  fill, since its flag holds the memory port off, and there the forecast does wrap. The same probe
  counts an open lane with no free place in 64 cycles of the `workload` run and 248 of the
  `memory` run. No record is lost there (the lane probe finds no overrun), but a full lane's line
  loses its urgency and waits behind index reads and the write engine's lines, and nothing bounds
  that wait.
- `make signoff` from a clean checkout has not been run end to end, and the top has no routed
  database that passes. The top's global route took about 3 hours up to route-13, most of it in
  setup repair passes that do not move its worst path (-104 ps on the switch's write-back data
  into `u_srf0` from pass 88 to pass 500 in route-11), and with its ECO the whole run took more
  than 10 hours in pieces. With the new placement its first route takes 10 minutes, and the whole stage 1 h 28 min
  at 8 threads (route-16), most of it in the electrical repair and the setup repair.
- At global route the worst path is now `mem_st_ready` to the store slices' output registers
  (route-14: -112.7 ps at `g_out_slice[0]`, whose registers stand 317 to 376 um west of the port,
  a little beyond the plan's 365 um). The electrical repair at global route costs the new
  placement more than the old, since the repair stage buffers long nets on the placement
  estimate, straight across the partitions, before their cells move beside them (538 load misses
  at the first global route against 49 in route-13).
- Review findings C-1 to C-20 are open until their tests and runs are in (`doc/design_review.rst`).
  The C-20 random synchronizer delay is not built, since sign-off's design check refuses
  simulation-only code outside assertions.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog of every level, one module per file |
| `tb/`, `model/` | the self-checking top-level testbench, its reference model and the PLL's simulation model |
| `constraints/` | SDC for each level in modes `func` and `shift` |
| `flow/`, `Makefile` | ORFS synthesis and the project's own OpenROAD stages to GDS and views |
| `views/` | the PLL's abstract and timing views, with their generator |
| `design.json`, `designs/` | the design descriptions that sign-off reads (sources, clocks, resets and bench runs), for the top and for each partition |
| `signoff/` | sign-off configuration per level, the locked limits and the pending list |
| `scripts/`, `tests/cases/` | the project's own checks and the bad inputs that each must fail |
| `.ci/run` | the test command |
| `doc/` | the plan, the interface, the design review and the integration notes |
| `runs/` | the run table, the records and the recorded sign-off figures |

## Tools and commands

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS at every
level signs the design off. It also needs OpenROAD-flow-scripts with its ASAP7 platform
(`FLOW_HOME`, `/opt/orfs/flow` by default), OpenROAD and OpenSTA, Yosys with `read_slang`,
Verilator 5, Icarus Verilog and KLayout.

The test command, which CI runs, is

    bash .ci/run

It builds both partitions through detailed placement and synthesizes the top beside the benches,
with its logs in `build/ci/`. The project's own checks are tried on their planted cases in
`tests/cases/` by `make pd-check-cases`, `make sim-check-cases` and
`scripts/test_check_floorplan.sh`, which CI runs as well.

`make LEVEL` builds a level through detailed placement (`make help` lists the stages), and
`make LEVEL-backend` continues it through the clock tree, routing, ECO, GDS and views. The top's
floorplan reads the partitions' hand-off views, so `make kangaroo_srf` first builds both
partitions to their final layouts. `make -k signoff` rebuilds every level to GDS, runs the
sign-off command on each into `build/signoff/LEVEL` (log `build/signoff/LEVEL.log`) and then the
project's own checks, whose reports go to `build/checks/` and `build/sim_checks/`. With `-k` a
failed level does not stop the others, and the exit status still shows the failure.
`SIGNOFF_FLAGS=--record` renews the recorded figures in `runs/signoff.csv`.

Partition stages run at `THREADS` (4) and the top's stages at `TOP_THREADS` (8), whatever the
target that starts them. A run repeats exactly only at the same thread count, so both are best
left at their defaults. The top's detailed router reached 35.4 GB in run `kangaroo_srf-route-10`
with a partition run beside it and 22.3 GB alone in route-11, so no other large run should share
the machine with it. `build/` (make variable `BUILD`) is a scratch folder that can be a link to a
cache.

`make views` writes the hand-off views of every level into `build/LEVEL/views/`, none of them
committed:

| file | contents |
|---|---|
| `LEVEL.gds` | the layout, with the SRAMs and the PLL as empty cells of their own names |
| `LEVEL.lef` | the abstract, pins and obstructions |
| `LEVEL_slow.lib`, `LEVEL_typical.lib`, `LEVEL_fast.lib` | timing models at SS, TT and FF, each written with only its corner loaded |
| `LEVEL.v` | the routed netlist, scan included |
| `LEVEL.spef` | the extracted parasitics; the kit has one set of extraction rules, so one file serves every corner |
| `LEVEL_func.sdc`, `LEVEL_shift.sdc` | the constraints of each mode |

`make port-budgets` measures, in flat timing of the routed hierarchy, what each copy of a
partition sees at its pins against the budgets in that partition's SDC. The budgets are the
flow's own, not targets of the specification, so `make signoff` does not run it.

Figures in this file come from the runs named in the table and the commits given there; the
README itself is of the commit that carries it. The top's figures are of run
`kangaroo_srf-route-11` (commit 2d9dd1d) where it is named, and of run `kangaroo_srf-route-8`
(commit 7f762b1, its last full sign-off) elsewhere. The top's placement and global-route figures
of runs `kangaroo_srf-route-14` to `kangaroo_srf-route-16` are of commits 385f6ae, 94fa5f4 and
b3bfcf0. The partitions' sign-off is of runs
`srf_part-route-9` and `cs_switch-route-9` (commit 35fcc85), all on the same RTL.
