=======================================
R12 to R15 Release runs of make signoff
=======================================

A release run is ``make signoff`` in a fresh clone whose ``build/`` is an
empty folder. It synthesizes and lays out the base, applies both ECO stages,
writes the hand-off views of the base and of the revision with both ECOs,
runs the whole sign-off of the three revisions with ``--record``, and then
the project's own checks on each layout. The clones stood beside the
project's own folder, so the lock was compared in each sign-off.

Run R12, on commit 4dfcf01
--------------------------

The base and both ECO layouts were rebuilt in under 5 minutes on 8
threads. The base's final DEF was byte for byte that of R09 (MD5
``616afcbea89047936538f5bed919299a``), and its sign-off passed with the
figures of R09::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  faults       5 of 5 items passed, 184 s
  SIGNOFF PASS orcasta_iob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The two ECO sign-offs then ran side by side, as the target then had it.
About five minutes in, the machine's 47 GB ran out and the kernel stopped
the ECO 1 run::

  Out of memory: Killed process 3679 (python3) total-vm:11534256kB, anon-rss:6836148kB
  /bin/bash: line 5:  3679 Killed    signoff run signoff/orcasta_iob_eco1.toml -j 8 --record

The sign-off of the revision with both ECOs went on and passed (setup
+41.8 ps, hold +6.3 ps, 220 ECO cells), and the own checks passed on all
three layouts except the floorplan check's utilization, which stands in
``signoff/pending``. The largest single process had peaked at 11.4 GB, but
each sign-off runs several tools at once, so the sum of two runs did not
fit. The target now runs the three sign-offs one after another (commit
ff98155), and the run was repeated from an empty ``build/``.

The scan-enable fanout of the ECO layouts, 34 against the floorplan check's
32 in R10 and R11, read 32 in R12. The ECO stage now gives each new scan
flop the nearest net of the ``scan_en`` tree that has fewer than 32 loads,
7.6 to 19.2 um away, in place of its chain neighbour's full leaf.

Runs R13 to R15, on commit 3990ab9
----------------------------------

A first repeat on commit 3990ab9 was started twice in the same clone by
mistake, and the two ``make`` processes then contended for the same
sign-off folders. Both were stopped within 27 minutes, and the run below
started again from an empty ``build/``. It rebuilt the layouts in under 6
minutes, the base's final DEF again byte for byte that of R09, and signed
off the three revisions in turn, each with ``--record``::

  R13:  PASS  lock         2 of 2 items passed, 0 s
  R13:  PASS  faults       5 of 5 items passed, 264 s
  R13:  SIGNOFF PASS orcasta_iob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  R14:  PASS  frozen       7 of 7 items passed
  R14:  SIGNOFF PASS orcasta_iob_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  R15:  PASS  frozen       7 of 7 items passed
  R15:  SIGNOFF PASS orcasta_iob_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The whole target took 2 h 16 min on 8 threads: 6 minutes of synthesis and
layout, 40 minutes for the base's sign-off, 38 for ECO 1's, 42 for that of
both ECOs, and 11 for the own checks. The largest single process peaked at
13.3 GB.

The main figures of the three revisions are listed below.

======================================  ==============  ==============  ==============
Figure                                  R13 base        R14 ECO 1       R15 both ECOs
======================================  ==============  ==============  ==============
Setup slack, func, SS                   +53.3 ps        +41.8 ps        +41.8 ps
Setup slack, shift, SS                  +114.3 ps       +108.9 ps       +106.4 ps
Hold slack, FF                          +6.3 ps         +6.3 ps         +6.3 ps
Clock latency, skew                     201 ps, 36 ps   201 ps, 36 ps   201 ps, 36 ps
Static IR drop                          1.63%           1.63%           1.63%
Power, workload                         172.4 mW        172.4 mW        172.4 mW
DRC markers beyond the stock ones       0               0               0
Synthesized cells                       58,769          58,320          58,480
Placed cells, utilization               80,752, 63.2%   80,923, 63.3%   80,972, 63.3%
ECO cells (goal)                        n/a             171 (250)       220 (400)
RO writes, RO_ENABLE set / clear        n/a             955 / 293       955 / 293
Mutants, all and control                27/30, 19/20    27/30, 19/20    27/30, 19/20
======================================  ==============  ==============  ==============

The worst path of each mode, check and group is listed below for ECO 1, in
ps. The base's are those of R09, whose layout R13 rebuilt unchanged. In ECO 1
the worst ``clk_core`` setup path runs from an entry's ``relaxed_q`` through
the new tracker gates into the late picker's index, with 11.5 ps less slack
than the base's worst, and hold and the other groups stay as in the base.

=====  =====  =========  ==========  =======================================================================
Mode   Check  Group      Slack       Start point, end point
=====  =====  =========  ==========  =======================================================================
func   setup  clk_core   +41.8       ``u_core_side.u_tracker.g_entry[10].relaxed_q``, ``u_core_side.u_tracker.late_index[0]``
func   setup  clk_pcie   +57.5       ``u_pcie_side.u_decode.info_q[136]``, ``u_pcie_side.u_split.req_line[73]``
func   setup  path       +367.6      ``u_fill_ptr.err_flag[92]``, ``u_pcie_side.u_cpl_build.u_record_fifo.wr_wrap``
func   hold   clk_core   +6.3        ``u_core_side.u_txdat.s2_dbid[1]``, ``u_core_side.u_txdat.flit_header[26]``
func   hold   clk_pcie   +6.9        ``u_pcie_side.u_rx.in_beat[475]``, ``u_pcie_side.u_rx.skid_beat[244]``
shift  setup  clk_core   +7,656.2    ``chi_rxdat_flit[443]``, ``u_core_side.u_rx.dat_flit[443]``
shift  setup  clk_pcie   +7,663.4    ``u_req_fifo.storage[1][57]``, ``scan_out[12]``
shift  setup  path       +108.9      ``rst_pcie_n``, ``u_pcie_side.u_regs.unmapped_count[8]``
shift  hold   both       +6.3, +6.9  as in ``func``
=====  =====  =========  ==========  =======================================================================

The worst paths of the revision with both ECOs are those of ECO 1, except
in shift mode, where the reset port's path into ``unmapped_count[8]`` has
+106.4 ps and the ``clk_pcie`` path to ``scan_out[12]`` +7,661.4 ps. ECO 2
adds its three registers and their logic away from every worst path.

All three revisions had the counts and the survivors of R09: the data picker's rotation select, the write buffer's lane enable (in
both groups) and the inverted clock on descriptor row 18's clock gate, whose
causes R09's record gives.

The own checks passed on all three layouts, except the floorplan check's
utilization (51.14%), which is listed in ``signoff/pending`` and leaves the
check open: the link handshake (seeds 1 to 3), reset paths, four-state
reset, scan shift of all 16 chains (1,314 shift cycles) with a largest
scan-enable fanout of 32, clocks (skew at most 73.2 ps against 100 ps), the
equivalence of each final netlist with its RTL (``scan_en`` low), and the
hand-off views of the base and of both ECOs. ``--release`` was not used,
because the pending list is not empty. The run's ``runs/signoff.csv`` is
committed with this record.

Synthesis trials on the floorplan utilization
---------------------------------------------

The frozen core starts at 51.14% at the floorplan, against the 50% that the
floorplan check allows. Four synthesis-only trials were run on the RTL of
commit 4dfcf01 while R12 ran, each with one change to the synthesis script,
to see whether the same RTL fits under 50% (about 13,745 um2 of synthesized
area). None was taken.

=============================  ==========  ==========  ====================
Change to the script           Cells       Area, um2   Clock at the estimate
=============================  ==========  ==========  ====================
None (the frozen netlist)      58,787      14,061.6    missed by 3 ps
Effort high                    58,787      14,061.6    missed by 3 ps
Goal area                      58,787      14,061.6    missed by 3 ps
Free register policy           59,634      13,979.9    missed by 22 ps
Sub-unit drives allowed        58,731      13,288.8    missed by 130 ps
=============================  ==========  ==========  ====================

At effort high and goal area the synthesis tool kept its balanced build,
which it rated better. A free register policy merges equal and constant
registers, which the RTL and equivalence checks then can no longer find by
name, and saves only 0.6%. The sub-unit drives would bring the start to
about 48.4%, but they are barred for M1 access, and the clock missed by
130 ps at the estimate would be won back in layout by upsizing. The die area
is held at its limit, so ``floorplan_utilization`` stays in
``signoff/pending``.
