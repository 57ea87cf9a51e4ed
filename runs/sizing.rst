Sizing
======

The first synthesis at 64 entries, on the RTL as it was being completed, gave
79,671 cells (7,060 registers, 11,311 um2 of cells), and synthesis estimated
that the 1,176 ps clock was missed by 222 ps. The plan expected about 50,000
cells at 64 entries. The count is set mostly by the entry array (about 35,000
cells at 64 entries, with its 2 x ENTRIES x 6 comparators and the load-match
multiplexers) and the age matrix (about 13,600), so the entry count was chosen
from synthesis of the finished RTL at three sizes:

======== ======= ========= =========== ============================
ENTRIES  Cells   Registers Area (um2)  Estimated slack at 1,176 ps
======== ======= ========= =========== ============================
48       54,207  5,570     8,425.6     +6 ps
52       59,002  5,996     8,980.0     +15 ps
64       73,608  7,370     10,933.5    -230 ps
======== ======= ========= =========== ============================

The synthesis script of the project made all three (commit cdc58fb, slow
corner, LVT, RVT and SLVT cells). 48 entries come nearest the planned 50,000
cells and are the smallest count that the requirements accept, so
``ENTRIES`` is 48 from commit d1cd821 on. Issue still sustains four micro-ops
per cycle at 48 and at 80 entries (``make bench-sizes``, commit 7915aec):

======== ==========================
ENTRIES  ``FIGURE issue_per_cycle``
======== ==========================
48       4.00
80       4.00
======== ==========================

Scan flops are swapped in after the floorplan. At 48 entries all 5,570
registers have a scan twin, and the 139 clock gates are ICG cells, both
counted in the figures above.
