# Kangaroo-SRF

Kangaroo-SRF is the indexed stream register file and conditional-stream switch of a media stream
processor, built in ASAP7 for 1.125 GHz at the SS corner (0.63 V, 100 C). Eight arithmetic
clusters each own an SRF bank of four 256x128 SRAMs with three read stream buffers, one write
stream buffer, two index ports and a deadline-ordered sub-bank arbiter. The switch compacts and
expands conditional streams across the eight banks. The block is hardened in three levels: the top
`kangaroo_srf` (PLL, descriptor table, memory-side and register ports, clocks and resets), four
copies of the SRF partition `srf_part` and one switch partition `cs_switch`, with 32
`fakeram_256x128` SRAMs and a PLL black box `srf_pll` whose views are in `views/`.

![Routed top of run kangaroo_srf-route-29 after its ECO (make top-image): the four SRF partitions (blue) and the switch (green) in a row with their SRAM rows (grey) along their north edges, the top's cells (orange) in the channels and the logic column, with the memory port's store lanes in the north channel, and the PLL (red) with its keep-out ring in the northeast corner](runs/kangaroo_srf_layout.png)

The design is **not signed off**. Commits 6abf03e and 8dd02dc mend six faults found at the pins,
each at its cause and each with a bench run or a check that fails without the mend (record: Five
design faults, and every level laid out again):

| fault | mend | test |
|---|---|---|
| a conditional read hands out records ORed with a stale head, in the cycle in which a START reaches an engine whose last stream was conditional | a bank's switch side leaves an engine out in its START cycle and adds only valid heads (`srf_bank`) | bench run `conditional` |
| a `PLL_CONFIG` write of the value already on the bus, or of one with which the PLL does not lock, never ends, and later writes wait behind it | the wait for lock also ends on a newer value (`srf_pll_control`) | bench run `lock_loss` |
| the last lines of a closed write stream, and a full load lane's line, wait without bound behind index reads | a closed write buffer's lines and merge read are urgent, and the forecast no longer wraps on a full buffer (`srf_write_buffer`) | bench run `index` |
| at a stream depth of 2, conditional read refills miss their 11-cycle bound | `srf_bank` refuses any depth but 3 at elaboration | `make stream-depth` |
| the crossing into the register port's read data admitted every register with a generated name | the response flops keep their names, and the entry names them alone | `make crossing-names` |
| index reads of one sub-bank were served newest first, so an older read of one port waited behind newer reads of both | an index port's queue selects the oldest entry of each sub-bank, and the arbiter orders the two ports' entries by their allocation order (`srf_index_port`, `srf_arbiter`) | bench run `index` |

Every level is laid out again with them, from an empty build folder. Both partitions give
**SIGNOFF PASS** on the RTL of commit 8dd02dc (runs `srf_part-route-13`, 29 checks, setup +8.6 ps,
hold +3.7 ps, and `cs_switch-route-13`, 28 checks, setup +2.8 ps, hold +4.5 ps). The top on
that RTL (run `kangaroo_srf-route-29`) went through its ECO, views and GDS, and its full sign-off
is **not a pass**: setup -217.4 ps at SS on 221 endpoints (-7.58 ns), 194 of them in the memory
port's store slices, and -20.1 ps at TT on 3; scan shift hold -33.0 ps at SS on 27 endpoints into the
register port; 11 pins over the slew limit and 34 partition pins over the load limit; 100 router
markers, 63 of them shorts at the partitions' edges, which LVS reads as 2 shorts, one of them
between VDD and VSS, and 25 DRC faults in the same places; and its figures differ from those
recorded for the top in `runs/signoff.csv`, which are of run `kangaroo_srf-route-12`. Hold in
the functional mode, clocks, crossings, equivalence, the RTL match, gate-level simulation,
mutants, the drop and the other checks pass, 24 in all (record: The top's ECO, its sign-off,
and the beat control's own mask). Each miss is in `signoff/pending` with its figures.

The worst setup paths start at a register that synthesis had merged across the die: the beat
control's mask, merged into the west output slice's kept copy, so that the beat valid's cone
read it 540 um away and sent its result back. Commit 1f90801 keeps that register apart, with
nothing changed at the pins. The same path read -3.5 ps on route-29's global route, where the
estimate priced its long nets well below sign-off's extraction, so from commit c0eef13 the top's
global route takes 8% more resistance and 35% more capacitance on its signal layers. Run
`kangaroo_srf-route-30` builds the top on both (see the record); no top of those commits is
routed yet.

Sign-off of commit 5b3dd61, built from an empty build folder, failed the top's clock check, which
route-29 had passed: port registers 49.2 ps from the top's register mean at TT (7 of 584 over)
and 67.8 ps at FF (21 over) against 44.4 ps, the latest `u_reset_ready` on the west edge, and
62.3 ps of clock slew at TT on `scan_lockup_23_core` (6 of 5,446 pins over) against 60 ps, with
one more item not named in its output. The tree fed its trunk from the east end and balanced at
SS alone, where the near taps' delay chains, which are cells, stood for the far taps' trunk
wire, which does not speed up at TT and FF. From commits 7c8fd85 and a735c96 the lock gate feeds
the trunk at its middle, the west line reaches the westmost register, port taps are balanced at
both corners, and lockup latches whose clock slew stays high go back to their own leaf net. On
the tree stage's estimate the port registers then read +17.5 ps at SS and -23.4 ps at FF from the
mean, none over (run `kangaroo_srf-route-32`; +33.8 and +48.2 ps, 17 over, with the line ending
at `u_srf0`'s pin, route-31), and +19.2 ps at SS and -16.9 ps at FF at the end of its balance
stage. The balance stage of commit 4135316 reads each lockup latch's clock slew on up-to-date
timing: on run `kangaroo_srf-route-33` (commit e3e987e) it sent one latch a net down, and the worst clock pin slew
at its end reads 42.3 ps at SS (route-32, whose check read the slews from before the latches
moved: 89.4 ps), and 52.0 ps at SS at the end of the global route stage, on its estimate. That
run's detailed route had not ended when these figures were written, and the top's sign-off has
not run on the new tree, so the clock check's items stay open (record: The top's clock tree fed
at its middle).

The RTL was changed after its freeze (commit dce09b2) for the top's structural misses, each
change reviewed once against the requirements and the plan (`doc/design_review.rst`, C-1 to
C-20): the command, reset and status copies are kept apart in synthesis, which fails if one is
merged; the core reset leaves the column through a release pipeline of equal depth to every
group; the memory port's handshakes end and start in registers beside its pins, and its store
beat control starts at registered flags of its counts (commit bfed6bd, proved equal to commit
1c184f6 by `make mem-port-equiv`); and the register port's behaviour around a core reset is
stated exactly at the pins. The beat control's own mask is kept apart from the store slices'
copies (commit 1f90801). The bench, coverage and mutants pass at every level on this RTL.

## Release

Release 1.0 has not been made. Its run is `make -k -j3 signoff SIGNOFF_FLAGS="-j 3"` in a fresh
clone with an empty build folder and an empty HOME, which builds every level and its views and
runs sign-off and the project's own checks. The partitions take about 3 to 4 hours to their
sign-off on a machine that is also running CI, and the top's stages to its views about 5 hours at
8 threads, with its sign-off about 1 h 20 min (the detailed route of run `kangaroo_srf-route-28` alone took
2 h 37 min at 12 threads). On a faster machine the partitions took about an hour each to their
views and 25 minutes each to sign off, and route-29 took 3 h 20 min from the top's floorplan
to its detailed route, of which 1 h 12 min in the detailed route at 12 threads, so the run still
does not fit one working session; its
build folder keeps every finished stage, and make takes it up from there. Route-29's ECO took
1 h 17 min at 12 threads, its final stage, views and GDS 6 minutes more, and its full sign-off
1 h 57 min at `-j 4`, most of it in the DRC deck.

## Targets and results

Each figure names its run, listed in the run table in `runs/`, and the commit of the flow that
made it. Timing is at SS with 5% OCV and 27 ps setup uncertainty; the SRAM and PLL views are
typical-only or hand-written, so every timing figure that involves them is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| setup, SS | met at every level (0.8889 ns) | in sign-off `srf_part` +8.6 ps and `cs_switch` +2.8 ps (route-13); top **-217.4 ps** on 221 endpoints, 194 of them in the memory port's store slices, and -20.1 ps at TT on 3 (route-29 through its ECO; -180.1 ps on 333 on its detailed route before the ECO); earlier tops -199.2 ps on 283 (route-21), -209.8 ps on 979 (route-16), -259.7 ps on 1,281 (route-11); flat -217.4 ps at SS and +24.4 ps at FF (route-29) | srf_part-route-13 and cs_switch-route-13 (8dd02dc), kangaroo_srf-route-29 (8dd02dc), kangaroo_srf-route-21 (bdcab19 on e23b450), -16 (b3bfcf0), -11 (2d9dd1d) |
| hold, FF | met at every level | in sign-off `srf_part` +3.7 ps and `cs_switch` +4.5 ps (route-13); top met in the functional mode at every corner (route-29 through its ECO; -32.6 ps at FF on 25 before it); scan shift **-33.0 ps** at SS on 27 endpoints into the register port (route-29; route-21: -114.5 ps); flat +12.1 ps at SS and -4.5 ps at FF on one endpoint, `g_tap[3].u_tap.lane0_q[4]` (route-29) | as above |
| conditional write, 1,024 records | 128 cycles | 128 | bench workload, dce09b2, 5f2b69f, 194ae4d and 3b31dfd |
| conditional read, 1,024 records | 128 cycles | 128 | bench workload, dce09b2, 5f2b69f, 194ae4d and 3b31dfd |
| three reads and a write per cluster, 1,024 records each | 1,024 cycles | 1,024 | bench workload, dce09b2, 5f2b69f, 194ae4d and 3b31dfd |
| index reads beside them, 1,024 per port | 1,024 cycles | 1,024 | bench workload, dce09b2, 5f2b69f, 194ae4d and 3b31dfd |
| mutants caught | 85% of 30, 70% of 20 in control | pass at every level; top 28 of 30 and 20 of 20 in control, `srf_part` 28 and 18, `cs_switch` 28 and 18 | signoff mutants in CI, commit 1f90801 (the partitions' RTL unchanged since 54d2607) |
| coverage | 90% of lines and branches | pass at every level (99.60% of lines, 98.84% of branches at the top) | signoff coverage, 7584ecc |
| SLVT share | at most 25% of cells | 6.8% `srf_part`, 17.9% `cs_switch`, 9.4% top, routed; top 13.8% in run kangaroo_srf-route-8 (flow report) | make slvt on srf_part-route-4, cs_switch-route-5, kangaroo_srf-route-4 |
| utilization at RTL freeze | `srf_part` 52%, `cs_switch` 50% | 52.5% and 52.0% at placement, which the floorplan check holds; 53.3% and 55.8% routed (`cs_switch` was 60.3% before its shift stage stopped giving every input 40 ps of hold) | srf_part-route-8, cs_switch-route-8 (flow reports) |
| top channels | at most 12 um | 12.0, 12.0, 11.976, 12.0 and 11.992 um between the blocks and beside the column, 6.0 um west, 11.84 um north, 10.08 um south; die 818.400 x 243.590 um (243.320 um in run kangaroo_srf-route-8, whose partitions are one row shorter); the PLL column is the one region that is not a channel | kangaroo_srf-route-4 (floorplan check on its final database), kangaroo_srf-route-8 (its abstract) |
| clock insertion from the PLL pin | at most 595 ps | flat design 630.4 ps mean, 664.3 ps latest routed (`u_mem_port.g_load_lane[7].lane_data_q[14]`); partitions' registers 621.9 to 636.8 ps mean; **missed** (route-21: 633.7 and 710.1 ps; route-16: 658.3 and 787.4 ps) | make clock-tree on kangaroo_srf-route-29 through its ECO |
| clock skew | at most 100 ps | 73.7 ps over the flat design's 48,775 registers routed at SS, met (route-21: 115.7 ps, its latest registers the scan lockup latches at their falling edge; route-16: 153.7 ps) | make clock-tree on kangaroo_srf-route-29 through its ECO |
| static IR drop | 3% (0.5% a partition, 2.5% top), 2% VDDPLL | both partitions within their share in sign-off; top VDD 1.36%, VSS 1.34%, VDDPLL 0.00% in sign-off (route-8: 1.28% each) | sign-off ir on srf_part-route-6, cs_switch-route-6, kangaroo_srf-route-11 and -8 |
| scan | chains of at most 1,500 flops, shift simulation through every chain | 8 chains of 1,204 to 1,208 flops in `srf_part`, 623 to 630 in `cs_switch`, both shift clean (route-1 runs); top 40 chains of 751 to 1,328 flops through the partitions, 56 lockup latches, shift clean with the PLL configuration held | make scan-shift; kangaroo_srf-route-4 |
| phase of `core_clk_out` | within 5% of the period of the port registers' clock (review finding DR-12) | -10.5 ps at SS from the mean of the 3,632 port registers, against 44.4 ps (route-21: -22.5 ps at SS and -43.5 ps at FF) | make clock-tree on kangaroo_srf-route-29 (SS); route-21 |
| four-state simulation | no unknown control output after reset | 81 control outputs known over 500 cycles | make four-state, CI at cbafc41 |
| PLL keep-out, output load, configuration timing | clear ring, at most 12 fF, 120/60 ps | make pll-keepout and make pll-load pass on the routed top (route-4); `u_pll/cfg` setup slack +7,269.7 ps at SS and hold slack +284.8 ps at SS and +91.5 ps at FF beyond the view's 120 and 60 ps (make flat-timing, route-29; route-21: +7,269.1, +263.0 and +80.5 ps) | kangaroo_srf-route-4, kangaroo_srf-route-29 |
| cells | about 23,000 / 20,000 / 11,000 | 59,398 / 30,149 routed (route-2 runs); top 44,896 routed after its ECO (route-29; route-21: 44,849) | route-2 runs, kangaroo_srf-route-29 and -21 |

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
- The global route's estimate of the clock trunk: it divided the 0.16 um wire's resistance by its
  width, where the kit's extraction does not, and from commit c1ddef6 it prices the trunk as
  extracted, which follows route-16's extracted taps three times more closely.
- The taps balanced on the route: from commit e23b450 a stage between the shift stage and the
  global route balances the top's taps again on a first global route, by whole delay buffers.
  Routed (run `kangaroo_srf-route-18`), the flip-flops' skew fell from 94.7 to 64.5 ps and the
  flat design's from 153.7 to 107.7 ps.
- Slew on the top's fanout trees: a tree with more than four top buffers gets a strong buffer in
  front of them and a tie cell's net gets no tree (commit b44f70b), which takes 144 of
  route-16's 177 slew misses away at detailed placement (run `kangaroo_srf-place-20`).
- The shift stage's functional inputs: their hold is left to the functional stages, which weigh
  each hold cell against the functional setup (commit 5dbf82b), where the shift stage had put a
  127 ps hold cell on `mem_st_ready` (run `kangaroo_srf-route-20`).
- The register port's test clock on the global route: a stage of its own in scan shift balances
  it again after the balance stage (commit 5af132c), which on the release run's estimate took
  shift hold at SS from -92 to -7 ps (run `kangaroo_srf-route-23`, not yet routed).
- The lockup latches' falling edge: the balance stage moves each latch up its tap's subtree to
  the net whose falling edge meets the tap's flip-flops (commit 21699e0), which put the latches'
  falling edges among the flip-flops' rising edges on the release run's global route, and a
  latch whose pin's slew is then over 50 ps goes one net back (commit ec0c04a). Delay
  chains of inverters, tried for the same end, widened the fast corner's skew by 21 ps and were
  not kept (run `kangaroo_srf-cts-22`).
- The top's ECO on a routed database: it mends hold to every level's margins and its router
  stops after 15 rounds (commits bdcab19 and f7bbb37). On route-18 it took hold and removal to
  passing at every corner and the slew misses from 166 to 29 (run `kangaroo_srf-route-21`).
  On route-29 it took functional hold from -32.6 ps at FF to passing at every corner.
- The top's clock skew: 73.7 ps over the flat design's 48,775 registers at SS on route-29,
  within the 100 ps, with the lockup latches' falling edges among the flip-flops' rising edges
  (commit 21699e0), and sign-off's clock check passed on route-29 (not on the build of commit
  5b3dd61 from an empty folder: see Open).
- CI: lock, configurations, bench, mutants and coverage at every level, both partitions through
  placement, early sign-off of every level, the floorplan check and its cases, the four-state
  simulation, the bench with its internal probes, the memory port's equivalence with commit
  1c184f6, the stream depth and crossing name checks, and the other checks' cases.
- The balance stage's crash on the slices' last select: its cause, the stage's own edits of the
  `core_clk_out` tap's chain under the timer's generated clock, is fixed in commit 51e33eb, and
  place-24 built again passes the stage (record: The beat valid's cone, the balance stage's
  crash, and the release run again).

- Five faults found at the pins, mended in commit 6abf03e with a bench run or check for each
  that fails on commit 2aedf25 (see the table at the top): `conditional` (a sequential read
  started on a buffer whose last stream was conditional, while a conditional read runs),
  `lock_loss` (a `PLL_CONFIG` write of the loaded value after a loss of lock, then a new value,
  and a value replaced during its relock wait), `index` (write streams of kinds 2, 4 and 5 ending
  one record into a line, and a full load lane, under index reads on that sub-bank every cycle;
  done within 39 cycles of the last record), `make stream-depth` and `make crossing-names`, each
  with planted cases.
- The interface states the behaviour at the pins that a verifier had to guess: the status pins
  after a core reset, the register port at `rst_reg_n`, the zero-share busy pulse, valid/ready
  hold, line wrap, descriptor writes while active, the load lane's credit, the PLL's reference
  range, and bounds on a stream's end after its last record or its STOP and on `seq_stall`.

Open (the misses of sign-off and of the project's own checks are listed in `signoff/pending`
with their figures):

- The top's sign-off (run `kangaroo_srf-route-29` through its ECO, the RTL of commit 8dd02dc):
  setup -217.4 ps at SS on 221 endpoints, 194 in the memory port's store slices, whose worst
  paths start at the west slice's mask copy (commit 1f90801 keeps the beat control's own mask
  apart; run `kangaroo_srf-route-30` builds the top on it and is not yet routed), and -20.1 ps
  at TT on 3 (`mem_ld_valid` into `ld_beat_q`); scan shift hold -33.0 ps at SS on 27 endpoints,
  the register target's read data into the register port. In route-16 `mem_st_ready` into the
  east slice took 478 ps after the port's 445 ps budget; it must stay unregistered (C-3).
- The top's router: 100 markers after the ECO's 15 rounds, 63 of them shorts of top nets on the
  partitions' obstructions and M6 straps 0.1 to 0.3 um inside their east edges (and u_srf3's west
  edge) in the SRAM rows, and spacing and end-of-line faults at their north edges (review finding
  C-2). LVS reads 2 shorts, one between VDD and VSS through two top nets, and the DRC deck 25
  faults on 410 of its 2,050 windows (M6 bends at u_srf2's east edge, M7 and V6 spacing at the
  north edges). The markers stood at
  about 120 from the ECO router's third round on (route-28: 15, route-21: 62, route-12's ECO
  router 6 after 64 rounds). Every short lies in the 0.25 um strip along a partition's east or
  west edge where its abstract leaves M4 open for the pins while M5 and M6 stay obstructed;
  leaving M4 open only beside the pins has not been tried.
- Sign-off's clock check on the top, failed by the build of commit 5b3dd61 from an empty
  folder: port registers 49.2 ps from the mean at TT and 67.8 ps at FF (`u_reset_ready`) against
  44.4 ps, clock slew 62.3 ps at TT on `scan_lockup_23_core` against 60 ps, and one item not
  named. The tree fed at its middle (commits 7c8fd85 and a735c96) reads the port registers
  within the limit at SS and FF on its tree stage's estimate and at the end of its balance stage
  (run `kangaroo_srf-route-32`, +19.2 and -16.9 ps), and with the lockup latches' slew read on
  up-to-date timing (commit 4135316) the worst clock pin slew reads 42.3 ps at SS at the end of
  the balance stage and 52.0 ps at the end of the global route stage, on the flow's estimates
  (run `kangaroo_srf-route-33`). Its detailed route has not ended, and the check has not run on
  the new tree.
- Sign-off's record check: `runs/signoff.csv` holds the top's figures of run
  `kangaroo_srf-route-12`, from which route-29's cell area, synthesised cells and wire length
  differ; they are renewed with `--record` on the top's next full run.
- Slew on 11 pins, the worst the partitions' `scan_en` inputs (0.158 ns against the views'
  0.028 ns) and two repeaters of long nets, and 34 partition pins over their 10 fF load at SS
  (39 at FF), the switch's lane ports.
- Clock insertion: 630.4 ps mean and 664.3 ps latest at SS against 595 ps (route-29; skew 73.7 ps
  is met). Three trunks have missed it: single width (route-8), 0.064 um (route-10) and 0.16 um
  (route-11 and later), since the kit's extraction gives the wide trunk the resistance of the
  narrow one; `u_srf0`'s pin is reached after about 350 ps of trunk. The plan's fallback, the
  partitions' clock pins at the centre of their logic, has not been tried. A trunk on M8 is ruled
  out, since the limits hold the top's routing to M7.
- Flat timing at FF misses hold by 4.5 ps at one endpoint, `g_tap[3].u_tap.lane0_q[4]`, which
  sign-off passes on the partitions' views; the functional mode of `make flat-timing` also times
  the partitions' scan inputs at speed, which sign-off holds off by `scan_en`.
- The partitions' port budgets in flat timing: `make port-budgets` on route-16 gives 16 findings.
  Every SRF copy's memory and lane ports miss their 450 ps (outputs 633.6 to 714.4 ps at
  `mem1_st_valid`, inputs 558.5 to 582.3 ps), the switch's lane ports and the outer copies'
  switch ports their 575 ps (`u_srf0`'s `sw1_cw_data` 731.8 ps), and `u_srf2` and `u_srf3`'s
  outputs their hold budget (-60 ps against -40 ps); `u_srf1` and `u_srf2`'s switch ports pass
  (route-8: 10 of 14 port groups missed). Since commit 733c617 the partitions' views carry their
  load and slew budgets (10 fF, 28 ps).
- No bound is given for the end of a memory load, whose lines can lose their sub-bank, the write
  path and the read path for its merge read to urgent lines of the other engines, or for the wait
  of an index read that meets bank conflicts. Both are stated in the interface as unbounded.
- The bench's PLL model locks after any change of its configuration, so no configuration that
  fails to lock can be driven; the `lock_loss` run replaces a value during its relock wait
  instead, a case that the bench reaches only when the reference moves within about six
  reference cycles of the lock. The full load lane of the `index` run was found by trial and
  depends on the arbitration's present timing.
- The memory load rate beside the aligned workload fell from 0.981 to 0.717 beats a cycle with the
  load lanes' seven-place flag (C-13). The specification gives no bound, and the four throughput
  figures are unchanged.
- `srf_part`'s switch inputs `sw0_wb_data[*]` keep only +1 to +2 ps of hold at FF in its own
  sign-off, where no hold cell fits with 15 ps of setup to spare. In the flat design of run
  `kangaroo_srf-route-11` every partition input keeps 8.3 ps of hold.
- The top's detailed router peaked at 22.3 GB in run `kangaroo_srf-route-11` with nothing else
  running (35.4 GB in route-10, where it was killed with a partition run beside it), so no other
  large run should share the machine with that stage.
- Sign-off's mutant check catches 28 of 30 at the top and 20 of 20 in control (CI on commit
  1f90801; 29 of 30 on commit 54d2607, whose draw differed where the memory port's lines moved).
  `srf_mem_port.sv:271` holds bit 0 of `~mask_keep` at 0, so the beat valid always waits for
  lane 0. Every mask that the port loads has bit 0 set (a last beat's mask is
  `(1 << (length mod 8)) - 1`, or all lanes), and the mask is all ones until a store has started,
  so no reachable state tells the mutant apart and no test at the pins can catch it; the
  sign-off's proof does not settle it, since the mask register has no reset. The other survivor,
  `srf_arbiter.sv:80`, gives a load's merge read with slack the rank
  of an urgent memory line, so that read goes ahead of a write line with slack on the same
  sub-bank. The interface leaves the order of lines with slack free, so no rule at the pins can
  catch it. On commit 12eb76f two more survived, each holding one bit of the index arbiter's
  allocation-order matrix at 0 (`srf_arbiter.sv:105` in `srf_part`, `srf_arbiter.sv:98` at the
  top), so that one entry of port 0 lost to a newer entry of port 1. The `index` run of commit
  3b31dfd also runs its reads beside streams with port 1 busy and port 0 in bursts, and catches
  both.
- Ten mutants of the partitions' sign-off survived on the bench of commit 194ae4d (five in
  `srf_part`, five in `cs_switch`). The `conditional` run now catches one (sign-off's mutant check
  in CI on commit b08558f no longer lists it): a STOP of any engine ended the compaction
  (`cs_switch.sv:198`), and a conditional write must take every record up
  to its length while a sequential read and a conditional read beside it are stopped. Eight
  change nothing that the interface specifies at the pins:
  - `srf_bank.sv:211` drops bit 30 of a switch head only where two read engines of one bank serve
    the switch with valid heads. The stream controller refuses a conditional read while any
    conditional read is in use, and a head is valid only while its stream has records left.
  - `srf_write_buffer.sv:90` leaves slot 1 out of the write buffer's forecast. The buffer is
    urgent only while another slot is complete, so only a line with slack loses the write path
    to the load lane for a cycle. In the 12 runs the forecast changed 12,565 times, never while
    urgent.
  - `srf_arbiter.sv:236` lets a load lane's merge read claim the write path, and
    `srf_arbiter.sv:238` hands the write path to the write buffer in the cycle after a load line's
    grant. An urgent write line wins in both cases, so only the cycles of lines with slack move.
    The load lane's credits keep it from overrunning, `mem_ld_ready` follows the partitions'
    load flags, and a load's end has no bound.
  - `cs_compact.sv:62` and `cs_expand.sv:203` take the reset off the compaction's `accepting`
    and the expansion's `stall`. Both follow their inputs in reset, which are 0 once the
    command pipeline has emptied, a few edges into a reset of at least 64 cycles. `seq_stall`
    still clears within six edges, and it is void while `seq_ready` is low.
  - `cs_compact.sv:166` raises the compaction's busy flag from its last stage alone. The flag
    only reaches the stream controller, where the banks' write engines stay busy until their
    share is written or 8 cycles past the STOP, which covers every earlier stage.
  - `cs_lane_buffer.sv:57` lets lane 4 ask for a refill in a START's cycle. That needs records
    of the previous conditional read still to fetch, which the controller's refusal, a STOP
    and a reset all rule out.
- The `index` run's order checks judge a read only where a newer read of the other port went
  ahead while it waited and it did not return right after its own port's previous read. Two
  reads allocated in the same cycle are never judged, since the interface leaves their order
  free, and the top's matrix mutant above fails only two reads of cluster 1, so a change of
  timing could lose it. Its streams of 8,192 records may end before the later sub-banks' reads,
  which then meet less stream traffic; this was not checked.
- The bench does not check the end bounds of the stream kinds (the record and STOP columns of
  the interface's kinds table). `tail_done` only allows 200 cycles after the last record, where
  the `index` run reads 25 cycles for kind 2, 31 for kind 4 and 28 for kind 5 against bounds of
  33 and 39.
- A conditional write cannot be held off, so the stream write buffer must keep at least one free
  place while it is open. The probe `srf_write_buffer_probe`, which `make bench-probes` binds to
  both write buffers of every bank, fails the run in any cycle below that, and the planted case
  `late_urgency` (urgency at one free place instead of four) fails it. With the bench of commit
  bdd10ef it saw no fewer than three free places in any of the 15 runs. The load lane may fill,
  since its flag holds the memory port off. A full lane's line, like the lines and merge read of
  a closed write buffer, asks for its sub-bank as urgent, so index reads cannot hold it off; the
  `write_tail` run holds a full lane and every kind of write stream's last line under index reads
  on their sub-bank every cycle and finds each stream done within 39 cycles of its last record.
- `make signoff` from a clean checkout has not been run end to end in one sitting: the release
  run is under way (see Release), and the top has no routed database that passes. Its global
  route took about 3 hours up to route-13, most of it in setup repair passes that did not move
  its worst path; with the placement of commit 385f6ae its first route takes 10 minutes, and the
  whole stage 1 h 28 min at 8 threads (route-16), most of it in the electrical repair and the
  setup repair.
- At global route the worst path is `mem_st_ready` to the westernmost store slice's output
  registers (route-18: -125 ps at `g_out_slice[0]`). Every port path pays about a tenth of the
  clock insertion to the 5% OCV, since its budget counts from a reference register's clock,
  derated late, and the capturing register's clock is derated early with no credit for the
  shared trunk: 100 ps on that path in route-16's sign-off. A 445 ps input budget then leaves
  290 to 320 ps for the way to the register (record: The trunk priced as extracted on the global
  route, and the taps balanced there). The electrical repair at global route costs the new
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
README itself is of the commit that carries it. The top's routed figures are of runs
`kangaroo_srf-route-18` (commit e23b450), `kangaroo_srf-route-16` (commit b3bfcf0) or
`kangaroo_srf-route-11` (commit 2d9dd1d) where each is named, and of run `kangaroo_srf-route-8` (commit 7f762b1, its last full sign-off)
elsewhere. The top's placement and global-route figures of runs `kangaroo_srf-route-14` to
`kangaroo_srf-route-18` are of commits 385f6ae, 94fa5f4, b3bfcf0, c1ddef6 and e23b450, and runs
`kangaroo_srf-place-20` and `kangaroo_srf-route-20` are of commit b44f70b. The partitions' sign-off is of runs
`srf_part-route-9` and `cs_switch-route-9` (commit 35fcc85), `srf_part-route-10` and
`cs_switch-route-10` (commit 21699e0) and `srf_part-route-11` and `cs_switch-route-11` (commit
1c184f6), all on the same partition RTL. Runs `kangaroo_srf-route-25` to `kangaroo_srf-route-27`
are of commits 1c184f6 and bfed6bd. Runs `srf_part-route-12` and `cs_switch-route-12` are of commit 194ae4d, and
run `kangaroo_srf-route-28` of commit 17fa5c3, which differs from 194ae4d only in the top's
placement script; route-28's detailed route ran at 12 threads, and its ECO step for long wires is
of commit c5d5e9c. The bench additions for the partitions' mutants are of commit b08558f. Runs
`srf_part-route-13`, `cs_switch-route-13` and `kangaroo_srf-route-29` are of commit 8dd02dc (the
switch was built at commit fec06b1, whose switch RTL and flow are the same), and the bench's
index order tests of commits 12eb76f and 3b31dfd. Route-29's ECO, final stage, views, sign-off,
flat timing and clock-tree check ran on that commit's flow (from a checkout of commit 75dd651,
which changes only documents). Run `kangaroo_srf-route-30` is of commit 1f90801.
