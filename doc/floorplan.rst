Floorplan and clocking
----------------------

The floorplan follows the data flow of the architecture: four slices in a row
across the middle with 12 um channels, a north strip with the return
registers, the ROB macros and the crossbar, a south strip with the shuffle and
the register-file ports, and a west strip with the descriptor intake, address
generator and tracker. The ROB macros stand upright, mirrored only, because
ASAP7 allows no 90-degree turn of a macro. The outlines are derived from the
measured cell area in the floorplan notes of the flow.
