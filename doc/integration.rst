Kangaroo-SRF integration notes
==============================

Kangaroo-SRF is handed over as one hard block, ``kangaroo_srf``, which contains four copies of the
SRF partition (``srf_part``), the conditional-stream switch (``cs_switch``) and the PLL
(``srf_pll``). The die is 818.400 x 243.590 um with the partitions at the stream-buffer depth of
3 (818.448 um in the runs up to ``kangaroo_srf-route-3``). Signals use M1 to M7,
and the power mesh on M8 and M9 is fed from bumps over the whole die. The ports, registers and
protocols are defined in the Kangaroo-SRF interface, and the floorplan and budgets in the
Kangaroo-SRF plan.

Deliverables
------------

The Makefile builds every view below from a clean checkout and the installed tools. The
partition views are delivered as well, so that the hierarchy can be timed flat and checked
level by level.

==================== ============== =========== ============ ==================================
view                 kangaroo_srf   srf_part    cs_switch    notes
==================== ============== =========== ============ ==================================
GDS                  yes            yes         yes          top GDS holds the partitions
LEF abstract         yes            yes         yes          pins, obstructions, power pins
Liberty              yes            yes         yes          slow and fast corners
netlist (Verilog)    yes            yes         yes          after routing, scan included
SPEF                 yes            yes         yes          extracted parasitics
SDC                  func, shift    func, shift func, shift  one file per mode
==================== ============== =========== ============ ==================================

The PLL comes with the views that we write for it (LEF abstract, Liberty and a simulation model).
The kit has no layout for ``fakeram_256x128``, and the analog team supplies the PLL layout, so
both appear in the GDS as empty cells of their own names and must be replaced at chip assembly.
The SRAMs have a typical timing view only and are timed with a 10% derate, so every figure that
depends on them is an estimate. The PLL has slow, typical and fast views. The partition budgets
and the flat timing report are delivered with the views.

Ports and clocking
------------------

Every synchronous port is timed to the core clock. ``core_clk_out`` carries that clock from the
core tree, after the lock gate and the test mux, at the insertion of the port registers. The
clusters, the sequencer and the memory engine should clock their side of the ports from it. The
hand-off SDC defines it as a generated clock on the port, so the SoC's own timing picks up its
output delay.

The budgets count from the core clock edge at the port registers. An input may arrive at the pin
up to the budget after that edge, and an output reaches the pin at least the budget before the
next edge. Hold is met inside the block for inputs that change at the edge, and outputs never
change before it.

=================== ============================ ============== ================ ===============
ports               edge                         clock          input budget     output budget
=================== ============================ ============== ================ ===============
``cl<c>_*``         south, clusters 0 to 7       core_clk_out   355 ps           355 ps
                    from west to east
``seq_*``           west                         core_clk_out   355 ps           355 ps
``mem_*``           north, west of the PLL       core_clk_out   445 ps           445 ps
``reg_*``           north, west of the PLL       reg_clk        2.25 ns          2.25 ns
scan and test       east, below the PLL          test_clk       4.0 ns (shift)   4.0 ns (shift)
=================== ============================ ============== ================ ===============

Every input is timed as driven by a ``BUFx4_ASAP7_75t_R``, and every output, ``core_clk_out``
included, as loaded by 10 fF. The SoC therefore buffers ``core_clk_out`` before it reaches the
clusters and accounts for that buffer's delay in its own timing. ``ref_clk`` (125 MHz),
``reg_clk`` (200 MHz) and ``test_clk`` (100 MHz) enter on the east edge. The 27 ps of setup
uncertainty includes the PLL's jitter.

Resets
------

The block has three active-low resets, ``rst_ref_n``, ``rst_reg_n`` and ``rst_core_n``. Each is
asserted asynchronously and released through a synchronizer in its own domain. Every reset pin
must be held low for at least 40 ns, with ``ref_clk`` and ``reg_clk`` running. What each reset
does alone is given in the Kangaroo-SRF interface, section Clocks, resets and modes.

At power-up we assert all three and release them in any order. The core has no clock until the
PLL is locked. After ``rst_ref_n`` is released, PLL control loads ``PLL_CONFIG`` (0x0009 after
reset), waits for a fresh lock, opens the clock gate and lets the core
out of reset 64 core cycles later. ``seq_ready`` rises at that point, about 0.35 us after the
last release (estimate from the relock wait). A peer must treat every transfer as void while
``seq_ready`` is low.

Every write to ``PLL_CONFIG`` resets the core for the whole reconfiguration, even when the PLL
keeps its lock. Software should stop its streams first and wait until ``PLL_STATUS[2:1]`` reads
0, which shows that the reconfiguration has ended and the core is out of reset. Leaving scan mode requires a reset of every domain.

PLL supply and keep-out
-----------------------

The PLL (40 x 30 um) sits in the die's northeast corner, inside an 8 um ring that reaches the
north and east die edges. The ring holds no cells and no signal wires on M1 to M7 except those
to the PLL's south-edge pins. Chip-level wiring over the block must keep out of this area on M1
to M7 as well.

``VDDPLL`` is a separate supply at core voltage. The PLL draws 3 mW from it, about 4.8 mA. It
reaches the PLL on M8 and M9 only, from its own bumps above the PLL, and its static drop inside
the block is held to 2%.

Bumps
-----

The block is fed from bumps over its whole area, which feed the M8/M9 mesh directly.

=========== ==================================================== ==============================
rail        placement                                            planned count (first estimate)
=========== ==================================================== ==============================
VDD         at most 50 um between any two neighbouring bumps     about 65
VSS         at most 50 um between any two neighbouring bumps     about 65
VDDPLL      above the PLL, with a VSS bump beside it             1 or more
=========== ==================================================== ==============================

The core draws about 180 mW (first estimate, 128 mW of it in the SRAMs). The block's static-drop
limit of 3% on VDD and VSS starts at the bump, and sign-off treats the bumps as pad-area sources.
The drop in the package and the bumps themselves is outside that limit and belongs to the SoC.

Scan
----

In ``shift`` mode, ``test_mode`` and ``scan_en`` are 1 and ``test_clk`` replaces the core and
register clocks. The block has 40 mux-D chains on ``scan_in[39:0]`` and ``scan_out[39:0]``, each
at most 1,500 flops long. Each chain starts in a partition (bits 31 to 0 in the SRF partitions,
eight each, bits 39 to 32 in the switch) and continues through the top's own flops behind a lockup
latch, ending next to its ``scan_out`` pin. The longest chain holds 1,328 flops, so a load takes
about 13 us at 100 MHz. Chains invert at every flop, since the kit's scan flop has only an
inverted output. Flops on ``ref_clk`` are on no chain, so PLL control is not covered by scan, and
shifting never reprograms the PLL. In functional use ``test_mode`` and ``scan_en`` must be held
at 0. Only the ``func`` and ``shift`` modes are timed, so capture at speed is not part of the
sign-off.

Open items
----------

The block is not signed off. Sizes are those of the flow's synthesis, and power and bump counts
are still first estimates. The following are known to be open:

- Clock insertion is about 730 ps from the PLL pin at the top at global route, against 595 ps,
  and the skew among the top's registers about 140 ps, against 100 ps.
- The partitions meet their 0.5% drop share; the top's drop, the ``VDDPLL`` drop, the PLL's
  output load and flat timing wait for the routed top.
- The top misses setup by about 500 ps at global route, in the column's register target and on
  the memory port's load control, and each partition by a few ps of hold on switch inputs.
