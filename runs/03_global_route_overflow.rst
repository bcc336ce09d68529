Run 03: global route stopped on one overflow (failed)
======================================================

Configuration: as run 02, with ``clock_tree_built`` set in the stage. The flow had been run again
from the scan replacement on, because the shared settings had changed, and the clock tree came out
with the same figures as run 01.

Global routing gave up after its 50 extra iterations::

    Metal5          808629        158749           19.63%             1 /  0 /  1
    [ERROR GRT-0116] Global routing finished with congestion.
    comment: capacity:18 usage:19 overflow:1
    bbox = (1713.6000, 835.2000) - (1720.8000, 842.4000) on Layer -

The single overflowing gcell lies on Metal5 west of lane 2's scenario table, beside a TopMetal1
stripe, where the nets to the table's pins (``entry_word``), the request FIFO words and two clock
leaf nets cross. Run 02 had reached zero overflow on the same floorplan only at about the 47th of
the 50 iterations, so the margin was thin from the start. Metal5 is 19.6% used overall.

Fix: the Metal5 adjustment goes from 0.15 to 0.10, which adds about one track to each Metal5 gcell
(the layer that overflowed and the only signal layer over the SRAM rows), and the router gets up to
100 congestion iterations. Metal2 and Metal3 keep 0.65 and 0.5, so detailed routing keeps its
room there.

Unchecked: no congestion map beyond the report file was read, and the layer was not changed
anywhere else.
