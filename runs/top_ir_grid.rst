Static IR drop of the top's grid
================================

The sign-off of run top_views3 failed the top's static IR drop on both rails,
against the top's 2.25%, although the grid was fed along every one of its M9
straps::

  fail drop/VDD: 4.20 % (at most 2.25), 29.4 mV at clkbuf_5_30__f_core_clock_regs (224.1, 33.21)
  fail drop/VSS: 9.49 % (at most 2.25), 66.4 mV at place3094 (128.52, 41.58)

Cause
-----

Both worst points lie on the last row below a RAM. The rows are cut 2 um
from every RAM, and the RAM grid kept the core straps 2 um away too, so the
top rail of that row lay within 0.05 um of the grid's halo and pdngen dropped
its M2 to M5 via stacks. The VDD rail at y 33.21 under the history banks
then had no stack over about 86 um (x 43 to 129 and 183 to 269) and was fed
from its ends. The VSS rail at y 41.58 under the bucket RAMs had a single stack
(x 156.16) over the 58 um of the centre column, so each half hung from one
end. Away from those rows the drop was under 5 mV in the logic and 12 mV at
the bucket RAM pins, and the average was 0.7 mV.

Feeding the same grid at bumps of the specification's pitch added the
spreading drop from each bump, which gave 4.80% and 10.21%. With the rails mended, the
bumps alone gave 3.1% and 3.2%, all of it at the bucket RAMs, whose current
reached the RAMs beside the bump only through the M8 straps of 1.0 um at
10.8 um and the RAM grid's M6 at 5.4 um.

Fix
---

The RAM grids keep the core straps 1 um away below and above a RAM, and 2 um
at its sides. M8 has straps of 1.6 um at 5.4 um for each rail, and M6 over
the bucket RAMs stands at 2.7 um. M9 is at 14.4 um, a third of the bump
pitch, and is aligned to the bucket RAMs. The pdn stage now derives the bump
sites from the core area, the bucket RAMs and the M9 straps, and writes the
feed points for sign-off (``signoff/tce_top.power.toml`` is its copy).

Results
-------

Every figure below is the sign-off IR check on the placement and routing of
run top_views3, with the grid removed and built again by the pdn stage where
the grid is new. The partitions carry no power in that check. Each line was
also computed by ``analyze_power_grid`` with the same instance powers, which
gave the same figures, and with 4.6 mW added for each partition, which gave
1.37% and 1.19% on the new grid.

.. list-table::
   :header-rows: 1

   * - Grid
     - Fed at
     - VDD
     - VSS
   * - first
     - every M9 strap along its length
     - 4.20% (29.4 mV)
     - 9.49% (66.4 mV)
   * - first
     - bumps of 43.2 um, pads of 10.8 um
     - 4.80% (33.6 mV)
     - 10.21% (71.5 mV)
   * - rails mended
     - bumps
     - 3.11%
     - 3.19%
   * - new
     - bumps
     - 1.36% (9.5 mV)
     - 1.18% (8.3 mV)

The rails-mended line was computed by ``analyze_power_grid`` only, with the
partitions at 4.6 mW. Other grids tried on the way, in the same way: M8 at
2.0 um and 10.8 um gave 1.92% on VDD, and the new grid with M6 at 5.4 um over
the bucket RAMs gave 1.79%. The worst points of the new grid are the bucket
RAM pins (way 2 on VDD, way 1 on VSS).

Global routing of the same placement on the new grid used 12.66% of M6 and
1.39% of M7, against 12.60% and 1.39% on the first grid, with no overflow on
either.

Not checked
-----------

The top was not placed and routed again on the new grid, so its DRC (the M7
to M8 via arrays under the wider M8 straps in particular) and its routing
are unchecked until the next whole run. The RAM models are typical only and
abstract, so every figure here is an estimate.
