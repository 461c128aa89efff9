=================================================
R22 to R27 Oldest-first picks, release 2.0
=================================================

Release 1.1 shipped with two tracker picks that granted the lowest index,
because their rotation registers loaded the bits below the grant, and the
free-entry pick is lowest first, so under REQ credit pressure a ready read
in a high entry could wait without bound behind refilled low entries
(design review, section 5). Both picks are now oldest first by the age
matrix, the fast path is taken only when no older request waits, and the
base is rebuilt in its frozen outline (805 rows of 2,512 sites). ECO 1 and
ECO 2 land again on the new routed base. Runs R22 to R24 record the
figures of the three layouts, and R25 to R27 are the release run.

Layouts on the way
------------------

1. Commit 6ca8983, the new picks. Synthesis gave 59,399 cells (58,787
   before) and 48.38% at the floorplan. Global route left 4 gcell
   edges over capacity by one track each, with no edge short of tracks, and
   +88.2 ps of setup at the slow corner against +93.5 ps for the release
   1.1 base; the router finished with 0 violations. A timing-only sign-off
   of the base gave +95.5 ps of setup (the worst clk_core path through the
   late pick, +115.5 ps) and +6.4 ps of hold.
2. The ECO 1 stage stopped in the patch generator: the changed cone read
   ``test_mode``, which is tied in the derivation and matched no routed net.
   Commit 2a74555 maps a tied port to the routed port net. ECO 1 then added
   228 cells and ECO 2 42, with +35.0 ps of setup and +3.8 ps of hold in a
   timing-only sign-off of ECO 1.
3. A first record of these layouts was stopped: the routing check of the
   revision with both ECOs was killed for memory (exit -9) while three
   record runs and bench runs shared the machine. The bench then found that
   a new read could take the fast path while an older write was due for a
   cancel (commit e6206f4), which changed the RTL, so that record was not
   repeated on these layouts.
4. Commit e6206f4 (layouts of commit 77f1910, the layouts of every run
   below). Synthesis gave 59,264 cells and 48.34% at the floorplan; the
   global route left 1 gcell edge over capacity by one track, with no
   edge short of tracks, and the base met timing at the flow's final report
   (+80.0 ps setup, +7.2 ps hold). ECO 1's scripted Vt step found 12 paths under 20 ps at the
   placement estimate (-1.9 ps) and moved 25 cells to the fastest Vt of
   their footprint; ECO 1 adds 219 cells and ECO 2 44, with none moved.

Runs R22 to R24, the record
---------------------------

R22 (base), R23 (ECO 1) and R24 (both ECOs) ran on the layouts of commit
77f1910, each in a clone of its own on 4 cores, with ``--record`` and
``--only`` design, bench, size, timing, placement, routing, power, ir,
frozen and goals, so that the bench figures and the synthesized cell count
are recorded from these sources too. Every check passed except the base's
routing check, whose rules item was killed for memory (exit -9) while the
three ran side by side. That check alone was run again with ``--record`` on
the same layout and passed (wire length 579,439 um). The rows were joined
into ``runs/signoff.csv`` (commit b5661df)::

  R22: SIGNOFF FAIL orcasta_iob (not signed off): 15 passed; failed: routing
  R22, routing alone: SIGNOFF PARTIAL orcasta_iob (not signed off): 1 passed
  R23: SIGNOFF PARTIAL orcasta_iob_eco1 (not signed off): 17 passed
  R24: SIGNOFF PARTIAL orcasta_iob_eco (not signed off): 17 passed

Runs R25 to R27, the release run
--------------------------------

The release run is ``make signoff THREADS=8 SIGNOFF_ARGS='--release -j 12'``
in a fresh clone of commit b5661df beside the project's folder, with
``build/`` an empty folder, so the lock was compared in each sign-off. The
layouts are built with 8 threads, as the record's were, and the second
``-j`` gives the sign-off runs 12. It synthesized and laid out the base,
applied both ECO stages, wrote the hand-off views of the base, ECO 1 and
both ECOs, signed off the three revisions one after another, each whole
with ``--release``, and then ran the project's own checks on each layout.
The final DEFs of the base, ECO 1 and both ECOs were byte for byte those of
R22 to R24 (MD5 ``12ace7c0...``, ``86090961...``, ``885b27f4...``)::

  R25:  PASS  record       29 of 29 items passed, 0 s
  R25:  SIGNOFF PASS orcasta_iob: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  R26:  PASS  record       32 of 32 items passed, 0 s
  R26:  SIGNOFF PASS orcasta_iob_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  R27:  PASS  record       32 of 32 items passed, 0 s
  R27:  SIGNOFF PASS orcasta_iob_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The whole target took 2 h 25 min (from 12:03 to 14:29), and the largest
single process peaked at 12.1 GB. In R25 the faults check caught all seven
fault cases, the two new ones in the order run (on the RTL's own assertion
``a_late_oldest``, which fires first). The own checks then passed on all
three layouts, each with its verdict line in the run's log:

- floorplan check: all passed on each layout (utilization 48.34% of
  29,483 um2 at the floorplan, allowed 47 to 50%; scan-enable fanout 32
  against 32);
- reset paths: each reset port reaches only its synchronizer's 4 endpoints;
- four-state reset: no control output unknown after reset;
- scan shift: 16 chains of 19,474, 19,480 and 19,483 scan flops shift at
  their traced lengths;
- clocks: skew at most 71.8 ps against 100 ps, insertion at most 238.9 ps;
- equivalence of each final netlist with its RTL (``scan_en`` low):
  equivalent, for the base and both ECO revisions;
- link handshake, seeds 1 to 3;
- hand-off views of the base, ECO 1 and both ECOs: every item passed, with
  the abstract's size 137.808 x 219.510 um against the routed die.

The sign-off's draw of mutants placed one mutant in the new picks (the data
pick's request bit 2 stuck at 1), which the config run caught. It gave 28
of 30 and 19 of 20 in each revision; the survivors are the write buffer's
lane enable (in both groups) and the inverted clock on descriptor row 18's
clock gate, as in R19 to R21, and the rotation-select survivor of earlier
releases is gone with the rotation. Coverage was 99.5% of lines and 99.2%
of branches in each revision. DRC gave no marker beyond the stock ones
(54,180, 54,270 and 54,289 stock markers), and LVS was clean.


Before and after
----------------

The table gives release 1.1 (R19 to R21, whose layouts are those of R16 to
R18) beside release 2.0 (R25 to R27, whose layouts are those of R22 to R24).
Cell counts leave out the 18 macros; hold buffers are the cells named by
hold repair, counted in the final DEF.

======================================  ===================  ===================  ===================
Figure                                  Base, R19 / R25      ECO 1, R20 / R26     Both ECOs, R21 / R27
======================================  ===================  ===================  ===================
Setup slack, func, SS                   +104.9 / +89.3 ps    +54.9 / +33.1 ps     +54.9 / +33.1 ps
Setup slack, shift, SS                  +260.2 / +313.5 ps   +248.5 / +313.3 ps   +248.5 / +313.3 ps
Hold slack, FF                          +6.1 / +6.9 ps       +5.7 / +6.9 ps       +5.7 / +7.0 ps
Clock insertion, skew                   198, 28.6 / 196,     198, 28.7 / 196,     198, 28.7 / 196,
                                        39.8 ps              39.8 ps              39.8 ps
Static IR drop, worst rail              1.58 / 1.53%         1.58 / 1.53%         1.58 / 1.53%
Power, workload                         172.7 / 172.4 mW     172.7 / 172.4 mW     172.7 / 172.4 mW
Synthesized cells                       58,769 / 59,246      58,320 / 60,095      58,480 / 60,437
Routed cells                            80,650 / 80,207      80,861 / 80,426      80,910 / 80,470
Utilization after routing               59.2 / 59.4%         59.3 / 59.5%         59.3 / 59.5%
Wire length                             566,606 / 579,439    571,493 / 584,855    572,347 / 585,644
                                        um                   um                   um
ECO cells added, resized, moved         n/a                  211, 0, 0 /          260, 0, 0 /
                                                             219, 25, 0           263, 25, 0
RO writes per 1,000 cycles, bit set,    n/a                  955, 293 / 955, 295  955, 293 / 955, 295
clear
Die area                                30,250.2 um2         30,250.2 um2         30,250.2 um2
======================================  ===================  ===================  ===================

The base's hold buffers, by type, in the final DEF of R16 and of R22:

==========================  ========  ========
Cell                        R16       R22
==========================  ========  ========
HB1xp67_ASAP7_75t_R         10,954    9,851
HB2xp67_ASAP7_75t_R         1,134     909
HB3xp67_ASAP7_75t_R         711       1,092
HB4xp67_ASAP7_75t_R         1,177     983
BUFx2_ASAP7_75t_R           393       531
BUFx4_ASAP7_75t_R           170       204
BUFx2_ASAP7_75t_SL          2         5
Total                       14,541    13,575
==========================  ========  ========

Setup of the base moved from the PCIe side to the grant lookup of the
tracker (``rsp_flit`` into the ``holding`` flags, +89.3 ps), which the
change did not touch; the paths into the late pick's registers start at
+95.5 ps. In the ECO revisions the worst path still ends in the late pick,
now at ``late_resend`` from an entry's ``relaxed_q`` (+33.1 ps, +54.9 ps in
release 1.1). Hold binds on short register-to-register paths on one leaf,
where the flow's hold margin sets the slack. ECO 1's gain is unchanged:
955 relaxed lines per 1,000 cycles with RO_ENABLE set and 295 with it
clear (293 in release 1.1).

The three worst paths of each mode, check and clock, in ps
(``scripts/worst_paths.py`` on the record runs; the release run's are the
same). R22, base::

  func   setup  clk_core       89.3  u_core_side.u_rx.rsp_flit[66] -> u_core_side.u_tracker.u_grants.holding[31]
  func   setup  clk_core       95.5  u_core_side.u_tracker.g_entry[29].write_q -> u_core_side.u_tracker.late_pcrd_type[3]
  func   setup  clk_core       98.7  u_core_side.u_tracker.g_entry[18].write_q -> u_core_side.u_tracker.late_pcrd_type[1]
  func   setup  clk_pcie      110.9  u_pcie_side.u_cpl_scan.scan_ptr_q[2] -> u_pcie_side.u_cpl_build.u_record_fifo.g_entry[1].u_cg.u_icg
  func   setup  clk_pcie      113.4  u_pcie_side.u_cpl_scan.scan_ptr_q[2] -> u_pcie_side.u_cpl_build.u_record_fifo.g_entry[0].u_cg.u_icg
  func   setup  clk_pcie      115.7  u_pcie_side.u_rx.skid_valid_q -> u_pcie_side.u_decode.info_q[143]
  func   setup  path delay    332.0  u_fill_ptr.err_flag[22] -> u_pcie_side.u_cpl_build.u_record_fifo.wr_wrap
  func   setup  path delay    351.3  u_fill_ptr.err_flag[22] -> u_pcie_side.u_cpl_build.u_record_fifo.g_entry[1].value_q[66]
  func   setup  path delay    351.5  u_fill_ptr.err_flag[22] -> u_pcie_side.u_cpl_build.u_record_fifo.g_entry[0].value_q[66]
  func   hold   clk_core        7.3  u_core_side.u_rx.dat_flit[533] -> u_core_side.u_rx.dat_flit[342]
  func   hold   clk_core        7.5  u_core_side.u_rx.dat_flit[391] -> u_core_side.u_rx.dat_flit[380]
  func   hold   clk_core        7.5  u_core_side.u_rx.dat_flit[531] -> u_core_side.u_rx.dat_flit[536]
  func   hold   clk_pcie        6.9  u_pcie_side.u_cpl_scan.u_desc_fifo.g_row[8].value_q[51] -> u_pcie_side.u_cpl_scan.u_desc_fifo.g_row[9].value_q[51]
  func   hold   clk_pcie        7.0  u_pcie_side.u_cpl_scan.u_desc_fifo.g_row[10].value_q[58] -> u_pcie_side.u_cpl_scan.u_desc_fifo.g_row[8].value_q[25]
  func   hold   clk_pcie        7.0  u_pcie_side.u_rx.skid_beat[230] -> u_pcie_side.u_rx.skid_beat[294]
  shift  setup  clk_core     7683.1  chi_rxdat_flit[355] -> u_core_side.u_rx.dat_flit[355]
  shift  setup  clk_core     7691.8  chi_rxdat_flit[545] -> u_core_side.u_rx.dat_flit[545]
  shift  setup  clk_core     7692.0  u_core_side.u_txdat.flit_data[155] -> chi_txdat_flit[300]
  shift  setup  clk_pcie     7682.8  pcie_cpl_ready -> u_pcie_side.u_cpl_out.u_out_cg.u_icg
  shift  setup  clk_pcie     7698.7  u_req_fifo.storage[7][79] -> scan_out[13]
  shift  setup  clk_pcie     7709.6  pcie_cpl_ready -> u_pcie_side.u_cpl_out.u_prefetch.rd_ptr[0]
  shift  setup  path delay    313.5  rst_core_n -> u_core_side.u_tracker.older_nocomp_q[26]
  shift  setup  path delay    315.7  rst_core_n -> u_core_side.u_tracker.g_age_row[0].g_age_bit[23].g_stored.older_q
  shift  setup  path delay    326.8  rst_core_n -> u_core_side.u_tracker.hazard_valid[28]
  shift  hold   both              as in func

R23, ECO 1::

  func   setup  clk_core       33.1  u_core_side.u_tracker.g_entry[1].relaxed_q -> u_core_side.u_tracker.late_resend
  func   setup  clk_core       33.5  u_core_side.u_tracker.g_entry[34].write_q -> u_core_side.u_tracker.late_pcrd_type[3]
  func   setup  clk_core       35.5  u_core_side.u_tracker.g_entry[0].write_q -> u_core_side.u_tracker.late_index[2]
  func   setup  clk_pcie      110.9  u_pcie_side.u_cpl_scan.scan_ptr_q[2] -> u_pcie_side.u_cpl_build.u_record_fifo.g_entry[1].u_cg.u_icg
  func   setup  clk_pcie      113.4  u_pcie_side.u_cpl_scan.scan_ptr_q[2] -> u_pcie_side.u_cpl_build.u_record_fifo.g_entry[0].u_cg.u_icg
  func   setup  clk_pcie      115.2  u_pcie_side.u_rx.skid_valid_q -> u_pcie_side.u_decode.info_q[143]
  func   setup  path delay    332.0  u_fill_ptr.err_flag[22] -> u_pcie_side.u_cpl_build.u_record_fifo.wr_wrap
  func   setup  path delay    351.3  u_fill_ptr.err_flag[22] -> u_pcie_side.u_cpl_build.u_record_fifo.g_entry[1].value_q[66]
  func   setup  path delay    351.5  u_fill_ptr.err_flag[22] -> u_pcie_side.u_cpl_build.u_record_fifo.g_entry[0].value_q[66]
  func   hold   clk_core        7.3  u_core_side.u_rx.dat_flit[533] -> u_core_side.u_rx.dat_flit[342]
  func   hold   clk_core        7.5  u_core_side.u_rx.dat_flit[391] -> u_core_side.u_rx.dat_flit[380]
  func   hold   clk_core        7.5  u_core_side.u_rx.dat_flit[531] -> u_core_side.u_rx.dat_flit[536]
  func   hold   clk_pcie        6.9  u_pcie_side.u_cpl_scan.u_desc_fifo.g_row[8].value_q[51] -> u_pcie_side.u_cpl_scan.u_desc_fifo.g_row[9].value_q[51]
  func   hold   clk_pcie        7.0  u_pcie_side.u_cpl_scan.u_desc_fifo.g_row[10].value_q[58] -> u_pcie_side.u_cpl_scan.u_desc_fifo.g_row[8].value_q[25]
  func   hold   clk_pcie        7.0  u_pcie_side.u_rx.skid_beat[230] -> u_pcie_side.u_rx.skid_beat[294]
  shift  setup  clk_core     7682.6  chi_rxdat_flit[355] -> u_core_side.u_rx.dat_flit[355]
  shift  setup  clk_core     7691.2  chi_rxdat_flit[545] -> u_core_side.u_rx.dat_flit[545]
  shift  setup  clk_core     7692.3  u_core_side.u_txdat.flit_data[155] -> chi_txdat_flit[300]
  shift  setup  clk_pcie     7682.7  pcie_cpl_ready -> u_pcie_side.u_cpl_out.u_out_cg.u_icg
  shift  setup  clk_pcie     7698.5  u_req_fifo.storage[7][79] -> scan_out[13]
  shift  setup  clk_pcie     7709.5  pcie_cpl_ready -> u_pcie_side.u_cpl_out.u_prefetch.rd_ptr[0]
  shift  setup  path delay    313.3  rst_core_n -> u_core_side.u_tracker.older_nocomp_q[26]
  shift  setup  path delay    315.2  rst_core_n -> u_core_side.u_tracker.g_age_row[0].g_age_bit[23].g_stored.older_q
  shift  setup  path delay    326.6  rst_core_n -> u_core_side.u_tracker.hazard_valid[28]
  shift  hold   both              as in func

R24, both ECOs::

  func   setup  clk_core       33.1  u_core_side.u_tracker.g_entry[1].relaxed_q -> u_core_side.u_tracker.late_resend
  func   setup  clk_core       33.5  u_core_side.u_tracker.g_entry[34].write_q -> u_core_side.u_tracker.late_pcrd_type[3]
  func   setup  clk_core       35.5  u_core_side.u_tracker.g_entry[0].write_q -> u_core_side.u_tracker.late_index[2]
  func   setup  clk_pcie      110.5  u_pcie_side.u_rx.skid_valid_q -> u_pcie_side.u_decode.info_q[143]
  func   setup  clk_pcie      110.9  u_pcie_side.u_cpl_scan.scan_ptr_q[2] -> u_pcie_side.u_cpl_build.u_record_fifo.g_entry[1].u_cg.u_icg
  func   setup  clk_pcie      113.6  u_pcie_side.u_cpl_scan.scan_ptr_q[2] -> u_pcie_side.u_cpl_build.u_record_fifo.g_entry[0].u_cg.u_icg
  func   setup  path delay    332.0  u_fill_ptr.err_flag[22] -> u_pcie_side.u_cpl_build.u_record_fifo.wr_wrap
  func   setup  path delay    351.3  u_fill_ptr.err_flag[22] -> u_pcie_side.u_cpl_build.u_record_fifo.g_entry[1].value_q[66]
  func   setup  path delay    351.5  u_fill_ptr.err_flag[22] -> u_pcie_side.u_cpl_build.u_record_fifo.g_entry[0].value_q[66]
  func   hold   clk_core        7.3  u_core_side.u_rx.dat_flit[533] -> u_core_side.u_rx.dat_flit[342]
  func   hold   clk_core        7.5  u_core_side.u_rx.dat_flit[391] -> u_core_side.u_rx.dat_flit[380]
  func   hold   clk_core        7.5  u_core_side.u_rx.dat_flit[531] -> u_core_side.u_rx.dat_flit[536]
  func   hold   clk_pcie        7.0  u_pcie_side.u_cpl_scan.u_desc_fifo.g_row[10].value_q[58] -> u_pcie_side.u_cpl_scan.u_desc_fifo.g_row[8].value_q[25]
  func   hold   clk_pcie        7.0  u_pcie_side.u_cpl_scan.u_desc_fifo.g_row[8].value_q[51] -> u_pcie_side.u_cpl_scan.u_desc_fifo.g_row[9].value_q[51]
  func   hold   clk_pcie        7.0  u_pcie_side.u_rx.skid_beat[230] -> u_pcie_side.u_rx.skid_beat[294]
  shift  setup  clk_core     7682.6  chi_rxdat_flit[355] -> u_core_side.u_rx.dat_flit[355]
  shift  setup  clk_core     7691.2  chi_rxdat_flit[545] -> u_core_side.u_rx.dat_flit[545]
  shift  setup  clk_core     7692.4  u_core_side.u_txdat.flit_data[155] -> chi_txdat_flit[300]
  shift  setup  clk_pcie     7682.8  pcie_cpl_ready -> u_pcie_side.u_cpl_out.u_out_cg.u_icg
  shift  setup  clk_pcie     7698.5  u_req_fifo.storage[7][79] -> scan_out[13]
  shift  setup  clk_pcie     7709.5  pcie_cpl_ready -> u_pcie_side.u_cpl_out.u_prefetch.rd_ptr[0]
  shift  setup  path delay    313.3  rst_core_n -> u_core_side.u_tracker.older_nocomp_q[26]
  shift  setup  path delay    315.1  rst_core_n -> u_core_side.u_tracker.g_age_row[0].g_age_bit[23].g_stored.older_q
  shift  setup  path delay    326.6  rst_core_n -> u_core_side.u_tracker.hazard_valid[28]
  shift  hold   both              as in func

Checks not run or not met
-------------------------

* The pipeline allowances of the order check were measured by the bench
  itself at the pins. The case of a resend's DBID followed by a cancel pick
  was seen only in random runs, before commit e6206f4, and no directed case
  reaches it.
* An extra draw of mutants with ``--seed 2`` (not the sign-off's draw, run
  on the sources of commit 77f1910) caught the two mutants it placed in the
  new picks (the late pick's older-request term and ``req_waiting_any``),
  but left 9 survivors in other units and missed the control bar (listed in
  README). The sign-off's own draw passed.
* The write rate into a two-buffer home under REQ credit pressure is 31
  lines per 1,000 cycles, against 59 with the tracker of release 1.1 in the
  same case; retries and cancels bound both, and the figure has no limit.
