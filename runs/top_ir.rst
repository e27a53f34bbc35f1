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

The drop on G9 is measured only by sign-off, which had not been run when
this record was written.
