Scan stitching
==============

The first placement of the engine stopped right after global placement, in
the stitching script:

.. code-block:: text

   invalid command name "NULL"
       invoked from within
   "[$flop findITerm SCD] connect $previous"

The script took every cell with an ``SCE`` pin for a scan flop. The kit's
clock gate ``sg13g2_slgcp_1`` has an ``SCE`` pin too (its scan enable), and
no ``SCD``. Scan flops are now the cells with an ``SCD`` pin. The next run
wrote its report into the name of a net, because the lockup latch's output
net had taken the variable that holds the output folder. The latch is now
made by a procedure of its own.

A later run at the top stopped on a functional register:

.. code-block:: text

   scan: u_frames.u_reorder.stage1_offset_q\[0\]_reg does not feed exactly one flop

The first stages of the synchronizers were matched by ``*stage1*``, which
also takes any register whose name begins with ``stage1``. They are now
matched by a regular expression for the register ``stage1`` itself (a bit
of it or the whole), which is its name in ``plaice_sync`` and
``plaice_reset_sync``.

Host-clock flops at the top
---------------------------

The early sign-off run on the placed top (``signoff run
signoff/plaice_top.toml --early build/plaice_top/placed.odb``) failed:

.. code-block:: text

   fail crossings/func: core_clk to host_clk: no bound on the paths to u_regs_host.reg_rdata[20]_reg/SCD

The register port's host side (63 flops on ``host_clk``) sat in the middle
of two chains, so each chain crossed from ``core_clk`` into ``host_clk`` and
back. The branches of the clocks in ``scan_first_clocks`` (``host_clk`` at
the top) now lead their chain. Chains 0 and 12 then start with 57 and 6 host
flops and cross once, through a lockup latch, into the core domain. The
crossing from host to core passes the check. The check still fails in the
same way on the two flops right after ``scan_in[0]`` and ``scan_in[12]``:

.. code-block:: text

   fail crossings/func: core_clk to host_clk: no bound on the paths to u_regs_host.reg_rdata[18]_reg/SCD, u_regs_host.reg_rdata[20]_reg/SCD

The scan inputs carry a ``core_clk`` input delay, and the top's SDC cuts
them with a false path in the func, capture and bist modes, which removes the
bound that a crossing needs. This is for the constraints to settle (a bound
in place of the false path, at least for these two ports). The same run on
the placed engine passes.

Result on the engine
--------------------

==========================  ==========================  ============
Run                         Chains                      Lockups
==========================  ==========================  ============
``WINDOW`` 16, first RTL    680/679/680/679/680/679     114
``WINDOW`` 16, later RTL    700/699/699/699/699/699     135
==========================  ==========================  ============

Each lockup latch marks a change of clock branch inside a chain. The engine
has 38 clock gates, and a stripe of the die holds flops of most of them, so
each chain crosses 20 or so branches even though its flops are grouped by
branch. The latches add 135 x 29 um2 and the same number of tie cells.

Not checked: a shift simulation through the chains, which needs the
netlist after placement and the chain description.
