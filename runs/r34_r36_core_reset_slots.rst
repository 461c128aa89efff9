===========================================================================
R34 to R36 Core-loss abort, completer ID, read slots, reads at L = entries
===========================================================================

Three defects of release 2.1 were mended in one RTL change, which was laid
out once for the base, and ECO 1 and ECO 2 were applied again on the new
routed base. At the same time the testbench, the limits file's comment and
the bench's pending list were taken from the specification's lock, which
measure every read figure at a fabric read latency equal to the tracker
entry count (L = TRACKER_ENTRIES), the requirement's point, in place of
L = TRACKER_ENTRIES - 4. The design misses that point (interface
specification, section 8), so no revision is signed off. R34 to R36 are
the whole sign-off of each revision with ``--record``.

The defects
-----------

- A core reset while a TLP was still arriving left a request unanswered and
  ``pcie_rx_ready`` low for good. The abort after a core-side loss ended
  only when the non-posted queue was quiet, and two things waited for beats
  that could arrive only once ``pcie_rx_ready`` rose: the split engine's
  drop of the rest of a posted TLP cut by the loss, which kept the queue
  head from starting, and the queue's own drop of a non-posted TLP's
  payload, which counted against its quiet. The head may now start while
  the engine only drops a TLP cut by the loss, and the payload drop no
  longer counts against quiet.
- The completion scan kept its two copies of COMPLETER_ID under the crossing
  reset, which a core reset asserts, while the register keeps its value. The
  first non-posted TLP after a core reset then took a side entry, and a read
  behind it waited 282 cycles. Both copies are now cleared by the PCIe reset
  alone.
- A read started only with the completion slots of all its lines free, so a
  4 KB read could start only once the read two ahead of it had left, and
  4 KB reads with 64 tracker entries ran at 815 lines per 1,000 cycles at
  L = 60. A read from the queue head may now start with 16 lines' slots and
  takes 16 more as it reaches them if they are free, and otherwise stops at
  the queue head with its descriptor pushed, where posted TLPs pass it
  (specification, section 9.7).

Each defect has a case of its own beside the locked testbench
(``make check-core-reset``, ``make check-read-rate``), and each case fails
on the sources with its mend taken out (``check-core-reset-bad``,
``check-read-rate-bad``). On the sources before the change::

  cut_posted_35: core_reset: 16 parts, 14 with errors (MRd 6 DW got no completion
                 within 20000 clk_core cycles of the core reset)
  np_payload_35: core_reset: 10 parts, 8 with errors (pcie_rx_ready still low)
  completer_id_35: REQ flit of the last read after the core reset loaded 320
                 clk_core cycles after its header, limit 11
  entries64_latency60: 4 KB reads at 815 lines per 1,000 cycles, limit 950

and after it::

  check-core-reset: PASS every run ends with core_reset: PASS
  check-read-rate: PASS every run ends with read_rate: PASS
  entries64_latency60: lines_per_kcycle 1000, rd64_lines_per_kcycle 1000
  entries64_latency64: lines_per_kcycle 941,  rd64_lines_per_kcycle 940
  entries35_latency35: lines_per_kcycle 898,  rd64_lines_per_kcycle 896

The review of the change (design review, section 8) found that a read
stopped at the queue head must stay in the count behind
``pcie_rx_np_ready`` until it leaves the queue (DR-59). The RTL already
counted it so; the case ``stopped_read`` shows eight 4 KB writes passing
such a read while ``pcie_cpl_ready`` is low, and a copy whose flag admits
one TLP more fails it.

Layouts on the way
------------------

The first layout of the new RTL (base DEF MD5 ``a4c227c2...``) was kept.
Its timing repair had put a CKINVDCx20 on one scan link of chain 12, which
the floorplan check's scan items and the ECO stages' chain walk did not
follow: the floorplan check failed scan_chains and scan_balance on a good
DEF, and ECO 1 put five new flops on chain 12 as the shortest chain. Both
now follow CKINV cells, as the netlist trace did, and the ECO's walk stops
the stage when its chains do not hold every stitched scan flop. ECO 1 then
left its new synchronizer stage ``u_cfg_sync.q[11]`` at -6.4 ps of hold at
the fast corner (its leaf 29 ps behind that of ``meta[11]``); the ECO
stages now time each new flop's data input like a scan link and add the
smallest delay cell that lifts it to its target (one HB2 cell, named
``data_hold_eco1_0``). Every ECO script and patch of release 2.1 still runs
on the new base, and none was left unused.

Runs R34 to R36
---------------

Each run is ``signoff run CONFIG -j 8 --record`` on the layouts built in
the project's folder from commit 0e49c46's RTL (base) and from the flow of
commit 009739a with the cell names of f1f7337 (the ECO revisions), one run
at a time::

  R34: SIGNOFF FAIL orcasta_iob (not signed off): 21 passed; failed: coverage, mutants,
       gatesim, power, ir, goals, faults; open: bench; not applicable: frozen, antenna,
       rebuilt, levels, record

R34 ran before the pending rows for the checks that the read-rate miss
stops were written, and before the fault case that drops a read enable was
moved from the workload run (which fails whatever the fault) to the core
reset run, which its assertion fails. Every check it failed is one that
takes its input from the workload run: the sign-off takes coverage,
mutants, power, the static drop and the workload's figures only from runs
that pass, and its netlist simulations repeat the failing runs. The other
21 checks passed, DRC and LVS among them.

::

  R35: SIGNOFF OPEN orcasta_iob_eco1 (not signed off): 22 passed; open: bench, coverage,
       mutants, gatesim, power, ir, goals; not applicable: antenna, rebuilt, levels, faults,
       record
  R36: SIGNOFF OPEN orcasta_iob_eco (not signed off): 22 passed; open: bench, coverage,
       mutants, gatesim, power, ir, goals; not applicable: antenna, rebuilt, levels, faults,
       record

R35 and R36 ran with the pending rows above in place; every item that fails
in them is one of those rows, and frozen (clock tree, placement, pins and
outline of the base) passes in both. R34 was not run again whole for lack of
time. R37 ran on the same base layout with the rows in place and ``--only``
the checks that R34 failed::

  R37: PASS  faults       8 of 8 items passed
       OPEN  bench, coverage, mutants, gatesim, power, ir
       ERROR goals        0 of 5 items passed (die_area_um2 is measured by the
                          size check, which --only left out; the other four are
                          pending rows)
       SIGNOFF FAIL orcasta_iob (not signed off): 1 passed; failed: goals

So every item that R34 failed is open on a pending row or passes, except
the die-area goal, which R34 itself met (30,250 um2) and which R37 did not
measure.

Before and after
----------------

Release 2.1 (R31 to R33) against this change (R34 to R36). Cell counts
leave out the 18 macros and the fill and tap cells.

======================================  ===================  ===================  ===================
Figure                                  Base, R31 / R34      ECO 1, R32 / R35     Both ECOs, R33 / R36
======================================  ===================  ===================  ===================
Setup slack, func, SS                   +60.3 / +124.9 ps    +51.4 / +78.4 ps     +51.4 / +78.4 ps
Hold slack, FF                          +7.2 / +8.0 ps       +7.3 / +8.0 ps       +7.3 / +8.0 ps
Cell area                               12,287.0 /           12,311.1 /           12,316.1 /
                                        12,244.4 um2         12,270.4 um2         12,274.9 um2
Hold cells                              5,166 / 4,530        5,167 / 4,533        5,169 / 4,537
Hold cells on SI pins                   346 / 258            347 / 260            348 / 263
Wire length                             581,613 /            586,231 /            587,018 /
                                        582,599 um           587,996 um           588,834 um
Wire length against release 2.0         +0.38% / +0.55%      +0.24% / +0.54%      +0.23% / +0.54%
Synthesized cells                       58,324 / 58,860      60,346 / 60,281      60,469 / 60,534
Routed cells                            71,009 / 70,673      71,216 / 70,885      71,265 / 70,927
Clock skew, own check, SS               89.0 / 72.0 ps       89.1 / 72.0 ps       89.1 / 72.0 ps
ECO cells added, resized, moved         n/a                  207, 0, 0 /          256, 0, 0 /
                                                             212, 0, 0            254, 0, 0
RO writes per 1,000 cycles, bit set,    n/a                  955, 295 / 955, 295  955, 295 / 955, 295
clear
Power, workload (estimate)              101.3 mW / none      101.3 mW / none      101.3 mW / none
Die area                                30,250.2 um2         30,250.2 um2         30,250.2 um2
======================================  ===================  ===================  ===================

The workload power and the static drop have no figure in R34 to R36,
because the sign-off takes the activity only from a workload run that
passes. Release 2.1 gave 101.3 mW and 0.77% on the same RTL apart from
this change.

The register-file clock pins against release 2.0, rebuilt at commit
b710482 (``scripts/clock_report.tcl`` with ``CLOCK_PIN_TABLE`` on both
final layouts):

==========================  =====================  =====================
Figure                      SS                     FF
==========================  =====================  =====================
Pin arrival, release 2.0    206.7 to 244.6 ps      119.6 to 150.5 ps
Pin arrival, base R34       197.9 to 249.3 ps      119.8 to 153.0 ps
Change, pin by pin          -18.6 to +15.5 ps      -13.1 to +10.3 ps
Median change               +0.4 ps                +0.9 ps
Pins within 5 ps            12 of 36               22 of 36
==========================  =====================  =====================

What was not checked
--------------------

- Coverage, mutants, power and the static drop have no figure for these
  layouts (above).
- The read rates at L = TRACKER_ENTRIES with 64 entries come from the
  project's own case, not from the locked testbench, which runs the design
  at its own entry count (35).
- The near-full ordering condition of the interface specification, section
  6.4, is judged by the bench while a CfgRd0 owes its completion; no run
  holds both side entries through COMPLETER_ID changes.
- No fresh clone ran ``make signoff``; the runs used the layouts built in
  the project's folder. A fresh clone of commit f1f7337 with an empty
  ``build/`` rebuilt the three final DEFs byte for byte with ``make final
  eco1 eco`` on 4 threads (MD5 ``a4c227c2...``, ``eb7d37f7...``,
  ``bd7c18e5...``). Nothing was compared against ``runs/signoff.csv``,
  since every run wrote it.
