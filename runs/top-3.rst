The top's global route over the SRAM rows, and its placement
===========================================================

Runs ``kangaroo_srf-place-3``, ``kangaroo_srf-cts-2`` and ``kangaroo_srf-route-3`` (flow at commit
6566d30 and after) rebuild the top from its floorplan on the partitions of runs
``srf_part-route-2`` and ``cs_switch-route-2``.

No vertical capacity over the SRAM rows
---------------------------------------

The 34,000 M7 overflows of run ``kangaroo_srf-route-1`` lay in every gcell over the partitions'
SRAM rows, and the congestion report gave each of them no capacity at all:

.. code-block:: text

   violation type: Vertical congestion
       srcs: net:net9353
       comment: capacity:0 usage:1 overflow:1
       bbox = (228.0000, 157.3200) - (228.5700, 157.8900) on Layer -

Only about 340 nets cross the rows, never more than five in a gcell column, and the top's M7
straps cover 8.7% of the layer there as everywhere else. Removing the supply wires from a trial
route changed nothing. The cause is in the global router: when a block obstructs the layer just
below the top routing layer, the router copies that obstruction onto the top layer, taking it that
no via can reach down there. ``srf_part`` obstructs M6 over its SRAM row, so M7 lost all capacity
there, although the top's M7 crosses the row without any via. ``cs_switch``, which obstructs
nothing above M5, showed no such overflow.

The top now names M8 as its top routing layer with an adjustment of 1.0, which leaves M8 without
capacity and M7 as the real top layer, and the detailed router is given M2 to M7 before it starts.
On the same placed tree the overflow fell from 48,652 to 12,367 (M7 from 35,351 to 1,248).

The column and the channel beside it
------------------------------------

What was left lay at the east end, where the detailed router of run ``kangaroo_srf-route-2`` had
also left 9,100 of its 12,741 markers (x 700 to 800 um). Cell area per 100 um² there showed the
cause:

.. code-block:: text

   x (um)        690  700  710  720  730  740  750  760  770  780
   y 150 to 200    0    0    0    0    0    0   39-54  1-19  0-6  0-6
   y 0 to 10      30   32   36   37   36   34   53   48    3    0

The 6 um channel between ``u_srf3`` and the column held 30 to 50% cells, the column itself 6%. The
column's region held only the named registers (1,459 cells); synthesis leaves their logic
unnamed, so it stayed outside the region, as close to it as the placer could put it. Every net
between the column and the north channel also passes this channel, since the PLL ring closes the
column's top.

- The column's logic now joins its region before global placement: an unnamed cell joins when
  more cells on its nets are in the region than named cells, blocks and ports outside it, over
  rounds that stop when they begin to grow again (5,306 cells).
- The channel beside ``u_srf3`` is a full 12 um channel, so the die is 818.448 um wide.

Sequencer outputs and memory handshakes
---------------------------------------

``seq_ready`` came from a reset synchronizer that synthesis had merged with the register target's,
in the column 750 um from its west-edge pin (-157 ps placed, -165 ps routed). The synchronizer now
keeps its own flops (``(* keep *)`` in ``srf_reset_sync``), and the sequencer outputs' registers
move beside their pins after global placement, with the inverters between them and the pins.
A placement region of their own in the 6 um west channel stopped the placer (GPL-0304).

The memory port's load control still misses setup from ``mem_ld_valid``. Its registers and
gates lie 300 um or more from the pin, between the pins, the column and the eight lanes, and the
synthesized logic brings the valid in ahead of the beat counter's decrement. A region for them in
the north channel stopped the placer (GPL-0305), and moving them there after global placement
left their other inputs behind (-1.5 ns before repair), so both were dropped.

Scan joins
----------

At the top the functional mode timed the path from a partition's last chain flop through its
``scan_out`` pin to the lockup latch that opens the chain's top segment, and found it 440 ps short:
the partition may spend up to a cycle inside on that pin. With ``scan_en`` held at 0 nothing
through these pins is observed, so the functional SDC declares them false, and the stitch stage
fails if a pin reaches anything but one lockup latch or a latch anything but scan inputs. The
latch stays at its segment's first flop, since its Q side has half a cycle. The segments are now
compact groups, cut by halving along the longer side, since west-to-east strips had made the
nearest-neighbour walk jump 800 um between the channels and the column.

Figures
-------

.. code-block:: text

   stage         run                    setup_wns_slow  notes
   place         kangaroo_srf-place-3   -0.451 ns       column 1,459 + 5,306 cells, 76 cells moved west
   repair        kangaroo_srf-place-3   -0.164 ns
   detail        kangaroo_srf-place-3   -0.242 ns       hold -28 ps before the tree
   clock tree    kangaroo_srf-cts-2     -0.287 ns       insertion 718 ps mean (678 to 810), skew 132 ps
   global route  kangaroo_srf-route-3   -0.497 ns       fast -0.058 ns, hold +10 ps, overflow 5,771

The top's global route now takes two extra rounds in every call, its critical nets on the
low-resistance layers (``-resistance_aware``), and repairs only slew and hold there. An
incremental route without the rounds option goes back to 50 rounds, and one had not ended after
15 minutes; the setup repair moved the worst path from -524 to -493 ps in 130 rounds; and the
input hold cells made an incremental route stop in the south channel (GRT-0232). On the same
placed tree the resistance-aware route moved the slow corner's worst path from -564 to -499 ps
and the fast corner's from -338 to -64 ps.

At global route the worst paths are now in the column: the register target's write data from
the register port (a crossing bounded to one core cycle, -400 ps) and from its reset synchronizer
(-497 ps). They lay inside 6,800 cells packed in the column's region, whose routing we have not yet
studied.

Detailed route
--------------

.. code-block:: text

   round     run kangaroo_srf-route-2   run kangaroo_srf-route-3
   0         40,399                     14,228
   1         12,741 (stopped)            2,225
   2                                     1,497
   3                                       270
   12                                       27

The detailed router's first round took about 40 minutes on five threads of a loaded machine. In
its 14th and last round, with 26 markers left, the kernel stopped it for memory (32 GB resident,
``Out of memory: Killed process ... (openroad.bin)``) while two partition runs and CI shared the
48 GB machine, so that try wrote no database. The same route again on eight threads, with the
machine nearly to itself, gave the same counts (14,228, then 2,225) and ended with 25 markers and
no antenna violation after about 75 minutes; its resident size swung between 20 and 44 GB in the
late rounds, so a top route needs the machine to itself.

.. code-block:: text

   final (extracted)   setup_wns_slow_ns -0.430   setup_tns_slow_ns -90.405   setup_failing 1091
                       setup_wns_fast_ns -0.136   hold_wns_fast_ns  -0.030    hold_failing  110
                       insertion_clk_core_slow_ps mean 697.1 min 649.5 max 799.8 (4825 registers)
                       macro_clock_clk_core_slow_ps min 426.7 max 485.1 (5 pins)
                       skew_clk_core_slow_ps 150.3   clock_pin_slew_ps 59.7

The 25 markers are mostly M6 shorts over the partitions' SRAM rows, where the partitions' M6
pins run. The ECO stage, which passes the top through unchanged, was replaced by a copy of its
input to save its extraction. Against run ``kangaroo_srf-route-2`` the routed setup went from
-756 to -430 ps and the markers from 12,741 to 25; hold (-30 ps) is as before, since the top's
hold repair after the tree is left to an ECO that does not run yet.

Partial sign-off and flat timing
--------------------------------

A sign-off run of the routed top with drop, DRC, LVS, the benches and equivalence left out for time
(``--only`` on the layout and timing checks) gave:

.. code-block:: text

   SIGNOFF PARTIAL kangaroo_srf (not signed off): 11 passed; open: routing, slack, clocks, electrical
   fail setup/func/SS: -0.4296 ns, u_reg_target.u_req_sync.q/QN to u_reg_target.access_addr[5]/D; 1179 of 12151 endpoints
   fail recovery/func/SS: -0.07633 ns, u_pll/lock to u_seq_ready_sync.rst_n_out/RESETN
   fail hold/func/FF: -0.029692 ns, fire_mid_q[4]/QN to u_stream_control.fire_q[2][3]/D; 107 of 12083 endpoints
   fail slew/func/SS: 160 pins over; worst fanout_25955_3_336/A 2.234 ns (at most 0.32)
   fail port_skew/func/SS/clk_core: 0.047634 ns (at most 0.044445); 2 of 629 port registers over
   fail rules/Short/M6: 27 (the partitions' supply pins over their SRAM rows)

Placement, structure, crossings, grid, macros, parasitics, corners, constraints, exceptions and
the SDC pass. The worst slew sits on the top level of a port's fanout tree, whose four buffers
span the die from one port buffer at their centre; the top needs repeaters there. The PLL's
``lock`` now reaches ``seq_ready``'s synchronizer at the west edge, 76 ps over its bound.

Flat timing on the routed hierarchy (this top, ``srf_part-route-4`` and ``cs_switch-route-5``):

.. code-block:: text

   mode   corner   setup WNS   endpoints   hold WNS   endpoints
   func   slow     -482.7 ps   2,866       -26.1 ps   16
   func   fast     -167.5 ps   118         -29.7 ps   107
   shift  slow     -76.3 ps    2           -26.1 ps   16
   shift  fast     met                     -29.7 ps   107

