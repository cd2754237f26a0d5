Runs
====

One row for each run that decided something. Timing is at SS (setup) and FF (hold) with the specification's uncertainty and 5% OCV, in ps. Records of each run are beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - R01
     - tile
     - bb8ed0d
     - synthesis at 5, 6 and 7 lanes
     - met (estimate)
     - 0
     - not run
     - not run
     - not run
     - 1,820 / 2,145 / 2,465
     - r01_lanes.rst
   * - R02
     - tile
     - 208c108
     - detailed placement
     - +49.3
     - 0
     - not run
     - not run
     - not run
     - 3,408 cells, 6,505 die
     - r02_tile_place.rst
   * - R03
     - top
     - d636b02
     - detailed placement
     - +79.8 (estimate)
     - 0
     - not run
     - not run
     - not run
     - 1,053 cells, 90,900 die
     - r03_engine_place.rst
