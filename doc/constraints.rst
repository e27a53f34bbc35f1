Clocking and constraints
========================

Plaice-TDP has three clocks, each with its own reset, and is signed off in
four modes. The core runs on ``core_clk`` at 115 MHz, the register port's
host side on ``host_clk`` and the TAP on ``tck``. The three clocks are
asynchronous to each other in normal operation, so every signal that
passes between them goes through a synchronizer or is held stable while a
synchronized level qualifies it. The constraints give each crossing a
bounded delay rather than cutting it.

Files and variables
-------------------

Each level has one SDC file that holds all four modes. The flow and
sign-off read the same file.

=================================  ==========================================
File                               Level
=================================  ==========================================
``constraints/plaice_top.sdc``     ``plaice_top``, flat with the engines as
                                   hardened blocks
``constraints/plaice_engine.sdc``  ``plaice_engine``
=================================  ==========================================

The files read these variables, each as a Tcl global first and then from
the environment:

``SIGNOFF_MODE``
   ``func``, ``shift``, ``capture`` or ``bist``. Sign-off sets it for each
   mode. When it is unset, or set to ``flow``, the file gives the
   implementation mode described below, which is what the physical flow
   should read.

``clock_tree_built``
   Set to 1 by the flow after clock tree synthesis, before the SDC is read
   a second time for timing repair. Port budgets then count from the mean
   clock arrival at the registers (``at_mean_arrival``). Note that the SDC
   can be read at most twice in one session, once before and once after the
   tree, because OpenSTA cannot replace an input delay that has a reference
   pin.

``SDC_FOR_VIEWS``
   Set to 1 while the engine's timing views are written. The ports then get
   no driving cell, because ``write_timing_model`` would count the clock
   port's driver into every arc.

The SDC files source ``/opt/signoff/sdc.tcl`` and are read from the
project's root. They name ports and leaf pins of the flat netlist only.
Two register names must survive synthesis (the flow renames each flip-flop
after its output net): the TAP's scan-mode register (instance ``u_tap`` in
``plaice_top``, register ``test_mode``), and the first stage of every
synchronizer (``stage1`` in ``plaice_sync`` and ``plaice_reset_sync``).

Build files
-----------

The flow writes these, and the sign-off configurations read them:

====================================================  =========================================
File                                                  Contents
====================================================  =========================================
``build/plaice_engine/synth.v``                       synthesized netlist
``build/plaice_engine/placed.odb``                    after global placement and scan stitching
``build/plaice_engine/final.odb``                     routed database
``build/plaice_engine/final.gds``                     GDS
``build/plaice_engine/views/plaice_engine.lef``       abstract for the top
``build/plaice_engine/views/plaice_engine_slow.lib``  Liberty at slow_1p08V_125C
``build/plaice_engine/views/plaice_engine_typ.lib``   Liberty at typ_1p20V_25C
``build/plaice_engine/views/plaice_engine_fast.lib``  Liberty at fast_1p32V_m40C
``build/plaice_top/synth.v``                          synthesized netlist
``build/plaice_top/placed.odb``                       after global placement and scan stitching
``build/plaice_top/final.odb``                        routed database
``build/plaice_top/final.gds``                        GDS
====================================================  =========================================

The floorplan check reads the flow's settings from ``flow/settings/LEVEL/``
(``common.tcl`` first, then the stage files in flow order) and uses
``target_utilisation``, ``macro_halo``, ``scan_chains`` and
``signal_layers`` (or ``max_routing_layer`` where a level sets one).

Clocks
------

=============  ========  =========  ==========  =====================
Clock          Period    Shift      Setup unc.  Source
=============  ========  =========  ==========  =====================
``core_clk``   8.695 ns  40 ns      3%          port, northwest corner
``host_clk``   20 ns     40 ns      3%          port, south edge
``tck``        50 ns     50 ns      3%          port, south edge
=============  ========  =========  ==========  =====================

Hold uncertainty is 50 ps on every clock. The setup figure is rounded up to
the picosecond (0.261 ns for ``core_clk``). During shift the tester drives
``host_clk`` with the same edges as ``core_clk``, so the host flops can share
chains with core flops (through a lockup latch) and both clocks are timed
together. Cells and nets carry a 5% derate, early and late. Every input has
an ``sg13g2_buf_4`` driver and every output a 10 fF load.

Modes
-----

Each mode is the same file read with a different ``SIGNOFF_MODE``. The
constants hold the test logic still, so that only the paths used in that
mode are timed.

=========  ==============  =========  ==============  ==============
Mode       ``test_mode``   scan_en    ``core_rst_n``  ``host_rst_n``
=========  ==============  =========  ==============  ==============
func       0               0          free            free
shift      1               1          1               1
capture    1               0          1               1
bist       0               0          free            free
flow       0               free       free            free
=========  ==============  =========  ==============  ==============

``test_mode`` is not a port at the top. It is the Q pin of the TAP's
scan-mode register (``u_tap.test_mode_reg`` after synthesis), found by a
query that stops the SDC with an error unless it matches exactly one
register. At the engine it is an input port and is held the same way. The
engine also holds ``rst_n`` and ``bist_rst_n`` at 1 in shift and capture,
because the top drives both from ``core_rst_n`` in ``test_mode``.

The bist mode sets no constant on the macros' ``BIST_EN`` pins. In the
SRAM Liberty ``BIST_EN`` has no timing arc and no check depends on it, so a
constant there would change no path and only look like a constraint. The
BIST controllers, their address and data paths into the macros' BIST pins,
and the compare of the registered read data are ordinary ``core_clk`` paths
and are timed in both func and bist. The mode is kept because the BIST run
is a separate operating state in which the core logic is held in reset.

The flow mode is what the physical flow reads. It keeps ``scan_en`` free so
that the shift paths get hold repair together with the functional ones, and
times the scan ports at four core periods (34.8 ns, a little tighter than
the 40 ns shift period). It runs ``host_clk`` at twice the core period on
the same edges, so the host and core flops on one chain get a sensible hold
check, and the register port's budget still fits. Into ``core_clk`` flops
the scan ports get multicycle paths of 4 (setup) and 3 (hold). Only
``scan_en`` reaches ``host_clk`` flops, at their ``SCE`` pins, and there a
maximum delay of four core periods takes the place of the one-period
crossing bound, while hold is checked on the common edge.

Port budgets
------------

Port delays count from the mean clock arrival at the registers
(``at_mean_arrival``). Every budget has ``-min 0``, so the outside world
adds no hold margin. The inside figure is what is left for the port's own
logic and wire after the outside delay and the setup uncertainty.

==================  ========  ========  ===========  ==========================
Ports               Clock     Outside   Inside       Note
==================  ========  ========  ===========  ==========================
``in_*``            core_clk  3.9 ns    4.534 ns     both directions
``out_*``           core_clk  4.3 ns    4.134 ns     both directions
``reg_*``           host_clk  9 ns      10.4 ns      both directions
``tap_tms/tdi``     tck       20 ns     28.5 ns      sampled on the rising edge
``tap_tdo``         tck       20 ns     3.5 ns       launched on the falling edge
``scan_*``          core_clk  16 ns     22.8 ns      shift, 40 ns period
==================  ========  ========  ===========  ==========================

For ``tap_tdo`` the flop launches at the falling edge (25 ns) and the tester
samples at the next rising edge (50 ns), so 25 - 20 - 1.5 leaves 3.5 ns for
the flop and the pad wire. Inside the TAP the instruction, ``run`` and
``test_mode`` also load on the falling edge, from the state and shift
registers of the rising edge, so those paths have half a period (25 ns).
The clock definition times them so and needs no exception.

Outside shift, the scan pins keep their shift budget, and their paths are
cut or bounded as follows. Every chain begins in an engine (Production
test, Scan test), so each ``scan_in`` port reaches only an engine's ``scan_in`` pin,
which feeds ``core_clk`` flops. ``scan_en`` drives the ``SCE`` pin of every
scan flop and clock gate, through buffers only. In func, capture and
bist ``scan_en`` is held 0 by case analysis, so every scan mux selects
``D`` and a value on ``scan_in`` never reaches a ``Q``. The cell still
checks its ``SCD`` pin against the clock, so without an exception the first
flop of every chain would be timed against a functional period. A false
path from ``scan_in`` to ``core_clk`` removes these checks.

``scan_out`` is sampled by the tester only in shift cycles. Between the
last flop of a chain and the port there is no cell that a mode switches
(the flop's ``Q``, or the engine's ``scan_out`` pin, drives the port), so
shift mode times exactly these arcs at 40 ns, and a false path to
``scan_out`` in the other modes loses no check.

Engine budget split
~~~~~~~~~~~~~~~~~~~

The engine's load, drain, BIST and reset ports all run between a flop of the
top and a flop of the engine. We give each side 40% of the period outside
the engine, which is 3.478 ns at 8.695 ns and 16 ns in shift, and leave the
engine 60% less the uncertainty (4.956 ns). At the top, the same path has
3.478 ns from the top's flop to the engine pin, while the engine's Liberty
view carries the rest. The signoff configuration of the engine holds these
figures under ``[[timing.port]]``. The top's wires from the spine to an
engine port are one SRAM band long, well within the top's share.

Exceptions
----------

Every exception in the files is listed here. There is no clock group and no
false path between clocks.

=====================================  =========  ============================
Exception                              Modes      Reason
=====================================  =========  ============================
max delay 8.695 ns, no hold, from      func,      each reset pin asserts at
``core_rst_n`` and ``host_rst_n``      bist,      once and is released through
                                       flow       its own reset synchronizer
max delay 8.695 ns, no hold, from      all        TAP reset, free in every
``trst_n``                                        mode
max delay 8.695 ns, no hold, between   func,      register handshake, see below
``host_clk`` and ``core_clk``          capture,
                                       bist
max delay 8.695 ns between             flow       the same, with hold kept on
``host_clk`` and ``core_clk``                     the scan links
max delay 8.695 ns, no hold, between   all        BIST run, done and fail
``tck`` and ``core_clk``                          flags, see below
false path from ``scan_in`` to         func,      ``scan_en`` held 0, so no
``core_clk``                           capture,   mux selects ``SCD``, see
                                       bist       port budgets
max delay 40 ns, no hold, from         func,      the same, into the
``scan_in`` to ``host_clk`` (top)      capture,   ``host_clk`` flops that
                                       bist       begin a chain
false path to ``scan_out``             func,      sampled only in shift,
                                       capture,   which times the same arcs
                                       bist
multicycle 4 (setup), 3 (hold) from    flow       scan pins shift at 40 ns
``scan_in`` and ``scan_en`` to
``core_clk``, and to ``scan_out``
max delay 34.8 ns from ``scan_in`` and flow       the same, into ``host_clk``
``scan_en`` to ``host_clk`` (top)                 flops
=====================================  =========  ============================

One core period bounds every functional crossing. It is the shortest period of any
clock involved, and every scheme below allows at least two cycles of the
receiving clock, so a bit that arrives within the bound is always seen in
time. The bound also keeps the skew between the bits of a held word well
below the synchronizer's latency.

Crossings
---------

==========================  ============  ===================================
Signal                      Scheme        How it is safe
==========================  ============  ===================================
``core_rst_n``,             reset         asserted at once, released through
``host_rst_n``                            ``plaice_reset_sync`` on its clock
``host_rst_n`` into         reset         first flop of a three-flop chain,
``core_clk``                              which passes it on at clock edges
``host_ready``,             synchronizer  handover of the host reset, two
``core_in_reset``                         flops each way
``trst_n``                  other         released with TMS high, which keeps
                                          the TAP in Test-Logic-Reset
``req_level``               synchronizer  host to core, two flops
``ack_level``               synchronizer  core to host, two flops
held address, write data    qualified     stable from before ``req_level``
                                          rises until the acknowledge
core read data              qualified     stable from before ``ack_level``
                                          rises until the request falls
BIST ``run``                synchronizer  TAP to core, two flops
BIST ``done``               synchronizer  core to TAP, two flops
BIST fail flags             qualified     settle before done rises, and are
                                          captured only with the
                                          synchronized done
``test_mode``               static        set through the TAP before scan
                                          starts
==========================  ============  ===================================

The reset entry covers func and bist. In shift and capture both reset pins
are held at 1 by case analysis and reach the flops through the
``test_mode`` bypass, so no reset crosses there and the reset pins need no
entry of their own. The crossing check reads the final netlist. Until there
is one, we run it on the placed top through a copy of the configuration
whose ``files.odb`` names ``build/plaice_top/placed.odb``.

Floorplan check
---------------

``scripts/check_floorplan.py`` holds a placed database and the flow's
settings to the floorplan and scan targets. It runs under OpenROAD's
Python:

.. code-block:: sh

   openroad -python -exit scripts/check_floorplan.py plaice_engine \
       build/plaice_engine/placed.odb flow/settings/plaice_engine
   openroad -python -exit scripts/check_floorplan.py plaice_top \
       build/plaice_top/placed.odb flow/settings/plaice_top build/plaice_engine/placed.odb

============================  ==============================================
Item                          Target
============================  ==============================================
utilisation                   engine 54% (standard cells without fill, decap
                              and taps, plus macros, over the core), placed
                              figure within 4 points, since the tree and
                              repair add cells later
keep-outs                     no standard cell inside a macro's halo
pins, engine                  ``ld_``, ``dr_``, ``bist_``, scan and reset
                              ports on the south edge, ``core_clk`` within
                              5% of its middle
pins, top                     ``in_`` west, ``out_`` east, register, host,
                              TAP and ``trst_n`` in the west quarter of the
                              south edge, scan in its middle half,
                              ``core_clk`` and ``core_rst_n`` at the
                              northwest corner
macros                        R0, MX, MY or R180; in the engine one row
                              whose north edges line up within 20 um of
                              the core's north edge, pins facing south
chains                        6 in the engine, 24 at the top (through the
                              engines), lengths within 2%, traced through
                              the buffers that placement repair adds
routing layers                engine up to Metal5, top at most TopMetal1
============================  ==============================================

A check that cannot run, such as a missing database or chains that are not
stitched yet, is reported as failing. Its own test runs it on a deliberately
wrong DEF and settings file and passes only when every listed item fails:

.. code-block:: sh

   openroad -python -exit scripts/check_floorplan.py \
       --expect tests/cases/floorplan_bad.expect plaice_engine \
       tests/cases/floorplan_bad.def tests/cases/floorplan_bad.tcl
