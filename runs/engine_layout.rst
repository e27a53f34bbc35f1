Engine from placement to GDS
============================

These runs take the engine (RTL of the third round, ``WINDOW`` = 12) from
the netlist to a routed, extracted GDS at 8 threads. Every figure is at the
slow corner unless a corner is named, and from the flow mode of
``constraints/plaice_engine.sdc``.

Kit views
---------

Sign-off reads the OpenROAD flow platform's views, as its timing scripts
show (``build/signoff/.../timing/*/sta.tcl``):

.. code-block:: text

   set ::so::libs [list ".../platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
     ".../liberty/opt/orfs/flow/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib"
     "/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x16_c2_bm_bist_fast_1p32V_m55C.lib"]

The first round read the PDK's copies, whose technology LEF has a TopMetal1
pitch of 3.28 um (the platform's 2.28), a TopMetal1 spacing table and other
top via rules, and whose Liberty is revision 0.1.4 (the platform's 0.1.3,
with other pin capacitance ranges). The flow now reads the platform's LEF,
Liberty and GDS. The platform's Liberty of the 512x64 SRAM gives its read
data a ``max_capacitance`` of ``"6.4e-14"`` pF, which sign-off mends to 0.064
in a copy, and the flow reads the same mend from ``build/kit/``. Run P5 is
the engine placed again on these views, from synthesis on.

Clock tree
----------

The first tree (buffers ``sg13g2_buf_4`` and ``sg13g2_buf_8``, clusters of 8
within 60 um, a buffer every 100 um) gave 2.05 to 2.37 ns of insertion and
0.32 ns of skew. The latest sinks were the ungated registers (their tree is
10 to 11 buffers deep, 2.12 to 2.32 ns) and the backward and acquisition
branches. We traced every sink back to its clock gate:

.. code-block:: text

   branch u_decoder.u_forward_gate.u_cell        n=  92 min 2.047 max 2.128
   branch u_decoder.u_backward_gate.u_cell       n=  92 min 2.248 max 2.370
   branch port                                   n=1619 min 2.116 max 2.324

The spread inside each branch came from stages that drive long wires with
slow edges. The tree was built again from the same placement with other
buffers and distances:

=====================================  ========  ============  ========  ============
Buffers, cluster diameter, distance    Skew ns   Insertion ns  Buffers   Note
=====================================  ========  ============  ========  ============
buf_4, buf_8; 60 um; 100 um            0.323     2.05 to 2.37  1,091     first
buf_8; 100 um; 150 um                  0.262     1.87 to 2.13  1,091
buf_8; 40 um; 200 um                   0.357     1.64 to 2.00  1,099
buf_8, buf_16; 60 um; 100 um           0.215     1.96 to 2.17  1,319     taken
buf_8, buf_16; 80 um; 150 um           0.293     1.68 to 1.97  1,094
=====================================  ========  ============  ========  ============

With ``sg13g2_buf_16`` allowed the trunks keep sharp edges and the skew
falls by a third at the same insertion delay, for about 230 more buffers.

Timing through the stages
-------------------------

==================================  ========  ========  =========  =========  ===========  =====
Stage                               WNS ns    TNS ns    Hold slow  Hold fast  Area um2     Util
==================================  ========  ========  =========  =========  ===========  =====
P5 placed (ideal clock)             +0.16     0.00      -0.65                 841,711      58%
C1 tree, before repair              +0.028    0.00      -0.872     -0.385
C1 after setup and hold repair      +0.096    0.00      +0.055     +0.052     909,551      62%
G1 global route, before repair      -0.609    -3.94     -0.058     -0.034
G1 after repair and antennas        +0.034    0.00      +0.175     +0.039     911,188      62%
R1 routed, extracted                -0.360    -4.38     +0.090     -0.035     911,237      62%
E1 after the ECO stage              +0.047    0.00      +0.202     +0.039     912,028      62%
E2 ECO with port buffers            -0.022    -0.02     +0.209     +0.058
E3 second ECO pass, final           +0.063    0.00      +0.209     +0.058     913,035      62%
==================================  ========  ========  =========  =========  ===========  =====

Area is every instance with the three macros and without fill. The tree adds
about 68,000 um2, mostly ``sg13g2_buf_16``.

The hold repair after the tree had the SRAMs' data and mask pins to mend
(the worst -0.87 ns at slow), which took 253 buffers, 4,117 um2 or 0.7% of
the standard-cell area, nearly all ``sg13g2_dlygate4sd3_1``.

The extracted timing of R1 was 0.4 ns worse than the global-route estimate.
The finish stage extracts with the kit's OpenRCX rules and scales the
capacitance by 1.12, as sign-off does, while placement and global routing
use the platform's ``setRC.tcl``. The misses were the recursion loops:

.. code-block:: text

   slack    arrival  gates  buffers  start                              end
   -0.36    10.42    33     3        u_decoder.backward_state[14]_reg   u_decoder.backward_state[36]_reg/D
   -0.25    10.08    33     3        u_decoder.acquisition_branch[97]_reg  u_decoder.backward_state[16]_reg/D
   -0.16    10.08    16     4        u_decoder.u_control.decoder_2_reg  u_decoder.forward_branch[111]_reg/D

The ECO stage (``flow/eco.tcl``) repairs on those parasitics. It upsized 13
cells and added 36 hold buffers, moved only those, and routed their 125 nets
again. The first version of the stage extracted in the same session as the
router, which then stopped on the router's own patches:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1510.56, 647.64) end=(1510.765, 649.74), layer Metal2 on net net9258

Extraction now runs in a session of its own. The rerouted nets then broke
the antenna rule on 23 nets, so the ECO stage repairs antennas and routes
again, as the route stage does: 27 diodes left 2 nets, and 2 more left
none. The stage took 925 s. The engine ends with 339 hold buffers, 5,521 um2
or 0.9% of the standard-cell area.

The paths left with the least slack are the add-compare-select loops of the
backward and forward recursions, 31 to 33 gates and about 8.0 ns from flop
to flop. They have 0.04 to 0.10 ns to spare on the routed engine.

Sign-off on E1
--------------

``signoff run signoff/plaice_engine.toml -j 8`` on E1 took 24 minutes. Its
slack agreed with the finish stage's: setup +0.047 ns, hold +0.031 ns (fast),
clock skew 0.263 ns, static IR drop 0.069% (0.83 mV). Two failures were the
layout's:

.. code-block:: text

   fail port_buffers: 61 ports meet logic with no buffer or pad between: bist_done, bist_start, dr_data[0], ...
   fail rule/pSD.k: 3 of 'Min. pSD area (um2) = 0.25' at (5.04, 631.26) in plaice_engine, (5.04, 638.82) ...

Placement now buffers every port, and a one-off version of the ECO stage
buffered the routed engine's ports (E2), which cost 0.08 ns on the recursion loop once the 285
changed nets were routed again, so a second ECO pass repaired that (E3).
The pSD markers were lone ``sg13g2_fill_1`` cells at the west end of the rows
under the even bank: the half-density band under each macro kept the fill
out, and the 0.48 um between the core's edge and the band took a single fill
cell. The bands are now removed before the rows are filled.

Sign-off on E3
--------------

The second run on the final engine (25 minutes) has setup +0.063 ns and hold
+0.058 ns (fast corner), clock latency 1.97 ns and skew 0.267 ns, clock slew
60 ps, port skew 0.122 ns, 54.8 mW, a static IR drop of 0.069% (0.83 mV,
against 0.7%), no DRC marker and no router violation. The one failure of
the layout left is a fanout of 9 that the ECO's setup repair made:

.. code-block:: text

   fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_decoder.forward_copy[79]_reg/Q 9 (at most 8)

A ``repair_design`` inside the ECO's incremental routing stopped on the
global routes (RSZ-0074), so the ECO does not mend fanout yet.

Routing
-------

Global routing had no overflow, with the adjustments of the settings
(Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15):

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2           97268         49788           51.19%             0 /  0 /  0
   Metal3          179161        100190           55.92%             0 /  0 /  0
   Metal4          236178         38427           16.27%             0 /  0 /  0
   Metal5          306982         72122           23.49%             0 /  0 /  0

Antenna repair at global routing inserted 98 diodes and 17 jumpers. Detailed
routing converged to no violation in 834 s, and a second round for 6
antenna nets took another 6 minutes. The ECO's own routing took about 7
minutes.

Not checked here: DRC and LVS of the GDS, which sign-off runs.
