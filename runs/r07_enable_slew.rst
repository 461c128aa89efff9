=================================
R07 Clock-gate test-enable slew
=================================

The grid fix of R06 (commit d2b929c) moved the placement, and the router's
final slack came out at +81.3 ps for setup and +4.0 ps for hold. A separate
``signoff run --only ir`` on that layout read 1.53% of drop on VSS and 1.47%
on VDD, against 2.07% before. The whole sign-off that followed was stopped
after 14 minutes, once a check had failed that the fix of the next run
would change anyway. Every check that had finished passed except one::

  FAIL  electrical   11 of 13 items passed, 507 s
          fail slew/func/SS: 9 pins over; worst u_core_side.u_txdat.u_cg_data.u_icg/SE 0.3643 ns (at most 0.32), u_pcie_side.u_split.u_wbuf_cg.u_icg/SE 0.3558 ns (at most 0.32)
          fail slew/shift/SS: 9 pins over; worst u_core_side.u_txdat.u_cg_data.u_icg/SE 0.3643 ns (at most 0.32), u_pcie_side.u_split.u_wbuf_cg.u_icg/SE 0.3558 ns (at most 0.32)

The pins are the test enables of clock gates. Synthesis leaves all 119 gates
on the OR of ``scan_en`` and ``test_mode``, and the case analysis of both
modes holds that net constant, so the placement's repair, which works in the
functional mode, never sees its slew. R06 passed with the same net only
because its placement happened to keep the loads closer. The placement
script now builds a tree for that net with the procedure of the shift-enable
tree: one level of four buffers, each with at most 32 gates around it
(commit 58a8e98, run R08).

The figures below are the router's own, before extraction.

======================================  ==============  ==============  ==============
Figure                                  R06 layout      R07 layout      R08 layout
======================================  ==============  ==============  ==============
Setup slack, SS                         +19.8 ps        +81.3 ps        +32.7 ps
Hold slack, FF                          +5.9 ps         +4.0 ps         +6.9 ps
Router violations                       0               0               0
Static drop, VSS (sign-off)             2.07%           1.53%           see R08
======================================  ==============  ==============  ==============

Bench, coverage, mutants, timing audits, DRC and the drop of the whole run
were not reached in R07 and were judged in R08.
