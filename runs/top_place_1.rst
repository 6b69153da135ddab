First placement of the top
==========================

The top was floorplanned from the placed partition's outline and placed with ``make place-top``: partition views
from the placed partition, top logic in the spine and in the east and west margins, one soft region per column for
the trace lanes, M1 to M7 for signals.

Floorplan
---------

The partition outline of 119.45 x 109.08 um sets the die. With 12 um east and west margins, 4 um north and south
margins and 10 um channels, the width is 4 x 119.45 + 3 x 10 + 2 x 12 = 531.8 um, and the 2:1 rule gives
265.7 um after snapping to row pairs. That leaves a spine of 2 (119.45 - 109.08) + 19 = 39.7 um, 39.5 um on the
row grid. The channels come out at 9.7 um, since each partition origin is snapped to the 0.432 um grid of sites and
M5 tracks. The north row is mirrored about x.

Four attempts
-------------

Getting the top through global placement took four tries, each with a change to the flow:

- Without keep-outs, the placer filled the 10 um channels with top logic and put the cross-trigger registers
  500 um apart. The worst path before repair was -1,843.4 ps, on nets of 106 fF, and repair did not end within
  19 minutes. The channels and the strips along the north and south edges were made keep-outs.
- As placement blockages, the keep-outs made global placement diverge::

      [INFO GPL-0017] Fixed instances area:         9731.042 um^2
      [INFO GPL-0019] Utilization:                    -5.074 %
      [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

  The placer counted every blockage against every lane region. The rows are now cut under the keep-outs instead.
- Timing-driven placement rebuilt the Steiner trees of the broadcast nets (scan_en, the resets, the lane enables)
  in every pass and had not finished after 40 minutes. The top is now placed by wirelength and repaired after.
- Lane regions that covered the whole spine left 4,642 um2 for the rest of the top, and the top-level overflow
  stayed at 0.73. The regions now cover the east half of each column's segment, under the partitions' record pins,
  and global placement converged at an overflow of 0.098.

Detailed placement then failed on 104 buffers that repair had put over the partitions (DPL-0036). The top now
lets legalization move a cell up to 2,000 sites and 400 rows.
