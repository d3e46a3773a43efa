The top's clock tree fed at its middle
======================================

Sign-off of commit 5b3dd61, built from an empty build folder with ``make signoff``, failed the
top's clock check on items that no pending row covered:

.. code-block:: text

   kangaroo_srf:clocks:slew/func/TT: 62.331 ps (at most 60), scan_lockup_23_core/CLK; 6 of 5446 pins over
   kangaroo_srf:clocks:port_skew/func/TT/clk_core: 0.049234 ns (at most 0.044445), u_reset_ready.q$_DFF_PN0_/CLK at 0.5584, mean 0.5091; 7 of 584 port registers over
   kangaroo_srf:clocks:port_skew/func/FF/clk_core: 0.067823 ns (at most 0.044445), u_reset_ready.q$_DFF_PN0_/CLK at 0.5047, mean 0.4369; 21 of 584 port registers over
   kangaroo_srf:clocks: 1 more items fail

The fourth item is not named in that output, and the top's sign-off has not run since, so it is
not known. Run ``kangaroo_srf-route-29`` (commit 8dd02dc) had passed the same check; runs
``kangaroo_srf-route-21`` and ``-28`` had failed it in the same way (record: The mended top,
routed).

The cause
---------

``u_reset_ready`` drives ``seq_ready`` on the west edge. The tree stage of commit 5b3dd61 fed
the trunk at its east end, beside the lock gate, and balanced every tap at SS, so the taps near
the gate got long chains of delay buffers and those at the west end got none: their delay was
the trunk's wire. Wire does not speed up from SS to FF as cells do, so the west end's registers
came late at TT and FF. Against the mean, ``u_reset_ready`` was 1.097 times as late at TT and
1.155 times at FF, which, with wire taken as unscaled and cells as scaling like the mean register's path, fits
about 150 ps more wire on its path than on the mean register's.

The lockup latch's clock slew: the balance stage moves each lockup latch up its tap's subtree and
sends back down, one net a round for three rounds, any latch whose clock pin reads over 50 ps at
SS on the global route's estimate. A latch still over it after the third round stayed where it
was. Which latch the build of 5b3dd61 left there was not read, since its database is not at hand.

The changes
-----------

Commit 7c8fd85:

- The lock gate feeds a line of BUFx24 west along the north channel, two rows above the trunk,
  to the middle of the span, where the trunk parts into an east and a west line, so that no tap
  is more than half the span of trunk from the split.
- At the balance stage on the global route, a tap of port registers counts as arriving at
  a_s + u / (1 + r), where u = (a_f - M_f) - r (a_s - M_s) is the part of its fast-corner offset
  from the top's register mean M_f that no chain removes and r is the chains' delay at FF over
  their delay at SS. The balance then leaves such a tap u / (1 + r) off the mean at each corner,
  on opposite sides, in place of u at FF (flow/kangaroo_srf/taps.tcl).
- The tree and balance stages report the port registers against the top's register mean at
  each loaded corner (``port_skew_slow_ps``, ``port_skew_fast_ps``).
- Lockup latches over 40 ps at SS go down a net a round, and any still over it after three
  rounds goes back to its own leaf net.

Commit a735c96: the west line reaches the westmost register. On run ``kangaroo_srf-route-31``
(commit 7c8fd85) it ended at ``u_srf0``'s clock pin (x 110 um), the registers west of it hung on
the last branch 160 um east of them, and their taps (663 to 676 ps) set the tree's target above
``u_srf0``'s 635 ps.

The tree stage
--------------

Both partitions were built again from an empty build folder (runs ``srf_part-route-14`` and
``cs_switch-route-14``, their RTL and flow unchanged since commit 8dd02dc: setup +8 ps and +4 ps,
hold +3 ps and +5 ps in their final reports), and the top from its synthesis on them, at 14
threads to its detailed placement and 11 threads from the tree stage. Run
``kangaroo_srf-route-31`` (commit 7c8fd85) stopped at the end of its tree stage, since its
script was edited while it ran; run ``kangaroo_srf-route-32`` (commit a735c96) took the tree
stage again from the same detailed placement. The flow's placement estimate, registers of the
top only:

.. code-block:: text

                               route-31 (7c8fd85)        route-32 (a735c96)
   split                       431.1 um                  378.0 um, 3 feed buffers
   tree target                 676.2 ps (west groups)    658.1 ps (core_clk_out's tap)
   insertion, SS mean          679.1 ps                  659.5 ps
   skew, SS / FF               108.6 / 102.2 ps          127.1 / 116.4 ps
   port registers, SS          +33.8 ps, 0 over 44.4     +17.5 ps, 0 over
   port registers, FF          +48.2 ps, 17 over         -23.4 ps, 0 over
     (worst)                   u_active_pin.q[10]        g_out_slice[3].out_q[8]
   clock pin slew              43.8 ps                   43.5 ps
   setup SS, hold FF           -114 ps, +1 ps            -119 ps, +10 ps

The skew at the tree stage includes the lockup latches' falling edges, which the balance stage
raises (runs/index.rst lists earlier tree stages).

The balance stage
-----------------

The balance stage's first global route (10 extra rounds) ended with no overflow, after the router
had taken the clock_trunk rule off 7 clock nets, all on the east line, where the feed runs beside
it: five register taps, the ``core_clk_out`` tap and a branch. On that route, before the lockup latches move:

.. code-block:: text

   first route        insertion 676.6 ps mean at SS, 477.4 ps at FF; setup -78 ps on 69, hold +7 ps at FF
   routed balance     3 rounds, 12 buffers added and 47 removed, taps 661.9 to 676.4 ps at SS
                      (a port tap counted at its two-corner arrival)
   port registers     +19.5 ps at SS (g_load_lane[4].data_q[31]) and -16.8 ps at FF
                      (g_load_lane[3].data_q[7]) from the mean, none of 584 over 44.4

The lockup latches then moved: all 48 went up their subtrees, none read over 40 ps at SS, and
their falling edges went from 754.5 to 786.0 ps to 681.6 to 735.6 ps, beside the flip-flops'
rising edges at 695.7 to 735.8 ps. The stage's own report at its end:

.. code-block:: text

   insertion          670.7 ps mean at SS (652.6 to 692.3), 473.8 ps at FF; skew 39.6 ps at SS, 91.4 ps at FF
   port registers     +19.2 ps at SS and -16.9 ps at FF from the mean, none over 44.4
   clock pin slew     89.4 ps, the worst over every register's clock pin at SS (tree stage: 43.5 ps)
   setup SS           -82 ps on 90; hold -8 ps at SS, -4 ps at FF

The worst clock pin slew is over what the 60 ps at TT allows. A session of its own on the stage's
database, on the placement estimate, puts the worst at ``scan_lockup_7_core/CLK``, 109.3 ps, a
lockup latch raised onto ``clock_drop_groupwest_1_1``'s net; the next are at 43.5 ps. The stage's
check of the latches' slew had read each pin's slew as the timer had last left it, before the
latches moved, and found none slow; commit 4135316 brings the timing up to date before the check
reads it (run ``kangaroo_srf-route-33`` below).

Run kangaroo_srf-route-33
-------------------------

``make TOP_THREADS=14 kangaroo_srf-backend`` on commit e3e987e (the flow of commit 4135316), from
route-32's shift-stage database, on the partitions of route-14 (their views written again, one
corner a session). The balance stage's first route and routed balance repeat route-32's figures
above. Its lockup check then found one latch over 40 ps at SS, sent it one net down, and found
none in the next round:

.. code-block:: text

   lockup latches     48 raised; slow after the move: 1, after one round down: 0
                      falling edges 709.8 to 742.8 ps, flip-flops' rising edges 695.7 to 735.8 ps
   insertion          670.6 ps mean at SS (652.6 to 692.3), 473.8 ps at FF; skew 39.6 ps at SS, 91.4 ps at FF
   port registers     +19.2 ps at SS and -16.9 ps at FF from the mean, none of 584 over 44.4
   clock pin slew     42.3 ps, the worst over every register's clock pin at SS (route-32: 89.4 ps)
   setup SS           -82 ps on 90; hold -8 ps at SS, -11 ps at FF, 17 endpoints

The global route stage, on the estimate scaled to extraction (commit c0eef13), began at -136 ps
of setup at SS on 978 endpoints. Its electrical repair put 3,439 buffers into 1,443 nets
(route-29, unscaled: 2,423 into 1,031) and left setup at -294 ps, and its setup repair ended at
-189 ps at SS (-12.5 ns on 264 endpoints) and -67 ps at FF, with hold met at both corners. Its
route ends with 36 overflows (17 on M6, 11 on M7, 5 on M4, 3 on M2), where route-29's had none.
The clock tree at its end, on that estimate:

.. code-block:: text

   insertion          687.5 ps mean at SS (663.9 to 712.7), 483.5 ps at FF; skew 48.8 ps at SS, 87.9 ps at FF
   clock pin slew     52.0 ps at SS

The detailed route began on that global route at 14 threads: 25,537 violations after its first
pass (route-29: 19,888), then 3,225 after its second round, 1,896 after its third, 92 after
its fifth and 23 after its ninth of 15 rounds. The make chain went on to it with the global
route's 36 overflows. It had not ended when this record was written.

What has not run
----------------

The detailed route of run ``kangaroo_srf-route-33`` had not ended, and its ECO, final stage and the
top's sign-off have not run on the new tree, so the clock check's items stay open in
``signoff/pending`` with the figures above, and the fourth item of the failed check is still not
known. The figures here are the flow's estimates at SS and FF; TT, at which sign-off also holds
the clock slew, is not loaded in the flow.
