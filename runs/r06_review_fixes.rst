=====================================
R06 Sign-off after the review fixes
=====================================

The RTL of the second review's fixes (non-posted queue, tracker drain, four-
stage reset synchronizers, 1 KB completions) was taken through the whole flow
and sign-off at commit 28c766f, inside the outline frozen at RTL freeze. The
flow from synthesis to the hand-off views took 4 minutes 52 seconds on 8
threads, and the sign-off 60 minutes.

Two earlier starts of the sign-off were stopped. The first failed its design
check within two minutes, because the new cases had raised the bench to 18
runs against sign-off's 12::

  FAIL  design       13 of 14 items passed, 137 s
          fail bench/runs: 18 runs (at most 12)

The cases were then folded into the existing runs (commit e4e7824). The edit
of ``design.json`` started a new synthesis through its date, and a second
``make`` of the own checks rebuilt the layout at the same time as the
sign-off read it, so that start was stopped too. Synthesis now follows a
digest of its inputs (commit d3180ec), and the layout was rebuilt once,
alone. It came out with the same figures as before, since every stage runs
on a fixed thread count.

The run failed on static IR drop alone::

  FAIL  ir           1 of 2 items passed, 1908 s
          fail drop/VSS: 2.0703 % (at most 2), 14.5 mV at u_write_buffer.g_lane[3].u_mem.u_mem (63.832, 197.52)
  SIGNOFF FAIL orcasta_iob (not signed off): 27 passed; failed: ir;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst node is a write-buffer macro of the mirrored column in the spine.
A query of the grid found one VSS strap on M7 over each macro of that column
and two over every other macro. The two inner columns abut, and the grid
generator drops a macro-grid strap that falls in the neighbour's halo. With
the first M7 strap centred 1.08 um inside the macro, the mirrored macros lost
their first ground strap. The offset was moved to 1.512 um, so that every
macro keeps two straps of each net, and ``signoff run --only ir`` on the new
layout read 1.53% on VSS and 1.47% on VDD (commit d2b929c, run R07).

The main figures of R06 are listed below beside R05's.

======================================  ======================  ======================
Figure                                  R05 (commit fb30424)    R06 (commit 28c766f)
======================================  ======================  ======================
Setup slack, func, SS / TT / FF         +53.7 / +265.9 /        +29.8 / +261.1 /
                                        +316.7 ps               +315.1 ps
Setup slack, shift, SS                  +301.3 ps               +190.4 ps
Hold slack, FF / SS                     +7.3 / +22.0 ps         +6.5 / +16.2 ps
Clock latency, skew                     201 ps, 43 ps           198 ps, 32 ps
Static IR drop                          1.99%                   2.07% (fail)
Power, workload                         170 mW                  171 mW
Synthesized cells                       51,891                  55,955
Placed cells, utilization               70,431, 58.8%           75,302, 60.6%
Coverage, lines and branches            99.6%, 99.3%            99.4%, 99.2%
Mutants, all and control                26 of 30, 19 of 20      26 of 30, 18 of 20
======================================  ======================  ======================

The project's own checks passed on the R06 layout: floorplan (49.57% of the
frozen core at the floorplan), reset paths, clocks (71.3 and 79.7 ps of skew,
within the 100 ps limit that R04 had met by 0.1 ps), hand-off views, scan
shift through all 16 chains, the four-state reset check, and equivalence of
the final netlist.
