PLL configuration, forwarded clock and layout picture of the routed top
=======================================================================

These reports were made on the routed top of run ``kangaroo_srf-route-4`` (flow of commit 524349c)
and the partitions of runs ``srf_part-route-4`` and ``cs_switch-route-5``, with the checks added in the
same commit as this record. Flat timing and the clock-tree check link
the three final netlists with their SPEF, one copy for each partition instance, and time the
flat design of 307,285 instances. Each session took about five minutes on four threads.

.. code-block:: text

   make flat-timing clock-tree BUILD=...     flat timing in func and shift, clock tree in func, SS and FF
   make top-image BUILD=...                  runs/kangaroo_srf_layout.png
   make pd-check-cases                       the checks' own cases, the new bad inputs among them

PLL configuration timing
------------------------

Flat timing now reads the checks that the PLL view puts on ``u_pll/cfg[*]`` against
``u_pll/ref_clk``. It fails when no pin matches, when a bit has no setup or no hold check at the
reference pin, when the view's margin is below the specification's 120 ps setup or 60 ps hold,
or when a slack is negative. Every bit of the bus is checked at both corners and in both modes.

====== ====== ============== ============= ========================
mode   corner setup (ps)     hold (ps)     worst bit (setup, hold)
====== ====== ============== ============= ========================
func   SS     +7,303.2       +239.1        ``cfg[7]``, ``cfg[0]``
func   FF     +7,591.3       +70.8         ``cfg[7]``, ``cfg[0]``
shift  SS     +7,303.2       +239.1        ``cfg[7]``, ``cfg[0]``
shift  FF     +7,591.3       +70.8         ``cfg[7]``, ``cfg[0]``
====== ====== ============== ============= ========================

The registers ``u_pll_control.pll_cfg[*]`` launch on ``clk_ref`` (8 ns), so setup keeps nearly the
whole period. Hold is the figure that matters. The PLL's reference pin sees ``clk_ref`` about
38 ps after those registers do at SS (249.3 ps against 211.4 ps), and the flow's hold repair put
HB4 cells on the bus (two on ``cfg[15]``), which leave at least 70.8 ps at FF. The configuration timing of the specification
is met on this database.

.. code-block:: text

   PLL configuration (u_pll/cfg[*]) against its reference pin          func, FF
   check   pins   slack ps  margin ps  worst pin
   setup     16     7591.3      120.0  u_pll/cfg[7] from u_pll_control.pll_cfg[7]$_DFFE_PP_/QN
   hold      16       70.8       60.0  u_pll/cfg[0] from u_pll_control.pll_cfg[0]$_DFFE_PP_/QN

Phase of core_clk_out
---------------------

The clusters, the sequencer and the memory engine clock their side of the ports from
``core_clk_out``, and the port budgets count from the port registers' clock, so the forwarded edge
must leave the port at the port registers' insertion (review finding DR-12). ``make clock-tree``
now takes the clock's arrival at the port, as the midpoint of its early and late arrival like every
register's, and compares it with the registers that capture from or launch to the ``cl*``,
``seq_*`` and ``mem_*`` ports. There are 3,677 of them: 629 in the top, as many as sign-off's
port-skew check counts there, and 762 in each SRF partition. The check fails where the
port is more than 5% of the period (44.4 ps) from their mean at either corner, which is the window
that sign-off allows the port registers themselves. It also fails when the port, its generated
clock or the port registers cannot be found.

====== ===================== =============================== ==================== ==========
corner ``core_clk_out`` (ps) port registers, mean (min, max) phase from the mean  result
====== ===================== =============================== ==================== ==========
SS     740.9                 679.8 (654.7, 761.2)            +61.1 ps             missed
FF     462.6                 466.7 (395.0, 527.9)            -4.1 ps              met
====== ===================== =============================== ==================== ==========

Before this run the phase was not measured. The Kangaroo-SRF plan (section Clock tree) expects the
port to leave at the lock gate's output, about 600 ps ahead of the registers, but the routed top
takes it from the column's tap group ``group0_4`` like the top's own registers: the trunk's first
buffer, 21 tap delay buffers, the tap and drop buffers, two ``BUFx16f`` and then the port's output
buffer ``output12859`` (``BUFx2``, about 50 ps at SS) with the 10 fF load. The taps are balanced to
the top's own registers (713.7 ps mean at SS), which sit 30 to 50 ps behind the partitions' port
registers at SS, and the output buffer adds its delay on top. At FF the top's registers sit among
the partitions' (464.2 ps against 446 to 477 ps), so the phase falls inside the window there. The
fix belongs with the rebuild of the top's clock tree, whose tap balance should bring the port pin
itself, output buffer included, to the port registers' mean at SS.

.. code-block:: text

   port registers: 3677 on the 2911 ports cl* seq_* mem_*                func, SS
   port registers    3677    679.8    654.7    761.2    815.1
     kangaroo_srf     629    706.5    661.6    761.2    815.1
     u_srf0           762    661.7    654.7    674.9    722.0
   core_clk_out at its port: 740.9 ps (early 692.6, late 789.3), +57.1 ps from the mean of every register
   phase of core_clk_out to the port registers: +61.1 ps from their mean, +86.3 from the earliest,
     -20.2 from the latest (limit +-44.4 ps)
   FAIL core_clk_out leaves its port +61.1 ps from the port registers' mean, beyond +-44.4 ps

Layout picture
--------------

``make top-image`` draws the routed top from its final database and the partitions' final
databases, with each partition copy placed through its orientation (``u_srf2`` and ``u_srf3`` are
mirrored). Fill, decap and tap cells are left out, so the channels and the ring stay light. The
picture (``runs/kangaroo_srf_layout.png``) is 900 x 268 pixels and 229 KB.

=================================== ===========
item                                colour
=================================== ===========
``srf_part`` cells                  blue
``cs_switch`` cells                 green
the top's own cells                 orange
SRAMs                               dark grey
PLL                                 red
PLL keep-out ring (8 um)            pink
partition outlines and the die      black line
=================================== ===========

The placement density map of the committed ``runs/kangaroo_srf_routed.png`` stays available for
run records as ``make top-image TOP_IMAGE_MODE=density``, which reproduces that picture.

What failed or went unchecked
-----------------------------

- ``make flat-timing`` still fails on the setup and hold misses listed in ``signoff/pending``
  (func SS setup -565.8 ps, FF hold -38.2 ps). The PLL configuration section passes in every
  session.
- ``make clock-tree`` fails at SS on insertion (833.7 ps), skew (179.4 ps) and now the phase of
  ``core_clk_out`` (+61.1 ps). It passes at FF, where insertion and skew are not judged.
- The phase is taken on the rising edge only, in func. In shift ``core_clk_out`` carries
  ``test_clk`` and is not measured.
- The SRAM views are typical only and the PLL views are our own, so every figure here that passes
  through them is an estimate.
