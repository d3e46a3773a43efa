The mended top, routed
======================

Run ``kangaroo_srf-route-28`` (commit 17fa5c3, the RTL of commit 6abf03e) went on from its
balance stage through global and detailed routing. Its global route ran at 8 threads, and its
detailed route and ECO at 12 (``make TOP_THREADS=12``), so the detailed route does not repeat
exactly at the flow's default of 8. Nothing else but a bench job of up to three processes ran
beside them.

Global route
------------

The first global route had no overflow and read -67 ps, -1.4 ns at SS on 132 endpoints. Slew
repair (``repair_design -slew_margin 40``) then found 971 slew and 539 load misses on the routed
estimate and put 2,403 buffers into 1,023 nets, after which setup read -298 ps on 1,714
endpoints. Setup repair brought that back to -222 ps, -0.7 ns on 80 endpoints, and the final
global route had an overflow of 44:

.. code-block:: text

   first route            -67 ps   -1.4 ns   132 endpoints   overflow 0
   after slew repair      -298 ps            1,714
   end of stage           -222 ps  -0.7 ns   80              overflow 44   hold at FF -29 ps
   registers at SS        672.3 ps mean, 42.6 ps skew (116.2 ps at FF), clock pin slew 47.7 ps

The worst path is ``u_srf0``'s ``mem0_st_valid`` into the memory port's ``st_push_q[0]``: it
leaves the partition's south edge, goes round its west side to the north channel, and spends
367 ps in its last 220 um, from a BUFx24 at x 380 um to an AND2 at x 574 um. The pin meets the
slew limit, so slew repair leaves it, and setup repair stopped on it at iteration 15. The
placement estimate gives the same path +25 ps.

Detailed route
--------------

The detailed route took 2 h 37 min at 12 threads (route-18: about 75 min at 8), with 17,645
violations after its first pass and 15 markers at its end (route-18: 47). Sign-off's timing and
electrical checks on this database (``signoff run signoff/kangaroo_srf.toml -D stage=droute
--only timing,routing``), before any ECO:

.. code-block:: text

   setup   SS  -218.6 ps, 1,635 of 12,971 endpoints, -65.7 ns   u_srf0/mem0_st_valid to st_push_q[0]
           TT  -90.7 ps on 2                                     same path
           FF  -16.5 ps on 1                                     same path
   hold    FF  -47.2 ps on 98 (func), -47.2 ps on 103 (shift)    u_active_west.q[5] to u_active_pin.q[5]
           SS  -10.6 ps on 8 (func), -27.3 ps on 33 (shift)      shift: u_reg_target.resp_rdata[29] to reg_rdata[29]
   removal FF  -7.8 ps on 1                                      u_reset_switch_early to u_reset_switch
   slew        25 pins at SS, worst repeater_17177_99/A 0.853 ns
   load        23 partition pins at SS (28 at FF), worst u_switch/lane1_cr_data[6] 15.3 fF against 10

Sign-off's routing check on the same database reads the 15 markers as 3 shorts, of the class
listed since route-11: VSS and VDD on M6 and V6 against top nets where they meet ``u_srf1``'s edge
at x 349.8 um, and VSS against ``u_srf3``'s clock tap at x 646.7 um, with spacing faults on M3, M5
and M7 beside the PLL and along the partitions' north edges.

Its clock check reads the port registers' skew at 77.9 ps at TT (19 of 584 over) and 100.3 ps
at FF (75 over) against 44.4 ps, the latest being ``u_active_pin.q[12]`` (route-21: 57.4 ps at FF,
passing at TT), and a clock slew of 62.0 ps at TT on 5 pins against 60 ps
(``u_reset_switch``). Its constraint, exception, SDC, corner and parasitics checks pass.

The next worst setup paths are ``st_push_q[1]`` (-162 ps), ``g_cmd_part[0].u_cmd_part.q[23]``
(-139 ps) and the store slices' ``copy_st_valid_q`` (-136 ps). Shift hold at SS is -27 ps, against
route-21's -114.5 ps, since the balance stage of commit 5af132c balances the test clock again.
The flow's own extraction read -219 ps, -64.6 ns on 1,624 endpoints, and hold -47 ps at FF.

ECO
---

Commit c5d5e9c gives the top's ECO a step for such wires. Each wire of a failing setup path that
takes over 60 ps is repaired by ``repair_design -max_wire_length 100`` with every other net held.
On this database it found 26 wires (the worst 176 ps) and put 34 buffers in them, and its
resizing then read -79.5 ps on 58 endpoints, on parasitics that leave the new nets out. The ECO
added 216 hold cells and had begun its reroute when it was stopped, since its detailed route
would have taken about as long as the stage's own and would not have ended, with the views and
the top's sign-off, within this working session. The ECO, the final stage, the views, the top's
full sign-off, flat timing and the clock-tree check of the mended top have not run.

.. figure:: kangaroo_srf_route28.png

   The detailed route's database of run ``kangaroo_srf-route-28`` (flow/image.tcl, as ``make
   top-image`` on this database): the four SRF partitions (blue) and the switch (green), the top's
   cells (orange) in the channels, and the PLL (red) in the northeast corner.
