Power grid check and tie cells
==============================

This run was made on a scratch netlist with the engine's ports and its
three SRAMs, before the engine RTL elaborated. The grid was built, and the
connectivity check failed:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VDD at (1006.820um, 336.550um) - (1006.955um, 336.990um), layer: Metal1.
   [ERROR PSM-0069] Check connectivity failed on VDD.

827 such shapes lay in the 10 um halo under the LLR buffer, where no row
exists. They are the supply pins of tie cells. ``repair_tie_fanout`` at the
floorplan places a tie cell next to each of its loads, and the loads (the
flops whose reset is tied high) had not been placed yet, so their ties
landed anywhere. The check counts every placed cell.

The grid itself was sound. The power stage now checks the grid with
``-floorplanning``, which leaves out cells that the placer will still move,
and the placement stage runs the full check after legalisation. Both nets
pass both checks on the engine and at the top.

========================  ============  ============
Check                     Before        After
========================  ============  ============
pdn stage, VDD            827 shapes    connected
pdn stage, VSS            connected     connected
place stage, VDD and VSS  not reached   connected
========================  ============  ============
