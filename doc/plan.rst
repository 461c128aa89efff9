==============================
Orcasta-IOB Specification
==============================

Orcasta-IOB is one inbound bridge slice of a server SoC, placed between the
transaction layer of a PCIe 5.0 x16 root port controller and the coherent mesh.
It takes TLPs on a 512-bit stream, cuts them into 64-byte line requests, keeps
PCIe producer-consumer order and same-line hazards, and issues the lines on an
AMBA CHI request-node port. Read data returns from the mesh in any order and
leaves as in-order completions. The slice moves one line per cycle in each
direction at 1.0 GHz, which is 64 GB/s and matches a x16 link. It is built in
ASAP7 as one flat level of about 59,000 cells and 18 register-file macros.

Everything seen at the ports and registers is stated in the Orcasta-IOB
Interface Specification. This document describes the design behind it, its
clocking, test, floorplan and power grid, and derives the main sizes and
margins.


1. Design
=========

1.1 Data flow
-------------

Requests and write data flow from west to east, and read data from east to
west. The PCIe side, on ``clk_pcie``, decodes each TLP, matches it against the
address windows, cuts it into line requests and aligns the payload onto the
lines before it is buffered. Configuration requests and unmapped requests are
answered there without crossing. The core side, on ``clk_core``, holds the
request tracker and the CHI port. Line requests cross to the core side in a
flip-flop FIFO, write data in the write data buffer, and read data comes back
in the completion data buffer.

The top module is ``orcasta_iob``, with the sizing parameter
``TRACKER_ENTRIES`` (32 to 64), which is set to 35 from the first synthesis
(section 9.1). The two modes are ``func`` and ``shift``.

1.2 Units
---------

The units and their clocks are listed below.

========================== ============= ====================================================================
Unit                       Clock         Function
========================== ============= ====================================================================
Input stage                clk_pcie      Registered ready with a two-entry skid buffer
Header decoder             clk_pcie      Type, length, address, byte enables, requester ID, tag, TC,
                                         attributes, TH and PH
Attribute mapper           clk_pcie      Eight windows, No Snoop (and TH in the ECO revision) to CHI
                                         attributes, register block, unsupported-request detection
Non-posted queue           clk_pcie      NP_DEPTH decoded non-posted TLPs that wait for completion
                                         resources while posted TLPs pass, ``pcie_rx_np_ready``
Split engine               clk_pcie      64-byte line requests, 512-bit rotate and carry register,
                                         write into the write data buffer
Request FIFO               both          16 line requests in flip-flops, Gray pointers
Request tracker            clk_core      TRACKER_ENTRIES entries, hazard match, ordering, issue, retry,
                                         response and data handling
CHI port                   clk_core      Flit builders, L-credit counters, link activation
Completion assembler       both          Writes returned lines into the completion data buffer,
                                         publishes the fill pointer, builds completions in order
Link control               both          Reset handshake between the domains (section 6.2)
========================== ============= ====================================================================

A line request crosses as 89 bits. Its byte enables travel in compact form, as
the first and last DW of the line with their four enables each, and are
expanded to 64 bits on the core side.

In the revision with both ECOs (the ECO revision) the attribute mapper also
reads TH, and a snoopable line request allocates only when its TLP carries a
TPH hint (Orcasta-IOB Interface Specification, section 2.5). MemAttr already
travels with every line request through the non-posted queue, the split
engine and the request FIFO, so only the mapper's Allocate bit changes, from
NS clear to NS clear and TH set. TH reaches the mapper through the same
stages as the other attributes. Synthesis of the base revision removes the
three flip-flops that carry it, because nothing reads them, and the ECO
revision adds them back. They are listed below with the clock gate that
drives each after synthesis.

=================================== =========================== ==============================
Flip-flop                           Stage                       Clock gate
=================================== =========================== ==============================
``u_pcie_side.u_rx.in_beat[528]``   Input register, ``hdr[16]`` ``u_pcie_side.u_rx.u_in_cg``
``u_pcie_side.u_rx.skid_beat[528]`` Skid buffer                 ``u_pcie_side.u_rx.u_skid_cg``
``u_pcie_side.u_decode.info_q[2]``  Decode register             ``u_pcie_side.u_decode.u_info_cg``
=================================== =========================== ==============================

The Relaxed Ordering change of the ECO revision (Orcasta-IOB Interface
Specification, section 6.8) reads the RO attribute in the tracker. RO
already travels with every line request as one of its 89 bits, and each
tracker entry stores it in ``relaxed_q``. Those 35 flip-flops carry a keep
attribute, so the base netlist holds them although nothing reads them, and
RO reaches every entry in both revisions. Synthesis of the base revision
removes the register bit RO_ENABLE and its path to the tracker, because the
bit is constant. The ECO revision adds the flip-flops below, found by name
in the synthesized netlist of the changed RTL against the base netlist.

======================================= =========== ==================================== ======
Flip-flop                               Clock       Stage                                Scan
======================================= =========== ==================================== ======
``u_pcie_side.u_regs.ro_enable``        clk_pcie    ORDERING register bit                yes
``u_cfg_sync.meta[11]``                 clk_core    Synchronizer, first stage            no
``u_cfg_sync.q[11]``                    clk_core    Synchronizer, second stage           yes
``u_core_side.settings_delay[0][11]``   clk_core    Delay before the held copy           yes
``u_core_side.settings_delay[1][11]``   clk_core    Delay before the held copy           yes
``u_core_side.settings_delay[2][11]``   clk_core    Delay before the held copy           yes
``u_core_side.settings[11]``            clk_core    Held copy read by the tracker        yes
======================================= =========== ==================================== ======

All seven hang on the root clock of their domain, as their neighbours of
NODE_ID do, with the load enable as a multiplexer in front of the register
bit and the held copy. In the tracker, each entry gets one gate that forms
``relaxed_go`` from ``relaxed_q``, the entry's write bit and RO_ENABLE, and
one gate behind each of its ``older_nocomp_q`` and ``older_retry_q``
flip-flops that masks them with it. That is 105 gates for 35 entries. The
register write and read-back add about 4 gates, the two load multiplexers 2,
and a buffer tree for RO_ENABLE to the 35 entries about 3. With the 7
flip-flops the change comes to about 121 cells, against the 400 that both
ECOs may add, resize or move together. This is an estimate at the level of
synthesis, and resynthesis of the whole design moves cells elsewhere, so the
totals of the two netlists differ by 12 cells only. The count of the layout
change is recorded with its run.

The first stage of the new synchronizer bit stays a plain flip-flop off the
scan chains, as the first stage of every data synchronizer does (section 7),
so the ECO revision has 71 such flip-flops. The other six join existing
chains of their clock. The leaves of the ``scan_en`` tree were built full
(32 loads), so each new scan flop takes its shift enable from the nearest
net of the tree that still has room, which was at most 20 um away. The crossing from ``u_pcie_side.u_regs.ro_enable``
is timed by the clock-to-clock bound of the functional constraints that
already covers NODE_ID (section 4.2), so the constraints need no change. The
sign-off configuration of the ECO revision names it as a synchronized
crossing beside NODE_ID.

1.3 Read latency budget
-----------------------

A read header's latency to its first REQ flit is budgeted below in 1 ns
cycles, with the header accepted in cycle 0 and the crossing at its worst
phase.

============================================================ =======
Stage                                                        Cycles
============================================================ =======
Skid register and decode                                     2
Window match, split of the first line, FIFO write            2
Gray pointer register, two synchronizer stages, phase        4
FIFO read register                                           1
Tracker allocation, match and issue decision                 1
REQ flit register                                            1
Total, against the limit of 11                               11
============================================================ =======

The budget has no spare cycle, and the limit binds. The workload run of the
bench, with the RTL of commit da4a074, measures 8 cycles as the worst of 20
steps of the ``clk_core`` phase.

1.4 Tracker loop
----------------

The match of a new line request against every live entry and its issue
decision take exactly one cycle, because a same-line request in the next cycle
must see it. The line address fans out to all 35 entries, and this loop and
the read-latency bound are the critical paths that pipelining cannot remove.
Reads and posted writes share one REQ channel, one split engine and one
tracker allocation per cycle, so one line per cycle each way holds for each
direction alone, and mixed traffic shares one request per cycle.

1.5 Posted and non-posted traffic
---------------------------------

A read needs completion slots and a completion descriptor. The slots are
freed as its lines are read out for ``pcie_cpl_*``, at most 4 lines before
they leave, and descriptors stop coming
back once 6 formed completions wait there. The controller may hold
``pcie_cpl_ready`` low behind its own posted traffic towards the link. If a
read then stopped the inbound stream, the posted writes behind it could not
enter, and a bridge below the controller that accepts its downstream write
only after upstream writes have drained would never move again. PCIe lets posted requests pass non-posted
ones to avoid this.

Non-posted TLPs therefore leave the decoder either straight into the split
engine, when nothing waits and it can start them, or into a queue of NP_DEPTH
entries. A queued TLP keeps its decoded fields, so it is cut with the windows
that were in force when it was decoded. A non-posted TLP starts only when one
completion descriptor (section 9.11) and, for a mapped read, completion slots
are free (section 9.7). A read from the queue head may start with the slots
of 16 of its lines, and it stops at the queue head when the next 16 are not
free, so no line waits in the split engine for a slot. The queue
head goes first whenever it can start, and a posted TLP at the decoder output
is cut while the head waits. Because the queue is filled from the decoder in
stream order, a non-posted TLP never starts before an older posted TLP, and
non-posted TLPs start in stream order, which is the completion order.
Configuration registers are written and read as the request leaves the
decoder, so register effects keep stream order even when the completion
waits.

The controller starts a non-posted TLP only while ``pcie_rx_np_ready`` is
high. The flag is registered and counts every non-posted TLP between the pins
and the queue as queued, so the queue never overflows and the decoder never
waits for it (section 9.10). The idle read path bypasses the queue and keeps
the budget of section 1.3.


2. Ordering, hazards, retry and cancel
======================================

2.1 Rules
---------

Each line request is one tracker entry, and the entry index is its TxnID. The
tracker applies the following rules, which follow the PCIe Base Specification,
section 2.4.1 (Transaction Ordering Rules), for one producer and one
consumer:

1. A new line request whose line matches a live older posted write waits until
   every such write has retired. Reads block nothing, since PCIe lets reads
   and posted writes pass reads.
2. A posted write issues its REQ as soon as rule 1 allows. It sends its data
   after its own DBIDResp or CompDBIDResp, and only once Comp has arrived for
   every older posted write. Comp from the home makes a line observable, so
   holding the data keeps a younger write unobservable until every older one
   is observable.
3. Posted writes go out as WriteUniquePtl or WriteNoSnpPtl, even for a full
   line, so that a held write can be cancelled.
4. A read issues its REQ only after Comp for every older posted write.
5. Every request first goes out with AllowRetry set. After RetryAck, an entry
   waits for a PCrdGrant of the same PCrdType from the same home and resends
   without AllowRetry. A grant goes to the oldest entry that waits for that
   home and type, and a grant that arrives before its RetryAck is held by an
   entry of that home (section 9.13). A retry changes neither age nor order
   position.
6. When a posted write W is retried, every younger posted write that holds a
   DBID sends WriteDataCancel and returns to the unissued state with its age
   unchanged. A younger write whose DBID arrives while W waits for its grant
   is treated the same. These writes issue again only after W has its DBID.
7. Completions leave in request order, and the lines of one request leave in
   address order.

Rule 6 removes a deadlock. Without it, younger writes of this slice, or of
another slice, can hold every buffer of a home with their data held back for
W's Comp, and W's retry then never gets a buffer.

In the ECO revision a posted write with RO set is relaxed while RO_ENABLE is
set. Rule 2 then does not hold back its data, and rule 6 does not cancel it,
since it never holds a buffer while it waits for an older write. Rules 1, 3
and 5 apply unchanged, and every other request still waits for the relaxed
write's Comp under rules 2 and 4. Per entry the tracker masks its
``older_nocomp_q`` and ``older_retry_q`` bits with ``relaxed_go``, the AND
of the stored RO bit, the write bit and RO_ENABLE, at every reader.

2.2 Entry life
--------------

An entry passes through the conditions below. Each condition is evaluated in
the cycle that the tracker loop allows, and more than one may be waited on at
once.

======================= =================================================================
Step                    Condition
======================= =================================================================
Allocated               A free entry and a line request at the FIFO output, one a cycle
Issue                   Rule 1 met, and for a read rule 4 met, TX link in RUN, REQ credit
Resend                  RetryAck received and a matching grant given to this entry
Data send               Write with a DBID, every older write with Comp, TXDAT credit.
                        ECO revision: a relaxed write needs no older Comp
Cancel                  Older write retried while this write holds a DBID and is not
                        picked, decided at the pick. ECO revision: never a relaxed write
Reissue after cancel    Older write has its DBID, Comp of the cancelled transaction arrived
Retire, read            CompData captured, line and error flag written to its slot
Retire, write           Comp received and data sent, write slot freed when data is sent
Free again              Retired, and any early grant that it holds taken by a RetryAck
======================= =================================================================

A cancelled write waits for the Comp of its cancelled transaction before it
issues again, because it keeps its TxnID and that Comp could otherwise be
taken for the new transaction's. That Comp is neither counted as stray nor
taken as the write's observation.

2.3 Errors
----------

A CompData with RespErr 10 or 11 marks its line failed in a 128-entry error
flag array beside the completion data buffer, and the completion builder
replaces the completion that carries the failing line with a Completer Abort.
A poisoned write is dropped and counted, since the CHI port carries no Poison
field. RespErr on a write's Comp is counted. A response whose TxnID names no
entry in a state that expects it is dropped and counted.

2.4 Protocol models
-------------------

The ordering, retry and cancel rules and both resets are model-checked before
the tracker RTL is written, at the smallest size at which requests collide.
The message model treats every message that a state does not expect as an
error, and runs with one home of one buffer and with two homes and two
requesters. The pipeline model follows the tracker loop cycle by cycle, with
its tables and only the stalls and bypasses stated here. Both check ownership
of entries and slots, data, order and deadlock, and both run with
``make model``. Both pass, and the variants with rule 6 switched off find
the deadlock that it removes, with one home and crosswise with two homes.
The document Orcasta-IOB protocol models gives the sizes, results and
counterexamples, and states what each model leaves out.

For the ECO revision the message model is extended with the relaxed rule,
the cancel decided at the data step and a live RO_ENABLE, and it passes with
the same checks, the order check narrowed for relaxed data. With the cancel
taken away from every write it finds the deadlock of rule 6 again, so the
exemption of relaxed writes keeps the rule for all others. The pipeline
model is not extended.


3. Memories
===========

All 18 macros are the kit's two-clock register-file abstracts with one write
port (write clock and bit mask) and one registered read port. They are listed
below.

================================ ============================ ============================ =========== =========== ==================================================
Buffer                           Macros                       Organization                 Write clock Read clock  Index
================================ ============================ ============================ =========== =========== ==================================================
Write data buffer                8 x fakeregfile_64x64        64 lines x 512 bits          clk_pcie    clk_core    Write slot, freed when its data is sent
Completion data buffer           8 x fakeregfile_128x64       128 lines x 512 bits         clk_core    clk_pcie    Completion slot, allocated in order at the split
Tracker payload, data side       1 x fakeregfile_64x64        64 x 64 bits                 clk_core    clk_core    Tracker entry, what TXDAT reads
Tracker payload, request side    1 x fakeregfile_64x64        64 x 64 bits                 clk_core    clk_core    Tracker entry, REQ fields for a late issue or resend
================================ ============================ ============================ =========== =========== ==================================================

Each data buffer macro holds one 8-byte lane of every line, and its 64-bit
write mask is fanned out from the lane's 8 byte enables beside the macro. Each
payload macro has exactly one reader, so TXDAT, a resend and RXDAT never
contend for a read port. The completion slot that RXDAT needs stays in
flip-flops. Write slots form a 64-entry ring and completion slots a 128-entry
ring, both allocated in order by the split engine and freed in order through
published pointers.

The macros' Liberty models are typical only. Sign-off derates them by 10%,
and every macro timing figure in this document is an estimate until a
characterized model exists. The project's behavioural models carry the pins
of the abstracts.


4. Clocks and crossings
=======================

4.1 Clocks
----------

``clk_pcie`` and ``clk_core`` run at 1.0 GHz and are asynchronous to each
other. Each has its own tree rooted at its pin, and each macro's clock pins
hang on the register tree of their clock. Setup is met at SS, 0.63 V and
100 C with OCV, and hold also at FF, with 30 ps of setup and 10 ps of hold
uncertainty. Scan shift runs at 100 MHz on both clock pins.

4.2 Crossings
-------------

Every signal that crosses between the domains is listed below. Multi-bit
values cross either as Gray codes that step by at most one per source cycle,
or through a buffer or register whose content is read only after a
synchronized pointer shows it settled.

=========================== ============== ============================================================
Signal                      Direction      Method
=========================== ============== ============================================================
Request FIFO pointers       both           Gray, two-stage synchronizer
Request FIFO entries        pcie to core   Flip-flops read behind the synchronized write pointer
Write data                  pcie to core   Write data buffer, read behind the request FIFO
Completion data             core to pcie   Completion data buffer, read behind the fill pointer
Error flags                 core to pcie   128 flip-flops, written with each fill, read behind the fill pointer
Fill pointer (8 bits)       core to pcie   Gray, steps by at most one a cycle over filled slots
Free pointer (7 bits)       core to pcie   Gray, steps by at most one a cycle over freed slots
Counters (2 x 16 bits)      core to pcie   Gray, step by at most one a cycle
NODE_ID, RO_ENABLE          pcie to core   Synchronizer, NODE_ID changed only while idle,
                                           RO_ENABLE (one bit) at any time
Link control                both           Single bits, two-stage synchronizer (section 6.2)
=========================== ============== ============================================================

Returned lines fill completion slots out of order. The fill pointer and the
free pointer therefore advance by at most one slot per cycle and only over
filled or freed slots, so that their Gray code never changes more than one
bit between samples. The stray counter can see two events in one cycle, one
on each receive channel. For the same reason its published value steps by at
most one per cycle and catches up after a run of such cycles.

Crossing paths are constrained by ``set_max_delay -ignore_clock_latency`` of
one period (1.0 ns) with ``set_false_path -hold``. Clock groups are not used,
so that every crossing path is still timed against the period. No timing arc
passes through an array, so the buffers need no further exception.

4.3 Clock gating
----------------

Clock gates are the kit's integrated clock gate cells behind a wrapper. Every
register of 64 bits or more and every tracker entry is gated by its load
enable. The test enable of every gate is ``scan_en`` or ``test_mode``. A gated
register with a synchronous reset has its gate enabled while reset is held.

Each of the 36 register-file clock pins has a gate of its own
(``iob_macro_clock_gate``, an ICGx8DC), enabled by the write or read enable
that the macro receives, so that the pin sees an edge only in a cycle in
which its port writes or reads. The macro keeps its own ``wen_in`` and
``ren_in``. A read port that is not clocked holds ``rdata_out``, and every
consumer of read data uses it only in the cycle after its own read enable.
The bench cannot tell a gated port from an ungated one, so an assertion at
each consumer holds this rule (``a_payload_fresh`` in TXREQ and TXDAT,
``a_wbuf_fresh`` in TXDAT, ``a_cbuf_fresh`` in the PCIe side), and the fault
case ``fault_payload_read_dropped`` must fail the bench.

The clock-tree stage builds the trees with the gates' clock inputs taken
off, then hangs each gate beside its macro clock pin on the net that feeds
the nearest leaf buffer of its clock, where release 2.0 placed a BUFx12 of
its own for each pin. The ICGx8DC has about the drive of that buffer (37 ps
of output transition into 23 fF at SS against 32 ps), so the pin keeps a
buffer's transition. A gate of the wrapper's ICGx2 would give 114 ps at TT
and 177 ps at SS, against the 60 ps that sign-off allows at a register clock
pin. The project's clock check verifies the gate of every macro clock pin and
its enable in the final layout.


5. Ports and timing budgets
===========================

Every port belongs to one interface, whose prefix selects its budget. Every
output is driven from a flip-flop and every input is captured by a flip-flop
through at most a buffer, so the budgets hold with the clock at its mean
arrival. The budgets are listed below.

=============================== ============ ===========================================
Ports                           Budget       Reason
=============================== ============ ===========================================
``pcie_*`` inputs and outputs   350 ps       Controller abutted on the west edge
``chi_*`` inputs and outputs    500 ps       Channel to the mesh crosspoint
Other ports, ``func``           500 ps
Every port, ``shift``           2 ns         100 MHz shift
=============================== ============ ===========================================

``pcie_cpl_ready`` is the one input with logic behind it. The completion
output register must decide on the same edge whether it holds or advances, so
``pcie_cpl_ready`` drives the enables of that register's clock gates and the
load enable of the stage feeding it. After the 350 ps input delay, this path
has 650 ps, from which the 30 ps setup uncertainty and the clock gate's enable
setup time are taken. A registered ready would make the controller see it a
cycle late and halve the completion rate.


6. Resets
=========

6.1 Reset of each domain
------------------------

Each reset is asserted asynchronously into a two-stage synchronizer of its
own clock and released through it. Two clocked stages without reset follow,
and only their output is distributed. All other flip-flops reset
synchronously, because ASAP7 has no scan flip-flop with an asynchronous reset.
Without the two stages, the asynchronous assertion would reach the data pins
of those flip-flops at any point of the cycle, where no setup or hold check
applies, and a register could leave reset one cycle before its neighbours (a
write-buffer address cleared while its write enable still captures 1). With
them, both edges of the distributed reset are timed paths, and the logic
enters reset on the third edge after the port falls. In test mode the
distributed reset follows the port. Only control state is reset. Wide data
registers that are always written before they are read have no reset.

A reset of ``clk_pcie`` alone clears the PCIe side and its registers. The core
side keeps its state and stops reading the request FIFO. It finishes every
write line in the tracker under the rules of section 2, whether issued, held
by an older write to its line, or cancelled and waiting to reissue, sending
its data from the buffer. It finishes every issued read and discards its
data, drops the reads not yet issued, and then reports that it has drained.
A write held in the tracker is older than every request still in the FIFO,
so the writes performed are the oldest ones, and a younger write never
becomes observable without an older one. Dropping a held write while a
younger one that already holds its DBID is finished would break that. In the
ECO revision a relaxed write may be observable during the drain before older
ones, but the set of writes performed is the same. Only then are the
crossing pointers of both sides reset and ``pcie_rx_ready`` released, so no
buffer slot is reused while an old entry owns it (section 6.2). The core side
keeps its last NODE_ID, and in the ECO revision its last RO_ENABLE, while it
drains.

A reset of ``clk_core`` is the reset of the mesh port. The reset event must
also clear every home node, mesh buffer and crosspoint that can hold a
transaction of this port, so no transaction outlives it. The bridge keeps no
record of its transactions across the reset, and an old CompData would
otherwise be taken for the new request that holds its TxnID. The link restarts
through the activation handshake with L-credits counted from zero. The PCIe
side answers every outstanding read with a Completer Abort, keeps its
configuration and UR completions, forgets the line requests in flight and
resets its side of the crossings. No port accepts a transfer while its own
side or the crossing is in reset.

6.2 Link handshake
------------------

The two sides agree on the state of the crossings through two level signals.
The PCIe side drives ``up`` and the core side drives ``run``, and each is read
through a two-stage synchronizer on the other side. Neither side sees the
other's reset. Instead, each side keeps its signal low long enough for the
other side to see the low phase, and the core side keeps a flag that records
that it has seen ``up`` low. The signals are listed below.

======================== =========== ============================================================
Signal                   Side        Meaning
======================== =========== ============================================================
``up``                   PCIe        The PCIe side is out of reset and offers traffic
``run``                  core        The core side accepts traffic
``traffic_en``           PCIe        Registered ``up`` and synchronized ``run`` while
                                     ``core_lost`` is low, gates ``pcie_rx_ready``
``core_lost``            PCIe        ``run`` fell while ``up`` was high, outstanding reads are
                                     aborted
``abort_done``           PCIe        Every outstanding read has its Completer Abort
``drain_req``            core        ``up`` fell while ``run`` was high, the tracker's writes and
                                     issued reads are finished (section 6.1)
``drain_done``           core        No tracker entry is left
Up-seen-low flag         core        Set while synchronized ``up`` is low, cleared once ``run``
                                     has been high for 3 cycles, no reset
``xing_srst_n``, PCIe    PCIe        Crossing reset of the PCIe side
``xing_srst_n``, core    core        Crossing reset of the core side
======================== =========== ============================================================

Each side applies the following rules on the edges of its own clock:

1. The PCIe side raises ``up`` after 15 consecutive ``clk_pcie`` cycles out of
   reset in which ``up`` and synchronized ``run`` are both low and neither
   ``core_lost`` nor ``abort_done`` is high.
2. The core side raises ``run`` when synchronized ``up`` is high, the
   up-seen-low flag is set, ``drain_done`` is low, and ``run`` has been low
   for at least 7 ``clk_core`` cycles since the core reset or since it last
   fell.
3. When the core side sees ``up`` low while ``run`` is high, it asserts
   ``drain_req`` and lowers ``run`` on ``drain_done``.
4. When the PCIe side sees synchronized ``run`` fall while ``up`` is high,
   after it has seen ``run`` high since ``up`` rose, it asserts ``core_lost``
   and lowers ``up`` on ``abort_done``.
5. The PCIe crossing reset is asserted once ``up`` and synchronized ``run``
   have both been low for 8 cycles out of reset, and it is released on the
   edge that raises ``up``. The core crossing reset falls and rises with ``run``.
6. When the core crossing reset is asserted, the fill pointer and free pointer
   publishers hold their published Gray value for 4 ``clk_core`` cycles and
   then clear it.

The counts cover the synchronizers and the handshake's own register stages.
Fifteen cycles of ``up`` low are always seen by the core side, and a rise of
``run`` that was already on its way when ``up`` fell has arrived by then.
Seven cycles of ``run`` low are always seen by the PCIe side. The PCIe
crossing reset is not driven by ``rst_pcie_n``, because a core side that is
still draining reads the request FIFO's write pointer, which must not jump.
It waits 8 cycles because a rise of ``run`` can arrive up to 6 cycles after
``up`` falls. The pointer publishers hold their value so that the PCIe side
has seen ``run`` fall, and has stopped reading, before the pointers return to
zero through their synchronizers.

The up-seen-low flag closes a deadlock in which a core reset longer than the
abort hides the fall and rise of ``up`` from the core side, which would then
never raise ``run``. The flag has no reset and keeps sampling while
``rst_core_n`` is held, so it catches a low phase of ``up`` that lies within a
long core reset. It is cleared only by a ``run`` pulse of at least 3 cycles,
which the PCIe side always catches and answers with an abort that lowers
``up``. After a core reset in a running session the flag therefore stays clear
until ``up`` has fallen. A shorter ``run`` pulse, which the PCIe side may have
missed, leaves the flag set, so ``run`` can rise again without a new low phase
of ``up``. At power-up the PCIe reset holds ``up`` low, which sets the flag.
Because the flag and the synchronizers have no reset, both clocks must run
while either reset is held.

Every case is listed below with the time from the start of the reset until
``traffic_en`` rises again. The times come from a unit simulation of both
link controllers with their reset synchronizers, the request FIFO and the
fill pointer, with ``clk_pcie`` at 1.000 ns and ``clk_core`` at 0.997 ns. In
that simulation the drain takes 20 ``clk_core`` cycles and the abort 10
``clk_pcie`` cycles unless stated otherwise.

====================================== ============================================================== ================
Case                                   Sequence                                                       Unit run
====================================== ============================================================== ================
Power-up, both released together       ``up`` rises 19 cycles after the release, 4 in the reset       24 cycles after
                                       synchronizer and 15 with both signals low, then ``run`` and    the release
                                       ``traffic_en`` follow
Both resets, 0.3 ns                    ``up`` and ``run`` fall on the third edge, then the power-up   24.9 ns
                                       sequence follows
PCIe reset alone, 0.3 ns or 3 cycles   ``up`` falls on the third edge, the core side drains and       49.9 ns
                                       lowers ``run``, the PCIe crossing reset is asserted 8 cycles
                                       after ``run`` is seen low, and ``up`` rises 7 cycles later
PCIe reset alone, 500 cycles           As above, with the count of cycles starting at the release     524.9 ns
PCIe reset alone, 1,000-cycle drain    As above, with ``run`` held until the last tracker entry       1,026.9 ns
                                       finishes
Core reset alone, 0.3 ns or 3 cycles   ``run`` and the core crossing reset fall on the third edge,    37.9 ns
                                       the PCIe side asserts ``core_lost``, aborts the outstanding
                                       reads and lowers ``up``, then the power-up sequence follows
Core reset alone, 500 cycles           ``up`` falls and rises again during the reset, the flag        514.9 ns
                                       keeps the low phase, and ``run`` rises 12 cycles after the
                                       release (4 in the synchronizer, 7 low, 1 register)
Core reset alone, 1,000-cycle abort    As the short core reset, with ``up`` held until every          1,027.9 ns
                                       Completer Abort is sent
Core reset during a drain              ``run`` falls by reset, no abort is needed because ``up`` is   59.9 ns, core
                                       already low, and the power-up sequence follows                 reset 5 ns
                                                                                                      after the PCIe
                                                                                                      reset
PCIe reset during an abort             The PCIe reset clears ``core_lost`` and ``up``, and the        Not timed
                                       power-up sequence follows
Core reset within 3 cycles of run      The PCIe side may miss the ``run`` pulse, the flag stays       Random part
                                       set, and ``run`` rises again after the release
====================================== ============================================================== ================

A random part of the same simulation applies 1,000 resets of either domain
or both at random times for each seed. ``make check-link`` runs the
simulation with seeds 1 to 3 and finds no deadlock and no pointer reuse, and
``make check-link-bad`` shows it catching a core side that restarts without
the joint pointer reset. The figures above are from seed 1. Before the two
clocked stages were added every figure was 2 ns shorter.
``pcie_rx_ready`` is high only while ``traffic_en`` is high. From a PCIe or
joint release, from ``drain_done`` or from ``abort_done``, the sequence takes
22 to 25 ``clk_pcie`` cycles in the unit run, and after the release of a core
reset alone, with ``up`` already high, about 15. Both are within the 32
cycles that the interface specification allows.


7. Test
=======

Scan is full. Every flip-flop is on a chain except the first stage of each
data synchronizer (70 flip-flops, 71 in the ECO revision) and the 4
asynchronously reset flip-flops of the two reset synchronizers, which have
no scan equivalent in the kit. The
two clocked stages behind each reset synchronizer are on the chains. After
scan insertion, 19,487 flip-flops of the base are scan flip-flops.

The 16 chains are first stitched by location on a first global placement, in
stripes from west to east, so that placement sees them. They are shared
between the clocks in proportion to their scan flip-flops, which gives 10
chains on ``clk_pcie`` and 6 on ``clk_core``. Chain i runs from
``scan_in[i]`` on the north edge to ``scan_out[i]`` below it on the south
edge, and the chains take their ports in the order of the mean x position of
their flip-flops.

Once the clock tree is built, the chains are stitched again on it, because a
hop between two flip-flops on different leaf nets of the tree needs hold
cells where one on a single leaf net needs none. Each chain keeps its clock
and its ports. The leaves of a clock are put into one order, which is then
cut into the clock's chains, so the chains of a clock stay balanced to one
flip-flop and a chain may end, and the next begin, inside a leaf. Within a
leaf the order runs by nearest neighbour. From the last flip-flop of a leaf
the order moves to the nearest leaf whose first hop reaches the 8 ps margin
of hold repair at the fast corner, estimated from the timer's clock arrivals
with OCV, pessimism removal and the 10 ps uncertainty, and with the
flip-flop's own clock-to-output, wire and hold time read from its hop before
the restitch. Where no near leaf reaches it, the hop with the most slack is
taken. No chain mixes clocks or ends on a synchronizer's first stage.

Visiting each leaf's flip-flops together makes the links longer than the
snakes: on the base, 49.2k um from flip-flop to flip-flop against 30.9k um,
which took the routed wire 4.4% above release 2.0's. The placement is
therefore improved on the new links, and again around the hold cells after
repair, with the tree's buffers and gates held where the tree put them, so
that the clock arrivals that the restitch judged stay. Hold repair runs as
before, with the same margin, uncertainty and cells.

The chains of the released base layout are listed in the integration notes,
section 7, from the trace of its final netlist. A new layout can change the
order, so the test program takes it from the final netlist.

``scan_en`` reaches the scan enables through a two-level buffer tree placed
by location, with a fanout of at most 32 at each level. The test enable of
the 223 clock gates (36 at the register files), the OR of ``scan_en`` and
``test_mode``, gets a tree of its own in the same way. Both modes hold that
net constant, so timing repair does not see its slew, which sign-off checks
(run R07).

The test ports are set as follows in each mode.

============== ============ ============= ===========================================
Mode           ``scan_en``  ``test_mode`` Effect
============== ============ ============= ===========================================
Functional     0            0             Synchronized resets, gates by load enable
Shift          1            1             Chains shift at 100 MHz, every gate open
Capture        0            1             Resets follow their ports, gates open
============== ============ ============= ===========================================


8. Floorplan
============

8.1 Outline and pins
--------------------

The outline is a rectangle with its long edges west and east. The floorplan
stage sizes it from the areas of the synthesized netlist at 48% starting
utilization of standard cells and macros over the core (section 9.2). The die
is 133.758 um wide and 212.490 um tall, a ratio of 1.589, and the core lies
1.08 um inside it on every side. The utilization is set high for die cost.
Signals are routed on M2 to M7, and M8 and M9 carry only power.

The pins are placed by interface as listed below. Positions on the west and
east edges are measured from the south edge of the die. The three sections of
the east edge are as long as their pin counts require.

================================================== ======= ============================== ========
Ports                                              Edge    Position                       Layers
================================================== ======= ============================== ========
``pcie_rx_*``                                      west    y = 108 to 210 um              M4, M6
``pcie_cpl_*``                                     west    y = 2 to 104 um                M4, M6
``clk_pcie``, ``rst_pcie_n``                       west    Middle                         M4
``chi_txdat_*``                                    east    y = 122 to 210 um              M4, M6
``chi_req_*``, ``chi_rxrsp_*``, ``chi_link_*``     east    y = 91 to 122 um               M4, M6
``clk_core``, ``rst_core_n``                       east    Middle                         M4
``chi_rxdat_*``                                    east    y = 2 to 91 um                 M4, M6
``scan_in[i]``                                     north   Evenly spaced, west to east    M5
``scan_en``                                        north   Middle                         M5
``scan_out[i]``                                    south   Below ``scan_in[i]``           M5
``test_mode``                                      south   Middle                         M5
================================================== ======= ============================== ========

Each clock tree is rooted at its pin in the middle of the edge of its own
band.

8.2 Macro spine
---------------

The 16 data buffer macros form a spine between the PCIe band in the west and
the core band in the east. Eight macros of either kind stack to 224 um
(64x64) or 269 um (128x64), against a half of 105.165 um, so the spine holds
three columns of three, three and two macros in each half. Each column carries
write data buffer macros in its northern half, on the inbound data path, and
completion data buffer macros in its southern half, on the read path. The
macros stack from the north and south core edges at whole rows, on pitches of
30.24 um and 35.64 um, so that both halos stand between stacked macros and
every macro's supply rails get a strap.

Every macro has all its pins on its west edge on M4 when placed in R0. The
columns and the tracker payload macros are placed as listed below.

================== ========= ============ ============= ====================================
Macros             Count     x (um)       Orientation   Pin edge faces
================== ========= ============ ============= ====================================
Column 0           3 + 3     49.676       R0            PCIe band
Column 1           3 + 3     58.068       MY            Shared channel, 16 um
Column 2           2 + 2     82.508       R0            Shared channel, 16 um
Tracker payload    2         111.780      MY            East core edge, 12.38 um
================== ========= ============ ============= ====================================

Column 1 stands back to back with column 0, and columns 1 and 2 face each
other across one shared channel that is twice the least channel of 8 um. The
spine runs from x = 49.79 um to x = 90.87 um. Its position divides the rest of
the core width in proportion to the cell area on each side (section 9.3). The
two tracker payload macros are stacked about the middle of the core height,
halfway between the spine and the east core edge, with their pins toward the
CHI port. The narrowest channel in front of a pin edge is the 12.54 um between
the payload macros and the core edge.

Each macro's x is moved east to a fixed offset from the 0.144 um track grid
of M3 and M5, 0.140 um in R0 and 0.036 um in MY. The register files' pins stop
24 nm short of the ends of their own supply rails, and at other offsets the
router cannot cover a pin without breaking end-of-line spacing on M4 (run
R03, 244 violations at the mirrored column).

Every macro has a halo of 1 um. Two soft blockages of 16 by 8 um at the inner
mouths of the shared channel keep the global placer from filling them, while
buffers can still be legalized there. The placement script finds the macros by
master name and instance path, derives the macros per column from the core
height, places them by rule and stops if a column overflows its half or the
spine leaves no channel to a core edge.

Above the macros only M6 runs east to west, because the macros block M1 to M4,
M5 and M7 are vertical, and M8 carries power. Each macro's 64 write-mask bits
are therefore fanned out from its 8 byte enables inside its channel rather
than driven across the spine. The M6 use over each column is given in section
9.4.

8.3 Power grid
--------------

The grid is built from the layers listed below.

================= ========== ========== ==================================================
Layer             Width      Pitch      Use
================= ========== ========== ==================================================
M1, M2            0.018 um   Each row   Followpins along the standard cell rows
M5                0.12 um    5.4 um     Straps over the standard cells
M6                0.288 um   5.4 um     Straps over the standard cells and the macros
M7                0.544 um   10.8 um    Straps under the mesh, vertical
M5, macro grid    0.12 um    2.16 um    Straps across the macros' M4 supply rails
M7, macro grid    0.544 um   4.32 um    Straps over the macros
M8, M9            1.6 um     10.8 um    Mesh, the 24 M9 straps are the supply pins
================= ========== ========== ==================================================

Over the macros the macro grid's M5 straps cross the macros' M4 supply rails
and reach the mesh through M6 and M7. Each via level lands on a strap of legal
width, with a cut pitch of 0.078 um from M6 to M8 and 0.114 um from M8 to M9,
because stacked vias from M6 straight to M9 broke the deck's width and via
spacing rules (V6.S.1-2-3, M6.W.2, M7.W.2, V7.M7.EN.1). The first grid left M6
free over the spine, but with thin straps and some macro rails unconnected the
flow's drop estimate read 15.9%. The grid was then made denser and the M6
straps now run over the macros at 5.4 um. Global routing still finds M6 at
29% to 46% over the columns, inside the 75% of review finding DR-13.

The two inner columns of the spine abut, and the grid generator drops a
macro-grid strap that lies in the neighbour's halo. The first M7 strap of the
macro grid is therefore centred 1.512 um inside each macro, which keeps two
straps of each net over every macro in both orientations. At 1.08 um the
mirrored column kept a single ground strap on M7, and sign-off read 2.07% of
drop on VSS at one of its macros (run R06).

Static IR drop must stay within 2% per rail, which is 12.6 mV at 0.63 V,
counting 3 mW for each macro. At 0.63 V that is 4.8 mA per macro and 86 mA for
all 18, of which the six macros of one column draw 29 mA. The flow's own
estimate on the routed layout of commit 756a3bc reads 0.84% on VDD and 1.12%
on VSS. Sign-off's analysis works at 0.7 V with the workload's activity, in
which each write-buffer macro draws 8.5 mW (run R06), so its figures are
higher. They are reported in the run records.

8.4 Placement and global route
------------------------------

The first placement (commit bb9dde7) runs timing-driven and
routability-driven global placement at a target density of 60%, and its
utilization after placement is 54.4%. Its results are listed below. Setup
is checked at the slow corner and hold at the fast corner.

========================================================= ====================
Figure                                                    Value
========================================================= ====================
Setup slack, ``clk_pcie``, placed, ideal clocks           -32.3 ps, 3 endpoints
Setup slack, ``clk_core``, placed, ideal clocks           +105.1 ps
Clock tree buffers                                        789 BUFx12
Clock tree sinks                                          17,946
Setup slack, ``clk_pcie``, after clock tree, global route +96.6 ps
Setup slack, ``clk_core``, after clock tree, global route +102.7 ps
Hold slack, after clock tree, global route                +8.0 ps
Global route overflow                                     0
Routing use, M6                                           26.7%
Routing use, M4                                           24.9%
Routing use, all layers                                   16.9%
========================================================= ====================

The three failing endpoints of the placed design lie in the decoder. Their
path starts at the skid buffer's valid register
(``u_pcie_side.u_rx.skid_valid_q``) and runs through an eight-stage adder
ripple into the decoder's info register (``u_decode.info_q``). After the clock
tree, the global route and repair, with propagated clocks at both corners,
every path meets setup with at least 96.6 ps and hold with 8.0 ps. Macro arcs
come from the typical-only models (section 3), so these figures are
estimates. No result of detailed routing, extraction or sign-off timing is
recorded yet.


8.5 Workload power
------------------

Sign-off gives the workload power from its own simulation of the bench's
workload run, with each register-file macro counted at the 3 mW of the
specification and each instance's internal, switching and leakage power
added. The register files' abstract view is typical only and charges
1.345 pJ on every rising and every falling edge of each clock pin,
whatever the port's enable, so an ungated pin costs 2.69 mW at 1 GHz. In
release 2.0 (run R25) the 36 pins took 96.8 mW of the 172.4 mW, and the
standard cells about 19 mW.

Each pin is now clocked only in cycles in which its port writes or reads
(section 4.3), so the saving is 2.69 mW times the idle fraction of each
port at the workload's activity. The derivation is listed below.

=============================== ========= ========== ========== ============
Macros                          Pins      Write use  Read use   Saving
=============================== ========= ========== ========== ============
Write buffer, W0 to W7          8 + 8     8.8%       8.8%       39.3 mW
Completion buffer, C0 to C7     8 + 8     47.9%      47.9%      22.4 mW
Tracker payload, REQ            1 + 1     56.8%      1.6%       3.8 mW
Tracker payload, DAT            1 + 1     8.8%       8.8%       4.9 mW
Total                           36                              70.4 mW
=============================== ========= ========== ========== ============

The 36 gates add their own clock and enable power, a few tenths of a
milliwatt. The write-buffer lanes are enabled only when one of their bytes is
written, so their pins save a little more than the table gives. The figure
rests on the typical-only view and its flat energy per edge, so the saving
and the resulting power figure are estimates, not measurements of a
characterized macro. The figures of release 2.1 are given in section 10.3.


9. Sizes and margins
====================

9.1 Cells by unit
-----------------

The first estimate of cells by unit is given below beside the counts of the
first synthesis at 35 tracker entries, made with the slow-corner libraries and
the functional constraints. Synthesized counts include every buffer that
synthesis placed, and each macro counts as one cell. Clock gates and buffers
are counted in the unit that holds them, so the estimate's 7,000 cells of
clock gates, synchronizers and buffers stand against the synchronizers, the
reset and link control and the top level. The area includes the 18 macros at
their Liberty area, 4,495 um2 in all, with 16 of them in the buffer wrappers
and 2 in the CHI port.

============================================== ========= ========= ========= ========= =========
Unit                                           Estimate  Estimate  Synthesis Synthesis Area
                                               flops     cells     flops     cells     (um2)
============================================== ========= ========= ========= ========= =========
Input stage and decoder                        1,400     3,000     1,945     7,085     1,129
Attribute mapper and registers                 1,400     5,000     1,310     3,471     579
Split engine and aligner                       1,200     5,000     1,257     3,537     559
Request FIFO, 16 deep                          1,900     3,500     1,555     3,973     785
Request tracker                                5,500     16,000    4,779     13,487    2,373
CHI port, counters, payload macros             1,600     4,000     1,642     5,417     1,316
Completion assembler, error flags, pointers    3,200     8,500     5,303     10,416    2,097
Data buffer wrappers, 16 macros                                    0         1,129     4,086
Synchronizers, reset, link control, top level            7,000     113       3,091     239
Total                                          16,200    52,000    17,904    51,606    13,163
============================================== ========= ========= ========= ========= =========

The estimate of the tracker is for 48 entries. The total lands within 1% of
the planned 52,000 cells, but the split differs from the estimate. The input
stage and decoder come out 4,085 cells over their estimate and the completion
assembler, which holds the output register and the completion scan stage,
1,916 over, while the mapper and the split engine come out under theirs. Of
the 51,606 cells, 839 (1.6%) are SLVT, against a limit of 25%.

``TRACKER_ENTRIES`` was set to the value that brings the total nearest 52,000
cells. Each size from 32 to 36 was synthesized, because synthesis shares logic
differently from one size to the next and the count does not rise evenly. The
counts are listed below.

========== ========== ============ ============
Entries    Cells      Registers    Area (um2)
========== ========== ============ ============
48         69,743     22,650       15,691
32         51,113     17,457       12,974
33         50,627     17,605       12,988
34         51,115     17,615       13,126
35         51,606     17,904       13,163
36         52,415     18,190       13,458
========== ========== ============ ============

35 entries give 51,606 cells, the nearest to 52,000, and were chosen. At 48
entries the tracker alone held about 29,500 cells and 9,894 registers, against
its estimate of 16,000 cells and 5,500 flip-flops, because the age matrix
grows with the square of the entry count and the state with the count. The
entry count therefore absorbs the difference, and the figures below are for
35 entries.

The planned size of about 52,000 cells was an estimate, and the slice as
built has about 59,000. The RTL changes after the freeze add function that
the statement of work requires. The non-posted queue keeps posted writes
moving while completions are held back (DR-16), and the completion
descriptors of section 9.11 let reads of one line run at one line per cycle
(DR-22), and every tracker entry can hold an early grant (DR-30, section
9.13). The entry count stays at 35, because it sets the read latency bound,
and no function is cut or added to come back to 52,000. The netlists are
listed below, with macros counted as cells as above.

=============================================== ========== ============ ============
Netlist                                         Cells      Registers    Area (um2)
=============================================== ========== ============ ============
RTL freeze, first synthesis                     51,606     17,904       13,163
Second review, non-posted queue (3d5da0c)       55,973     18,606       13,629
47 completion descriptors                       57,031     19,529       13,905
Descriptors and per-entry grants (f54fe5d)      58,787     19,617       14,062
=============================================== ========== ============ ============

Synthesis moves by up to about 1,200 cells between runs on nearly the same
RTL, most of it in the decoder's window match, so the area is the steadier
figure. The descriptors add 973 registers and 395 um2 in the completion scan
and builder, and the decoder and the non-posted queue lose 50 registers by
carrying the last byte instead of the end byte and end DW.

The specification's cell ceiling is 104,000 cells, twice the planned size.
Cell counts move with synthesis settings and with the logic that synthesis
shares, as the uneven counts above show, so the ceiling leaves room for that
movement and is not the size that the design is built to. The planned 52,000
cells remain the estimate, and every synthesized count is reported beside it.

9.2 Core outline
----------------

The core area follows from the cell and macro areas at 48% utilization, and
the width and height from the 1.6:1 ratio. The floorplan stage sums the areas
of the synthesized netlist from the cells' and macros' abstracts, 8,696.7 um2
of standard cells and 4,588.0 um2 of macros, and divides by 0.48 for a target
core area of 27,677 um2. The height is taken first, as the square root of 1.6
times that area (210.4 um), rounded to 779 rows of 0.27 um, which is
210.330 um. The width is the target area over that height, rounded to 2,437
sites of 0.054 um, which is 131.598 um. The core is then 27,679 um2 at 48.00%
utilization. Scan flip-flops, which are larger than the plain flip-flops that
the floorplan counts, tap cells and repair buffers raise the utilization to
54.4% after placement.

The figures are compared below with the two estimates made before synthesis.
The first estimate is the planning figure of 8,000 um2 of cells. The second
counts 16,200 scan flip-flops at 0.365 um2 and 35,800 other cells at about
0.09 um2.

================================ =============== ================= ===============
Quantity                         Planning        Count-based       As built
================================ =============== ================= ===============
Standard cells                   8,000 um2       9,100 um2         8,696.7 um2
Macros, 10 x 64x64 (8.36 x 28.0) 2,341 um2       2,341 um2         2,340.8 um2
Macros, 8 x 128x64 (8.36 x 33.6) 2,247 um2       2,247 um2         2,247.2 um2
Core area                        26,230 um2      28,520 um2        27,679 um2
Core width                       128.0 um        133.5 um          131.598 um
Core height                      204.9 um        213.6 um          210.330 um
Half height                      102.4 um        106.8 um          105.165 um
Utilization at the floorplan     48%             48%               48.00%
================================ =============== ================= ===============

The tightest margin is the southern stack of three 128x64 macros. It takes
101.25 um at the whole-row pitch against the 105.165 um half and leaves
3.9 um, so the core must stay at least 202.5 um (750 rows) tall. The northern
stack of three 64x64 macros takes 84.24 um and leaves 20.9 um. Between the two
stacks a band of 24.84 um is left, through which the request FIFO and the
control signals cross the spine on every layer.

9.3 Spine and channels
----------------------

The spine is three columns of 8.36 um and one shared channel of 16 um, which
is 41.08 um in all. The estimate before placement put a channel of 8 um in
front of each column, for 49.1 um. Placing columns 0 and 1 back to back, with
column 0's pins toward the PCIe band, saves one channel. In the shared channel
the 1 um halos leave 14 um of rows for the mask drivers and hold buffers of
the two macros that face each other. A write data buffer macro needs about 8
mask drivers and 70 hold buffers, about 12 um2, so two of them take about
24 um2 of the 393 um2 of rows beside a 64x64 macro, about 6% before routing
repairs.

The spine leaves 90.52 um of rows. Its position splits them in proportion to
the cell area on each side, counting the payload macros on the core side,
into a PCIe band of 48.71 um and a core band of 41.81 um. The estimate was 30
and 49 um, but the PCIe side came out larger than estimated (section 9.1).

9.4 Spine crossing on M6
------------------------

The westmost column in its northern half was expected to be the worst. Its
macros' pins face west, so their read data must cross the column to reach the
core band, and the write data of the two other columns crosses it from the
PCIe band. The nets that cross it were estimated as below.

============================================================= =========
Nets over the western column, northern half                   Estimate
============================================================= =========
Write data and byte enables of 5 macros further east (5 x 72) 360
Write address and enable of 2 further columns                 14
Read data of its own 3 macros                                 192
Read address and enable of its own column                     7
Control and status                                            about 30
Total                                                         about 600
============================================================= =========

Driving the 64-bit write masks across instead of the 8 byte enables would add
5 x 56 = 280 nets and give about 880. The limit is 75% of the M6 tracks over a
stack. The macro grid has no M6 straps (section 8.3), so every M6 track at the
0.064 um pitch over a stack is free. The global route of the first placement
counts the M6 nets that cross each stack, listed below.

========== ========== ======= ======== ======== ======
Column     x (um)     Half    Nets     Tracks   Use
========== ========== ======= ======== ======== ======
0          49.79      North   503      1,315    38%
0          49.79      South   509      1,579    32%
1          58.15      North   519      1,315    39%
1          58.15      South   506      1,579    32%
2          82.51      North   333      876      38%
2          82.51      South   390      1,052    37%
========== ========== ======= ======== ======== ======

Every stack stays well below 75%. The busiest crossing carries 519 nets,
against the estimate of about 600.

9.5 Pins
--------

Each half of the west edge carries 644 or 645 pins of one stream over 102 um
(the inbound half has ``pcie_rx_np_ready`` as well), where
there are 2,125 M4 and 1,594 M6 tracks. With the pins shared between the two
layers, each pin has about 6 M4 or 5 M6 tracks. The east edge carries 1,547
pins in three sections whose lengths follow their pin counts. TXDAT takes 660
pins over 88 um in the north, RXDAT 660 over 89 um in the south, and REQ,
RXRSP and the link signals 227 over 31 um between them. Each pin there has
about 5 M4 or 4 M6 tracks.

9.6 Request FIFO depth
----------------------

A FIFO slot returns to the writer only after the round trip of the pointers.
The write pointer's Gray register, two synchronizer stages and the phase take
4 cycles, the read register 1, the pop 1, the read pointer's Gray register 1,
its synchronizer and phase 3 and the full flag 1, about 11 cycles in all. One
line per cycle needs at least 11 slots. A depth of 8 would allow only 8 lines
per round trip, 730 to 800 lines per 1,000 cycles depending on phase, and 16
leaves 5 slots for phase and scheduling jitter. The phases run of the bench
steps the ``clk_core`` phase in 20 steps of 50 ps and fails if 4 KB writes
fall below 950 lines per 1,000 cycles at any step; they keep 1,000. Its 4 KB
reads, at a fabric read latency equal to the tracker entry count, keep at
least 889 at every step, the read bound of section 9.9.

9.7 Completion slots
--------------------

A read line holds its completion slot from its split to the read of its
beat into the output stage. That is 5 cycles to cross the FIFO, 2 to issue, the fabric latency L, 2
to capture and write the line, 4 to publish the fill pointer, up to C/64 - 1
waiting for the rest of its completion of C bytes, and 4 to read the buffer
and send the beat, about L + 16 + C/64 cycles. The builder waits for every
line of a completion because a failing line replaces the whole completion.

A read that finds the slots of all its lines free takes them at its start.
Otherwise a read at the queue head starts once 16 slots are free, and takes
16 more each time it reaches the end of those it holds, if they are free.
When they are not, the read stops and stays at the queue head, and posted
TLPs pass it, so no line waits in the split engine and no posted TLP waits
for a completion slot. At one line per cycle the lines cut in the last
L + 16 + C/64 cycles hold slots, and the next 16 are free while that count
is at most 128 - 16. This gives L + C/64 <= 96. With C at 4,096 bytes that
allows L = 32, so a completion is capped at 1 KB whatever Max_Payload_Size
is. At C = 1,024 the bound is L <= 80, above the tracker's bound at every
supported entry count (section 9.9). A read that needed the slots of all 64
lines at once could start only when the read two ahead of it had left,
which gives L + C/64 <= 49 and held 4 KB reads with 64 entries to 815 lines
per 1,000 cycles at L = 60. The bench run ``read_mps`` measures 1,000 lines
per 1,000 cycles at MPS 1,024, 2,048 and 4,096 bytes with 35 entries, and the
project's read rate case 1,000 with 64 entries at L = 60. The slot figures
are estimates.

Reads of one line need few slots but one completion descriptor each, and the
descriptors are sized for them in section 9.11.

9.8 Write slots
---------------

A write line holds its write slot from its split to the publication of its
freed slot. That is 5 cycles to cross, 2 to issue, the latency Lw from the REQ
flit to CompDBIDResp at the pins, 1 to capture it, 1 to decide, 2 to read the
buffer, 1 for the TXDAT register, 1 to free the slot and 5 to publish the free
pointer, about Lw + 18 cycles. The 64 slots sustain one line per cycle up to
Lw = 46. A write entry is held from allocation until its data is sent and its
Comp has arrived. Counted from allocation like a read entry (section 9.9),
that is about Lw + 7 cycles, so with 35 entries the tracker sets the bound
first, at about Lw = 28. Both bounds are estimates.

9.9 Tracker entries
-------------------

The requirements ask for one read line per cycle while the fabric latency L
is within the tracker entry count. A read entry is allocated in the cycle
its line request leaves the request FIFO. Its REQ flit is on the pins two
cycles later, and the entry can be allocated again two cycles after its
CompData is on the pins. At a fabric latency L at the pins each read
therefore holds its entry for about L + 4 cycles, and reads sustain one line
per cycle only while L <= TRACKER_ENTRIES - 4, which is 31 cycles at 35
entries. Above that bound the rate is about 1,000 x TRACKER_ENTRIES / (L + 4.5)
lines per 1,000 cycles, 886 at L = TRACKER_ENTRIES with 35 entries and 934
with 64, so the requirement is missed at its own point. A hold of L + 2, with
one register at each port, would still give less than 950 at
L = TRACKER_ENTRIES below 38 entries.

The rates of back-to-back 64-byte reads with 35 entries, measured by the
bench's workload run, are listed below against that prediction.

=============== ============ ============
L (cycles)      Predicted    Measured
=============== ============ ============
35              886          896
40              787          793
60              543          543
=============== ============ ============

4 KB reads run at 896 at L = 35. The project's read rate case measures 1,000
up to L = 31 with 35 entries and up to L = 60 with 64, and 941 at L = 64.


9.10 Non-posted queue
---------------------

The non-posted queue holds NP_DEPTH = 4 decoded TLPs of 141 bits each. The
controller may start a non-posted TLP on an edge where ``pcie_rx_np_ready``
is high, and the flag is formed as follows.

::

    pcie_rx_np_ready <= traffic_en && (pending + arrival + pcie_rx_np_ready < NP_DEPTH)

``pending`` counts non-posted TLPs from the cycle after their sop beat is in
the input register to the cycle after they leave the queue, which a read
that starts with only 16 lines' slots does with its last line, and
``arrival`` is 1 while a newly taken non-posted sop beat is in the input
register. When the flag for the next cycle is formed, at most two taken TLPs
are missing from ``pending``: the one in the input register and one that the
flag now shown may let in on the coming edge. Raising the flag admits one
more, so at most NP_DEPTH non-posted TLPs lie between the pins and the split
engine, and the queue has room for each one that reaches the decoder output.
Starts are subtracted a cycle late, which only delays a rise of the flag. A
controller that ignores the flag overflows nothing: the decoder then holds a
non-posted TLP while the queue is full, as before the queue existed.

Four entries is the least depth at which one non-posted TLP can start per
cycle, since ``pending``, ``arrival`` and the flag are each 1 in that steady
state. With descriptors raised to 64 in an experiment, back-to-back 64-byte
reads ran at 1,000 lines per 1,000 cycles at a depth of 4 and 500 at a depth
of 2. With the descriptors of section 9.11 they run at 1,000 at a depth of 4.
The queue has 579 flip-flops.

9.11 Completion descriptors
---------------------------

Every non-posted TLP writes one completion descriptor when it starts in the
split engine, and the completion scan releases it when it writes the TLP's
last completion record. A read of one line therefore holds its descriptor for
the whole round trip through the fabric. The steps of a 64-byte read at a
fabric latency L are listed below, counted in 1 ns cycles from the
``clk_pcie`` edge S that writes the descriptor, with both clocks in phase.

=========================================================== ===========
Step                                                        Edge
=========================================================== ===========
Header's sop beat taken at the pins                         S - 2
Decoder stage register                                      S - 1
Start: descriptor and line request register written         S
Request FIFO row and Gray write pointer                     S + 1
Two synchronizer stages on ``clk_core``                     S + 3
FIFO read register                                          S + 4
Tracker allocation, match and REQ decision                  S + 5
REQ flit register, flit on the pins                         S + 6
CompData on the pins                                        S + L + 6
RXDAT input register                                        S + L + 7
Completion buffer write and fill strobe register            S + L + 8
Filled flag                                                 S + L + 9
Fill pointer and its Gray register                          S + L + 10
Two synchronizer stages on ``clk_pcie``                     S + L + 12
Fill pointer register of the scan                           S + L + 13
Completion record written, descriptor released              S + L + 14
Builder beat register and completion buffer read            S + L + 15
Prefetch queue                                              S + L + 16
Output register                                             S + L + 17
Beat taken at the pins                                      S + L + 18
=========================================================== ===========

The descriptor is held for L + 14 cycles, and the completion leaves the pins
L + 20 cycles after its header arrived. Clocks in phase are the slowest case.
At every other phase the two crossings together take one cycle less, and the
descriptor is held for L + 13 cycles. A released descriptor can be written
again on the next edge, so back-to-back one-line reads take a descriptor for
L + 15 cycles each. With the 16 descriptors of earlier revisions they ran at
16 / 46 of a line per cycle at L = 31, which the bench measured as 350 lines
per 1,000 cycles.

One line per cycle up to the tracker's bound of L = TRACKER_ENTRIES - 4
(section 9.9) needs L + 15 = TRACKER_ENTRIES + 11 descriptors, 46 at 35
entries. The slice has TRACKER_ENTRIES + 12 = 47, one more than the round trip
needs, for a synchronizer that resolves a cycle late. Above the bound the
tracker sets the rate, and the lines that wait for an entry in the request
FIFO hold their descriptors without slowing it.

Each descriptor holds only what every completion needs, in the 60 bits listed
below. The last enabled byte is carried from the decoder instead of the end
byte and end DW, and the line count and segment lengths are derived from it.
Configuration read data and the completer ID move to a side queue of two
entries of 48 bits, popped in order with the descriptors that are marked for
them. A CfgRd0 always takes a side entry. COMPLETER_ID changes only by a
configuration write, so the scan keeps the last completer ID and a descriptor
takes a side entry only when its TLP saw a different one. Every start also
waits while both side entries are taken, which needs two CfgRd0 or
COMPLETER_ID changes outstanding, so that the side check stays out of the
start decision.

=========================== ====== ==============================================
Field                       Bits   Use
=========================== ====== ==============================================
Side entry                  1      Pop one side entry with this descriptor
Kind                        3      Read, CfgRd0, CfgWr0, UR of a memory read,
                                   other UR
Requester ID                16     Completion header
Tag, T8, T9                 10     Completion header
TC, RO, NS, IDO             6      Completion header
First byte                  12     First line, Lower Address, Byte Count
Last byte                   12     Last line, Length, Byte Count
=========================== ====== ==============================================

The descriptors are 46 rows of flip-flops, each behind its own clock gate,
and a head register. The rows are read through an AND-OR of the decoded read
pointer into the head register, which reloads on the edge that pops it, so
the scan works from flip-flops and the row select has a whole cycle. Against
the 16 descriptors of 126 bits before, the completion scan and builder grow
from 2,468 to 3,441 flip-flops, from 4,090 to 5,826 synthesized cells and from
921 to 1,316 um2. They are counted together because synthesis moves the
record logic across their border. The bench's workload run measures
back-to-back 64-byte reads as listed below, with the RTL of this revision.

=============== ============ ============ =====================
L (cycles)      Predicted    Measured     16 descriptors
=============== ============ ============ =====================
31              1,000        1,000        350
40              787          793          293
60              543          543          215
=============== ============ ============ =====================

The prediction above the bound is the tracker's, 1,000 x TRACKER_ENTRIES /
(L + 4.5) lines per 1,000 cycles.

9.12 Mixed traffic
------------------

Alternating 4 KB posted writes and 4 KB reads share the one REQ channel, and
rule 4 of section 2.1 binds them before the request rate does. The write lines
of a TLP issue one per cycle as they are allocated, and the read lines behind
them wait for the Comp of the last write line. With that line's REQ flit on the
pins in cycle c and its Comp Lw cycles later, the Comp passes the response
register and sets the entry's Comp flag. The next read allocated then sees no
write without its Comp and issues straight from its allocation, with its REQ
flit on the pins in cycle c + Lw + 4. The REQ channel is therefore idle for
Lw + 3 cycles at each change from writes to reads. A change from reads to
writes costs nothing, because writes may pass reads and issue as they are
allocated. A pair of one 4 KB write and one 4 KB read takes 128 + Lw + 3
cycles, which gives the mixed rate below.

::

    R = 1,000 x 128 / (131 + Lw) lines per 1,000 cycles

The rate holds while the fabric read latency stays within the read bound of
section 9.9, so that the reads free their entries in time. The bench runs the
mixed phase at Lw = 8 with reads at L = TRACKER_ENTRIES and prints its rate
beside R, and the sign-off's goal asks for at least 99% of R. At that read
latency the phase gives 871, 0.946 of R (run R38). The phase was also run once
at each of the other home write latencies below, on the RTL of commit 3d5da0c,
and the figures are listed beside the derived rate.

========== ============= ==============
Lw         R, derived    Mixed phase
========== ============= ==============
2          962           962
4          948           948
8          921           921
12         895           895
16         871           871
20         848           848
24         826           826
28         805           805
========== ============= ==============

The design review's 950 lines per 1,000 cycles (DR-09) holds only for Lw of 3
or less. None of the loss comes from the payload stores. In this pattern the
writes' data leave before the reads issue, so two payload reads never meet,
and the workload run checks the stores apart with reads and write data that
one Comp releases together (Interface Specification, section 8).


9.13 Early grants
-----------------

A home may send PCrdGrant ahead of the RetryAck that it belongs to, and the
tracker keeps such a grant until a RetryAck of its home and type arrives
(specification, section 6.5). A home sends one PCrdGrant for each RetryAck,
and a RetryAck can reach only an entry whose request went out with AllowRetry
set and has had no response yet. For each home and PCrdType the grants held
are the grants received less the RetryAcks received, and each of them is
matched by a RetryAck still to come to a different live entry of that home.
The grants held for a home therefore never exceed its live entries, and all
grants held never exceed TRACKER_ENTRIES. The bound is reached when every
entry waits for the answer to a request sent with AllowRetry set and every
home grants first. The bench's retry run reaches it with 35 grants held at
once, at 35 different pairs of home and type.

Homes and types are not limited below that bound. Eight windows name up to
eight homes, a home may use all 16 PCrdTypes, and a window may change while
its requests are in flight. A table of one grant per row would need
TRACKER_ENTRIES rows of home (11 bits), PCrdType (4 bits) and a valid bit,
560 flip-flops at 35 entries. A count per row saves no rows, since 35 pairs
can be held at once, and only widens them. Synthesized, that table gave
57,363 cells and 50.46% utilization at the floorplan, above the 50% that the
frozen outline allows (section 10).

The grants are therefore kept by the entries themselves, at most one each.
An entry's own TgtID names the home, so it stores only a flag and the
PCrdType, 175 flip-flops at 35 entries. A PCrdGrant that no entry waits for
goes to the lowest live entry of its home that holds no grant. A home that
follows the protocol always leaves one, because the grants held for a home
are fewer than its entries with a RetryAck still to come. The entry keeps the
grant after its line request retires, and the free-entry pick passes it over
until a RetryAck of that home and type takes the grant, so its TgtID stays
valid. At most one entry per grant held is kept from allocation, from its
retirement to that RetryAck.

A RetryAck takes the grant of the lowest entry that holds its home and type.
Only one flit arrives on RXRSP per cycle, so one one-hot pick serves both
lookups. The home comparison is the one that the tracker already makes for
entries waiting for a grant, and a 4-bit type comparison per entry is added.
The lookup runs from the RXRSP input register to the entry flags and does not
feed the allocation loop (section 1.4), which sees only the registered
holding flags at the input of the free-entry pick. A grant that no entry can
hold is counted as stray one cycle late, because the counter's adder follows
that test. The figures before and after the change are listed below, from
synthesis and placement in the same flow. The grant lookup is the worst path
that ends in an entry's grant flags (``granted``), and the allocation loop
the worst that ends in ``fast_q``. The PCIe side is unchanged, and its slack
moves only with the synthesis of the whole netlist.

=================================== ============== ==============
Figure                              Before         After
=================================== ============== ==============
Synthesized cells                   55,973         56,815
Registers                           18,606         18,694
Utilization at the floorplan        49.57%         49.90%
Placed setup slack, clk_core        +102.7 ps      +105.6 ps
Placed setup slack, clk_pcie        +123.3 ps      +79.0 ps
Placed slack, allocation loop       +126.8 ps      +150.1 ps
Placed slack, grant lookup          +140.2 ps      +125.9 ps
Placed slack, stray counter         +126.5 ps      +123.7 ps
=================================== ============== ==============

10. RTL freeze and outline
==========================

The RTL is frozen at the commit tagged ``rtl-freeze``, after the first whole
sign-off (run R04 in ``runs/``) passed its function, logic, timing, layout and
deck checks on it. From then on an RTL change needs a reason from a report, a
review or a failing test, and the reason is recorded with the change.

The outline that 48% starting utilization gives on the frozen netlist is
derived by the floorplan script from the netlist's own areas. The derivation
is listed below.

=================================== ==============================
Quantity                            Value
=================================== ==============================
Standard cells, synthesized         8,700.8 um2
Macros, 10 x 64x64 and 8 x 128x64   4,588.0 um2
Core area at 48%                    27,685 um2
Core, at the 1.6:1 target           131.436 x 210.600 um (27,680 um2)
Die, with 1.08 um to each core edge 133.596 x 212.760 um
Die area                            28,423.9 um2
Height over width                   1.593
=================================== ==============================

The core width and height are rounded to whole sites (0.054 um) and rows
(0.270 um), so the core is 5 um2 under the exact figure and the utilization at
the floorplan reads 48.01%. The die area of 28,424 um2 is the figure to join
the limits as the goal on ``die_area_um2``.

After the freeze, the second review of the design review's section 2 changed
the RTL in three places, each with its finding as the reason: the non-posted
queue and ``pcie_rx_np_ready`` (DR-16), the tracker's drain in a PCIe reset
(DR-17) and the two clocked stages of each reset synchronizer (DR-20), with
completions capped at 1 KB (DR-21). The outline was kept. The floorplan
script now takes the frozen 780 rows of 2,434 sites instead of deriving them,
and the changed netlist of 55,973 synthesized cells fills that core to 49.57%
at the floorplan. The floorplan check allows a later netlist up to 2 points
above the 48% target. The early grants were then moved into the tracker
entries (DR-30, section 9.13), and the netlist of 56,815 cells filled the core
to 49.90%.

The completion descriptors of section 9.11 (DR-22) raised the netlist to
57,031 cells and the utilization at the floorplan to 50.57%. With the early
grants in the tracker entries as well, the netlist of commit f54fe5d has
58,787 synthesized cells and filled the frozen core to 51.14% at the
floorplan, above the check's allowance. Release 1.0 was made on that
smaller outline, with the floorplan check failing on utilization alone.

10.1 Outline of the released netlist
------------------------------------

The outline of RTL freeze is no longer the one that the specification's 48%
starting utilization gives for the netlist that is built, so it is derived
again by the same rule from the released netlist, and the die-area goal
follows it. The floorplan script derives the outline from the netlist's own
areas and reports the derivation in its log; the derived rows and sites are
kept in ``flow/settings.tcl`` as the frozen outline, which every later
netlist (the ECO revisions) keeps.

=================================== ====================================
Quantity                            Value
=================================== ====================================
Standard cells, synthesized         9,566.9 um2
Macros, 10 x 64x64 and 8 x 128x64   4,588.0 um2
Core area at 48%                    29,489.3 um2
Rows, height first at 1.6:1         804.505 exact, 805 (217.350 um)
Sites at that height                2,512.530 exact, 2,512 (135.648 um)
Core                                135.648 x 217.350 um (29,483.1 um2)
Die, with 1.08 um to each core edge 137.808 x 219.510 um
Die area                            30,250.2 um2
Height over width                   1.593
Utilization at the floorplan        48.01%
=================================== ====================================

The width is taken as the whole number of sites that keeps the core within
the target area, so that the starting utilization is not below 48%. At
freeze the nearest whole site gave the same result (2,434 sites at
48.01%). Here the exact width is 2,512.530 sites, so the nearest whole site
would be 2,513, for 47.99% and a die of 137.862 x 219.510 um = 30,262.09
um2, which is over the die-area goal of at most 30,262 um2 by 0.09 um2. The
width is therefore rounded down, to the 2,512 sites that the die-area goal
was derived with.

The macro, pin and grid stages find the core, the macros and the ports by
query, and follow the outline without a changed number: the three buffer
columns stand on the register files' track offsets, the shared channel
between the stacks keeps twice the least channel, the PCIe pins spread
along the longer west edge and the CHI pins along the east edge, the macro
grid's straps cover every macro, and the M9 supply pins follow the core
grid. The layout record of the new outline gives its figures beside those of
release 1.0.

10.2 Oldest-first REQ and TXDAT picks
-------------------------------------

Release 2.0 changes the base RTL after freeze, for the reason recorded in the
design review, section 5. The late REQ pick (``u_late_pick``) and the TXDAT
pick (``u_data_pick``) granted the lowest index, because their rotation
registers loaded the bits below the grant, and the free-entry pick takes the
lowest free entry, so a ready read in a high entry could wait without bound
behind refilled low entries. A rotating pick was not taken: a pick that is not
followed by a load still moves the rotation, and rotation by index issues the
lines of one TLP out of address order.

Both picks are now ``iob_tracker_oldest``. Row i grants entry i when it
requests and no entry marked older in row i of the age matrix requests, the
same term that ``grant_oldest`` uses for PCrdGrant. The picks hold no state,
so an entry picked in a cycle whose load fails is picked again at the next
credit. Each pick is 35 rows of a 34-input AND-OR with the index and type
selects behind it as before, and the two rotation registers (70 flip-flops)
and their prefix trees are gone. The free-entry pick and the grant lookup keep
the lowest-first ``iob_tracker_pick``, now without a rotation option.

The fast path loads the REQ flit register in the cycle after allocation. It is
now taken only when no entry waits for its REQ in the allocation cycle. An
entry waits when it is ready or granted and not loaded in that cycle, or when
it was allocated ready in the cycle before, since its hazard flag clears only
at the next edge. Every live entry is older than the new one, so the fast path
never passes a ready request. A late pick in the allocation cycle implies a
waiting entry, so the fast load no longer tests the late load. Without
contention nothing waits, and the read latency stays at the 8 cycles of
section 1.3.

The figures before and after the change are listed below. Synthesis and
layout ran in the same flow on the frozen outline of section 10.1. The
slacks are the sign-off's timing, of runs R16 and R17 for release 1.1 and of
runs R22 and R23 for release 2.0.

=================================== ============== ==============
Figure                              Release 1.1    Release 2.0
=================================== ============== ==============
Synthesized cells, without macros   58,769         59,246
Registers                           19,617         19,548
Synthesized area                    14,061.6 um2   14,158.5 um2
Utilization at the floorplan        48.01%         48.34%
Routed cells, without fill and taps 80,650         80,207
Hold buffers                        14,541         13,575
Setup, func, SS, base               +104.9 ps      +89.3 ps
Worst base path into the late pick  +129.4 ps      +95.5 ps
Setup, func, SS, ECO 1              +54.9 ps       +33.1 ps
Hold, FF, ECO 1                     +5.7 ps        +6.9 ps
=================================== ============== ==============

The worst path of the ECO revisions still runs through the late pick, from an
entry's ``relaxed_q`` through its readiness and the oldest-first pick to
``late_resend``, and meets the clock with 33 ps to spare, so no pick was
pipelined. The base's worst clk_core path is now the grant lookup into the
holding flags (+89.3 ps), which the change did not touch. A pipelined pick
would add a cycle between readiness and load and would need state of its own
again.


10.3 Register-file clock gates and chains on the tree
-----------------------------------------------------

Release 2.1 changes the base RTL after freeze, for the reasons recorded in
the design review, sections 6 and 7: the register files' clock pins took
96.8 mW of the base's 172.4 mW, and 9,316 of its 13,575 hold cells sat on
scan hops between two clock-tree leaves. Each of the 36 register-file clock
pins now has a gate of its own (section 4.3), and the scan chains are
stitched again on the built clock tree (section 7). The RTL changed by the
gates, their test enable and the assertions at the consumers of read data,
and the constraints only by the gates. The enable paths into the gates
were read at placement: the worst, into the TXDAT payload's read gate from
the tracker's pick, has +117.9 ps at SS with OCV, 30 ps of uncertainty and
the gate's clock arrival counted, so the enables need no pipelining.

The figures before and after the change are listed below, from the same
flow on the frozen outline of section 10.1. The slacks, power, areas and
wire are the sign-off's, of runs R25 to R27 for release 2.0 and R28 to R30
for release 2.1 (the release run R31 to R33 rebuilt the same layouts). The
power is an estimate on the register files' typical-only views (section
8.5).

========================================== ============== ==============
Figure                                     Release 2.0    Release 2.1
========================================== ============== ==============
Synthesized cells, without macros          59,246         58,324
Registers                                  19,548         19,548
Synthesized area                           14,158.5 um2   14,107.5 um2
Utilization at the floorplan               48.34%         48.17%
Routed cells, without fill and taps        80,207         71,009
Hold cells, base                           13,575         5,166
Hold cells on SI pins, base                9,316          346
Cell area, base                            12,764.6 um2   12,287.0 um2
Wire, base / ECO 1 / both ECOs (um)        579,439 /      581,613 /
                                           584,855 /      586,231 /
                                           585,644        587,018
Power, workload, every revision            172.4 mW       101.3 mW
Setup, func, SS, base                      +89.3 ps       +60.3 ps
Setup, func, SS, ECO 1                     +33.1 ps       +51.4 ps
Hold, FF, base / ECO 1                     +6.9 / +6.9 ps +7.2 / +7.3 ps
ECO 1 cells added, resized                 219, 25        207, 0
Clock skew at SS, clk_pcie / clk_core      71.7 / 69.4 ps 89.0 / 78.6 ps
Register-file clock pins at SS             206.7 to       208.2 to
                                           244.6 ps       252.3 ps
========================================== ============== ==============

The saving of 71.1 mW lies near the 70.4 mW that section 8.5 derives from
the ports' activity. The register-file clock pins keep their release 2.0
arrival only to -20.2 to +26.4 ps at SS and -16.7 to +17.7 ps at FF (median
+5.9 and +4.7 ps), not within a few ps: the gate's last stage is about 10 ps
faster than the buffer it replaces, but the tree above it is rebuilt on the
new placement. Three trees were built and none did better; the item is open
(README). The chains stitched on the tree take longer links than the
snakes, and the placement improvement that follows the restitch (section 7)
brings each revision's wire to within 0.4% of its release 2.0 figure. The
base's worst setup path is now on clk_pcie, from the decoder into the
split's page registers (+60.3 ps).
