Floorplan
=========

Plaice-TDP is laid out in two levels. The engine partition ``plaice_engine``
is placed and routed once, and its abstract is placed four times at the top
(``u_engine0`` to ``u_engine3``) in a 2x2 array around a spine that holds the
six top SRAMs and the frame logic. Every size below is derived by the flow
from the synthesized netlist, so the numbers are those of this round's RTL.

Engine partition
----------------

Outline
~~~~~~~

The three macros sit in one row along the north edge of the core, so the
row sets the width:

=============================  ==========
Item                           Width (um)
=============================  ==========
even bank (2P 512x16)          402.61
LLR buffer (1P 512x64)         784.48
odd bank (2P 512x16)           402.61
two gaps of 40 um              80.00
10 um at each end of the row   20.00
macro row                      1,689.70
=============================  ==========

The die width is rounded up so that one engine and one 40 um channel span
whole pitches of the supply straps (24 x 72.5 um = 1,740 um). The die is
therefore 1,700.00 um wide, and the core 1,690.08 um (3,521 sites of
0.48 um) with margins of 4.80 um on the west and 5.12 um on the east.

The height follows from the utilisation target of 54%, which holds on the
routed partition, counted as standard cells (without fill and decap) plus
macros over the core. The flow computes it after scan flops have replaced
the plain ones and ABC's buffers have been removed. The clock tree, hold
buffers and timing repair still add to the cells after that point: 25% in
run F4, whose core had been sized without them and came out at 61.9%. The
core is therefore sized for the cell area times 1.22 (``cell_growth``).
For the frozen RTL, whose ``WINDOW`` default is 12, this gives:

=====================================  ======================
Item                                   Value
=====================================  ======================
standard cells after scan replacement  524,460 um2
allowed for after routing (x 1.22)     639,841 um2
three macros                           327,066 um2
core area at 54%                       1,790,567 um2
core height (281 rows of 3.78 um)      1,062.18 um
die                                    1,700.00 x 1,069.74 um
utilisation at the floorplan           47.4%
utilisation placed (run G1)            50.5%
utilisation routed (run G4)            54.0%
=====================================  ======================

The first estimate of the height was 860 um, for 18,000 cells. The engine
has about 37,000, but its cells average about 16 um2 where the estimate had
allowed 26 um2. The height is recomputed on every run, so it moves with
the RTL.

Macros
~~~~~~

All three macros keep orientation R0. Their signal pins lie on the bottom
edge, so R0 at the north edge of the core faces them to the logic below. The
LLR buffer is placed in the middle, straight above the load ports, because
the load writes it and the decoder reads it. The even bank lies at the west
end and the odd bank at the east end, both read and written by the decoder
that fills the area below the row.

=============  ======================  ================  ===========
Macro          Master                  Origin (um)       Orientation
=============  ======================  ================  ===========
even bank      RM_IHPSG13_2P_512x16    15.36, 649.63     R0
LLR buffer     RM_IHPSG13_1P_512x64    458.40, 678.06    R0
odd bank       RM_IHPSG13_2P_512x16    1,283.04, 649.63  R0
=============  ======================  ================  ===========

Rows end 10 um short of every macro, and the 40 um gaps hold no rows, so no
cell can sit in a channel. A 20 um band under each macro, below that halo,
is held to 50% density. The read data of every macro goes straight into a
capture flop with no logic in front, and the band keeps room for those flops
and for the wires that reach the pins. The bands serve placement only and
are removed before the rows are filled, because fill kept out of them left
a lone ``sg13g2_fill_1`` at the west end of two rows, which broke pSD.k.

Ports
~~~~~

Every port is on the south edge, on Metal4, because that edge faces the
spine at the top. Engines 2 and 3 are mirrored about the x axis, which turns
their south edge to the north and keeps every port at the same x.

===========================================  =================
Ports                                        Span of the width
===========================================  =================
``bist_*``, ``scan_*``, ``rst_n``,           4% to 30%
``bist_rst_n``, ``test_mode``
``ld_*``                                     30% to 64%
``core_clk``                                 50% (x = 850 um)
``dr_*``                                     66% to 96%
===========================================  =================

The load ports sit in the middle because the queue bank of engine 0 lies
under that engine's east half and the bank of engine 1 under that engine's
west half, and both engines share one pin plan. The drain ports lie east of
them, towards the reassembly at the east end of the spine.

Every switching port meets an ``sg13g2_buf_2`` of its own, inserted at
placement. In the engine's abstract the obstructions of the routing layers
stop at the outline, and on Metal4 a band of 1.22 um along the south edge
keeps 0.5 um clear on either side of every pin, so that the top's router
can reach the pins from the spine.

Power grid
~~~~~~~~~~

The grid has three parts:

- Metal1 rails, 0.44 um wide, along every row.
- TopMetal1 straps, 4.0 um wide at a pitch of 72.5 um for each net. The
  first VSS strap is centred 24.80 um from the west edge of the die, and
  each VDD strap lies 36.25 um east of a VSS strap. They run over the whole
  die, macros included, and are the engine's supply pins. Each strap is
  joined to every rail it crosses by a via stack.
- Metal5 straps over each SRAM, 2.0 um wide with 2.0 um spacing and a
  pitch of 15 um. The SRAM supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``)
  run upright on Metal4, so each Metal5 strap crosses all of them and is
  joined to them and to the TopMetal1 straps above. ``VDD!`` covers only the
  lower 39 um (47 um on the two-port macro) of each pin column, and the 15 um
  pitch puts at least two VDD straps across that part.

``VDD!`` and ``VDDARRAY!`` are both connected to ``VDD``, and ``VSS!`` to
``VSS``. Metal1 to Metal4 stay clear of power wires over the logic, and
Metal5 carries power only over the macros, so signals keep Metal2 to Metal5
elsewhere.

Clock
~~~~~

``core_clk`` enters at the middle of the south edge, where the top's trunk
reaches each engine at the middle of its spine edge. Inside the engine 42
``sg13g2_slgcp_1`` cells gate the clock: nine for the recursions' state,
copy, parked, seed and start registers, one for each of the 24 slots of the
two window buffers, and, from release 2.0, nine for register banks of the
load, the drain, the frame and drain registers and the two window trackers,
which hold their value on most cycles. The kit's fanout limit of 8 binds
the tree too, so leaf clusters hold at most 8 sinks, within 60 um.

The tree uses ``sg13g2_buf_8`` alone, with a buffer every 200 um on the
trunks. Release 1.2 used ``sg13g2_buf_16`` with a buffer every 100 um,
which put 11 or 12 buffers between the pin and a register and drew
15.8 mW, a quarter of the engine's power, because every leaf buffer drove
eight flops with the input load of a large buffer behind it. The smaller
buffer at twice the spacing gives 7 or 8 stages and cuts the tree's power
by 44% (run records, release 2.0's power). Leaves of ``sg13g2_buf_4`` would
save another 13% but spread the registers over 0.41 ns.

The tree builder balances a gated branch by an estimate of its insertion
delay, and the small branches of the new gates came out up to 0.17 ns
early. After the tree, each gate whose registers are more than 30 ps before
the mean of all registers gets ``sg13g2_buf_8`` stages of about 60 ps in
front of its clock pin (``flow/gate_balance.tcl``), so that gated and
ungated registers end on like stages. On extracted parasitics the ECO stage
then gives a gate whose registers capture under the setup floor as many
such stages as the gate's launched paths and hold allow
(``flow/skew_repair.tcl``); in the first release 2.0 engine that took the
forward recursion's copy registers 0.12 ns later.

The budget for the whole pool is 5.1 ns of insertion delay and 0.7 ns of
skew over every sink of both levels, and the top needs about 2 ns to cross
the die, so the engine keeps its own insertion at 2.5 ns or less and its
skew under 0.3 ns, judged once its tree is built. The release 2.0 engine
(first build, run B3) has these figures at the slow corner over its 4,133
register and SRAM clock pins:

==========================  ==========================================
Item                        Value
==========================  ==========================================
after the tree              1.831 to 2.127 ns, skew 0.297 ns
routed and extracted        1.809 to 2.191 ns, skew 0.382 ns, of which
                            about 0.12 ns is the forward copy's later
                            clock from the skew repair
Liberty view, clock tree    1.53 (min) to 1.89 (max)
path at ``core_clk``        ns, rising
==========================  ==========================================

The Liberty view is written without the input driver and its figures are
lower, because the derates and the port's slew are left out.

Scan
~~~~

Every flop is replaced by its scan twin at the floorplan
(``sg13g2_dfrbpq_1`` by ``sg13g2_sdfrbpq_1``), before the power grid, because
``scan_replace`` fails on this kit once the grid exists. After global
placement the flops are stitched into 6 chains by location. Each chain
takes an equal share of the flops in a vertical stripe, west to east, and
runs through the stripe in 40 um bands of alternating direction. Inside a
chain the flops are grouped by clock branch (the net on their clock pin
before the tree is built), and a lockup latch ``sg13g2_dllrq_1`` sits at
every change of branch. It is open while the launching branch is low, and
its reset is tied high. The first stage of a synchronizer always travels
with its second stage, so it never ends a chain and its output still feeds
only that stage.

With the RTL of this round the 3,695 flops give five chains of 616 flops and
one of 615, with 121 lockup latches. The latches are named
``lockup_CHAIN_N`` and their ties ``tie_lockup_CHAIN_N``. The placement stage
writes the order of every chain, from its scan input to its scan output, to
``build/LEVEL/scan_chains.txt``.

Top level
---------

Outline
~~~~~~~

The engines stand in two columns 40 um apart, and the margins beside them
carry the nets that run along the west and east edges. The spine between
the engine rows is sized for the top's own cells and its six SRAMs at a
utilisation of 55%, and it must hold the two SRAM rows with their halos and
a 60 um band of logic on each side.

=======================================  ==========================
Item                                     Value
=======================================  ==========================
width: 60 + 1,700 + 40 + 1,700 + 40 um   3,540.00 um
top cells after scan replacement         385,097 um2
six SRAMs                                725,436 um2
spine at 55% over 3,440 um               589.68 um (156 rows)
height: 60.48 + 1,069.74 + 589.68 +      2,850.12 um
1,069.74 + 60.48 um
=======================================  ==========================

The engines' origins lie 1,740 um (24 strap pitches) apart in x, so one
regular pattern of top straps lies over the straps of all four engines.

==========  ===================  ===========
Engine      Origin (um)          Orientation
==========  ===================  ===========
u_engine0   60.00, 1,719.90      R0
u_engine1   1,800.00, 1,719.90   R0
u_engine2   60.00, 60.48         MX
u_engine3   1,800.00, 60.48      MX
==========  ===================  ===========

Engines 2 and 3 are mirrored about the x axis, so every engine's ports face
the spine.

Spine SRAMs
~~~~~~~~~~~

The two SRAM rows lie back to back in the middle of the spine, with their
pins facing outwards: the north row is mirrored (MX, pins up) and the south
row upright (R0, pins down). Queue bank e is centred under the load ports of
engine e (47% of the engine's width from its west edge), so bank 0 and bank
2 start at x = 466.56 um and banks 1 and 3 at x = 2,206.56 um. The sequence
table closes the north row and the reorder buffer the south row, both at x =
3,031.20 um, next to the reassembly and the output at the east end. The
west end of the spine, from the die edge to bank 0, is left to the ingress,
the register block and the TAP.

Ports
~~~~~

=======================================  =====  ==========================
Ports                                    Edge   Place
=======================================  =====  ==========================
``core_clk``                             west   y = 2,821.6 um
``core_rst_n``                           west   y = 2,827 to 2,834 um
``in_*``                                 west   y = 1,398 to 1,452 um (spine)
``out_*``                                east   y = 1,410 to 1,439 um (spine)
``host_*``, ``reg_*``, ``tck``,          south  x = 11 to 425 um
``trst_n``, ``tap_*``
``scan_*``                               south  x = 1,761 to 1,798 um
=======================================  =====  ==========================

The clock and core reset pins sit in the north margin, which holds no rows,
so that their pins keep clear of the rails' vias. The 49 scan pins fill the
channel between engines 2 and 3, on Metal2 and Metal4 at 0.8 um spacing.

Power grid
~~~~~~~~~~

- TopMetal2 straps, 4.0 um wide at the engines' pitch of 72.5 um, run north
  to south over the whole die, 49 for each net. Each lies over one
  TopMetal1 strap of an engine and is joined to it along its length. The
  flow finds their offset from the first VSS strap of ``u_engine0``.
- TopMetal1 bars, 20 um wide and 5 um apart, one VDD and one VSS along each
  of the north and south edges, 2 um inside the core. They join every strap
  of their net. The margins under them hold no rows.
- Metal1 rails in the spine and the margins, joined to the TopMetal2 straps
  by via stacks.
- Metal5 straps across each SRAM, as in the engine, joined up to TopMetal2.

Supply enters at six taps a net: pin shapes 10 um long on the ends of the
straps at 10%, 50% and 90% of that net's straps, at both the north and the
south edge. Note that TopMetal2 is horizontal and TopMetal1 vertical in the
kit's LEF. pdngen draws a layer only in its preferred direction, so the flow
swaps the two directions while it runs and restores them afterwards.

Clock
~~~~~

``core_clk`` enters at the northwest corner. The top's own registers and its
six SRAMs get a tree built with the engine's settings. The four engine clock
pins are taken off the clock net before that tree is built, and are fed
afterwards by a trunk of ``sg13g2_buf_16``, one every 500 um: down the west
margin 25 um from the die's edge, east in the band 15 um below the north
engines to the middle of the die, then west and east to the pins of
``u_engine0`` and ``u_engine1``. A branch from the middle runs down the free
stretch of the spine between the queue banks to the band above the south
engines, and serves ``u_engine2`` and ``u_engine3`` alike.

Each engine carries its own tree, whose insertion delay its Liberty view
gives (1.36 to 1.68 ns at the slow corner for run G4). The flow adds buffers next to
the driver of each engine pin until the four pins see the clock together,
and then at the root of whichever side is early, until an engine pin plus
the middle of the engine's own delay matches the mean arrival at the top's
sinks. That balance is made on Metal4's wire figures, because the
platform's clock wire figures put the top's own sinks about 1 ns later than
the routed, extracted top showed (run G8), while Metal4's came within
0.08 ns. The ECO stage still measures both spans on extracted parasitics
where they differ by half a buffer's delay or more. Where the top's own
sinks are late, it first takes out the buffers that the tree stage put at
the root of the top's own tree, down to the last one, and only then adds
buffers at the root of the engines' trunk, so that the insertion delay
does not grow on both sides. ``host_clk`` shifts with the edges of ``core_clk`` on
the tester, and the chains that hold ``host_clk`` flops pass from ``core_clk``
to ``host_clk`` and back, so its tree gets buffers at its root until its
registers' mean arrival matches that of ``core_clk``.

``tck`` and ``host_clk`` get their trees from the same call as ``core_clk``.
The clock inverter of the TAP's seven falling-edge flops (the instruction,
``run``, ``test_mode`` and ``tap_tdo``) is taken off the ``tck`` port while
the tree is built and hung on the port afterwards, so the tree spans only
the TAP's rising-edge flops. A clock net that the tree builder leaves with
more than 8 loads gets one more level of buffers. After the balancing steps,
sinks more than 400 um from the buffer that drives them are grouped and get
a buffer of their own beside them (``flow/clock_reach.tcl``), since a long
leaf wire breaks the 150 ps clock-pin slew at the typical corner.

Scan
~~~~

Each of the 24 chains begins with one engine chain and then runs a top
segment: ``scan_in[6e + j]`` drives ``scan_in[j]`` of engine e, as the RTL
connects them, and the engine's ``scan_out[j]`` reaches the segment through
a lockup latch on the engine's clock. The segments take the top's flops in
vertical stripes, ordered so that a segment starts on the side of its
engine. With 661 flops in each engine chain and segments of 172 or 173
flops (run G9), every chain holds 833 or 834 flops. The TAP's 61 flops hold
``test_mode`` and stay off the chains, with their scan enable tied low. The
flops of the register port's host side lead the top segments of the chains
whose stripes hold them (chains 1, 12 and 13 on run P3), so each of these
chains passes from the engine's ``core_clk`` into ``host_clk`` and back into
``core_clk`` once, through lockup latches, and every scan output is driven
from the core domain.

``test_mode`` reaches every engine and every reset bypass from one TAP
flop, and case analysis holds it constant in every mode, so no repair
buffers it. The place stage builds its tree: a buffer beside the flop and
beside each engine pin, groups of at most 8 loads within 400 um, and
repeaters at most 600 um apart (66 buffers in run G9).

Flow
----

``make`` runs one script per stage for each level and keeps a database after
each stage under ``build/LEVEL/``. Settings are Tcl files under
``flow/settings/``, one for the kit and one for each stage of each level
(``route.tcl`` serves global routing, detailed routing, the ECO and the
finish).

The flow reads the views that sign-off reads: the technology LEF, cell LEF,
Liberty and GDS of the OpenROAD flow platform
(``$FLOW_HOME/platforms/ihp-sg13g2``), not the copies under
``$PDK_ROOT/ihp-sg13g2/libs.ref``. The two differ in the TopMetal1 pitch
(2.28 against 3.28 um), in TopMetal1's spacing table and the names and
enclosures of the top via rules, and in the Liberty revision (0.1.3 against
0.1.4). An SRAM's views come from the platform where it ships them (only
``RM_IHPSG13_1P_512x64_c2_bm_bist``), and from the PDK otherwise. The
platform's Liberty of that SRAM gives the read data's ``max_capacitance`` as
``"6.4e-14"`` on a pF scale, so the flow reads a copy under ``build/kit/``
with the PDK's 0.064 pF, the same mend that sign-off makes.

- ``synth`` (``flow/synth.tcl``, Yosys with ``read_slang``): the SRAMs and,
  at the top, the engine as black boxes, flops named after their nets,
  mapping for delay at the slow corner, and the cell count by module. It
  writes ``synth.v``.
- ``floorplan`` (``flow/floorplan.tcl`` with ``floorplan_partition.tcl`` or
  ``floorplan_top.tcl``): ABC's buffers removed, scan flops, outline, tracks,
  macros, ports and tie cells. It writes ``floorplan.odb``.
- ``pdn`` (``flow/pdn.tcl`` with ``pdn_partition.tcl`` or ``pdn_top.tcl``):
  the grids above. It writes ``pdn.odb``.
- ``place`` (``flow/place.tcl``): timing-driven global placement, scan
  stitching (``flow/scan_stitch.tcl``), electrical repair, legalisation,
  setup repair and reports at the slow corner. It writes ``placed.odb`` and
  ``placed.def``.
- ``cts`` (``flow/cts.tcl``): the clock tree, the SDC read a second time with
  ``clock_tree_built`` set, setup repair, then hold repair at the slow and
  the fast corner. At the top the engines' clock pins get their own trunk
  (``flow/block_clock.tcl``, ``flow/block_feed.tcl``). It writes
  ``cts.odb``.
- ``grt`` (``flow/grt.tcl``): at the top, an ``sg13g2_antennanp`` beside
  every engine input and every gate that an engine output drives
  (``flow/block_antennas.tcl``), then global routing and repair on its
  parasitics. After the repairs every SRAM input pin at both levels gets an
  ``sg13g2_antennanp`` on its net beside it (``flow/sram_antennas.tcl``),
  because the pin's own wiring inside the macro is up to 85 times its gate
  area, 42% of the limit, and ``check_antennas`` passes nets that the GDS
  shows over it (verification page, Antennas in the GDS). Pins of one net
  within 40 um share a cell. Then the level is routed again and antennas
  are repaired. It writes ``grt.odb``.
- ``route`` (``flow/route.tcl``): plain fill cells, detailed routing, and
  in the engine up to two rounds of antenna repair with another routing
  pass. The top leaves its antennas to the ECO, whose first edit routes the
  design again in any case. At the top the router keeps cuts of different
  nets on Via1 to Via4 at least 0.23 um apart, one step over the kit's
  0.22 um, because the kit's Magic input rules join cuts up to 0.22 um
  apart into one contact, and sign-off's LVS then extracts a short between
  two legal vias (``cut_spacing``; the database carries the rule into the
  ECO). It writes ``routed.odb``.
- ``eco`` (``flow/eco.tcl``): the routed level is extracted as sign-off
  extracts it, and any setup, hold, slew or capacitance miss is repaired
  there. Only new and resized cells move, and only their nets are routed
  again. In the engine each edit is followed by up to two rounds of antenna
  repair, while the top repairs its antennas once, after its last edit, and
  checks timing again after that pass while a final round is left. At the top, the engines' clock trunk
  is balanced against the top's own sinks first, and the last repair round also puts a buffer beside
  every SRAM input pin. Final rounds then repair on fresh parasitics until
  a round finds nothing. In these rounds a driver within 10% of its
  capacitance limit on the extracted wires gets an ``sg13g2_buf_4`` beside
  it, because ``repair_design`` judges a net on its own estimate, which on
  nets routed round the spine's SRAM rows read under half of the extracted
  wire. At the top, clock pins over 0.18 ns of slew at the slow corner on the
  extraction get, in the same rounds, the smallest inverter or buffer size
  that takes them to 0.15 ns, or else an ``sg13g2_buf_8`` beside them
  (``flow/clock_pin_slew.tcl``), and the next round repairs the hold that
  this moves. Hold repair puts delay cells in front of SRAM pins and leaves
  their antenna cells on the nets behind, so every SRAM input pin whose net
  has no antenna cell within 150 um gets a new one: at the top in the SRAM
  pin edit and in each final round, in the engine in an edit of its own
  after the repair rounds. It writes ``eco.odb``.
- ``trim`` (``flow/trim.tcl``, top only): the ECO's tree balance places
  each chain of buffers at the lower left corner of the node it feeds,
  which for an SRAM lies up to 620 um from the clock pin, so the chain's
  last ``sg13g2_buf_4`` drives that whole wire. Every chain that ends
  further than 100 um from its pin moves beside the pin, and its nets are
  routed again with antenna repair. It writes ``trim.odb``, which the
  top's finish stage reads.
- ``finish`` (``flow/finish.tcl``): nets whose extracted RC tree does not
  join all their pins are routed again; then ``final.odb``, ``final.def``,
  ``final.v``, the extracted ``final.spef`` and the timing and clock reports
  on it, with the worst clock-pin slew.
- ``gds`` (``flow/gds.py``, KLayout): ``final.gds`` from the DEF with the
  platform's ``sg13g2.lyt`` and ``sg13g2.map``, each cell filled from its own
  GDS (the engines' ``final.gds`` at the top).
- ``views`` (``flow/abstract.tcl``, engine only): the abstract LEF, and a
  Liberty view for each corner of the routed engine, each written in a
  session that loads that corner alone, reads the SDC without driving
  cells and the finish stage's extraction scaled for that corner.

Routing layers and their global-routing capacity are set per level:

=============  ================  ===========================================
Level          Signal layers     Capacity left to global routing
=============  ================  ===========================================
engine         Metal2 to Metal5  Metal2 35%, Metal3 50%, Metal4 and 5 85%
top            Metal2 to Metal5  the same; TopMetal1 and TopMetal2 carry
                                 only the supply
=============  ================  ===========================================

The top's signals stay below TopMetal1 since run G9: the router's TopMetal1
wires of run G8 met their vias in slivers under the layer's 1.64 um width
rule.

Parasitics for the reports of the ``eco`` and ``finish`` stages come from
OpenRCX with the kit's ``IHP_rcx_patterns.rules``, with the capacitance
scaled by 1.12 at the slow corner and 0.88 at the fast one, as sign-off does.
Placement and global routing use the platform's ``setRC.tcl``, which is
about 0.4 ns more optimistic on the engine's worst paths, so the ECO stage
is part of every run.

A stage is redone when the content of its scripts, settings, sources or the
previous stage's output changes, and not when only their dates do: each
stage keeps a stamp with the sha256 sum of its inputs. OpenROAD runs with
12 threads at both levels (``THREADS_plaice_engine`` and
``THREADS_plaice_top``), and with 8 for the engine in ``make ci``, where
other jobs run beside it. The stamps do not hold the count. So far that
has not mattered: the engine's whole flow from synthesis to its views, and
the top's floorplan, placement, tree and routing, came out byte for byte
the same at 8 and at 12 threads (runs G4 and G11; only the date line of a
SPEF differs). The engine's routing took 30 minutes at 12 threads against
43 at 8. The top's ECO stage was run at 12 threads only.

``make runs/LEVEL_placed.png`` and ``make runs/LEVEL_routed.png`` draw a
level with KLayout.

``make signoff`` builds both levels to GDS and runs ``signoff run`` on
``signoff/plaice_engine.toml`` and ``signoff/plaice_top.toml`` (into
``build/signoff/LEVEL``, with the verdict at the end of
``build/signoff/LEVEL.log``). The engine's sign-off runs beside the top's
flow, with 3 cores, and the top's with 12 once both have ended. The checks
of ``scripts/checks.mk`` come last, in a make of their own, so that flat
timing reads the parasitics of both sign-off runs. The target fails unless
both verdicts are SIGNOFF PASS and every check passes.

``make ci-flow`` runs the engine through global placement and scan
stitching, and fails on an unconstrained endpoint, on a constraint that
names nothing (an STA warning or error while the SDC is read), on a macro
that is not fixed, off the grid, outside the core, rotated or overlapping,
and on a supply pin or grid that is not connected.
