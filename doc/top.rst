Top level
=========

``plaice_top`` holds everything around the four engines: the ingress, the
queue banks, the packing scheduler, the frame table and the reassembly,
which together form ``plaice_frames``, and the register block, the TAP, the
top BIST controller and the reset logic. Every unit but the register
block's host side and the TAP runs on ``core_clk``.

Units
-----

=========================  ==================================================
Module                     Job
=========================  ==================================================
``plaice_top``             ports, SRAM wrappers, engines, reset and BIST hold
``plaice_frames``          frame handling between ingress, engines and output
``plaice_ingress``         descriptor checks, admission, writes to the banks
``plaice_scheduler``       bank choice at admission, grants and load reads
``plaice_frame_table``     28 entries, reorder granule allocation
``plaice_reassembly``      drain writes, sequence table, release, output
``plaice_regs_host``       host side of the register handshake
``plaice_regs``            core side: registers and counters
``plaice_tap``             IEEE 1149.1 controller, IDCODE, BIST and scan mode
``plaice_top_bist``        March C- on the six top macros, engine starts,
                           done and fail flags, drop count
``plaice_skid``            two-entry skid buffer at the ingress and output
                           ports, with registered readies
=========================  ==================================================

Resets
------

``core_rst_n`` passes a reset synchronizer (``plaice_reset_sync``) to give
``core_reset_n``, which resets the register block's core side, the BIST
controllers and the TAP-to-core synchronizers. The functional reset
``func_reset_n`` is ``core_reset_n`` held low while a BIST run is active,
taken from a flop so that it cannot glitch, and it resets
``plaice_frames``, both skid buffers and the engines' ``rst_n``.
``host_rst_n`` passes its own synchronizer on ``host_clk`` and, in
``plaice_port_reset``, reaches the core side of the register handshake as
``port_reset_n`` only at ``core_clk`` edges. The two sides hand that reset
over: the host side stays in reset until it has seen the core side in
reset, so that no request starts while the core side can still answer an
older one. In ``test_mode`` each reset comes from its pin.

A BIST run does not start the hold at once. On the synchronized start the
top BIST controller blocks the ingress port and raises ``stop``, so that
``plaice_frames`` begins no further admission or release, and waits for
``out_idle`` and an empty output skid buffer. Only then does it block the
output port, sample ``frames_in_flight`` for ``DROP_BIST`` and pull
``func_reset_n`` low. A frame that was being sent therefore always ends
with its ``out_last`` word, however long ``out_ready`` is held low. An
admission decided in the cycle before the start can leave a descriptor
allocated but not taken at the port, and ``frames_in_flight`` leaves that
entry out. Because ``in_ready`` is a flop, the controller also gives the
block a cycle ahead (``ingress_block_next``), and ``in_ready`` is low from
the cycle in which the block begins.

Boundary of ``plaice_frames``
-----------------------------

Engine buses are packed, engine e in bits [e*W +: W].

=======================  ====  =====  ======================================
Signal                   Dir   Width  Function
=======================  ====  =====  ======================================
``clk``, ``rst_n``       in    1      core clock, functional reset
``scan_en``              in    1      scan shift enable, opens the clock gates
``in_*``, ``out_*``      -     -      the top's ingress and output ports,
                                      behind their skid buffers
``in_held``              in    1      a word waits at the pin, on
                                      ``in_data``, not taken
``in_taken``             in    1      the pin took a word in the last cycle
``in_allow``             out   1      the pin may take a word next cycle
``in_allow_after``       out   1      the same, if it takes one now
``ld_start``             out   4      engine grants
``ld_size``              out   16     size index for each engine
``ld_tag``               out   20     frame-table entry for each engine
``ld_valid``             out   4
``ld_data``              out   256
``ld_ready``             in    4
``dr_valid``             in    4
``dr_data``              in    128
``dr_last``              in    4
``dr_tag``               in    20
``dr_ready``             out   4
``queue_en``             out   4      queue bank enables
``queue_we``             out   4
``queue_addr``           out   36
``queue_wdata``          out   256
``queue_rdata``          in    256    registered read data, c + 2
``seq_en``               out   1      sequence table
``seq_we``               out   1
``seq_addr``             out   9
``seq_wdata``            out   16
``seq_mask``             out   16
``seq_rdata``            in    16
``reorder_en``           out   1      reorder buffer
``reorder_we``           out   1
``reorder_addr``         out   9
``reorder_wdata``        out   32
``reorder_rdata``        in    32
``admit_enable``         in    1      from ``CONTROL``
``timeout``              in    16     from ``TIMEOUT``
``stop``                 in    1      BIST start: no new admission or
                                      release, the operation under way ends
``out_idle``             out   1      output between frames, nothing in its
                                      FIFO or output register
``event_admitted``       out   1      one-cycle pulses for the counters
``event_released``       out   1
``event_drop_format``    out   1
``event_drop_late``      out   1
``event_drop_duplicate`` out   1
``event_gap``            out   1
``event_drop_word``      out   1
``decode_valid``         out   1      with ``decode_cycles``: one frame's
                                      grant-to-last-drained-word count
``decode_cycles``        out   16
``engine_busy``          out   4
``frames_admitted``      out   6
``seq_ready``            out   1      sequence table cleared
``frames_in_flight``     out   6      admitted frames whose descriptor was
                                      taken, each once
=======================  ====  =====  ======================================

Sequence table word: bits 7:0 expected sequence, bit 8 valid, bits 15:9
zero.
