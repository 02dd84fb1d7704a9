top-4: north strip for upright ROB macros
=========================================

Run top-3 showed that the north strip runs out of horizontal tracks across
the ROB, where the upright banks block M2 and M4 over 28 of its 42 um. We
placed the RTL of top-3 in a series of outlines that changed only the north
strip (and in the last one the south strip), without timing repair, and
globally routed each placement with ``flow/blu/centre_cut.tcl``. That script
counts the routed wires that cross two vertical lines in each strip: the
centre line, which passes the gap between the two middle banks, and the bank
line through the middle of the first bank east of it, where only M6 passes
the macro. Each layout was chosen from the one before it.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 10 10 14 18 18

   * - layout
     - north (um)
     - return band (um)
     - centre gap (um)
     - south (um)
     - overflow
     - centre M4 / M6
     - bank M4 / M6
   * - top-3
     - 41.85
     - 8
     - 0
     - 24.84
     - 35,262
     - 49% / 46%
     - not counted
   * - a52
     - 51.84
     - 10
     - 0
     - 24.84
     - 2,321
     - 48% / 51%
     - 91% / 68%
   * - a56
     - 55.89
     - 12
     - 0
     - 24.84
     - 758
     - 50% / 48%
     - 89% / 64%
   * - g56
     - 55.89
     - 12
     - 16
     - 24.84
     - 391
     - 54% / 42%
     - 82% / 61%
   * - a60
     - 59.94
     - 13
     - 0
     - 24.84
     - 242
     - 46% / 46%
     - 77% / 62%
   * - l60
     - 59.94
     - 8
     - 0
     - 24.84
     - 111
     - 43% / 45%
     - 78% / 58%
   * - a62
     - 61.83
     - 14
     - 0
     - 24.84
     - 63
     - 45% / 43%
     - not counted
   * - f1
     - 59.94
     - 8
     - 16
     - 24.84
     - 39
     - 47% / 34%
     - 75% / 56%
   * - f2
     - 59.94
     - 8
     - 16
     - 20.52
     - 98
     - 52% / 35%
     - 73% / 59%

The return band is the space between the north edge and the top of the
banks, and the rest of the strip below the banks is the lower band. A layout b62,
with the banks against the north edge and everything below them, routed like
a62 (overflow 100), so the return register stays next to its pins.

Three things moved the overflow. Height came first, since every um adds about
47 tracks of M2 and M4 across the banks. At a fixed height, the lower band
mattered more than the return band (a60 against l60), because the byte map,
the stations and the rotator outputs all sit below the banks. A 16 um gap
between the two middle banks halved the overflow again (a56 against g56, l60
against f1), since the core of the rotator and crossbar then has every layer
above it.

At the centre line M4 and M6 stayed under two-thirds from 52 um up. Across a
bank, M4 stays above two-thirds in every layout we tried, and M2 is full
there, so the bank cut and not the centre cut sets the strip. Layout f2 was
taken: a 59.94 um north strip with an 8 um return band and the 16 um gap, and
a south strip of 20.52 um, where M4 and M6 read 59% and 32% at the centre.
The outline is 479.952 x 212.22 um.

In the south strip the cut read under two-thirds on M4 and M6 at both
heights, with M2 near 70%.

Not checked here: timing (these placements had no repair), and detailed
routing of any of them.
