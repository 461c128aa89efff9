===========================================
R09 Sign-off of the base after the closure
===========================================

The base revision was changed in four places after run R08, each for a
fault or a miss that no sign-off check asked for: the early PCrdGrant store
lost a fifth early grant and deadlocked the port (DR-30), one-line reads ran
at 348 lines per 1,000 cycles because of 16 completion descriptors (DR-22),
the held grant types read as a memory with 35 write clocks, and a hold
buffer broke the slew limit. The layout of commit 8e4c7da was signed off
with ``--record``, which wrote ``runs/signoff.csv``. The flow from synthesis
to the hand-off views took under 3 minutes on 8 threads, and the sign-off 47
minutes with a peak of 10.7 GB in one process, while two ECO layouts were
built beside it::

  PASS  slack        42 of 42 items passed, 412 s
  PASS  faults       5 of 5 items passed, 151 s
  PASS  sdc          23 of 23 items passed, 2463 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS orcasta_iob: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Two runs failed on the way. The first whole run, on the layout of commit 94f572a, was stopped after
its RTL comparison failed at the grant store, whose 35 rows of PCrdType were an
unpacked array written on 35 gated clocks, which the comparison's reader
keeps as a memory it cannot map (``$mem_v2``). The rows became a packed
array, with the same netlist. The second, on commit f54fe5d, failed only on
slew::

  FAIL  electrical   11 of 13 items passed, 578 s
        fail slew/func/SS: 1 pins over; worst hold24021/Y 0.435 ns (at most 0.32)

Hold repair on global routes had put a weak hold buffer on the write address
of several register files. The route stage now repairs slew again after hold,
and hold once more after that (commit 8e4c7da).

The main figures are listed below beside those of R08.

======================================  ======================  ======================
Figure                                  R08 (commit 58a8e98)    R09 (commit 8e4c7da)
======================================  ======================  ======================
Setup slack, func, SS / TT / FF         +40.8 / +270.5 /        +53.3 / +262.1 /
                                        +320.7 ps               +318.7 ps
Setup slack, shift, SS                  +221.8 ps               +114.3 ps
Hold slack, FF / SS                     +6.6 / +23.2 ps         +6.3 / +22.4 ps
Clock latency, skew, clock slew         199 ps, 41 ps, 35 ps    201 ps, 36 ps, 33 ps
Port skew                               16.3 ps                 19.8 ps
Static IR drop                          1.53% (10.7 mV)         1.63% (11.4 mV)
Power, workload                         171 mW                  172 mW
DRC markers beyond the stock ones       0                       0
Synthesized cells (sign-off's count)    55,955                  58,769
Placed cells, utilization               75,092, 60.5%           80,752, 63.2%
Floorplan utilization, frozen core      49.57%                  51.14%
Back-to-back 64-byte reads, L = 31      348 lines per 1,000     1,000 lines per 1,000
Coverage, lines and branches            99.4%, 99.2%            99.5%, 99.2%
Mutants, all and control                27 of 30, 18 of 20      27 of 30, 19 of 20
Faults of the review put back           not run                 5 of 5 caught, 151 s
======================================  ======================  ======================

The worst paths of each mode and clock group, from the run's timing reports
(``python3 scripts/worst_paths.py build/signoff/orcasta_iob``), are listed
below, in ps. Setup in ``func`` is bound on ``clk_core`` by the stray
counter's 16-bit adder behind the RXDAT input register, and on ``clk_pcie``
by the decoder's window match into the split engine's line request and by
the reset distribution into the error counters. The path-delay group holds
the clock crossings under their 1 ns maximum delay. Shift setup has 7.6 ns to
spare on both clocks and is bound in its path-delay group by the reset ports.
Hold is bound in both modes by short register-to-register paths at the fast
corner, the TXDAT header's DBID and the input skid buffer among them.

=====  =====  =========  ==========  =======================================================================
Mode   Check  Group      Slack       Start point, end point
=====  =====  =========  ==========  =======================================================================
func   setup  clk_core   +53.3       ``u_core_side.u_rx.dat_flit[30]``, ``u_core_side.u_stray_counter.count[15]``
func   setup  clk_core   +68.7       ``u_core_side.u_rx.dat_flit[30]``, ``u_core_side.u_stray_counter.count[13]``
func   setup  clk_core   +71.1       ``u_core_side.u_rx.dat_flit[30]``, ``u_core_side.u_stray_counter.count[14]``
func   setup  clk_pcie   +57.5       ``u_pcie_side.u_decode.info_q[136]``, ``u_pcie_side.u_split.req_line[73]``
func   setup  clk_pcie   +77.9       ``u_pcie_reset_sync.distributed``, ``u_pcie_side.u_regs.unmapped_count[8]``
func   setup  clk_pcie   +79.1       ``u_pcie_reset_sync.distributed``, ``u_pcie_side.u_regs.unmapped_count[10]``
func   setup  path       +367.6      ``u_fill_ptr.err_flag[92]``, ``u_pcie_side.u_cpl_build.u_record_fifo.wr_wrap``
func   setup  path       +374.1      ``u_fill_ptr.err_flag[64]``, ``u_pcie_side.u_cpl_scan.abort_la_q[2]``
func   setup  path       +374.3      ``u_fill_ptr.err_flag[64]``, ``u_pcie_side.u_cpl_scan.abort_la_q[4]``
func   hold   clk_core   +6.3        ``u_core_side.u_txdat.s2_dbid[1]``, ``u_core_side.u_txdat.flit_header[26]``
func   hold   clk_core   +7.1        ``u_core_side.u_tracker.g_entry[22].cslot_q[0]``, ``g_entry[10].cslot_q[5]``
func   hold   clk_core   +7.4        ``u_core_side.u_rx.dat_flit[516]``, ``u_core_side.u_tracker.g_entry[4].line_addr_q[39]``
func   hold   clk_pcie   +6.9        ``u_pcie_side.u_rx.in_beat[475]``, ``u_pcie_side.u_rx.skid_beat[244]``
func   hold   clk_pcie   +7.5        ``u_pcie_side.u_split.carry_q[178]``, ``u_pcie_side.u_split.carry_q[182]``
func   hold   clk_pcie   +7.6        ``u_pcie_side.u_rx.in_beat[460]``, ``u_pcie_side.u_rx.skid_beat[140]``
shift  setup  clk_core   +7,657.9    ``chi_rxdat_flit[443]``, ``u_core_side.u_rx.dat_flit[443]``
shift  setup  clk_core   +7,664.9    ``chi_rxdat_flit[495]``, ``u_core_side.u_rx.dat_flit[495]``
shift  setup  clk_core   +7,667.5    ``chi_rxdat_flit[457]``, ``u_core_side.u_rx.dat_flit[457]``
shift  setup  clk_pcie   +7,665.7    ``u_req_fifo.storage[1][57]``, ``scan_out[12]``
shift  setup  clk_pcie   +7,670.6    ``pcie_cpl_ready``, ``u_pcie_side.u_cpl_out.u_out_cg.u_icg``
shift  setup  clk_pcie   +7,689.5    ``pcie_cpl_ready``, ``u_pcie_side.u_cpl_out.u_prefetch.rd_ptr[1]``
shift  setup  path       +114.3      ``rst_pcie_n``, ``u_pcie_side.u_regs.unmapped_count[8]``
shift  setup  path       +115.5      ``rst_pcie_n``, ``u_pcie_side.u_regs.unmapped_count[10]``
shift  setup  path       +146.1      ``rst_pcie_n``, ``u_pcie_side.u_regs.unmapped_count[5]``
shift  hold   clk_core   +6.3        as in ``func``
shift  hold   clk_pcie   +6.9        as in ``func``
=====  =====  =========  ==========  =======================================================================

The faults check planted the five review faults of ``signoff/orcasta_iob.toml``
(DR-15, DR-16, DR-17, DR-19 and DR-30) in copies of the project and its build,
and the bench caught each. It added 151 s to the run, against 90 s for the
first three on the layout of R08.

Four survivors were reported, three of the 30 in the whole draw and one of
the 20 in control, all without a difference at the ports. The data picker's
rotation select changes no grant, because its rotation register only ever
holds the bits below the last grant, so both rotating pickers grant the
lowest-numbered request. The write buffer's lane enable forced on for a lane
with no byte enabled (drawn in both groups) writes the macro with an
all-clear mask, which leaves its contents unchanged. An inverted clock on the
clock gate of descriptor row 18 writes the row half a cycle early. A row is
written only while the write pointer holds it, and read into the head only
while the read pointer holds it and the rows are not empty. Both at once
would mean a full FIFO, into which nothing is pushed, so the early write is
never read. That argument is from the
RTL and was not proved by a tool. A mutant run of the same RTL before the
sign-off also drew bit 1 of the free pointer's reset history stuck at 0,
which was proved equal to the design in a module-level comparison from a
zero start under every reset and free sequence. (This paragraph first said
that the clock-gate mutant was not drawn in this run. The run's log shows it
was, as survivor 14.)

The project's own checks passed on this layout, except the floorplan check,
which fails on utilization alone (51.14% of the frozen core against its 50%)
and stands in ``signoff/pending``: the reset paths, the link handshake
(seeds 1 to 3), the four-state reset check, the scan shift of all 16 chains
(1,314 shift cycles), the clocks (70.8 ps of skew on ``clk_pcie`` and 73.2 ps
on ``clk_core`` with the register files, limit 100 ps), the hand-off views in
``build/handoff/base``, and the equivalence of the final netlist with
``scan_en`` low. Hold at the fast
corner has 6.3 ps, and the drop and the register files' timing rest on their
typical-only views, so those margins are estimates.
