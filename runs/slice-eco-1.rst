slice-eco-1: first ECO on the routed slice
==========================================

The ECO stage (``flow/blu_slice/eco.tcl``, run by ``make slice-eco``) was run
on the frozen copy of slice-7, with sign-off's SS and FF parasitics of that
layout. Repair met every target before routing. Detailed routing did not
finish within the hour set for the run, so it was stopped, and nothing was
written: there is no ECO database, GDS or sign-off run yet.

Cause
-----

Repair at global route had stopped short on slice-7, with only LVT and RVT
on offer and no margin kept, and routing then took the rest. The session
read the snapshot with sign-off's parasitics and gave sign-off's own figures:
-15.03 ps of setup at SS on the ``u_output.out_done_buf[0]`` to
``u_output.format_data`` paths, -1.07 ps of hold at FF into
``g_stage[1].u_ram.u_high/wd_in[10]``, and the same 26 capture-register D pins
over the 320 ps slew limit. A hold margin of 10 ps reaches 252 endpoints at
FF, mostly scan SI pins in ``u_capture`` and ``u_reader``.

Fix
---

One round on the routed database: fillers out, incremental global route
open, ``repair_design`` with 10% slew and capacitance margin, setup repair
with 10 ps and SLVT offered, hold repair with 10 ps, legalisation with every
unchanged cell locked, rerouting of the changed nets, then fill and supply
connection. From the log::

    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0038] Inserted 4 buffers in 2 nets.
    [INFO RSZ-0051] Resized 7 instances: 0 up, 0 up match, 0 down, 7 VT
    [INFO RSZ-0032] Inserted 213 hold buffers.
    ECO SLVT cells 7 of 14836 (0.05%)
    max displacement            1.7 u

Of the 224 cells that were new or resized, 217 are buffers and 7 were
swapped to SLVT. The log gives only counts, so the swapped cells are not
named. No endpoint needed a buffer by hand after hold repair.

Routing
-------

The first attempt rerouted only the 461 nets whose pins had changed or moved.
Detailed routing stopped 8 minutes into its first pass with
``DRT-1231 Pin u_reader.g_set[1].g_row[2].data_q[38]$_DFF_P_/SE does not
have access point``, on the scan enable, a net that the ECO had not
touched. It seems the router has no access point for a routed pin that it
later rips up next to a new cell, so the script now also reroutes the nets of every cell within 0.5 um of a new,
resized or moved cell: 4,027 nets, clock leaves among them. The second
attempt got past that point with no DRT-1231, but its first pass left 9,760
violations, about as many as routing slice-7 from scratch (8,409). The
second pass brought them down to 1,200, and the run was stopped at the start
of the third pass, 31 minutes into routing (pin access 1.7, first pass 12.7,
second 17.1).

.. list-table::
   :header-rows: 1

   * - figure
     - slice-7, sign-off
     - ECO, before routing
     - ECO, routed
   * - setup WNS, SS (ps)
     - -15.0
     - +11.8
     - not reached
   * - setup TNS, SS (ps)
     - -42.2
     - 0
     - not reached
   * - hold WNS, FF (ps)
     - -1.1
     - +10.0
     - not reached
   * - slew pins over 320 ps, SS
     - 26
     - 0
     - not reached
   * - SLVT share
     - 0%
     - 0.05% (7 cells)
     - not reached

The figures before routing are sign-off's parasitics on unchanged nets,
with no wire on the nets that repair made (EST-0027), in one session with
both corners.

Not done
--------

No ECO database, DEF, netlist or GDS was written, so the sign-off run on the
result (``build/eco_slice/blu_slice.toml``, with ``[frozen]`` against the
snapshot) was not made. None of routing, drc, lvs, equiv, rtl, frozen or
timing was checked on an ECO layout. The next run either routes to the end
(slice-7 took 1 h 19 min from a similar count) or rips up far fewer
neighbours, such as only the nets that fail pin access, and retries.

The ECO takes its SLVT libraries from the slice's corner settings as they were
changed for run slice-8, which had not finished routing when this record was
written and is not part of this commit. With the committed corner settings
the ECO offers no SLVT cells to setup repair.
