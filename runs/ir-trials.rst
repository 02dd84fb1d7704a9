ir-trials: the top's grid against IR drop, on top-13's routed database
=====================================================================

Sign-off's IR check on run top-13 before its ECO (run signoff-top-3) gave
2.65% on VDD and 2.18% on VSS against the top's 1.5% share, worst at ROB
bank 2 (``u_rob/g_ram[2]``). In that run the slices drew no current: their
Liberty views carry no power, and sign-off counts a hardened block with its
own run's power only when the levels check finds that run, which it did not
(the run read the pre-ECO slice's GDS). That is also why its power figure,
91.8 mW, is 122 mW under the 213.88 mW recorded from top-11: four slices at
30.54 mW each.

What was run
------------

``make top-ir-trial`` (``flow/blu/ir_trial.tcl``, ``mk/ir.mk``): top-13's
routed database, its supply wires removed and the grid script of the trial
run again by pdngen, each instance at its power in signoff-top-3's
``power/instances.tsv``, each slice at 0 W or at 30.54 mW (its own sign-off
run), the database's layer resistances, and OpenROAD's static solver on VDD
and VSS. On top-13's own grid the cells' voltages are within 1.7 mV of
sign-off's (the worst cell 0.3 mV); at the ROB macros sign-off reads up to
3.7 mV more drop than the trial (the cause was not found), so the trial is
short of sign-off there. Figures are the worst drop of each
net, in mV (percent of 0.7 V).

.. list-table::
   :header-rows: 1
   :widths: 30 10 22 22

   * - grid
     - slices
     - VDD
     - VSS
   * - top-13 (M5 and M7 at 10.8 um)
     - 0 W
     - 16.03 (2.29%), cells by ROB bank 4
     - 12.95 (1.85%), channel at the slices' north edge
   * - top-13, M1 and M2 without resistance
     - 0 W
     - 14.73 (2.10%), ROB bank 2
     - 12.20 (1.74%)
   * - top-13, V1 to V4 without resistance
     - 0 W
     - 13.91 (1.99%), ROB bank 2
     - 11.35 (1.62%)
   * - top-13, M6 without resistance
     - 0 W
     - 15.36 (2.19%)
     - 11.95 (1.71%)
   * - top-13, M7 without resistance
     - 0 W
     - 14.60 (2.09%)
     - 12.59 (1.80%)
   * - M5 at 5.4 um
     - 0 W
     - 14.83 (2.12%), ROB bank 2
     - 12.25 (1.75%)
   * - M7 at 5.4 um
     - 0 W
     - 14.70 (2.10%), cells by ROB bank 4
     - 12.51 (1.79%)
   * - M5 and M7 at 5.4 um (top-14)
     - 0 W
     - 9.39 (1.34%), ROB bank 6
     - 8.36 (1.19%)
   * - top-14 and M6 at 5.4 um over the ROB banks
     - 0 W
     - 8.21 (1.17%), ROB bank 5
     - 7.32 (1.04%)
   * - the same and M5 at 1.08 um over the ROB banks
     - 0 W
     - 7.70 (1.10%), cells by ROB bank 4
     - 7.31 (1.04%)
   * - top-13
     - 30.54 mW
     - 18.80 (2.69%), middle of slice 2
     - 18.88 (2.70%), middle of slice 0
   * - top-14
     - 30.54 mW
     - 14.25 (2.04%), middle of slice 2
     - 15.27 (2.18%), middle of slice 1

No single layer holds the drop: taking the resistance out of any one layer
or via level removes 1 to 2 mV. M5 at 5.4 um relieves the cells' rails but
leaves the ROB banks, M7 at 5.4 um the reverse; both together take the
strips to 9.4 mV. Top-14 is built with both (``flow/blu/pdn.tcl``). M6 over
the ROB banks and M5 at 1.08 um there were not taken: 1 mV more for tracks
that the ROB row's nets cross (M6, run top-12) and pin access at the banks'
pin edge (M5).

Where sign-off puts a macro's current
-------------------------------------

With the slices powered, the worst drop is at the middle of a slice. The
trial's current file shows why: each of slice 2's 17 VDD straps (M5, 116.6
um long) takes its whole share, 1.8 to 1.9 mA, at one node at y = 79.92 um,
the middle of the strap, from the M6 strap 0.86 um below it. The solver
places a macro's current at the middle of each of its supply pin shapes, so
all 43.6 mA of a slice enter the top's grid along one row across its middle,
where its cells in fact draw it all along the straps. The ROB banks' M4
rails (8.2 um long) are treated the same way, at a smaller scale.

``make ir-spread`` (``scripts/ir_spread.tcl``) is the project's own check of
this part: it cuts every macro supply pin shape into 1.08 um pieces in its
session, so that the current enters along each strap, and judges the top's
1.5% share. On signoff-top-3's database and power, with the slices at their
own run's 30.54 mW:

::

    pins whole (make ir-spread-self-test):  VDD 2.686%  VSS 2.697%  at the middle of slices 2 and 0   IR_SPREAD FAIL
    pins in pieces (make ir-spread):        VDD 2.298%  VSS 1.850%  at cells by ROB bank 4, at the channel   IR_SPREAD FAIL
    top-14's grid on top-13's database:     VDD 1.229%  VSS 1.202%  at cells by ROB bank 5   IR_SPREAD PASS

So top-13's grid misses the share in the strips whatever the model, and
top-14's grid meets it once the slices' current is spread, while the check's
model still puts 2.04% at the middle of the slices. Sign-off's figure on a
routed top-14 will tell.
