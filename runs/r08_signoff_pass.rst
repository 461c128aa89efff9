======================================
R08 Sign-off passed after the review
======================================

The layout of commit 58a8e98, with the fixes of the second review, the grid
fix of R06 and the clock-gate enable tree of R07, was signed off with
``--record``, which wrote ``runs/signoff.csv``. The flow from the placed
stage to the hand-off views took 3 minutes 20 seconds on 8 threads, and the
sign-off 70 minutes, most of it in the timing audits, while a CI run shared
the machine::

  PASS  ir           2 of 2 items passed, 1854 s
  PASS  mutants      2 of 2 items passed, 2311 s
  PASS  sdc          23 of 23 items passed, 4180 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS orcasta_iob: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures are listed below beside those of R05, the sign-off of the
base revision before the review.

======================================  ======================  ======================
Figure                                  R05 (commit fb30424)    R08 (commit 58a8e98)
======================================  ======================  ======================
Setup slack, func, SS / TT / FF         +53.7 / +265.9 /        +40.8 / +270.5 /
                                        +316.7 ps               +320.7 ps
Setup slack, shift, SS                  +301.3 ps               +221.8 ps
Hold slack, FF / SS                     +7.3 / +22.0 ps         +6.6 / +23.2 ps
Clock latency, skew, clock slew         201 ps, 43 ps, 27 ps    199 ps, 41 ps, 35 ps
Port skew                               15.8 ps                 16.3 ps
Static IR drop                          1.99% (13.9 mV)         1.53% (10.7 mV)
Power, workload                         170 mW                  171 mW
DRC markers beyond the stock ones       0                       0
Synthesized cells                       51,891                  55,955
Placed cells, utilization               70,431, 58.8%           75,092, 60.5%
Coverage, lines and branches            99.6%, 99.3%            99.4%, 99.2%
Mutants, all and control                26 of 30, 19 of 20      27 of 30, 18 of 20
======================================  ======================  ======================

The surviving mutants are the order in which ready writes send their data,
which the specification leaves free, a write with no byte enabled (in both
groups), bit 15 of the stray counter, and ``late_write`` stuck at 1 in the
tracker. That last one lets a read that the late picker chose in the cycle
in which a PCIe reset's drain begins load its REQ one cycle later than the
design allows. At the pins this cannot be told from a read loaded one cycle
earlier, before the drain began, so no bench check was found for it. The
tracker's assertion that no entry issues in the cycle it is dropped covers
it in RTL simulation.

The project's own checks passed on this layout: the floorplan (49.57% of the
frozen core at the floorplan), the reset paths, the link handshake (seeds 1
to 3), the four-state reset check, the clocks (70.3 ps of skew on
``clk_pcie`` and 86.3 ps on ``clk_core`` with the register files, limit
100 ps), the hand-off views, the scan shift of all 16 chains, and the
equivalence of the final netlist with ``scan_en`` low.

Hold at the fast corner has 6.6 ps, and the drop and the register files'
timing rest on their typical-only views, so those margins are estimates.
