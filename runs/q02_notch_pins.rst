Timing-unit pins at the notch edge
==================================

Every routed run up to r06 ended with 17 router violations, one for each
timing-unit pin. The router's own report named the notch:

.. code-block:: text

   [WARNING DRT-9950] 17 violations lie between ports or fixed metal and a notch
   of the die, which counts as an obstruction (first: tu_epoch). No wire mends them.
   violation type: Short
       srcs: net:tu_epoch obstruction:
       bbox = (1801.3590, 1222.1500) - (1801.3610, 1222.4500) on Layer met3

Each tu_* pin was a met3 rectangle whose east side lay exactly on the notch
edge at x = 1,801.36 um. The router treats the part of the bounding box
outside the polygon as an obstruction on every layer, so the touching pin
counted as a short. Sign-off's routing check does not report it.

The check-only mode of the router was run on the routed r06 database with
the 17 pin shapes moved west by a set amount and nothing else changed. The
table gives the violations at the pins.

============  ==========================================================
Shift (um)    Violations at the tu_* pins
============  ==========================================================
0             17 shorts
0.001         16 spacing, 32 off-grid
0.15, 0.30    16 spacing
0.40          none
============  ==========================================================

The wires were left as routed, and one of them ran to the old pin at the
edge, so one short and one spacing fault remained at every shift. Those
belong to the old routing.

The obstruction is held to the met3 spacing of wide metal, 0.4 um, so the
pins now stand 0.4 um inside the notch edge (flow/outline.py, setting
notch_pin_clearance). The specification, section 6.3, gives the reason, and
the abstract must leave the strip in front of each pin free.

Every run since, f05 to r07 and the runs after them, reports 0 router
violations after detailed routing and after the ECO.
