Design review
=============

The plan was reviewed twice before design work, each time by reviewers who
had only the requirements and the plan and worked concrete cases through
it. Every finding below had a failing case, and each was fixed in the
specification before the RTL was written. The last column names the test
or run that covers it and its state at the time of writing: "bench" is the
top-level testbench (see Verification), "model" the reference model or the
Murphi models (see Ordering protocol), "flow" a run of the physical flow,
and "open" a cover that is planned but not run yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Frame word counts were wrong on both ports: a 216-byte frame is 864
       couples in 432 words, and output of L/4 words breaks at 53, 55, 57,
       106, 110 and 214 bytes.
     - high
     - 2 x L data words follow the descriptor; output is ceil(L/4) payload
       words with the last one padded; a reorder region holds the
       ceil(L/4) payload words, and the header is built from the frame
       table at release.
     - bench, all twelve sizes checked word for word (run ``sizes``)
   * - R2
     - A frame granted while still arriving lets the load read unwritten
       words or stall the ingress that it waits for.
     - high
     - A frame is granted only once its last word is in the bank.
     - bench, a single frame into an idle pool and a frame trickled in with
       ``in_valid`` gaps
   * - R3
     - A 12-byte frame loaded during a 216-byte drain starts decoding and
       needs seven extrinsic accesses a cycle on four ports.
     - high
     - Decoding starts only after the previous drain has ended; only the
       load overlaps the drain.
     - bench, 216-byte frame then 12-byte frame on one engine
   * - R4
     - The acquisition for the last window wrapped past couple N into
       couples already overwritten.
     - medium
     - No acquisition crosses couple N; the last window's backward
       recursion starts from this pass's beta at couple 0.
     - model and bench, bit-exact decoding of all twelve sizes with noise
   * - R5
     - Early release let a short frame of a terminal overtake a slow
       earlier one that was not lost.
     - high
     - A waiting frame may go early only when no admitted frame of its
       terminal holds an earlier sequence.
     - model (ordering), bench with the exact sequence
   * - R6
     - BIST started during traffic corrupted frames silently and left the
       sequence table zeroed.
     - high
     - The BIST start holds the functional core in reset, the ports refuse
       transfers, frames in flight are dropped and counted, memory enables
       are low around every BIST_EN change, and the sequence table is
       cleared afterwards.
     - bench, BIST through the TAP in mid-traffic, then traffic again
   * - R7
     - A reset synchronizer on a chain clears the block during shift.
     - medium
     - In ``test_mode`` each reset comes from its pin through a mux after
       the synchronizer; shift and capture hold the reset pins high.
     - scan shift simulation with random patterns through all 24 chains
       on the final netlists (``make checks``), reading the chain
       description; passes on runs G8 to G11 and release 1.0
   * - R8
     - A fail on the last compare reached the sticky flag after done, so a
       capture between them read a pass.
     - medium
     - Done rises only after the last compare has reached the flags; done
       crosses to ``tck`` through two flops; flags are captured only with
       synchronized done.
     - BIST simulation on the final netlists, clean and with a stuck bit
       at the last address of each macro in turn (``make checks``); passes
       on runs G8 to G11 and release 1.0
   * - R9
     - The engine outline could not hold its macro row with halos.
     - high
     - Engine at least 1,680 um wide, about 1,700 x 860 um.
     - flow, engine floorplan and the floorplan check
   * - R10
     - 131 south-edge nets could not pass the 40 um channel between engines
       2 and 3.
     - medium
     - Register port, host clock, TAP and resets sit at the west end of the
       south edge and run up the west margin; only the scan nets use the
       channel.
     - flow, top global route and the pin-side check
   * - R11
     - Forward and acquisition streams fetched LLR words on the same
       cycles, costing 432 stall cycles a half-iteration.
     - medium
     - The acquisition stream fetches one cycle early into a holding
       register.
     - bench ``decode_cycles`` figure against 15,500; an assertion in the
       decoder that the two streams never fetch in one cycle
   * - R12
     - SRAM input hold was understated (1.05 to 1.22 ns on data and mask
       pins at the slow corner), so a fast-only repair misses.
     - medium
     - Hold is repaired at the slow and the fast corner, about two delay
       cells a pin, counted in the hold-buffer share.
     - sign-off hold at the slow and fast corners in every mode and the
       targets script's hold-buffer share (run G11: hold +0.054 ns, hold
       buffers 1.96% of the top's cell area)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A BIST run or core reset 200 words into a 432-word frame drops the
       frame, but the demodulator goes on with word 201. The ingress took
       it as a descriptor, and about one random word in 21 looks legal, so
       a false frame could swallow real descriptors. On the output, a frame
       cut before ``out_last`` made the receiver read the next header as
       payload.
     - high
     - Descriptors carry a marker in bit 63, and unmarked words are
       discarded while a descriptor is due (counted in ``DROP_WORDS``). The
       output sends an abort word with ``out_last`` after every core reset
       and BIST run, before any header.
     - bench, core reset and BIST in mid-frame with the demodulator going on
   * - S2
     - Terminal T expects 5; frame 6 waits; frame 5 is held at the ingress
       by a full reorder buffer, so frame 6 is released early to free
       space, and frame 5 then never matches. The plan gave late frames no
       outcome.
     - high
     - Three reorder granules are reserved for a frame
       that precedes an admitted frame of its terminal. A frame behind the
       expected sequence is dropped and counted, and the table is left as
       it is. Early release for a blocked descriptor picks a later frame
       of that descriptor's terminal only as a last resort, which the
       Murphi model showed is needed to avoid a hang.
     - model (ordering), bench errors and ordering runs
   * - S3
     - A 57-byte frame at WINDOW 16 has a last window of four couples, so
       the window before it got four couples of acquisition from equal
       metrics; at rate 6/7 they carry no parity, and errors gather there.
     - medium
     - The acquisition over the last window starts from B0, the same
       decoder's beta at couple 0 from its previous half-iteration.
     - model and bench, sizes 212 and 228 couples at rate 6/7 with noise
   * - S4
     - Counted from the ``core_clk`` pin, 5.1 ns of insertion delay leaves
       an output register 0.33 ns for its flop and buffer, and the plan
       gave the port delays no clock reference.
     - medium
     - Port delays count from the mean clock arrival at the port registers
       of the block, which the hand-off publishes for each corner; the chip
       clock tree balances the neighbouring registers to it (see
       Integration). The block is timed so in every mode.
     - sign-off timing (port budgets and port skew) in every run since G5;
       the mean arrivals are published in Integration, measured by
       ``make port-arrival``

Review of the changed plan
--------------------------

The plan changed after the first synthesis and bench runs: reorder regions
of 28 granules of 18 words with a 28-entry frame table, ``WINDOW`` = 12,
the ordering rules that the Murphi models called for, the descriptor
marker and abort word, and the port-timing reference. A third reviewer,
who had no part in the design, got only the requirements and the changed
specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - 12-byte frames at full ingress rate keep every admission waiting for
       granules for about 255 cycles, so the 64-cycle rule released a
       terminal's frame 41 early while its frame 40 was still 30
       descriptors behind, and 40 was then dropped as late.
     - medium
     - The blocked-wait release also needs every admitted frame to have
       finished decoding; an armed release is dropped on any release.
     - model (ordering, guard added), unit bench of the frame logic, bench
       ``order_release``
   * - C2
     - A BIST start while the output stalls on the last word of a frame
       cut it there, and the abort word with ``out_last`` arrived where the
       last word was due, so the receiver took it as payload.
     - medium
     - A BIST start lets the output finish its frame before the hold. A
       core reset still cuts; the interface page states the case and asks
       for the receiver to be reset with the core.
     - unit bench of the control logic; bench ``bist``
   * - C3
     - "One entry and three granules in reserve" read two ways for a plain
       frame when exactly three granules are free.
     - low
     - Stated as "at least three granules stay free after it".
     - unit bench of the frame logic
   * - C4
     - ``out_valid`` fell without a transfer on a BIST start or core reset,
       against the output's hold rule.
     - low
     - BIST no longer does it; the core reset is stated as the one
       exception.
     - bench ``resets``
   * - C5
     - A frame cut on the output by BIST had no defined count.
     - low
     - BIST no longer cuts frames; ``DROP_BIST`` counts admitted frames
       whose descriptor was accepted, each once.
     - bench ``bist``
   * - C6
     - A start edge during a run (after a ``trst_n`` pulse and a new
       ``BIST_CTRL`` load) had no defined effect.
     - low
     - A start edge during a run is ignored.
     - unit bench of the control logic
   * - C7
     - ``trst_n`` released with ``tap_tms`` low near a ``tck`` edge, and a
       tester holding TRST low during scan, which now clears
       ``test_mode``.
     - low
     - Tester rules on the interface and integration pages.
     - not testable in simulation; stated for product test
   * - C8
     - A data word with bit 63 set after a cut frame looked like a
       descriptor.
     - low
     - Spare bits must be 0.
     - bench ``resets``
   * - C9
     - Figures still at ``WINDOW`` = 16 (half-iteration time, scheduler
       weight, the short last windows).
     - low
     - Updated to 16 x (N + 20) and N + W + 8; short last windows named
       for W = 12.
     - bench ``workload`` figures

Review of the release 1.1 change
--------------------------------

The register port's change for release 1.1, made as a functional ECO on
the release 1.0 layout, was reviewed before it was made. The reviewer
looked for failures at limits, on errors and at mode changes, read the
plan of the change, the Interface page, the register port's RTL and its
constraints, and ran nothing. The reviewer also noted that the register
port is idle in scan shift, so board bring-up with a slow core clock is
the change's one reason.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A core reset during an access repeats the served request. With
       ``core_clk`` at 17.39 ns against a 20 ns ``host_clk``, a 1 ns
       ``core_rst_n`` pulse just after the host edge that first samples
       the acknowledge leaves the core seeing the request level out of
       reset, so it performs the read again, and the host's next read
       completes on that old acknowledge with the wrong register. By
       reading, core periods between half and one host period fail.
     - high
     - A reset of either side disarms the core side of the handshake,
       which arms again only on a request seen low. The host starts or
       repeats a request only while the core side is armed, and withdraws
       one that a core reset left unanswered.
     - bench ``host_resets``: ``core_rst_n`` pulses 0 to 10 ns after
       every host edge of an access, at seven clock pairs. The repeated
       read did not show on the release 1.0 RTL with the bench's host,
       which starts each request as early as allowed (Verification,
       Resets)
   * - E2
     - A longer wait after a host reset only moves the limit. The failing
       core period follows the length of the host side's fixed wait (about
       10 ns of core period per host cycle), so a 12-cycle wait passes a
       100 ns core and fails at 125 ns.
     - high
     - A host reset also clears the core side of the handshake, through a
       reset synchronizer on ``core_clk``, and the host starts no request
       until the core side answers that it is armed. No count of
       ``host_clk`` cycles is left.
     - bench ``host_resets`` with ``core_clk`` at 60 and 1,000 ns
       against ``host_clk`` at 20 ns, which fails on the release 1.0 RTL
   * - E3
     - The frozen check fails on the cells that a functional ECO replaces,
       since frozen placement means that no start cell is moved or
       removed. Dropping placement from the kept list would lose the check
       that nothing else moved.
     - medium
     - Placement is kept, and the replaced cells are listed as exceptions
       with their reason. The list equals the record's ``cells_removed``.
       Sign-off's frozen check counts no fill, so the 329 fill cells that
       the ECO removed need no entry. The stage names them in its change
       list in the build folder.
     - sign-off ``frozen`` on the ECO's layout (ECO record of release
       1.1)
   * - E4
     - Nothing shows that the rebuilt start database is the signed one. A
       rebuild at another thread count or with another tool version gives
       a different top, and the frozen check then passes against a layout
       that was never signed.
     - medium
     - ``make base-check`` compares the rebuilt release 1.0 files (the
       synthesised netlists, final databases, GDS, final netlist and
       engine views) with the digests of the release 1.0 clean build, and
       the ECO stage waits for it.
     - ``make base-check-test``: a ``synth.v`` changed by one byte is
       refused

Review of the release 1.2 change
--------------------------------

The plan for spare cells and decoupling fill, added to both levels as
base-layer ECOs, was reviewed before the stage was written. The reviewer
looked for failures in ordinary operation, at limits and mode changes, and
against the budgets and the sign-off checks' own rules, read the plan, the
release 1.1 project and the sign-off command's documentation, and ran
nothing. The reviewer also corrected the spare area: keeping every top
cell within 150 um of a group takes about 51 groups, 2.8% of the top's
standard-cell area, so the plan asks for about 2% within about 200 um.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Spare flops break the chain description, and with it the scan,
       BIST and product-test checks. The description traces every
       unchained flop's clock back to a clock port and knows only the
       TAP's flops as unchained, so a spare ``sg13g2_sdfrbp_1`` clocked by
       a tie cell stops it, four times over through the engines.
     - high
     - The description lists each ``spare_`` flop as unchained, with its
       clock tied low and no clock trace, and refuses a spare flop whose
       clock is not on a tie-low cell. The Test page says that the TAP's
       flops and the spare flops are the only flops outside the chains.
     - ``make handoff`` and ``make checks`` on the release 1.2 layouts;
       the checks ``bad_scan_description_stray`` (an unchained flop of
       another name is refused) and ``bad_scan_description_spare`` (a
       spare flop on a real clock is refused). Passed on the release 1.2
       build: 412 spare flops and the TAP's 61 flops unchained, scan shift
       through all 24 chains
   * - F2
     - Keeping ``clock_tree`` fails on the spare flops. The frozen check
       counts every instance with a clock pin as a sink of that pin's
       driver, a tie cell included, so each spare flop is an added sink.
     - high
     - ``except = ["spare_*"]`` in each level's ``[frozen]`` table, with
       that reason.
     - sign-off ``frozen`` at both levels: passed on the release 1.2
       build, with 80 changes excepted at the engine
   * - F3
     - ``[[allow]]`` entries for the spare cells fail ``structure``. Open
       outputs have no net and tied inputs are driven, so the spares make
       no finding, and an entry that names them matches nothing.
     - medium
     - No ``[[allow]]`` entry for the spare cells.
     - sign-off ``structure`` at both levels: passed on the release 1.2
       build, once the stage tied the flops' clock pins too (an earlier
       stage left them open, and ``structure`` found them undriven)
   * - F4
     - Decap placed after routing can break M1.b against routed wires,
       which a trial before routing does not show. ``decap_4`` has its
       Metal1 supply fingers 0.13 um from each edge against a spacing of
       0.18 um, so a routed Via1 enclosure within 0.05 um of the shared
       edge fails, and that depends on each site's wiring.
     - medium
     - Decap sites are chosen on each level's own final database, clear by
       the Metal1 spacing of every routed Metal1 and Via1 shape, and the
       result is checked by sign-off's routing check and DRC.
     - ``make decap-trial`` (decap in every free site of release 1.0's
       engine, the kit's Metal1 rules): no Metal1 fault with 60,617 decap
       cells, and M1.b on its bad input. Sign-off ``routing`` passed at
       both levels and ``drc`` at the engine in that build, and ``drc``
       at both levels in the clean build of release 1.2 (run records,
       release 1.2)
   * - F5
     - The release 1.2 engine has no folder of its own. The top's views,
       GDS and LVS read the engine through a link into release 1.0's
       build, so writing the new engine there breaks the base's digests
       and the release 1.1 rebuild, and writing it elsewhere leaves the
       new top with the old engine.
     - medium
     - Release 1.2 is built in ``build/release_1_2``. Only the release 1.2
       top and the hand-off read its engine, and a stage rule that would
       write through the link to release 1.0's engine stops.
     - ``make base-check`` and ``make release-1-1-check`` in the release
       1.2 build and in its clean build: passed. The top's ``levels``
       passed on the release 1.2 engine's GDS, and so did its ``lvs``

Review of the release 2.0 change
--------------------------------

The plan for power recovery (Plan, Release 2.0) was reviewed before any
change. The reviewer looked for failures in ordinary operation, at limits
and mode changes, and against the budgets, read the requirements, the
whole plan, the kit's SRAM and standard-cell Liberty and the sign-off
command's documentation, and ran nothing. The reviewer also recomputed the
SRAMs' floor: one LLR read a cycle and the extrinsic banks' reads and
writes stay in every engine, so an engine's cut of 5.9 mW must come from
its other 44 mW, about 13%.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Sign-off's SRAM power can move without the silicon's. The Liberty
       charges A_CLK under ``when`` conditions of A_MEN, A_WEN and A_REN,
       sign-off weights each by the product of the pins' duties as if they
       were independent, and with A_REN the inverse of A_WEN it also
       charges a read-and-write condition that never occurs. A change of
       the enables' coding can then move the reported SRAM power, and the
       IR drop computed from it, by more or less than the real change.
     - high
     - Each SRAM port's enabled reads and writes are counted in the
       workload run and priced at the Liberty energies for both releases
       (``scripts/macro_access.py``), and any SRAM saving is claimed from
       that count beside sign-off's figure.
     - Release 1.2's power record (SRAMs: priced 13.93 mW an engine
       against sign-off's 13.23, 2.61 mW at the top against 3.75; no read
       unused, so no enable was changed). ``make macro-access-test``
       counts 3,432 planted unused reads.
   * - P2
     - A ``[frozen]`` check against release 1.2's database cannot run from
       a clean checkout, since that database comes from release 1.0 and
       two ECOs that release 2.0's flow no longer builds, and a
       configuration holds one ``[frozen]`` only.
     - high
     - Spares and decap are flow stages with no ``[frozen]`` of their own.
       The one ``[frozen]`` keeps ports, pins, pin order and outline
       against ``signoff/start``, release 1.2's die, rows, macros and pins,
       written once by ``flow/frozen_start.tcl`` from the databases whose
       digests ``runs/release_1_2.sha256`` holds. Sign-off reads no start
       without a cell, so the macros stay in it, and its rows span the
       whole core, because a DEF reader takes the core from the rows.
     - Sign-off ``frozen`` with these starts passed on release 1.2's own
       layouts at both levels; ``make frozen-start-test`` refuses a
       database of another digest. Release 2.0's clean build runs it at
       both levels.
   * - P3
     - Enables taken only from registers break banks that load on a port
       handshake. The ingress word loads when ``in_valid`` and
       ``in_ready`` are both high in a cycle, so a registered enable opens
       the gate an edge late, and delaying the data as well moves every
       output by a cycle.
     - medium
     - An enable may depend on the cycle's ports and handshakes. No
       register of the add-compare-select loop lies in any enable's cone,
       and every enable meets the clock-gating check with the 0.15 ns
       floor.
     - ``make compare-ports``: all 12 bench runs give release 1.2's values
       on every port in every cycle (RTL ``2601bca``); ``make
       equiv-units``: the 14 changed modules proved equal to release 1.2
       with the gates as enables; sign-off timing (gating) at both levels
   * - P4
     - New clock gates spend the flat skew budget. Release 1.2 spreads
       20,032 sinks over 3.4 to 3.9 ns, 0.54 of the 0.7 ns allowed, and
       the tree builder balances gated against free branches coarsely.
     - medium
     - Skew inside the engine is budgeted at 0.3 ns and judged after the
       engine's tree, gated and ungated registers get last stages of the
       same buffer, and gated branches that come out early get buffers in
       front of their gate (``flow/gate_balance.tcl``), at the tree and
       again on extracted parasitics. Gates and leaf buffers move up or
       down the tree both ways, so late branches are balanced too. At the
       top's ECO, early branches of its own tree get buffers on the routed
       extraction (``flow/tree_balance.tcl``) before the engines' trunk is
       set against them.
     - Engine run B5: 0.260 ns after the tree and 0.294 ns routed, with
       SIGNOFF PASS. Top run P2: flat skew 0.524 ns after both trees,
       0.867 ns on the routed extraction before the ECO's tree balance and
       0.538 ns after it (run records, release 2.0's power). Open: flat
       timing of a routed release 2.0 has not run
   * - P5
     - A clock gate in the ``tck`` domain with its test enable on
       ``scan_en`` would load the TAP's registers in shift, so
       ``test_mode`` could fall in the middle of a shift.
     - medium
     - Clock gating in the ``core_clk`` domain only. The ``tck`` and
       ``host_clk`` domains are left as they are.
     - The RTL diff against tag ``v1.2`` touches no ``tck`` or
       ``host_clk`` register; the bench's ``tap`` run (port comparison);
       the scan shift simulation on the release 2.0 netlists

Found in verification
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - Id
     - Case
     - Fix
     - Covered by
   * - V1
     - The reorder port's rotating priority added in 3 bits and skipped
       drain 3 when the turn was 4; engine 3's drain stalled 13,000
       cycles and ``DECODE_MAX`` read 28,264.
     - 4-bit position arithmetic.
     - bench ``workload`` (``decode_cycles``)
   * - V2
     - Seven 216-byte frames in flight, not eight: the pool reached 41.8
       Mbit/s.
     - 28 granules of 18 words, no header slot.
     - bench ``workload`` (``pool_kbps``)
   * - V3
     - Part-select writes at a variable base elaborate, in Yosys, to
       selects at a negative base that Verilator reads as zero, so the
       bench failed on the Yosys netlist and mutants could not start.
     - Constant slices in a loop over the index.
     - signoff ``mutants`` baseline
   * - V4
     - The first routed engine missed setup by 0.36 ns on the backward
       recursion.
     - Pairwise compare, seeded start, copies for the symbol output.
     - engine flow runs (see the run records)
   * - V5
     - With ``out_ready`` low the reassembly controller waited in its
       release state and admitted nothing: a 57-byte frame waited 512
       cycles with 26 granules free and the queue banks empty.
     - An in-order release steps aside while a descriptor is admitted. An
       early release is dropped and chosen again, because the pipeline
       model, with early releases held as well, sends a frame ahead of an
       earlier frame of its terminal admitted meanwhile (counterexample 4).
     - bench ``backpressure``; model ``release_pipeline.m`` and bench
       ``order_cases`` (counterexample 4)
