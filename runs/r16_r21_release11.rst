==========================================================
R16 to R21 The outline of the released netlist, release 1.1
==========================================================

Release 1.0 (runs R13 to R15) was signed off in the outline of RTL freeze,
which the released netlist filled to 51.14% at the floorplan, above the 50%
that the floorplan check allows. The outline is now derived again from the
released netlist by the specification's rule (specification, section 10.1):
805 rows of 2,512 sites, a 135.648 x 217.350 um core and a 137.808 x
219.510 um die of 30,250.2 um2, which the netlist fills to 48.01%. The RTL,
the bench and the ECO patches are unchanged.

Layouts on the way
------------------

Each attempt below was judged at the flow's own timing and the project's
own checks before any sign-off run.

1. Commit 456fa71, the new outline alone. The macro, pin and grid stages
   found their objects by query and followed the outline: the three buffer
   columns stood on the register files' track offsets (x = 55.29, 63.68 and
   88.12 um, and the payload stack at 116.68 um), the shared channel between
   the columns kept 16.1 um, the PCIe pins spread along the west edge and
   the CHI pins along the east edge, and the grid gave 25 M9 straps (one VSS
   strap more than on the old width). Global route had no edge short of
   tracks and +75.2 ps of setup at the slow corner; the router finished with
   0 violations, and the base met timing. The ECO 1 stage, unchanged, then
   missed setup by 52.2 ps: the entries' ``relaxed_q`` flops, read only by
   scan in the base, sat 47 to 102 um from their entries' logic, and the
   held RO_ENABLE copy took a clock leaf beside the other settings bits,
   80 um from the tracker.
2. Commit 6dfeee1. The ECO 1 stage gives each ``relaxed_q`` a buffer beside
   its flop, puts each entry's product gate beside ``write_q`` on its faster
   pin, gives the held copy the clock leaf of the register nearest the
   tracker's ordering flags with the same clock path (found by query, not by
   name), builds it at SDFHx4, spreads the setting over eight leaf buffers
   and makes the entries' gates SLVT. These were tried one after another,
   each judged at the flow's final timing of ECO 1: -29.7 ps (buffers,
   leaf, eight leaf buffers), -20.1 (SDFHx4), -3.7 (SLVT gates), +0.4 (gate
   beside ``write_q``), -6.2 (``write_q`` on the product gate's other pin,
   undone) and +0.7 ps (the setting on the ordering gates' other pin). A
   scripted step then moves the cells of the data paths still under 20 ps
   at the placement estimate to the fastest Vt of their footprint: 23
   cells, +37.1 ps.
3. The own checks on that layout failed on two faults that the old layout
   had not shown. In the base, setup repair in the tree stage removed
   scan_en buffers and handed their loads to the parent, so 17 leaves
   carried 33 to 44 shift enables against the floorplan check's 32 (the
   base's check reads the placed layout, so only the ECO layouts showed
   it). In ECO 1 one reader of an ordering flag was a repair buffer that
   also drove the next flop's scan input, so chain 11 ran through the new
   gate and broke after 300 flops. Commit 638996b held the tree's nets and
   gave such scan links a cell of their own from the flop.
4. A sign-off run of the checks that give the recorded figures on that
   layout (not counted) failed the slew check on 22 inputs of level-1
   scan_en buffers (0.47 ns at SS against 0.32): with the nets held, the
   route stage could no longer buffer them. The own check of ECO 1's scan
   shift also failed: with every leaf full, the ECO stage had taken a
   repair net between two inverters for the new flops' shift enable, and
   chain 0 shifted X. Commit 3b70411 holds the tree's buffers instead of
   its nets, and offers the new scan flops only nets that carry scan_en
   itself. That is the layout of every run below.

Runs R16 to R18, the record
---------------------------

``--release`` compares a run's figures with ``runs/signoff.csv``, and
sign-off refuses ``--record`` and ``--release`` in one run, so the record
came first. R16 (base), R17 (ECO 1) and R18 (both ECOs) ran on commit
3b70411 with ``--record`` and ``--only`` the checks that give the recorded
figures: timing, placement, routing, power, ir, frozen and goals. Every one
of them passed but goals, whose bench figures such a run does not measure.
The three ran side by side, each on 4 cores in a clone of its own, and
their rows were joined into ``runs/signoff.csv`` (commit 1dff63f)::

  R16: figures: die_area_um2=30250 core_area_um2=29483 cell_area_um2=12707 wire_length_um=5.6661e+05 power_mw=172.67 period_ns=1 setup_slack_ns=0.10486 hold_slack_ns=0.006115 timed_endpoints=85088 exceptions=16 excepted_endpoints=7496 max_delays_ns=1
  R17: figures: die_area_um2=30250 core_area_um2=29483 cell_area_um2=12731 wire_length_um=5.7149e+05 power_mw=172.69 period_ns=1 setup_slack_ns=0.05488 hold_slack_ns=0.00571 timed_endpoints=85114 exceptions=16 excepted_endpoints=7504 max_delays_ns=1 eco_cells=211
  R18: figures: die_area_um2=30250 core_area_um2=29483 cell_area_um2=12737 wire_length_um=5.7235e+05 power_mw=172.69 period_ns=1 setup_slack_ns=0.05488 hold_slack_ns=0.00571 timed_endpoints=85126 exceptions=16 excepted_endpoints=7504 max_delays_ns=1 eco_cells=260

The project's own checks passed on the three layouts of commit 3b70411:
floorplan (utilization 48.01%, outline, scan-enable fanout at most 32 on
each layout), reset paths, four-state reset, scan shift of all 16 chains,
clocks, the final netlists' equivalence with their RTL, the link handshake
and both hand-off views.

Runs R19 to R21, the release run
--------------------------------

The release run is ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a
fresh clone of commit 1dff63f beside the project's folder, with ``build/``
an empty folder, so the lock was compared in each sign-off. It synthesized
and laid out the base, applied both ECO stages, wrote the hand-off views of
the base and of the revision with both ECOs, signed off the three revisions
one after another, each whole with ``--release``, and then ran the
project's own checks on each layout. The final DEFs of the base, ECO 1 and
both ECOs were byte for byte those of R16 to R18 (MD5 ``d0b1d084...``,
``fd9c540d...``, ``08d22c38...``)::

  R19:  PASS  record       28 of 28 items passed, 0 s
  R19:  SIGNOFF PASS orcasta_iob: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  R20:  PASS  record       31 of 31 items passed, 0 s
  R20:  SIGNOFF PASS orcasta_iob_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
  R21:  PASS  record       31 of 31 items passed, 0 s
  R21:  SIGNOFF PASS orcasta_iob_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The whole target took 2 h 27 min on 8 threads (from 02:24 to 04:51), and
the largest single process peaked at 12.9 GB. The own checks then passed on all three layouts, each
with its verdict line in the run's log:

- floorplan check: all passed on each layout (utilization 48.01% of
  29,483 um2, outline, aspect, macros, channels, pins, layers, scan chains
  and balance, scan-enable fanout 32 against 32);
- reset paths: each reset port reaches only its synchronizer's 4 endpoints;
- four-state reset: no control output unknown after reset;
- scan shift: 16 chains of 19,543, 19,549 and 19,552 scan flops shift at
  their traced lengths;
- clocks: skew at most 67.5 ps against 100 ps, insertion at most 234.2 ps;
- equivalence of each final netlist with its RTL (``scan_en`` low):
  equivalent, for the base and both ECO revisions;
- link handshake, seeds 1 to 3;
- hand-off views of the base and of both ECOs: every item passed, with the
  abstract's size 137.808 x 219.510 um against the routed die.

The mutants drawn were those of R13, with the same survivors: the data
picker's rotation select, the write buffer's lane enable (in both groups)
and the inverted clock on descriptor row 18's clock gate. Coverage was
99.5% of lines and 99.2% of branches in each revision.

======================================  ==============  ==============  ==============
Figure                                  R19 base        R20 ECO 1       R21 both ECOs
======================================  ==============  ==============  ==============
Setup slack, func, SS                   +104.9 ps       +54.9 ps        +54.9 ps
Setup slack, shift, SS                  +260.2 ps       +248.5 ps       +248.5 ps
Hold slack, FF                          +6.1 ps         +5.7 ps         +5.7 ps
Static IR drop, worst rail              1.58%           1.58%           1.58%
Power, workload                         172.7 mW        172.7 mW        172.7 mW
DRC markers beyond the stock ones       0 (53,699       0 (53,833       0 (53,851
                                        stock)          stock)          stock)
Synthesized cells                       58,769          58,320          58,480
Routed cells, utilization               80,650, 59.2%   80,861, 59.3%   80,910, 59.3%
ECO cells added, resized, moved         n/a             211, 0, 0       260, 0, 0
Die area                                30,250.2 um2    30,250.2 um2    30,250.2 um2
======================================  ==============  ==============  ==============

R13 had 50,961 stock markers.

Release 1.0 beside the new base
-------------------------------

R13 is the base of release 1.0 (its sign-off report), and R16 the new base,
whose layout the release run rebuilt. The flow's figures are from the
stages' logs of each layout.

==========================================  ===================  ===================
Figure                                      R13 (release 1.0)    R16 (new outline)
==========================================  ===================  ===================
Die, core                                   28,423.9, 27,680.4   30,250.2, 29,483.1
                                            um2                  um2
Utilization at the floorplan                51.14%               48.01%
Cells after placement, area                 65,129, 59%          65,249, 55%
Cells after routing (no fill, taps), area   80,752, 63.2%        80,650, 59.2%
Global route, edges over capacity           1 (by 1 track, with  0
                                            free tracks)
Global route, wire length                   726,437 um           722,551 um
Router violations                           0                    0
Routed wire length, vias                    567,210 um, 786,622  566,606 um, 779,944
Setup, func, SS                             +53.3 ps             +104.9 ps
Setup, shift, SS                            +114.3 ps            +260.2 ps
Hold, func and shift, FF                    +6.3 ps              +6.1 ps
Clock latency, skew                         201 ps, 35.6 ps      198 ps, 28.6 ps
Power, workload                             172.4 mW             172.7 mW
Static drop, VDD                            1.63% (11.4 mV)      1.54% (10.8 mV)
Static drop, VSS                            1.60% (11.2 mV)      1.58% (11.1 mV)
DRC markers beyond the stock ones           0                    0
==========================================  ===================  ===================

By mode and clock, in ps (setup at SS, hold at FF):

=====  =====  ===========  ===========  ===========
Mode   Check  Group        R13          R16
=====  =====  ===========  ===========  ===========
func   setup  clk_core     +53.3        +125.9
func   setup  clk_pcie     +57.5        +104.9
func   setup  path delay   +367.6       +410.2
func   hold   clk_core     +6.3         +6.8
func   hold   clk_pcie     +6.9         +6.1
shift  setup  clk_core     +7,657.9     +7,699.8
shift  setup  clk_pcie     +7,665.7     +7,670.4
shift  setup  path delay   +114.3       +260.2
shift  hold   clk_core     +6.3         +6.8
shift  hold   clk_pcie     +6.9         +6.1
=====  =====  ===========  ===========  ===========

The three worst paths of each mode, check and clock of R16, in ps
(``scripts/worst_paths.py``)::

  func   setup  clk_core     125.9  u_core_side.u_tracker.live[10] -> u_core_side.u_resp_err_counter.count[15]
  func   setup  clk_core     129.4  u_core_side.u_tracker.drain_q -> u_core_side.u_tracker.late_pcrd_type[0]
  func   setup  clk_core     130.5  u_core_side.u_tracker.live[10] -> u_core_side.u_resp_err_counter.count[14]
  func   setup  clk_pcie     104.9  u_pcie_side.u_cpl_scan.u_desc_fifo.rd_ptr[1] -> u_pcie_side.u_rx.u_skid_cg.u_icg
  func   setup  clk_pcie     116.3  u_pcie_side.u_decode.info_q[139] -> u_pcie_side.u_split.page_q[43]
  func   setup  clk_pcie     118.7  u_pcie_side.u_decode.info_q[139] -> u_pcie_side.u_split.req_line[82]
  func   hold   clk_core       6.8  u_core_side.u_tracker.g_entry[11].cslot_q[0] -> u_core_side.u_tracker.g_entry[5].line_addr_q[6]
  func   hold   clk_core       7.5  u_core_side.u_txdat.flit_data[333] -> u_core_side.u_txdat.flit_data[149]
  func   hold   clk_core       7.6  u_core_side.u_tracker.g_entry[11].cslot_q[4] -> u_core_side.u_tracker.g_entry[5].cslot_q[4]
  func   hold   clk_pcie       6.1  u_pcie_side.u_cpl_out.u_prefetch.g_entry[2].value_q[566] -> u_pcie_side.u_cpl_out.u_prefetch.g_entry[0].value_q[569]
  func   hold   clk_pcie       6.2  u_pcie_side.u_cpl_out.u_prefetch.g_entry[2].value_q[147] -> u_pcie_side.u_cpl_out.cpl_data[347]
  func   hold   clk_pcie       6.2  u_pcie_side.u_cpl_scan.abort_la_q[0] -> u_pcie_side.u_cpl_scan.u_desc_fifo.head[17]
  shift  setup  clk_core    7699.8  chi_rxdat_flit[543] -> u_core_side.u_rx.dat_flit[543]
  shift  setup  clk_core    7711.3  chi_rxdat_flit[333] -> u_core_side.u_rx.dat_flit[333]
  shift  setup  clk_core    7720.2  chi_rxdat_flit[27] -> u_core_side.u_rx.dat_flit[27]
  shift  setup  clk_pcie    7670.4  pcie_cpl_ready -> u_pcie_side.u_cpl_out.u_out_cg.u_icg
  shift  setup  clk_pcie    7700.7  pcie_cpl_ready -> u_pcie_side.u_cpl_out.u_prefetch.rd_ptr[0]
  shift  setup  clk_pcie    7701.2  pcie_cpl_ready -> u_pcie_side.u_cpl_out.cpl_eop
  shift  setup  path delay   260.2  rst_core_n -> u_core_side.u_tracker.req_out[32]
  shift  setup  path delay   260.6  rst_core_n -> u_core_side.u_tracker.req_out[33]
  shift  setup  path delay   275.2  rst_core_n -> u_core_side.u_tracker.u_late_pick.g_rotate.above_q[23]
  shift  hold   both             as in func

Those of R13, from its sign-off report::

  func   setup  clk_core      53.3  u_core_side.u_rx.dat_flit[30] -> u_core_side.u_stray_counter.count[15]
  func   setup  clk_core      68.7  u_core_side.u_rx.dat_flit[30] -> u_core_side.u_stray_counter.count[13]
  func   setup  clk_core      71.1  u_core_side.u_rx.dat_flit[30] -> u_core_side.u_stray_counter.count[14]
  func   setup  clk_pcie      57.5  u_pcie_side.u_decode.info_q[136] -> u_pcie_side.u_split.req_line[73]
  func   setup  clk_pcie      77.9  u_pcie_reset_sync.distributed -> u_pcie_side.u_regs.unmapped_count[8]
  func   setup  clk_pcie      79.1  u_pcie_reset_sync.distributed -> u_pcie_side.u_regs.unmapped_count[10]
  func   hold   clk_core       6.3  u_core_side.u_txdat.s2_dbid[1] -> u_core_side.u_txdat.flit_header[26]
  func   hold   clk_core       7.1  u_core_side.u_tracker.g_entry[22].cslot_q[0] -> u_core_side.u_tracker.g_entry[10].cslot_q[5]
  func   hold   clk_core       7.4  u_core_side.u_rx.dat_flit[516] -> u_core_side.u_tracker.g_entry[4].line_addr_q[39]
  func   hold   clk_pcie       6.9  u_pcie_side.u_rx.in_beat[475] -> u_pcie_side.u_rx.skid_beat[244]
  func   hold   clk_pcie       7.5  u_pcie_side.u_split.carry_q[178] -> u_pcie_side.u_split.carry_q[182]
  func   hold   clk_pcie       7.6  u_pcie_side.u_rx.in_beat[460] -> u_pcie_side.u_rx.skid_beat[140]
  shift  setup  clk_core    7657.9  chi_rxdat_flit[443] -> u_core_side.u_rx.dat_flit[443]
  shift  setup  clk_core    7664.9  chi_rxdat_flit[495] -> u_core_side.u_rx.dat_flit[495]
  shift  setup  clk_core    7667.5  chi_rxdat_flit[457] -> u_core_side.u_rx.dat_flit[457]
  shift  setup  clk_pcie    7665.7  u_req_fifo.storage[1][57] -> scan_out[12]
  shift  setup  clk_pcie    7670.6  pcie_cpl_ready -> u_pcie_side.u_cpl_out.u_out_cg.u_icg
  shift  setup  clk_pcie    7689.5  pcie_cpl_ready -> u_pcie_side.u_cpl_out.u_prefetch.rd_ptr[1]
  shift  setup  path delay   114.3  rst_pcie_n -> u_pcie_side.u_regs.unmapped_count[8]
  shift  setup  path delay   115.5  rst_pcie_n -> u_pcie_side.u_regs.unmapped_count[10]
  shift  setup  path delay   146.1  rst_pcie_n -> u_pcie_side.u_regs.unmapped_count[5]
  shift  hold   both             as in func

The wider core gives the placer 6.5% more room, and the worst setup paths
of release 1.0 (the stray counter's carry chain in clk_core, the split
engine's line request in clk_pcie) gained 50 ps and more. The new worst
clk_pcie path ends on the receive skid register's clock-gate enable. Hold
binds, as before, on short register-to-register paths on one leaf, where
the flow's hold margin sets the slack; it is 0.2 ps less than in R13.

ECO revisions
-------------

ECO 1 adds 211 cells and resizes and moves none; ECO 2 adds 49 more (260
over both, goal 400). The Vt step of commit 6dfeee1 found no path under its
20 ps on the base of commit 3b70411 (+33.9 ps at the placement estimate),
so it changed no cell. The worst
setup path of both ECO revisions starts at an entry's ``write_q`` and ends
in the late picker's ``late_pcrd_type``, through the entry's product and
ordering gates (+54.9 ps); hold binds on two ``older_retry_q`` flags into
the age matrix (+5.7 ps). The six new scan flops take their shift enable from
nets of the scan_en tree 5.8 to 35.4 um away. The clk_pcie setup of the revision
with both ECOs is +94.7 ps, on the same clock-gate enable as the base.
