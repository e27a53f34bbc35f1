Engine partition
================

``plaice_engine`` decodes one frame at a time. The top hands it a frame
through the load port, the engine writes it into its LLR buffer, decodes it
in 16 half-iterations (see the decoder arithmetic page) and sends the hard
decisions back through the drain port as 32-bit payload words. The next
frame may load while the previous one drains. It is hardened once and
placed four times, so its ports are the only interface the top sees.

Ports
-----

Everything is synchronous to ``core_clk``. ``WINDOW`` is set by its default
and never overridden at instantiation.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - functional reset, also held low by the top during a BIST run
   * - ``bist_rst_n``
     - in
     - 1
     - reset of the engine's BIST controller, core reset only
   * - ``test_mode``
     - in
     - 1
     - scan mode, static; disables the SRAMs
   * - ``ld_start``
     - in
     - 1
     - grant, one cycle, only while ``ld_ready`` is high
   * - ``ld_size``
     - in
     - 4
     - size index of the granted frame (0 to 11), valid with ``ld_start``
   * - ``ld_tag``
     - in
     - 5
     - frame-table entry of the granted frame, valid with ``ld_start``
   * - ``ld_valid``
     - in
     - 1
     - data word valid
   * - ``ld_data``
     - in
     - 64
     - data word, as on the ingress
   * - ``ld_ready``
     - out
     - 1
     - the engine can take a grant
   * - ``dr_valid``
     - out
     - 1
     - payload word valid
   * - ``dr_data``
     - out
     - 32
     - payload word, as on the output
   * - ``dr_last``
     - out
     - 1
     - last payload word of the frame
   * - ``dr_tag``
     - out
     - 5
     - ``ld_tag`` of the frame being drained, valid with ``dr_valid``
   * - ``dr_ready``
     - in
     - 1
     - the top takes the word when high with ``dr_valid``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 6
     - scan chain inputs
   * - ``scan_out``
     - out
     - 6
     - scan chain outputs
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse that starts a March C- run on the three macros;
       ``rst_n`` must be low from this cycle until ``bist_done`` rises
   * - ``bist_done``
     - out
     - 1
     - high from the end of a run until the next start
   * - ``bist_fail``
     - out
     - 3
     - sticky fail flags: 0 LLR buffer, 1 even bank, 2 odd bank

Load and drain
--------------

After ``ld_start`` the engine takes exactly N/2 words on ``ld_valid``, the
first one no earlier than the cycle after ``ld_start``. Word k goes to LLR
buffer address k. ``ld_ready`` falls in the cycle after ``ld_start`` and
rises again once the frame's decoding has ended. Decoding starts when the
load is complete and the previous frame's drain has ended.

The drain reads both ports of both extrinsic banks, four couples a cycle,
and sends one 32-bit word every four cycles or slower: ceil(L / 4) words,
the last with ``dr_last``. ``dr_valid`` and the word hold until
``dr_ready``. The top adds the header.

Units
-----

=====================  ==================================================
Module                 Job
=====================  ==================================================
``plaice_engine``      ports, SRAM port selection, reset for BIST
``plaice_load``        writes granted words into the LLR buffer
``plaice_decoder``     iteration control, the three recursions, the
                       window buffers, extrinsic output and write-back
``plaice_interleaver`` natural or interleaved couple numbers for a stream
``plaice_drain``       reads the hard decisions and packs payload words
``plaice_engine_bist`` March C- over the LLR buffer and both banks
=====================  ==================================================

SRAM ports
~~~~~~~~~~

===========================  ==========================================
Macro                        Users
===========================  ==========================================
LLR buffer, port A           load (write), decoder (read), BIST
even and odd bank, port A    decoder reads, drain reads, BIST
even and odd bank, port B    decoder writes, drain reads, BIST
===========================  ==========================================

Load and decoder never meet on the LLR buffer, since a load starts only
while no frame is being decoded. Drain and decoder never meet on the
banks, since decoding starts only after the drain has ended. A bank word
of couple i lies at address i / 2 (integer division) of the even bank for
even i and of the odd bank for odd i.

Decoder interface
~~~~~~~~~~~~~~~~~

``plaice_decoder`` drives its SRAM address and control from flops. The
read data of an access issued in cycle c is on the wrapper's registered
output in cycle c + 2.

===================  ====  =====  ========================================
Signal               Dir   Width  Function
===================  ====  =====  ========================================
``clk``, ``rst_n``   in    1      core clock and functional reset
``start``            in    1      pulse: decode the loaded frame, ignored
                                  while busy
``size``             in    4      size index, valid with ``start``
``llr_en``           out   1      LLR buffer read
``llr_addr``         out   9      LLR buffer word
``llr_rdata``        in    64     registered read data
``even_rd_en``       out   1      even bank read on port A
``even_rd_addr``     out   9
``even_rdata``       in    16     registered port A data
``even_wr_en``       out   1      even bank write on port B
``even_wr_addr``     out   9
``even_wr_data``     out   16
``odd_*``                         the same for the odd bank
``scan_en``          in    1      test enable of the decoder's clock gates
``done``             out   1      pulse one cycle after the last hard
                                  decision is written
``busy``             out   1      from ``start`` until ``done``
===================  ====  =====  ========================================
