Runs
====

Each run of the slice flow, in order. Timing is at SS for setup and FF for
hold, in ps, with estimated wires before routing and ideal clocks before the
tree. Area is the cell area with taps, without the SRAMs, and the
utilization counts cells, taps and SRAMs over the core.

.. list-table::
   :header-rows: 1
   :widths: 9 13 14 12 8 8 8 8 6 14

   * - run
     - RTL
     - outline (um)
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - slice-1
     - 200035e
     - 82.08 x 105.84
     - placed
     - +42.5
     - 0
     - not timed
     - not run
     - not run
     - 1,605 (51.9%)
   * - slice-2
     - 200035e
     - 82.08 x 105.84
     - tree, repair stopped
     - -7.5
     - not kept
     - stopped
     - not run
     - not run
     - not kept
   * - slice-3
     - 200035e
     - 82.08 x 105.84
     - tree
     - +24.1
     - 0
     - +5.7
     - not run
     - not run
     - 1,819 (54.4%)
   * - slice-4
     - four buffers, in progress
     - 82.08 x 105.84
     - placed
     - +7.9
     - not kept
     - not timed
     - not run
     - not run
     - 2,405 (61%)
   * - slice-5
     - db57e12
     - 93.312 x 116.64
     - global route
     - +0.3
     - 0
     - +6.1
     - 0
     - not run
     - 2,846 (52.9%)
