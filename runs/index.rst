Runs
====

One row for each run that decided something. WNS and TNS are setup at SS,
hold is the worst hold slack at FF, all in ps. Before the clock tree is built
the clocks are ideal and hold is not yet repaired, so placed hold figures are
for information only. Area is the standard-cell area without taps or fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - place-1
     - 705402a
     - tile
     - placed
     - -67.0
     - -67.0
     - -36.4
     - n/a
     - n/a
     - 1879.8
     - trial_placement
   * - place-1
     - 705402a
     - top
     - placed
     - +9.0
     - 0
     - +6.8
     - n/a
     - n/a
     - 1230.4
     - trial_placement
   * - place-2
     - 4a2bcbe
     - tile
     - placed
     - -44.1
     - -44.1
     - -36.2
     - n/a
     - n/a
     - 1875.1
     - trial_placement
   * - place-2
     - 4a2bcbe
     - top
     - placed
     - +11.8
     - 0
     - +4.1
     - n/a
     - n/a
     - 1150.4
     - trial_placement
   * - place-3
     - 27c28c1
     - tile
     - placed
     - +25.8
     - 0
     - -36.2
     - n/a
     - n/a
     - 1870.6
     - trial_placement
