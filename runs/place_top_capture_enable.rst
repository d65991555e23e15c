.. ===========================================================================
.. place_top_capture_enable.rst : runs P1 and P2, top placement
.. ===========================================================================

==================================================
Runs P1 and P2: the top's capture pin registers
==================================================

Run P1 placed the top with the partitions as blocks and missed the clock by
638 ps, with 85 ns of total negative slack. The worst path ran from an input
pin through 17 buffers to a pin register at the far end of the die.

.. code-block:: text

   Startpoint: cap2_valid (input port clocked by core_clk)
   Endpoint: u_capture2.cap_inst[21]$_DFFE_PP_
      450.00  450.00 v input external delay
      ...  (17 buffers)
                1553.31   data arrival time
                -637.89   slack (VIOLATED)

The capture pin registers loaded only on a transfer, so ``cap{e}_valid`` and
the registered ready formed the enable of all 271 registers of the bus.
The pin order interleaves the four capture buses byte by byte across the
whole south edge, so that enable had to reach registers up to 330 um apart
within the 550 ps left after the input delay.

The data registers now load every cycle, and the registered valid qualifies
them, which the partitions already required (commit 6951ad4). Run P2 placed
the same floorplan with that change.

=========  ==========  =========
Figure     P1          P2
=========  ==========  =========
WNS (ps)   -637.9      -149.3
TNS (ps)   -85204.8    -1300.8
=========  ==========  =========

The worst endpoints of P2 were the scan outputs in the func mode, up to
-149 ps, and pin registers placed away from their pins, up to -82 ps. The
first are excepted in func since commit 4338294 (the constraints document,
section 5). The second needs the pin registers held next to their pins,
which the floorplan does not do yet. Hold was not repaired in either run,
and the clock tree was not built.
