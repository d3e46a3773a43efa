The top's test clock, slew, drop and hold
=========================================

Run ``kangaroo_srf-route-3`` had its first full sign-off run, and run ``kangaroo_srf-route-4``
rebuilds the top from its floorplan (die 818.400 um wide, flow of commit 524349c) on the
partitions of runs ``srf_part-route-4`` and ``cs_switch-route-5``, with the fixes below.

Full sign-off of run kangaroo_srf-route-3
-----------------------------------------

The whole run took 64 minutes on six threads, 3,833 s of it in the DRC deck (410 of the die's
2,050 windows):

.. code-block:: text

   SIGNOFF FAIL kangaroo_srf (not signed off): 21 passed; failed: record; open: routing, ir, drc,
     lvs, slack, clocks, electrical, levels
   fail drop/VDD: 2.6957 % (at most 2.5), 18.9 mV at clock_tap_group0_12 (761.832, 237.87)
   fail drop/VSS: 8.9783 % (at most 2.5), 62.8 mV at u_pll (790.148, 220.39)
   fail rule/M6.AUX.3: 2 of 'M6 may not bend' at (406.48, 162.75) in kangaroo_srf
   fail shorts: 1 shorts: VDD to VSS to net13960 to net8882

The benches, equivalence, gate-level simulation, crossings, the grid, the macros and mutants pass
on it; the record check failed only on a pending row that the full run made stale. The project's
drop check on VDDPLL reads its map: 0.000% (0.002 mV) against 2%. The top's scan shift simulation
on its routed netlist passes: 40 chains of 752 to 1,328 flops through the partitions' netlists,
with the PLL configuration held at 0x0009 through 1,528 shift cycles (395 s).

Test clock of the register port
-------------------------------

The functional setup miss of run ``kangaroo_srf-route-3`` (-430 ps, ``u_reg_target.u_req_sync``
to ``access_addr``) was hold cells: five HB4 cells, 650 ps, on each of the register target's data
inputs. They came from scan shift, where ``test_clk`` reaches the register port's registers
through their own clock mux and a stock tree, 231 ps after the pin at the slow corner, and the
core's registers through the core mux, the trunk and the tap delays, 803 ps after it. On one clock
the 570 ps between them were hold misses on every path from the register port into the core
(-546 ps before repair, 720 hold cells).

The shift stage now first puts delay buffers (LVT ``BUFx4f``) between ``test_clk`` and the
register port mux's test input, in rounds as the top's tap balance does, until that tree reaches
the mean of the others. In functional use ``test_mode`` holds the mux on ``reg_clk``, so the
chain is on no functional path.

.. code-block:: text

   test_clock_before        register port 230.8 ps (125 registers), rest 802.8 ps
   test_clock_round_3       33 delay buffers, register port 798.5 ps, rest 804.3 ps
   before_hold_wns_slow_ns  -0.039   (-0.546 in run kangaroo_srf-cts-2)

Slew
----

Of the 160 slew misses of run ``kangaroo_srf-route-3``, 8 lay on the ``scan_en`` tree, whose port
buffer drove the four top buffers across 690 um (2.2 ns), a few on ``test_mode``'s 11 loads across
the die (up to 1.7 ns), which had no port buffer since it is under case analysis in both modes,
and the rest on
150 to 280 um nets behind BUFx2 to BUFx5 repair buffers, which extraction read about 1.6 times
slower than the global route's estimate that had repaired them (the extracted resistance equals
the flow's own).

- Each load of a fanout tree's net farther than 120 um from its driver gets a chain of repeaters
  on the straight line to it, moved off the partitions to the nearer channel edge (62 on the top).
- ``test_mode`` gets a port buffer before ``repair_design``.
- The top repairs slew to 60% of the limit at placement and at global route (706 nets at global
  route, 1,026 buffers).

Drop
----

- The PLL's VSS reached the grid only over two M8 joins across its 8 um ring. Its M9 VSS straps
  are now bump pins of VSS, as its VDDPLL straps are of VDDPLL.
- The legalizer had stacked the taps of five column groups and their delay chains in the north
  channel's corner beside the PLL ring, since their centroids lie under the ring. Such taps now
  stand on the trunk 4 um apart westward from its end.

Hold
----

Extraction read the top's fast-corner hold up to 40 ps worse than the global route's estimate
(+10 ps there, -30 ps on 107 endpoints routed), so the top now repairs hold to 20 ps at global
route. A margin of 40 ps put 6,034 endpoints under repair, a buffer each, and was stopped after
1,100; at 20 ps it was 2,092 endpoints and 2,094 buffers.

Figures
-------

.. code-block:: text

   stage         run                    setup_wns_slow  notes
   detail        kangaroo_srf-place-4   -0.375 ns       29,897 cells, 81.3%
   clock tree    kangaroo_srf-cts-3     -0.449 ns       insertion 716.7 ps mean (672.5 to 832.1), skew 159.6 ps
   global route  kangaroo_srf-route-4   -0.355 ns       fast -0.140 ns, hold +16 ps, overflow 5,144, 37,322 cells

The detailed router went from 15,380 markers after its first round to 7 after fourteen, in about
70 minutes on eight threads with the machine to itself (resident size up to 41 GB); the ECO
passes the top through. Extracted:

.. code-block:: text

   final (extracted)   setup_wns_slow_ns -0.364   setup_tns_slow_ns -113.108   setup_failing 1248
                       setup_wns_fast_ns -0.111   hold_wns_fast_ns  -0.038     hold_failing  84
                       insertion_clk_core_slow_ps mean 713.7 min 661.0 max 833.7 (4825 registers)
                       macro_clock_clk_core_slow_ps min 433.3 max 495.5 (5 pins)
                       skew_clk_core_slow_ps 172.6   clock_pin_slew_ps 64.5
                       cells 37,322   cell area 5,225.4 um2   SLVT 9.4%

Sign-off of run kangaroo_srf-route-4
------------------------------------

A full run on ten threads (``signoff run signoff/kangaroo_srf.toml -j 10 --record``):

.. code-block:: text

   SIGNOFF FAIL kangaroo_srf (not signed off): 21 passed; failed: ir; open: routing, drc, lvs, slack,
     clocks, electrical, levels
   drop/VDD 1.14 %, drop/VSS 1.04 % (2.70 % and 8.98 % in run kangaroo_srf-route-3)
   fail slew/func/SS: 81 pins over; worst repeater_28201_27/A 0.7589 ns (at most 0.32)
   fail setup/func/SS: -0.36362 ns, u_cmd_switch.q[5]/QN to u_srf0/cmd_length[5]; 1381 of 12151 endpoints
   fail recovery/func/SS: -0.31553 ns, u_core_reset.core_rst_n/QN to u_seq_ready_sync.rst_n_out/RESETN
   fail hold/func/FF: -0.038198 ns, scan inputs within u_mem_port.g_store_lane[6]; 84 of 12083 endpoints
   fail port_skew/func/SS/clk_core: 0.052115 ns (at most 0.044445); 35 of 629 port registers over
   fail slew/func/TT: 60.245 ps (at most 60), u_mem_port.g_load_lane[2].data_q[6]/CLK
   fail rules/Short/M6: 8, rules/Short/M5: 1; lvs shorts: VSS to net9010 to net9195 to net9476
   fail rule/M6.AUX.3: 4 of 'M6 may not bend' at (406.48, 162.75), (572.42, 162.75) and 2 more

The run took 48 minutes (DRC 2,867 s on 410 of 2,050 windows). The drop check failed only on its
pending row, which this run made stale (the row is gone); ``levels`` stays open since neither
partition has passed a whole run.

What changed against run ``kangaroo_srf-route-3``:

- Drop passes at the top: VDD 1.14% and VSS 1.04% against 2.5%, and VDDPLL 0.000% (project check).
- The shift-mode port skew passes (518 ps against 500 before): the register port's test clock is
  balanced.
- The register target's setup miss is gone with its hold cells; setup is -364 ps against -430.
- Slew misses fell from 160 to 81, and 72 of those are on ``scan_en``'s tree: a level-1 net of
  17 loads spans the north and south channels beside ``u_srf3``, and the repeaters added on its
  long branches still hang on that one net (0.53 to 0.76 ns at their inputs). The tree's clusters
  need a bound on their span, not only on their count.
- The routing check's misses fell from 36 to 9 and the detailed router's markers from 25 to 7,
  all M6 shorts with the partitions' VSS pins over their SRAM rows and one M5 short at
  ``u_srf1``'s edge.
- The recovery bound to ``seq_ready``'s synchronizer at the west edge is now missed by 316 ps:
  ``core_rst_n`` and the PLL's ``lock`` meet in a gate in the column (777, 82 um) and run 775 um
  along the south channel, behind buffers that zigzag between the channel and the partitions'
  edges.
- Hold at the fast corner is -38 ps on 84 endpoints (scan inputs within the store lanes) despite
  the 20 ps margin at global route, and port-register skew is 52 ps against 44.4.

Flat timing and the project's checks
------------------------------------

.. code-block:: text

   make flat-timing (kangaroo_srf-route-4, srf_part-route-4, cs_switch-route-5)
   mode   corner   setup WNS   endpoints   hold WNS   endpoints
   func   slow     -565.8 ps   3,060       -28.0 ps   9
   func   fast     -127.9 ps   114         -38.2 ps   99
   shift  slow     -158.4 ps   2           -28.0 ps   9
   shift  fast     met                     -38.2 ps   99

   level          endpoints     setup ps      hold ps      (func, slow)
   kangaroo_srf       12142       -330.1        -28.0
   u_srf0             20418       -565.8         10.3
   u_srf1             20418       -379.1         10.3
   u_srf2             20418       -115.1         10.3
   u_srf3             20418       -123.2         10.3
   u_switch           10064       -237.3         30.1

The worst flat paths run inside ``u_srf0`` and ``u_srf1`` from their command inputs, which the
top delivers late: ``u_cmd_switch`` sits in the column, 750 um from ``u_srf0``'s pins, and the
last 350 um of ``cmd_length[5]`` is one unbuffered wire, since the top repairs no setup after its
tree.

.. code-block:: text

   make clock-tree    registers 683.9 ps mean (654.3 to 833.7), insertion 833.7 ps at
                      scan_lockup_37_core (limit 595), skew 179.4 ps over 48,498 (limit 100): FAIL
   make scan-shift-kangaroo_srf   40 chains of 751 to 1,328 flops, PLL cfg held at 0x0009: PASS
   make slvt          9.4% of the top's cells: PASS
   make pll-keepout   PASS;  make pll-load   PASS;  make vddpll-drop   0.000%: PASS
   check_floorplan.sh kangaroo_srf on final.odb: channels at most 12.00 um, 40 chains: PASS

What is left
------------

- The memory port's load control from ``mem_ld_valid`` (-210 ps at TT, -355 ps at SS at global
  route): its pin sits above the switch, its gates in channel D's south end and in the column,
  and after the pin's 445 ps budget six gates of logic remain. A placement region there stopped
  the placer before (GPL-0305).
- The command broadcast from the column to ``u_srf0`` and ``u_srf1``.
- The recovery path to ``seq_ready``'s synchronizer.
- ``scan_en``'s tree: clusters bounded by span.
- Clock insertion (684 ps mean, 834 ps latest, against 595) and skew (179 ps against 100).
- Hold (-38 ps) and port-register skew, which wait for a top ECO that does not run yet.

The picture ``runs/kangaroo_srf_routed.png`` is of this run's final database, made by
``flow/image.tcl`` (900 pixels wide).
