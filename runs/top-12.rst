The shift stage's inputs, the test clock and the lockup latches on the global route, and the release run
========================================================================================================

Route-18's sign-off and route-20's shift stage left four classes of miss in the top's tree and
repairs, each read here from the stage logs and sign-off's reports: a 127 ps hold cell on
``mem_st_ready`` from the shift stage (route-20), the register port's test clock left late by the
balance stage (route-18's -114.9 ps shift hold), a hold margin in the ECO that had outlived its
measurement, and the scan lockup latches, which open on the falling edge, reading up to 43 ps
after the latest flip-flop. Commits 5dbf82b, 5af132c, bdcab19 with f7bbb37, and 21699e0 take them
at their causes. Two other ways with the latches, delay chains of inverters and chains split by a
pair of inverters, were tried and not kept. Run ``kangaroo_srf-route-21`` takes route-18's routed
database through the ECO stage, the first ECO on a routed top since commit 3ba36ac. The release
run, ``make -k signoff`` in a fresh clone with an empty build folder, started on these commits.

Probes ran with the partitions of runs ``srf_part-route-9`` and ``cs_switch-route-9`` and build
folders of their own under ``/var/cache`` or ``/tmp``.

The shift stage's functional inputs
-----------------------------------

Route-20's shift stage put a 127 ps hold cell (``HB4xp67``) on ``mem_st_ready``'s input, the memory
port's most critical input, which drives the store slices' hold selects unregistered (review
finding C-3). The stage repairs hold against the shift mode's 10 ns setup, so it sees no cost in
that cell. The cluster, sequencer and memory ports reach the same registers over the same tree in
both modes, with budgets from the same mean arrival, and from commit 5dbf82b the top's shift
stage leaves their hold to the functional stages, which weigh each hold cell against the
functional setup (a false path for hold from those 1,026 inputs in that stage's session alone;
sign-off and the final shift report still time them). On route-20's tree the stage then leaves
``mem_st_ready``'s net with its port buffer alone, takes 225 fewer cells (42,246 against 42,471)
and ends with the same shift hold (-69 ps at SS and -5 ps at FF on its placement estimate, on 34
endpoints, as before).

The register port's test clock on the global route
---------------------------------------------------

Route-18's sign-off read shift hold -114.9 ps at SS from ``u_reg_target.resp_rdata[28]`` into
``u_reg_port.reg_rdata[28]``: the capture register's test clock came 231.7 ps after the launch's
(late against early arrival, 895.0 against 663.3 ps). The register port's registers take test_clk
through a chain of 31 ``BUFx4f`` and their own mux, which the shift stage balances to the rest of
the tree on the placement estimate (781.4 against 793.2 ps in route-20's shift stage). The
balance stage then moves the core's taps on its global route (192 buffers out and 4 in on route-16's tree in route-18), and
the chain, which it does not see, was left late.

From commit 5af132c a stage of its own in scan shift follows the balance stage, reads its global
route and balances the chain again, by whole buffers in front of the mux, routing the changed
nets incrementally (``flow/kangaroo_srf/test_balance.tcl``). On route-18's balance database:

.. code-block:: text

   test_clock_before        register port 874.7 ps (126 registers), rest 781.6 ps, 31 delay buffers
   test_clock_round_0       25 delay buffers, register port 770.3 ps, rest 781.6 ps
   shift hold at SS         -99 ps on 44 endpoints before, +5 ps after (the route's estimate)
   shift hold at FF         -29 ps before, -9 ps on 8 endpoints after

The shift stage's own balance, now the same procedure with the placement estimate, gives route-20's
tree the same 31 buffers and the same figures as before. The new stage has not been routed.

The ECO's hold margin
---------------------

The top's ECO mended hold to 25 ps, for the 18 ps by which route-11's flat timing had read the
worst hold below the flow. In route-18 sign-off read it 1.0 ps below the flow's final report
(-24.0 against -23.0 ps at FF) and flat timing 2.5 ps above it (-20.5 ps). At 25 ps the ECO put
4,509 hold cells into route-18's routed database, a tenth of its cells, and the run was stopped.
From commit bdcab19 the top mends hold to every level's margins, 10 ps and 15 ps on inputs, and
the ECO's detailed route stops after 15 rounds, as the detailed route stage does (commit
f7bbb37): route-12's ECO router had taken 64 rounds and 3 hours.

Delay chains of inverters
-------------------------

Route-18's latest registers are the 48 scan lockup latches, which open on the clock's falling edge.
Read stage by stage on route-18's extraction, the falling edge gains on the rising edge in every
cell of the tree, most in the taps' delay chains: 1.5 ps in each ``BUFx4f``, so that behind
``clock_tap_group0_9``'s 28 buffers it comes 56.1 ps after the rising edge (measured from the PLL
pin's own edges, late arrivals at SS), against 10.7 ps at ``clock_branch_0`` before the chain.
``scan_lockup_19_core`` on that tap reads 59.1 ps later on its falling edge than on its rising
edge. The kit's Liberty gives an ``INVx4`` the same delay on both edges (6.77 and 6.79 ps a stage
in a chain of 28 at SS), and in a pair each edge crosses one rising and one falling output.

Run ``kangaroo_srf-cts-22`` built the taps' chains of ``INVx4_ASAP7_75t_SL`` pairs in place of
``BUFx4f`` (an uncommitted change of the tree and balance stages), from route-20's detailed
placement (commit b44f70b, 4 threads), and was judged at the balance stage:

.. list-table:: The taps' delay chains, buffers (route-20) and inverter pairs (cts-22)
   :header-rows: 1

   * - figure
     - ``BUFx4f``
     - ``INVx4`` pairs
   * - tree stage, register skew at SS and FF (placement estimate)
     - 130.5 and 142.5 ps
     - 78.6 and 160.0 ps
   * - tree stage, setup at SS after its repair
     - -190 ps, -31.9 ns, 745 endpoints
     - -304 ps, -54.7 ns, 1,122 endpoints
   * - tree stage, cells
     - 42,120
     - 44,876
   * - balance stage, register insertion at SS, mean
     - 679.4 ps
     - 712.3 ps
   * - balance stage, register skew at SS and FF (its global route)
     - 85.5 and 146.9 ps
     - 74.7 and 167.9 ps
   * - balance stage, setup at SS
     - -270 ps, -82.1 ns, 880 endpoints
     - -316 ps, -55.0 ns, 1,215 endpoints
   * - balance stage, hold at FF
     - -9 ps on 3 endpoints
     - -58 ps on 147 endpoints

The slow corner's skew fell, but an inverter pair speeds up more from SS to FF than a ``BUFx4f``,
so the fast corner's spread grew by 17 to 21 ps, and the tree stage's hold repair put its
difference into setup paths: its worst path, ``u_stream_control.count_q[1][8]`` into
``s2_count_q[8]`` (-304 ps), runs through five ``HB4xp67`` hold cells of 124 to 152 ps each. The
mean insertion also rose by 33 ps. The change was not committed, and the run was stopped at the
start of its global route stage.

Split chains for the lockup latches
-----------------------------------

A tap whose registers include a lockup latch got an ``INVx4`` after the first half of its delay
chain and one in front of the tap, so that each edge crosses half of the ``BUFx4f`` chain as the
other edge, with the chain's cells unchanged otherwise (an uncommitted change of the balance
stage, run on route-20's shift-stage database, 3 threads, the global route's estimate, late
arrivals at SS). 18 taps were split:

.. code-block:: text

   before the split   latches' falling edge 758.8 to 799.7 ps (48), flip-flops' rising edge 700.3 to 738.8 ps
   split              latches' falling edge 754.9 to 809.9 ps,      flip-flops' rising edge 713.8 to 767.8 ps
   split, one buffer  latches' falling edge 739.6 to 794.2 ps,      flip-flops' rising edge 708.9 to 751.1 ps
   out of each chain

The pair of inverters made each split tap about 29 ps later on both edges and took about 19 ps
from the falling edge's lead, not the 40 to 55 ps that the chains' buffers hold: the rest of the
lead is the trunk's, branches' and leaf buffers', which every tap shares. The latest latch stays
about 43 ps after the latest flip-flop. A pass that trims each split chain by its measured
growth stopped with a Tcl error and was not repaired; the change was not committed. A latch fed
from its chain a few buffers ahead of its tap, by a buffer of its own beside it, would take its
falling edge back by the whole lead, tap by tap; that has not been tried, since moving each latch
up its own tap's subtree did as much with no new cell (below).

The lockup latches moved up their taps' subtrees
------------------------------------------------

From commit 21699e0 the balance stage, after its rounds, moves each scan lockup latch's clock pin
up its tap's subtree, to the net whose falling edge meets the mean rising edge of the tap's
flip-flops best, and never later than where it was. The nets above a leaf are driven by the tap's
``BUFx12f`` and the tree's ``BUFx16f``, so one more pin costs them little. Run on route-20's
shift-stage database (3 threads, the global route's estimate, late arrivals at SS without the
clock's own edge), all 48 latches moved:

.. code-block:: text

   before   latches' falling edge 758.8 to 799.7 ps, flip-flops' rising edge 700.3 to 738.8 ps
   after    latches' falling edge 712.8 to 751.7 ps, flip-flops' rising edge 706.3 to 744.2 ps
   stage's register skew  85.5 -> 39.5 ps at SS, 146.9 -> 119.9 ps at FF
   setup at SS            -270 ps, -82.1 ns, 880 endpoints -> -270 ps, -81.7 ns, 877 endpoints
   hold at FF             -9 ps before and after

A lockup latch holds a chain's last bit for the next segment's first flip-flop through the
clock's low phase, so a falling edge some 40 ps earlier leaves its shift timing within that half
cycle; the routed shift timing is read by sign-off and the scan-shift simulation.

A net high in a subtree can stand far from the latch: ``scan_lockup_38_core`` on
``clock_drop_group1_1``'s net read 77.8 ps of clock slew on that estimate (77.7 ps in the release
run) against the limit of 60 ps, where every clock pin had read 43.7 ps before. From commit
ec0c04a a moved latch whose pin's slew is over 50 ps goes back one net down its path, a round at
a time. On the same database one latch went back, the worst clock pin's slew fell to 46.0 ps,
and the latches' falling edges read 705.1 to 751.7 ps beside the flip-flops' 701.6 to 744.2 ps.
The release run's balance stage had already run on commit 21699e0, so its top carries the 77.7 ps
pin.

Route-18 through the ECO stage
------------------------------

Run ``kangaroo_srf-route-21`` took route-18's routed database (commit e23b450) through the ECO
stage of commit bdcab19 at 4 threads: 2 h 22 min, of which its detailed route took 2 h 16 min
(15 rounds, 26.3 GB at its peak beside the release run's partitions). The stage read route-18's
extraction (setup -201 ps on 529 endpoints, hold -23 ps at FF on 79, 167 slew and 36 load misses),
gave 26 drivers of slew misses the strongest cell of their kind, resized 468 cells for setup (167
up, 301 to a faster threshold: -201 to -192 ps before the reroute), mended hold with 248 cells and
6 more on inputs, and routed all 47,567 signal nets again, 1,887 of them changed.

``make clock-tree`` and ``make flat-timing`` (route-9's partitions) and sign-off's parasitics,
slack, clocks, electrical and routing rows (``signoff run --only``, 1.6d):

.. code-block:: text

   flow, final   setup -199 ps at SS, -29.0 ns, 283 endpoints; hold +3 ps at FF; 62 markers
   slack         setup -199.2 ps SS (283 endpoints; st_mask_q[1] into g_out_slice[0].copy_st_valid_q),
                 -43.7 ps TT (120; mem_st_ready to g_out_slice[7]), met at FF; hold met in func at
                 every corner (route-18: -24.0 ps at FF), removal met (+12.4 ps at FF; route-18 -7.8);
                 shift hold -114.5 ps SS (75), -65.9 ps TT (39), -34.4 ps FF (30), the register
                 target into the register port, which this ECO does not repair
   electrical    slew 29 pins at SS (route-18: 166), worst wire46256/A 439 ps and the tie net's
                 repeaters; load 33 partition pins (u_switch/lane1_cr_data[3] 15.05 fF against 10)
   routing       62 markers as 12 shorts, at the partitions' edges (x 172 and 350 um) and north
                 edge (y 231.5 um), as route-18's 47
   clocks        port-register skew 57.4 ps at FF (13 of 584; route-18 62.1), passing at SS and TT;
                 clock slew 62.9 ps at TT on 4 pins (u_mem_port.st_mask_q[3])
   parasitics    pass

   flat func slow   setup -199.2 ps on 301 endpoints, hold +9.2 ps
   flat func fast   setup -8.2 ps on 21, hold +2.2 ps
   flat shift       hold -114.4 ps on 75 (slow), -34.4 ps on 26 (fast)
   PLL cfg          setup +7,269.1 ps at SS, hold +263.0 ps at SS and +80.5 ps at FF beyond 120/60 ps
   registers        48908, 633.7 ps mean, 594.4 min, 710.1 max (scan_lockup_38_core): skew 115.7 ps
   core_clk_out     -22.5 ps at SS and -43.5 ps at FF from the port registers' mean (limit 44.4)

The ECO mends hold, removal and most slew, and it leaves setup where the routed database had it,
since it only resizes. The reroute moved the clock nets as well: the earliest register went from
599.9 to 594.4 ps, so the skew grew from 107.7 to 115.7 ps, and flat timing reads setup 8.2 ps
short at FF where route-18 met it. Its markers are the same class as route-18's.

The release run
---------------

``make -k -j2 signoff SIGNOFF_FLAGS="-j 3"`` ran in a fresh clone of the repository with an empty
build folder (a link to an empty folder under ``/var/cache``), an empty HOME and CI's
environment (``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE``, ``TMPDIR=/tmp``):

- It started at 19:37 UTC on commit 5dbf82b.
- At 20:08, with both partitions in their detailed route, make was stopped and started again on
  commit 5af132c, which adds the top's test clock stage, since make reads its rules once. The
  stages that had finished were kept, and the two detailed routes began again.
- At 21:24, while the top's tree stage ran, the clone moved to commit 21699e0, whose one change
  is the top's balance stage script, before that stage began.

Every stage is stamped by the content of its inputs, so each result in the build folder is what
commit 21699e0 builds, and a stage reruns only where a later commit changes its inputs.

.. code-block:: text

   cs_switch-route-10   SIGNOFF PASS cs_switch: 28 passed (setup +2.8 ps, hold +4.5 ps), 21:06
   srf_part-route-10    SIGNOFF PASS srf_part: 29 passed (setup +14.5 ps, hold +1.2 ps), 21:42

Both partitions' netlists and final reports are byte for byte those of route-9.

The top, run ``kangaroo_srf-route-23``, at 8 threads:

.. code-block:: text

   tree stage     as route-20's: setup -190 ps, -31.9 ns on its placement estimate, skew 130.5 ps at SS
   shift stage    1,026 functional inputs left to the functional stages; 42,246 cells (route-20 42,471),
                  no hold cell on mem_st_ready
   balance        taps 670.0 to 684.2 ps after three rounds (175 and 25 buffers out, 5 in); the 48
                  lockup latches moved: falling edges 758.9-798.0 -> 713.0-749.6 ps beside the
                  flip-flops' rising edges at 704.7-743.1 ps (late, SS); register skew 39.0 ps at SS
                  and 118.4 ps at FF; setup -122 ps, -29.9 ns (route-20: -270 ps, -82.1 ns)
   test clock     register port 874.7 -> 770.3 ps against the rest's 782.0 ps (6 buffers out);
                  shift hold at SS -92 -> -7 ps, at FF -24 -> -18 ps
   global route   first route -149 ps, -30.7 ns at SS, no overflow; after its repairs -119 ps,
                  -20.8 ns on 408 endpoints, hold -9 ps at FF, no overflow and no guide across an
                  SRAM row; registers 679.2 ps mean (660.4 to 699.0), skew 38.6 ps at SS and
                  118.8 ps at FF, worst clock pin slew 78.2 ps (the latch above)

Its stages took: floorplan to detailed placement 10 minutes (from 21:09), the tree 8 minutes, the
shift stage 1 minute, the balance stage 11 minutes, the test clock stage 2 minutes and the global
route 1 h 2 min (to 22:44). The worst path of the global route is ``mem_st_ready`` into
``g_out_slice[1].out_q[30]`` (-118.9 ps). The detailed route took 1 h 14 min at 8 threads (29.0 GB
at its peak) and stopped after its 15 rounds with 29 markers (route-18: 47). The ECO stage began
at 00:00 on 2026-12-28 and read the routed database's extraction: setup -229 ps, -29.6 ns on 503
endpoints at SS, hold -24 ps at FF on 34 endpoints, 20 slew misses and 34 load misses (route-18's
database: -201 ps on 529, -23 ps, 167 and 36). It resized 18 drivers for slew, mended hold with
191 cells and 16 more on inputs, and was routing its 47,498 signal nets again when this record
was written.

The store slices' last select
-----------------------------

Behind ``mem_st_ready`` each store slice had one gate (``load``, ``mem_st_ready ? fill :
fill_empty``) and a buffer tree that took it to the enables of its 32 output registers: in run
``kangaroo_srf-cts-22``'s tree stage that way ran through 14 cells. Commit 9694985 made each
output bit take ``mem_st_ready`` as its last two-way select, between the slice's own choice for
a taken beat (``fill``) and for a held one (``fill_empty``), both kept through synthesis; the
behaviour is the same cycle for cycle, and ``make bench-probes`` passes all 12 runs on it. Run
``kangaroo_srf-place-24`` built the top with it from synthesis to the tree stage (4 threads, the
partitions of route-9, the RTL of that commit but for one comment), and both tree-stage databases were read with the same probe (placement
estimate, SS):

.. code-block:: text

                                   release run (route-23, 8 threads)   this RTL (place-24, 4 threads)
   mem_st_ready to g_out_slice[0]  -109.4 ps                           -45.4 ps
                   g_out_slice[1]  -134.0 ps                           +1.2 ps
                   g_out_slice[3]  -54.8 ps                            +20.7 ps
                   g_out_slice[5]  -75.3 ps                            +13.5 ps
                   g_out_slice[7]  -105.4 ps                           -36.3 ps
   tree stage's setup at SS        -190 ps, -31.9 ns, 745 endpoints    -261 ps, -4.0 ns, 98 endpoints

The worst path of place-24 is ``st_mask_q`` into ``g_out_slice[0].copy_st_valid_q``, the
beat-valid copy that every slice takes from one central cone: -397 ps at detailed placement,
where the release run's worst path was -120 ps elsewhere. That cone's place moves with each
placement, and it is the other open path of the memory port.

Place-24 was built again from synthesis with the committed RTL (4 threads) and taken to the
balance stage. Its first global route read -186 ps, -3.9 ns on 142 endpoints at SS (the release
run's: -127 ps, -27.5 ns on 566). The balance stage then stopped with a segmentation fault in the
timer (``sta::Genclks::copyGenClkSrcPaths``, in the arrival search after the first round's
legalization), and again at the same point when run a second time; the release run's balance
stage, route-20's and the probes on route-20's database did not. The cause was not found. So that
the flow at the repository's head is one that has run, the RTL change was taken back out
(``rtl/srf_mem_port.sv`` as before commit 9694985), and place-24 stays a probe.
