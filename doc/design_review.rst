===============================
Orcasta-IOB Design Review
===============================

The plan was reviewed before design work against the requirements alone. Each
finding below was shown with a failing case, and the plan was changed where a
fix is given. The last two columns name the bench run, protocol model or
layout result that covers the finding, and what it gave. Bench runs are
selected with ``+test=NAME``, and the protocol models run with ``make model``.

1. Findings
===========

The findings and their coverage are listed below. Every bench run named here
passes with the RTL of commit da4a074. The protocol model results are those of
the document Orcasta-IOB protocol models, section 3, and the layout results
are those of the first placement (commit bb9dde7). A check that has not been
run is marked as such.

.. list-table::
   :header-rows: 1
   :widths: 6 9 24 24 22 15

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Result
   * - DR-01
     - Critical
     - ``rst_core_n`` is pulsed with a read and a write outstanding while the
       home keeps them. The reused entries then take the old CompData into a
       new read's completion and send a new write's data to the old address.
       L-credits left from before the reset let the mesh hold 30.
     - ``rst_core_n`` is the mesh port's reset, and the CHI link partner must
       be reset with it. The link restarts through the activation handshake
       with L-credits from zero. A response that names no entry expecting it
       is dropped and counted. An epoch tag in the TxnID was not taken, since
       no home transaction outlives the reset.
     - ``core_reset``, with the fabric model reset with the port, reads and
       writes waiting at the release, and injected stray responses. Message
       model with a core reset (``messages_resets``).
     - Pass, bench and model.
   * - DR-02
     - Critical
     - ``rst_pcie_n`` is pulsed while four issued writes wait 1,000 cycles for
       a credit. Both pointer sets reset, a new 4 KB write fills slots 0 to 63,
       and the old entries later send the new data to the old addresses.
     - In a PCIe-only reset the core side keeps its state, drains every issued
       transaction and reports that it has drained. Only then are both sides'
       crossing pointers reset and ``pcie_rx_ready`` released.
     - ``pcie_reset``, with the home delaying DBIDResp and PCrdGrant by 1,000
       cycles and a 4 KB write and read waiting at the release, memory image
       checked. Message model with a PCIe reset. Unit simulation of the link
       control with 31,000 random resets. Assertion in the write buffer
       wrapper against writing a slot that a live entry owns.
     - Pass, bench and model. The unit simulation finds no deadlock and no
       pointer reuse. The assertion is not yet written.
   * - DR-03
     - Critical
     - CompData for lines 1 to 3 arrives before line 0, so the fill pointer
       jumps from 0 to 4 and two Gray bits change at once. A sample between
       them reads 7, and stale slots leave as good data. The free pointer of
       the write slots has the same fault.
     - A published Gray pointer steps by at most one per source cycle toward
       the internal pointer.
     - ``reverse``, with CompData in reverse order for 4-line and 64-line
       reads and ``clk_pcie`` at 0.997 ns to sweep every phase. Assertions in
       the fill and free pointer publishers that the published Gray code
       changes at most one bit per cycle.
     - ``reverse`` passes. No result of the assertions is recorded yet.
   * - DR-04
     - Critical
     - The oldest posted write is retried while younger writes of this slice,
       or of another, hold every home buffer with their data held for its
       Comp. The retry never gets a buffer, and the system deadlocks.
     - Posted writes go out as Ptl opcodes. When a posted write is retried,
       every younger write holding a DBID sends WriteDataCancel and issues
       again after the older write's DBIDResp. A PCrdGrant goes to the oldest
       entry waiting for it.
     - Message model with one home of one buffer, and with two homes and two
       requesters, which must find the deadlock without the rule and not with
       it. ``retry``, with a home of two buffers retrying the first line of an
       8-line burst, watchdog, memory image and order checked.
     - Pass. ``messages`` and ``messages_resets`` pass, and
       ``messages_no_cancel`` and ``messages_one_home_no_cancel`` find the
       deadlock. ``retry`` passes.
   * - DR-05
     - Major
     - CompData for line 2 of a 256-byte read carries RespErr, and the
       completion leaves with status SC. A poisoned write reaches memory as
       good data.
     - A 128-entry error flag array is read behind the fill pointer. RespErr
       ends the read with a Completer Abort carrying the remaining byte count.
       Poisoned writes are dropped and counted, and RespErr on a Comp is
       counted.
     - ``errors``, with DERR and NDERR on the first, a middle and the last
       line of 1-line, 4-line and 64-line reads, one poisoned write and
       RespErr on a Comp, outcomes as the interface specification states.
     - Pass.
   * - DR-06
     - Major
     - A 4 KB write cut one line per cycle into a request FIFO of depth 8
       stalls after eight lines, because a slot returns only after the pointer
       round trip. The rate falls to about 800 lines per 1,000 cycles.
     - Depth 16, with byte enables carried in compact form. The pointer loop
       is derived in the specification.
     - ``phases``, with 4 KB write and read streams and the ``clk_core`` phase
       stepped from 0 to 950 ps, every write figure at least 950; its reads
       at L = TRACKER_ENTRIES are judged under DR-07. ``workload``.
     - Pass. ``workload`` and every phase step give 1,000 write lines per
       1,000 cycles. The reads give at least 889 at every phase step, the
       read bound of DR-07.
   * - DR-07
     - Major
     - Back-to-back reads at a fabric latency of 48 cycles hold each of 48
       entries for 51 or 52 cycles, which gives about 930 lines per 1,000
       cycles.
     - None that meets the requirement. The entry is held from the edge
       that loads the REQ register to the edge that captures the CompData,
       about L + 4 cycles, with allocation reusing a freed entry, so reads
       sustain one line per cycle only up to L = TRACKER_ENTRIES - 4. A
       hold of L + 2 would still miss 950 at L = TRACKER_ENTRIES below 38
       entries. Freeing a read's entry at issue was not taken, since the
       entry count is the measure of outstanding reads. The specification
       (section 9.9) and the interface specification (section 8) state the
       requirement at L = TRACKER_ENTRIES and the miss.
     - ``phases`` and ``workload`` at L = TRACKER_ENTRIES (35), and
       ``workload`` at L = 40 and 60; the project's read rate case at 35 and
       64 entries.
     - Open. 896 lines per 1,000 cycles at L = 35 for 4 KB and 64-byte reads
       (889 in ``phases``), 793 at L = 40 and 543 at L = 60; 941 and 940 at
       L = 64 with 64 entries. 1,000 up to L = TRACKER_ENTRIES - 4. The read
       goals at L = TRACKER_ENTRIES stand in the bench's pending list.
   * - DR-08
     - Major
     - Four 16-byte reads to one line each wait for the previous one, so the
       fourth issues near cycle 167. Eight 16-byte writes to two lines stall
       the posted stream behind them at about 44 cycles a write.
     - Reads never wait for reads. Same-line writes still wait for the older
       write, and merging them was declined, since it adds per-lane slot
       pointers to the one-cycle tracker loop. The same-line write rate is
       stated in the interface specification and measured.
     - ``same_line``, with four 16-byte reads to one line, each REQ within 11
       cycles of its header, and eight 16-byte writes to two lines followed by
       a 4 KB write, memory image and order checked and the rate recorded.
     - Pass. The eight writes on two lines take 73 cycles.
   * - DR-09
     - Major
     - Alternating 4 KB writes and reads need three reads per line of a
       single-port payload store, which limits them to about 670 lines per
       1,000 cycles.
     - One payload macro is read only by TXDAT and the other only by a late
       issue or resend. The completion slot stays in flip-flops.
     - ``workload``, mixed phase of alternating 4 KB writes and reads printed
       beside the bound that ordering rule 4 sets, 128,000 / (131 + Lw) lines
       per 1,000 cycles (Orcasta-IOB Specification, section 9.12), and judged
       by the sign-off's goal at 99% of it; and 16 reads and a 16-line write
       released by one older write's Comp, whose REQ and TXDAT flits must all
       leave within 24 cycles of it.
     - Pass within the read bound: the mixed phase gave 921 against its
       bound of 921 at Lw = 8 with the fabric read latency at or below 31,
       the read bound at 35 entries. At L = TRACKER_ENTRIES (35) it gives
       871, 0.946 of the bound, open under DR-07. The review's 950 holds
       only for Lw of 3 or less, since the first
       read after a 4 KB write waits for that write's Comp. The fault does
       not show in that phase, because the writes' data leave before the
       reads issue. The released reads and write data take 21 and 22 cycles.
       With one payload port serving both readers, in a copy of the RTL
       with either priority, they take 37 or 38 cycles and the run fails.
       The assertion that no payload read waits for another is not written,
       since it needs an RTL change.
   * - DR-10
     - Critical
     - Eight write buffer macros stack to 224 um and eight completion buffer
       macros to 269 um against a 102 um half of a 205 um core, so macros fall
       outside the core and overlap.
     - Three columns, each with up to three write buffer macros in the north
       and three completion buffer macros in the south. Pin edges face
       channels of at least 8 um. The placement script derives the columns and
       stops on overflow.
     - Flow to global placement at the first outline with a clean placement
       check, and the floorplan check (macros inside the core, orientation,
       channel widths).
     - Pass. Three columns of 3, 3 and 2 macros per half, with 3.9 um to
       spare in the southern half. All 12 checks of the floorplan check pass,
       and the narrowest channel before a pin edge is 12.54 um.
   * - DR-11
     - Critical
     - The controller sees ``pcie_cpl_ready`` one cycle late from a flip-flop,
       so a held line is either lost or every line takes two cycles, which
       gives 500 lines per 1,000 cycles.
     - ``pcie_cpl_ready`` drives the completion output register's load enable
       directly, as the one port with logic behind it, within a 650 ps budget
       stated in the specification and the constraints.
     - ``backpressure``, with ``pcie_cpl_ready`` low one cycle in three, every
       line exactly once and in order. ``workload`` with ready high, read
       figure within the tracker's bound. Sign-off setup at SS on those paths.
     - ``backpressure`` passes, and ``workload`` gives 896 at
       L = TRACKER_ENTRIES, the read bound of DR-07. Sign-off's slack
       check passed every setup item of run R04 at SS (worst +53.7 ps), the
       ``pcie_cpl_ready`` paths with the 350 ps input budget included.
   * - DR-12
     - Critical if full duplex is meant
     - Writes and reads at one line per cycle each need two REQ flits per
       cycle, and separate DBIDResp and Comp need two RXRSP flits per write
       line.
     - None within the requirements. One CHI request-node port at 1.0 GHz
       carries one request per cycle. The specification states that one line
       per cycle each way holds for each direction alone, that mixed traffic
       shares one request per cycle, and that full-rate writes assume
       CompDBIDResp.
     - ``workload``, with a write-only figure of at least 950, a read-only
       figure judged under DR-07, and a mixed phase and a phase with separate
       DBIDResp and Comp recorded with their figures.
     - As stated. 1,000 write lines per 1,000 cycles, 896 read lines and 871
       mixed (bound 921) at L = TRACKER_ENTRIES, and 501 with separate
       DBIDResp and Comp.
   * - DR-13
     - Major
     - Above the spine only M6 runs east to west. The first column would carry
       about 890 nets against about 850 usable tracks if the write masks were
       driven across it.
     - The crossing is budgeted on M6, straps over the spine are thinned, and
       each macro's write mask is fanned out from its byte enables inside its
       channel.
     - Global route of the first placement with its congestion report, no
       overflow and M6 use over each column below 75%.
     - Pass. No overflow, and 333 to 519 nets cross each stack on M6, 32% to
       39% of its tracks. The M6 straps are left out over the macros rather
       than thinned.
   * - DR-14
     - Critical
     - Found after the review, while the link handshake was worked through
       case by case. A core reset longer than the PCIe side's abort lets
       ``up`` fall and rise again while the core side is held in reset, so
       the core side never sees the low phase, never raises ``run``, and
       ``pcie_rx_ready`` stays low for good. A PCIe reset that reset the
       crossing pointers at once would also let the draining core side load
       stale FIFO entries.
     - The reset-state export of the plan was replaced by timers (section 6.2
       of the specification): the core side's flag that ``up`` was seen low
       has no reset and clears only after ``run`` has been high 3 cycles, the
       PCIe crossing reset waits 8 quiet cycles and ``up`` 15, and ``run``
       stays low at least 7 cycles.
     - Unit run of the link controllers with the real FIFO and fill pointer,
       31,000 random resets of either or both domains at 1.000 and 0.997 ns;
       bench runs ``core_reset`` and ``pcie_reset``.
     - Pass. No deadlock, no pointer reuse and no fill-pointer jump while
       traffic is enabled; both bench runs pass. The unit run is not part of
       the repository, and this row had no review of its own beyond it.

The ``config`` and ``random`` runs cover no single finding. They check the
register map, the configuration completions and random mixes of every request
type against the interface specification. ``config`` passes, and ``random``
passes with seeds 1 and 2.


2. Second review
================

A second review of the plan, made after the first sign-off, worked the six
cases below through it. Each case was turned into a directed bench run or a
timing check and run on the design as it stood, the signed-off base revision
(commit 0d28eaf), and again on the changed design. Cases that failed were fixed
at their cause. The result column gives both outcomes. Sign-off runs at most
12 bench runs, so each new case is a part of an existing run and can also be
run alone with ``+test=NAME``: ``cancel_comp`` runs within ``retry``,
``np_bypass`` within ``backpressure``, ``pcie_reset_order`` within
``pcie_reset``, ``core_reset_home`` and ``core_reset_replay`` within
``core_reset``, and ``read_mps`` and ``read_lines`` (section 3) within
``workload``.

.. list-table::
   :header-rows: 1
   :widths: 6 9 24 24 22 15

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Result
   * - DR-15
     - Critical
     - Posted writes A, B and C go to different lines. B's home answers
       DBIDResp alone, A is retried, so B cancels its data and is reissued
       with the same TxnID. If the Comp of B's cancelled transaction were
       taken for the new one, C's data would be sent while B's new request
       may still be retried, and a consumer could see flag C before data B.
     - None needed. The specification already keeps a cancelled write from
       issuing again before the Comp of its cancelled transaction, and that
       Comp neither makes it observable nor counts as stray.
     - ``cancel_comp``, with separate DBIDResp and a late Comp for B. A bench
       copy of the tracker that reissues at the cancel was used once to see
       the run fail.
     - Pass before and after. B's second REQ follows its first Comp, and C's
       data follows B's second Comp. The faulty copy fails.
   * - DR-16
     - Critical
     - Reads hold every completion slot while ``pcie_cpl_ready`` is low, and
       the controller holds it low behind a downstream posted write. The next
       read stops at the split engine, ``pcie_rx_ready`` falls, and the posted
       write behind it cannot enter. A bridge below that accepts its
       downstream write only after upstream writes have drained never moves
       again.
     - Non-posted TLPs that cannot start wait in a non-posted queue while
       posted TLPs pass, a read starts only with all its completion slots
       free, and the new output ``pcie_rx_np_ready`` gates the controller's
       non-posted requests (specification, section 1.5).
     - ``np_bypass``, with the controller's completions held until a posted
       write behind a waiting 4 KB read and 12 one-line reads is performed,
       and the sign-off fault ``fault_np_blocks_posted``. Every run checks that no
       non-posted TLP starts while ``pcie_rx_np_ready`` is low.
     - Deadlock before (``pcie_rx_ready`` low 2,864 cycles, the write never
       performed). Pass after, the write performed after 151 cycles.
   * - DR-17
     - Critical
     - W1 and W2 write line X and W3 then writes a flag in line Y. W2 waits
       for W1, W3 holds its DBID, and ``rst_pcie_n`` is asserted. The core
       side dropped the unissued W2 and finished W1 and W3, so the flag was
       seen without W2's data. A write cancelled by an older retry was
       dropped the same way.
     - During a PCIe reset the tracker finishes every write it holds, whether
       issued, held or cancelled, and drops only unissued reads. The writes
       performed are the oldest ones.
     - ``pcie_reset_order``, for a held and for a cancelled write and for 32
       reads that issue one a cycle as the drain starts, and the reference
       model's prefix rule in ``pcie_reset``. The message model checks the
       same rule.
     - Fail before (W3 performed, W2 never). Pass after, with W1, W2 and W3
       written in order. Of the 32 reads, 8 issue before the drain and
       finish, and no CompData is counted as stray.
   * - DR-18
     - Critical
     - A read and a write are open at their home nodes when ``rst_core_n`` is
       asserted. The plan had only the CHI link partner (the crosspoint) reset
       with the port. The home then returns the old CompData for the new read
       that took the same TxnID, and waits for data of the old write.
     - The integration notes now require a mesh reset that clears every home
       node and requester holding the port's transactions, or an idle port
       with its link partner reset (Orcasta-IOB Integration Notes, section
       1.2). An epoch tag in the TxnID would not help the home node that waits
       for data.
     - ``core_reset_home``, whose home model clears on the reset and checks
       that no flit answers a transaction from before it. With
       ``+home_keeps_state`` the run shows the fault and fails, as it must.
     - Pass before and after with the rule. Fails with the home kept, the old
       CompData returned in the new read's completion.
   * - DR-19
     - Critical
     - The request FIFO pointers stand at 9 and the FIFO is empty.
       ``rst_core_n`` clears the read pointer while the PCIe side takes long
       to abort its reads. If the core side restarted before the PCIe side
       had reset its pointers, it would replay nine old requests.
     - None needed. The core crossing reset stays asserted while ``run`` is
       low, and after a core reset ``run`` rises only once ``up`` has fallen
       and risen, that is after the PCIe side has reset its pointers
       (specification, section 6.2). The fill pointer is held the same way.
     - ``core_reset_replay``, with nine reads and ``pcie_cpl_ready`` held low
       through a long abort. A bench copy of the link control with the
       up-seen-low flag forced set was used once to see the run fail.
     - Pass before and after. The faulty copy replays TxnID 0.
   * - DR-20
     - Major
     - ``rst_pcie_n`` falls close to a ``clk_pcie`` edge while a line is
       written. The reset synchronizer's output fell at once and reached the
       data pins of synchronously reset flip-flops without a timing check, so
       the write buffer's address could clear while its write enable still
       captured 1, writing the line into slot 0.
     - Two clocked stages without reset follow each synchronizer, and only
       their output is distributed. The logic enters reset on the third edge.
     - ``make check-resets``, which traces the reset ports with clear and
       preset arcs enabled and fails on any path that ends at a clocked pin
       outside a synchronizer. ``make check-resets-bad`` shows it failing.
     - Fail before (at least 200 flip-flop data pins reached from each reset
       port). Pass after, every path ends in its synchronizer.


3. Review of the changes
========================

The changes of section 2 alter the architecture, so the changed plan was
reviewed again against the requirements alone, without the RTL or the bench.
The findings are listed below. Statements that the review found open to two
readings were settled in the specification: queued requests keep the windows
and COMPLETER_ID of their decode, an issued read waiting for PCrdGrant is
resent during a PCIe-reset drain, ``pcie_rx_np_ready`` is low while traffic is
disabled, the queue head waits for the last line of a posted TLP that has
started, and a read in the queue counts as outstanding for the MPS rule.

.. list-table::
   :header-rows: 1
   :widths: 6 9 24 24 22 15

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Result
   * - DR-21
     - Major
     - Back-to-back 4 KB reads at MPS 4,096 and L = 31. A read needs all 64
       of its slots free to start, and a slot is held until its whole 4 KB
       completion has left, so a read starts only every 87 cycles or so.
     - Completions are capped at 1 KB, which PCIe allows (specification,
       section 9.7).
     - ``read_mps`` at MPS 1,024, 2,048 and 4,096 bytes.
     - Without the cap 883 and 723 lines per 1,000 cycles at 2,048 and
       4,096. With it 1,000 at every size.
   * - DR-22
     - Major
     - A stream of 64-byte reads at L = 31 holds all 16 completion
       descriptors, so it runs at about 16 / 48 of a line per cycle, and
       ``pcie_rx_np_ready`` falls although ``pcie_cpl_ready`` is high.
     - A one-line read holds its descriptor for L + 14 cycles and reuses it
       one cycle later, so the slice has TRACKER_ENTRIES + 12 = 47
       descriptors, one more than L = 31 needs. Each is narrowed from 126 to
       60 bits. Configuration read data and a changed completer ID move to two
       side entries popped in order, and the rows are clock-gated behind a
       registered head (specification, section 9.11).
     - ``read_lines``, 1,200 back-to-back 64-byte reads at L = 31, 40 and 60
       with ``pcie_cpl_ready`` high, ``FIGURE rd64_lines_per_kcycle`` at
       least 950 at L = 31 and the tracker's rate within 5% above it.
     - Fail before, 350 lines per 1,000 cycles at L = 31 (293 at 40, 215 at
       60). Pass after, 1,000 at L = 31, 793 at 40 and 543 at 60. With the
       early grant store of DR-30 the floorplan started at 51.14% of the
       outline of RTL freeze, above the floorplan check's 50%. Release 1.1
       derives the outline again for the released netlist, which starts at
       48.01% (specification, section 10.1).
   * - DR-23
     - Major
     - A registered ``pcie_rx_np_ready`` that only looks at the queue's free
       entries lets one more non-posted TLP in than the queue holds, on the
       edge after it fills.
     - The flag counts every non-posted TLP from the input register to its
       start, and the one it may admit on the coming edge (specification,
       section 9.10).
     - Every bench run checks that no non-posted TLP starts while the flag is
       low, and ``np_bypass`` fills the queue.
     - Pass. The decoder never waits for the queue while the controller
       honours the flag.
   * - DR-24
     - Major
     - A core reset while a read waits in the queue. If the queued read were
       not counted as outstanding it could be cut after the crossing reset,
       into slots owned by newer reads.
     - Queued reads are answered like reads not yet cut, with a Completer
       Abort, and the abort waits for an empty queue.
     - ``core_reset`` and ``core_reset_replay``, and a scratch run with four
       reads queued at a core reset.
     - Pass.
   * - DR-25
     - Minor
     - The link-handshake table still said that the drain finishes issued
       transactions only.
     - Table and timing figures updated (specification, section 6.2), and
       the unit simulation of the link controllers run again with the new
       reset synchronizers.
     - Unit simulation, seeds 1 to 3, 1,000 random resets each.
     - Pass. Every figure 2 ns longer than before.
   * - DR-26
     - Major
     - With the logic entering reset on the third edge, the handshake outputs
       are still high on that edge, so a beat can be taken then, and a
       completion in progress is cut off without its last beat.
     - The specification states the behaviour: outputs low from the fourth
       edge, transfers on the first three taken and lost with the reset, and
       a cut completion discarded by the controller's transaction layer,
       which is reset with ``rst_pcie_n``.
     - Bench reset checks, and the four-state reset check from the half cycle
       after the third edge.
     - Pass.
   * - DR-27
     - Major
     - Resetting every home node that holds this port's transactions also
       drops other requesters' transactions in them. A port reset alone
       zeroes the bridge's L-credits without returning them.
     - The integration notes allow ``rst_core_n`` only within a mesh reset
       that also resets every requester in those home nodes, or for an idle
       port together with its link partner.
     - Not testable at the block. The bench home model follows the rule.
     - Stated.
   * - DR-28
     - Minor
     - Reset figures, pin counts and the queue depth were missing or stale in
       the specification.
     - Updated (specification, sections 6.2, 9.5 and 9.10).
     - Reading.
     - Stated.
   * - DR-29
     - Minor
     - A memory write sent after the CfgWr0 that enables its window can pass
       that CfgWr0 while it waits for ``pcie_rx_np_ready``, and is then
       dropped as unmapped.
     - The integration notes require traffic that depends on a configuration
       write to wait for its completion, as PCIe software does.
     - Reading.
     - Stated.
   * - DR-30
     - Critical
     - Found after the review, in the RTL. Five reads go to five homes, and
       each home sends PCrdGrant a few cycles ahead of its RetryAck, as CHI
       allows. The tracker held early grants in four rows of home and type,
       so the fifth grant was dropped and counted as stray, and the fifth
       read, whose grant had already come, was never resent.
     - Every tracker entry can hold one early grant of its own home, with its
       PCrdType. A grant goes to the lowest live entry of its home that holds
       none, and that entry is not allocated again until a RetryAck takes the
       grant. This covers every grant that can be ahead of its RetryAck
       (plan, section 9.13), and a grant that no entry can hold is stray
       (specification, section 6.5). A table of 35 rows was not taken, since
       it raised the utilization at the floorplan to 50.46%.
     - ``early_grants`` within ``retry``: five reads to five homes, 48 reads
       at 48 pairs of home and type with 35 grants ahead of their RetryAck at
       once, 40 retried writes with random gaps, a grant kept by a read that
       retires before the RetryAck, and a stray grant. The fault patch
       ``tests/cases/fault_early_grants.patch`` holds at most four grants.
     - Fail before: the fifth read (TxnID 4) was never resent, and the run
       stopped at its 30,000-cycle limit. Pass after. The run fails again
       with the fault patch.


4. Review of the Relaxed Ordering change
========================================

The Relaxed Ordering change of the ECO revision alters the ordering rules, so
its specification was reviewed against the requirements alone, without the
RTL or the bench. The findings are listed below. Bench runs are those of the
ECO revision's testbench, and every one named passes with the change applied.
The model runs are those of the document Orcasta-IOB protocol models, section
8.2. The review's questions were settled in the interface specification:
a cancelled line waits until the retried write's DBIDResp or CompDBIDResp
(section 6.6), RO is one of the 89 bits of a line request (specification,
section 1.2), the held copy of RO_ENABLE is loaded in every cycle outside a
drain (section 5.2) and follows the register through a core reset (section
7.3), the order of an RO TLP's own lines is free and the slot example names
where its slow Comps are (section 6.8), and the revision with this change
alone follows every *ECO revision* text of sections 5 to 8.

.. list-table::
   :header-rows: 1
   :widths: 6 9 24 24 22 15

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Result
   * - DR-40
     - Major
     - RO_ENABLE set. Write W0 without RO to home B is retried, and its
       PCrdGrant comes about 500 cycles later. Eight relaxed lines to home A
       get their DBIDs meanwhile, are cancelled, and wait for W0's resend,
       so they still wait for an older write to another line.
     - A relaxed line is exempt from the cancel. Per entry the
       ``older_retry_q`` bit is masked with ``relaxed_go`` at every reader,
       as ``older_nocomp_q`` is. A relaxed line never waits for an older
       write and frees its home buffer by sending its data, so no cycle of
       waits forms (specification, section 2.1).
     - ``ro_retry_pass`` and ``ro_retry_base`` within ``retry``,
       ``ro_retry_one_buffer``. Runs ``eco1_messages``,
       ``eco1_messages_three`` and ``eco1_messages_no_cancel``. The
       reference model fails on a cancel of a line relaxed throughout.
     - Set: 0 cancels, every line written before W0's resend. Clear: 8
       cancels, every line after it. Models pass, ``no_cancel`` deadlocks.
   * - DR-41
     - Major
     - A relaxed line is picked for TXDAT, and a RetryAck of an older write
       is captured before its data flit leaves. One rule said the line sends
       its data, the other that it had not yet sent and must cancel.
     - A line counts as having sent its data from its pick, and the window
       is given at the ports: flit 3 cycles after the pick, a RetryAck acting
       on picks 3 cycles after the pins, the tracker taking a new RO_ENABLE
       within 12 cycles of the CfgWr0's sop beat. With DR-40 a RetryAck no
       longer decides anything for a relaxed line.
     - ``ro_retry_window`` within ``retry``, with the credit release stepped
       so that the data flit leaves from 5 cycles before to 8 after the
       RetryAck. ``ro_switch_on`` and ``ro_switch_off``.
     - Pass, data at every step and no cancel. The bench measures 9 to 10
       cycles from the sop beat to the tracker.
   * - DR-42
     - Major
     - The message model cancels at RetryAck and DBIDResp, the RTL at the
       pick. No run has three writes live in one requester, and the
       pipeline model has no relaxed rule while the documents claim that
       the rules are checked.
     - The ECO model decides data or cancel at the data step. A run with 3
       entries at one home of one buffer is added, every run states its
       entries and homes, and the limits state that the pipeline model is
       not extended.
     - Every ECO model run, timed with ``THREADS=2``.
     - Pass, every run under five minutes.
   * - DR-43
     - Major
     - The premise that tracker entries store RO, and the cell count of the
       change, were not shown.
     - The 35 ``relaxed_q`` flip-flops are in the base netlist, and the 7
       flip-flops that the change adds are listed by name with their scan
       state. The change is estimated at about 121 cells against the 400.
       The first synchronizer stage stays off the scan chains, and the
       existing clock-to-clock bound times the crossing.
     - Synthesis of the base and the changed RTL, compared by flip-flop
       name.
     - 7 flip-flops added, as listed (specification, section 1.2).
   * - DR-44
     - Minor
     - Base text that applies to both revisions says that a write is never
       observable before an older write (interface 6.2 and 7.2,
       specification 2.1, 2.2, 2.4 and 6.1, models decision 6).
     - ECO paragraphs at each place.
     - Reading.
     - Stated.
   * - DR-45
     - Minor
     - A CfgWr0 clears RO_ENABLE shortly before a PCIe reset, and the drain
       runs with the bit already clear.
     - Legal, since a drain with the bit clear is only stricter. The
       specification says that a drain may run under either value.
     - ``relaxed_reset`` within ``pcie_reset``.
     - Stated. Pass.
   * - DR-46
     - Minor
     - The throughput gain of the change had measured figures and no limit.
     - At least 900 relaxed lines per 1,000 cycles with the bit set, in the
       gain phase of ``same_line``, which fails below it.
     - ``same_line``.
     - Pass, 955.

5. Review of the pick change
============================

The first plan for the tracker's picks after release 1.1 was a rotating pick,
made as an ECO on the revision with both ECOs. It was reviewed once against
the requirements, the plan and the RTL as built, for faults in ordinary
operation, at limits and mode changes, and against the budgets. The findings
below changed the plan to oldest-first picks in the base RTL (specification,
section 10.2; interface specification, section 6.9), which release 2.0
carries in every revision. Bench runs are those of the base's testbench, and
the ECO revisions' testbenches contain the same cases.

.. list-table::
   :header-rows: 1
   :widths: 6 9 24 24 22 15

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Result
   * - DR-47
     - Major
     - REQ L-credits return one every 8 cycles, and a new single-line write
       arrives every 8 cycles in a cycle without a credit, while an older
       read H waits. At each credit the rotating late pick wraps to the new
       write, then in the next cycle picks H on a credit that the write has
       already used, so H's load fails and the rotation has passed H. H
       never issues. Release 1.1 starves H the same way whenever the writes
       take lower entries than H.
     - Oldest-first picks by the age matrix. A pick without a load leaves no
       state, so H, older than every new write, is picked again at the next
       credit. The fast path is taken only when no older request waits, so
       no ready request is passed by a younger one on either path.
     - The ``order`` run: a read held in entry 21 while new writes
       refill low entries, with one REQ L-credit every 8 cycles and the
       writes arriving between credits, then in their credits' cycles
       (fast path), each with its bound. The reference model's age-order
       check at every REQ and TXDAT flit of every run. Assertions
       ``a_late_oldest`` and ``a_fast_alone``. Fault cases
       ``fault_lowest_first_picks`` and ``fault_rotating_picks``. Model run
       ``pipe_lowest_first``.
     - Pass: the read's REQ 8 cycles after its Comp in both cases,
       against a bound of 8. The tracker of release 1.1 fails (the read
       waits 161 and 120 cycles), and the order run fails on both faults.
       The model run fails as it must.
   * - DR-48
     - Major
     - Entry 2 was the last late pick. A posted write takes entry 0 and
       holds its Comp, and a 4-line read takes entries 1 to 4. When the Comp
       arrives, the rotation issues the read's lines 2, 3, 0 and 1, against
       the rule that the lines of one TLP issue in address order. Lines of a
       write issued out of order take home buffers first, so with a
       two-buffer home the oldest line is retried and the younger ones send
       WriteDataCancel.
     - Oldest-first picks. The lines of one TLP are allocated in address
       order, so they issue in address order wherever the rules leave them
       ready together, whatever entries they take.
     - The ``order`` run: the REQ flits of a 4-line read and the TXDAT
       flits of a 4-line write in address order, at four read latencies,
       while entries retire during the TLP's allocation so that its lines
       take entries such as 11, 12, 0 and 1. The write rate into a
       two-buffer home with one REQ L-credit every 4 cycles.
     - Pass. The tracker of release 1.1 fails both orders. The
       two-buffer home takes 31 lines per 1,000 cycles (59 with the
       release 1.1 tracker); retries and cancels bound both, and the
       figure has no limit.
   * - DR-49
     - Major
     - ECOs 1 and 2 use 260 of the 400 cells allowed after netlist freeze. A
       third ECO started from their database would count only its own cells,
       so the released revision could carry more than 400.
     - The change is made in the base RTL, not as an ECO, and ECO 1 and
       ECO 2 land again on the new routed base within their 400.
     - The ECO revisions' ``eco_cells`` goal, at most 400 over both, in the
       release run.
     - Pass: ECO 1 adds 219 cells and resizes 25, ECO 2 adds 44, none
       moved, 288 of 400 over both (runs R23, R24, R26 and R27).
   * - DR-50
     - Major
     - A fix applied only to the revision with both ECOs leaves the base and
       ECO 1, which ship if either approval is refused, with the unbounded
       wait.
     - Fixed in the base, so every revision carries it.
     - The bench and its new cases in the release run of each revision.
     - Pass: every bench run, the order run included, passes on the
       base, ECO 1 and both ECOs in the release run (R25 to R27).


6. Review of the register-file clock gates
==========================================

The plan for gating each register-file clock pin by its port's enable
(specification, sections 4.3 and 8.5) was reviewed once against the
requirements, the plan, the RTL, the clock-tree stage and the release 2.0
sign-off reports of the base. It found that the gates keep every read and
write cycle for cycle: each consumer uses read data only in the cycle after
its own port's enable, and the macro models hold ``rdata_out`` while
``ren_in`` is low. The sign-off's power check annotates the gated pins from
its own simulation. The plan was changed as below. The bench cannot tell a
gated read port from an ungated one, so an assertion at each consumer of
read data holds the rule. Release 2.1's record runs are R28 to R30 and its
release run R31 to R33 (``runs/r28_r33_release21.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 9 24 24 22 15

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Result
   * - DR-51
     - Critical
     - The clock-tree stage took every macro clock pin off its net and gave
       it a buffer of its own, fed from the net of the nearest leaf buffer.
       With a gate between, that net has no loads and no leaf buffer once
       the pin is taken off, so the stage stops (FLW 40). A gate of the
       wrapper's ICGx2 into the pin gives 114 ps of transition at TT and
       177 ps at SS, against sign-off's 60 ps at a register clock pin; one
       gate for the eight pins of a buffer exceeds its largest capacitance.
     - One gate for each of the 36 macro clock pins, kept as an RTL
       instance (``iob_macro_clock_gate``, an ICGx8DC, about the drive of
       the BUFx12 it replaces). The clock-tree stage takes the gate's clock
       input off in place of the macro pin, builds the trees and hangs the
       gate beside its pin on the net that feeds the nearest leaf buffer of
       its clock; the gate drives the pin directly.
     - The base's clock-tree stage; sign-off's clock and slew checks and
       the project's clock check (every macro clock pin behind its own
       gate) in the release run; ``check-clocks-bad`` with one pin taken
       off its gate.
     - Pass: 36 gates hung; the last stage into the pins takes 37.8 to
       46.8 ps at SS against 47.3 to 58.5 ps for release 2.0's buffers;
       sign-off's clock slew at register pins is at most 34.5 ps at TT against
       60 ps.
       The clock check passes on every revision and fails on the ungated
       copy.
   * - DR-52
     - Major
     - The macro clock pins are already the latest sinks, and the clock
       check reads 71.8 ps of skew against its 100 ps limit. Another stage
       ahead of the buffer adds about 25 ps at SS, or about 52 ps with a
       small gate, so the skew would reach about 97 to 124 ps and about
       190 of the 1,885 macro input endpoints would need more hold repair.
     - The gate replaces the buffer, and each macro pin should keep its
       release 2.0 arrival within a few ps at SS and FF. Three trees were
       built; none met this (see the result), and the item stays open in
       ``signoff/pending`` with the best figure and its cause.
     - The project's clock check and the hold-cell report on every
       revision in the release run; the pin arrivals against release 2.0
       (``scripts/clock_report.tcl`` with ``CLOCK_PIN_TABLE``).
     - Open. The clock check passes (skew at most 89.1 ps at SS). The
       pins' arrival moved by -20.2 to +26.4 ps at SS (median +5.9) and
       -16.7 to +17.7 ps at FF (median +4.7) against R25; 11 of the 36
       pins lie within 5 ps at each corner. The gate is about 10 ps faster than the
       buffer it replaces, but the tree above it is rebuilt on a new
       placement and reaches the macros' leaf nets about 17 ps later. Hold
       cells on macro inputs: 1,992 against 2,071 in R25.
   * - DR-53
     - Minor
     - The saving, and 96.8 mW of the base's 172.4 mW, come from one flat
       energy per clock edge in the kit's typical-only abstract view of the
       register files, yet the power figure would be reported as measured.
     - The specification (section 8.5), the integration notes and README
       call the power figure an estimate on that view.
     - README and the release record.
     - Done: every power figure of release 2.1 is given as an estimate.

7. Review of the hold-cell recovery
===================================

The plan for stitching the scan chains again on the clock tree
(specification, section 7) was reviewed once against the requirements, the
plan, the flow as built and the release 2.0 base DEF. Its counts were
reproduced from that DEF with small differences that change no conclusion.
The plan was changed as below. The ECOs' own delay cells on scan links
(``scan_entry``, ``scan_hold``) are counted as hold cells.

.. list-table::
   :header-rows: 1
   :widths: 6 9 24 24 22 15

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Result
   * - DR-54
     - Major
     - On the base, the scan check traced and shifted the placed netlist
       and the floorplan check's scan items read the placed DEF, both
       stitched before the tree. A restitch that breaks a chain or mixes
       clocks would pass on the base and ship. The integration notes' chain
       table showed an earlier layout.
     - The base's scan trace, shift simulation and the floorplan check's
       scan items read the final netlist and DEF; the chain table is
       generated from that trace (``make scan-table``).
     - ``check-scan`` and ``check-floorplan`` on the base's final views in
       the release run; ``check-scan-bad`` (two flops swapped in the final
       netlist) and ``check-floorplan-scan-bad`` (a final DEF with a broken
       chain).
     - Pass on all three revisions in the release run's own checks; both
       bad cases fail as they must.
   * - DR-55
     - Major
     - A 2% balance rule would let clk_core chains of 1,150 and 1,173 flops
       stand, which the floorplan check's ``scan_balance`` item and the
       specification (section 7) refuse.
     - The chains of a clock stay balanced to one flop: the clock's leaves
       are put into one order, which is cut into chains, so a chain may end
       inside a leaf. ECO flops go to the shortest chains of their clock.
     - ``scan_balance`` on the base, ECO 1 and both ECOs in the release run.
     - Pass: clk_pcie 1,250 to 1,251 and clk_core 1,163 to 1,164 flops on
       the base.
   * - DR-56
     - Major
     - Wire length bounded at 1% above R25 for every revision would fail
       the revision with both ECOs, already 1.07% above R25.
     - Each revision is held to its own release 2.0 figure (R25, R26, R27).
     - The before-and-after table of the release record.
     - Pass: 581,613, 586,231 and 587,018 um, +0.38%, +0.24% and +0.23%
       against R25, R26 and R27 (runs R28 to R30). The restitched chains
       first took the base to 604,819 um (4.4% above R25); the placement
       is now improved on the new links with the trees held.
   * - DR-57
     - Major
     - The power target of 171.4 mW was set without a derivation; the
       removed hold cells switch only with the flops that drive them.
     - Derived from R25's per-instance power: the hold cells on SI pins
       draw 0.083 mW and all hold cells 0.56 mW, so the restitch recovers
       area only. The power target comes from gating the register-file
       clocks (DR-51): at most 110 mW on the base.
     - ``power_mw`` of every revision in the release run.
     - Pass: 101.3 mW on the base, ECO 1 and both ECOs (runs R28 to R30),
       an estimate on the register files' typical-only views, against
       172.4 mW in release 2.0. The hold cells of the base take 383.7 um2
       against 896.5 um2.
   * - DR-58
     - Major
     - Moving between leaves by clock arrival alone still pays hold cells:
       two leaves that part near the root keep most of the derate, while
       two leaves of one buffer win back about 14 ps by pessimism removal.
     - A hop between leaves is judged by the timer's fast-corner hold slack
       with propagated clocks, OCV, pessimism removal and 10 ps of
       uncertainty, and the order moves where that slack reaches the 8 ps
       repair margin.
     - Hold cells on SI pins counted by ``make hold-report`` on every
       revision's final DEF; ``check-hold-report-bad``.
     - Pass: 346, 347 and 348 hold cells on SI pins (limit 1,500), against
       9,316 in R25.

8. Review of the core-loss abort and read slot changes
======================================================

The changes for a core reset with a TLP in transfer and for reserving read
slots 16 lines at a time (specification, sections 1.5, 9.7 and 9.10;
interface specification, sections 6.4, 7.3 and 8) were reviewed once from the
requirements and the two documents alone. The findings and what was done are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 9 24 24 22 15

   * - ID
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
     - Result
   * - DR-59
     - Critical
     - With ``pcie_cpl_ready`` low, a 64-line read starts with 16 lines and
       stops at the queue head. If ``pending`` dropped it at its start, four
       more one-beat MRds would be let in, one would wait at the decoder
       output, and the posted TLPs behind it would stop for good.
     - ``pending`` counts a non-posted TLP until it leaves the queue, which
       a read started with 16 lines' slots does with its last line
       (specification, section 9.10).
     - ``check-core-reset``, case ``stopped_read``, with 104 slots held
       and ``pcie_cpl_ready`` low; ``check-core-reset-bad`` with a queue
       flag that admits one TLP more.
     - Pass: the 4 KB read stops after 16 lines, the fourth MRd is held
       out, and all eight 4 KB writes pass within 532 cycles. The bad copy
       fails (no write passes in 2,000 cycles).
   * - DR-60
     - Minor
     - Lines replaced by a Completer Abort never leave on ``pcie_cpl_*``, so
       by the text their slots would never be freed.
     - The slots of lines that a CA replaces, or that are discarded after
       it, are freed as the completion output stage takes the CA (interface
       specification, section 6.4).
     - ``core_reset`` and ``errors`` runs of the bench.
     - Pass.
   * - DR-61
     - Minor
     - Section 6.4 let the queue head start only after a posted TLP in
       progress was finished, which after a core-side loss needs beats that
       arrive only once ``pcie_rx_ready`` rises.
     - Section 6.4 names the exception, and section 7.3 states that neither
       the owed completions nor the rise wait for the rest of such a TLP.
     - ``check-core-reset``, cases ``cut_posted`` and ``np_payload``;
       ``check-core-reset-bad``.
     - Pass; both fail on the sources without the change.
   * - DR-62
     - Minor
     - The near-full condition counted side entries only once taken, which
       happens at the start, after the sop, so it was not visible at the
       ports.
     - It counts every earlier accepted TLP that takes a side entry.
     - The bench's order judgement in every run, which treats the order as
       free while a CfgRd0 owes its completion. No run holds both side
       entries through COMPLETER_ID changes.
     - Pass for CfgRd0. The COMPLETER_ID part is not run.
   * - DR-63
     - Minor
     - The age rule of section 6.9, the completion buffer's row of the
       resource table and the causes of a low ``pcie_rx_np_ready`` in
       section 2.1 did not allow for a read passed part-way.
     - Each now does (interface specification, sections 2.1, 6.4 and 6.9).
     - Documents only.
     - Done.
   * - DR-64
     - Minor
     - The tracker's rate was given with L + 4 in one place and L + 4.5 in
       others, and the column of the read rate table named the bound for
       1,000 lines as the bound for 950.
     - L + 4.5 throughout, and the column is named for 1,000.
     - Documents only.
     - Done.
