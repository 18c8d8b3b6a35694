Top: strip height at the middle cut
===================================

The plan set the strip along the north edge at about 125 um, from about
2,800 nets across the middle of the die at 23.7 tracks per um on M4 and M6.
At that height the placed top's global route filled the free horizontal
tracks across the middle cut. The strip was raised to 150 um (commit
30bc756). Global route then used about half of the free tracks at the cut,
and the top routed without violations.

.. list-table::
   :header-rows: 1

   * - Strip
     - Middle cut
     - Detailed route
   * - 125 um
     - free horizontal tracks filled
     - not started
   * - 150 um
     - about half of the free tracks used
     - clean

The placed outline is 627.3 x 317.5 um (1.98:1), with channels of 9.94 to
10.37 um between the banks, from ``check-floorplan-basalt_ipf`` on the layout
of commit a4ed79e. The middle-cut report groups the crossing nets by the
units that they join (``top-congestion``).
