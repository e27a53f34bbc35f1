IR drop at the top
==================

The top's share of the static IR-drop budget is 0.9% at the workload's
power (the floorplan page derives it), and run G8 read 0.89% on ``VDD`` and
0.87% on ``VSS``, fed at the six TopMetal2 taps a net that the
specification places on the north and south edges. Run G9 adds cells that
draw current: two skid buffers, 66 buffers of the ``test_mode`` tree, a
buffer at each switching SRAM input pin, and the repair that follows them.
The grid itself (straps, bars and taps) is unchanged.

Results
-------

Sign-off of G9 measured, with the supply at the same twelve pin shapes:

.. code-block:: text

   drop/VDD 0.87117 % (at most 0.9), 10.5 mV at clkbuf_5_0_1_core_clk_regs (11.28, 1126.95)
   drop/VSS 0.83208 % (at most 0.9), 9.99 mV at clkbuf_5_31_1_core_clk_regs (3284.4, 1440.57)

at 275.3 mW of workload power (273.0 mW on G8), against 0.89% and 0.87%
on G8. The worst points are clock buffers at the west margin and in the
spine's east end. The grid was not changed, and the check still passes with
0.03 points to spare.
