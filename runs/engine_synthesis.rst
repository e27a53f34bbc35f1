Engine synthesis and cell count
===============================

The first synthesis of the engine RTL stopped at the final netlist check:

.. code-block:: text

   Warning: Cell plaice_decoder$plaice_engine.u_decoder.$125 is an unmapped internal cell of type $check.
   ERROR: Found 3 problems in 'check -assert'.

The three ``$check`` cells are the decoder's SystemVerilog assertions, which
``read_slang`` keeps as formal cells. They have no place in a netlist, so
``flow/synth.tcl`` now removes them with ``chformal -remove`` right after
elaboration. The assertions stay in the RTL for simulation.

Cell count
----------

The count below is from the flat netlist, with the ABC buffers that the
floorplan stage removes given apart. The engine's ``WINDOW`` default moved
from 16 to 12 in the RTL during this round, so the engine was also
synthesized at 16 by overriding the parameter for the count only.

=================  =======  =======  ===============  =====  ==============
Level              WINDOW   Cells    Without buffers  Flops  Cell area um2
=================  =======  =======  ===============  =====  ==============
``plaice_engine``  16       33,491   31,396           4,195  479,444
``plaice_engine``  12       31,273   29,232           3,695  437,266
``plaice_top``     -        25,524   22,992           4,340  396,562
=================  =======  =======  ===============  =====  ==============

The estimated sizes were 18,000 cells for an engine and 14,000 for the top,
so the engine is 1.7 times and the top 1.6 times its estimate. Four engines
at ``WINDOW`` = 16 and the top come to about 159,000 cells against the
86,000 that were estimated. In the engine the extrinsic unit (6,571 cells), the alpha
window buffer (4,990) and the three ACS units (3,900 each) are the largest.
At the top the frame table alone has 12,042 cells and the scheduler 5,201.

Both levels are inside the sign-off limit on the synthesized netlist (1.5
times the configured ``cells``: 54,000 for the engine and 42,000 for the
top). The engine's height grows with its area (see the floorplan page).

Not checked here: equivalence of the netlist with the RTL.
