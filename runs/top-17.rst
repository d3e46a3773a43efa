The top's ECO, its sign-off, and the beat control's own mask
============================================================

Run ``kangaroo_srf-route-29`` (the RTL and flow of commit 8dd02dc) went on from its detailed
route through the ECO stage, the final stage, its views and the GDS, with ``make
TOP_THREADS=12 kangaroo_srf-backend`` in the build folder of the run's first half, and was signed
off in full. Its worst setup path led to a register that synthesis had merged across the die;
commit 1f90801 keeps it apart, and run ``kangaroo_srf-route-30`` builds the top again on that RTL.

The ECO
-------

The stage read the detailed route's database with its own extraction: setup -180 ps at SS on
366 endpoints, hold -33 ps at FF on 32, input hold -17.8 ps, 9 slew and 39 load misses. It
upsized 8 drivers of slew misses, put 15 repeaters into the 10 failing nets whose wire took more
than 60 ps (the worst 94.1 ps), resized 293 cells for setup (its repair stopped at -84.9 ps with
its 10 ps margin), added 222 hold cells, and routed all 48,596 signal nets again (1 h 17 min at
12 threads). The router's markers stood at 188 after its second round, 120 after its third and
100 after its fifteenth, so further rounds would not clear them. The final stage's own report:

.. code-block:: text

   setup SS   -217 ps   -7.6 ns on 221 endpoints      hold FF +8 ps, SS +19 ps
   markers    100                                      cells 44,896, 6,396.5 um2
   registers  634.2 ps mean at SS, skew 73.7 ps SS and 93.1 ps FF (clk_core)

Sign-off
--------

``signoff run signoff/kangaroo_srf.toml -j 4`` on the final database and GDS:

.. code-block:: text

   slack        setup SS  -217.4 ps on 221 of 12,971, -7.58 ns   g_out_slice[0].copy_mask_q to copy_st_valid_q
                          (194 of the 221 in the store slices)
                setup TT  -20.1 ps on 3                          mem_ld_valid to u_mem_port.ld_beat_q
                hold      met in the functional mode at SS, TT and FF
                shift     hold SS -33.0 ps on 27                 u_reg_target.resp_rdata to u_reg_port.reg_rdata
   electrical   11 slew pins at SS (u_srf1/scan_en 0.158 ns against 0.028), 34 load pins at SS,
                39 at FF (u_switch/lane1_cr_data[2] 15.0 fF against 10)
   routing      100 markers: 63 shorts (45 M6, 15 M5, 3 M4), spacing and end of line on M6, M7
   lvs          2 shorts: VDD to VSS to net33215 to net38199; net45978 to net45982
   drc          on 410 of 2,050 windows: 6 M6.AUX.3 (M6 bends at u_srf2's east edge, x 572.42 um),
                4 M7.S.1, 14 M7.S.2 and 1 V6.S.1-2-3 along the partitions' north edges (y 231.5 um)
   record       cell area, synthesised cells and wire length differ from the figures of run
                kangaroo_srf-route-12 in runs/signoff.csv
   mutants      pass (on the RTL of commit 8dd02dc)
   passed       lock, design, size, equiv, rtl, structure, crossings, placement, macros, grid,
                parasitics, corners, clocks, sdc, constrained, exceptions, power, ir, bench,
                coverage, gatesim

The verdict is ``SIGNOFF FAIL``: 24 checks passed, drc and record failed, and routing, lvs, slack
and electrical are open on ``signoff/pending``. The run took 1 h 57 min at ``-j 4`` beside
run ``kangaroo_srf-route-30`` and CI, most of it in the DRC deck's windows.

The ECO took hold to a pass in the functional mode (-32.6 ps at FF before it) and left the shift
misses of the register port, but setup came out 37 ps worse than on the detailed route.

Flat timing (``make flat-timing``, both netlists with each copy's SPEF) agrees: functional setup
-217.4 ps at SS on 228 endpoints and hold +12.1 ps; at FF setup +24.4 ps and hold -4.5 ps on
one endpoint, ``g_tap[3].u_tap.lane0_q[4]``, which sign-off's own check passes on the partitions'
views; shift hold -33.0 ps at SS on 27. The PLL configuration keeps +7,269.7 ps of setup and
+284.8 ps of hold at SS, +91.5 ps at FF, beyond the view's 120 and 60 ps. The functional mode of
flat timing also times the partitions' scan inputs at speed (u_srf0's ``slot_data[2][85]/SI`` at
-111.9 ps), which sign-off's functional mode holds off by ``scan_en``; that is a weakness of the
check, not a miss of the design.

The clock-tree check (``make clock-tree``) reads the registers at 630.4 ps mean and 664.3 ps
latest at SS (``u_mem_port.g_load_lane[7].lane_data_q[14]``) against 595 ps, so insertion is
still missed, and 73.7 ps of skew over 48,775 registers, within the 100 ps for the first time
(route-21: 115.7 ps, its latest registers the scan lockup latches at their falling edge). The
partitions' registers stand at 621.9 to 636.8 ps mean and the SRAMs at 501.6 ps; the phase of
``core_clk_out`` is -10.5 ps from the port registers' mean, against 44.4 ps.

The worst path
--------------

Sign-off's worst path runs from ``g_out_slice[0].copy_mask_q`` at x 38 um, at the west end of
the north channel, through four repeaters along M6 to the beat valid's cone at x 577 um (the
channel between u_srf2 and u_srf3, where the beat control's registers stand), and back to
``g_out_slice[0].copy_st_valid_q`` at x 38 um: about 1,080 um of wire in one cycle. The
endpoints' slack follows their distance from the cone (slices 0 to 7: -180, -174, -148, -106,
-46, -1, +33 and -2 ps on the detailed route); the worst paths of the slices read (0, 4 and 7)
all start at slice 0's mask, and the beat control's own registers reach slice 0 with -7 ps or
better.

The beat valid reads ``st_mask_q``, the beat control's mask, and since commit bfed6bd each output
slice keeps a copy of it (``copy_mask_q``, marked keep) with the same next state. Synthesis merged
the unmarked ``st_mask_q`` into the slices' copies, so the cone read slice 0's register at the
far end of the die (route-21 and route-23, before that commit, still had ``st_mask_q``). Commit
1f90801 marks ``st_mask_q`` keep in a register block of its own. Nothing changes at the pins; the
top's bench (17 runs) and coverage pass on it, the copies check lists it, and the top's netlist
has 8 flops more (5,390) and 24,927 cells (24,996 before).

The router's shorts
-------------------

All 63 shorts lie in the SRAM rows (y 159 to 218 um), 0.1 to 0.3 um inside a partition's edge:
the east edges of u_srf0 (x 171.7 to 171.9 um), u_srf1 (349.6 to 349.8 um), u_srf2 (572.3 um)
and u_srf3 (750.2 um) and the west edge of u_srf3 (584.5 um). The nets are repeater-to-repeater
wires of the channels beside them, with a via stack from M4 to M6 that reaches into the
partition's obstruction and its M6 straps. The abstract's M4 obstruction stops 0.25 um short of
a partition's east and west edges along their whole height, for the top's access to the M4 pins
there, while M5 and, in the SRAM rows, M6 stay obstructed to the edge. Every short lies in one
of those strips (u_srf0 x 171.734 to 171.984 um and 6.0 to 6.25 um, u_srf1 349.718 to 349.968 um,
u_srf2 572.174 to 572.424 um, u_srf3 584.424 to 584.674 and 750.158 to 750.408 um): the router
takes the free M4 there and climbs out of it through the obstructed layers. Leaving M4 open only
beside the pins, rather than along the whole edge, is the change this points to; it has not been
made or tried, and why the router enters the strip away from any pin was not looked into.

Run kangaroo_srf-route-30
-------------------------

``make BUILD=build30 TOP_THREADS=10 kangaroo_srf-backend`` on commit 1f90801, on the partitions
of route-13 (copied with their stamps, so that they were not built again) and the top's
synthesis of that commit, at 10 threads. Its global route stage runs from commit c0eef13, whose
own script scales the estimate's signal layers to sign-off's extraction: on route-29's global
route the store path above read -3.5 ps, while its long nets carried 3 to 10% more resistance and
28 to 40% more capacitance in sign-off's SS parasitics (net42327, rebuffer42368 to wire45234:
1.64 kohm and 17.7 fF estimated, 1.82 kohm and 26.0 fF extracted). The estimate now takes 8%
more resistance and 35% more capacitance on M2 to M7.

.. code-block:: text

   stage          setup SS            hold FF    overflow   area        route-29
   detail place   -119 ps   -2.1 ns   -33 ps     n/a        5,321 um2   -165 ps, -2.7 ns
   clock tree     -111 ps   -1.0 ns   -19 ps     n/a        6,024       -115 ps, -1.6 ns
   balance        -82 ps    -2.9 ns   -13 ps     0          6,012       -70 ps, -2.0 ns
   first route    -153 ps   -33.4 ns  -16 ps     0                      -70 ps, -1.8 ns (platform's figures)

From the tree stage on the worst paths are the load side's ``ld_beat_q`` and ``mem_ld_ready``
and the output ``mem_st_last``; no store slice is among them.

The first route is the global route stage's, on the scaled estimate, so its setup repair now
works on the paths that the router will leave slow. The scaling applies at both
corners, so the fast corner's hold is read on more capacitance than sign-off's fast extraction
gives; the ECO stage mends hold on its own extraction, and a scaling at the slow corner alone
(``set_layer_rc -corner``) would be the better form.

The run was stopped in its global route stage's electrical repair, which on the scaled estimate
had put 2,350 buffers into 1,138 nets by its 39,000th net of about 48,800, 2 h into the stage
(route-29's whole stage took 1 h 16 min, its electrical repair 2,423 buffers in 1,031 nets). That
repair still keeps the slew margin of 40% that the stage set for the unscaled estimate, which
now counts the extraction's excess twice. The stage starts again from the balance stages' database
in the next run; its setup repair, the detailed route, the ECO and sign-off of route-30 have not
run.
