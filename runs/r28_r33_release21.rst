========================================================================
R28 to R33 Register-file clock gates and chains on the tree, release 2.1
========================================================================

Release 2.0's base sign-off showed two costs that no target bounded: the 36
clock pins of the 18 register files took 96.8 mW of the base's 172.4 mW,
because the macro views charge every clock edge and every pin was clocked
in every cycle, and the final DEF held 13,575 hold cells, 9,316 of them on
scan hops between two clock-tree leaves. Release 2.1 gates each
register-file clock pin by its port's own enable (specification, sections
4.3 and 8.5), stitches the scan chains again on the built clock tree
(specification, section 7), and lands ECO 1 and ECO 2 again on the new
routed base. Runs R28 to R30 record the three layouts, and R31 to R33 are
the release run. The design review, sections 6 and 7, gives the findings
that shaped the change.

The bench is that of release 2.0, unchanged. The RTL changed only by the
gates, their test enable and the assertions at the consumers of read data
(``a_payload_fresh`` in TXREQ and TXDAT, ``a_wbuf_fresh`` in TXDAT,
``a_cbuf_fresh`` in the PCIe side), and the constraints only by the gates.

Layouts on the way
------------------

1. Commit f9dab48, the gates. The tree builder, left to its own slew aim on
   the gated netlist, took 37 ps, built a level more with 280 more buffers
   and clocked every sink 15 to 20 ps later; the macro clock pins moved by
   -10 to +36 ps at SS from R25. With the 45 ps aim of release 2.0's tree
   (commit f106476) the pins moved by -18.8 to +24.3 ps at SS (median
   +7.1 ps). The gate's last stage into the pin takes 37.9 to 46.8 ps at SS
   against 47.3 to 58.5 ps for release 2.0's buffers, so the tree above it
   reaches the macros' leaf nets about 17 ps later. The 45 ps aim was kept.
2. The chains stitched again on the tree (commit f106476 on): 19,474 scan
   flops on 852 leaf nets, 848 hops between leaves, 137 SI pins under the
   8 ps repair margin before repair. The timer's fast-corner hold slack of
   the hops between leaves came within -1.3 / +1.4 / +8.1 ps (5%, 50%,
   95%) of the restitch's estimate. The base then held 5,217 hold cells,
   314 of them on SI pins.
3. The gate enables at placement: the worst is
   ``u_core_side.u_txdat.u_payload.u_rclk_gate`` from the tracker's pick,
   +117.9 ps at SS with OCV, 30 ps of uncertainty and the gate's clock
   arrival (the ICG's own setup is 85.8 ps), so the enables need no
   pipelining; at the final layout the same path has +145.2 ps.
4. A first record of the layouts of commit fb7be45 passed every check
   through the static drop but gave 604,819 um of wire on the base, 4.4%
   above R25's 579,439 um against a bound of 1%. It was stopped.
5. Commit 0c89216 improves the placement after the restitch and again
   around the hold cells after repair, with the tree's buffers and gates
   held (see "Wire length" below). A record of those layouts found 15
   clock-gate test-enable pins over sign-off's 320 ps slew at SS (worst
   355 ps behind ``load_slew11525``): the improvement had moved the enable
   tree's buffers, whose nets no repair after placement sees. It was
   stopped, and commit 6123f43 holds the scan_en and test-enable trees with
   the clock tree. These are the layouts of every run below.
6. A third tree moved each gate to the leaf-buffer input net, within 40 um
   of the nearest, whose placement-estimated arrival plus the gate's own
   delay came nearest to release 2.0's pin arrival at both corners
   (predicted error 0.9 / 4.7 / 14.4 ps, best, median and worst). The
   routed layout gave -12.4 to +34.8 ps at SS and -12.6 to +26.5 ps at FF,
   8 pins within 5 ps at each corner, 2,062 hold cells on macro inputs
   (1,756 without it) and +45.1 ps of setup at the flow's end. It was not
   kept (see "Macro clock pins").

Wire length
-----------

``scripts/wire_classes.py`` splits a DEF's wire into clock nets, scan links
(nets with an SI pin or a scan port), nets with a hold cell, and the rest.
On the routed DEFs, in um:

====================== ========== ================ ===============
Class                  R25        fb7be45 layout   Released base
====================== ========== ================ ===============
Clock                  48,997     48,954           45,560
Scan links             99,513     136,518          128,262
Hold-cell nets         83,656     58,946           41,818
Other                  347,273    360,401          365,972
Total                  579,439    604,819          581,613
====================== ========== ================ ===============

The whole increase came at the restitch: the half-perimeter wire went from
545,776 um to 570,652 um in that stage, all of it in scan links, and the
two layouts were equal at placement (520,046 and 520,253 um). From flop to
flop the snakes of release 2.0 measure 30.9k um on the placed base, the
restitched chains 49.2k um: a leaf's flops are spread among other leaves'
flops, so visiting each leaf's flops together makes longer links (2.36 um on
average within a leaf, against 1.35 um for the snakes). Three ways were
measured before one was taken:

- Choosing the next flop by the wire it adds to the source's QN net, not by
  distance, within the same leaf order: -0.6k um of half-perimeter wire.
  Not kept.
- An order over all the flops of a clock that may come back to a leaf,
  prototyped outside the flow on the restitch's own estimates: taking a hop
  between leaves only where its estimate reaches the margin gives 49.0k um
  from flop to flop, no better; allowing short hops under the margin at a
  cost gives 33.8k um but 738 hops under the margin instead of 135, about
  600 more hold cells. Not kept, since it spends the hold-cell target and
  breaks the one-order-per-clock rule of the specification.
- Improving the placement on the new links with the tree held: -20.4k um of
  half-perimeter wire at the restitch stage (-3.1%), then 588,204 um routed.
  A second improvement around the hold cells after repair gave 584,274 um;
  the first at effort 3 and the second at effort 1 gave 579,006 um with
  +97.0 ps of setup at the flow's end. Effort 3 for both gave 578,799 um but
  a hold miss of -14.6 ps at the repair stage and +16.9 ps of setup at the
  end, so it was not kept. Holding the enable trees (step 5) then gave the
  released 581,613 um.

Macro clock pins
----------------

The register-file clock pins of the released base, against R25
(``scripts/clock_report.tcl`` with ``CLOCK_PIN_TABLE`` on both final
layouts):

========================= ====================== ======================
Figure                    SS                     FF
========================= ====================== ======================
Pin arrival, R25          206.7 to 244.6 ps      119.6 to 150.5 ps
Pin arrival, release 2.1  208.2 to 252.3 ps      120.1 to 155.1 ps
Change per pin            -20.2 to +26.4 ps,     -16.7 to +17.7 ps,
                          median +5.9 ps         median +4.7 ps
Pins within 5 ps          11 of 36               11 of 36
Last stage into the pin   37.8 to 46.8 ps        19.9 to 24.2 ps
(R25: 47.3 to 58.5 and
26.1 to 33.0 ps)
Clock skew, clk_pcie and  89.0 and 78.6 ps       61.3 and 53.4 ps
clk_core (R25: 71.7 and
69.4; 45.9 and 44.4 ps)
========================= ====================== ======================

The target, each pin within a few ps of release 2.0 at SS and FF, is missed
after the three trees above and stays open in ``signoff/pending`` with
these figures. The project's clock check passes (skew limit 100 ps), and
the hold cells on macro inputs are counted below.

Hold cells and their paths
--------------------------

``make hold-report`` (``scripts/hold_cells.py``) follows each hold cell's
output through further hold cells to the pin that it feeds, on the final
DEF. Before is release 2.0 (R25 to R27, rebuilt from commit b710482 and, for
the base, byte for byte the DEF of R25), after is release 2.1 (R28 to R30,
the same DEFs as R31 to R33):

=================================== ================ ================ ================
Pin fed                             Base             ECO 1            Both ECOs
=================================== ================ ================ ================
SI of a scan flop                   9,316 / 346      9,328 / 347      9,334 / 348
Register-file macro input           2,071 / 1,992    2,071 / 1,992    2,071 / 1,992
D of a flop                         1,777 / 2,394    1,777 / 2,394    1,778 / 2,391
Other logic or several pins         411 / 434        411 / 434        411 / 434
Without a load                      0 / 0            0 / 0            0 / 4
Total                               13,575 / 5,166   13,587 / 5,167   13,594 / 5,169
Limit                               6,000, SI 1,500  6,000, SI 1,500  6,000, SI 1,500
=================================== ================ ================ ================

The before totals of the ECO revisions include their delay cells on scan
links (12 and 18), the after totals 1 and 2. On the base, the report gives
exactly the counts of the specification's derivation for release 2.0
(13,575 cells, 896.5 um2), against 5,166 cells and 383.7 um2 now. It fails
on the release 2.0 DEFs, as it must, and on its bad cases
(``check-hold-report-bad``). The four hold cells without a load in the
revision with both ECOs were left on nets that ECO 2 rewired; they draw
leakage only and are listed as a weakness. Release 2.0 stays buildable: a
fresh clone of commit b710482 rebuilt its three final DEFs byte for byte
(MD5 ``12ace7c0...``, ``86090961...``, ``885b27f4...``) with ``make final
eco1 eco`` on 8 threads.

``make hold-paths`` (``scripts/hold_paths.tcl``) reads, at FF, each
endpoint's worst hold path through a hold cell: the launch clock's early
arrival, the capture clock's late arrival and the view's hold time, as
medians:

=================== ========= ========= ========= ========= ======
Endpoint            R25       Base      Launch    Capture   Hold
=================== ========= ========= ========= ========= ======
SI from a flop      8,005     299       109.8 ps  129.2 ps  6.2 ps
D from a port       1,219     1,090     0.0 ps    128.4 ps  6.1 ps
D from a flop       627       1,260     111.4 ps  130.0 ps  6.6 ps
Macro from a flop   1,678     1,596     111.5 ps  137.0 ps  50.0 ps
=================== ========= ========= ========= ========= ======

- Macro inputs: the register files' view asks 50 ps of hold at every input,
  and their clock pins are among the latest sinks, about 25 ps after the
  launching flops. This is the design and its view; a tree that clocked the
  macros earlier would trade these cells for setup on the read paths, and
  the pins are held to release 2.0's arrival. They stay.
- D pins from ports: the input budgets allow arrival at 0 ps after the
  clock edge at the port, against a capture clock of about 128 ps at FF,
  OCV and 10 ps of uncertainty. This is the constraint set of section 5 of
  the specification. They stay.
- D pins from flops: their median capture-minus-launch skew, 18.2 ps, is
  that of R25 (19.4 ps), and all but one run between two plain leaves, but
  twice as many short register paths now cross to a later leaf. The tree is
  rebuilt on a new placement; no single cause in it was found, and the
  count is listed as a weakness.

The median slack behind the hold cells is 24 to 36 ps against a repair
margin of 8 ps, because each cell is the smallest step of the cell list
that clears the margin.

ECO 1 and ECO 2
---------------

ECO 1 adds 207 cells and resizes none (219 added and 25 resized in
release 2.0): the base's setup is now +35.1 ps at the ECO stage's estimate,
so its Vt step found no path under 20 ps. Its six scan flops join the
shortest chains of their clock at the hop with the most fast-corner hold
slack near each, adding 52.7 um of wire in all, and one link needed a delay
cell (HB1 on the link into ``u_core_side.settings_delay[0][11]``), so its
scan links cost 1 of the 207 cells. ECO 2 adds 49 cells with one delay
cell on a link, 256 over both ECOs against 400. The frozen table held in
both ECO revisions.

Runs R28 to R30, the record
---------------------------

R28 (base), R29 (ECO 1) and R30 (both ECOs) ran side by side on the
layouts of commit 6123f43, each in a clone of its own on 4 cores, with
``--record`` and ``--only`` design, bench, size, timing, placement, routing,
power, ir, frozen and goals. Every check passed, and the rows were joined
into ``runs/signoff.csv`` (commit 08f2ce9)::

  R28: SIGNOFF PARTIAL orcasta_iob (not signed off): 16 passed; not applicable: frozen, record
  R29: SIGNOFF PARTIAL orcasta_iob_eco1 (not signed off): 17 passed; not applicable: record
  R30: SIGNOFF PARTIAL orcasta_iob_eco (not signed off): 17 passed; not applicable: record

Runs R31 to R33, the release run
--------------------------------

The release run is ``make signoff THREADS=8 SIGNOFF_ARGS='--release -j 12'``
in a fresh clone of commit 08f2ce9 beside the project's folder, with
``build/`` an empty folder, so the lock was compared in each sign-off. It
started at 20:27, rebuilt the base, applied both ECO stages and wrote the
hand-off views (the final DEFs byte for byte those of R28 to R30, MD5
``0c463131...``, ``dce43ffd...``, ``5c50ceac...``) by 20:41, signed off the
base whole with ``--release`` by 21:54 (R31) and ECO 1 by 23:00 (R32). Its
timing audit alone took 52 minutes on one thread in R31, so its third
sign-off would have ended after the time set for landing, and the run was
stopped at 23:00, when that sign-off had begun. A second fresh clone of the same commit, with an empty ``build/``
of its own, therefore rebuilt the same three layouts (the same MD5s) on 8
threads from 21:27 to 21:40 and ran the project's own checks of the target
on all three layouts, with the same commands as ``make signoff`` runs after
its sign-offs. Its first sign-offs of ECO 1 and both ECOs side by side were
lost: the one of both ECOs was killed for memory (8.7 GB) at 21:46 while
the own checks' simulations and two other sign-offs ran, and the one of
ECO 1 was stopped at 22:38, since R32 ran ahead of it. The sign-off of both ECOs was
then run again alone in that clone, whole with ``--release`` (R33)::

  R31:  PASS  record       29 of 29 items passed, 0 s
  R31:  SIGNOFF PASS orcasta_iob: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  R32:  PASS  record       32 of 32 items passed, 0 s
  R32:  SIGNOFF PASS orcasta_iob_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  R33:  PASS  record       32 of 32 items passed, 0 s
  R33:  SIGNOFF PASS orcasta_iob_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

In R31 the faults check caught all eight fault cases, the new
``fault_payload_read_dropped`` in the workload run on the RTL's own
assertion ``a_payload_fresh``. The sign-off's draw of mutants gave 28 of 30
and 19 of 20 in each revision; the survivors are the write buffer's lane
enable (in both groups) and the inverted clock on descriptor row 18's clock
gate, as in release 2.0. Coverage was 99.5% of lines and 99.2% of branches.
DRC gave no marker beyond the stock ones (53,166 on the base), and LVS was
clean. The static drop is 0.77% (5.4 mV) on VDD against 1.53% in release
2.0, since the register files now draw less. The own checks passed on all
three layouts, each with its verdict line in the run's log:

- floorplan check: all passed on each layout (48.17% of 29,483 um2 at the
  floorplan, allowed 47 to 50%; the base's scan items on its final DEF;
  scan-enable fanout 32 against 32);
- reset paths: each reset port reaches only its synchronizer's 4 endpoints;
- four-state reset: no control output unknown after reset;
- scan shift of the final netlists: 16 chains of 19,474, 19,480 and 19,483
  scan flops shift at their traced lengths;
- clocks: skew at most 89.1 ps at SS and 61.4 ps at FF against 100 ps, and
  the 36 register-file clock pins each behind their own gate, on each
  layout;
- equivalence of each final netlist with its RTL (``scan_en`` low):
  equivalent, for the base and both ECO revisions;
- link handshake, seeds 1 to 3;
- hand-off views of the base, ECO 1 and both ECOs: every item passed, with
  the abstract's size 137.808 x 219.510 um against the routed die;
- hold-cell report: 5,166, 5,167 and 5,169 hold cells, 346, 347 and 348 on
  SI pins, against 6,000 and 1,500;
- the base's final-view checks refused their bad copies: the scan check and
  the floorplan check's scan items two swapped chains in the final netlist
  and DEF, the clock check a 1 ps skew limit and a DEF with one
  register-file clock pin taken off its gate, and the hold-cell report its
  three bad DEFs.

Continuous integration, ``make ci`` in a fresh clone of commit 08f2ce9 with
an empty ``HOME`` and ``build/`` on 3 threads, passed all 17 steps in 21
minutes.

Before and after
----------------

Release 2.0 (R25 to R27) against release 2.1 (R31 to R33, whose layouts
are those of R28 to R30). Cell counts leave out the 18 macros and the fill
and tap cells.

======================================  ===================  ===================  ===================
Figure                                  Base, R25 / R31      ECO 1, R26 / R32     Both ECOs, R27 / R33
======================================  ===================  ===================  ===================
Power, workload (estimate)              172.4 / 101.3 mW     172.4 / 101.3 mW     172.4 / 101.3 mW
Register files: clock pins in R25,      96.8 / 28.9 mW       as the base          as the base
whole views in R28
Cell area                               12,764.6 /           12,790.1 /           12,794.9 /
                                        12,287.0 um2         12,311.1 um2         12,316.1 um2
Hold cells                              13,575 / 5,166       13,587 / 5,167       13,594 / 5,169
Wire length                             579,439 /            584,855 /            585,644 /
                                        581,613 um           586,231 um           587,018 um
Wire length against release 2.0         +0.38%               +0.24%               +0.23%
Synthesized cells                       59,246 / 58,324      60,095 / 60,346      60,437 / 60,469
Routed cells                            80,207 / 71,009      80,426 / 71,216      80,470 / 71,265
Setup slack, func, SS                   +89.3 / +60.3 ps     +33.1 / +51.4 ps     +33.1 / +51.4 ps
Hold slack, FF                          +6.9 / +7.2 ps       +6.9 / +7.3 ps       +7.0 / +7.3 ps
ECO cells added, resized, moved         n/a                  219, 25, 0 /         263, 25, 0 /
                                                             207, 0, 0            256, 0, 0
RO writes per 1,000 cycles, bit set,    n/a                  955, 295 / 955, 295  955, 295 / 955, 295
clear
Die area                                30,250.2 um2         30,250.2 um2         30,250.2 um2
======================================  ===================  ===================  ===================

The power figure is sign-off's, from its simulation of the workload, with
each register file counted at the 3 mW of the specification beside what its
view charges. In R28 the instances draw 47.3 mW, of which the 18 register
files' views 28.9 mW, the 36 gates 0.21 mW and the hold cells 0.42 mW, and
the 54 mW of the register files' own figure comes on top. The views are
typical only and charge one flat energy per clock edge, so the figure and
the saving are estimates on that view, not measurements of a characterized
macro (specification, section 8.5). The saving, 71.1 mW, lies near the
70.4 mW that the port activity of section 8.5 predicts.

The worst paths
---------------

The three worst paths of each mode, check and clock, in ps
(``scripts/worst_paths.py`` on the record runs; the release run's are the
same). R28, base::

  Mode   Check  Corner  Group       Slack (ps)  Start point -> end point
  func   setup  SS      clk_core          92.6  u_core_side.u_rx.rsp_flit[66]$_DFF_P_ -> u_core_side.u_tracker.u_grants.holding[32]$_DFF_P_
  func   setup  SS      clk_core          98.8  u_core_side.u_rx.rsp_flit[66]$_DFF_P_ -> u_core_side.u_tracker.u_grants.holding[24]$_DFF_P_
  func   setup  SS      clk_core         108.2  u_core_side.u_rx.dat_flit[36]$_DFF_P_ -> u_cpl_buffer.g_lane[0].u_mem.u_mem
  func   setup  SS      clk_pcie          60.3  u_pcie_side.u_decode.info_q[137]$_DFF_P_ -> u_pcie_side.u_split.page_q[44]$_DFFE_PP_
  func   setup  SS      clk_pcie          61.5  u_pcie_side.u_decode.info_q[138]$_DFF_P_ -> u_pcie_side.u_split.page_q[25]$_DFFE_PP_
  func   setup  SS      clk_pcie          64.8  u_pcie_side.u_decode.info_q[137]$_DFF_P_ -> u_pcie_side.u_split.page_q[38]$_DFFE_PP_
  func   setup  SS      path delay       395.5  u_fill_ptr.err_flag[92]$_DFFE_PP_ -> u_pcie_side.u_cpl_scan.abort_la_q[5]$_DFFE_PP_
  func   setup  SS      path delay       396.1  u_fill_ptr.err_flag[92]$_DFFE_PP_ -> u_pcie_side.u_cpl_scan.abort_bc_q[11]$_DFFE_PP_
  func   setup  SS      path delay       399.6  u_fill_ptr.err_flag[92]$_DFFE_PP_ -> u_pcie_side.u_cpl_scan.abort_bc_q[8]$_DFFE_PP_
  func   hold   FF      clk_core           7.2  u_core_side.u_tracker.g_entry[18].cslot_q[0]$_DFF_P_ -> u_core_side.u_tracker.g_entry[17].cslot_q[0]$_DFF_P_
  func   hold   FF      clk_core           7.7  u_core_side.u_tracker.g_entry[22].home_q[0]$_DFF_P_ -> u_core_side.u_tracker.g_entry[21].home_q[5]$_DFF_P_
  func   hold   FF      clk_core           8.1  u_core_side.u_tracker.g_entry[24].tgt_id_q[5]$_DFF_P_ -> u_core_side.u_tracker.g_entry[23].tgt_id_q[5]$_DFF_P_
  func   hold   FF      clk_pcie           7.4  u_pcie_side.u_rx.skid_beat[334]$_DFF_P_ -> u_pcie_side.u_rx.skid_beat[156]$_DFF_P_
  func   hold   FF      clk_pcie           8.6  u_pcie_side.u_cpl_scan.u_desc_fifo.g_row[30].value_q[27]$_DFF_P_ -> u_pcie_side.u_cpl_scan.u_desc_fifo.g_row[29].value_q[27]$_DFF_P_
  func   hold   FF      clk_pcie           8.8  u_pcie_side.u_cpl_out.u_prefetch.g_entry[2].value_q[481]$_DFF_P_ -> u_pcie_side.u_cpl_out.u_prefetch.g_entry[2].value_q[293]$_DFF_P_
  shift  setup  SS      clk_core        7657.3  chi_rxdat_flit[452] -> u_core_side.u_rx.dat_flit[452]$_DFF_P_
  shift  setup  SS      clk_core        7660.4  chi_rxdat_flit[257] -> u_core_side.u_rx.dat_flit[257]$_DFF_P_
  shift  setup  SS      clk_core        7680.1  chi_rxdat_flit[149] -> u_core_side.u_rx.dat_flit[149]$_DFF_P_
  shift  setup  SS      clk_pcie        7652.0  pcie_cpl_ready -> u_pcie_side.u_cpl_out.u_out_cg.u_icg
  shift  setup  SS      clk_pcie        7665.3  pcie_cpl_ready -> u_pcie_side.u_cpl_out.cpl_eop$_DFFE_PP_
  shift  setup  SS      clk_pcie        7667.6  pcie_cpl_ready -> u_pcie_side.u_cpl_out.u_prefetch.rd_ptr[0]$_DFFE_PP_
  shift  setup  SS      path delay       197.8  rst_core_n -> u_core_side.u_tracker.older_nocomp_q[26]$_DFF_P_
  shift  setup  SS      path delay       213.3  rst_core_n -> u_core_side.u_tracker.older_retry_q[19]$_DFF_P_
  shift  setup  SS      path delay       220.1  rst_core_n -> u_core_side.u_tracker.g_age_row[17].g_age_bit[33].g_stored.older_q$_DFFE_PP_
  shift  hold   FF      clk_core           7.2  u_core_side.u_tracker.g_entry[18].cslot_q[0]$_DFF_P_ -> u_core_side.u_tracker.g_entry[17].cslot_q[0]$_DFF_P_
  shift  hold   FF      clk_core           7.7  u_core_side.u_tracker.g_entry[22].home_q[0]$_DFF_P_ -> u_core_side.u_tracker.g_entry[21].home_q[5]$_DFF_P_
  shift  hold   FF      clk_core           8.1  u_core_side.u_tracker.g_entry[24].tgt_id_q[5]$_DFF_P_ -> u_core_side.u_tracker.g_entry[23].tgt_id_q[5]$_DFF_P_
  shift  hold   FF      clk_pcie           7.4  u_pcie_side.u_rx.skid_beat[334]$_DFF_P_ -> u_pcie_side.u_rx.skid_beat[156]$_DFF_P_
  shift  hold   FF      clk_pcie           8.6  u_pcie_side.u_cpl_scan.u_desc_fifo.g_row[30].value_q[27]$_DFF_P_ -> u_pcie_side.u_cpl_scan.u_desc_fifo.g_row[29].value_q[27]$_DFF_P_
  shift  hold   FF      clk_pcie           8.8  u_pcie_side.u_cpl_out.u_prefetch.g_entry[2].value_q[481]$_DFF_P_ -> u_pcie_side.u_cpl_out.u_prefetch.g_entry[2].value_q[293]$_DFF_P_

R29, ECO 1::

  Mode   Check  Corner  Group       Slack (ps)  Start point -> end point
  func   setup  SS      clk_core          51.4  u_core_side.u_tracker.g_entry[25].relaxed_q$_DFF_P_ -> u_core_side.u_tracker.late_pcrd_type[3]$_DFFE_PP_
  func   setup  SS      clk_core          56.0  u_core_side.u_tracker.g_entry[25].relaxed_q$_DFF_P_ -> u_core_side.u_tracker.late_pcrd_type[0]$_DFFE_PP_
  func   setup  SS      clk_core          57.4  u_core_side.u_tracker.g_entry[21].relaxed_q$_DFF_P_ -> u_core_side.u_tracker.late_pcrd_type[2]$_DFFE_PP_
  func   setup  SS      clk_pcie          57.2  u_pcie_side.u_decode.info_q[138]$_DFF_P_ -> u_pcie_side.u_split.page_q[25]$_DFFE_PP_
  func   setup  SS      clk_pcie          57.3  u_pcie_side.u_decode.info_q[138]$_DFF_P_ -> u_pcie_side.u_split.page_q[44]$_DFFE_PP_
  func   setup  SS      clk_pcie          61.5  u_pcie_side.u_decode.info_q[138]$_DFF_P_ -> u_pcie_side.u_split.page_q[39]$_DFFE_PP_
  func   setup  SS      path delay       395.5  u_fill_ptr.err_flag[92]$_DFFE_PP_ -> u_pcie_side.u_cpl_scan.abort_la_q[5]$_DFFE_PP_
  func   setup  SS      path delay       396.1  u_fill_ptr.err_flag[92]$_DFFE_PP_ -> u_pcie_side.u_cpl_scan.abort_bc_q[11]$_DFFE_PP_
  func   setup  SS      path delay       399.6  u_fill_ptr.err_flag[92]$_DFFE_PP_ -> u_pcie_side.u_cpl_scan.abort_bc_q[8]$_DFFE_PP_
  func   hold   FF      clk_core           7.3  u_core_side.u_tracker.g_entry[18].cslot_q[0]$_DFF_P_ -> u_core_side.u_tracker.g_entry[17].cslot_q[0]$_DFF_P_
  func   hold   FF      clk_core           7.7  u_core_side.u_tracker.g_entry[22].home_q[0]$_DFF_P_ -> u_core_side.u_tracker.g_entry[21].home_q[5]$_DFF_P_
  func   hold   FF      clk_core           7.9  u_core_side.u_tracker.g_entry[24].tgt_id_q[5]$_DFF_P_ -> u_core_side.u_tracker.g_entry[23].tgt_id_q[5]$_DFF_P_
  func   hold   FF      clk_pcie           7.4  u_pcie_side.u_rx.skid_beat[334]$_DFF_P_ -> u_pcie_side.u_rx.skid_beat[156]$_DFF_P_
  func   hold   FF      clk_pcie           8.6  u_pcie_side.u_cpl_scan.u_desc_fifo.g_row[30].value_q[27]$_DFF_P_ -> u_pcie_side.u_cpl_scan.u_desc_fifo.g_row[29].value_q[27]$_DFF_P_
  func   hold   FF      clk_pcie           8.8  u_pcie_side.u_cpl_out.u_prefetch.g_entry[2].value_q[481]$_DFF_P_ -> u_pcie_side.u_cpl_out.u_prefetch.g_entry[2].value_q[293]$_DFF_P_
  shift  setup  SS      clk_core        7657.0  chi_rxdat_flit[452] -> u_core_side.u_rx.dat_flit[452]$_DFF_P_
  shift  setup  SS      clk_core        7660.2  chi_rxdat_flit[257] -> u_core_side.u_rx.dat_flit[257]$_DFF_P_
  shift  setup  SS      clk_core        7676.0  chi_rxdat_flit[497] -> u_core_side.u_rx.dat_flit[497]$_DFF_P_
  shift  setup  SS      clk_pcie        7652.2  pcie_cpl_ready -> u_pcie_side.u_cpl_out.u_out_cg.u_icg
  shift  setup  SS      clk_pcie        7665.5  pcie_cpl_ready -> u_pcie_side.u_cpl_out.cpl_eop$_DFFE_PP_
  shift  setup  SS      clk_pcie        7667.8  pcie_cpl_ready -> u_pcie_side.u_cpl_out.u_prefetch.rd_ptr[0]$_DFFE_PP_
  shift  setup  SS      path delay       197.4  rst_core_n -> u_core_side.u_tracker.older_nocomp_q[26]$_DFF_P_
  shift  setup  SS      path delay       213.0  rst_core_n -> u_core_side.u_tracker.older_retry_q[19]$_DFF_P_
  shift  setup  SS      path delay       218.7  rst_core_n -> u_core_side.u_tracker.g_age_row[17].g_age_bit[33].g_stored.older_q$_DFFE_PP_
  shift  hold   FF      clk_core           7.3  u_core_side.u_tracker.g_entry[18].cslot_q[0]$_DFF_P_ -> u_core_side.u_tracker.g_entry[17].cslot_q[0]$_DFF_P_
  shift  hold   FF      clk_core           7.7  u_core_side.u_tracker.g_entry[22].home_q[0]$_DFF_P_ -> u_core_side.u_tracker.g_entry[21].home_q[5]$_DFF_P_
  shift  hold   FF      clk_core           7.9  u_core_side.u_tracker.g_entry[24].tgt_id_q[5]$_DFF_P_ -> u_core_side.u_tracker.g_entry[23].tgt_id_q[5]$_DFF_P_
  shift  hold   FF      clk_pcie           7.4  u_pcie_side.u_rx.skid_beat[334]$_DFF_P_ -> u_pcie_side.u_rx.skid_beat[156]$_DFF_P_
  shift  hold   FF      clk_pcie           8.6  u_pcie_side.u_cpl_scan.u_desc_fifo.g_row[30].value_q[27]$_DFF_P_ -> u_pcie_side.u_cpl_scan.u_desc_fifo.g_row[29].value_q[27]$_DFF_P_
  shift  hold   FF      clk_pcie           8.8  u_pcie_side.u_cpl_out.u_prefetch.g_entry[2].value_q[481]$_DFF_P_ -> u_pcie_side.u_cpl_out.u_prefetch.g_entry[2].value_q[293]$_DFF_P_

R30, both ECOs::

  Mode   Check  Corner  Group       Slack (ps)  Start point -> end point
  func   setup  SS      clk_core          51.4  u_core_side.u_tracker.g_entry[25].relaxed_q$_DFF_P_ -> u_core_side.u_tracker.late_pcrd_type[3]$_DFFE_PP_
  func   setup  SS      clk_core          56.0  u_core_side.u_tracker.g_entry[25].relaxed_q$_DFF_P_ -> u_core_side.u_tracker.late_pcrd_type[0]$_DFFE_PP_
  func   setup  SS      clk_core          57.4  u_core_side.u_tracker.g_entry[21].relaxed_q$_DFF_P_ -> u_core_side.u_tracker.late_pcrd_type[2]$_DFFE_PP_
  func   setup  SS      clk_pcie          56.9  u_pcie_side.u_decode.info_q[138]$_DFF_P_ -> u_pcie_side.u_split.page_q[25]$_DFFE_PP_
  func   setup  SS      clk_pcie          57.2  u_pcie_side.u_decode.info_q[138]$_DFF_P_ -> u_pcie_side.u_split.page_q[44]$_DFFE_PP_
  func   setup  SS      clk_pcie          61.1  u_pcie_side.u_split.cslot_avail_q[3]$_DFF_P_ -> u_pcie_side.u_split.mem_attr_q[2]$_DFFE_PP_
  func   setup  SS      path delay       395.5  u_fill_ptr.err_flag[92]$_DFFE_PP_ -> u_pcie_side.u_cpl_scan.abort_la_q[5]$_DFFE_PP_
  func   setup  SS      path delay       396.1  u_fill_ptr.err_flag[92]$_DFFE_PP_ -> u_pcie_side.u_cpl_scan.abort_bc_q[11]$_DFFE_PP_
  func   setup  SS      path delay       399.6  u_fill_ptr.err_flag[92]$_DFFE_PP_ -> u_pcie_side.u_cpl_scan.abort_bc_q[8]$_DFFE_PP_
  func   hold   FF      clk_core           7.3  u_core_side.u_tracker.g_entry[18].cslot_q[0]$_DFF_P_ -> u_core_side.u_tracker.g_entry[17].cslot_q[0]$_DFF_P_
  func   hold   FF      clk_core           7.7  u_core_side.u_tracker.g_entry[22].home_q[0]$_DFF_P_ -> u_core_side.u_tracker.g_entry[21].home_q[5]$_DFF_P_
  func   hold   FF      clk_core           7.9  u_core_side.u_tracker.g_entry[24].tgt_id_q[5]$_DFF_P_ -> u_core_side.u_tracker.g_entry[23].tgt_id_q[5]$_DFF_P_
  func   hold   FF      clk_pcie           7.4  u_pcie_side.u_rx.skid_beat[334]$_DFF_P_ -> u_pcie_side.u_rx.skid_beat[156]$_DFF_P_
  func   hold   FF      clk_pcie           8.6  u_pcie_side.u_cpl_scan.u_desc_fifo.g_row[30].value_q[27]$_DFF_P_ -> u_pcie_side.u_cpl_scan.u_desc_fifo.g_row[29].value_q[27]$_DFF_P_
  func   hold   FF      clk_pcie           8.8  u_pcie_side.u_cpl_out.u_prefetch.g_entry[2].value_q[481]$_DFF_P_ -> u_pcie_side.u_cpl_out.u_prefetch.g_entry[2].value_q[293]$_DFF_P_
  shift  setup  SS      clk_core        7657.0  chi_rxdat_flit[452] -> u_core_side.u_rx.dat_flit[452]$_DFF_P_
  shift  setup  SS      clk_core        7660.2  chi_rxdat_flit[257] -> u_core_side.u_rx.dat_flit[257]$_DFF_P_
  shift  setup  SS      clk_core        7676.0  chi_rxdat_flit[497] -> u_core_side.u_rx.dat_flit[497]$_DFF_P_
  shift  setup  SS      clk_pcie        7653.3  pcie_cpl_ready -> u_pcie_side.u_cpl_out.u_out_cg.u_icg
  shift  setup  SS      clk_pcie        7666.7  pcie_cpl_ready -> u_pcie_side.u_cpl_out.cpl_eop$_DFFE_PP_
  shift  setup  SS      clk_pcie        7669.0  pcie_cpl_ready -> u_pcie_side.u_cpl_out.u_prefetch.rd_ptr[0]$_DFFE_PP_
  shift  setup  SS      path delay       197.4  rst_core_n -> u_core_side.u_tracker.older_nocomp_q[26]$_DFF_P_
  shift  setup  SS      path delay       213.0  rst_core_n -> u_core_side.u_tracker.older_retry_q[19]$_DFF_P_
  shift  setup  SS      path delay       218.7  rst_core_n -> u_core_side.u_tracker.g_age_row[17].g_age_bit[33].g_stored.older_q$_DFFE_PP_
  shift  hold   FF      clk_core           7.3  u_core_side.u_tracker.g_entry[18].cslot_q[0]$_DFF_P_ -> u_core_side.u_tracker.g_entry[17].cslot_q[0]$_DFF_P_
  shift  hold   FF      clk_core           7.7  u_core_side.u_tracker.g_entry[22].home_q[0]$_DFF_P_ -> u_core_side.u_tracker.g_entry[21].home_q[5]$_DFF_P_
  shift  hold   FF      clk_core           7.9  u_core_side.u_tracker.g_entry[24].tgt_id_q[5]$_DFF_P_ -> u_core_side.u_tracker.g_entry[23].tgt_id_q[5]$_DFF_P_
  shift  hold   FF      clk_pcie           7.4  u_pcie_side.u_rx.skid_beat[334]$_DFF_P_ -> u_pcie_side.u_rx.skid_beat[156]$_DFF_P_
  shift  hold   FF      clk_pcie           8.6  u_pcie_side.u_cpl_scan.u_desc_fifo.g_row[30].value_q[27]$_DFF_P_ -> u_pcie_side.u_cpl_scan.u_desc_fifo.g_row[29].value_q[27]$_DFF_P_
  shift  hold   FF      clk_pcie           8.8  u_pcie_side.u_cpl_out.u_prefetch.g_entry[2].value_q[481]$_DFF_P_ -> u_pcie_side.u_cpl_out.u_prefetch.g_entry[2].value_q[293]$_DFF_P_

The base's worst setup path is now on clk_pcie, from the decoder's
``info_q`` into the split's page registers (+60.3 ps); the tracker's grant
lookup, release 2.0's worst, is at +92.6 ps. The ECO revisions' worst path
still ends in the late pick from an entry's ``relaxed_q`` (+51.4 ps, +33.1
ps in release 2.0). Hold binds on short register-to-register paths, where
the flow's 8 ps margin sets the slack.

What was not checked
--------------------

- The bench cannot tell a gated read port from an ungated one. The
  assertions at the four consumers of read data fire on a stale read (the
  fault case ``fault_payload_read_dropped`` fails the workload run on
  ``a_payload_fresh``), and every bench run passes with them, but no cover
  counts were collected, so the record does not show how often each
  consumer's rule was exercised, nor a read in the first cycle after a
  reset.
- The power figure rests on the register files' typical-only views; no
  corner or characterized macro view was available.
- The macro clock pins' arrival is compared with release 2.0 pin by pin at
  the final layout only; the third tree's prediction at the tree stage was
  off by up to 20 ps against its routed result, and no fourth tree was
  built.
